# Flat timing across the partitions

set corner $::env(FLAT_CORNER)
set check [expr {$corner eq "BC" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set failures 0

proc ::result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Stop at a missing netlist or parasitics file
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} { lappend missing "$name $::env($name)" }
}
if {[llength $missing]} {
  puts "FAIL inputs: missing [join $missing {, }]"
  exit 1
}
puts "Flat timing at $corner ($check): $::env(FLAT_TOP_NETLIST) with $::env(FLAT_PARTITION_NETLIST)"

# Read one corner's cells and link the partition as a module
suppress_msg 1111 1140 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design row_updater
set unlinked {}
foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || [get_property $instance ref_name] ne "update_partition" || \
      ![get_property $instance is_hierarchical]} {
    lappend unlinked $name
  }
}
if {[llength $unlinked]} {
  puts "FAIL link: [join $unlinked {, }] not linked as instances of the update_partition module"
  exit 1
}

# Annotate each copy of the partition, then the top
foreach name $partitions {
  read_spef -path $name $::env(FLAT_PARTITION_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

proc ::spef_nets {file keep} {
  # Return {header {net {conn cap res}}} of the nets that have a *P line (keep ports) or a pin
  # of a partition (keep partitions), with the name map resolved and coupling taken to ground.
  set stream [open $file]
  set header {}
  set names {}
  set nets {}
  set section header
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "*NAME_MAP" || $key eq "*PORTS"} {
      set section [string range $key 1 end]
      continue
    }
    if {$key eq "*D_NET"} {
      set section net
      set net [::spef_name $names [lindex $words 1]]
      set conn {}
      set cap {}
      set res {}
      set wanted 0
      continue
    }
    switch $section {
      header {
        if {[string match {\**} $key]} { dict set header $key [lrange $words 1 end] }
      }
      NAME_MAP {
        if {[llength $words] == 2} { dict set names $key [lindex $words 1] }
      }
      net {
        switch -glob -- $key {
          *CONN - *CAP - *RES { set part $key }
          *END {
            if {$wanted} { dict set nets $net [list $conn $cap $res] }
            set section none
          }
          {\*[PI]} {
            set pin [::spef_name $names [lindex $words 1]]
            lappend conn [list $key $pin [lindex $words 2]]
            if {$keep eq "ports" && $key eq "*P"} { set wanted 1 }
            if {$keep eq "partitions" && [regexp {^u_partition_[0-3]:} $pin]} { set wanted 1 }
          }
          default {
            if {$part eq "*CAP"} {
              lappend cap [list [::spef_name $names [lindex $words 1]] [lindex $words end]]
            } elseif {$part eq "*RES" && [llength $words] == 4} {
              lappend res [list [::spef_name $names [lindex $words 1]] [::spef_name $names [lindex $words 2]] \
                [lindex $words 3]]
            }
          }
        }
      }
    }
  }
  close $stream
  return [list $header $nets]
}

proc ::spef_name {names token} {
  # Resolve a *N name, with or without a :suffix.
  if {[regexp {^(\*[0-9]+)(.*)$} $token -> index rest] && [dict exists $names $index]} {
    return "[dict get $names $index]$rest"
  }
  return $token
}

# Join each net that crosses a partition's edge into one network under its top-level name.
# OpenSTA takes a net's parasitics from its top-level segment only, so with the two files
# alone the partition's side of an input and the top's side of an output go unannotated.
lassign [::spef_nets $::env(FLAT_TOP_SPEF) partitions] top_header top_nets
lassign [::spef_nets $::env(FLAT_PARTITION_SPEF) ports] partition_header partition_nets
foreach key {*T_UNIT *C_UNIT *R_UNIT *DIVIDER *DELIMITER} {
  if {[dict get $top_header $key] ne [dict get $partition_header $key]} {
    puts "FAIL inputs: $key differs between the top's and the partition's parasitics"
    exit 1
  }
}
set port_nets {}
dict for {net parts} $partition_nets {
  foreach entry [lindex $parts 0] {
    if {[lindex $entry 0] eq "*P"} { dict set port_nets [lindex $entry 1] $net }
  }
}
set delimiter [dict get $top_header *DELIMITER]
set divider [dict get $top_header *DIVIDER]
set stream [open $::env(FLAT_BOUNDARY_SPEF) w]
foreach key {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW *DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT *L_UNIT} {
  if {[dict exists $top_header $key]} { puts $stream "$key [join [dict get $top_header $key]]" }
}
set joined 0
dict for {net parts} $top_nets {
  lassign $parts conn cap res
  set node 1000000
  set rename {}
  set lines_conn {}
  set lines_cap {}
  set lines_res {}
  set net_cap 0.0
  foreach entry $conn {
    lassign $entry kind pin direction
    if {![regexp {^(u_partition_[0-3]):(.*)$} $pin -> instance port]} {
      lappend lines_conn "$kind $pin $direction"
      continue
    }
    set junction "$net$delimiter[incr node]"
    dict set rename $pin $junction
    if {![dict exists $port_nets $port]} continue
    lassign [dict get $partition_nets [dict get $port_nets $port]] inner_conn inner_cap inner_res
    set inner_rename [dict create $port $junction]
    foreach inner $inner_conn {
      lassign $inner inner_kind inner_pin inner_direction
      if {$inner_kind eq "*I"} {
        dict set inner_rename $inner_pin "$instance$divider$inner_pin"
        lappend lines_conn "*I $instance$divider$inner_pin $inner_direction"
      }
    }
    foreach inner $inner_cap {
      lassign $inner at value
      if {![dict exists $inner_rename $at]} { dict set inner_rename $at "$net$delimiter[incr node]" }
      lappend lines_cap "[dict get $inner_rename $at] $value"
      set net_cap [expr {$net_cap + $value}]
    }
    foreach inner $inner_res {
      lassign $inner from to value
      foreach at [list $from $to] {
        if {![dict exists $inner_rename $at]} { dict set inner_rename $at "$net$delimiter[incr node]" }
      }
      lappend lines_res "[dict get $inner_rename $from] [dict get $inner_rename $to] $value"
    }
  }
  foreach entry $cap {
    lassign $entry at value
    lappend lines_cap "[expr {[dict exists $rename $at] ? [dict get $rename $at] : $at}] $value"
    set net_cap [expr {$net_cap + $value}]
  }
  foreach entry $res {
    lassign $entry from to value
    set from [expr {[dict exists $rename $from] ? [dict get $rename $from] : $from}]
    set to [expr {[dict exists $rename $to] ? [dict get $rename $to] : $to}]
    lappend lines_res "$from $to $value"
  }
  puts $stream "\n*D_NET $net $net_cap\n*CONN"
  foreach line $lines_conn { puts $stream $line }
  puts $stream "*CAP"
  set index 0
  foreach line $lines_cap { puts $stream "[incr index] $line" }
  puts $stream "*RES"
  set index 0
  foreach line $lines_res { puts $stream "[incr index] $line" }
  puts $stream "*END"
  incr joined
}
close $stream
puts "Boundary parasitics: $joined nets joined across the partitions' edges in $::env(FLAT_BOUNDARY_SPEF)"
read_spef $::env(FLAT_BOUNDARY_SPEF)
report_parasitic_annotation

# Constrain the top as sign-off does; with FLAT_CLOCKS=ideal, before the top has a tree
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
# The top's SDC sees the partitions by their views, so it has no derate for their macros.
# Give the macros, which have only a typical view, the partition SDC's 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
if {!$::clock_tree_built} {
  puts "Note: clocks are ideal, so the figures below leave out every clock tree"
}

# Report the slack of the whole design
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check [expr {min(0, $worst)}] $total \
  [sta::endpoint_violation_count $side]]
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 1

# Report the worst paths through the partitions' ports
set boundary {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] ne "$name/clk"} { lappend boundary $pin }
  }
}
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
set crossing_slack [expr {[llength $crossing] ? [format %.1f [get_property [lindex $crossing 0] slack]] : "none"}]
puts "Worst $check path across the partition boundary: slack $crossing_slack ps"
report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
report_checks -path_delay $side -through $boundary -group_path_count 2 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap} -digits 1

# Write the figures
set stream [open $::env(FLAT_SUMMARY) w]
puts $stream "${check}_${corner}_wns_ps [format %.1f [expr {min(0, $worst)}]]"
puts $stream "${check}_${corner}_worst_slack_ps [format %.1f $worst]"
puts $stream "${check}_${corner}_tns_ps [format %.1f $total]"
puts $stream "${check}_${corner}_boundary_slack_ps $crossing_slack"
puts $stream "clocks $::env(FLAT_CLOCKS)"
close $stream

::result ${check}_$corner [expr {$worst >= 0}] [format "worst slack %.1f ps, TNS %.1f ps" $worst $total]
if {$failures} {
  exit 1
}
