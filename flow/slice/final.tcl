source flow/slice/corners.tcl
set out $::env(OUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set fill {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# hold on extracted wires, at the fast corner; the estimate at global route misses port nets by about 10 ps
flow_extract $rules
source flow/common/port_reference.tcl
read_port_reference
report_checks -path_delay min -scenes fast -format slack_only > $out.before.txt
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

# hold buffers on long nets can break the slew limit; mend them on the extracted wires
repair_design -slew_margin 10
detailed_placement
filler_placement $fill
global_connect
global_route -end_incremental
check_placement -verbose

# route the new cells and the nets that moved
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out.drc.rpt -verbose 1

# A hold buffer whose net the router leaves in violation is taken out again where every pin of the net keeps
# the hold margin without it, and the joined net is routed anew. One such net of the 1.2 GHz grade climbed to
# M5 and back down into a register file pin beside the macro's supply pin, and no route of it closed.
proc violating_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}
set block [ord::get_db_block]
set taken {}
set violating [violating_nets $out.drc.rpt]
if {[llength $violating]} {
  flow_extract $rules
}
foreach name $violating {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match hold* [$driver getName]]} continue
  set buffer [$driver getName]
  set delay 0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $buffer/Y] arrival_min_$edge] - [get_property [get_pins $buffer/A] arrival_min_$edge])}]
  }
  set slack 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slack [expr {min($slack, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_min])}]
    }
  }
  puts "router violations on $name: hold buffer $buffer, hold slack [format %.1f $slack] ps with it, [format %.1f $delay] ps its delay"
  if {$slack - $delay >= $::env(HOLD_MARGIN)} {
    lappend taken $buffer
  }
}
if {[llength $taken]} {
  set inputs [lmap buffer $taken { [[[$block findInst $buffer] findITerm A] getNet] getName }]
  global_route -start_incremental
  remove_buffers {*}$taken
  foreach name $inputs {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out.drc.rpt -verbose 1
  puts "hold buffers taken out at router violations: [llength $taken]"
}
check_antennas -report_file $out.antennas.txt

write_db $out.odb
write_def $out.def
write_verilog $out.v

# reports on extracted wires
flow_extract $rules
report_worst_slack -max > $out.wns.txt
report_tns >> $out.wns.txt
report_checks -path_delay min -scenes fast -format slack_only >> $out.wns.txt
report_checks -path_delay min -scenes slow -format slack_only >> $out.wns.txt
report_design_area >> $out.wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.wns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $out.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $out.hold.txt
