source flow/common/load.tcl
read_db $::env(IN).odb
source $::env(SIZES)
source flow/common/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# timing-driven placement; the slice pins hold every unit of the spine near its slice
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# electrical and setup repair with ideal clocks
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# repair buffers that landed over a slice were moved into the spine, so repair once more from legal places
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing and area
set report $::env(OUT).report.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(OUT).paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(OUT).hold.txt

# nets across the spine centre
set block [ord::get_db_block]
set middle [expr {[[$block getDieArea] dx] / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set x [lindex [[$iterm getInst] getLocation] 0] }
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    set x [[$bterm getBBox] xMin]
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  if {$west && $east} { incr crossing }
}
set channel [open $report a]
puts $channel "nets across the spine centre: $crossing"
close $channel

# congestion of the placed design
global_route -congestion_report_file $::env(OUT).congestion.rpt -allow_congestion -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
