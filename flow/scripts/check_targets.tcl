# Sign-off targets of one level

source $::env(SCRIPTS_DIR)/util.tcl
set level $::env(TARGETS_LEVEL)
set failures 0

proc ::result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc ::figure {name value} {
  lappend ::figures $name $value
}

# Load the slow corner alone, since a second corner would mix its latencies into these.
set corner WC
foreach library $::env(${corner}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TARGETS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set figures [list level $level database $::env(TARGETS_ODB)]
puts "Checking the $level targets of $::env(TARGETS_ODB) at $corner"

# Sort the instances into macros, physical cells and logic cells
set macro_area 0.0
set physical_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
set hold_buffers 0
set hold_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
  # repair_timing names each buffer that it inserts for hold hold<N>.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  # The outline is sized for the scan netlist, so the clock tree and the buffers that
  # timing repair adds after it are counted apart.
  if {[regexp {^(hold[0-9]+|clkbuf_|clkload|delaybuf_|macro_clock_buffer_|rebuffer|split)} [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
  }
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]

# Check the utilization of the partition core
if {$level eq "partition"} {
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100 * ($cell_area - $added_area + $physical_area + $macro_area) / $core_area}]
  figure utilization_final_pct [format %.1f [expr {100 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
  set target $::env(TARGETS_UTILIZATION_PCT)
  set tolerance $::env(TARGETS_UTILIZATION_TOLERANCE_PCT)
  figure utilization_pct [format %.1f $utilization]
  ::result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of %.1f um2 core (scan netlist, taps and macros; clock tree, hold and later repair buffers and fill left out), target %s +- %s points" \
      $utilization $core_area $target $tolerance]
}

# Check the outline against the frozen one
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
set frozen $::env(TARGETS_OUTLINE_UM)
::result outline [expr {abs($die_width - [lindex $frozen 0]) < 0.001 && abs($die_height - [lindex $frozen 1]) < 0.001}] \
  [format "die %.3f x %.3f um, frozen %s x %s um" $die_width $die_height {*}$frozen]
if {$level eq "partition"} {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  figure aspect [format %.3f $aspect]
  ::result aspect [expr {$aspect >= 1.0 && $aspect <= $::env(TARGETS_ASPECT_MAX)}] \
    [format "aspect ratio %.3f, limit 1 to %s" $aspect $::env(TARGETS_ASPECT_MAX)]
} else {
  # Measure the channel between the north and south partitions of each column.
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "update_partition"} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
  }
  set channel_max 0.0
  set column_count 0
  dict for {x boxes} $columns {
    if {[llength $boxes] != 2} continue
    incr column_count
    set boxes [lsort -integer -index 0 $boxes]
    set gap [ord::dbu_to_microns [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]]
    set channel_max [expr {max($channel_max, $gap)}]
  }
  figure channel_um [format %.2f $channel_max]
  ::result channel [expr {$column_count == 2 && $channel_max <= $::env(TARGETS_CHANNEL_UM)}] \
    [format "%d partition columns, widest channel %.2f um, limit %s um" $column_count $channel_max $::env(TARGETS_CHANNEL_UM)]
}

# Check the hold buffers' share of cell area
set hold_pct [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0.0}]
figure hold_buffers $hold_buffers
figure hold_buffer_pct [format %.2f $hold_pct]
::result hold_buffers [expr {$cells > 0 && $hold_pct < $::env(TARGETS_HOLD_BUFFER_PCT)}] \
  [format "%d hold buffers, %.1f of %.1f um2 (%.2f%%), limit under %s%%" \
    $hold_buffers $hold_area $cell_area $hold_pct $::env(TARGETS_HOLD_BUFFER_PCT)]

# Check the SLVT share of cells
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
figure slvt_pct [format %.2f $slvt_pct]
::result slvt_share [expr {$cells > 0 && $slvt_pct <= $::env(TARGETS_SLVT_PCT)}] \
  [format "%d of %d cells SLVT (%.2f%%), limit %s%%" $slvt_cells $cells $slvt_pct $::env(TARGETS_SLVT_PCT)]

# Time the built tree with the sign-off constraints
set ::clock_tree_built 1
foreach sdc $::env(TARGETS_SDC) {
  read_sdc $sdc
}
set spef $::env(TARGETS_SPEF)
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  set parasitics ""
}
figure parasitics [expr {$parasitics eq "" ? "missing" : $parasitics}]
puts "Parasitics: [expr {$parasitics eq "" ? "none, $spef is missing" : $parasitics}]"

# Find the sinks that still hang on a clock port's own net
set unbuffered {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} { dict incr unbuffered [get_name $clock] }
    }
  }
}

# Gather each clock's register arrivals, midway between early and late, in ps
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict lappend arrivals $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}

proc ::pin_arrival {name} {
  # Return {clock ps} of a rising edge at a pin, midway between early and late.
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return {} }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    return [list $clock [expr {[lindex [dict values $corners] 0] * 1e12}]]
  }
  return {}
}

# Take the partitions' arrivals at the top: pin arrival plus the partition's own latency
set partitions {}
set internal {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
  }
  set partitions [lsort $partitions]
  set summary_file $::env(TARGETS_PARTITION_SUMMARY)
  if {[file exists $summary_file]} {
    set stream [open $summary_file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 2} { dict set internal {*}$line }
    }
    close $stream
    puts "Partition latency: $summary_file"
  }
}
set taps {}
foreach name $partitions {
  set found [::pin_arrival $name/clk]
  if {[llength $found]} { dict set taps $name $found }
}

# Check insertion delay and skew of each clock over every level
set insertion_limit $::env(TARGETS_INSERTION_PS)
set skew_limit $::env(TARGETS_SKEW_PS)
set clocks [lsort -unique [concat [dict keys $arrivals] [lmap {name tap} $taps {lindex $tap 0}]]]
if {![llength $clocks]} {
  ::result clocks 0 "no clock reaches a register"
}
foreach clock $clocks {
  set values [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : {}}]
  set count [llength $values]
  set total [expr {$count ? [tcl::mathop::+ {*}$values] : 0.0}]
  set low [expr {$count ? [tcl::mathfunc::min {*}$values] : 1e12}]
  set high [expr {$count ? [tcl::mathfunc::max {*}$values] : -1e12}]
  set spine "$count registers, [format "%.1f to %.1f ps" $low $high]"
  set missing {}
  if {[dict exists $unbuffered $clock]} {
    lappend missing "no tree: [dict get $unbuffered $clock] sinks on the port's net"
  }
  set inside {}
  dict for {name tap} $taps {
    lassign $tap tap_clock pin_ps
    if {$tap_clock ne $clock} continue
    if {![dict exists $internal partition_registers]} {
      lappend missing "no partition latency in $::env(TARGETS_PARTITION_SUMMARY)"
      break
    }
    set registers [dict get $internal partition_registers]
    set total [expr {$total + $registers * ($pin_ps + [dict get $internal partition_latency_mean_ps])}]
    incr count $registers
    set low [expr {min($low, $pin_ps + [dict get $internal partition_latency_min_ps])}]
    set high [expr {max($high, $pin_ps + [dict get $internal partition_latency_max_ps])}]
    lappend inside [format "%s %.1f ps" $name $pin_ps]
  }
  if {[llength $inside]} {
    set spine "spine $spine, partition pins at [join $inside {, }], plus [dict get $internal partition_latency_min_ps] to [dict get $internal partition_latency_max_ps] ps inside"
  }
  if {!$count} { lappend missing "no register" }
  if {$parasitics eq ""} { lappend missing "no parasitics" }
  if {[llength $missing]} {
    ::result insertion_delay_$clock 0 "not measured: [join $missing {; }]"
    ::result skew_$clock 0 "not measured: [join $missing {; }]"
    continue
  }
  set mean [expr {$total / $count}]
  set skew [expr {$high - $low}]
  figure ${clock}_registers $count
  figure ${clock}_insertion_mean_ps [format %.1f $mean]
  figure ${clock}_insertion_max_ps [format %.1f $high]
  figure ${clock}_skew_ps [format %.1f $skew]
  ::result insertion_delay_$clock [expr {$high <= $insertion_limit}] \
    [format "mean %.1f ps, max %.1f ps over %d registers, limit %s ps" $mean $high $count $insertion_limit]
  ::result skew_$clock [expr {$skew <= $skew_limit}] \
    [format "%.1f ps (%s), limit %s ps" $skew $spine $skew_limit]
}

# Record the partition's own latency for the top
if {$level eq "partition"} {
  set port_clock [::pin_arrival clk]
  if {[llength $port_clock] && [dict exists $arrivals [lindex $port_clock 0]] && $parasitics ne "" && ![dict size $unbuffered]} {
    set values [lmap value [dict get $arrivals [lindex $port_clock 0]] {expr {$value - [lindex $port_clock 1]}}]
    figure partition_registers [llength $values]
    figure partition_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
    figure partition_latency_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    figure partition_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
  }
}

# Check that the partitions' clock pins are clocked together
if {$level eq "top"} {
  set pin_times [lmap {name tap} $taps {lindex $tap 1}]
  if {[llength $pin_times] != 4 || [llength $partitions] != 4} {
    ::result tap_spread 0 "not measured: [llength $pin_times] of [llength $partitions] partition clock pins timed"
  } elseif {[dict size $unbuffered] || $parasitics eq ""} {
    ::result tap_spread 0 "not measured: no tree or no parasitics"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
    figure tap_spread_ps [format %.1f $spread]
    ::result tap_spread [expr {$spread <= $::env(TARGETS_TAP_SPREAD_PS)}] \
      [format "%.1f ps (%s), limit %s ps" $spread \
        [join [lmap {name tap} $taps {format "%s %.1f" $name [lindex $tap 1]}] ", "] $::env(TARGETS_TAP_SPREAD_PS)]
  }
}

# Check clock-pin slew where a limit is set
set slew_limit $::env(TARGETS_CLOCK_SLEW_PS)
set slew_source "TARGETS_CLOCK_SLEW_PS"
foreach sdc $::env(TARGETS_SDC) {
  set stream [open $sdc]
  foreach line [split [read $stream] \n] {
    if {$slew_limit eq "" && [regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> words]} {
      regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> slew_limit
      set slew_source [file tail $sdc]
    }
  }
  close $stream
}
if {$slew_limit eq ""} {
  puts "NOTE clock_slew: not limited, because no SDC sets a max transition on clock paths, so it is not checked"
} else {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [concat [sta::all_registers -clock_pins] [lmap name $partitions {sta::find_pin $name/clk}]] {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure clock_slew_max_ps [format %.1f $worst]
  ::result clock_slew [expr {$count && $parasitics ne "" && $worst <= $slew_limit}] \
    [format "worst %.1f ps at %s over %d clock pins, limit %s ps (%s)" $worst $worst_pin $count $slew_limit $slew_source]
}

# Write the figures
set stream [open $::env(TARGETS_SUMMARY) w]
foreach {name value} $figures {
  puts $stream "$name [list $value]"
}
close $stream
puts "Figures: $::env(TARGETS_SUMMARY)"

if {$failures} {
  puts "check_targets: $failures checks failed"
  exit 1
}
puts "check_targets: all checks passed"
