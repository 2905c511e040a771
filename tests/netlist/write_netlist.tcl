# Netlist of a database for simulation

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_VERILOG)
puts "Wrote $::env(NETLIST_VERILOG)"
