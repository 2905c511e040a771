# Row updater, flow constraints

source $::env(PROJECT_ROOT)/constraints/row_updater.func.sdc

# Free the test inputs in the flow, so that repair also sees the shift and bypass paths.
unset_case_analysis [get_ports {scan_en test_mode}]
