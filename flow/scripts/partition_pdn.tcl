# Partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M5 straps at a third of the macro column pitch, so that one pair runs down the
# middle of each pin channel and feeds the rails of the short rows there.
set block [ord::get_db_block]
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  lappend macro_edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set macro_edges [lsort -unique -real -index 0 $macro_edges]
set first_west [lindex $macro_edges 0 1]
set second_east [lindex $macro_edges 1 0]
set column_pitch [expr {$second_east - [lindex $macro_edges 0 0]}]
set strap_pitch [expr {$column_pitch / 3}]
set strap_width 0.12
set strap_spacing 0.072
set channel_middle [expr {($first_west + $second_east) / 2}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_offset [expr {$channel_middle - $core_x - $strap_width - $strap_spacing / 2}]
set strap_offset [expr {fmod($pair_offset, $strap_pitch)}]

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, block pins on M6
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Macro grid: M5 straps across each macro's M4 supply rails, joined to the M6 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
