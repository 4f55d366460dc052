source flow/slice/corners.tcl
set out $::env(OUT)

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out.drc.rpt -verbose 1
check_antennas -report_file $out.antennas.txt
global_connect

# the pin blockages served the router alone
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

write_db $out.odb
write_def $out.def
write_verilog $out.v

# timing on extracted wires
flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/common/port_reference.tcl
read_port_reference
report_worst_slack -max > $out.wns.txt
report_tns >> $out.wns.txt
report_checks -path_delay min -scenes fast -format slack_only >> $out.wns.txt
report_checks -path_delay min -scenes slow -format slack_only >> $out.wns.txt
report_design_area >> $out.wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.wns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $out.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $out.hold.txt
