source flow/slice/corners.tcl
set out $::env(OUT)

# the open-tail register, found by name
set open_tail [get_cells {u_enqueue.e3_*}]
set open_tail_data [get_pins -of_objects $open_tail -filter "direction == input && name == D"]
set open_tail_outputs [get_pins -of_objects $open_tail -filter "direction == output"]

# cells of the loop: behind the register's data pins and ahead of its outputs
set ahead {}
foreach cell [get_fanout -from $open_tail_outputs -only_cells] {
  dict set ahead [get_full_name $cell] 1
}
set loop {}
set loop_cells {}
foreach cell [get_fanin -to $open_tail_data -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && [dict exists $ahead $name]} {
    lappend loop $name
    lappend loop_cells $cell
  }
}
set names [open $out.cells w]
puts $names [join [lsort -unique $loop] "\n"]
close $names

flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $out.txt w]
puts $report "open-tail registers [llength $open_tail]"

# the loop proper, launched and captured by the open-tail register
set paths [find_timing_paths -from $open_tail -to $open_tail_data -path_delay max -scenes slow \
  -group_path_count 1 -endpoint_path_count 1]
foreach path $paths {
  puts $report [format "loop %.2f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the whole merge cycle: paths through the loop's gates into the enqueue pipeline's registers, the compared
# packet and the queue flags that the merge decision updates included
set loop_pins {}
foreach cell $loop_cells {
  if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] == 0} {
    lappend loop_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set updates [get_pins {u_enqueue.*/D}]
set paths [find_timing_paths -through $loop_pins -to $updates -path_delay max -scenes slow -group_path_count 1 \
  -endpoint_path_count 1]
foreach path $paths {
  puts $report [format "cycle %.2f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set paths [find_timing_paths -through $loop_pins -to $updates -path_delay min -scenes fast -group_path_count 1 \
  -endpoint_path_count 1]
foreach path $paths {
  puts $report [format "hold %.2f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -through $loop_pins -to $updates -path_delay max -scenes slow -format full_clock_expanded > $out.path.txt

