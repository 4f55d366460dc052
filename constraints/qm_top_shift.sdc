source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

source constraints/qm_top_interfaces.sdc
