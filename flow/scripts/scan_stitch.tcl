# Scan chain stitching

# SCAN_CHAINS lists each clock with the scan port bits of its chains, for example
# "core_clk:8,9,10 fabric_clk:11". Each clock's scan flops are grouped by the clock gate
# that drives them (the ungated ones form one group), since each group gets a subtree of its
# own and shift paths between subtrees need hold repair. The groups are taken in the order
# of their centres along a serpentine, each group's flops along a serpentine of their own,
# and the whole order is cut into that many chains of equal length.
set block [ord::get_db_block]
set band_height 10.0
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]

# Registers of each clock, to find the first stage of every crossing
set ::clock_registers {}
foreach entry $::env(SCAN_CHAINS) {
  set clock [lindex [split $entry :] 0]
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set ::clock_registers [get_full_name $cell] $clock
  }
}

proc ::is_first_stage {cell clock} {
  # A register whose D is launched by another clock's register, such as a sync_2ff first stage.
  set d [sta::find_pin "[get_full_name $cell]/D"]
  if {$d eq "NULL" || $d eq ""} { return 0 }
  foreach start [get_fanin -to $d -startpoints_only -flat] {
    # A start point may be a port, which has no cell.
    if {[catch {get_cells -of_objects $start} cells]} continue
    foreach start_cell $cells {
      set name [get_full_name $start_cell]
      if {[dict exists $::clock_registers $name] && [dict get $::clock_registers $name] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

proc ::clock_gate_of {inst} {
  # The clock gate whose output drives the flop's clock pin, or "" for the clock's own net.
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc ::serpentine {items x_index y_index core_y band_height} {
  # Sort items by bands of band_height um from the south, alternating direction in x.
  set keyed {}
  foreach item $items {
    set x [lindex $item $x_index]
    set band [expr {int(([lindex $item $y_index] - $core_y) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc ::scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  set bits [split $bits ,]

  # Collect the clock's scan flops with their locations, by the gate that drives their clock.
  set groups {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [::clock_gate_of $inst] [list [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $inst $cell]
  }
  set count 0
  dict for {gate members} $groups { incr count [llength $members] }
  if {$count < [llength $bits]} {
    utl::error FLW 920 "Clock $clock has $count scan flops for [llength $bits] chains."
  }

  # Order the groups by their centres, and each group's flops, band by band from the south,
  # east to west in even bands and west to east in odd ones.
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set n [llength $members]
    lappend centres [list $gate [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
  }
  set flops {}
  foreach centre [::serpentine $centres 1 2 $core_y $band_height] {
    set members [dict get $groups [lindex $centre 0]]
    lappend flops {*}[::serpentine $members 0 1 $core_y $band_height]
  }
  puts "Scan chains of $clock: $count flops in [dict size $groups] clock groups"

  # Cut the order into chains of equal length and connect each from scan_in to scan_out.
  set count [llength $flops]
  set chains [llength $bits]
  for {set c 0} {$c < $chains} {incr c} {
    set bit [lindex $bits $c]
    set first [expr {$c * $count / $chains}]
    set last [expr {($c + 1) * $count / $chains - 1}]

    # End no chain on the first stage of a crossing: swap it with the nearest other flop.
    if {[llength $::env(SCAN_CHAINS)] > 1 && [::is_first_stage [lindex $flops $last 3] $clock]} {
      for {set j [expr {$last - 1}]} {$j >= $first} {incr j -1} {
        if {![::is_first_stage [lindex $flops $j 3] $clock]} {
          set swap [lindex $flops $j]
          lset flops $j [lindex $flops $last]
          lset flops $last $swap
          break
        }
      }
    }
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $flops $i 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [::scan_net_of $block [$inst findITerm QN] "scan_chain_${bit}_$i"]
    }

    # Move scan_out from its tie cell to the last flop's output.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIELO* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
    }
    puts "Scan chain $bit: clock $clock, [expr {$last - $first + 1}] flops"
  }
}
