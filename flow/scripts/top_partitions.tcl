# Partition placement

# Find the four partition instances by master and name: index bit 0 is north, bit 1 east.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "update_partition"} continue
  if {![regexp {^u_partition_([0-3])$} [$inst getName] -> index]} {
    utl::error FLW 930 "Partition instance [$inst getName] is not one of u_partition_0 to 3."
  }
  dict set partitions $index [$inst getName]
}
if {[dict size $partitions] != 4} {
  utl::error FLW 931 "Expected four partitions, found [dict size $partitions]."
}

# Stack two partitions in the core height on each side; what is left is the channel.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_height [ord::dbu_to_microns [$core dy]]
set master [[ord::get_db] findMaster update_partition]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel [expr {$core_height - 2 * $height}]
if {$channel < 0 || $channel > 12.0} {
  utl::error FLW 932 "The channel between north and south partitions would be $channel um."
}
puts "Partitions: $width x $height um, channel $channel um, spine [expr {$core_x1 - $core_x0 - 2 * $width}] um"

# Place the west pair R0 against the west core edge and the east pair mirrored against the
# east core edge, so that every partition's pin edge faces the spine.
dict for {index name} $partitions {
  set north [expr {$index & 1}]
  set east [expr {$index >> 1}]
  set x [expr {$east ? $core_x1 - $width : $core_x0}]
  set y [expr {$core_y0 + $north * ($height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$east ? "MY" : "R0"}]
}
