# cells and places before an edit, to find what it changed
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# nets of cells that are new, resized or moved since a snapshot
proc eco_changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# only the named cells may move: every other placed cell is locked while the rows are legalized
proc eco_legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of the touched nets go, so that the router draws them again
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# fill within reach of the named cells goes, so that they find sites there; the rest of the fill stays as it is
proc eco_clear_fill {names reach} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $reach]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
