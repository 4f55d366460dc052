source flow/slice/corners.tcl
set out $::env(OUT)

# the router draws the nets without wires and keeps the others
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out.drc.rpt -verbose 1
check_antennas -report_file $out.antennas.txt
global_connect

write_db $out.odb
write_def $out.def

flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max > $out.wns.txt
report_tns >> $out.wns.txt
report_checks -path_delay min -scenes fast -format slack_only >> $out.wns.txt
report_checks -path_delay min -scenes slow -format slack_only >> $out.wns.txt
