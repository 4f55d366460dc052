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

# Hold buffers on paths short of setup, where SETUP_ECO gives its margins. A path that no earlier one has
# touched gives up its hold buffers, from the endpoint back, while the endpoint is short of the margin and
# every path through the buffers given up keeps the hold margin without their delay at SS, which bounds
# their delay at FF. Their nets are routed again with the others below.
set loose {}
if {[info exists ::env(SETUP_ECO)] && $::env(SETUP_ECO) ne ""} {
  set margin [lindex $::env(SETUP_ECO) 0]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    set startpoint [get_property $path_end startpoint]
    set need [expr {$margin - [get_property $path_end slack]}]
    set buffers {}
    foreach pin [[$path_end path] pins] {
      if {$pin eq $startpoint} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $inst]]} {
        lappend buffers $inst
      }
    }
    set taken 0
    foreach inst $buffers {
      if {[lsearch -exact $loose [get_full_name $inst]] >= 0} {
        set taken 1
      }
    }
    if {$taken} continue
    set room 1e9
    set removed 0.0
    foreach inst $buffers {
      if {$need <= 0} break
      set input [get_pins -of_objects $inst -filter "direction == input"]
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      set next_room [expr {min($room, [worst_pin_slack $inst slack_min] - $::env(HOLD_MARGIN))}]
      if {$removed + $delay > $next_room} continue
      set room $next_room
      set removed [expr {$removed + $delay}]
      set need [expr {$need - $delay}]
      lappend loose [get_full_name $inst]
    }
  }
  puts "hold buffers given up on paths short of setup: [llength $loose]"
  set stacked [concat $stacked $loose]
}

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

# Setup ECO, where SETUP_ECO gives its margins. Cells on the paths of endpoints below the margin take the next
# faster threshold, whose outline and pins are the same, so no wire changes. A swap stays only where its
# endpoint gains and every pin of the cell keeps the hold margin. Output ports take a wider margin, because
# flat timing refers their delays to the mean-arrival register of the whole block, which lies inside a slice
# and arrives earlier than the top's own pick: scan_out[29] of the grade had +40.9 ps here and -3.5 ps flat.
if {[info exists ::env(SETUP_ECO)] && $::env(SETUP_ECO) ne ""} {
  lassign $::env(SETUP_ECO) margin port_margin
  flow_extract $rules
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $port_margin -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    set aim [expr {[get_property $endpoint is_port] ? $port_margin : $margin}]
    if {[get_property $path_end slack] >= $aim} continue
    set cells {}
    # the pins run from the endpoint back to the launch; the clock tree behind the startpoint stays as it is
    foreach pin [[$path_end path] pins] {
      if {$pin eq $startpoint} break
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[string match {*SDF*} [get_property $inst ref_name]] || [string match {ICG*} [get_property $inst ref_name]]} continue
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend candidates [list $endpoint $aim $cells]
  }
  set faster [dict create _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL]
  set eco_swaps 0
  foreach candidate $candidates {
    lassign $candidate endpoint aim cells
    foreach inst $cells {
      if {[get_property $endpoint slack_max] >= $aim} break
      if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      set old [get_property $inst ref_name]
      if {![regexp {^(.*)(_ASAP7_75t_S?L|_ASAP7_75t_R)$} $old -> base flavor] || ![dict exists $faster $flavor]} continue
      set master $base[dict get $faster $flavor]
      if {[llength [get_lib_cells -quiet */$master]] == 0} continue
      set before [get_property $endpoint slack_max]
      replace_cell $inst $master
      if {[get_property $endpoint slack_max] > $before && [worst_pin_slack $inst slack_min] >= $::env(HOLD_MARGIN)} {
        incr eco_swaps
      } else {
        replace_cell $inst $old
      }
    }
  }
  puts "setup ECO: [llength $candidates] endpoints below their margin, $eco_swaps cells taken to a faster threshold"
  foreach candidate $candidates {
    lassign $candidate endpoint aim cells
    puts [format "  %-70s %7.2f ps (aim %s)" [get_full_name $endpoint] [get_property $endpoint slack_max] $aim]
  }
}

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
