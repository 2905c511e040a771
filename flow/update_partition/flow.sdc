# Update partition, flow constraints

source $::env(PROJECT_ROOT)/constraints/update_partition.func.sdc

# Free scan_en in the flow, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
