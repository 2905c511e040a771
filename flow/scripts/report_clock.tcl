# Clock arrival at the registers of a built tree

# Run through the flow's environment (make run) with CLOCK_ODB, CLOCK_SDC and CLOCK_SUMMARY.
# Writes, for each clock and corner, the mean, least and greatest arrival of a rising edge
# at the register clock pins (macros and hardened blocks left out), in ps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
estimate_parasitics -placement

set summary [open $::env(CLOCK_SUMMARY) w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    foreach {name value} [list mean $mean min $low max $high skew [expr {$high - $low}]] {
      puts $summary [format "%s_%s_%s_ps %.1f" $clock $corner $name $value]
    }
    puts $summary [format "%s_%s_registers %d" $clock $corner [llength $values]]
  }
}
close $summary
puts "Clock arrivals: $::env(CLOCK_SUMMARY)"
