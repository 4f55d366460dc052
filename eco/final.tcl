source flow/slice/corners.tcl
set out $::env(OUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

check_placement -verbose
flow_check_routes $out.drc.rpt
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
