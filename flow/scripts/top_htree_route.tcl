# H-tree routes on M7 and M6

# The global router gives every clock net one layer range, and M6 to M7 for all of them
# overflowed, so it routes the H-tree with the local trees on M4 and M5 (run top-route-3).
# Replace the guides of the tree's own nets before detailed routing: the trunk and the
# branches run up the spine on M7, the bars and the short jogs at the centre across the
# spine on M6, and the lower layers only in stacks at the pins. ORFS sources this inside a
# procedure, so the values that the procedures share are global.
set block [ord::get_db_block]
set ::tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set ::grid_x [$grid getGridX]
set ::grid_y [$grid getGridY]
set ::step_x [expr {[lindex $::grid_x 1] - [lindex $::grid_x 0]}]
set ::step_y [expr {[lindex $::grid_y 1] - [lindex $::grid_y 0]}]
set ::layers {M1 M2 M3 M4 M5 M6 M7}

proc ::gcell_box {column row {columns 1} {rows 1}} {
  # A box over whole global-routing cells from (column, row).
  global grid_x grid_y step_x step_y
  set x0 [expr {[lindex $grid_x 0] + $column * $step_x}]
  set y0 [expr {[lindex $grid_y 0] + $row * $step_y}]
  set box [odb::Rect]
  $box init $x0 $y0 [expr {$x0 + $columns * $step_x}] [expr {$y0 + $rows * $step_y}]
  return $box
}

proc ::guide {net layer via_layer box {term 0}} {
  global tech
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  if {$term} { $guide setIsConnectedToTerm 1 }
}

proc ::pin_cell {iterm} {
  # Global-routing cell of a pin's centre, and the pin's lowest layer.
  global grid_x grid_y step_x step_y
  set box [$iterm getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [lindex $grid_x 0]) / $step_x)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [lindex $grid_y 0]) / $step_y)}]
  set bottom ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set name [[$geometry getTechLayer] getName]
      if {$bottom eq "" || [lsearch $::layers $name] < [lsearch $::layers $bottom]} { set bottom $name }
    }
  }
  return [list $column $row $bottom]
}

proc ::stack {net column row bottom top} {
  # Via stack from a pin's layer to top, three cells wide so that a pin at a block's edge
  # can be reached from outside the block.
  set from [lsearch $::layers $bottom]
  set to [lsearch $::layers $top]
  for {set index $from} {$index < $to} {incr index} {
    ::guide $net [lindex $::layers $index] [lindex $::layers [expr {$index + 1}]] \
      [::gcell_box [expr {$column - 1}] $row 3 1] [expr {$index == $from}]
  }
}

proc ::route_net {net direction} {
  # Guide a net along one line through its driver's cell: a vertical net on M7 with M6 jogs
  # to pins off its column, a horizontal net on M6 with M7 jogs to pins off its row.
  set driver [::pin_cell [$net getFirstOutput]]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [::pin_cell $iterm]
  }
  if {$direction eq "vertical"} {
    lassign {M7 M6 0 1} line jog along across
  } else {
    lassign {M6 M7 1 0} line jog along across
  }
  set position [lindex $driver $along]
  set low [lindex $driver $across]
  set high $low
  foreach pin $pins {
    lassign $pin column row bottom
    set cross [lindex $pin $across]
    set low [expr {min($low, $cross)}]
    set high [expr {max($high, $cross)}]
    if {[lindex $pin $along] == $position} {
      ::stack $net $column $row $bottom $line
      continue
    }
    # A jog: stack to the jog layer, run along it to the line, and change layer there.
    ::stack $net $column $row $bottom $jog
    set start [expr {min([lindex $pin $along], $position)}]
    set length [expr {abs([lindex $pin $along] - $position) + 1}]
    if {$direction eq "vertical"} {
      ::guide $net $jog $jog [::gcell_box $start $row $length 1]
      ::guide $net $jog $line [::gcell_box $position $row]
    } else {
      ::guide $net $jog $jog [::gcell_box $column $start 1 $length]
      ::guide $net $jog $line [::gcell_box $column $position]
    }
  }
  if {$direction eq "vertical"} {
    ::guide $net $line $line [::gcell_box $position $low 1 [expr {$high - $low + 1}]]
  } else {
    ::guide $net $line $line [::gcell_box $low $position [expr {$high - $low + 1}] 1]
  }
}

foreach {name direction} {htree_trunk vertical htree_branch_south vertical htree_branch_north vertical
    htree_branch_centre horizontal htree_bar_south horizontal htree_bar_north horizontal} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "H-tree net $name is missing."
  }
  $net clearGuides
  ::route_net $net $direction
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq [$guide getViaLayer]} {
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  puts "H-tree: $name guided [llength [$net getGuides]] boxes, runs [dict map {layer length} $lengths {ord::dbu_to_microns $length}] um"
}
