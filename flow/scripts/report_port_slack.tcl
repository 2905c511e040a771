# Worst setup and hold slack at every fabric read data port and at both responses
#
# Reads a database with its extraction in functional mode and writes one line per corner,
# check and port: CORNER max|min PORT SLACK_PS, or "none" where no path ends at the port
# (ahb_hresp of release 1.0, held constant). make eco-ports compares the released top
# with the ECO's on the flow's extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORTS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORTS_SPEF)
set ports [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
if {[llength $ports] != 34} {
  error "ports: [llength $ports] ports match, not 34"
}
set out [open $::env(PORTS_OUT) w]
foreach corner $::env(CORNERS) {
  foreach port_obj $ports {
    set port [get_full_name $port_obj]
    foreach kind {max min} {
      sta::redirect_string_begin
      report_checks -to $port_obj -path_delay $kind -corner $corner -format end -digits 3
      set text [sta::redirect_string_end]
      set slack none
      foreach line [split $text "\n"] {
        if {[string first "$port " [string trim $line]] == 0} {
          if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            error "ports: cannot read the slack of $port in: $line"
          }
        }
      }
      puts $out "$corner $kind $port $slack"
    }
  }
}
close $out
puts "ports: [llength $ports] ports at [llength $::env(CORNERS)] corners in $::env(PORTS_OUT)"
