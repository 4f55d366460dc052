# Port delays count from the register that at_mean_arrival picks as the constraints are read. A stage reads
# them before its wires are estimated or extracted, so the pick rests on clock arrivals without wire delay;
# on the released top it arrived 11 ps before the register that sign-off picks on extracted wires. With
# PORT_REFERENCE=tree a stage reads the constraints again once its tree and wires are in place, so that its
# repairs see the port slack that sign-off sees.
proc read_port_reference {} {
  if {[info exists ::env(PORT_REFERENCE)] && $::env(PORT_REFERENCE) eq "tree"} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    puts "port delays read again on the propagated tree"
  }
}
