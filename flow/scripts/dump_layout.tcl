# Layout outline dump

# Write die, core, rows of cells, macros, supply straps and pins of LAYOUT_ODB as boxes in
# microns, one per line, for save_layout.py to draw. Instances that LAYOUT_HIGHLIGHT names
# (glob patterns) are drawn apart.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_DUMP) w]

proc ::box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out "die [::box_um [$block getDieArea]]"
puts $out "core [::box_um [$block getCoreArea]]"

# Sort the instances by kind.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  set highlight 0
  if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    foreach pattern $::env(LAYOUT_HIGHLIGHT) {
      if {[string match $pattern [$inst getName]]} { set highlight 1 }
    }
  }
  if {$highlight} {
    set kind highlight
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    set kind fill
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match {BUF*} $name] || [string match {HB*} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out "$kind [::box_um [$inst getBBox]]"
}

# Draw the supply straps above M4.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M1 M2 M3 M4}} continue
      puts $out "strap_$layer [::box_um $sbox]"
    }
  }
}

# Draw the wires of the nets that LAYOUT_NETS names (glob patterns), as boxes of each
# layer's width.
if {[info exists ::env(LAYOUT_NETS)]} {
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wanted 0
    foreach pattern $::env(LAYOUT_NETS) {
      if {[string match $pattern [$net getName]]} { set wanted 1 }
    }
    if {!$wanted || [$net getWire] eq "NULL"} continue
    set layer ""
    set last {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {[llength $last]} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          set box [odb::Rect]
          $box init [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
          puts $out "wire_[$layer getName] [::box_um $box]"
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      }
    }
  }
}

# Draw the signal pins.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [::box_um $box]"
    }
  }
}
close $out
puts "Layout dump: $::env(LAYOUT_DUMP)"
