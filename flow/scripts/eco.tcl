# ECO on a routed database

# Repairs the hold and slew misses of a routed level with extracted parasitics, then routes
# again only the nets whose pins changed or moved.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# The top repairs against its functional constraints, since the flow's own leave port
# paths that sign-off does not time; the partition uses the flow's.
foreach sdc [expr {[env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : $::env(FLOW_SDC)}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed database with the flow's own extraction of it. Extraction drops the
# router's patches from the database: top-eco-3 and top-eco-4, which extracted here, passed
# the detailed router 806,572 violations in its first pass.
read_spef [file rootname $::env(ECO_INPUT_ODB)].spef
proc ::eco_report {when} {
  puts "ECO $when: setup [sta::format_time [sta::worst_slack_cmd max] 4], hold [sta::format_time [sta::worst_slack_cmd min] 4] (ps)"
  report_check_types -max_slew -violators -digits 3
}
::eco_report before

# Note each instance's master and place, to find what the repair changes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Use the flow's cells, and the kit's hold buffers (HB*xp67) as the tree's repair does.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_*]

# Repair setup on the extraction by sizing and threshold swaps alone, which add no cell.
# The margin is in the constraints' unit, ps.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -max_passes 10 -verbose
}

# Repair hold on the extraction.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_iterations 2000 -verbose

# Upsize each driver whose output slew is over the limit, two steps of drive at a time.
# repair_design has no estimate for extracted nets (EST-0027), and on its own estimate it
# sees these long nets under the limit.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]
set upsized 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/Y\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive suffix vt]} {
    puts "ECO: $name ($master) left alone, not an inverter or buffer"
    continue
  }
  set target ""
  foreach size {3 4 5 6 8 10 11 12 13 16} {
    if {$size < 2 * $drive} continue
    set candidate [[ord::get_db] findMaster ${kind}x${size}${suffix}_ASAP7_75t_$vt]
    if {$candidate eq "NULL"} {
      set candidate [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$vt]
    }
    if {$candidate ne "NULL" && [get_lib_cells -quiet [$candidate getName]] ne ""} {
      set target [$candidate getName]
      break
    }
  }
  if {$target eq ""} {
    puts "ECO: $name ($master) has no larger cell"
    continue
  }
  replace_cell [get_cells $name] $target
  puts "ECO: $name $master -> $target"
  incr upsized
}
puts "ECO: $upsized drivers upsized"

# Legalize with every unchanged instance locked, so that only new and resized cells move:
# unlocked, legalization moved cells on 1,947 nets in top-eco-5.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net that touches a new, resized or moved instance.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# With ECO_ROUTE_ALL every net is routed again from its guide, which takes about as long as
# the flow's own detailed routing but starts from no wire that the router cannot move.
if {[env_var_equals ECO_ROUTE_ALL 1]} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Every net keeps its guide: without one, the detailed router writes back no wire for a net
# (top-eco-6).

# Route the touched nets. The router can stop on a pin that has lost its access point
# (DRT-1231, top-eco-5): route that pin's net again too, and start over.
proc ::access_error_pin {block} {
  # Return the instance terminal of the last DRT-1231 in this run's log, or NULL.
  set stream [open [file join $::env(LOG_DIR) eco.log]]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $found]} { return NULL }
  set name [lindex $found end]
  set slash [string last / $name]
  foreach inst_name [list [string range $name 0 [expr {$slash - 1}]] \
      [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} { return [$inst findITerm [string range $name [expr {$slash + 1}] end]] }
  }
  return NULL
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} break
  set iterm [::access_error_pin $block]
  if {$attempt == 3 || $iterm eq "NULL"} {
    error $message
  }
  set net [$iterm getNet]
  puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point; routing [$net getName] again"
  global_route -start_incremental
  $iterm disconnect
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
}

# Fill and connect the supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
puts "ECO: $::env(ECO_OUTPUT_ODB)"

# Extract the written database and report. The timer sees the extraction only once it is
# read back as SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUTPUT_ODB)]_eco.spef
write_spef $spef
read_spef $spef
::eco_report after
