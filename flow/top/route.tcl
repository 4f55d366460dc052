set ::clock_tree_built 1
source flow/top/corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route on m2 to m7; m7 runs north to south only, so over the slices it carries the south pins' nets
set_global_routing_layer_adjustment M2-M7 0.10
global_route -guide_file $::env(OUT).guide -congestion_report_file $::env(OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/common/port_reference.tcl
read_port_reference

# spine crossings that global routes leave short of twice the setup margin go to the upper layers (grade)
if {[info exists ::env(CROSSING_LAYERS)] && $::env(CROSSING_LAYERS) ne ""} {
  source flow/top/crossings.tcl
  promote_crossings 300 [expr {2 * $::env(SETUP_MARGIN)}] $::env(CROSSING_LAYERS)
  global_route -guide_file $::env(OUT).guide -congestion_report_file $::env(OUT).congestion.rpt -verbose
  estimate_parasitics -global_routing
}

# repair on global routes
flow_close_reachable
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

# every port keeps a buffer of its own next to it; the repairs took some away and left ports on logic.
# The new buffers are kept from later repairs.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_name $port] in {core_clk cfg_clk}} continue
  set logic [lsearch -all -inline -not [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    get_property [get_cells -of_objects $pin] ref_name }] BUF*]
  if {[llength $logic]} {
    lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] \
      -buffer_name port_buffer -net_name port_net]
  }
}
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] && ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] \
      -buffer_name port_buffer -net_name port_net]
  }
}
puts "port buffers added: [llength $port_buffers]"
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}

# the electrical repair above buffers a net, then the new buffer's own net, and so on, up to five buffers
# within 3 um on one output chain, each too weak to meet the sharper edges that it sets for a net near the
# slices. Each such stack on a chain to an output port becomes its first buffer, sized as the strongest.
source flow/top/port_chains.tcl
lassign [unstack_output_chains $block [ord::microns_to_dbu 5.0]] removed stacks
puts "stacked buffers after the repairs on global routes: $removed in $stacks stacks, removed"

# the chains are held from here on, so the repairs on extracted wires may size their buffers but add none
set chain_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach inst [output_chain $bterm] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend chain_nets [$net getName]
    }
  }
}
puts "output chain nets held: [llength $chain_nets]"
if {[llength $chain_nets]} {
  set_dont_touch [get_nets $chain_nets]
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_route -guide_file $::env(OUT).guide -congestion_report_file $::env(OUT).congestion.rpt -verbose
estimate_parasitics -global_routing

set report $::env(OUT).report.txt
puts "global route"
report_worst_slack -max > $report.global
report_tns >> $report.global
report_worst_slack -min >> $report.global
report_checks -path_delay min -scenes ff -format end >> $report.global

# the kit has no antenna rules, so this only confirms that nothing is flagged
check_antennas -report_file $::env(OUT).antenna.txt

flow_detailed_route $::env(ROUTE_SECONDS) -output_drc $::env(OUT).drc.rpt -verbose 1

# repair on extracted wires; the crossings between the two clock trees lose some 100 ps to derates
# and uncertainty, which the estimates of global routes undercount
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
flow_repair_routed [expr {$::env(HOLD_MARGIN) / 2.0}] $rules $::env(ROUTE_SECONDS) $::env(SETUP_MARGIN)

# fillers after routing; the decaps and fillers hold no metal beside the rails
filler_placement {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_R
  FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
flow_check_routes $::env(OUT).drc_final.rpt

# the database is written before extraction, which drops the router's patches
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# timing on extracted wires; m8 and m9 have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
flow_extract $rules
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
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded > $::env(OUT).paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $::env(OUT).hold.txt
