source flow/slice/corners.tcl
source eco/common.tcl
set out $::env(OUT)
set block [ord::get_db_block]
set fill {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# the cells open to repair on the worst path through the new cells take their best size and threshold voltage,
# one cell at a time, until the path keeps the margin or no size gains; the stock repair weighs area against
# slack and leaves a met path alone
proc size_through {through open margin} {
  set changed {}
  for {set round 0} {$round < 10} {incr round} {
    set slack [get_property [find_timing_paths -through $through -path_delay max -scenes slow] slack]
    if {$slack >= $margin} {
      break
    }
    set gained 0
    foreach point [get_property [find_timing_paths -through $through -path_delay max -scenes slow] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![dict exists $open $name] || ![regexp {^([A-Z0-9]+?)x[0-9]+f?_ASAP7_75t_} $master -> family]} {
        continue
      }
      set best $master
      set best_slack $slack
      foreach cell [get_lib_cells -quiet -regexp ".*/${family}x\[0-9\]+f?_ASAP7_75t_(R|L|SL)"] {
        set candidate [get_property $cell name]
        set barred 0
        foreach pattern $::env(PNR_DONT_USE) {
          if {[string match $pattern $candidate]} {
            set barred 1
          }
        }
        if {$barred || $candidate eq $best} {
          continue
        }
        replace_cell $inst $candidate
        set trial [get_property [find_timing_paths -through $through -path_delay max -scenes slow] slack]
        if {$trial > $best_slack + 0.5} {
          set best $candidate
          set best_slack $trial
        }
      }
      replace_cell $inst $best
      if {$best ne $master} {
        dict set changed $name 1
        set gained 1
        set slack $best_slack
      }
    }
    if {!$gained} {
      break
    }
  }
  return $changed
}

proc read_names {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  return $names
}

# repairs may change only the new cells, the drivers of touched nets and those nets
set cells [read_names $::env(CELLS)]
set nets [read_names $::env(NETS)]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [dict size $cells] cells and [dict size $nets] nets open to repair"

# setup and hold on extracted wires
flow_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max > $out.before.txt
report_checks -path_delay min -scenes fast -format slack_only >> $out.before.txt
set before [eco_snapshot]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

# the new logic keeps the merge loop's margin
set through {}
foreach name [dict keys [read_names $::env(CELLS)]] {
  set inst [get_cells [string map {[ \\[ ] \\]} $name]]
  lappend through {*}[get_pins -of_objects $inst -filter "direction == output"]
}
set sized [size_through $through $cells $::env(SETUP_MARGIN)]
puts "eco: [dict size $sized] cells sized on the path through the new cells"
report_checks -through $through -path_delay max -scenes slow -format full_clock_expanded > $out.through.txt

set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
puts "eco: [eco_clear_fill [dict keys $movable] 3.0] fill cells cleared"
eco_legalize $movable
filler_placement $fill
global_connect
check_placement -verbose
set changed [eco_changed_nets $before]
puts "eco: [dict size $movable] cells new or resized, [eco_unroute $changed] nets to route again"
global_route -end_incremental

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# a repair that tries a net and takes the try back still leaves it for the router
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out.drc.rpt -verbose 1
check_antennas -report_file $out.antennas.txt
global_connect

set list [open $out.cells w]
puts $list [join [dict keys $movable] "\n"]
close $list
set list [open $out.nets w]
puts $list [join $changed "\n"]
close $list
write_db $out.odb
write_def $out.def
