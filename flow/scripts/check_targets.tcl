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

proc ::trace_htree {net} {
  # Return this net and every net below it that leads to an end of the H-tree.
  if {[dict exists $::htree_visited [$net getName]]} { return {} }
  dict set ::htree_visited [$net getName] 1
  set below {}
  set leads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in $::htree_ends} {
      lappend ::htree_reached $pin
      set leads 1
      continue
    }
    set output [::buffer_output [$iterm getInst]]
    if {$output ne "NULL"} {
      lappend below {*}[::trace_htree $output]
    }
  }
  return [expr {$leads || [llength $below] ? [list $net {*}$below] : {}}]
}

# Trace the core clock's H-tree from the core_clk port through buffers to the partitions'
# clock pins and the roots of the spine's local trees. Repair can insert buffers into its nets
# (a BUFx12f on the trunk in run top-route-3), so the nets are found by connectivity.
set htree_nets {}
set htree_ends {spine_root_centre/A spine_root_south/A spine_root_north/A}
set htree_reached {}
set htree_visited {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend htree_ends [$inst getName]/clk }
  }
  set clock_port [$block findBTerm core_clk]
  if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
    set htree_nets [::trace_htree [$clock_port getNet]]
  }
  puts "H-tree: [llength $htree_nets] nets from core_clk to [llength $htree_reached] of [llength $htree_ends] ends"
}

proc ::tech_path {encoder from to} {
  # Add tech vias to a wire path, one layer at a time, from one routing level to another.
  set tech [[ord::get_db] getTech]
  set step [expr {$to > $from ? 1 : -1}]
  for {set routing $from} {$routing != $to} {incr routing $step} {
    set bottom [expr {min($routing, $routing + $step)}]
    set via NULL
    foreach candidate [$tech getVias] {
      if {[[$candidate getBottomLayer] getRoutingLevel] == $bottom
          && [[$candidate getTopLayer] getRoutingLevel] == $bottom + 1} {
        set via $candidate
        break
      }
    }
    if {$via eq "NULL"} { error "no tech via above routing level $bottom" }
    $encoder addTechVia $via
  }
}

proc ::reroute_htree_net {net run_layer top_layer overshoot} {
  # Replace the net's wire: a stack at each pin up to run_layer, a run on it to the driver's
  # x, a via up to top_layer there, and one top_layer wire along that x over all pins. Each
  # run is carried overshoot DBU past its pin, away from the driver.
  set tech [[ord::get_db] getTech]
  set run_level [[$tech findLayer $run_layer] getRoutingLevel]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set pins {}
  set driver_x ""
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms $iterm [$iterm isOutputSignal] [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
  }
  foreach bterm [$net getBTerms] {
    lappend terms $bterm [expr {[$bterm getIoType] eq "INPUT"}] [[lindex [$bterm getBPins] 0] getBoxes]
  }
  foreach {term driving shapes} $terms {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list $x $y [[[lindex $shapes 0] getTechLayer] getRoutingLevel]]
    if {$driving} { set driver_x $x }
  }
  if {$driver_x eq ""} { error "[$net getName] has no driver" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set low ""
  set high ""
  foreach pin $pins {
    lassign $pin x y pin_level
    $encoder newPath [$tech findRoutingLayer $pin_level] ROUTED
    $encoder addPoint $x $y
    ::tech_path $encoder $pin_level $run_level
    if {$x != $driver_x} { $encoder addPoint $driver_x $y }
    ::tech_path $encoder $run_level $top_level
    if {$x != $driver_x && $overshoot} {
      $encoder newPath [$tech findRoutingLayer $run_level] ROUTED
      $encoder addPoint $x $y
      $encoder addPoint [expr {$x < $driver_x ? $x - $overshoot : $x + $overshoot}] $y
    }
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$high > $low} {
    $encoder newPath [$tech findLayer $top_layer] ROUTED
    $encoder addPoint $driver_x $low
    $encoder addPoint $driver_x $high
  }
  $encoder end
}

# Write a copy with a planted fault for targets-bad, and stop
set fault [expr {[info exists ::env(TARGETS_FAULT)] ? $::env(TARGETS_FAULT) : ""}]
if {$fault ne ""} {
  switch $fault {
    htree_rerouted {
      # Lay every H-tree net on the layers that it should use, except that the runs of
      # TARGETS_FAULT_NET go on M4 and those of TARGETS_FAULT_SPINE_NET are carried
      # TARGETS_FAULT_OVERSHOOT_UM past their pins, out of the spine.
      foreach net $htree_nets {
        set name [$net getName]
        set run_layer [expr {$name eq $::env(TARGETS_FAULT_NET) ? "M4" : $::env(TARGETS_HTREE_SPINE_LAYER)}]
        set overshoot [expr {$name eq $::env(TARGETS_FAULT_SPINE_NET) ? $::env(TARGETS_FAULT_OVERSHOOT_UM) : 0}]
        ::reroute_htree_net $net $run_layer $::env(TARGETS_HTREE_LAYER) [ord::microns_to_dbu $overshoot]
        puts "Fault: $name rerouted with runs on $run_layer, carried $overshoot um past the pins"
      }
    }
    htree_moved {
      # Move one H-tree buffer north of its place
      set inst [$block findInst $::env(TARGETS_FAULT_INST)]
      if {$inst eq "NULL"} { utl::error FLW 961 "No instance $::env(TARGETS_FAULT_INST) to move." }
      lassign [$inst getLocation] x y
      set offset [ord::microns_to_dbu $::env(TARGETS_FAULT_MOVE_UM)]
      $inst setLocation $x [expr {$y + $offset}]
      puts "Fault: [$inst getName] moved $::env(TARGETS_FAULT_MOVE_UM) um north"
    }
    default {
      utl::error FLW 960 "Unknown fault $fault."
    }
  }
  write_db $::env(TARGETS_FAULT_ODB)
  puts "Fault: $fault written to $::env(TARGETS_FAULT_ODB)"
  exit
}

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

proc ::wire_segments {wire} {
  # Return {routing_level x0 y0 x1 y1} of every segment of a routed wire, in DBU.
  set opcodes {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set points {}
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {![dict exists $opcodes $opcode]} { error "unknown wire opcode $opcode" }
    switch [dict get $opcodes $opcode] {
      PATH - SHORT - VWIRE {
        set level [[$decoder getLayer] getRoutingLevel]
        set last {}
      }
      JUNCTION {
        set level [[$decoder getLayer] getRoutingLevel]
        set last [dict get $points [$decoder getJunctionValue]]
      }
      POINT - POINT_EXT {
        lassign [expr {[dict get $opcodes $opcode] eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {[llength $last]} { lappend segments [list $level {*}$last $x $y] }
        set last [list $x $y]
        dict set points [$decoder getJunctionId] $last
      }
      VIA - TECH_VIA {
        set level [[$decoder getLayer] getRoutingLevel]
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  return $segments
}

proc ::uncovered {low high covers} {
  # Return the length of [low, high] that no interval of covers reaches.
  set length 0.0
  set position $low
  foreach cover [lsort -real -index 0 $covers] {
    lassign $cover start end
    if {$start > $position} {
      set length [expr {$length + min($start, $high) - $position}]
    }
    set position [expr {max($position, $end)}]
    if {$position >= $high} { return $length }
  }
  return [expr {$length + $high - $position}]
}

# Check the H-tree's layers: wire on M7 anywhere and on M6 inside the spine. Any other wire
# must lie within TARGETS_HTREE_PIN_UM of a pin of its net, which admits the via stacks and
# their jogs down to the cells' M1 pins, the partitions' M4 clk pins and the M5 core_clk port.
if {$level eq "top"} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set top_level [[$tech findLayer $::env(TARGETS_HTREE_LAYER)] getRoutingLevel]
  set spine_level [[$tech findLayer $::env(TARGETS_HTREE_SPINE_LAYER)] getRoutingLevel]
  set reach [expr {$::env(TARGETS_HTREE_PIN_UM) * $dbu}]
  set problems {}

  # Find the spine between the west partitions' east edges and the east partitions' west edges
  set west {}
  set east {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} { lappend west [$box xMax] } elseif {[$box xMin] >= $middle} { lappend east [$box xMin] }
  }
  if {[llength $west] != 2 || [llength $east] != 2} {
    lappend problems "spine not found: [llength $west] west and [llength $east] east partitions"
    set spine_low 0
    set spine_high 0
  } else {
    set spine_low [tcl::mathfunc::max {*}$west]
    set spine_high [tcl::mathfunc::min {*}$east]
  }

  # Report missing ends and nets of the H-tree script
  set unreached [lmap end $htree_ends {if {$end in $htree_reached} continue; set end}]
  if {[llength $unreached]} { lappend problems "not reached from core_clk: [join $unreached {, }]" }
  set traced [lmap net $htree_nets {$net getName}]
  set absent [lmap name {htree_trunk htree_branch_south htree_branch_north htree_branch_centre htree_bar_south htree_bar_north} {
    if {$name in $traced} continue
    set name
  }]
  if {[llength $absent]} { lappend problems "missing from the traced tree: [join $absent {, }]" }

  # Measure each net's wire by layer and the part outside its layers
  set levels {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend levels [$layer getRoutingLevel] }
  }
  set rows {}
  set outside_total 0.0
  set failing {}
  foreach net $htree_nets {
    set name [$net getName]
    set boxes [lmap term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [[$term getInst] getName] }
    }
    foreach term [$net getBTerms] { set driver "[$term getName] (port)" }
    set lengths [dict create]
    set outside 0.0
    if {[$net getWire] eq "NULL"} {
      lappend problems "$name has no wire"
      set segments {}
    } elseif {[catch {::wire_segments [$net getWire]} segments]} {
      lappend problems "$name not decoded: $segments"
      set segments {}
    } elseif {![llength $segments]} {
      lappend problems "$name has no wire segment"
    }
    foreach segment $segments {
      lassign $segment segment_level x0 y0 x1 y1
      if {$x0 != $x1 && $y0 != $y1} {
        lappend problems "$name has a diagonal segment"
        continue
      }
      # Take the segment along its own axis: from low to high at a fixed cross position.
      set horizontal [expr {$y0 == $y1}]
      set low [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
      set high [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
      set across [expr {$horizontal ? $y0 : $x0}]
      dict incr lengths $segment_level [expr {$high - $low}]
      if {$segment_level >= $top_level} continue

      # Find the spans that break the rule, then take off those near a pin
      if {$segment_level != $spine_level} {
        set spans [list [list $low $high]]
      } elseif {$horizontal} {
        set spans [list [list $low [expr {min($high, $spine_low)}]] [list [expr {max($low, $spine_high)}] $high]]
      } else {
        set spans [expr {$across < $spine_low || $across > $spine_high ? [list [list $low $high]] : {}}]
      }
      set covers {}
      foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        lassign [expr {$horizontal ? [list $box_y0 $box_y1 $box_x0 $box_x1] : [list $box_x0 $box_x1 $box_y0 $box_y1]}] \
          across_low across_high along_low along_high
        set gap [expr {max($across_low - $across, 0, $across - $across_high)}]
        if {$gap > $reach} continue
        set margin [expr {sqrt($reach * $reach - $gap * $gap)}]
        lappend covers [list [expr {$along_low - $margin}] [expr {$along_high + $margin}]]
      }
      foreach span $spans {
        lassign $span span_low span_high
        if {$span_high > $span_low} {
          set outside [expr {$outside + [::uncovered $span_low $span_high $covers]}]
        }
      }
    }
    set outside [expr {$outside / $dbu}]

    # The core_clk port is on M5 at the south edge, as the pin plan places it, and its net is
    # the root buffer's input rather than part of the tree: it may take any layer, but no more
    # than TARGETS_HTREE_ROOT_UM of wire.
    if {[llength [$net getBTerms]]} {
      set total [expr {double([tcl::mathop::+ 0 {*}[dict values $lengths]]) / $dbu}]
      set outside [expr {$total > $::env(TARGETS_HTREE_ROOT_UM) ? $total : 0.0}]
    }
    set outside_total [expr {$outside_total + $outside}]
    if {$outside > 0.0005} { lappend failing [format "%s %.2f um" $name $outside] }
    lappend rows [list $name $driver $lengths $outside]
  }

  # Print the table in um
  puts [format "H-tree wire by layer in um (spine %.3f to %.3f um, pin reach %s um)" \
    [expr {double($spine_low) / $dbu}] [expr {double($spine_high) / $dbu}] $::env(TARGETS_HTREE_PIN_UM)]
  set header [format "  %-22s %-20s" net driver]
  foreach routing $levels { append header [format " %8s" [[$tech findRoutingLayer $routing] getName]] }
  puts "$header [format {%8s %9s} total off-rule]"
  foreach row $rows {
    lassign $row name driver lengths outside
    set line [format "  %-22s %-20s" $name $driver]
    set total 0
    foreach routing $levels {
      set length [expr {[dict exists $lengths $routing] ? [dict get $lengths $routing] : 0}]
      set total [expr {$total + $length}]
      append line [format " %8.2f" [expr {double($length) / $dbu}]]
    }
    puts "$line [format {%8.2f %9.2f} [expr {double($total) / $dbu}] $outside]"
  }

  figure htree_nets [llength $htree_nets]
  figure htree_off_rule_um [format %.2f $outside_total]
  if {![llength $htree_nets]} { lappend problems "no H-tree net traced from core_clk" }
  if {[llength $failing]} {
    lappend problems "wire off $::env(TARGETS_HTREE_LAYER) and the spine's $::env(TARGETS_HTREE_SPINE_LAYER) beyond $::env(TARGETS_HTREE_PIN_UM) um of a pin on [llength $failing] of [llength $htree_nets] nets ([join $failing {, }])"
  }
  ::result htree_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : [format "%d nets on %s and the spine's %s, beyond via stacks within %s um of their pins and a port net of at most %s um" \
      [llength $htree_nets] $::env(TARGETS_HTREE_LAYER) $::env(TARGETS_HTREE_SPINE_LAYER) $::env(TARGETS_HTREE_PIN_UM) $::env(TARGETS_HTREE_ROOT_UM)]}]

  # Look up each H-tree net's D_NET in the SPEF
  set spef $::env(TARGETS_SPEF)
  if {$spef eq ""} {
    ::result htree_spef 0 "not checked: no SPEF, the parasitics are estimated from placement"
  } elseif {![file exists $spef]} {
    ::result htree_spef 0 "not checked: $spef is missing"
  } else {
    set wanted [dict create]
    foreach name $traced { dict set wanted $name 0 }
    set indices {}
    set stream [open $spef]
    while {[gets $stream line] >= 0} {
      if {[string index $line 0] ne "*"} continue
      if {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
        set key [expr {[dict exists $indices $key] ? [dict get $indices $key] : [string map {\\ {}} $key]}]
        if {[dict exists $wanted $key]} { dict set wanted $key 1 }
      } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index key]} {
        set key [string map {\\ {}} $key]
        if {[dict exists $wanted $key]} { dict set indices $index $key }
      }
    }
    close $stream
    puts "H-tree D_NET entries in $spef"
    set absent {}
    dict for {name found} $wanted {
      puts [format "  %-22s %s" $name [expr {$found ? "D_NET" : "no D_NET"}]]
      if {!$found} { lappend absent $name }
    }
    ::result htree_spef [expr {[llength $traced] && ![llength $absent]}] \
      [expr {[llength $absent] ? "no D_NET in $spef for [join $absent {, }]" : "[llength $traced] H-tree nets, each with a D_NET in $spef"}]
  }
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
  set source [expr {$parasitics eq "" ? "no parasitics" : $parasitics}]
  puts "Tap arrivals at SS ($corner libraries), parasitics $source"
  foreach name $partitions {
    if {[dict exists $taps $name]} {
      lassign [dict get $taps $name] tap_clock pin_ps
      puts [format "  %-20s %-10s %8.1f ps" $name/clk $tap_clock $pin_ps]
    } else {
      puts [format "  %-20s not timed" $name/clk]
    }
  }
  set pin_times [lmap {name tap} $taps {lindex $tap 1}]
  if {[llength $pin_times] != 4 || [llength $partitions] != 4} {
    ::result tap_spread 0 "not measured: [llength $pin_times] of [llength $partitions] partition clock pins timed"
  } elseif {[dict size $unbuffered] || $parasitics eq ""} {
    ::result tap_spread 0 "not measured: no tree or no parasitics"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
    figure tap_spread_ps [format %.1f $spread]
    ::result tap_spread [expr {$spread <= $::env(TARGETS_TAP_SPREAD_PS)}] \
      [format "%.1f ps at SS (%s; %s), limit %s ps" $spread \
        [join [lmap {name tap} $taps {format "%s/clk %.1f" $name [lindex $tap 1]}] ", "] $source $::env(TARGETS_TAP_SPREAD_PS)]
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
