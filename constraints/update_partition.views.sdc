# Update partition, timing view constraints

# Take the sign-off budgets of the view's corner.
set SIGNOFF_MODE func
set SIGNOFF_CORNER [dict get {WC SS TC TT BC FF} $::env(VIEW_CORNER)]
source $::env(PROJECT_ROOT)/constraints/update_partition.func.signoff.sdc

# Free scan_en, as the flow's constraints do, so that the views carry the shift arcs too.
unset_case_analysis [get_ports scan_en]
