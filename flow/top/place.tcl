source flow/common/load.tcl
read_db $::env(IN).odb
source $::env(SIZES)
source flow/common/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# skid fifos, occupancy sums and dequeue stations beside their slices, each against the third of the
# slice edge that holds its pins. Left free, the placer pulled the east fifos 170 um west towards the
# enqueue broadcast and the stations to the east end. Each band is sized for its cells at about 60%,
# since the detailed placer keeps every other cell out of it.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set halo [expr {round($::slice_halo * $micron)}]
foreach slice [get_cells -filter "ref_name == qm_slice"] {
  set name [get_full_name $slice]
  regexp {(\d+)$} $name -> index
  set outline [[$block findInst $name] getBBox]
  set third [expr {[$outline getDX] / 3}]

  set occupancy [list "u_occupancy.gen_lane\\\[$index\\\].report" "gen_station\\\[$index\\\]." \
    "u_reset.slice_rst_n\\\[$index\\\]" "u_reset.slice_reset_stage\\\[$index\\\]"]
  for {set port [expr {4 * $index}]} {$port < 4 * $index + 4} {incr port} {
    lappend occupancy "u_occupancy.gen_port\\\[$port\\\]."
  }
  set bands [list \
    fifo 0 10.5 [list "gen_fifo\\\[$index\\\]."] \
    occupancy 1 8.0 $occupancy \
    station 2 4.0 [list "u_dequeue_router.gen_lane\\\[$index\\\].u_station."]]

  foreach {unit column depth prefixes} $bands {
    set left [expr {[$outline xMin] + $column * $third}]
    set right [expr {$left + $third}]
    set depth [expr {round($depth * $micron)}]
    if {[$outline yMin] > [[$block getDieArea] dy] / 2} {
      set top [expr {[$outline yMin] - $halo}]
      set bottom [expr {$top - $depth}]
    } else {
      set bottom [expr {[$outline yMax] + $halo}]
      set top [expr {$bottom + $depth}]
    }
    set region [odb::dbRegion_create $block ${unit}_$index]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region ${unit}_$index]
    set members 0
    foreach inst [$block getInsts] {
      foreach prefix $prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "region ${unit}_$index: $members cells"
  }
}

# output registers and pointers of the response buffers in the east cap beside their ports. Placed freely
# they settled halfway between the stations of the west slices and the east edge, so the port ready
# reached their clock gates late. The entries and the write pointer that enables their gates stay free,
# since neither depends on the ready.
set east 0
foreach slice [get_cells -filter "ref_name == qm_slice"] {
  set east [expr {max($east, [[[$block findInst [get_full_name $slice]] getBBox] xMax])}]
}
set die [$block getDieArea]
set region [odb::dbRegion_create $block response]
odb::dbBox_create $region [expr {$east + $halo}] [$die yMin] [expr {[$die xMax] - $halo}] [$die yMax]
set group [odb::dbGroup_create $region response]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "u_dequeue_router.gen_lane" $name] == 0 && [string first "u_response_buffer." $name] > 0
      && [string first ".gen_entry" $name] < 0 && [string first ".write_pointer" $name] < 0} {
    $group addInst $inst
    incr members
  }
}
puts "region response: $members cells"

# timing-driven placement, then scan chains by location. Stitched after a placement without timing,
# the chains held the spine-centre stations where that placement had left them, 150 um off their path.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/common/scan_stitch.tcl

# the south pins lie under the lower slices and channels, where no cell can stand, so repair buffers meant
# for them were legalized into the west cap and dragged their nets there. Each south pin but the clocks gets a
# buffer at the spine's south edge straight above it, strong enough for the 85 um of M7 over the slice below,
# and that wire is kept from repairs, which may still size the buffer.
set spine_low [expr {round(([lindex $::spine_box 1] + $::slice_halo + 0.5) * $micron)}]
set south_buffers {}
set south_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {core_clk cfg_clk}} continue
  set box [$bterm getBBox]
  if {[$box yMin] > 0} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_full_name [get_nets [$net getName]]] \
    -location [list [expr {double($x) / $micron}] [expr {double($spine_low) / $micron}]] \
    -buffer_name south_buffer -net_name south_net]
  lappend south_buffers $buffer
  lappend south_nets [get_nets -of_objects [get_ports $name]]
}
puts "south pin buffers: [llength $south_buffers]"
set_dont_touch $south_nets
estimate_parasitics -placement

# electrical and setup repair with ideal clocks
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# repair buffers that landed over a slice were moved into the spine, so repair once more from legal places
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing and area
set report $::env(OUT).report.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(OUT).paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(OUT).hold.txt

# nets across the spine centre
set block [ord::get_db_block]
set middle [expr {[[$block getDieArea] dx] / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set x [lindex [[$iterm getInst] getLocation] 0] }
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    set x [[$bterm getBBox] xMin]
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  if {$west && $east} { incr crossing }
}
set channel [open $report a]
puts $channel "nets across the spine centre: $crossing"
close $channel

# congestion of the placed design
global_route -congestion_report_file $::env(OUT).congestion.rpt -allow_congestion -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
