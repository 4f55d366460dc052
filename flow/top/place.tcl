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

  set occupancy [list "u_reset.slice_rst_n\\\[$index\\\]" "u_reset.slice_reset_stage\\\[$index\\\]" \
    "gen_station\\\[$index\\\]."]
  foreach part {gen_port report cooldown} {
    lappend occupancy "u_occupancy.gen_lane\\\[$index\\\].$part"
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

# port registers in the caps and the spine centre, one region an edge. Each register stays within the reach
# that the port budgets give its interface (TOP_PORT_REACH, um), counted along x and y from its port. A region
# is as deep as its cap, or as the tightest reach less the span of its pins along the edge, whichever is less.
# Placed freely, the dequeue request registers sat beside the far slices' stations, up to 460 um from their
# ports. The response buffers' output registers and pointers keep to the east cap as before, since the port
# ready reaches their clock gates late; their entries and write pointer stay free.
source flow/top/port_chains.tcl
set reach_of [dict create {*}$::env(PORT_REACH)]
set die [$block getDieArea]
set west [$die xMax]
set east 0
foreach slice [get_cells -filter "ref_name == qm_slice"] {
  set outline [[$block findInst [get_full_name $slice]] getBBox]
  set west [expr {min($west, [$outline xMin])}]
  set east [expr {max($east, [$outline xMax])}]
}
set edges [dict create]
set cap_blockages {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set reach ""
  dict for {prefix distance} $reach_of {
    if {[string first $prefix $name] == 0} {
      set reach [expr {round($distance * $micron)}]
    }
  }
  if {$reach eq ""} continue
  set registers [port_registers $bterm]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $halo} {
    set edge west
  } elseif {$x >= [$die xMax] - $halo} {
    set edge east
  } else {
    set edge south
  }
  dict lappend edges $edge [list $x $y $reach $registers]
}

# an edge whose pins span too much of its reach for one region 10 um deep is split along the edge, each
# region over a run of pins in order; the first keeps the edge's name
set min_depth [expr {round(10 * $micron)}]
set regions {}
dict for {edge ports} $edges {
  if {$edge eq "south"} {
    lappend regions ports_$edge $edge $ports
    continue
  }
  set reach [tcl::mathfunc::min {*}[lmap port $ports { lindex $port 2 }]]
  set run {}
  set region_name ports_$edge
  set count 0
  foreach port [lsort -integer -index 1 $ports] {
    if {[llength $run] && [lindex $port 1] - [lindex $run 0 1] > $reach - $min_depth} {
      lappend regions $region_name $edge $run
      incr count
      set region_name ports_${edge}_$count
      set run {}
    }
    lappend run $port
  }
  lappend regions $region_name $edge $run
}

set spine_low [expr {round([lindex $::spine_box 1] * $micron)}]
set spine_high [expr {round([lindex $::spine_box 3] * $micron)}]
set band [expr {round((10.5 + $::slice_halo) * $micron)}]
set cap_spans [dict create]
foreach {region_name edge ports} $regions {
  set xs [lmap port $ports { lindex $port 0 }]
  set ys [lmap port $ports { lindex $port 1 }]
  set reach [tcl::mathfunc::min {*}[lmap port $ports { lindex $port 2 }]]
  set registers [concat {*}[lmap port $ports { lindex $port 3 }]]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  switch $edge {
    west {
      set box [list [$die xMin] $low [expr {min($west - $halo, [$die xMin] + $reach - ($high - $low))}] $high]
    }
    east {
      set box [list [expr {max($east + $halo, [$die xMax] - $reach + ($high - $low))}] $low [$die xMax] $high]
    }
    south {
      # the spine centre between the bands, above the pins, sized for its registers at about 30%
      set area 0
      foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
      set right [expr {max($right, $left + 10 * $micron)}]
      set height [expr {min($spine_high - $spine_low - 2 * $band, round($area / 0.3 / ($right - $left)))}]
      set middle [expr {($spine_low + $spine_high) / 2}]
      set box [list $left [expr {$middle - $height / 2}] $right [expr {$middle + $height / 2}]]
    }
  }

  # the far corner of the region from each pin must lie within the reach
  lassign $box x0 y0 x1 y1
  foreach port $ports {
    lassign $port x y distance
    set farthest [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    if {$farthest > $distance} {
      error "region $edge: [expr {$farthest / double($micron)}] um from a port whose reach is [expr {$distance / double($micron)}] um"
    }
  }

  # the cap above and below the region is kept empty. Other cells, pushed out of the region, went there,
  # up to 100 um from the spine, and the occupancy sums missed setup by 64 ps
  if {$edge eq "west"} {
    set cap [list [$die xMin] [expr {$west - $halo}]]
  } elseif {$edge eq "east"} {
    set cap [list [expr {$east + $halo}] [$die xMax]]
  }
  if {$edge ne "south"} {
    dict lappend cap_spans $edge [list {*}$cap $y0 $y1]
  }

  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $region_name]
  set members 0
  foreach inst [lsort -unique $registers] {
    if {[$inst getGroup] ne "NULL"} {
      error "[$inst getName] is a port register and already in region [[$inst getGroup] getName]"
    }
    $group addInst $inst
    incr members
  }
  if {$edge eq "east"} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first "u_dequeue_router.gen_lane" $name] == 0 && [string first "u_response_buffer." $name] > 0
          && [string first ".gen_entry" $name] < 0 && [string first ".write_pointer" $name] < 0
          && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "region $region_name: [llength [lsort -unique $registers]] port registers, $members cells, box [lmap value $box { expr {$value / double($micron)} }] um"
}
dict for {edge spans} $cap_spans {
  set bottom [$die yMin]
  foreach span [lsort -integer -index 2 $spans] {
    lassign $span cap_left cap_right y0 y1
    lappend cap_blockages [odb::dbBlockage_create $block $cap_left $bottom $cap_right $y0]
    set bottom $y1
  }
  lappend cap_blockages [odb::dbBlockage_create $block $cap_left $bottom $cap_right [$die yMax]]
}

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

# the caps' taps and end caps lie under the blockages, which the placement check refuses, so they go once
# every cell has its place
foreach blockage $cap_blockages {
  odb::dbBlockage_destroy $blockage
}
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
