# Partition pins

# Put every pin on the east edge, which faces the spine in R0 and MY: inputs in the south
# half, outputs in the north half, and the clock at the edge midpoint, so that it lands on
# the same spot in either orientation.
set block [ord::get_db_block]
set die [$block getDieArea]
set east_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMin]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle_y [expr {$die_y + $die_height / 2}]

# Place the clock pin on the M4 track nearest the midpoint, inside the edge. A pin centred on
# the edge stood 0.024 um out of the outline; the abstract's obstructions then reached past
# the edge too, which left the router no access point on row_data[100] at the top (DRT-0073).
set m4_pitch 0.048
set m4_offset 0.012
set clock_width 0.048
set clock_y [expr {$m4_offset + round(($middle_y - $m4_offset) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name clk -layer M4 -location [list [expr {$east_x - $clock_width / 2}] $clock_y] \
  -pin_size [list $clock_width 0.024]

# Keep 1 um clear on either side of the clock pin.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getName]
  } else {
    lappend inputs [$bterm getName]
  }
}
set south_end [expr {$middle_y - 1.0}]
set north_start [expr {$middle_y + 1.0}]
set_io_pin_constraint -pin_names $inputs -region right:[expr {$die_y + 1.0}]-$south_end
set_io_pin_constraint -pin_names $outputs -region right:$north_start-[expr {$die_y + $die_height - 1.0}]
