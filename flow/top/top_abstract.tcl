source flow/common/load.tcl
read_db $::env(IN).odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# one corner a session, with the slices' views of that corner. The top's constraints give every input a
# driving cell, which the model would count into every arc on top of the chip's own drivers, so
# set_driving_cell does nothing while they are read.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the wires of the corner's hand-off SPEF
read_spef $::env(SPEF)

write_timing_model -library_name qm_top_$::env(VIEW) -cell_name qm_top $::env(OUT)
