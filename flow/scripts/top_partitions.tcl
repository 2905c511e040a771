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

# Stack two partitions in the core height on each side; what is left is the channel. Each
# partition's origin goes on a multiple of 0.192 um, the common step of the M4 and M6 track
# pitches, so that its pins land on top-level tracks.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set master [[ord::get_db] findMaster update_partition]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set track_step 0.192
set south_y [expr {ceil($core_y0 / $track_step - 1e-6) * $track_step}]
set north_y [expr {floor(($core_y1 - $height) / $track_step + 1e-6) * $track_step}]
set channel [expr {$north_y - $south_y - $height}]
if {$channel < 0 || $channel > 12.0} {
  utl::error FLW 932 "The channel between north and south partitions would be $channel um."
}
puts [format "Partitions: %.3f x %.3f um at y %.3f and %.3f, channel %.3f um, spine %.3f um" \
  $width $height $south_y $north_y $channel [expr {$core_x1 - $core_x0 - 2 * $width}]]

# Place the west pair R0 against the west core edge and the east pair mirrored against the
# east core edge, so that every partition's pin edge faces the spine.
dict for {index name} $partitions {
  set north [expr {$index & 1}]
  set east [expr {$index >> 1}]
  set x [expr {$east ? $core_x1 - $width : $core_x0}]
  set y [expr {$north ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$east ? "MY" : "R0"}]
}
