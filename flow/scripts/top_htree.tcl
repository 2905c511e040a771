# Core clock H-tree

# The trunk runs from a root buffer at the middle of the south edge up the spine to its
# centre. There three buffers split it: one drives the south branch, one the north branch,
# each to a branch buffer level with the partitions' clock pins, and one the spine's centre.
# Each branch buffer drives a bar across the spine to the two pins at its height. The spine's
# own registers hang on three local trees, rooted at the centre and at the two branch points,
# which the tree builder then completes. fabric_clk gets a tree of its own from its port.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set local_master [$db findMaster BUFx8_ASAP7_75t_L]

proc ::micron {value} {
  return [ord::dbu_to_microns $value]
}

proc ::place_buffer {block master name x y input output} {
  # Create a buffer with its centre at (x, y) um between two nets.
  set inst [odb::dbInst_create $block $master $name]
  set x0 [ord::microns_to_dbu [expr {$x - [::micron [$master getWidth]] / 2}]]
  set y0 [ord::microns_to_dbu [expr {$y - [::micron [$master getHeight]] / 2}]]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc ::clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Estimate clock wires on M5, as the partition does, and not at the platform's default, which
# overstates their resistance more than twofold and so inflates the spread of long subtrees.
set_wire_rc -clock -layer M5

# Move each clock gate to the centre of the registers that it drives. Placement leaves a gate
# near its enable logic, up to 100 um from its registers (run top-cts-6), and the tree below
# it then spreads the registers' arrivals by up to 85 ps. The gates are legalized below.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  incr moved_gates
}
detailed_placement
puts "H-tree: $moved_gates clock gates moved to the centres of their registers"

# Find the root net and the four partition clock pins.
set root_net [[$block findBTerm core_clk] getNet]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "update_partition"} continue
  set box [[$inst findITerm clk] getBBox]
  dict set taps [$inst getName] [list [::micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [::micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[dict size $taps] != 4} {
  utl::error FLW 950 "Expected four partition clock pins, found [dict size $taps]."
}
set south_y [lindex [dict get $taps u_partition_0] 1]
set north_y [lindex [dict get $taps u_partition_1] 1]
set west_x [lindex [dict get $taps u_partition_0] 0]
set east_x [lindex [dict get $taps u_partition_2] 0]
set spine_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]
set core [$block getCoreArea]
set root_y [expr {[::micron [$core yMin]] + 1.0}]
puts [format "H-tree: root at (%.2f, %.2f), centre at %.2f, branches at %.2f and %.2f um, bars %.2f um long" \
  $spine_x $root_y $centre_y $south_y $north_y [expr {$east_x - $west_x}]]

# Take every sink off the root net: the partitions go on the bars, the spine's registers
# and clock gates on the local tree of the nearest of the three points.
set spine_sinks {centre {} south {} north {}}
set partition_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "update_partition"} {
    lappend partition_pins $iterm
  } else {
    lassign [$inst getLocation] x y
    set y [::micron $y]
    set nearest centre
    set best [expr {abs($y - $centre_y)}]
    foreach {point point_y} [list south $south_y north $north_y] {
      if {abs($y - $point_y) < $best} {
        set best [expr {abs($y - $point_y)}]
        set nearest $point
      }
    }
    dict lappend spine_sinks $nearest $iterm
  }
  $iterm disconnect
}

# Build the trunk, the branches and the bars. Each branch has a centre buffer of its own, so
# that the two branches are equal two-pin nets: with one net for both, its route fed the
# south branch buffer 7 ps after the north one (run top-route-2).
set trunk [::clock_net $block htree_trunk]
set south_branch [::clock_net $block htree_branch_south]
set north_branch [::clock_net $block htree_branch_north]
set centre_branch [::clock_net $block htree_branch_centre]
set south_bar [::clock_net $block htree_bar_south]
set north_bar [::clock_net $block htree_bar_north]
# The trunk runs 2.3 um west of the branches, so that the south branch, which runs back
# beside it, is not coupled to it (top_htree_route.tcl guides each on its buffer's column).
::place_buffer $block $trunk_master htree_root [expr {$spine_x - 2.3}] $root_y $root_net $trunk
::place_buffer $block $trunk_master htree_centre_south $spine_x [expr {$centre_y - 1.0}] $trunk $south_branch
::place_buffer $block $trunk_master htree_centre_north $spine_x [expr {$centre_y + 1.0}] $trunk $north_branch
::place_buffer $block $trunk_master htree_centre_spine [expr {$spine_x - 4.0}] $centre_y $trunk $centre_branch
::place_buffer $block $trunk_master htree_south $spine_x $south_y $south_branch $south_bar
::place_buffer $block $trunk_master htree_north $spine_x $north_y $north_branch $north_bar
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set y [lindex [dict get $taps $name] 1]
  $iterm connect [expr {$y < $centre_y ? $south_bar : $north_bar}]
}

# Root the spine's local trees: the centre one on its own branch, the other two on the bars,
# each one buffer below its point like the partitions' pins.
set local_nets {}
foreach {point input y} [list centre $centre_branch $centre_y south $south_bar $south_y north $north_bar $north_y] {
  set net [::clock_net $block spine_clk_$point]
  ::place_buffer $block $local_master spine_root_$point [expr {$spine_x + 2.0}] $y $input $net
  foreach iterm [dict get $spine_sinks $point] {
    $iterm connect $net
  }
  lappend local_nets [$net getName]
  puts "H-tree: [llength [dict get $spine_sinks $point]] spine sinks on spine_clk_$point"
}

# Have the tree builder complete only the local trees, the clock-gated nets below them and
# the fabric clock, so that the H-tree is not buffered again.
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    lappend gated [$output getName]
  }
}
set fabric_net [[$block findBTerm fabric_clk] getNet]
# The tree builder splits the net list at spaces, so names with brackets go in unquoted.
set ::env(CTS_ARGS) [list -clk_nets [join [concat $local_nets $gated [$fabric_net getName]] " "] \
  -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
puts "H-tree: the tree builder completes [llength $local_nets] local trees, [llength $gated] gated nets and [$fabric_net getName]"
