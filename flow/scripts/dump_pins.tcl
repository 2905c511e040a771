# Pin map dump of a top database (make eco-pin-map)
# PIN_MAP_PINS gets the die and one line per pin shape: port, signal type, direction, layer,
# box in um. PIN_MAP_PLACES gets each partition's place, orientation and clk pin, and the
# H-tree's upper buffers with their masters. Fails when a partition, its clk pin or an
# H-tree buffer is missing, or when the database has no pin.
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set out [open $::env(PIN_MAP_PINS) w]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
        [$bterm getIoType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
      incr count
    }
  }
}
close $out
puts "pin map: $count pin shapes of [llength [$block getBTerms]] ports from $::env(PIN_MAP_ODB)"
if {$count == 0} { puts "pin map: FAIL no pin found"; exit 1 }

set out [open $::env(PIN_MAP_PLACES) w]
set found 0
foreach inst [$block getInsts] {
  if {![regexp {^u_partition_[0-9]$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} { puts "pin map: FAIL [$inst getName] has no clk pin"; exit 1 }
  lassign [$pin getAvgXY] ok px py
  puts $out [format "partition %s %s origin (%.3f, %.3f) lower-left (%.3f, %.3f) clk (%.3f, %.3f)" \
    [$inst getName] [$inst getOrient] [um $x] [um $y] [um [$box xMin]] [um [$box yMin]] [um $px] [um $py]]
  incr found
}
if {$found != 4} { puts "pin map: FAIL $found partitions found, 4 expected"; exit 1 }
foreach name {htree_root htree_centre_spine htree_centre_north htree_centre_south htree_north htree_south} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "pin map: FAIL no instance $name"; exit 1 }
  set box [$inst getBBox]
  puts $out [format "htree %s %s box (%.3f, %.3f) to (%.3f, %.3f)" $name [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $out
puts "pin map: 4 partitions and 6 H-tree buffers in $::env(PIN_MAP_PLACES)"
