# constraints and wire models for a stage that times the design
set ::flow_scan_free 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
