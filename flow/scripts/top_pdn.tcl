# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid: M1 and M2 rails, M5 and M6 straps as in the partitions, M7 straps up to an
# M8 and M9 mesh, block pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
# The M8 and M9 mesh has a 10.8 um pitch for the partitions' 72 mW each:
# at a 21.6 um pitch the top's static drop was 4.9% on VDD and 5.3% on VSS (top-route-2).
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Space the M6 to M7 cuts 78 nm apart, since pdngen's default breaks the V6 spacing rule.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
# Space the M8 to M9 cuts 114 nm apart, since pdngen's default breaks the V8 rules.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Partition grid: M7 straps over each partition, down to its M6 supply pins. The drop
# analysis loads each of the partition's supply pins at the partition's centre line, so a
# VDD and a VSS strap straddle that line, and the straps are wide and at every M6 pitch.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells update_partition \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partition_grid -layer M7 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 4.518
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition_grid -layers {M7 M8}
