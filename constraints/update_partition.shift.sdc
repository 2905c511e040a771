# Update partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The clock port gets no driving cell, as in functional mode.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Scan ports
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Spine side budgets
set row_inputs [get_ports {rst_n row_valid row_head row_data[*] upd_ready test_mode}]
set_input_delay {*}$outside -max 667 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set row_outputs [get_ports {row_ready upd_valid upd_head upd_data[*]}]
set_output_delay {*}$outside -max 667 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs

