source flow/common/load.tcl
read_verilog $::env(NETLIST)
link_design qm_top
source flow/common/timing.tcl

# outline, slices, channel blockages and pins
source $::env(PLAN)
source $::env(SIZES)

# taps; rows within the halo of a slice are cut, which empties the channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::channel_halo -halo_width_y $::slice_halo

source flow/common/scan_swap.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
