# Room for new cells among the fill of a routed database

# Frees the fill cells within a square window around (x, y), widened in steps of 1 um from
# 2 um until they give at least `needed` DBU of row, and returns how many it removed.
proc eco_free_fill {block x y needed} {
  for {set half 2000} {$half <= 20000} {incr half 1000} {
    set freed 0
    set fill {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER_* [$inst getName]]} continue
      lassign [$inst getLocation] fill_x fill_y
      if {abs($fill_x - $x) <= $half && abs($fill_y - $y) <= $half} {
        lappend fill $inst
        incr freed [[$inst getMaster] getWidth]
      }
    }
    if {$freed >= $needed} {
      foreach inst $fill {
        odb::dbInst_destroy $inst
      }
      puts "ECO: [llength $fill] fill cells freed within [expr {$half / 1000.0}] um of ($x, $y)"
      return [llength $fill]
    }
  }
  error "ECO: less than $needed DBU of fill within 20 um of ($x, $y)"
}

# Legalizes the given cells with every other placed cell locked, so that only they move, and
# fills the gaps that remain.
proc eco_legalize {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
