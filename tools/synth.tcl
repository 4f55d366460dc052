set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set report $::env(SYNTH_REPORT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# only flops with a scan twin, no inferred clock gates
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the rtl, so the register checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list

set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a late derate above the layout's leaves room for the wires of a long spine
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
  set_timing_derate -late $::env(SYNTH_LATE_DERATE)
}

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_self_check

write_netlist $out
report_cell_usage -flat > $report
report_estimate -path_count 20 > [file rootname $report].paths.txt
