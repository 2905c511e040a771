# Placement report

# REPORT_ODB is the database, REPORT_SDC the constraints of one mode, and REPORT_SUMMARY
# the file that gets one "name value" line for each figure.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set summary [open $::env(REPORT_SUMMARY) w]

# Slack at each corner, setup at the slow one and hold at the fast one
foreach corner $::env(CORNERS) {
  puts "Corner $corner setup"
  report_checks -scenes $corner -path_delay max -format slack_only -digits 1
  puts "Corner $corner hold"
  report_checks -scenes $corner -path_delay min -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary "setup_wns_ps [format %.1f [expr {min(0, $wns)}]]"
puts $summary "setup_slack_ps [format %.1f $wns]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_slack_ps [format %.1f $whs]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"

# Worst setup paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells, area and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
set registers 0
set scan_registers 0
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr vt_counts $vt }
  if {[$master isSequential]} {
    incr registers
    if {[string match SDFH* [$master getName]]} { incr scan_registers }
  }
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
puts $summary "cells $cells"
puts $summary "registers $registers"
puts $summary "scan_registers $scan_registers"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
foreach vt {L R SL} {
  puts $summary "vt_${vt}_pct [format %.1f [expr {100.0 * [dict get $vt_counts $vt] / max(1, $cells)}]]"
}
close $summary
puts "Summary written to $::env(REPORT_SUMMARY)"
