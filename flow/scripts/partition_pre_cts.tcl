# Partition clock tree, before the tree

# Estimate clock wires on M5, where the tree is routed, and not at the platform's default,
# which overstates their resistance more than twofold.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net, so that the tree is built for the registers
# alone. partition_post_cts.tcl gives each macro its own buffer one level above the leaves.
global macro_clock_nets
set macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 940 "[$inst getName]/$pin has no clock net."
    }
    dict set macro_clock_nets [$inst getName] $pin [$net getName]
    $iterm disconnect
  }
}
puts "Clock tree: [dict size $macro_clock_nets] macros taken off the register tree"
