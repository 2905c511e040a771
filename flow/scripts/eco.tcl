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

# Extract the routed database with the platform's rules. The timer sees the extraction only
# once it is read back as SPEF.
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(ECO_OUTPUT_ODB)] $name.spef]
  write_spef $spef
  read_spef $spef
}
::eco_extract eco_before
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

# Repair hold on the extraction.
repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}] -verbose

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
detailed_placement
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Route the touched nets, fill and connect the supplies.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extract again and report.
::eco_extract eco_after
::eco_report after

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
puts "ECO: $::env(ECO_OUTPUT_ODB)"
