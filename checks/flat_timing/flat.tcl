# one mode and one corner a session, as sign-off times them
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design qm_top

# a slice or cell that no netlist or library defines is linked as an empty box, which times as nothing
set boxes {}
foreach instance $::env(SLICES) {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    lappend boxes $instance
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
  lappend boxes [get_full_name $cell]
}
set listing [open $::env(OUT).boxes.txt w]
puts $listing [join $boxes "\n"]
close $listing
if {[llength $boxes]} {
  error "[llength $boxes] instances linked as empty boxes"
}

# the sdc propagates every clock once the tree is built, and counts port budgets from it
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# the top's constraints derate every cell by 5%, so the slice's own factors for cells with a typical view
# only (the register files) are applied here as well
set derated {}
foreach {side value pattern} $::env(CELL_DERATES) {
  set lib_cells [get_lib_cells -quiet $pattern]
  if {![llength $lib_cells]} {
    error "derate of $pattern matches no library cell"
  }
  set_timing_derate -$side $value -cell_delay $lib_cells
  foreach lib_cell $lib_cells {
    set name [get_name $lib_cell]
    set factor($name,$side) $value
    if {![info exists instances($name)]} {
      set instances($name) [get_cells -quiet -hierarchical -filter "ref_name == $name" *]
      lappend derated {*}$instances($name)
    }
  }
}

read_spef $::env(TOP_SPEF)
foreach instance $::env(SLICES) {
  read_spef -path $instance $::env(SLICE_SPEF)
}

set out $::env(OUT)
set summary [open $out.summary w]
if {$::env(CHECK_SETUP)} {
  puts $summary "setup_wns [worst_slack -max]"
  puts $summary "setup_tns [total_negative_slack -max]"
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out.setup.txt
}
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out.hold.txt

# derate in effect on each derated cell: the timed delay of its first output arc over the library delay
set arcs [open $out.derate.txt w]
puts $arcs "instance arc library_ps late_ps early_ps late_ratio early_ratio late_factor early_factor"
set timed 0
foreach cell $derated {
  set name [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set edge [lindex [get_timing_edges -to $pin] 0]
    if {$edge eq ""} continue
    set from [get_property $edge from_pin]
    # the early arrival takes the arc's shorter library delay, which differs where the slews differ
    set library [get_property $edge delay_max_rise]
    set library_early [get_property $edge delay_min_rise]
    set late [expr {[get_property $pin arrival_max_rise] - [get_property $from arrival_max_rise]}]
    set early [expr {[get_property $pin arrival_min_rise] - [get_property $from arrival_min_rise]}]
    if {$library <= 0 || $library_early <= 0 || abs($late) > 1e6 || abs($early) > 1e6} continue
    set line [list [get_full_name $cell] "[get_property $from name]->[get_property $pin name]"]
    lappend line [format %.2f $library] [format %.2f $late] [format %.2f $early]
    lappend line [format %.4f [expr {$late / $library}]] [format %.4f [expr {$early / $library_early}]]
    lappend line $factor($name,late) $factor($name,early)
    puts $arcs [join $line]
    incr timed
    break
  }
}
close $arcs
puts $summary "derated_instances [llength $derated]"
puts $summary "derated_arcs $timed"

# worst paths launched by a register file read and captured at a register file input
close [open $out.derated_paths.txt w]
set checks [expr {$::env(CHECK_SETUP) ? {max min} : {min}}]
foreach delay_type $checks {
  set check [expr {$delay_type eq "max" ? "setup" : "hold"}]
  foreach {end option} {launch -from capture -to} {
    set worst ""
    foreach path_end [find_timing_paths $option $derated -path_delay $delay_type] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $summary "derated_${end}_${check} $worst"
    }
    report_checks $option $derated -path_delay $delay_type -format full_clock_expanded >> $out.derated_paths.txt
  }
}

# unannotated drivers count only where they have loads and are not tie cells, whose nets never switch
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_ports -quiet $name]
  set port [llength $driver]
  if {!$port} {
    set driver [get_pins -quiet $name]
  }
  if {[llength $driver] != 1} {
    lappend missing "$name (no such driver)"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  if {!$port && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  lappend missing $name
}
regexp {Found (\d+) partially} $annotation -> partial
puts $summary "unannotated [llength $missing]"
puts $summary "partially_annotated $partial"
set listing [open $out.unannotated.txt w]
puts $listing [join $missing "\n"]
close $listing

# clock arrival at the registers of each level, and arrival and required times at every slice pin for the budgets
if {$::env(BOUNDARY) ne ""} {
  set boundary [open $::env(BOUNDARY) w]
  puts $boundary "clocks $::env(CLOCKS)"
  set levels [concat qm_top $::env(SLICES)]
  foreach level $levels {
    set clocked($level) {}
  }
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set level qm_top
    regexp {^([^/]+)/} [get_full_name $pin] -> level
    if {![info exists clocked($level)]} {
      set level qm_top
    }
    # rising edges only: the plain arrival properties take the falling edge, half a period later
    if {$::env(CLOCKS) eq "propagated"} {
      lappend clocked($level) [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    } else {
      lappend clocked($level) {0.0 0.0}
    }
  }
  foreach level $levels {
    set sum 0.0
    set lates {}
    foreach arrival $clocked($level) {
      lassign $arrival early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
      lappend lates $late
    }
    set count [llength $lates]
    if {$count == 0} {
      puts $boundary "clock $level 0"
      continue
    }
    set lates [lsort -real $lates]
    puts $boundary "clock $level $count [lindex $lates 0] [lindex $lates end] [expr {$sum / $count}]"
  }

  foreach instance $::env(SLICES) {
    foreach port [get_pins $instance/*] {
      set name [get_property $port name]
      set direction [get_property $port direction]
      set inside [get_pins -quiet -of_objects [get_nets -quiet $instance/$name]]
      set leaves {}
      foreach pin $inside {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq $direction} {
          lappend leaves $pin
        }
      }
      if {[llength $leaves] == 0} {
        puts $boundary "pin $instance $name $direction none"
        continue
      }
      foreach pin $leaves {
        set arrival [get_property $pin arrival_max]
        set required [get_property $pin required_max]
        puts $boundary "pin $instance $name $direction [get_full_name $pin] $arrival $required"
      }
    }
  }
  close $boundary
}
close $summary
