source flow/slice/corners.tcl
source eco/common.tcl
set out $::env(OUT)
set block [ord::get_db_block]
set fill {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# logic edits on the frozen routed slice, with the global routes following them
set before [eco_snapshot]
global_route -start_incremental
source $::env(PATCH)

# only the new cells take sites, from the fill around their first places; every other cell keeps its place
set movable {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
puts "eco: [eco_clear_fill [dict keys $movable] 3.0] fill cells cleared"
eco_legalize $movable
filler_placement $fill
global_connect
check_placement -verbose

# touched nets lose their wires and get new global routes
set nets [lsort -unique [concat $eco_touched [eco_changed_nets $before]]]
puts "eco: [dict size $movable] cells placed, [eco_unroute $nets] nets to route again"
global_route -end_incremental -congestion_report_file $out.congestion.rpt

set list [open $out.cells w]
puts $list [join [dict keys $movable] "\n"]
close $list
set list [open $out.nets w]
puts $list [join $nets "\n"]
close $list
write_db $out.odb
write_def $out.def
