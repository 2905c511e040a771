# ERROR response ECO on the released top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_fill.tcl]
read_db $::env(ECO_INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc one_inst {pattern {master_pattern *}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving instance"
}

proc new_inst {master_name name} {
  global db block
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: instance name $name is a net's name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  lappend ::eco_new_insts $inst
  return $inst
}

# A net must not take an instance's name: the SPEF node eco_ahb_ready:40 of a net named
# eco_ahb_ready reads as pin 40 of the instance eco_ahb_ready, and the node is dropped.
proc new_net {name} {
  global block
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: net name $name is an instance's name"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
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

set ::eco_new_insts {}
set ::eco_resized {}
set ::eco_touched {}

# Find the register slave's address phase and its clock and scan nets
set valid_reg [one_inst {u_ahb_slave.phase_valid_q$*} SDFH*]
set clock_net [pin_net $valid_reg CLK]
set scan_enable_net [pin_net $valid_reg SE]
set valid_n [pin_net $valid_reg QN]
set scan_before [pin_net $valid_reg SI]
puts "ECO: address phase register [$valid_reg getName] at [$valid_reg getLocation], clock [$clock_net getName]"

# Find the synchronized fabric reset. The reset synchronizer's second stage drives the
# test-mode bypass (an AOI21 on its inverted output), whose output is the slave's rst_n.
set stage2 [one_inst {u_fabric_reset_sync.stage2_q$*} DFF*]
set bypass {}
foreach iterm [[pin_net $stage2 QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match AOI21* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A2"} {
    lappend bypass $inst
  }
}
if {[llength $bypass] != 1} {
  error "ECO: [llength $bypass] reset bypass gates on [$stage2 getName], not one"
}
set reset_n [pin_net [lindex $bypass 0] Y]
puts "ECO: synchronized fabric reset [$reset_n getName] from [[lindex $bypass 0] getName]"

# Find the ready of release 1.0: the net into the output buffer of ahb_hreadyout
set ready_port_net [[$block findBTerm ahb_hreadyout] getNet]
set ready_buffer [net_driver $ready_port_net]
set ready_before [pin_net $ready_buffer A]
puts "ECO: ready before the change [$ready_before getName] into [$ready_buffer getName]"

# Follow an input port through its buffer chain to the net that reaches the logic.
proc port_signal {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [pin_net $inst Y]
  }
  return $net
}

# Copy the decode cone of the new address-phase register from the patched synthesis. Gates
# and nets take new names, boundary nets the database's nets of the same signals.
set cone_stream [open $::env(ECO_CONE)]
set cone_lines [split [read $cone_stream] "\n"]
close $cone_stream
set net_map {}
set named {}
set registers {}
set gates {}
foreach line $cone_lines {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    named { dict set named [lindex $line 1] [lindex $line 2] }
    gate { lappend gates [lrange $line 1 end] }
    boundary {
      lassign $line kind net_name boundary_kind name pin
      if {$boundary_kind eq "port"} {
        dict set net_map $net_name [port_signal $name]
      } elseif {[$block findInst $name] ne "NULL"} {
        dict set net_map $net_name [pin_net [$block findInst $name] $pin]
      } else {
        dict set net_map $net_name "register $name $pin"
      }
    }
    default { error "ECO: cannot read cone line: $line" }
  }
}

# Create each new register as the scan flop that the flow swaps in for DFFHQNx1.
set new_registers {}
foreach register $registers {
  lassign $register name cell_type d_pin d_net
  if {$cell_type ne "DFFHQNx1_ASAP7_75t_L"} {
    error "ECO: register $name is a $cell_type, not DFFHQNx1_ASAP7_75t_L"
  }
  set inst [new_inst SDFHx1_ASAP7_75t_L $name]
  set qn [new_net "eco_ahb_[string map {. _ $ _ \[ _ \] _} $name]_qn"]
  connect $inst QN $qn
  connect $inst CLK $clock_net
  connect $inst SE $scan_enable_net
  dict set new_registers $name $inst
  puts "ECO: register $name"
}
dict for {net_name target} $net_map {
  if {[lindex $target 0] eq "register"} {
    set inst [dict get $new_registers [lindex $target 1]]
    dict set net_map $net_name [pin_net $inst [lindex $target 2]]
  }
}
proc cone_net {name} {
  global net_map block
  if {![dict exists $net_map $name]} {
    dict set net_map $name [new_net "eco_ahb_net[string map {. _ $ _ \[ _ \] _ \\ {}} $name]"]
  }
  return [dict get $net_map $name]
}
foreach gate $gates {
  lassign $gate name cell_type pins
  set inst [new_inst $cell_type "eco_ahb[string map {. _ $ _} $name]"]
  foreach {pin net_name} $pins {
    connect $inst $pin [cone_net $net_name]
  }
}
foreach register $registers {
  lassign $register name cell_type d_pin d_net
  connect [dict get $new_registers $name] $d_pin [cone_net $d_net]
}
set error_phase_reg [dict get $new_registers [lindex [lindex $registers 0] 0]]
set error_phase_n [pin_net $error_phase_reg QN]
puts "ECO: [llength $gates] decode gates copied"

# Build the response: error_first = valid & error & rst_n & !error_second,
# hresp = error_first | error_second, hreadyout = error_second | (!error_first & ready before).
set second_name [lindex [dict keys $named] 0]
if {[dict size $named] != 1 || [dict get $named $second_name] ne "DFFHQNx1_ASAP7_75t_L"} {
  error "ECO: the cone file names $named, not one DFFHQNx1_ASAP7_75t_L register"
}
set second_reg [new_inst SDFHx1_ASAP7_75t_L $second_name]
set second_n [new_net eco_ahb_error_second_qn]
connect $second_reg QN $second_n
connect $second_reg CLK $clock_net
connect $second_reg SE $scan_enable_net

set valid_error [new_net eco_ahb_valid_error_net]
set gate [new_inst NOR2x1_ASAP7_75t_L eco_ahb_valid_error]
connect $gate A $valid_n
connect $gate B $error_phase_n
connect $gate Y $valid_error

set error_first [new_net eco_ahb_error_first_net]
set gate [new_inst AND3x1_ASAP7_75t_L eco_ahb_error_first]
connect $gate A $valid_error
connect $gate B $reset_n
connect $gate C $second_n
connect $gate Y $error_first
connect $second_reg D $error_first

set error_first_n [new_net eco_ahb_error_first_n_net]
set gate [new_inst INVx1_ASAP7_75t_L eco_ahb_error_first_n]
connect $gate A $error_first
connect $gate Y $error_first_n

set response [new_net eco_ahb_response_net]
set gate [new_inst NAND2x1_ASAP7_75t_L eco_ahb_response]
connect $gate A $error_first_n
connect $gate B $second_n
connect $gate Y $response

set ready_hold [new_net eco_ahb_ready_hold_net]
set gate [new_inst NAND2x1_ASAP7_75t_L eco_ahb_ready_hold]
connect $gate A $error_first_n
connect $gate B $ready_before
connect $gate Y $ready_hold

set ready [new_net eco_ahb_ready_net]
set gate [new_inst NAND2x1_ASAP7_75t_L eco_ahb_ready]
connect $gate A $second_n
connect $gate B $ready_hold
connect $gate Y $ready
connect $ready_buffer A $ready

# Replace the constant on ahb_hresp with an output buffer, like every other output's.
set response_port_net [[$block findBTerm ahb_hresp] getNet]
set tie [net_driver $response_port_net]
if {![string match TIELO* [[$tie getMaster] getName]]} {
  error "ECO: ahb_hresp is driven by [[$tie getMaster] getName], not a tie cell"
}
puts "ECO: removing [$tie getName] ([[$tie getMaster] getName]) from ahb_hresp"
odb::dbInst_destroy $tie
lappend ::eco_touched [$response_port_net getName]
set gate [new_inst [[$ready_buffer getMaster] getName] eco_ahb_hresp_buffer]
connect $gate A $response
connect $gate Y $response_port_net

# The clock tree builder balanced the leaf's load with a dummy load (an inverter with no
# output). The two new clock pins take part of its place: it gets the largest size of its own
# family and threshold whose input capacitance, with theirs, does not exceed its own, at the
# larger of the two corners' figures. Run top-error-10 showed the cost of leaving it: the
# leaf's flops launched about 6 ps later, every fabric read data path from them among them.
proc lib_pin_cap {cell pin} {
  set caps {}
  foreach lib_pin [get_lib_pins -quiet */$cell/$pin] {
    lappend caps [get_property $lib_pin capacitance]
  }
  if {![llength $caps]} {
    error "ECO: no Liberty pin $cell/$pin"
  }
  return [tcl::mathfunc::max {*}$caps]
}
set added_cap 0.0
foreach inst [list $error_phase_reg $second_reg] {
  set added_cap [expr {$added_cap + [lib_pin_cap [[$inst getMaster] getName] CLK]}]
}
set dummies {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clkload* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend dummies $inst
  }
}
if {[llength $dummies] != 1} {
  error "ECO: [llength $dummies] dummy loads on [$clock_net getName], not one"
}
set dummy [lindex $dummies 0]
set dummy_master [[$dummy getMaster] getName]
if {![regexp {^INVx[0-9]+(_ASAP7_75t_[A-Z]+)$} $dummy_master -> threshold]} {
  error "ECO: dummy load [$dummy getName] is a $dummy_master"
}
set budget [expr {[lib_pin_cap $dummy_master A] - $added_cap}]
set best {}
set best_cap 0.0
foreach size {1 2 3 4 5 6 8 11 13} {
  set name INVx$size$threshold
  if {[$db findMaster $name] eq "NULL"} continue
  set cap [lib_pin_cap $name A]
  if {$cap <= $budget && $cap > $best_cap} {
    set best $name
    set best_cap $cap
  }
}
if {$best eq ""} {
  error "ECO: no size of [$dummy getName] fits [format %.3f $budget] fF"
}
if {$best ne $dummy_master} {
  if {[[$db findMaster $best] getWidth] > [[$dummy getMaster] getWidth]} {
    error "ECO: $best is wider than $dummy_master"
  }
  if {![$dummy swapMaster [$db findMaster $best]]} {
    error "ECO: cannot give [$dummy getName] the cell $best"
  }
  lappend ::eco_resized $dummy
}
puts "ECO: dummy load [$dummy getName] on [$clock_net getName] from $dummy_master to $best\
  ([format %.3f [lib_pin_cap $dummy_master A]] to [format %.3f $best_cap] fF, new clock pins [format %.3f $added_cap] fF)"

# Stitch both new registers into the fabric clock's chain just ahead of the address phase.
connect $error_phase_reg SI $scan_before
connect $second_reg SI $error_phase_n
connect $valid_reg SI $second_n
puts "ECO: scan [$scan_before getName] -> [$error_phase_reg getName] -> [$second_reg getName] -> [$valid_reg getName]"

# Keep the release's worst setup path from getting worse. The ECO's wires cross the net of
# that path's last logic gate (a NAND2x1 at 141 ps of slew on 12 fF in release 1.0) and add
# about 0.09 fF to it, which cost 0.6 ps in run top-error-9. Follow ECO_KEEP_PORT back
# through its buffer chain to that gate, and give it the x2 size of its own family and
# threshold in place, in room taken from the fill beside it in its row.
if {[info exists ::env(ECO_KEEP_PORT)] && $::env(ECO_KEEP_PORT) ne ""} {
  set port [$block findBTerm $::env(ECO_KEEP_PORT)]
  if {$port eq "NULL"} {
    error "ECO: no port $::env(ECO_KEEP_PORT)"
  }
  set gate [net_driver [$port getNet]]
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [net_driver [pin_net $gate A]]
  }
  set old_master [[$gate getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x1(_ASAP7_75t_[A-Z]+)$} $old_master -> family threshold]} {
    error "ECO: $::env(ECO_KEEP_PORT) is driven through [$gate getName] ($old_master), not an x1 gate"
  }
  set new_master [$db findMaster ${family}x2$threshold]
  if {$new_master eq "NULL"} {
    error "ECO: no cell ${family}x2$threshold for [$gate getName]"
  }
  set room [expr {[$new_master getWidth] - [[$gate getMaster] getWidth]}]
  lassign [$gate getLocation] gate_x gate_y
  if {[$gate getOrient] ne "R0" && [$gate getOrient] ne "MX"} {
    error "ECO: [$gate getName] has orientation [$gate getOrient]"
  }
  # Fill cells that abut the gate on its right, in order, until they give the room
  set edge [[$gate getBBox] xMax]
  set freed {}
  set width 0
  while {$width < $room} {
    set next {}
    foreach inst [$block getInsts] {
      if {![string match FILLER_* [$inst getName]]} continue
      set box [$inst getBBox]
      if {[$box xMin] == $edge && [$box yMin] == [[$gate getBBox] yMin]} {
        set next $inst
        break
      }
    }
    if {$next eq ""} {
      error "ECO: only $width of $room DBU of fill beside [$gate getName]"
    }
    lappend freed $next
    incr width [[$next getMaster] getWidth]
    set edge [[$next getBBox] xMax]
  }
  foreach inst $freed {
    odb::dbInst_destroy $inst
  }
  if {![$gate swapMaster $new_master]} {
    error "ECO: cannot give [$gate getName] the cell ${family}x2$threshold"
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend ::eco_touched [[$iterm getNet] getName]
    }
  }
  puts "ECO: [$gate getName] on the path of $::env(ECO_KEEP_PORT) from $old_master to ${family}x2$threshold in place, [llength $freed] fill cells ($width DBU) freed beside it"
  # The fill left over beside it is placed again with the new cells' gaps.
  lappend ::eco_resized $gate
}

# Place the new cells by the old ready's driver, in room freed from the fill there, with
# every other cell locked.
lassign [[net_driver $ready_before] getLocation] anchor_x anchor_y
set needed 0
foreach inst $::eco_new_insts {
  incr needed [expr {2 * [[$inst getMaster] getWidth]}]
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
eco_free_fill $block $anchor_x $anchor_y $needed
eco_legalize $block $::eco_new_insts
foreach inst $::eco_new_insts {
  puts "ECO: placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# Take the wires off every touched net, which the next step routes again.
set touched [lsort -unique $::eco_touched]
set stream [open $::env(ECO_TOUCHED) w]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $name
}
close $stream
puts "ECO: [llength $::eco_new_insts] cells added, [llength $::eco_resized] resized, [llength $touched] nets to route"

write_db $::env(ECO_OUTPUT_ODB)
