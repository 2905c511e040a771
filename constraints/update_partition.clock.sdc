# Update partition, clock port driver

# The clock port's driver stands in its own file, because write_timing_model would count it
# into every arc of the partition's timing views. Sign-off reads it after each mode's file.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
