# CTRL wait ECO on the top of release 1.2, in metal from spare cells

read_db $::env(ECO_INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_touched {}
set ::eco_used {}
set ::eco_ties {}

proc one_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net must not take an instance's name, or its SPEF nodes read as that instance's pins.
proc new_net {name} {
  global block
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "ECO: the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_touched $name
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
}

# Spares are named spare_xNNN_yNNN_<kind>, with a suffix _0 or _1 on the kinds that a
# cluster holds twice. A spare is free while its output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return [expr {[$inst getName] ni $::eco_used}]
}

# Return the cluster nearest to a point that still holds a free spare of each kind listed,
# as many times as listed.
proc nearest_cluster {point kinds} {
  global block
  lassign $point x y
  set members {}
  set places {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_x\d{3}_y\d{3})_([a-z0-9_]+)$} [$inst getName] -> cluster suffix]} continue
    if {![spare_free $inst]} continue
    regsub {_\d$} $suffix {} kind
    dict lappend members $cluster $kind
    dict lappend places $cluster [centre $inst]
  }
  set best ""
  foreach cluster [dict keys $members] {
    set free [dict get $members $cluster]
    set enough 1
    foreach kind [lsort -unique $kinds] {
      set wanted [llength [lsearch -all -exact $kinds $kind]]
      if {[llength [lsearch -all -exact $free $kind]] < $wanted} { set enough 0 }
    }
    if {!$enough} continue
    set sx 0
    set sy 0
    foreach place [dict get $places $cluster] {
      lassign $place cx cy
      incr sx $cx
      incr sy $cy
    }
    set count [llength [dict get $places $cluster]]
    set distance [expr {abs($sx / $count - $x) + abs($sy / $count - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no cluster holds free spares of the kinds $kinds"
  }
  puts [format "ECO: cluster %s, %.2f um from the logic" $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  return $best
}

# Take a free spare of a kind from a cluster: free its inputs from the cluster's tie nets and
# lift the dont_touch of the spare and of those tie nets for the change (set again at the end).
proc take_spare {cluster kind} {
  global block
  set taken ""
  foreach suffix {"" _0 _1} {
    set inst [$block findInst ${cluster}_${kind}${suffix}]
    if {$inst ne "NULL" && [spare_free $inst]} {
      set taken $inst
      break
    }
  }
  if {$taken eq ""} {
    error "ECO: $cluster has no free $kind"
  }
  lappend ::eco_used [$taken getName]
  $taken setDoNotTouch 0
  foreach iterm [$taken getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      if {[$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend ::eco_ties [$tie getName]
      }
      lappend ::eco_touched [$tie getName]
      $iterm disconnect
    }
  }
  puts "ECO: [$taken getName] ([[$taken getMaster] getName]) taken"
  return $taken
}

# Follow a net forward through buffers and return the net that an inverter drives from it,
# or the net itself for the flop's own polarity.
proc flop_net {pattern polarity} {
  set flop [one_inst $pattern]
  set net [pin_net $flop QN]
  if {$polarity eq "QN"} {
    return $net
  }
  set seen {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        set out [[$iterm getInst] findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        if {[string match INVx* $name]} {
          puts "ECO: [[$out getNet] getName] is the inverse of [$flop getName]/QN, by [[$iterm getInst] getName]"
          return [$out getNet]
        }
        if {[string match BUFx* $name] && [[$out getNet] getName] ni $seen} {
          lappend seen [[$out getNet] getName]
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }
  error "ECO: no inverter of [$flop getName]/QN"
}

# Instances in the combinational fan-in of a port, through every cell but registers
proc port_cone {port} {
  global block
  set cone {}
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  set frontier [list [$bterm getNet]]
  set visited {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Signals of the configuration crossing
set pending_n [flop_net {u_config_crossing.send_pending_q*} QN]
set seen_n [flop_net {u_config_crossing.core_ready_seen_q*} QN]
set holding_valid [flop_net {u_config_crossing.holding_valid*} Q]
set core_ready [flop_net {u_config_crossing.u_sync_core_ready.q*} Q]

# The sender's idle state: the one gate that takes the inverted outputs of the two other
# state registers of the recoded state machine, whose third register is IDLE
set state_0 [pin_net [one_inst {u_config_crossing.state_q\\\[0*}] QN]
set state_1 [pin_net [one_inst {u_config_crossing.state_q\\\[1*}] QN]
set idle_gate ""
foreach iterm [$state_0 getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend inputs [[$input getNet] getName] }
  }
  if {[lsort $inputs] eq [lsort [list [$state_0 getName] [$state_1 getName]]]
      && [string match AND2x* [[$inst getMaster] getName]]} {
    set idle_gate $inst
  }
}
if {$idle_gate eq ""} {
  error "ECO: no AND2 of the two state registers"
}
set idle [pin_net $idle_gate Y]
puts "ECO: the sender is idle on [$idle getName], driven by [$idle_gate getName]"

# The loads of idle that decide the register slave's ready and the read data's BUSY bit
set ready_cone [port_cone ahb_hreadyout]
set read_cone [port_cone {ahb_hrdata[0]}]
set moved {}
set kept {}
foreach iterm [$idle getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[dict exists $ready_cone $name] || [dict exists $read_cone $name]} {
    lappend moved $iterm
  } else {
    lappend kept "$name/[[$iterm getMTerm] getName]"
  }
}
if {[llength $moved] != 2} {
  error "ECO: [llength $moved] loads of [$idle getName] decide ahb_hreadyout or ahb_hrdata\[0\], not two"
}
puts "ECO: [$idle getName] keeps $kept"

# ECO_FIND_ONLY=1 stops here, to read the signals on a database without spares.
if {[info exists ::env(ECO_FIND_ONLY)] && $::env(ECO_FIND_ONLY)} {
  exit
}

# The new idle: not active and no set due for a ready core,
# idle & !(ready & (pending | (holding_valid & !seen)))
set point [centre $idle_gate]
set cluster [nearest_cluster $point {nand2 nand2 inv aoi21}]
set due_n [take_spare $cluster nand2]
set due [take_spare $cluster nand2]
set active [take_spare $cluster inv]
set idle_new [take_spare $cluster aoi21]

set net_resend_n [new_net ctrl_wait_resend_n]
connect $due_n A $holding_valid
connect $due_n B $seen_n
connect $due_n Y $net_resend_n

set net_waiting [new_net ctrl_wait_waiting]
connect $due A $pending_n
connect $due B $net_resend_n
connect $due Y $net_waiting

set net_active [new_net ctrl_wait_active]
connect $active A $idle
connect $active Y $net_active

set net_idle [new_net ctrl_wait_idle]
connect $idle_new A1 $core_ready
connect $idle_new A2 $net_waiting
connect $idle_new B $net_active
connect $idle_new Y $net_idle

foreach iterm $moved {
  puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$idle getName] to ctrl_wait_idle"
  lappend ::eco_touched [$idle getName]
  $iterm disconnect
  $iterm connect $net_idle
}

# Keep the spares and their tie nets as they were: dont_touch
foreach name $::eco_used {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [lsort -unique $::eco_ties] {
  [$block findNet $name] setDoNotTouch 1
}

# Take the wires off every touched net, so that only they are routed again
set touched [lsort -unique $::eco_touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: touched net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set stream [open $::env(ECO_TOUCHED) w]
puts $stream [join $touched "\n"]
close $stream
set stream [open $::env(ECO_USED) w]
puts $stream "# Spares joined to the logic by flow/scripts/eco_ctrl_wait.tcl"
puts $stream [join $::eco_used "\n"]
close $stream
puts "ECO: [llength $::eco_used] spares used, [llength $touched] nets touched: $touched"
write_db $::env(ECO_OUTPUT_ODB)
