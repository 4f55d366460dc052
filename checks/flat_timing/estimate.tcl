source flow/common/load.tcl
read_db $::env(IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# netlist and parasitics from the same database, so that every name of one is in the other
write_verilog $::env(OUT).v
estimate_parasitics -placement -spef_file $::env(OUT).spef
