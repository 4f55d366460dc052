source $::env(PNR_HOOKS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# slow libraries for setup, fast ones for hold
define_corners ss ff
foreach lib $::env(LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(IN).odb

set ::flow_scan_free 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
