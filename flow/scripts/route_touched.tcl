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
  # A clock net routed again takes the signal layers too. The released top's leaf nets lie
  # on M2 and M3 (clknet_2_2__leaf_fabric_clk_regs: 46.3 of 50.9 um on M3), and from M4 up
  # that leaf came back on M5 with 7 um more wire and 3.3 fF more capacitance (top-error-9).
  set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set started [clock seconds]
  global_route -allow_congestion -verbose
  set arguments [list -output_drc $::env(ROUTE_SCRATCH_DRC) -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  } elseif {$::env(ROUTE_GUARDED)} {
    # Violations against a guard cannot be repaired, and the router spent 17 minutes on them
    # in a guarded round of top-error-6's trial, so a guarded round stops after 16 passes.
    lappend arguments -droute_end_iter 16
  }
  detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  write_db $::env(ROUTE_ROUTED_ODB)
  puts "route_touched: router violations $violations, [expr {[clock seconds] - $started}] s"
  # A guard exists only in the scratch database, so in a guarded round a violation against
  # it is no fault, and the check of the copied wires decides.
  if {$violations > 0 && !$::env(ROUTE_GUARDED)} {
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
# ROUTE_RESUME_ROUND=N goes on from round N of an earlier run in the same work folder, with
# its released nets and guards, as if that run had been given more rounds.
set first_round 1
if {[info exists ::env(ROUTE_RESUME_ROUND)]} {
  set first_round $::env(ROUTE_RESUME_ROUND)
  set input [file join $work input$first_round.odb]
  set nets [file join $work nets$first_round.txt]
  if {![file exists $input] || ![file exists $nets] || ![file exists $guards]} {
    error "no round $first_round to resume in $work"
  }
} else {
  close [open $guards w]
}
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
# each marker that the check of the output adds is answered in the next round: by routing
# the held net with the others when it is short and by a guard on it at the marker when it
# is long (ROUTE_MARKERS=mixed, the default), by guards alone (guard), or by routing every
# marked held net (release).
set markers [expr {[info exists ::env(ROUTE_MARKERS)] ? $::env(ROUTE_MARKERS) : "mixed"}]
if {$markers ni {guard release mixed}} {
  error "ROUTE_MARKERS is $markers, not guard, release or mixed"
}
# In mixed mode a held net up to this long (DBU) is routed with the touched nets, and a
# longer one gets a guard.
set release_span [expr {[info exists ::env(ROUTE_RELEASE_SPAN)] ? $::env(ROUTE_RELEASE_SPAN) : 20000}]
proc ::read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}
set previous_held {}
for {set round $first_round} {$round <= $rounds} {incr round} {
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
  set ::env(ROUTE_GUARDED) [expr {[file size $guards] > 0}]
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
  set guard_lines [::read_lines $guards]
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
  if {$markers eq "mixed"} {
    puts "route_touched: round $round added rule markers; releasing the short held nets and guarding the long ones"
    set new_lines [lrange [::read_lines $guards] [llength $guard_lines] end]
    set marked [file join $work marked$round.txt]
    set stream [open $marked w]
    puts $stream [join $new_lines "\n"]
    close $stream
    set released_input [file join $work input[expr {$round + 1}].odb]
    set released_nets [file join $work nets[expr {$round + 1}].txt]
    set ::env(ROUTE_RELEASE_SPAN) $release_span
    set failed [::run_step $log {*}$python release $input $nets $marked $released_input $released_nets]
    unset ::env(ROUTE_RELEASE_SPAN)
    if {$failed} {
      error "round $round: the held nets of the new markers were not released"
    }
    puts [::last_line $log "route_touched:"]
    set released [::read_lines $released_nets]
    set kept {}
    foreach line [concat $guard_lines [::read_lines $marked]] {
      if {[lindex $line 0] ni $released} {
        lappend kept $line
      }
    }
    set stream [open $guards w]
    foreach line $kept {
      puts $stream $line
    }
    close $stream
    set input $released_input
    set nets $released_nets
    file delete {*}[glob -nocomplain [file join $work input_*.drc]]
    continue
  }
  if {$markers eq "guard"} {
    puts "route_touched: round $round added rule markers; guarding them for the next round"

    # A held net that meets a routed net in two rounds in a row is routed with them from
    # the next round on: guards alone moved one end-of-line marker around a short net in
    # top-error-6's trial for three rounds.
    set held {}
    foreach line [lrange [::read_lines $guards] [llength $guard_lines] end] {
      if {[lindex $line 0] ne "-"} {
        lappend held [lindex $line 0]
      }
    }
    set repeated {}
    foreach name [lsort -unique $held] {
      if {$name in $previous_held} {
        lappend repeated $name
      }
    }
    set previous_held $held
    if {![llength $repeated]} continue
    set released_list [file join $work release$round.txt]
    set stream [open $released_list w]
    puts $stream [join $repeated "\n"]
    close $stream
    set released_input [file join $work input[expr {$round + 1}].odb]
    set released_nets [file join $work nets[expr {$round + 1}].txt]
    if {[::run_step $log {*}$python release $input $nets $released_list $released_input $released_nets]} {
      error "round $round: the held nets met twice were not released"
    }
    puts [::last_line $log "route_touched:"]
    set input $released_input
    set nets $released_nets
    set kept {}
    foreach line [::read_lines $guards] {
      if {[lindex $line 0] ni $repeated} {
        lappend kept $line
      }
    }
    set stream [open $guards w]
    foreach line $kept {
      puts $stream $line
    }
    close $stream
    file delete {*}[glob -nocomplain [file join $work input_*.drc]]
    continue
  }
  puts "route_touched: round $round added rule markers; releasing their held nets for the next round"

  # Route the held nets of the new markers too, from an input without their wires. Each
  # released net can meet other held nets along its whole length, so the markers can move
  # across the die from round to round (top-error-5).
  set released_input [file join $work input[expr {$round + 1}].odb]
  set released_nets [file join $work nets[expr {$round + 1}].txt]
  if {[::run_step $log {*}$python release $input $nets $guards $released_input $released_nets]} {
    error "round $round: the held nets of the new markers were not released"
  }
  puts [::last_line $log "route_touched:"]
  set input $released_input
  set nets $released_nets
  close [open $guards w]
  file delete {*}[glob -nocomplain [file join $work input_*.drc]]
}
error "the output still had new rule markers after $rounds rounds; $output not written"
