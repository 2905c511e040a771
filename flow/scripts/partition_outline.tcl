# Partition outline

# Size the core so that the scan netlist and the macros fill 53% of it, with the planned
# height to width ratio of 109 to 98, and keep 1.08 um between core and die for the pins.
# Flops count at the area of their scan twin, which scan_swap.tcl puts in after this step.
# Once the outline is frozen, DIE_AREA and CORE_AREA in config.mk take its place.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set utilization 0.53
  set aspect [expr {109.08 / 98.01}]
  set site_width 0.054
  set row_height 0.27
  set margin 1.08
  set core_area [expr {$area / $utilization}]
  set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts [format "Partition outline: %.1f um2 of scan netlist and macros, core %.3f x %.3f um, die %.3f x %.3f um" \
    $area $core_width $core_height $die_width $die_height]
}
