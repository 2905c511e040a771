# Routed wire length by net and layer

# Run with openroad: WIRE_ODB is a routed database, WIRE_LENGTHS the output, one line a
# signal or clock net: name, type, then layer and length in database units.
read_db $::env(WIRE_ODB)
set block [ord::get_db_block]
set stream [open $::env(WIRE_LENGTHS) w]
set decoder [odb::dbWireDecoder]

# Walk each net's wire: a path or junction starts on a layer, a via moves it to the via's
# top layer, and each point adds its distance from the one before.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths {}
  set layer ""
  set last {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  puts $stream "[$net getName] $type $lengths"
}
close $stream
puts "Wire lengths: $::env(WIRE_LENGTHS)"
