# Top clock tree, after the tree

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc ::tree_registers {net} {
  # Register clock pins below a net, through clock buffers and clock gates.
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
      continue
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend pins {*}[::tree_registers $output]
    }
  }
  return $pins
}

proc ::late_arrival {pin_name} {
  # Clock arrival of a rising edge at a pin at the slow corner, in ps.
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found core_clk WC] * 1e12}]
}

proc ::mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::late_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The partitions' registers are clocked TOP_PARTITION_LATENCY_PS after their clock pins.
sta::worst_slack_cmd max
set pin_arrivals [lmap name {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  ::late_arrival $name/clk
}]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4.0 + $::env(TOP_PARTITION_LATENCY_PS)}]
puts [format "Clock tree: partition pins at %s ps, their registers at about %.1f ps" \
  [join [lmap arrival $pin_arrivals {format %.1f $arrival}] ", "] $target]

# Pad each local tree's root with buffers until its registers are clocked with the
# partitions' registers, within half a buffer's delay.
foreach point {centre south north} {
  set root [$block findInst spine_root_$point]
  set pins [::tree_registers [[$root findITerm Y] getNet]]
  set mean [::mean_arrival $pins]
  set added 0
  set step 0.0
  while {$added < 16} {
    if {$added == 0 && $target - $mean < 8.0} break
    if {$added > 0 && $target - $mean < $step / 2} break
    set input [[$root findITerm A] getNet]
    set net [odb::dbNet_create $block spine_delay_${point}_$added]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master spine_delay_${point}_$added]
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    [$buffer findITerm Y] connect $net
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [::mean_arrival $pins]
    set step [expr {$mean - $previous}]
  }
  puts [format "Clock tree: spine_clk_%s, %d registers at %.1f ps after %d delay buffers (target %.1f ps)" \
    $point [llength $pins] $mean $added $target]
}

# Repair setup and hold with the built tree.
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
