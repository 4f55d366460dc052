source flow/common/load.tcl
read_db $::env(IN).odb

# the budgets count from the mean clock arrival at the slice's registers, so the top's budget view needs it
set ::views_without_drivers 1
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set mean [mean_clock_arrival core_clk]
set out [open $::env(OUT) w]
puts $out "insertion_ps [format %.1f $mean]"
close $out
puts "mean clock arrival at the slice's registers: $mean ps"
