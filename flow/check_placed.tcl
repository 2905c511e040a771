# Placed design against the floorplan plan

# Run through the flow's environment (make run) with CHECK_ODB, CHECK_LEVEL (partition or
# top), CHECK_LEGAL (1 after detailed placement) and CHECK_SDC (one mode's sign-off
# constraints). With CHECK_CONSTRAINTS_ONLY set to 1 only the constraints are checked, as
# for a second mode. Each check prints PASS or FAIL, and any FAIL ends with exit code 1.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
set failures 0

proc ::result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc ::um {value} {
  return [ord::dbu_to_microns $value]
}

# Plan of each level
if {$level eq "partition"} {
  set plan [dict create \
    utilization_max 60.0 utilization_min 48.0 halo 1.0 top_layer M6 supply_layer M6 \
    pin_layers {M4 M6} chains {0 1} macro_master fakeregfile_128x64 macro_count 8 channel 5.0]
} else {
  set plan [dict create \
    utilization_max 70.0 utilization_min 20.0 halo 1.0 top_layer M7 supply_layer M9 \
    pin_layers {M5 M7 M4 M6} chains {8 9 10 11} macro_master update_partition macro_count 4 \
    channel_max 12.0]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [::um [$die xMin]]
set die_y0 [::um [$die yMin]]
set die_x1 [::um [$die xMax]]
set die_y1 [::um [$die yMax]]
set core_x0 [::um [$core xMin]]
set core_y0 [::um [$core yMin]]
set core_x1 [::um [$core xMax]]
set core_y1 [::um [$core yMax]]
puts "Checking $level [file tail $::env(CHECK_ODB)]: die $die_x1 x $die_y1 um"

# Constraints: every name matches, every endpoint constrained
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
set warnings [regexp -all -line {^(\[WARNING|Warning)} $output]
::result "constraints [file tail $sdc]" [expr {!$read_error && !$warnings}] \
  [expr {$read_error ? $message : "$warnings warnings [string range $output 0 300]"}]
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops
set output [string trim [sta::redirect_string_end]]
::result "endpoints [file tail $sdc]" [expr {$output eq ""}] \
  [expr {$output eq "" ? "check_setup clean" : [string range $output 0 400]}]
if {$::env(CHECK_CONSTRAINTS_ONLY)} {
  exit [expr {$failures ? 1 : 0}]
}

# Flow settings
::result routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $plan top_layer]}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), plan [dict get $plan top_layer]"
::result row_halo [expr {$::env(MACRO_ROWS_HALO_X) == [dict get $plan halo] && \
  $::env(MACRO_ROWS_HALO_Y) == [dict get $plan halo]}] \
  "MACRO_ROWS_HALO $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y), plan [dict get $plan halo]"

# Macros: master, count and position
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[::um [$box getDX]] * [::um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set wrong_master {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne [dict get $plan macro_master]} { lappend wrong_master [$inst getName] }
}
::result macro_count [expr {[llength $macros] == [dict get $plan macro_count] && ![llength $wrong_master]}] \
  "[llength $macros] macros, plan [dict get $plan macro_count] of [dict get $plan macro_master]; other masters: $wrong_master"

proc ::macro_box {inst} {
  set box [$inst getBBox]
  return [list [::um [$box xMin]] [::um [$box yMin]] [::um [$box xMax]] [::um [$box yMax]]]
}

if {$level eq "partition"} {
  # Bank k in column k from the west edge, weight above grad_moment, mirrored (pins east)
  set misplaced {}
  set column_x {}
  set stack_y0 1e9
  set stack_y1 -1e9
  foreach inst $macros {
    lassign [::macro_box $inst] x0 y0 x1 y1
    set stack_y0 [expr {min($stack_y0, $y0)}]
    set stack_y1 [expr {max($stack_y1, $y1)}]
    if {[$inst getOrient] ne "MY"} { lappend misplaced "[$inst getName] is [$inst getOrient]" }
    if {![regexp {u_(weight|grad_moment)_([0-3])[./]u_macro$} [$inst getName] -> kind bank]} {
      lappend misplaced "[$inst getName] is no slot store bank"
      continue
    }
    dict set column_x $bank $kind [list $x0 $y0]
  }
  set previous_east ""
  for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $column_x $bank weight] || ![dict exists $column_x $bank grad_moment]} {
      lappend misplaced "bank $bank incomplete"
      continue
    }
    lassign [dict get $column_x $bank weight] weight_x weight_y
    lassign [dict get $column_x $bank grad_moment] grad_x grad_y
    if {abs($weight_x - $grad_x) > 0.001} { lappend misplaced "bank $bank not in one column" }
    if {$weight_y <= $grad_y} { lappend misplaced "bank $bank weight not above grad_moment" }
    if {$bank == 0 && abs($weight_x - $core_x0) > 0.06} { lappend misplaced "bank 0 not at the west core edge" }
    if {$previous_east ne ""} {
      set gap [expr {$weight_x - $previous_east}]
      if {abs($gap - [dict get $plan channel]) > 0.1} { lappend misplaced "channel before bank $bank is $gap um" }
    }
    set previous_east [expr {$weight_x + [::um [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]}]
  }
  set above [expr {$core_y1 - $stack_y1}]
  set below [expr {$stack_y0 - $core_y0}]
  if {abs($above - $below) > 0.6} { lappend misplaced "stack not centred: $below um below, $above um above" }
  ::result macro_array [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced "; "] : "2 x 4 array, MY, banks 0 to 3 west to east, centred ($below / $above um)"}]
} else {
  # Partitions by quadrant and orientation, channel between north and south
  set expected {0 {SW R0} 1 {NW R0} 2 {SE MY} 3 {NE MY}}
  set misplaced {}
  set middle_x [expr {($die_x0 + $die_x1) / 2}]
  set middle_y [expr {($die_y0 + $die_y1) / 2}]
  set boxes {}
  foreach inst $macros {
    if {![regexp {^u_partition_([0-3])$} [$inst getName] -> index]} {
      lappend misplaced "[$inst getName] is no partition instance"
      continue
    }
    lassign [::macro_box $inst] x0 y0 x1 y1
    dict set boxes $index [list $x0 $y0 $x1 $y1]
    lassign [dict get $expected $index] quadrant orient
    set side [expr {$y0 >= $middle_y ? "N" : "S"}][expr {$x0 >= $middle_x ? "E" : "W"}]
    if {$side ne $quadrant} { lappend misplaced "[$inst getName] in $side, plan $quadrant" }
    if {[$inst getOrient] ne $orient} { lappend misplaced "[$inst getName] is [$inst getOrient], plan $orient" }
  }
  foreach {south north} {0 1 2 3} {
    if {[dict exists $boxes $south] && [dict exists $boxes $north]} {
      set channel [expr {[lindex [dict get $boxes $north] 1] - [lindex [dict get $boxes $south] 3]}]
      if {$channel > [dict get $plan channel_max] || $channel < 0} {
        lappend misplaced "channel between u_partition_$south and u_partition_$north is $channel um"
      }
    }
  }
  ::result partition_placement [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced "; "] : "SW R0, NW R0, SE MY, NE MY"}]
}

# Keep-out around every macro, once cells sit on rows
set halo [dict get $plan halo]
set intruders {}
foreach inst [expr {$::env(CHECK_LEGAL) ? $cells : {}}] {
  if {![$inst isPlaced]} continue
  lassign [::macro_box $inst] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [::macro_box $macro] mx0 my0 mx1 my1
    if {$cx1 > $mx0 - $halo + 0.001 && $cx0 < $mx1 + $halo - 0.001 && \
        $cy1 > $my0 - $halo + 0.001 && $cy0 < $my1 + $halo - 0.001} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
if {$::env(CHECK_LEGAL)} {
  ::result keep_out [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
}

# Utilization: of the core by cells and macros in a partition, and of the spine and channel
# (the core outside the partitions) by cells at the top
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$level eq "partition"} {
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
}
::result utilization [expr {$utilization >= [dict get $plan utilization_min] && \
  $utilization <= [dict get $plan utilization_max]}] \
  "[format %.1f $utilization]%, plan [dict get $plan utilization_min] to [dict get $plan utilization_max]%"

# Pins: sides and layers
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  incr pin_count
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([::um [$box xMin]] + [::um [$box xMax]]) / 2}]
  set y [expr {([::um [$box yMin]] + [::um [$box yMax]]) / 2}]
  set edge [expr {abs($x - $die_x1) < 0.5 ? "east" : abs($x - $die_x0) < 0.5 ? "west" : \
    abs($y - $die_y0) < 0.5 ? "south" : abs($y - $die_y1) < 0.5 ? "north" : "inside"}]
  if {$layer ni [dict get $plan pin_layers]} { lappend misplaced "$name on $layer" }
  if {$level eq "partition"} {
    set middle [expr {($die_y0 + $die_y1) / 2}]
    if {$edge ne "east"} { lappend misplaced "$name on the $edge edge" }
    if {$name eq "clk"} {
      if {abs($y - $middle) > 0.05} { lappend misplaced "clk at y $y, edge middle $middle" }
    } elseif {[$bterm getIoType] eq "OUTPUT" && $y < $middle} {
      lappend misplaced "output $name in the south half"
    } elseif {[$bterm getIoType] ne "OUTPUT" && $y > $middle} {
      lappend misplaced "input $name in the north half"
    }
  } else {
    if {[string match rin* $name]} {
      set side south
    } elseif {[string match rout* $name]} {
      set side north
    } elseif {$name eq "core_clk"} {
      set side south
      if {abs($x - ($die_x0 + $die_x1) / 2) > 1.0} { lappend misplaced "core_clk at x $x, not mid-south" }
    } else {
      set side west
    }
    if {$edge ne $side} { lappend misplaced "$name on the $edge edge, plan $side" }
  }
}
::result pins [expr {![llength $misplaced]}] \
  "$pin_count pins; [llength $misplaced] off plan [lrange $misplaced 0 5]"

# Supply pins and the grid
set supply_problems {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend supply_problems "no net $net_name"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $plan supply_layer]} { lappend supply_problems "$net_name pin on $layer" }
      }
    }
  }
  # Before legalization the cells are off the rails, so judge the grid alone.
  set grid_only [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net_name {*}$grid_only} message]} {
    lappend supply_problems "$net_name: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { lappend supply_problems "$unconnected supply pins unconnected" }
::result supply [expr {![llength $supply_problems]}] \
  [expr {[llength $supply_problems] ? [join [lsort -unique $supply_problems] "; "] : "pins on [dict get $plan supply_layer], grid connected"}]

# Scan chains: from each scan_in through buffers and SI to scan_out
proc ::follow_buffers {net} {
  # Return the sink iterms of a net, looking through buffers and inverters.
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[::follow_buffers [$out getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc ::reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [::reaches_port [$out getNet] $name]} { return 1 }
      }
    }
  }
  return 0
}
set chained {}
set chain_problems {}
foreach bit [dict get $plan chains] {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    lappend chain_problems "no scan_in\[$bit\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  while 1 {
    set next {}
    foreach sink [::follow_buffers $net] {
      if {[[$sink getMTerm] getName] eq "SI"} { lappend next $sink }
    }
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_problems "chain $bit loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $bit
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set ends [expr {$net ne "NULL" && [::reaches_port $net "scan_out\[$bit\]"]}]
  if {!$length || !$ends} { lappend chain_problems "chain $bit: $length flops, reaches scan_out: $ends" }
  puts "Chain $bit: $length flops"
}
set scan_flops 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} { lappend loose [$inst getName] }
}
if {[llength $loose]} { lappend chain_problems "[llength $loose] scan flops on no chain [lrange $loose 0 3]" }
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops} { lappend chain_problems "$plain_flops DFFHQN flops not swapped" }
::result scan_chains [expr {![llength $chain_problems] && $scan_flops}] \
  [expr {[llength $chain_problems] ? [join $chain_problems "; "] : "[llength [dict get $plan chains]] chains hold all $scan_flops scan flops"}]

# Chains stay in one clock domain
set mixed {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $chained $name]} { dict lappend mixed [dict get $chained $name] [get_name $clock] }
  }
}
set crossing {}
dict for {bit clocks} $mixed {
  if {[llength [lsort -unique $clocks]] > 1} { lappend crossing "chain $bit: [lsort -unique $clocks]" }
}
::result chain_clocks [expr {![llength $crossing]}] \
  [expr {[llength $crossing] ? [join $crossing "; "] : "each chain in one clock"}]

# Placement legality
if {$::env(CHECK_LEGAL)} {
  set legal [expr {![catch {check_placement -verbose} message]}]
  ::result legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]
}

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
