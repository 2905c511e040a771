# Top clock tree, after the tree

# The tree builder balances each local tree and each gated net on its own, so the groups of
# registers below them end at different latencies. Pad each group's root with buffers until
# its mean meets the latest group's, with the partitions' registers as one more group, so
# that the whole core clock tree is balanced across the spine and the partitions.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc ::tree_registers {net} {
  # Register clock pins below a net, through clock buffers but not through clock gates.
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[::tree_registers $output]
      }
    } elseif {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc ::gates_below {net} {
  # Clock gates below a net, through clock buffers.
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend gates {*}[::gates_below $output]
      }
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc ::late_arrival {pin_name} {
  # Clock arrival of a rising edge at a pin at the slow corner, in ps.
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found core_clk WC] * 1e12}]
}

proc ::group_means {groups} {
  # Mean late arrival of each group's registers, with the partitions' internal latency.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  dict for {name group} $groups {
    set total 0.0
    foreach pin [dict get $group pins] {
      set total [expr {$total + [::late_arrival $pin]}]
    }
    dict set means $name [expr {$total / [llength [dict get $group pins]] + [dict get $group offset]}]
  }
  return $means
}

proc ::pad_pin {block master iterm count tag} {
  # Put a chain of count buffers in front of an input pin, at the pin.
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set input [$iterm getNet]
    # A Verilog netlist can't give a net and an instance one name.
    set name clock_pad_${tag}_[incr ::pad_count]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
  }
}

# Groups of the core clock: each local tree's ungated registers, each clock gate's registers
# and the four partitions, each with the pin to pad in front of.
set ::pad_count 0
set groups {}
set point_groups {}
foreach point {centre south north} {
  set regs_net [$block findNet spine_clk_${point}_regs]
  set root_net [$block findNet spine_clk_$point]
  if {$regs_net eq "NULL"} {
    set regs_net $root_net
    set pad [[$block findInst spine_root_$point] findITerm A]
  } else {
    set pad [[[$regs_net getFirstOutput] getInst] findITerm A]
  }
  set pins [::tree_registers $regs_net]
  if {[llength $pins]} {
    dict set groups $point [dict create pins $pins pads [list $pad] offset 0.0]
    dict lappend point_groups $point $point
  }
  foreach gate [::gates_below $root_net] {
    set pins [::tree_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $pins]} {
      dict set groups [$gate getName] [dict create pins $pins pads [list [$gate findITerm CLK]] offset 0.0]
      dict lappend point_groups $point [$gate getName]
    }
  }
}
set partition_pads {}
set partition_pins {}
foreach name {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  lappend partition_pads [[$block findInst $name] findITerm clk]
  lappend partition_pins $name/clk
}
dict set groups partitions [dict create pins $partition_pins pads $partition_pads \
  offset $::env(TOP_PARTITION_LATENCY_PS)]

# Pad in rounds. The first counts a buffer at 30 ps, more than any buffer here gives, so that
# no group passes the target; later rounds use the delay that each group's buffers gave.
set means [::group_means $groups]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Clock tree: %d groups, means %.1f to %.1f ps, target %.1f ps" [dict size $groups] \
  [tcl::mathfunc::min {*}[dict values $means]] $target $target]
set steps [dict map {name group} $groups {expr {30.0}}]
for {set round 1} {$round <= 4} {incr round} {
  set counts {}
  dict for {name group} $groups {
    # The first round rounds a quarter up; later ones round down, so that no group passes.
    set slack_ps [expr {$target - [dict get $means $name]}]
    dict set counts $name [expr {int(floor($slack_ps / [dict get $steps $name] + ($round == 1 ? 0.25 : 0.0)))}]
  }

  # Put the pads that every group of a local tree needs ahead of its root. A pad below the
  # root is uncommon to the other groups, and the 5% derate on uncommon latency costs hold
  # on every path between groups.
  set added {}
  dict for {point members} $point_groups {
    set common [tcl::mathfunc::min {*}[lmap member $members {dict get $counts $member}]]
    if {$common <= 0} continue
    ::pad_pin $block $delay_master [[$block findInst spine_root_$point] findITerm A] $common common$round
    foreach member $members {
      dict set counts $member [expr {[dict get $counts $member] - $common}]
      dict set added $member $common
    }
    puts "Clock tree: round $round put $common pads ahead of spine_root_$point"
  }
  dict for {name group} $groups {
    set count [dict get $counts $name]
    if {$count <= 0} continue
    foreach pad [dict get $group pads] {
      ::pad_pin $block $delay_master $pad $count $round
    }
    dict incr added $name $count
  }
  if {![dict size $added]} break
  set previous $means
  set means [::group_means $groups]
  dict for {name count} $added {
    # A BUFx4 pad gives 18 to 27 ps. A group's measured change per buffer can read lower,
    # since other groups' pads load the nets above it, and a low step overshot by up to
    # 37 ps in the next round (run top-grt-1), so no step counts under 18 ps.
    dict set steps $name [expr {max(18.0, ([dict get $means $name] - [dict get $previous $name]) / $count)}]
  }
  set values [dict values $means]
  puts [format "Clock tree: round %d padded %d groups by %d buffer stages in all; means %.1f to %.1f ps" \
    $round [dict size $added] [tcl::mathop::+ 0 {*}[dict values $added]] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
dict for {name mean} $means {
  puts [format "Clock tree: group %s, %d sinks, mean %.1f ps" $name [llength [dict get $groups $name pins]] $mean]
}

# Legalize the pads and save the balanced tree before repair.
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# Keep repair off the H-tree's own nets. A repeater that repair put on the trunk (run
# top-route-3) made it a chain that the three branches no longer share alike.
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Repair setup and hold with the built tree. The kit's hold buffers (HB*xp67) give more
# delay for their area than the BUFx2 that repair takes otherwise, and the platform's list of
# unused cells bars them with the other weak cells.
unset_dont_use [get_lib_cells */HB*xp67_*]
estimate_parasitics -placement
# The spine has 13,000 scan flops whose chains cross the gated groups, so hold repair may
# need more buffers than the default share of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
