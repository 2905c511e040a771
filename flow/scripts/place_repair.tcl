# Setup repair after placement

# Repair setup on the placed netlist before detailed placement legalizes it; the stock
# placement stage repairs only slew, capacitance and fanout.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max
report_tns
