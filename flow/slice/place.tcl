source flow/common/load.tcl
read_db $::env(IN).odb
source flow/common/timing.tcl
set density $::env(PLACE_DENSITY)
set_routing_layers -signal M2-M6 -clock M2-M6

# a first placement, only to give the scan flops their neighbours
global_placement -density $density -skip_io
source flow/common/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -density $density -timing_driven -routability_driven
estimate_parasitics -placement

# electrical and setup repair with ideal clocks; every input gets a buffer of its own, so that no port pin
# meets logic straight away
buffer_ports -inputs
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max > $::env(OUT).wns.txt
report_tns >> $::env(OUT).wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(OUT).paths.txt
report_design_area >> $::env(OUT).wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUT).wns.txt
global_route -congestion_report_file $::env(OUT).congestion.rpt -allow_congestion -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
