set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# buffers stacked back to back on the chains that drive output ports. The route stage takes off those of the
# repairs on global routes; this stage finds those that the repairs after detailed routing add, and removes
# them with their nets routed again. On each chain the first buffer is kept, and every later one goes that
# stands within 5 um of the last one kept and is not held. Hold buffers are delay and stay.
source flow/top/port_chains.tcl
set stacks [stacked_buffers $block [ord::microns_to_dbu 5.0]]
set stacked [concat {*}[dict values $stacks]]
puts "stacked buffers: [llength $stacked] in [dict size $stacks] stacks on output port chains"

# the nets around the removed buffers lose their wires and get new global routes
set touched {}
foreach name $stacked {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
global_route -start_incremental
if {[llength $stacked]} {
  remove_buffers [get_cells $stacked]
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "nets to route again: $unrouted"
global_route -end_incremental -congestion_report_file $out.congestion.rpt

set list [open $out.removed w]
puts $list [join $stacked "\n"]
close $list

flow_detailed_route $::env(ROUTE_SECONDS) -output_drc $out.drc.rpt -verbose 1

# the freed sites take fill again
filler_placement {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_R
  FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
flow_check_routes $out.drc_final.rpt

write_db $out.odb
write_def $out.def
write_verilog $out.v

# timing on extracted wires; m8 and m9 have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
flow_extract $rules
set report $out.report.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes ss -format end >> $report
report_checks -path_delay min -scenes ss -format end >> $report
report_checks -path_delay min -scenes ff -format end >> $report
report_design_area >> $report
report_clock_skew -scenes ss >> $report
report_clock_skew -scenes ff >> $report
report_clock_latency -scenes ss -include_internal_latency >> $report
report_clock_latency -scenes ff -include_internal_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded > $out.paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $out.hold.txt
