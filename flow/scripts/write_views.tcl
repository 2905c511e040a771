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
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Name each corner's library apart, so that the top can read both into one session.
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib
puts "Timing view: $::env(VIEW_DIR)/${design}_$corner.lib"

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "Abstract: $::env(VIEW_DIR)/$design.lef"
}
