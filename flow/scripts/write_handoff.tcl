# Hand-off views of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
if {[$block getName] ne $design} {
  error "Hand-off: $::env(HANDOFF_ODB) holds [$block getName], not $design"
}
set out $::env(HANDOFF_DIR)
puts "Hand-off: $design from $::env(HANDOFF_ODB)"

# Write the layout first, because extract_parasitics drops the router's patches.
write_def $out/$design.def
puts "Hand-off: $design.def"

# Count the physical-only cells that the plain netlist leaves out
set physical [find_physical_only_masters]
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr left_out $master
  }
}
dict for {master count} [lsort -stride 2 -index 0 $left_out] {
  puts "Hand-off: $design.v leaves out $count $master"
}

# Write the netlists without and with the physical cells and supplies
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
puts "Hand-off: $design.v and $design.pg.v"

# Extract as the flow's final report does. The kit's rules hold one RC model, and OpenRCX
# takes one corner for each model, so the TT and FF files are copies of the SS extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.SS.spef
foreach corner {TT FF} {
  file copy -force $out/$design.SS.spef $out/$design.$corner.spef
}
puts "Hand-off: $design.SS.spef, TT and FF"
