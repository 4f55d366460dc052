source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, so its rising edges
# coincide with every second core_clk rising edge and both are timed together
create_clock -name cfg_clk -period 1666 -waveform {0 833} [get_ports cfg_clk]

# scan shift is off in functional operation; the layout flow leaves scan_en free
# so that shift paths get hold repair
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/qm_top_interfaces.sdc

# with scan_en free in the layout flow, its setup is held to the 10 ns shift clock,
# since the tester changes it only between shift and capture
if {[info exists ::flow_scan_free]} {
  set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold -end 10 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks cfg_clk]
  set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}
