# Spine crossings: a net from one cell to others far along the spine, through the buffers that placement gave
# it. Placement buffers such a net every 25 um at the resistance of M2 and M3, and the later repairs keep
# those buffers. A crossing that spans more than min_span um and keeps less than aim ps of setup loses its
# buffers and is held to the given layers, so that the repairs on global routes buffer it again on them.
proc crossing_tree {driver} {
  set buffers {}
  set sinks {}
  set nets [list [$driver getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc promote_crossings {min_span aim layers} {
  set block [ord::get_db_block]
  set micron [[$block getTech] getDbUnitsPerMicron]
  set promoted {}
  set removed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [$inst isBlock]} continue
    foreach driver [$inst getITerms] {
      if {![$driver isOutputSignal]} continue
      set net [$driver getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      lassign [crossing_tree $driver] buffers sinks
      if {![llength $buffers] || ![llength $sinks]} continue
      lassign [$driver getAvgXY] found x0 y0
      set xs [list $x0]
      set slack 1e9
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
      if {$span < $min_span || $slack >= $aim} continue
      lappend removed {*}$buffers
      lappend promoted [list $inst [[$driver getMTerm] getName]]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}[lsort -unique $removed]
  }
  foreach item $promoted {
    lassign $item inst pin
    set net [[$inst findITerm $pin] getNet]
    flow_route_layers $layers [get_nets [$net getName]]
  }
  puts "spine crossings held to $layers: [llength $promoted], [llength [lsort -unique $removed]] buffers taken out"
}
