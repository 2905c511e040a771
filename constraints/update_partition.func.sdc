# Update partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold scan shift off in functional operation. test_mode drives nothing in the partition.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The clock port gets no driving cell, so that timing views written from this file do not
# count a buffer delay into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Spine side budgets
set outside [at_mean_arrival core_clk]
set timed_inputs [get_ports {rst_n row_valid row_head row_data[*] upd_ready scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 667 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 667 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

