# scan chains again, in clock-tree order. Stitched by location, neighbouring flops hang on different
# clock gates whose branches part three to five levels up, and the derates on those branches put about
# 18 ps of skew on a hop that has only the flop's own delay. Walked depth first, a chain leaves a leaf
# only where the leaf runs out.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]

proc clock_parent {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[string match ICG* $master] || [string match SDFH* $master] ? "CLK" : "A"}]
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return port:[[lindex [$net getBTerms] 0] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc fit_for_end {inst tail} {
  if {$tail && [string match *stage_first* [$inst getName]]} {
    return 0
  }
  set parent [clock_parent $inst]
  expr {[string match port:* $parent] || ![string match useful_skew* [$parent getName]]}
}

# tree above every scan flop, and the centre of the flops below each node
set paths {}
set children {}
set points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set path [list $inst]
  while {![string match port:* [lindex $path 0]]} {
    set parent [clock_parent [lindex $path 0]]
    dict set children $parent [lindex $path 0] 1
    set path [linsert $path 0 $parent]
  }
  dict set paths $inst $path
  foreach node $path {
    dict lappend points $node [$inst getLocation]
  }
}
set centre {}
dict for {node locations} $points {
  set x 0
  set y 0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  dict set centre $node [list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]]
}

# depth first, a node's children nearest first from where the chain stands
proc visit {node} {
  upvar #0 children children centre centre flops flops cursor cursor
  if {![dict exists $children $node]} {
    lappend flops $node
    set cursor [dict get $centre $node]
    return
  }
  set left [dict keys [dict get $children $node]]
  while {[llength $left]} {
    set best 0
    set nearest ""
    set index 0
    foreach kid $left {
      lassign [dict get $centre $kid] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    set kid [lindex $left $best]
    set left [lreplace $left $best $best]
    visit $kid
  }
}
set flops {}
set cursor [list [expr {[[$block getDieArea] dx] / 2}] 0]
foreach root [lsort -unique [lmap path [dict values $paths] { lindex $path 0 }]] {
  visit $root
}
# chains of this level: the scan_in ports that reach one of its scan flops
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend chains $index
        set nets {}
        break
      }
    }
  }
}
set chains [lsort -integer $chains]
set length [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
if {$length > 500} {
  error "scan: chains of $length flops exceed 500"
}

# old links go, and the buffers that served only them
set stale {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [is_buffer [$driver getInst]]} {
      lappend stale [$driver getInst]
    }
  }
  $iterm disconnect
}

# each chain starts at its scan_in port and ends in a new buffer towards its scan_out port, behind the
# pin buffers that placement keeps (kept themselves, or on a net kept from repairs). The old end buffer
# can't follow the chain: repair has since hung logic of the old last flop on it.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set far [expr {30 * $micron}]
set long_hops {}
foreach chain $chains {
  set members [lrange $flops 0 $length-1]
  set flops [lrange $flops $length end]
  # The chain's first and last flops are port registers, so neither may be clocked late by a useful-skew
  # buffer, and the chain does not end on a synchroniser's first stage. An end flop unfit for its place
  # trades places with the nearest fit flop of its chain.
  set count [llength $members]
  foreach {end step tail} [list 0 1 0 [expr {$count - 1}] -1 1] {
    for {set index $end} {$index >= 0 && $index < $count} {incr index $step} {
      if {[fit_for_end [lindex $members $index] $tail]} break
    }
    if {$index != $end && $index >= 0 && $index < $count} {
      set unfit [lindex $members $end]
      lset members $end [lindex $members $index]
      lset members $index $unfit
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [lmap iterm [$previous getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {![is_buffer $load] || !([$previous isDoNotTouch] || [$load isDoNotTouch])} break
    set previous [[$load findITerm Y] getNet]
  }
  set launch ""
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$launch ne ""} {
      lassign [$launch getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $far} {
        lappend long_hops [list $inst $x0 $y0]
      }
    }
    set launch $inst
  }

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set kept ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    if {!([$net isDoNotTouch] || [[$driver getInst] isDoNotTouch])} break
    set kept [$driver getInst]
    set net [[$kept findITerm A] getNet]
  }
  if {$driver ne "" && [$driver getInst] eq $launch} continue

  # logic that repair hung on the old end keeps its driver on a net of its own
  set others [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $kept ? $iterm : [continue]}
  }]
  if {$driver ne ""} {
    $driver disconnect
    if {[llength $others]} {
      set split [odb::dbNet_create $block "scan_tail_split_$chain"]
      $driver connect $split
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $split
      }
    } elseif {[is_buffer [$driver getInst]]} {
      lappend stale [$driver getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_tail_buffer_$chain"]
  [$buffer findITerm A] connect [[$launch findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$launch getLocation]
  $buffer setPlacementStatus PLACED
}

set removed {}
set stale [lsort -unique $stale]
while {[llength $stale]} {
  set stale [lassign $stale buffer]
  if {[dict exists $removed $buffer] || [$buffer isDoNotTouch]} continue
  set output [[$buffer findITerm Y] getNet]
  if {$output ne "NULL" && [$output isDoNotTouch]} continue
  if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
  set input [[$buffer findITerm A] getNet]
  dict set removed $buffer 1
  odb::dbInst_destroy $buffer
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      lappend stale [$iterm getInst]
    }
  }
}

# a hop to a far leaf gets a buffer beside its launching flop, so that the long wire does not load
# the flop's own logic
foreach hop $long_hops {
  lassign $hop inst x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$inst getName]/SI] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name scan_hop_buffer -net_name scan_hop_net
}
puts "scan: [llength $chains] chains of up to $length flops in clock-tree order, [llength $long_hops] hops over 30 um\
  buffered, [dict size $removed] buffers without loads removed"

# the scan ports' nets are long again
estimate_parasitics -placement
repair_design
