source flow/common/load.tcl
read_db $::env(IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]

# the register files leave the tree while it is built, or they get a macro tree of their own and clock far off the flops
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# tree on m5 wires with rvt buffers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30

# each register file hangs on the leaf net of its nearest flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max > $::env(OUT).wns.txt
report_tns >> $::env(OUT).wns.txt
report_worst_slack -min >> $::env(OUT).wns.txt
report_design_area >> $::env(OUT).wns.txt
report_clock_skew >> $::env(OUT).wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(OUT).paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT).hold.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
