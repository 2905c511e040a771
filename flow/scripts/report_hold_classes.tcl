# Hold endpoints and hold buffers by class

# Read the settings
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set parasitics $::env(HOLD_PARASITICS)
set margin [expr {[info exists ::env(HOLD_MARGIN_PS)] && $::env(HOLD_MARGIN_PS) ne "" ? $::env(HOLD_MARGIN_PS) : 0}]
if {$corner ni {WC BC}} { error "HOLD_CORNER must be WC or BC, not '$corner'" }
if {$mode ni {func shift}} { error "HOLD_MODE must be func or shift, not '$mode'" }
if {![string is double -strict $margin]} { error "HOLD_MARGIN_PS must be a number of ps, not '$margin'" }

# Load one corner's libraries
# A second corner in the session would give every clock arrival two values.
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set design [$block getName]
set stage [file rootname [file tail $::env(HOLD_ODB)]]
puts "Hold classes: $design, $::env(HOLD_ODB), mode $mode, corner $corner"

# Read an extraction ahead of the constraints
# The SDC helper picks the reference register of each port budget as the SDC is read, so the
# SPEF goes first, as in sign-off. Read after it, the choice fell on another register and the
# port paths of top-eco-9 read 3 ps off sign-off's. The estimates need the clocks, so they
# follow the SDC.
if {$parasitics ni {placement global_route}} {
  if {![file isfile $parasitics]} { error "no SPEF file $parasitics" }
  read_spef $parasitics
  set parasitics_note $parasitics
}

# Read the mode's constraints
# Once the tree is built the clocks are propagated, and the SDC helper measures the port
# budgets from the built tree.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built [expr {![regexp {^[123]_} $stage]}]
set sdc $::env(PROJECT_ROOT)/constraints/$design.$mode.sdc
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Estimate the parasitics where no extraction is given
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
    set parasitics_note "placement estimate"
  }
  global_route {
    # The database keeps the router's guides, from which the router restores its routes.
    if {![grt::have_routes]} {
      error "$::env(HOLD_ODB) holds no global routes to estimate from"
    }
    estimate_parasitics -global_routing
    set signal_nets 0
    set guided_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      incr signal_nets
      if {[llength [$net getGuides]]} { incr guided_nets }
    }
    set parasitics_note "global route estimate, $guided_nets of $signal_nets nets with guides"
  }
}

# Check that every loaded net has parasitics
# Drivers without a load (clkload cells, tie cells and unused ports) need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count of unannotated drivers:\n$annotation"
}
set loaded_unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
  foreach other [get_pins -quiet -of_objects [$pin net]] {
    if {[$other is_load]} { incr loaded_unannotated; break }
  }
}
set annotation_note "$unannotated drivers unannotated, $loaded_unannotated of them with a load; $partial partially annotated"
puts "Hold classes: parasitics $parasitics_note, $annotation_note"
if {$loaded_unannotated || $partial} {
  error "the parasitics leave loaded nets without wires ($annotation_note)"
}

# Find the partitions, macros and scan flops
# The database escapes the brackets of names, and the timer does not.
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq "update_partition"} {
    dict set partitions $name 1
  } elseif {[string match fakeregfile* [$master getName]]} {
    dict set macros $name 1
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
puts "Hold classes: [dict size $partitions] partitions, [dict size $macros] macros, [dict size $registers] registers"

# Read the partition's own clock latency from its view
# The timer keeps a partition's own clock latency inside its view's arcs, so its clock pin
# is reached about 200 ps before its registers. The midway of the view's early and late
# clock-tree paths (rising) is added to the pin's arrival.
set view_latency ""
if {[dict size $partitions]} {
  foreach library $::env(${corner}_LIB_FILES) {
    if {[file extension $library] ne ".lib"} continue
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {![regexp {cell\s*\(\s*"?update_partition"?\s*\)} $text]} continue
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || \
        ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> early] || \
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> late]} {
      error "$library gives no clock-tree path in ps for update_partition"
    }
    set view_latency [expr {($early + $late) / 2}]
    puts [format "Hold classes: partition clock latency %.1f ps behind its pin (%s, early %.1f, late %.1f)" \
      $view_latency [file tail $library] $early $late]
  }
  if {$view_latency eq ""} { error "no view of update_partition among the $corner libraries" }
}

proc ::pin_instance {pin} {
  # Instance name of a pin, or empty for a port.
  if {[$pin is_top_level_port]} { return "" }
  return [get_full_name [$pin instance]]
}

proc ::path_class {start end} {
  # Class of a hold path from its start and end pins. The first class that matches wins.
  set end_instance [::pin_instance $end]
  if {$end_instance ne ""} {
    if {[get_property $end lib_pin_name] eq "SI" && [dict exists $::registers $end_instance]} { return scan_hop }
    if {[dict exists $::partitions $end_instance]} { return spine_to_partition }
  }
  if {[dict exists $::partitions [::pin_instance $start]]} { return partition_to_spine }
  if {[dict exists $::macros $end_instance]} { return macro_input }
  if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
  return inside
}

set classes {scan_hop spine_to_partition partition_to_spine macro_input port inside}
set class_names {
  scan_hop "scan hop"
  spine_to_partition "spine to partition"
  partition_to_spine "partition to spine"
  macro_input "macro input"
  port "port"
  inside "inside"
  untimed "no hold check"
  none "no endpoint"
}

# Time every endpoint's worst hold path
set start_time [clock seconds]
set path_ends [find_timing_paths -path_delay min -group_path_count 100000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoints {}
foreach path_end $path_ends {
  set end [get_property $path_end endpoint]
  set name [get_full_name $end]
  set slack [get_property $path_end slack]
  if {[dict exists $endpoints $name] && [lindex [dict get $endpoints $name] 0] <= $slack} continue
  set start [get_property $path_end startpoint]
  dict set endpoints $name [list $slack [::path_class $start $end] $start $end $path_end]
}
puts "Hold classes: [dict size $endpoints] endpoints timed in [expr {[clock seconds] - $start_time}] s"

set summary [open $::env(HOLD_SUMMARY) w]
puts $summary "Hold classes of $design ($::env(HOLD_ODB))"
puts $summary "Mode $mode ($sdc), corner $corner"
puts $summary "Parasitics: $parasitics_note ($annotation_note)"
if {$view_latency ne ""} {
  puts $summary [format "Partition clock latency behind its pin: %.1f ps, from its view" $view_latency]
}
if {[array exists ::clock_arrival::chosen]} {
  puts $summary "Port budget references: [join [lsort [array names ::clock_arrival::chosen]] {; }]"
}
puts $summary "Margin: $margin ps"
puts $summary ""

# Count the endpoints of each class
set counts [dict create]
foreach class $classes {
  dict set counts $class [dict create timed 0 below 0 worst ""]
}
dict for {name entry} $endpoints {
  lassign $entry slack class
  dict with counts $class {
    incr timed
    if {$slack < $margin} { incr below }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
}
puts $summary [format "%-20s %10s %14s %12s" Class Endpoints "Below margin" "Worst (ps)"]
foreach class $classes {
  dict with counts $class {
    puts $summary [format "%-20s %10d %14d %12s" [dict get $class_names $class] $timed $below \
      [expr {$worst eq "" ? "-" : [format %.2f $worst]}]]
  }
}
puts $summary ""

proc ::clock_pin {pin} {
  # Clock pin of the register, partition or macro that a path starts or ends at, or NULL.
  set instance [::pin_instance $pin]
  if {$instance eq ""} { return NULL }
  foreach candidate [get_pins -quiet -of_objects [get_cells $instance]] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return NULL
}

proc ::clock_arrival_ps {pin} {
  # Rising clock arrival at a register, midway between early and late, in ps, or empty. A
  # partition's counts its view's latency.
  set offset [expr {[dict exists $::partitions [::pin_instance $pin]] ? $::view_latency : 0.0}]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach {clock corners} $found {
    return [format %.1f [expr {[lindex [dict values $corners] 0] * 1e12 + $offset}]]
  }
  return ""
}

proc ::clock_group {pin} {
  # Name of the clock group of a clock pin: the partition, the clock gate, the spine's local
  # tree or the port that the pin's tree starts from.
  set instance [::pin_instance $pin]
  if {[dict exists $::partitions $instance]} { return $instance }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[regexp {^spine_clk_(centre|south|north)} [$net getName] -> point]} { return "spine $point" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
    }
    set driver_instance [$driver getInst]
    set master [[$driver_instance getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [string map {\\ {}} [$driver_instance getName]] }
    set net [[$driver_instance findITerm A] getNet]
  }
  return unknown
}

# List the worst endpoints
set worst_count 10
set ranked [lsort -real -index 1 [lmap {name entry} $endpoints { list $name [lindex $entry 0] }]]
puts $summary "Worst $worst_count endpoints (clock arrivals at the registers, midway between early and late)"
puts $summary [format "%9s  %-18s  %-60s  %-60s  %-40s %9s  %-40s %9s  %8s" "Slack" Class Start End \
  "Launch group" "(ps)" "Capture group" "(ps)" "Skew"]
foreach item [lrange $ranked 0 [expr {$worst_count - 1}]] {
  lassign [dict get $endpoints [lindex $item 0]] slack class start end path_end
  set launch_pin [::clock_pin $start]
  set capture_pin [::clock_pin $end]
  set launch [expr {$launch_pin eq "NULL" ? "" : [::clock_arrival_ps $launch_pin]}]
  set capture [expr {$capture_pin eq "NULL" ? "" : [::clock_arrival_ps $capture_pin]}]
  set launch_group [expr {$launch_pin eq "NULL" ? "port" : [::clock_group $launch_pin]}]
  set capture_group [expr {$capture_pin eq "NULL" ? "port" : [::clock_group $capture_pin]}]
  set skew [expr {$launch ne "" && $capture ne "" ? [format %.1f [expr {$capture - $launch}]] : "-"}]
  puts $summary [format "%9.2f  %-18s  %-60s  %-60s  %-40s %9s  %-40s %9s  %8s" $slack \
    [dict get $class_names $class] [get_full_name $start] [get_full_name $end] \
    $launch_group $launch $capture_group $capture $skew]
}
puts $summary ""

# Trace each hold buffer forward to its endpoints
proc ::is_buffer {cell} {
  return [regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]
}

proc ::is_endpoint_cell {name} {
  return [expr {[dict exists $::registers $name] || [dict exists $::partitions $name] || [dict exists $::macros $name]}]
}

proc ::endpoint_class {name} {
  if {[dict exists $::endpoints $name]} { return [lindex [dict get $::endpoints $name] 1] }
  return untimed
}

proc ::buffer_classes {cell depth} {
  # Classes of the endpoints that a buffer or inverter feeds, through further buffers and
  # inverters. A load on other logic counts the endpoints of its fanout cone, and sets
  # ::through_logic.
  set found {}
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || $depth > 64} { return {} }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    set load_cell [get_cells -of_objects $load]
    if {[dict exists $::endpoints $name] || [::is_endpoint_cell [get_full_name $load_cell]]} {
      dict set found [::endpoint_class $name] 1
    } elseif {[::is_buffer $load_cell]} {
      foreach class [::buffer_classes $load_cell [expr {$depth + 1}]] { dict set found $class 1 }
    } else {
      set ::through_logic 1
      foreach endpoint [get_fanout -from $load -endpoints_only -flat] {
        dict set found [::endpoint_class [get_full_name $endpoint]] 1
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    dict set found [::endpoint_class [get_full_name $port]] 1
  }
  return [dict keys $found]
}

proc ::buffer_source {cell} {
  # Kind of the driver ahead of a buffer, through further buffers and inverters.
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} { return none }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [expr {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]] ? "port" : "none"}]
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set name [get_full_name $cell]
    if {[dict exists $::partitions $name]} { return partition }
    if {[dict exists $::macros $name]} { return macro }
    if {[dict exists $::registers $name]} { return register }
    if {![::is_buffer $cell]} { return logic }
  }
  return none
}

proc ::add_buffer {counts_name class area} {
  # Count a buffer and its area under a class.
  upvar $counts_name counts
  if {![dict exists $counts $class]} { dict set counts $class {0 0.0} }
  lassign [dict get $counts $class] count total
  dict set counts $class [list [incr count] [expr {$total + $area}]]
}

# Count the hold buffers and the cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set several 0
set combinations {}
set logic_count 0
set buffer_counts [dict create]
set alone_counts [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  # repair_timing names each buffer that it inserts for hold hold<N>.
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  set ::through_logic 0
  set cell [get_cells [$inst getName]]
  dict incr sources [::buffer_source $cell]
  set found [::buffer_classes $cell 0]
  if {![llength $found]} { set found none }
  if {[llength $found] > 1} {
    incr several
    dict incr combinations [join [lmap class [lsort $found] { dict get $class_names $class }] " + "]
  } else {
    ::add_buffer alone_counts $found $area
  }
  incr logic_count $::through_logic
  foreach class $found {
    ::add_buffer buffer_counts $class $area
  }
}
puts "Hold classes: $hold_count hold buffers traced"

puts $summary [format "Hold buffers: %d, %.1f of %.1f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0}]]
puts $summary "A buffer that feeds several classes counts under each ($several buffers):"
foreach {combination count} [lsort -stride 2 -index 1 -integer -decreasing $combinations] {
  puts $summary [format "  %6d  %s" $count $combination]
}
puts $summary "$logic_count buffers reach some endpoints through logic, and count the endpoints of its fanout."
if {$hold_count} {
  puts $summary "Driver ahead of each buffer, through buffers: [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $sources] { format "%s %d" $kind $count }] {, }]"
}
puts $summary "Alone: the buffers that feed this class and no other."
puts $summary [format "%-20s %10s %12s %10s   %10s %12s %10s" Class Buffers "Area (um2)" "Share (%)" \
  "Alone" "Area (um2)" "Share (%)"]
foreach class [concat $classes untimed none] {
  if {$class in {untimed none} && ![dict exists $buffer_counts $class]} continue
  set row [format "%-20s" [dict get $class_names $class]]
  foreach counts [list $buffer_counts $alone_counts] {
    lassign {0 0.0} count area
    if {[dict exists $counts $class]} { lassign [dict get $counts $class] count area }
    append row [format " %10d %12.1f %10.2f  " $count $area [expr {$cell_area > 0 ? 100 * $area / $cell_area : 0}]]
  }
  puts $summary [string trimright $row]
}
close $summary
puts "Hold classes: $::env(HOLD_SUMMARY)"
