# Row updater, flow constraints once the clock tree is built

# The same constraints serve before and after the tree. The SDC helper measures the port
# budgets from the built tree once clock_tree_built is set.
source $::env(PROJECT_ROOT)/flow/row_updater/flow.sdc
