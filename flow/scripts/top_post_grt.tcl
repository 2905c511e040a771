# Top after global routing

# Report what repair left over the slew and capacitance limits.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
