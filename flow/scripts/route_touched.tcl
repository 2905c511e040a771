# Route only the touched nets

# The detailed router rewrites every net of a routed database that it is given (top-eco-5
# to top-eco-7), but leaves special wiring alone. The listed nets are therefore routed in a
# scratch database in which every other net is held as special wiring of the same shapes,
# and only their wires are copied into the input database.
set helper [file join [file dirname [file normalize [info script]]] route_touched.py]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]

proc ::run_step {log args} {
  # Run one step in its own openroad process, its output appended to log.
  set started [clock seconds]
  if {[catch {exec {*}$args >>& $log} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    puts "route_touched: [file tail $log] failed with status $code after\
      [expr {[clock seconds] - $started}] s, its last lines:"
    set stream [open $log]
    puts [join [lrange [split [read $stream] "\n"] end-15 end] "\n"]
    close $stream
    return $code
  }
  return 0
}

proc ::last_line {log prefix} {
  # Return the last line of log that starts with prefix.
  set stream [open $log]
  set found ""
  foreach line [split [read $stream] "\n"] {
    if {[string match "$prefix*" $line]} { set found $line }
  }
  close $stream
  return $found
}

# Scratch session: route the listed nets among the held ones
if {$step eq "route"} {
  read_db $::env(ROUTE_SCRATCH_ODB)
  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set started [clock seconds]
  global_route -allow_congestion -verbose
  set arguments [list -output_drc $::env(ROUTE_SCRATCH_DRC) -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  write_db $::env(ROUTE_ROUTED_ODB)
  puts "route_touched: router violations $violations, [expr {[clock seconds] - $started}] s"
  if {$violations > 0} {
    error "the router left $violations violations in the scratch database"
  }
  exit
}

# Check session: the detailed router's own rule check in a window of the database. It runs
# in tiles of 40 um, since on top-eco-9 one window of 170 by 34 um took 8.9 GB and the same
# window in tiles 5.7 GB.
if {$step eq "check"} {
  read_db $::env(ROUTE_CHECK_ODB)
  lassign $::env(ROUTE_CHECK_BOX) x1 y1 x2 y2
  set tile 40000
  set report [open $::env(ROUTE_CHECK_REPORT) w]
  for {set x $x1} {$x < $x2} {incr x $tile} {
    for {set y $y1} {$y < $y2} {incr y $tile} {
      set part $::env(ROUTE_CHECK_REPORT).part
      file delete $part
      drt::check_drc -box [list $x $y [expr {min($x + $tile, $x2)}] [expr {min($y + $tile, $y2)}]] \
        -output_file $part
      if {![file exists $part]} {
        error "check_drc wrote no report for the tile at ($x, $y)"
      }
      set stream [open $part]
      puts -nonewline $report [read $stream]
      close $stream
      file delete $part
    }
  }
  close $report
  exit
}

set input $::env(ROUTE_INPUT_ODB)
set nets $::env(ROUTE_NETS)
set output $::env(ROUTE_OUTPUT_ODB)
set work [expr {[info exists ::env(ROUTE_WORK_DIR)] ? $::env(ROUTE_WORK_DIR) :
  "[file rootname $output]_route_touched"}]
set rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 3}]
set margin [expr {[info exists ::env(ROUTE_CHECK_MARGIN)] ? $::env(ROUTE_CHECK_MARGIN) : 5000}]
set python [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -python $helper]
set openroad [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads [info script]]
set started [clock seconds]
file mkdir $work
set guards [file join $work guards.txt]
close [open $guards w]
file delete {*}[glob -nocomplain [file join $work input_*.drc]]

proc ::check {name database} {
  # Check database against the input in a window around the routed nets, and return the
  # status of the verification: 0 passed, 3 failed on new rule markers alone.
  global work python openroad input nets margin guards
  set log [file join $work $name.log]
  file delete $log
  if {[::run_step $log {*}$python window $database $nets $margin]} {
    error "$name: no window for the rule check"
  }
  set box [lrange [::last_line $log "route_touched: window"] 2 end]
  puts "route_touched: $name checks the box $box (DBU)"

  # Check the input once for each window
  set reports {}
  foreach {label checked} [list input $input output $database] {
    set report [file join $work [expr {$label eq "input" ? "input_[join $box _].drc" : "$name.drc"}]]
    if {$label eq "input" && [file exists $report]} {
      lappend reports $report
      continue
    }
    file delete $report $report.tmp
    set ::env(ROUTE_STEP) check
    set ::env(ROUTE_CHECK_ODB) $checked
    set ::env(ROUTE_CHECK_BOX) $box
    set ::env(ROUTE_CHECK_REPORT) $report.tmp
    set status [::run_step $log {*}$openroad]
    unset ::env(ROUTE_STEP)
    if {$status} {
      error "$name: the rule check of the $label database failed"
    }
    file rename $report.tmp $report
    lappend reports $report
  }

  set status [::run_step $log {*}$python verify $input $database $nets {*}$reports $guards]
  puts [::last_line $log "route_touched:"]
  return $status
}

# Verify an existing output only
if {[info exists ::env(ROUTE_VERIFY_ONLY)] && $::env(ROUTE_VERIFY_ONLY)} {
  if {[::check verify $output]} {
    error "$output failed its verification"
  }
  puts "route_touched: $output verified in [expr {[clock seconds] - $started}] s"
  exit
}

# Route in rounds. The router's own check skips some rules between a routed net and special
# wiring (a corner spacing of 18 nm against 20 on M3 passed it in the scratch database), so
# each marker that the check of the output adds gets a guard on the held net, and the nets
# are routed again.
for {set round 1} {$round <= $rounds} {incr round} {
  set log [file join $work round$round.log]
  file delete $log

  # Hold every other net
  set scratch [file join $work scratch$round.odb]
  if {[::run_step $log {*}$python hold $input $nets $guards $scratch]} {
    error "round $round: the scratch database was not built"
  }
  puts [::last_line $log "route_touched:"]

  # Route the listed nets in the scratch database
  set routed [file join $work routed$round.odb]
  set ::env(ROUTE_STEP) route
  set ::env(ROUTE_SCRATCH_ODB) $scratch
  set ::env(ROUTE_ROUTED_ODB) $routed
  set ::env(ROUTE_SCRATCH_DRC) [file join $work routed$round.drc]
  set status [::run_step $log {*}$openroad]
  unset ::env(ROUTE_STEP)
  if {$status} {
    error "round $round: routing failed"
  }
  puts [::last_line $log "route_touched: router"]

  # Copy the routed wires into the input
  set candidate [file join $work output$round.odb]
  if {[::run_step $log {*}$python splice $input $routed $nets $candidate]} {
    error "round $round: the wires were not copied"
  }
  puts [::last_line $log "route_touched:"]

  # Check the result
  set status [::check check$round $candidate]
  if {$status == 0} {
    file copy -force $candidate $output
    puts "route_touched: $output written in round $round,\
      [expr {[clock seconds] - $started}] s"
    exit
  }
  if {$status != 3} {
    error "round $round: the output failed its verification"
  }
  puts "route_touched: round $round added rule markers; guarding them for the next round"
}
error "the output still had new rule markers after $rounds rounds; $output not written"
