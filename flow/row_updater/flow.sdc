# Row updater, flow constraints

source $::env(PROJECT_ROOT)/constraints/row_updater.func.sdc

# Free the test inputs in the flow, so that repair also sees the hold of the shift and
# bypass paths. They switch only in test, where sign-off times their setup in shift at
# 10 ns, so their setup is not repaired against the functional periods here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# With test_mode free, core_rst_n reaches rin<c>_ready through the reset synchronizer's test
# bypass. That path is live only in test, where sign-off times it in shift at 10 ns.
set_false_path -setup -from [get_ports core_rst_n] -to [get_ports rin*_ready]
