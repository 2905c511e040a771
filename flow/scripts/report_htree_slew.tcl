# H-tree slew

# Read the settings
set corner $::env(HTREE_SLEW_CORNER)
set spef $::env(HTREE_SLEW_SPEF)
if {$corner ni {SS FF}} { error "HTREE_SLEW_CORNER must be SS or FF, not '$corner'" }
set libraries [dict get {SS WC FF BC} $corner]
if {$spef eq ""} { error "no SPEF given for $corner (HTREE_SLEW_SPEF)" }
if {![file isfile $spef]} { error "no SPEF file $spef" }
puts "H-tree slew: $::env(HTREE_SLEW_ODB) at $corner ($libraries libraries), $spef"

# Load one corner's libraries and the database
foreach library $::env(${libraries}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HTREE_SLEW_ODB)
set block [ord::get_db_block]

proc ::buffer_output {inst} {
  # Return the output net of a buffer or inverter, or NULL for any other cell.
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return NULL }
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    switch [[$iterm getMTerm] getIoType] {
      INPUT { incr inputs }
      OUTPUT {
        if {$output ne "NULL"} { return NULL }
        set output $iterm
      }
      default { return NULL }
    }
  }
  if {$inputs != 1 || $output eq "NULL"} { return NULL }
  return [$output getNet]
}

proc ::buffer_pin {inst direction} {
  # Return the signal pin of a buffer in one direction (INPUT or OUTPUT).
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq $direction} { return $iterm }
  }
  return NULL
}

proc ::pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Find the taps: the clock pins of the partitions
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "no core_clk port with a net" }
set root_net [$clock_port getNet]
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} { error "partition [$inst getName] has no clk pin" }
  dict set taps [$inst getName]/clk $pin
}
if {![dict size $taps]} { error "no partition clock pin (tap) in the database" }

# Walk back from each tap through buffers to core_clk
# The nets on these paths belong to the H-tree whatever buffers repair put into them.
set tap_nets [dict create]
dict for {name pin} $taps {
  set net [$pin getNet]
  set reached 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    dict set tap_nets [$net getName] 1
    if {$net eq $root_net} { set reached 1; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [::buffer_output [$driver getInst]] eq "NULL"} break
    set net [[::buffer_pin [$driver getInst] INPUT] getNet]
  }
  if {!$reached} { error "tap $name is not reached from core_clk through buffers" }
}

# Trace the H-tree forward from core_clk, as check_targets.tcl does, to the taps and the roots
# of the spine's local trees. A buffer ends the trace as a local-tree root when its output net
# is off the taps' paths, not marked do-not-touch and has more than one load, or a load that
# is not a buffer, so that no instance name is assumed.
proc ::trace_htree {net} {
  lappend ::htree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::taps $pin]} {
      lappend ::taps_reached $pin
      continue
    }
    set output [::buffer_output $inst]
    if {$output eq "NULL"} continue
    set loads [lmap load [$output getITerms] {if {[$load isOutputSignal]} continue; set load}]
    set chain [expr {[llength $loads] == 1 && [::buffer_output [[lindex $loads 0] getInst]] ne "NULL"}]
    if {[dict exists $::tap_nets [$output getName]] || [$output isDoNotTouch] || $chain} {
      lappend ::htree_buffers $inst
      ::trace_htree $output
    } else {
      lappend ::local_roots $pin
    }
  }
}
set htree_nets {}
set htree_buffers {}
set taps_reached {}
set local_roots {}
::trace_htree $root_net
set roots_note [expr {[llength $local_roots] ? [join [lsort $local_roots] {, }] : "none"}]
puts "H-tree: [llength $htree_buffers] buffers on [llength $htree_nets] nets, [llength $taps_reached] of [dict size $taps] taps, local-tree roots at $roots_note"
if {![llength $htree_buffers]} { error "no H-tree buffer found below core_clk" }
set missing [lmap name [dict keys $taps] {if {$name in $taps_reached} continue; set name}]
if {[llength $missing]} { error "taps not reached by the H-tree: [join $missing {, }]" }

# Read the extraction and the functional constraints
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HTREE_SLEW_SDC)
set_propagated_clock [all_clocks]

# Check that every H-tree net has its parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation] || \
    ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count of unannotated drivers:\n$annotation"
}
set drivers {core_clk}
foreach inst $htree_buffers {
  lappend drivers [::pin_name [::buffer_pin $inst OUTPUT]]
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name in $drivers} { lappend bare $name }
}
if {[llength $bare]} { error "H-tree nets without parasitics in $spef: [join $bare {, }]" }
puts "H-tree: every H-tree net annotated from $spef"

proc ::slew_ps {name} {
  # Worst rising or falling slew at a pin, late, in ps.
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} { error "no slew at $name ($slew)" }
  return $slew
}

# Read the slews
set rows {}
set worst 0.0
set worst_pin ""
foreach inst $htree_buffers {
  set input [::buffer_pin $inst INPUT]
  set input_slew [::slew_ps [::pin_name $input]]
  set output [::buffer_pin $inst OUTPUT]
  set output_slew [::slew_ps [::pin_name $output]]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [[$input getNet] getName] $input_slew $output_slew]
  foreach {pin slew} [list [::pin_name $input] $input_slew [::pin_name $output] $output_slew] {
    if {$slew > $worst} { set worst $slew; set worst_pin $pin }
  }
}
set tap_rows {}
foreach name [lsort [dict keys $taps]] {
  set slew [::slew_ps $name]
  lappend tap_rows [list $name [[[dict get $taps $name] getNet] getName] $slew]
  if {$slew > $worst} { set worst $slew; set worst_pin $name }
}

# Find the SDC's slew limit on clock paths
# A set_max_transition without -data_path holds the clock paths too.
set limit ""
set stream [open $::env(HTREE_SLEW_SDC)]
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words] || [string match *-data_path* $words]} continue
  if {[regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> limit]} { set limit_line [string trim $line] }
}
close $stream
set sdc_name [file tail $::env(HTREE_SLEW_SDC)]
if {$limit eq ""} {
  set verdict [format "NONE: %s sets no slew limit on clock paths; worst %.1f ps at %s, not judged" $sdc_name $worst $worst_pin]
} elseif {$worst <= $limit} {
  set verdict [format "PASS: worst %.1f ps at %s, limit %s ps (%s: %s)" $worst $worst_pin $limit $sdc_name $limit_line]
} else {
  set verdict [format "FAIL: worst %.1f ps at %s, limit %s ps (%s: %s)" $worst $worst_pin $limit $sdc_name $limit_line]
}

# Write the table
set out [open $::env(HTREE_SLEW_OUT) w]
puts $out "H-tree slew of [$block getName] at $corner, func ($sdc_name)"
puts $out "Database: $::env(HTREE_SLEW_ODB)"
puts $out "Parasitics: $spef"
puts $out "Slews are the worse of rise and fall, late, in ps."
puts $out ""
puts $out [format "%-26s %-22s %-26s %9s %9s" Buffer Cell "Input net" Input Output]
foreach row $rows {
  puts $out [format "%-26s %-22s %-26s %9.1f %9.1f" {*}$row]
}
puts $out ""
puts $out [format "%-26s %-26s %9s" Tap Net Slew]
foreach row $tap_rows {
  puts $out [format "%-26s %-26s %9.1f" {*}$row]
}
puts $out ""
puts $out "Local-tree roots (trace ends): $roots_note"
puts $out "Verdict: $verdict"
close $out
puts "H-tree slew: $::env(HTREE_SLEW_OUT)"
puts "H-tree slew: $verdict"
if {[string match FAIL* $verdict]} { exit 1 }
