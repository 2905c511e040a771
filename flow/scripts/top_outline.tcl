# Top outline

# Build the die around the partitions: two partitions on each side of a 70 um spine, a
# 10 um channel between north and south, and 2.16 um between core and die for the pins.
# Once the outline is frozen, DIE_AREA and CORE_AREA in config.mk take its place.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set master [[ord::get_db] findMaster update_partition]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set site_width 0.054
  set row_height 0.27
  set spine [expr {ceil(70.0 / $site_width) * $site_width}]
  set channel [expr {ceil(10.0 / $row_height) * $row_height}]
  set margin 2.16
  set core_width [expr {ceil((2 * $width + $spine) / $site_width) * $site_width}]
  set core_height [expr {ceil((2 * $height + $channel) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts [format "Top outline: partitions %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
    $width $height $core_width $core_height $die_width $die_height]
}
