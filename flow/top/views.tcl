source flow/common/load.tcl
read_db $::env(IN).odb

# m8 and m9 have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# the kit has one set of extraction rules, so each corner's file differs only by its session
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
