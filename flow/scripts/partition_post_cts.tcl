# Partition clock tree, after the tree

global macro_clock_nets
set block [ord::get_db_block]
# A BUFx4 gave an estimated 122 ps of slew at a macro's rclk at SS (run partition-route-1),
# so each macro gets a BUFx12f.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc ::leaf_buffers {net} {
  # Leaf buffers below a clock net, through buffers and inverters but not through clock gates:
  # {buffer input_net} of each buffer whose output reaches register clock pins.
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers 0
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && \
          [regexp {^(SDF|DFF|ICG)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves [list $inst $net]
    }
    lappend leaves {*}[::leaf_buffers $output]
  }
  return $leaves
}

# Give each macro its own buffer, fed from the net two levels above the leaf buffer nearest to
# its clock pins. The macro is then clocked about one buffer ahead of the registers, which
# gives its 50 ps input hold time back (design review R9).
set index 0
dict for {name pins} $macro_clock_nets {
  set macro [$block findInst $name]
  # Only the leaves of the tree that the macro was taken off, never those of a gated clock:
  # in one run the nearest leaf lay below a clock gate.
  set source_net [$block findNet [dict get $pins rclk]]
  if {$source_net eq "NULL"} {
    utl::error FLW 942 "The clock net [dict get $pins rclk] of $name is gone after the tree."
  }
  set leaves [::leaf_buffers $source_net]
  if {![llength $leaves]} {
    utl::error FLW 941 "No leaf buffer of the register clock tree below [$source_net getName] was found."
  }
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
  puts [format "Clock tree: %s on %s, fed from %s (leaf %s %.1f um away, %d leaves below %s)" $name \
    [$buffer getName] [$parent getName] [[lindex $nearest 0] getName] [ord::dbu_to_microns $best] [llength $leaves] \
    [$source_net getName]]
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
