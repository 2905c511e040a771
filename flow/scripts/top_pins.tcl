# Top pins

# Measure the spine and the channel from the placed partitions.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set spine_x0 1e9
set spine_x1 -1e9
set channel_y0 -1e9
set channel_y1 1e9
set die_middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "update_partition"} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    set spine_x0 [expr {min($spine_x0, $x1)}]
  } else {
    set spine_x1 [expr {max($spine_x1, $x0)}]
  }
  if {$y1 < $die_middle_y} {
    set channel_y0 [expr {max($channel_y0, $y1)}]
  } else {
    set channel_y1 [expr {min($channel_y1, $y0)}]
  }
}
set middle_x [expr {($spine_x0 + $spine_x1) / 2}]
puts "Top pins: spine $spine_x0 to $spine_x1 um, channel $channel_y0 to $channel_y1 um"

# Place the core clock on the M5 track nearest the middle of the south edge, inside the
# outline. In run top-route-1 the pin lay 12 nm off the track and half outside the edge, and
# the detailed router found no path from it to the root buffer (DRT-0255).
set m5_pitch 0.048
set m5_offset 0.012
set clock_length 0.048
set clock_x [expr {$m5_offset + round(($middle_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_y0 + $clock_length / 2}]] \
  -pin_size [list 0.024 $clock_length]

# Sort the other pins by interface.
set south {}
set north {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^rin([0-3])_} $name -> channel]} {
    dict lappend south $channel $name
  } elseif {[regexp {^rout([0-3])_} $name -> channel]} {
    dict lappend north $channel $name
  } elseif {$name ne "core_clk"} {
    lappend west $name
  }
}

# Give each row channel a quarter of the spine edge, west to east, with 1 um kept clear
# around the core clock.
set quarter [expr {($spine_x1 - $spine_x0) / 4}]
for {set c 0} {$c < 4} {incr c} {
  set x0 [expr {$spine_x0 + $c * $quarter + ($c == 2 ? 1.0 : 0.2)}]
  set x1 [expr {$spine_x0 + ($c + 1) * $quarter - ($c == 1 ? 1.0 : 0.2)}]
  set_io_pin_constraint -pin_names [dict get $south $c] -region bottom:$x0-$x1
  set_io_pin_constraint -pin_names [dict get $north $c] -region top:$x0-$x1
}

# Put the register slave, fabric clock, resets and test pins on the west edge, in front of
# the channel that carries them to the spine.
set_io_pin_constraint -pin_names $west -region left:[expr {$channel_y0 + 0.2}]-[expr {$channel_y1 - 0.2}]
