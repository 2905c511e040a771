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

# Extract a routed database; estimate the others from placement. The extraction reaches the
# timer only through a SPEF that is read back: extract_parasitics alone leaves every driver
# unannotated, and the views would then carry no wire delay.
set design $::env(DESIGN_NAME)
if {[string match {[56]_*} $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(VIEW_DIR)/${design}_$corner.spef
  write_spef $spef
  if {[info exists ::env(VIEW_FAULT)] && $::env(VIEW_FAULT) eq "no_spef"} {
    puts "Planted fault: the extraction is not read back"
  } else {
    read_spef $spef
  }
} else {
  estimate_parasitics -placement
}

# Every driver with a load that is not held constant has parasitics, or no view is written.
# VIEW_FAULT=no_spef leaves the SPEF unread, so that the check is seen to fail
# (make views-bad).
if {[string match {[56]_*} $stage]} {
  set report $::env(VIEW_DIR)/unannotated_$corner.txt
  report_parasitic_annotation -report_unannotated > $report
  set stream [open $report]
  set found -1
  set loaded {}
  set unloaded 0
  set constant 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set found $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      if {$count > 0} { lappend loaded "$count partially annotated drivers" }
    } elseif {$found >= 0 && [regexp {^ (\S+)$} $line -> name]} {
      # Accept a driver whose net has no load, or that holds a constant.
      set pin [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
      if {[llength $pin] != 1} {
        lappend loaded $name
        continue
      }
      set pin [sta::get_port_pin_error driver $pin]
      set loads 0
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
      }
      $pins finish
      if {!$loads} {
        incr unloaded
      } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
      } else {
        lappend loaded $name
      }
    }
  }
  close $stream
  if {$found < 0} {
    puts "ERROR: no annotation count in $report"
    exit 1
  }
  if {[llength $loaded]} {
    puts "ERROR: [llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0] ($report)"
    exit 1
  }
  puts "Parasitics: every timed driver annotated; of the unannotated, $unloaded have no load and $constant hold a constant"
}

# Name each corner's library apart, so that the top can read both into one session.
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib
puts "Timing view: $::env(VIEW_DIR)/${design}_$corner.lib from $stage"

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "Abstract: $::env(VIEW_DIR)/$design.lef"
}
