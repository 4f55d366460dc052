source flow/common/load.tcl
read_db $::env(IN).odb

# the budgets count from the mean clock arrival at the slice's registers, so the top's budget view needs it.
# It is read with the constraints' driver on the clock port, as a tree buffer drives that pin at the top:
# from an ideal clock port it came out 31 ps short of the slice's registers in flat timing (224.9 against
# 256.7 ps at SS), and the top, balanced to it, clocked its own registers that much ahead of the slices'.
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
