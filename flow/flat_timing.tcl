# Flat timing across the partitions

set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set annotated $::env(FLAT_SPEF_INSTANCES)
set home $::env(FLAT_RUN_HOME)
set checks {}
set sections {}

# Reporting
proc ::progress {text} {
  puts [format "flat %s %s %4d s: %s" $::mode $::corner [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

proc ::check {name ok detail} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  lappend ::checks [list $name $verdict $detail]
  puts "$verdict $name: $detail"
}

proc ::section {title header rows} {
  lappend ::sections [list $title $header $rows]
}

proc ::ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Write the summary and stop; a run that stops early fails
proc ::finish {} {
  set failed [llength [lsearch -all -index 1 $::checks FAIL]]
  set verdict [expr {$failed || ![llength $::checks] ? "FAIL" : "PASS"}]
  set stream [open $::home/summary.txt w]
  puts $stream "Flat timing, $::mode mode at $::corner"
  puts $stream ""
  foreach section [concat $::sections [list [list Checks {check verdict detail} $::checks]]] {
    lassign $section title header rows
    puts $stream "== $title =="
    set widths [lmap word $header { string length $word }]
    foreach row $rows {
      set widths [lmap width $widths word $row { expr {max($width, [string length $word])} }]
    }
    foreach row [concat [list $header] $rows] {
      puts $stream [string trimright [join [lmap width $widths word $row { format %-*s $width $word }] "  "]]
    }
    puts $stream ""
  }
  puts $stream "verdict $verdict"
  close $stream
  progress "summary in $::home/summary.txt"
  puts "flat $::mode $::corner: $verdict"
  exit [expr {$verdict ne "PASS"}]
}

# Stop at a missing input
set inputs {}
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC FLAT_PARTITION_SDC} {
  lappend inputs [list $name $::env($name)]
  if {![file readable $::env($name)]} { lappend missing $::env($name) }
}
if {![llength $::env(FLAT_LIBERTY)]} { lappend missing "Liberty of $corner" }
foreach library $::env(FLAT_LIBERTY) {
  if {![file readable $library]} { lappend missing $library }
}
lappend inputs [list FLAT_SPEF_INSTANCES $annotated]
section Inputs {input path} $inputs
check inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "all readable"}]
if {[llength $missing]} { finish }
progress "$::env(FLAT_TOP_NETLIST) with $::env(FLAT_PARTITION_NETLIST)"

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
check link [expr {![llength $unlinked]}] [expr {[llength $unlinked] ? \
  "[join $unlinked {, }] not linked as instances of update_partition" : "four instances of update_partition"}]
if {[llength $unlinked]} { finish }
progress linked

# List the partition's ports
set ports {}
foreach pin [get_pins u_partition_0/*] {
  dict set ports [get_name $pin] [get_property $pin direction]
}

# Read the partition's port budgets from its own constraints
proc ::budget_ports {args} {
  set found {}
  foreach pattern [concat {*}$args] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach name [dict keys $::ports] {
      if {[string match $glob $name]} { lappend found $name }
    }
  }
  return $found
}

proc ::budget_direction {direction args} {
  return [dict keys [dict filter $::ports value $direction]]
}

proc ::budget_delay {kind args} {
  set side ""
  set targets [lindex $args end]
  foreach {flag} [lrange $args 0 end-1] {
    if {$flag in {-max -min}} { set side $flag }
  }
  set value [lindex $args end-1]
  if {$side eq "" || ![string is double -strict $value]} { error "$kind without -max or -min and a value: $args" }
  foreach port $targets { dict set ::budgets $port $kind$side $value }
}

proc ::budget_clock {args} {
  set at [lsearch $args -period]
  if {$at < 0} { error "create_clock without -period" }
  set ::budget_period [lindex $args $at+1]
  set ::budget_clock_ports [lindex $args end]
}

set budgets {}
set budget_period ""
set budget_clock_ports {}
set reader [interp create -safe]
foreach command {source set_clock_uncertainty set_timing_derate set_driving_cell set_load set_case_analysis} {
  $reader eval [list proc $command args {}]
}
$reader eval {proc get_clocks {names} { return $names }}
$reader eval {proc get_lib_cells {names} { return $names }}
$reader eval {proc at_mean_arrival {clock} { return [list -clock $clock] }}
# Take an unbraced bus index (scan_in[*]) as a name, as the timer's own reader does
$reader eval {
  proc unknown {name args} {
    if {$name eq "*" || [string is integer -strict $name]} { return "\[$name\]" }
    error "invalid command name \"$name\""
  }
}
$reader alias get_ports ::budget_ports
$reader alias all_inputs ::budget_direction input
$reader alias all_outputs ::budget_direction output
$reader alias create_clock ::budget_clock
$reader alias set_input_delay ::budget_delay input
$reader alias set_output_delay ::budget_delay output
set stream [open $::env(FLAT_PARTITION_SDC)]
set budget_error [catch { $reader eval [read $stream] } message]
close $stream
interp delete $reader
set unbudgeted {}
dict for {port direction} $ports {
  if {$port in $budget_clock_ports} continue
  foreach side {-max -min} {
    if {![dict exists $budgets $port $direction$side]} { lappend unbudgeted $port$side }
  }
}
set budget_ok [expr {!$budget_error && [string is double -strict $budget_period] && ![llength $unbudgeted]}]
check budgets $budget_ok [expr {$budget_error ? "$::env(FLAT_PARTITION_SDC): $message" : \
  [llength $unbudgeted] ? "no budget for [llength $unbudgeted] partition ports ([lrange $unbudgeted 0 4])" : \
  "period $budget_period ps, [dict size $budgets] ports"}]
if {!$budget_ok} { finish }

# Resolve a SPEF name through the name map
proc ::spef_resolve {names token} {
  if {[string index $token 0] ne "*"} { return $token }
  set colon [string first $::delimiter $token]
  set key [expr {$colon < 0 ? $token : [string range $token 0 $colon-1]}]
  if {![dict exists $names $key]} { return $token }
  return [dict get $names $key][expr {$colon < 0 ? "" : [string range $token $colon end]}]
}

# Read the nets with a port (keep ports) or with a pin on one of the instances in keep
proc ::spef_read {file keep} {
  set stream [open $file]
  fconfigure $stream -buffersize 1048576
  set header {}
  set names {}
  set nets {}
  set section header
  set keys {}
  set keyed 0
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        if {!$keyed && $keep ne "ports"} {
          set keyed 1
          foreach instance $keep { dict set keys $instance 1 }
          dict for {key name} $names {
            if {$name in $keep} { dict set keys $key 1 }
          }
        }
        set section net
        set lines [list $line]
        set wanted 0
        continue
      }
      {\*END*} {
        if {$section eq "net" && $wanted} { dict set nets [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1] $lines }
        set section none
        continue
      }
      {\*NAME_MAP*} { set section map; continue }
      {\*PORTS*} { set section ports; continue }
    }
    switch -- $section {
      net {
        lappend lines $line
        if {$keep eq "ports"} {
          if {[string match {\*P *} $line]} { set wanted 1 }
        } elseif {[string match {\*I *} $line]} {
          set pin [lindex [regexp -all -inline {\S+} $line] 1]
          if {[dict exists $keys [lindex [split $pin $::delimiter] 0]]} { set wanted 1 }
        }
      }
      map {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 2} { dict set names {*}$words }
      }
      header {
        if {[regexp {^(\*\S+)\s*(.*)$} $line -> key value]} { dict set header $key $value }
      }
    }
  }
  close $stream
  return [list $header $names $nets]
}

# Split one net into its connections, capacitors and resistors
proc ::spef_net {names lines} {
  set name [::spef_resolve $names [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1]]
  set conn {}
  set caps {}
  set couplings {}
  set resistors {}
  set own [dict create]
  set part ""
  foreach line [lrange $lines 1 end] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    switch -- $key {
      *CONN - *CAP - *RES { set part $key; continue }
      *P - *I {
        set pin [::spef_resolve $names [lindex $words 1]]
        lappend conn [list $key $pin [lindex $words 2]]
        dict set own $pin 1
        continue
      }
    }
    if {$part eq "*CAP" && [llength $words] == 3} {
      lappend caps [list [::spef_resolve $names [lindex $words 1]] [lindex $words 2]]
    } elseif {$part eq "*CAP" && [llength $words] == 4} {
      lappend couplings [list [::spef_resolve $names [lindex $words 1]] [::spef_resolve $names [lindex $words 2]] \
        [lindex $words 3]]
    } elseif {$part eq "*RES" && [llength $words] == 4} {
      lappend resistors [list [::spef_resolve $names [lindex $words 1]] [::spef_resolve $names [lindex $words 2]] \
        [lindex $words 3]]
    } elseif {[llength $words]} {
      error "unread line in net $name: $line"
    }
  }
  # Ground each coupling capacitor at the net's own node, as read_spef does by default
  foreach coupling $couplings {
    lassign $coupling first second value
    set node ""
    foreach candidate [list $first $second] {
      if {$node eq "" && ([dict exists $own $candidate] || [string first $name$::delimiter $candidate] == 0)} {
        set node $candidate
      }
    }
    if {$node eq ""} { error "coupling capacitor of net $name between two other nets' nodes" }
    lappend caps [list $node $value]
  }
  return [list $name $conn $caps $resistors]
}

# Join each net that crosses a partition's edge into one network under its top-level name.
# The timer takes a net's parasitics from its top-level segment only, so with the two files
# alone the partition's side of an input and the top's side of an output go unannotated.
set delimiter :
lassign [spef_read $::env(FLAT_TOP_SPEF) $partitions] top_header top_names top_nets
lassign [spef_read $::env(FLAT_PARTITION_SPEF) ports] partition_header partition_names partition_nets
progress "read [dict size $top_nets] crossing nets and [dict size $partition_nets] port nets"
set unit_mismatch {}
foreach key {*T_UNIT *C_UNIT *R_UNIT *DIVIDER *DELIMITER} {
  if {![dict exists $top_header $key] || ![dict exists $partition_header $key] || \
      [dict get $top_header $key] ne [dict get $partition_header $key]} { lappend unit_mismatch $key }
}
if {[llength $unit_mismatch] || [dict get $top_header *DELIMITER] ne ":"} {
  check parasitics 0 "headers differ between the top's and the partition's SPEF: $unit_mismatch"
  finish
}
set divider [dict get $top_header *DIVIDER]
set port_nets {}
dict for {key lines} $partition_nets {
  set net [spef_net $partition_names $lines]
  set net_ports [lsearch -all -inline -index 0 [lindex $net 1] *P]
  if {[llength $net_ports] != 1} {
    check parasitics 0 "partition net [lindex $net 0] has [llength $net_ports] ports"
    finish
  }
  dict set port_nets [lindex $net_ports 0 1] $net
}
set stream [open $home/boundary.spef w]
foreach key {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW *DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT *L_UNIT} {
  if {[dict exists $top_header $key]} { puts $stream "$key [dict get $top_header $key]" }
}
set joined 0
set unjoined {}
dict for {key lines} $top_nets {
  lassign [spef_net $top_names $lines] net conn caps resistors
  set node 9000000
  set rename {}
  set out_conn {}
  set out_caps {}
  set out_resistors {}
  foreach entry $conn {
    lassign $entry kind pin direction
    if {![regexp {^(u_partition_[0-3]):(.*)$} $pin -> instance port]} {
      lappend out_conn "$kind $pin $direction"
      continue
    }
    set junction "$net$delimiter[incr node]"
    dict set rename $pin $junction
    if {$instance ni $annotated} continue
    if {![dict exists $port_nets $port]} {
      lappend unjoined $instance/$port
      continue
    }
    lassign [dict get $port_nets $port] inner inner_conn inner_caps inner_resistors
    set inner_rename [dict create $port $junction]
    foreach inner_entry $inner_conn {
      lassign $inner_entry inner_kind inner_pin inner_direction
      if {$inner_kind eq "*I"} {
        dict set inner_rename $inner_pin "$instance$divider$inner_pin"
        lappend out_conn "*I $instance$divider$inner_pin $inner_direction"
      }
    }
    foreach cap $inner_caps {
      lassign $cap at value
      if {![dict exists $inner_rename $at]} { dict set inner_rename $at "$net$delimiter[incr node]" }
      lappend out_caps [list [dict get $inner_rename $at] $value]
    }
    foreach resistor $inner_resistors {
      lassign $resistor from to value
      foreach at [list $from $to] {
        if {![dict exists $inner_rename $at]} { dict set inner_rename $at "$net$delimiter[incr node]" }
      }
      lappend out_resistors [list [dict get $inner_rename $from] [dict get $inner_rename $to] $value]
    }
  }
  foreach cap $caps {
    lassign $cap at value
    lappend out_caps [list [expr {[dict exists $rename $at] ? [dict get $rename $at] : $at}] $value]
  }
  foreach resistor $resistors {
    lassign $resistor from to value
    lappend out_resistors [list [expr {[dict exists $rename $from] ? [dict get $rename $from] : $from}] \
      [expr {[dict exists $rename $to] ? [dict get $rename $to] : $to}] $value]
  }
  set total 0.0
  foreach cap $out_caps { set total [expr {$total + [lindex $cap 1]}] }
  puts $stream "\n*D_NET $net $total\n*CONN"
  puts $stream [join $out_conn \n]
  puts $stream "*CAP"
  set index 0
  foreach cap $out_caps { puts $stream "[incr index] [join $cap]" }
  puts $stream "*RES"
  set index 0
  foreach resistor $out_resistors { puts $stream "[incr index] [join $resistor]" }
  puts $stream "*END"
  incr joined
}
close $stream
progress "joined $joined nets across the partitions' edges in $home/boundary.spef"
if {[llength $unjoined]} {
  puts "Note: [llength $unjoined] partition pins have no net in the partition's parasitics: [lrange $unjoined 0 9]"
}

# Annotate each copy of the partition, then the top and the joined nets
foreach name $partitions {
  if {$name in $annotated} {
    read_spef -path $name $::env(FLAT_PARTITION_SPEF)
  } else {
    puts "Note: $name is read without its parasitics"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
read_spef $home/boundary.spef
progress "parasitics read"

# Count only the top's own registers in the port budgets' mean clock arrival. The top's
# sign-off sees each partition as a macro with a timing view, so it counts none of theirs.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[info commands ::clock_arrival::latencies] ne "" && \
      ![string match "*top_registers*" [info body ::clock_arrival::latencies]]} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set top_registers {}
      dict for {clock pins} [all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![string match u_partition_* [sta::get_full_name $pin]]} { dict set top_registers $clock $pin $corners }
        }
      }
      return $top_registers
    }
  }
  return $result
}

# Constrain the top as its sign-off does, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename ::source {}
rename ::flat_source ::source
# The top's SDC sees the partitions by their views, so it has no derate for their macros.
# Give the macros, which have only a typical view, the partition SDC's 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
sta::find_requireds
progress "timing updated"

# Trace every driver without parasitics
report_parasitic_annotation -report_unannotated > $home/unannotated.txt
set stream [open $home/unannotated.txt]
set part ""
set unread {}
set drivers {}
set partial {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> reported]} {
    set part unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> reported_partial]} {
    set part partial
  } elseif {$part eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend drivers $name
  } elseif {$part eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
  } elseif {$part eq "partial" && [regexp {^  \S} $line]} {
  } elseif {[string trim $line] ne ""} {
    lappend unread $line
  }
}
close $stream

# Class a driver by its kind and its net's loads
proc ::driver_class {name} {
  set pin [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {[llength $pin] != 1} { return {unresolved "name not found in the netlist"} }
  set pin [sta::get_port_pin_error driver $pin]
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
  }
  $pins finish
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  if {[$pin is_top_level_port]} {
    set kind "input port"
  } elseif {![llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]] && $constant} {
    set kind "tie cell output"
  } elseif {[llength [get_property $pin clocks]]} {
    set kind "clock-tree cell output"
  } else {
    set kind "cell output"
  }
  if {!$loads} { return [list "$kind, no load" "no load"] }
  if {$constant} { return [list "$kind, constant" constant] }
  return [list "$kind, loaded" none]
}

# Accept an unannotated driver only for these reasons
set reasons {
  "no load" "the net has no load pin, so no delay is calculated on it"
  constant "the net holds a constant, so no path is timed through it"
}
set classes {}
foreach name $drivers {
  lassign [driver_class $name] class reason
  set where [expr {[string match u_partition_* $name] ? "partitions" : "top"}]
  if {![dict exists $classes $class]} { dict set classes $class [dict create reason $reason top 0 partitions 0 example $name] }
  dict update classes $class entry { dict incr entry $where }
}
foreach name $partial {
  set class "partially annotated net"
  set where [expr {[string match u_partition_* $name] ? "partitions" : "top"}]
  if {![dict exists $classes $class]} { dict set classes $class [dict create reason none top 0 partitions 0 example $name] }
  dict update classes $class entry { dict incr entry $where }
}
set rows {}
set refused 0
dict for {class entry} $classes {
  set count [expr {[dict get $entry top] + [dict get $entry partitions]}]
  lappend rows [list $class [dict get $entry reason] [dict get $entry top] [dict get $entry partitions] \
    [dict get $entry example]]
  if {![dict exists $reasons [dict get $entry reason]]} { incr refused $count }
}
section "Unannotated drivers" {class reason top partitions example} $rows
set annotation_ok [expr {![llength $unread] && !$refused && [info exists reported] && [info exists reported_partial] && \
  $reported == [llength $drivers] && $reported_partial == [llength $partial]}]
check annotation $annotation_ok [expr {[llength $unread] ? "unread report lines: [lrange $unread 0 2]" : \
  ![info exists reported_partial] ? "report_parasitic_annotation gave no counts" : \
  "[llength $drivers] unannotated and [llength $partial] partially annotated drivers, $refused of them for no accepted reason"}]
foreach {reason text} $reasons { puts "Accepted reason '$reason': $text" }
progress "annotation traced"

# Report the reference registers of the top's port budgets
set rows {}
set references 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock label
  set pin $::clock_arrival::chosen($key)
  set latency [lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock] 1]
  lassign [::clock_arrival::measure $clock] name sinks means
  set mean [lindex $means 1]
  lappend rows [list $clock $label [ps $latency] [ps $mean] [dict size $sinks]]
  puts "Reference of $clock: $label, latency [ps $latency] ps, mean of [dict size $sinks] top registers [ps $mean] ps"
  incr references
}
set signoff_figures [file join $::env(FLAT_SIGNOFF_TIMING) $mode $corner sta.tsv]
if {[file readable $signoff_figures]} {
  set stream [open $signoff_figures]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lappend rows [list [lindex $fields 1] "[lindex $fields 2] (top sign-off)" [format %.1f [expr {[lindex $fields 3] * 1e3}]] - -]
      puts "Top sign-off's reference of [lindex $fields 1]: [lindex $fields 2], [format %.1f [expr {[lindex $fields 3] * 1e3}]] ps"
    }
  }
  close $stream
} else {
  puts "Note: no top sign-off figures at $signoff_figures, so its references are not shown"
}
section References {clock register latency_ps mean_ps registers} $rows
check reference [expr {$references > 0}] "$references clocks referred to the top's own registers"

# Report the worst slack of each path group
set rows {}
set worst(max) ""
set worst(min) ""
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set row [list $group]
  foreach side {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend row - -
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_ui_sta [get_property $end slack]]
    lappend row [ps $slack] [get_full_name [get_property $end endpoint]]
    set worst($side) [expr {$worst($side) eq "" ? $slack : min($worst($side), $slack)}]
  }
  lappend rows $row
}
section "Path groups" {group setup_ps setup_endpoint hold_ps hold_endpoint} $rows

# List the violating endpoints
set rows {}
foreach side {max min} check {setup hold} {
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list $check [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [ps [sta::time_ui_sta [get_property $end slack]]]]
  }
}
if {[llength $rows]} {
  section Violations {check startpoint endpoint slack_ps} $rows
}

foreach side {max min} check {setup hold} {
  if {$worst($side) eq ""} {
    check $check 0 "no constrained path"
    continue
  }
  check $check [expr {$worst($side) >= 0}] [format "worst slack %s ps, TNS %s ps, %d violating endpoints" \
    [ps $worst($side)] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap} -digits 1
}
progress "path groups reported"

# Group the partition's ports
proc ::port_group {port} {
  switch -glob -- $port {
    row_ready - upd_ready { return ready }
    row_* { return "row in" }
    upd_* { return "update out" }
    scan_en - test_mode { return test }
    scan_* { return scan }
    rst_n { return reset }
  }
  return other
}

# Mean clock arrival at each partition's registers, where its budgets count from
set core [sta::find_clock core_clk]
set period [$core period]
set means {}
dict for {pin corners} [dict get [::clock_arrival::all_latencies] core_clk] {
  set instance [lindex [split [sta::get_full_name $pin] /] 0]
  if {$instance in $partitions} { dict lappend means $instance [lindex $corners 1] }
}
set rows {}
dict for {instance values} $means {
  dict set means $instance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $instance [ps [dict get $means $instance]] [llength $values]]
}
section "Partition clock arrival" {instance mean_ps registers} $rows

# Split each crossing at the partition's leaf pins: the first cell inside for an input, the
# driver inside for an output, so that the net across the edge counts on the spine's side.
# Each side's margin is taken against the partition's budget from its mean clock arrival;
# the uncertainty and the pessimism removal stay with the capturing side.
proc ::crossing {instance port direction} {
  set budget [dict get $::budgets $port]
  set outside_max [expr {[dict get $budget $direction-max] * 1e-12}]
  set outside_min [expr {[dict get $budget $direction-min] * 1e-12}]
  set mean [dict get $::means $instance]
  set cuts {}
  set pins [[get_pins $instance/$port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || [string first $instance/ [sta::get_full_name $pin]] != 0} continue
    if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} { lappend cuts $pin }
  }
  $pins finish
  if {![llength $cuts]} { return [dict create state unloaded] }
  set result [dict create state constant]
  foreach pin $cuts {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[dict get $result state] eq "constant"} { dict set result state untimed }
    foreach vertex [$pin vertices] {
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:max|min) core_clk } [$path tag]]} continue
            set arrival [$path arrival]
            set required [$path required]
            if {abs($required) > 1e-3} continue
            if {$side eq "max"} {
              set point [expr {$direction eq "input" ? $mean + $outside_max : $::period + $mean - $outside_max}]
              set early [expr {$point - $arrival}]
              set late [expr {$required - $point}]
              set slack [expr {$required - $arrival}]
            } else {
              set point [expr {$direction eq "input" ? $mean + $outside_min : $mean - $outside_min}]
              set early [expr {$arrival - $point}]
              set late [expr {$point - $required}]
              set slack [expr {$arrival - $required}]
            }
            lassign [expr {$direction eq "input" ? [list $early $late] : [list $late $early]}] outside inside
            foreach {key value} [list slack $slack outside $outside inside $inside] {
              if {![dict exists $result $key-$side] || $value < [dict get $result $key-$side]} {
                dict set result $key-$side $value
              }
            }
            dict set result state timed
          }
          $paths finish
        }
      }
    }
  }
  return $result
}

# Write bus bits as ranges
proc ::port_span {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { dict lappend buses $base $bit } else { dict set buses $name {} }
  }
  set words {}
  dict for {base bits} $buses {
    lappend words [expr {[llength $bits] ? "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : $base}]
  }
  return [join $words " "]
}

# Keep the worst of each field of a crossing in one entry of a table
proc ::tally {table key port result} {
  upvar 1 $table rows
  if {![dict exists $rows $key]} { dict set rows $key [dict create bits {} timed 0 constant 0 unloaded 0 untimed 0] }
  dict update rows $key entry {
    dict lappend entry bits $port
    dict incr entry [dict get $result state]
    dict for {field value} $result {
      if {$field eq "state"} continue
      if {![dict exists $entry $field] || $value < [dict get $entry $field]} {
        dict set entry $field $value
        dict set entry at-$field $port
      }
    }
  }
}

# Format the worst figures of an entry
proc ::figures {entry} {
  lmap field {slack-max outside-max inside-max slack-min outside-min inside-min} {
    expr {[dict exists $entry $field] ? [ps [dict get $entry $field]] : "-"}
  }
}

# Time every crossing of every partition
sta::find_requireds
set budget_rows {}
set crossing_rows {}
set one_sided {}
set untimed 0
set worst_crossings {}
foreach instance $partitions {
  set rows {}
  set totals {}
  dict for {port direction} $ports {
    if {$port in $budget_clock_ports} continue
    set result [crossing $instance $port $direction]
    set way [expr {$direction eq "input" ? "spine to partition" : "partition to spine"}]
    tally rows [list [port_group $port] $direction [dict get $budgets $port $direction-max] \
      [dict get $budgets $port $direction-min]] $port $result
    tally totals $way $instance/$port $result
    tally worst_crossings $way $instance/$port $result
    foreach side {max min} check {setup hold} {
      if {[dict get $result state] eq "timed" && ![dict exists $result slack-$side]} {
        lappend one_sided [list $instance $port "no $check check"]
      }
    }
  }
  dict for {key entry} $rows {
    lassign $key group direction outside minimum
    lappend budget_rows [list $instance $group $direction [port_span [dict get $entry bits]] [dict get $entry timed] \
      [dict get $entry constant] [dict get $entry unloaded] [dict get $entry untimed] $outside \
      [format %g [expr {$budget_period - $outside}]] $minimum {*}[figures $entry]]
  }
  dict for {way entry} $totals {
    lappend crossing_rows [list $instance $way [dict get $entry timed] {*}[figures $entry]]
    incr untimed [dict get $entry untimed]
    if {![dict get $entry timed]} { incr untimed }
  }
}
section Crossings {instance direction timed setup_ps setup_outside_ps setup_inside_ps hold_ps hold_outside_ps \
  hold_inside_ps} $crossing_rows
section Budgets {instance group direction ports timed constant unloaded untimed outside_ps inside_ps min_delay_ps setup_ps \
  setup_outside_ps setup_inside_ps hold_ps hold_outside_ps hold_inside_ps} $budget_rows
if {[llength $one_sided]} {
  section "One-sided crossings" {instance port missing} $one_sided
}
check crossings [expr {!$untimed}] [expr {$untimed ? "$untimed crossings or directions without a clocked check" : \
  "every crossing has a clocked check, or is constant or unloaded in this mode; [llength $one_sided] only one-sided"}]
progress "crossings timed"

# Show the worst crossing paths
dict for {way entry} $worst_crossings {
  foreach side {max min} check {setup hold} {
    if {![dict exists $entry at-slack-$side]} continue
    set port [dict get $entry at-slack-$side]
    puts "Worst $check crossing, $way, through $port:"
    foreach end [find_timing_paths -path_delay $side -through [get_pins $port] -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack] {
      set launch [get_property $end startpoint_clock]
      if {$launch eq "NULL" || $launch eq "" || [get_name $launch] ne "core_clk"} continue
      report_checks -path_delay $side -from [get_property $end startpoint] -through [get_pins $port] \
        -to [get_property $end endpoint] -format full_clock_expanded -fields {slew cap} -digits 1
      break
    }
  }
}

finish
