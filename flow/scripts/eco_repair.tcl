# Timing check and repair of a routed ECO

# Times a routed database with its extraction in functional mode at both corners, and repairs
# what the extraction shows: hold within ECO_HOLD_MARGIN_PS and slew over the limit. New and
# resized cells are legalized with every other cell locked, and the nets that they touch are
# listed for routing. ECO_REPORT names the report of the paths that the ECO is judged on.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_fill.tcl]
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database (top-eco-3), so a session that
# extracts writes only the SPEF, and the repair reads it in a session of its own.
if {[env_var_equals ECO_EXTRACT_ONLY 1]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  puts "ECO: extraction written to $::env(ECO_SPEF)"
  exit
}
read_spef $::env(ECO_SPEF)

# Report the paths that the ECO must not make worse, and the new ones.
proc ::eco_paths {title} {
  puts "ECO $title: setup [sta::format_time [sta::worst_slack_cmd max] 4], hold [sta::format_time [sta::worst_slack_cmd min] 4] (ps)"
  foreach corner $::env(CORNERS) {
    puts "ECO $title: corner $corner"
    report_checks -path_delay max -corner $corner -format end -digits 2
    report_checks -path_delay min -corner $corner -format end -digits 2
  }
  report_check_types -max_slew -max_capacitance -violators -digits 3
}
proc ::eco_report {file} {
  set stream [open $file w]
  set error_pins [get_pins -quiet {u_ahb_slave.*error*/D}]
  set scan_pins [get_pins -quiet {u_ahb_slave.*/SI}]
  foreach {title to delay} [list \
      "worst fabric read data path" [get_ports ahb_hrdata*] max \
      "ahb_hresp setup" [get_ports ahb_hresp] max \
      "ahb_hresp hold" [get_ports ahb_hresp] min \
      "ahb_hreadyout setup" [get_ports ahb_hreadyout] max \
      "ahb_hreadyout hold" [get_ports ahb_hreadyout] min \
      "error registers setup" $error_pins max \
      "error registers hold" $error_pins min \
      "register slave scan hops hold" $scan_pins min] {
    puts $stream "== $title"
    if {![llength $to]} {
      puts $stream "no such pins in this database"
      continue
    }
    sta::redirect_string_begin
    set failed [catch {report_checks -to $to -path_delay $delay -digits 2 -fields {slew capacitance} \
      -format full_clock_expanded} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      close $stream
      error "ECO: cannot report $title: $message"
    }
    puts $stream $text
  }
  close $stream
  puts "ECO: paths written to $file"
}
::eco_paths before
if {[env_var_exists_and_non_empty ECO_REPORT]} {
  ::eco_report $::env(ECO_REPORT)
}
if {[env_var_equals ECO_REPORT_ONLY 1]} {
  exit
}

# Note each instance's master and place, to find what the repair changes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold with the kit's hold buffers and slew by upsizing, as the release's ECO did.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_*]
if {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN_PS)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_iterations 200 -verbose
}
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/Y\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF|NAND2|NOR2|AND3|OR2)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive suffix vt]} {
    error "ECO: $name ($master) is over the slew limit and has no larger cell here"
  }
  set target ""
  foreach size {2 3 4 5 6 8 10 12} {
    if {$size < 2 * $drive} continue
    foreach candidate [list ${kind}x${size}${suffix}_ASAP7_75t_$vt ${kind}x${size}_ASAP7_75t_$vt] {
      if {[[ord::get_db] findMaster $candidate] ne "NULL" && [get_lib_cells -quiet $candidate] ne ""} {
        set target $candidate
        break
      }
    }
    if {$target ne ""} break
  }
  if {$target eq ""} {
    error "ECO: $name ($master) has no larger cell"
  }
  replace_cell [get_cells $name] $target
  puts "ECO: $name $master -> $target"
}

# List what changed; with nothing changed the database is final.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {![llength $changed]} {
  puts "ECO: nothing to repair"
  write_db $::env(ECO_OUTPUT_ODB)
  set stream [open $::env(ECO_TOUCHED) w]
  close $stream
  exit
}

# Free fill by each changed cell, legalize with every unchanged cell locked, and list the
# touched nets.
foreach inst $changed {
  lassign [$inst getLocation] x y
  eco_free_fill $block $x $y [expr {2 * [[$inst getMaster] getWidth]}]
}
eco_legalize $block $changed
set touched {}
foreach inst $changed {
  puts "ECO: repaired [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set stream [open $::env(ECO_TOUCHED) w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $name
}
close $stream
puts "ECO: [llength $changed] cells added or resized, [dict size $touched] nets to route"
write_db $::env(ECO_OUTPUT_ODB)
