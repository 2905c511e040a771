# Row updater, flow constraints once the clock tree is built

source $::env(PROJECT_ROOT)/flow/row_updater/flow.sdc

# scan_en and test_mode stay free so that repair sees the hold of the shift and bypass paths.
# They switch only in test, where sign-off times their setup in shift at 10 ns, so their
# setup is not repaired against the functional periods here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
