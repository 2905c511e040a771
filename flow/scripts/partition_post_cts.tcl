# Partition clock tree, after the tree

global macro_clock_nets
set block [ord::get_db_block]
# A BUFx4 gave an estimated 122 ps of slew at a macro's rclk at SS (run partition-route-1),
# so each macro gets a BUFx12f.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Find the leaf buffers: drivers of the clock nets that reach register clock pins.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && \
              [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers} continue
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  lappend leaves [list $driver [$input getNet]]
}
if {![llength $leaves]} {
  utl::error FLW 941 "No leaf buffer of the register clock tree was found."
}
puts "Clock tree: [llength $leaves] leaf buffers"

# Give each macro its own buffer, fed from the net two levels above the leaf buffer nearest to
# its clock pins. The macro is then clocked about one buffer ahead of the registers, which
# gives its 50 ps input hold time back (design review R9).
set index 0
dict for {name pins} $macro_clock_nets {
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [lindex $nearest 1]
  set upper [$parent getFirstOutput]
  if {$upper ne "NULL"} {
    set upper_input [[$upper getInst] findITerm A]
    if {$upper_input ne "NULL" && [$upper_input getNet] ne "NULL"} {
      set parent [$upper_input getNet]
    }
  }

  # Place the buffer just outside the keep-out, on the side of the macro's pins.
  set macro_box [$macro getBBox]
  set keep_out [ord::microns_to_dbu 1.5]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $keep_out}]
  } else {
    set x [expr {[$macro_box xMin] - $keep_out - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $net
  }
  puts [format "Clock tree: %s on %s, fed from %s (leaf %s %.1f um away)" $name \
    [$buffer getName] [$parent getName] [[lindex $nearest 0] getName] [ord::dbu_to_microns $best]]
  incr index
}

# Time the built tree with the flow's constraints, then repair setup and hold.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
