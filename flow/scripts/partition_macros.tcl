# Slot store macro array

# Find the slot store macros by master and name: bank k is column k, weight above grad_moment.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {u_slot_store[./]u_(weight|grad_moment)_([0-3])[./]u_macro$} [$inst getName] -> kind bank]} {
    utl::error FLW 900 "Macro [$inst getName] is not part of the slot store."
  }
  dict set columns $bank $kind [$inst getName]
}
if {[dict size $columns] != 4} {
  utl::error FLW 901 "Expected four slot store banks, found [dict size $columns]."
}

# Size the array from the core and the macro outline.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.054
set row_height 0.27
set channel 5.0

# Space the columns by the macro width and a pin channel, on the site grid.
set column_pitch [expr {ceil(($macro_width + $channel) / $site_width) * $site_width}]

# Centre the two macro rows in the core height, on the row grid.
set margin [expr {round(($core_height - 2 * $macro_height) / 2 / $row_height) * $row_height}]
set bottom_y [expr {$core_y + $margin}]
set top_y [expr {$bottom_y + $macro_height}]

# Place each bank mirrored, so that its pin edge faces east.
dict for {bank kinds} $columns {
  set x [expr {$core_x + $bank * $column_pitch}]
  place_macro -macro_name [dict get $kinds grad_moment] -location [list $x $bottom_y] -orientation MY
  place_macro -macro_name [dict get $kinds weight] -location [list $x $top_y] -orientation MY
}
