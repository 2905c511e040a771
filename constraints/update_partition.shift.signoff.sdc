# Update partition, scan shift mode sign-off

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
# The tester takes 3,000 ps at each of the top's scan pins, and the 7,000 ps left of the
# period are split evenly between the spine and the partition. The spine carries scan_en to
# every scan flop of the die, which takes it up to 3,070 ps at SS on release 1.0.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 6500 $scan_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# The spine delivers scan_in at least 15 ps after the mean arrival, as in functional mode.
set_input_delay {*}$outside -min 15 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 6500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Row and control ports
set row_inputs [get_ports {rst_n row_valid row_head row_data[*] upd_ready test_mode}]
set_input_delay {*}$outside -max 667 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max 667 [get_ports row_ready]
set_output_delay {*}$outside -min 0 [get_ports row_ready]

# Update outputs
# The minimum clock-to-output of functional mode holds in shift too.
set update_outputs [get_ports {upd_valid upd_head upd_data[*]}]
set minimum_clock_to_output [dict get {SS 44 TT 20 FF 20} $SIGNOFF_CORNER]
set_output_delay {*}$outside -max 667 $update_outputs
# Over budget (update out, outside, hold at FF): as in functional mode, the merge's
# registers need 22.3 ps at FF and the fastest update output gives 20.2 ps on the layouts of
# release 1.0. Closing the spine's side takes a change of a layout.
set_output_delay {*}$outside -min -$minimum_clock_to_output $update_outputs
