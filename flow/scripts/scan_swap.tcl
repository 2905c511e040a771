# Scan flop swap

# Replace each DFFHQN flop by the SDFH scan flop of the same drive and threshold voltage.
# Both have D, CLK and QN. SE joins scan_en here, and scan_stitch.tcl connects SI once the
# flops have a location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential]} { dict incr kept $master_name }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "No scan flop for $master_name."
  }

  # Move the three connections to a scan flop of the same name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"
dict for {master count} $kept {
  puts "Scan swap: $count $master flops kept, which have no scan twin"
}
