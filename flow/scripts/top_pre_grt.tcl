# Top global routing set-up

# Estimate signal wires with each layer's RC fitted to the routed top's extraction. With the
# platform's figures M7 had 0.147 fF/um against 0.210 extracted, so the nets that climb to
# M7 across the spine read 25% under their extracted slew (run top-route-3).
source $::env(PROJECT_ROOT)/flow/row_updater/layer_rc.tcl
