source flow/common/load.tcl
read_verilog $::env(NETLIST)
link_design qm_slice
source flow/common/timing.tcl

# outline and macros from the floorplan script
source $::env(FLOORPLAN_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(MACRO_TCL)
source $::env(PIN_TCL)

# taps; the macros stand flush with the core edge so no short row is left without one
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/common/scan_swap.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
