# Update partition, flow constraints once the clock tree is built

source $::env(PROJECT_ROOT)/flow/update_partition/flow.sdc

# scan_en stays free so that repair sees the hold of the shift paths. It switches only in
# shift, where sign-off times its setup at 10 ns, so its setup is not repaired against the
# functional period here.
set_false_path -setup -from [get_ports scan_en]
