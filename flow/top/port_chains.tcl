# port registers and port buffer chains, found on the netlist

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc is_register {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}

# registers that take an input port or drive an output port through buffers and inverters only
proc port_registers {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[passes_through $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    return $found
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {![passes_through $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# buffers between an output port and the cell or slice pin that drives it, first one first, up to a net
# with other loads
proc output_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 2} {
      return $chain
    }
  }
  return $chain
}

# a buffer that is held, or drives a held wire such as a south pin's
proc is_held {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {[$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])}]
}

# buffers that stand within reach of the last one kept on an output chain, first one first. The first buffer
# of a chain is kept, and so is every held one.
proc stacked_buffers {block reach} {
  set stacks {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set chain [lsearch -all -inline -not -glob [lmap inst [output_chain $bterm] { $inst getName }] hold*]
    if {[llength $chain] < 2} continue
    set kept [$block findInst [lindex $chain 0]]
    foreach name [lrange $chain 1 end] {
      set inst [$block findInst $name]
      lassign [$kept getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      if {[is_held $inst] || abs($x1 - $x0) + abs($y1 - $y0) > $reach} {
        set kept $inst
      } else {
        dict lappend stacks [$kept getName] $name
      }
    }
  }
  return $stacks
}

# each stack becomes its first buffer, sized as the strongest of the stack
proc unstack_output_chains {block reach} {
  set stacks [stacked_buffers $block $reach]
  set removed {}
  dict for {kept names} $stacks {
    set strongest [$block findInst $kept]
    foreach name $names {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getWidth] > [[$strongest getMaster] getWidth]} {
        set strongest $inst
      }
      lappend removed $name
    }
    if {[$strongest getName] ne $kept} {
      replace_cell [get_cells $kept] [[$strongest getMaster] getName]
    }
  }
  if {[llength $removed]} {
    remove_buffers [get_cells $removed]
  }
  return [list [llength $removed] [dict size $stacks]]
}
