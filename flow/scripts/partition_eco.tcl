# Partition ECO on the routed database

# Repairs the slew and hold misses that sign-off found on the routed partition, with
# extracted parasitics, then routes again only the nets whose pins changed or moved.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Extract the routed database with the platform's rules.
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO before: setup [sta::format_time [sta::worst_slack_cmd max] 4], hold [sta::format_time [sta::worst_slack_cmd min] 4]"
report_check_types -max_slew -violators

# Note each instance's master and place, to find what the repair changes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, then hold, and legalize.
# repair_design finds no slew miss on extracted nets, so it works on the placement estimate
# with a wide margin; hold is repaired on the extraction.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
estimate_parasitics -placement
repair_design -slew_margin 25 -verbose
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
# Global routing reads the detailed routes as demand, so let it end over capacity where the
# touched nets cross a full tile; detailed routing then has the last word.
global_route -end_incremental -allow_congestion

# Route the touched nets, fill and connect the supplies.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
puts "ECO: $::env(ECO_OUTPUT_ODB)"
