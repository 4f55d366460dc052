source flow/common/load.tcl
read_db $::env(IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]

# the register files leave the tree while it is built, or they get a macro tree of their own and clock far off the flops
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# tree on m5 wires with rvt buffers
set_wire_rc -clock -layer M5
flow_clock_tree 30 -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_size 40

# each register file gets its own buffer beside its clock pins, which load 25 fF each; it is fed from the net
# above the leaf of its nearest flop, so that the read data, 240 ps after the clock, launches no later than the flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach macro $macros {
  set clock_pin [$macro findITerm rclk]
  lassign [$clock_pin getAvgXY] found x y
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
  set name [lindex [split [$macro getName] .] 0]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set leaf [[$best findITerm CLK] getNet]
  set feed $leaf
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/port_reference.tcl
read_port_reference

# the leaves that took a register file are buffered and evened out again
repair_clock_nets
estimate_parasitics -placement
flow_balance_clock_tree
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
