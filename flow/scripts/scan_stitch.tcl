# Scan chain stitching

# SCAN_CHAINS lists each clock with the scan port bits of its chains, for example
# "core_clk:8,9,10 fabric_clk:11". Each clock's scan flops are ordered along a serpentine
# through the placed design and cut into that many chains of equal length.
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
    if {[catch {get_full_name [get_cells -of_objects $start]} name]} continue
    if {[dict exists $::clock_registers $name] && [dict get $::clock_registers $name] ne $clock} {
      return 1
    }
  }
  return 0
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

  # Collect the clock's scan flops with their locations.
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set band [expr {int(($y - $core_y) / $band_height)}]
    set key [expr {$band % 2 ? $x : -$x}]
    lappend flops [list $band $key $inst $cell]
  }
  if {[llength $flops] < [llength $bits]} {
    utl::error FLW 920 "Clock $clock has [llength $flops] scan flops for [llength $bits] chains."
  }

  # Order them band by band from the south, east to west in even bands, west to east in odd ones.
  set flops [lsort -real -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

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
