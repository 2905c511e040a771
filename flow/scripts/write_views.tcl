# Partition timing views and abstract

# Load only VIEW_CORNER's libraries: with several corners in one session, every view gets
# the slow corner's clock-to-output. VIEW_SDC sets no driving cell on the clock port, which
# write_timing_model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the tree is built, the clock is propagated and the port budgets follow it.
set stage [file rootname [file tail $::env(VIEW_ODB)]]
set ::clock_tree_built [expr {$stage ni {3_place 3_5_place_dp}}]
read_sdc $::env(VIEW_SDC)

# Extract a routed database; estimate the others from placement.
if {[string match {[56]_*} $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Name each corner's library apart, so that the top can read both into one session.
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib
puts "Timing view: $::env(VIEW_DIR)/${design}_$corner.lib from $stage"

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "Abstract: $::env(VIEW_DIR)/$design.lef"
}
