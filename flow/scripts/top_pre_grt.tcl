# Top global routing set-up

# Estimate signal wires with each layer's RC fitted to the routed top's extraction. With the
# platform's figures M7 had 0.147 fF/um against 0.210 extracted, so the nets that climb to
# M7 across the spine read 25% under their extracted slew (run top-route-3).
source $::env(PROJECT_ROOT)/flow/row_updater/layer_rc.tcl

# Repair hold after global routing with 20 ps in hand, against 10 ps after the tree. In run
# top-route-3 three paths that met 10 ps here missed by up to 17 ps once extracted, because
# the estimate placed some local trees' registers up to 45 ps later than they came out.
set ::env(HOLD_SLACK_MARGIN) 20
