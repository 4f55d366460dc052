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
