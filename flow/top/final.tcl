set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# buffers stacked back to back on the slice outputs that run straight to a top output port (the functional
# scan outputs). Each repair round put its own buffer beside the last one, so up to five stand within 3 um
# and cost some 130 ps on a path that the budgets hold to 300 ps outside the slice. The first buffer after
# the slice pin drives the wire, the others go unless they stand farther than that from the last one kept.
set reach [ord::microns_to_dbu 5.0]

proc chain_to_slice {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "qm_slice"} {
      return $chain
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] > 2} {
      return {}
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set stacked {}
set chains 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set chain [chain_to_slice $bterm]
  if {[llength $chain] < 3} continue
  incr chains
  set kept [lindex $chain 0]
  foreach inst [lrange $chain 1 end] {
    lassign [$kept getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    if {[$inst isDoNotTouch] || abs($x1 - $x0) + abs($y1 - $y0) > $reach} {
      set kept $inst
    } else {
      lappend stacked [$inst getName]
    }
  }
}
puts "stacked buffers: [llength $stacked] on $chains slice-to-port chains"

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
