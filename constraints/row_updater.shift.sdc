# Row updater, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# Test mode bypasses both reset synchronizers, so that the tester controls every reset directly.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports rin*]
set_load 10 [get_ports rout*]
set_load 5 [get_ports ahb_*]
set_load 5 [get_ports scan_out[*]]

# Scan ports
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports scan_in[11]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[11]]
set_output_delay {*}$fabric -max 3000 [get_ports scan_out[11]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[11]]
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Row ports
set row_inputs [get_ports {rin*_valid rin*_head rin*_data[*]}]
set_input_delay {*}$core -max 445 $row_inputs
set_input_delay {*}$core -min 0 $row_inputs
set_output_delay {*}$core -max 445 [get_ports rin*_ready]
set_output_delay {*}$core -min 0 [get_ports rin*_ready]
set row_outputs [get_ports {rout*_valid rout*_head rout*_data[*]}]
set_output_delay {*}$core -max 500 $row_outputs
set_output_delay {*}$core -min 0 $row_outputs
set_input_delay {*}$core -max 500 [get_ports rout*_ready]
set_input_delay {*}$core -min 0 [get_ports rout*_ready]

# AHB ports
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Resets
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
# Both resets stay asynchronous to the shift clocks, so their paths get a bound of one
# period instead of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] 10000
# A hold check on an asynchronous reset means nothing, as in functional mode.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock crossings
# The tester runs both clocks from separate pins, so the functional crossings stay
# asynchronous in shift. Every chain stays in one domain, so no shift path crosses. Bound
# the functional crossing paths to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 10000
# The crossing has no hold relation: the handshake, not the clock edges, orders its data.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
