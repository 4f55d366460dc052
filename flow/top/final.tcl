set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# timing on extracted wires; m8 and m9 have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
flow_extract $rules
source flow/common/port_reference.tcl
read_port_reference

# Power recovery on the extracted wires. The repairs size cells up and to faster thresholds, and never back.
# Registers that they made larger take the smallest size again, and cells of the low and super-low thresholds
# take the regular one, whose internal energy is about a sixth lower, wherever every pin of the cell then keeps
# twice the setup margin and half the hold margin (the repairs' own after routing). Twice the margin, since flat
# timing, with the slices' netlists, times gates whose inputs switch together later than this layout does: by
# 16.7 ps on an occupancy counter path when the registers went down to the margin alone (run T41c).
# A threshold swap keeps the cell's outline and pins, so only the smaller registers' nets are routed again.
proc worst_pin_slack {inst which} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $which]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc try_master {inst master setup hold} {
  set old [get_property $inst ref_name]
  if {[worst_pin_slack $inst slack_max] < $setup} {
    return 0
  }
  replace_cell $inst $master
  if {[worst_pin_slack $inst slack_max] >= $setup && [worst_pin_slack $inst slack_min] >= $hold} {
    return 1
  }
  replace_cell $inst $old
  return 0
}
set setup_floor [expr {2.0 * $::env(SETUP_MARGIN)}]
set hold_floor [expr {$::env(HOLD_MARGIN) / 2.0}]
set downsized {}
foreach inst [get_cells -filter "ref_name =~ SDFHx*_ASAP7_75t_R"] {
  if {[get_property $inst ref_name] ne "SDFHx1_ASAP7_75t_R"
      && [try_master $inst SDFHx1_ASAP7_75t_R $setup_floor $hold_floor]} {
    lappend downsized [get_full_name $inst]
  }
}
puts "registers taken to the smallest size: [llength $downsized]"
set swapped 0
set tried 0
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL || ref_name =~ *_ASAP7_75t_L"] {
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
  set master [regsub {_ASAP7_75t_S?L$} [get_property $inst ref_name] _ASAP7_75t_R]
  if {[llength [get_lib_cells -quiet */$master]] == 0} continue
  incr tried
  incr swapped [try_master $inst $master $setup_floor $hold_floor]
}
puts "cells taken to the regular threshold: $swapped of $tried"

# buffers stacked back to back on the chains that drive output ports. The route stage takes off those of the
# repairs on global routes; this stage finds those that the repairs after detailed routing add, and removes
# them with their nets routed again. On each chain the first buffer is kept, and every later one goes that
# stands within 5 um of the last one kept and is not held. Hold buffers are delay and stay.
source flow/top/port_chains.tcl
set stacks [stacked_buffers $block [ord::microns_to_dbu 5.0]]
set stacked [concat {*}[dict values $stacks]]
puts "stacked buffers: [llength $stacked] in [dict size $stacks] stacks on output port chains"

# the nets around the removed buffers and the smaller registers lose their wires and get new global routes
set touched {}
foreach name [concat $stacked $downsized] {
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

# timing on the extracted wires of the new routes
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
