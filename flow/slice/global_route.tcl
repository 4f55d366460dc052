source flow/slice/corners.tcl
set out $::env(OUT)
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# the register files' pins are 24 nm deep with their supply rails 24 nm further in, so a via dropped onto a pin
# lands too close to a rail; an m5 blockage over each pin column leads the wires in on m4 from the channel
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set reach [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm rclk] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $reach}] [$box yMin] [$box xMax] [$box yMax]
  }
}

# global route
global_route -congestion_report_file $out.congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/common/port_reference.tcl
read_port_reference
report_worst_slack -max > $out.wns.txt
report_checks -path_delay min -scenes fast -format slack_only >> $out.wns.txt

# electrical and timing repair on global routes, setup at the slow corner and hold at the fast one
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out.congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out.congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

# antennas on the global routes
if {[check_antennas] > 0} {
  repair_antennas
  check_placement -verbose
}

# fill the rows before the router, so that it sees the decap cells' m1; each threshold voltage gets its own fill,
# which keeps the implant layers of a row whole
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# reports at global route
report_worst_slack -max >> $out.wns.txt
report_tns >> $out.wns.txt
report_checks -path_delay min -scenes fast -format slack_only >> $out.wns.txt
report_checks -path_delay min -scenes slow -format slack_only >> $out.wns.txt
report_design_area >> $out.wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.wns.txt
report_checks -path_delay max -scenes slow -group_path_count 5 > $out.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out.paths.txt
write_db $out.odb
