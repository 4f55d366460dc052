source flow/common/load.tcl
read_db $::env(IN).odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# one corner a session, and no driving cell, so the top's own drivers are not counted twice
set ::views_without_drivers 1
set ::flow_scan_free 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# extracted wires once routed; the kit has one set of rules, so each corner's file differs only by its session
if {[info exists ::env(SPEF)]} {
  flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name qm_slice_$::env(VIEW) -cell_name qm_slice $::env(OUT)
