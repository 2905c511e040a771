# Update partition, functional mode sign-off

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

# Row and control ports
set outside [at_mean_arrival core_clk]
set row_inputs [get_ports {rst_n row_valid row_head row_data[*] upd_ready scan_en test_mode}]
set_input_delay {*}$outside -max 667 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max 667 [get_ports row_ready]
set_output_delay {*}$outside -min 0 [get_ports row_ready]

# Update outputs
# The partition promises a minimum clock-to-output on upd, which the merge's hold counts on.
# Clock-to-output scales with the corner, so the promise does too. TT takes the FF figure.
set update_outputs [get_ports {upd_valid upd_head upd_data[*]}]
set minimum_clock_to_output [dict get {SS 44 TT 20 FF 20} $SIGNOFF_CORNER]
set_output_delay {*}$outside -max 667 $update_outputs
# Over budget (update out, outside, hold at FF): on the layouts of release 1.0 no single
# minimum clock-to-output serves both sides at FF. The merge's registers need the update
# outputs 22.3 ps after the mean arrival, and the fastest update output leaves 20.2 ps after
# it. The partition promises the 20 ps that it keeps, and every whole path keeps at least
# 8.9 ps of hold slack. Closing the spine's side takes a hold buffer there or a slower
# update output, both changes of a layout.
set_output_delay {*}$outside -min -$minimum_clock_to_output $update_outputs

# Scan ports
# Scan paths start and end at the top's own scan pins, 500 ps outside the die in this mode,
# and cross the spine to each partition. The spine delivers scan_in at least 15 ps after
# the mean arrival, which the first scan flop's hold needs.
set_input_delay {*}$outside -max 800 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 15 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 850 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
