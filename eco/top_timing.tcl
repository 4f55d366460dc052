source $::env(PNR_HOOKS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# the slices' own views at both corners, as sign-off reads them; the layout read the budget view at ss
define_corners ss ff
foreach lib $::env(LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(IN).odb

# scan_en held by the mode's case analysis, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# m8 and m9 have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules

set out $::env(OUT)
report_worst_slack -max > $out.txt
report_tns >> $out.txt
report_worst_slack -min >> $out.txt
report_tns -min >> $out.txt
report_checks -path_delay max -scenes ss -format end >> $out.txt
report_checks -path_delay min -scenes ss -format end >> $out.txt
report_checks -path_delay min -scenes ff -format end >> $out.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded > $out.paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $out.hold.txt
report_checks -path_delay min -scenes ss -group_path_count 10 -format full_clock_expanded >> $out.hold.txt

# paths into and out of the slices, where their views enter
set slice_inputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"]
set report [open $out.slices.txt w]
foreach {side pins} [list -to $slice_inputs -through $slice_outputs] {
  foreach {check scene} {max ss min ss min ff} {
    set path [lindex [find_timing_paths $side $pins -path_delay $check -scenes $scene -sort_by_slack] 0]
    set direction [expr {$side eq "-to" ? "into" : "out_of"}]
    puts $report [format "%s %s %s %.2f %s %s" $direction $check $scene [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
