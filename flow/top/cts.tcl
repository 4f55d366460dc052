source flow/top/corners.tcl
set block [ord::get_db_block]

# one tree per clock port. The slices' layout view gives their mean insertion (about 210 ps at SS) as their tree,
# so their clock pins are driven that much ahead of the spine registers.
set_wire_rc -clock -layer M5
flow_clock_tree $::env(CLOCK_SKEW) -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the cfg_clk registers sit together in the spine centre, so their own tree is short. Crossings to core_clk
# are ordinary single-cycle paths, so a buffer chain at the cfg_clk root brings its registers to the mean
# latency of the core_clk registers, which wait for the slices' internal trees.
set core_mean [mean_clock_arrival core_clk ss]
set cfg_mean [mean_clock_arrival cfg_clk ss]
puts "clock means at ss before balancing: core_clk $core_mean, cfg_clk $cfg_mean"
set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports cfg_clk]] -filter "direction == input"] 0]
set root_name [get_full_name $root]
lassign [[$block findInst [get_full_name [get_cells -of_objects $root]]] getLocation] x y
set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set stages 0
while {$cfg_mean < $core_mean - 15 && $stages < 60} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $root_name] -location $location \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set root_name [get_full_name $buffer]/A
  incr stages
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk ss]
}
puts "cfg_clk delayed by $stages buffers: mean latency $cfg_mean against $core_mean"

# a clock gate sits one or two tree levels ahead of its registers, and the gates of the response buffers
# take their enable from deq_rsp_ready late in the cycle. Each gate that misses its check gets buffers on its
# clock pin, as far as the paths that its registers launch can give up the time, and never past 20 ps after
# the mean clock arrival, half of what the port skew check allows at 833 ps. With GATE_SKEW=data the enable and its registers' inputs aim at twice the repairs' setup
# margin, which flat timing and the routes take away again (runs/grade-1g2.rst). The response buffers' gates
# and output registers take deq_rsp_ready and the far stations' data, and drive their ports with some 280 ps
# to spare.
set data_skew [expr {[info exists ::env(GATE_SKEW)] && $::env(GATE_SKEW) eq "data"}]
set gate_aim 0
if {$data_skew} {
  set gate_aim [expr {2 * $::env(SETUP_MARGIN)}]
}
set latest_allowed [expr {[mean_clock_arrival core_clk ss] + 20}]
proc gate_need {enable inputs aim} {
  set need [expr {$aim - [get_property $enable slack_max]}]
  foreach pin $inputs {
    set need [expr {max($need, $aim - [get_property $pin slack_max])}]
  }
  return $need
}
proc latest_clock {clocks} {
  tcl::mathfunc::max {*}[lmap pin $clocks { get_property $pin arrival_max_rise }]
}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]

  set outputs {}
  set inputs {}
  set clocks {}
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match *DF* $master]} {
        set register [get_cells [$load getName]]
        lappend outputs {*}[get_pins -of_objects $register -filter "direction == output"]
        lappend clocks [get_pins [$load getName]/CLK]
        if {$data_skew} {
          lappend inputs [get_pins [$load getName]/D]
        }
      }
    }
  }
  set need [gate_need $enable $inputs $gate_aim]
  if {$need <= 0 || ![llength $outputs]} continue

  # a gate whose registers already clock too late to be delayed, and which drives them through one buffer of
  # its own, takes that buffer's place at a larger size, so that its registers clock earlier (about 40 ps on
  # the response buffers) and the delay below goes to its enable
  if {[latest_clock $clocks] >= $latest_allowed} {
    set gated [[[$block findInst $name] findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      remove_buffers [[[lindex $loads 0] getInst] getName]
      replace_cell $gate ICGx3_ASAP7_75t_R
      estimate_parasitics -placement
      set need [gate_need $enable $inputs $gate_aim]
      puts "$name drives its registers itself, now clocked from [format %.1f [latest_clock $clocks]] ps"
    }
  }
  set spare [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]

  lassign [[$block findInst $name] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set stages 0
  while {$need > 0 && $spare > 40 && $stages < 8 && [latest_clock $clocks] < $latest_allowed} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/CLK] -location $location \
      -buffer_name gate_clock_delay -net_name gate_clock_delay
    incr stages
    estimate_parasitics -placement
    set need [gate_need $enable $inputs $gate_aim]
    set spare [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
  }
  if {$stages} {
    puts "$name: $stages delay buffers, gating and input slack [expr {-$need}], launch slack $spare"
  }
}

# Useful skew, with GATE_SKEW=data: a register that misses setup at its input while the paths that it
# launches have time to spare is clocked later, by a buffer on the clock pins of such registers on its leaf
# net, a round at a time. Registers on port paths keep their clock for the port skew check. At 833 ps the
# occupancy sums need it, where the skid FIFO's written words reach them through the entry select and a
# sum of five terms.
if {$data_skew} {
  set outside [get_ports [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]]
  set port_registers [dict create]
  foreach path_end [concat \
      [find_timing_paths -from $outside -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100]] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  puts "useful skew: [dict size $port_registers] registers on port paths keep their clock"
  for {set round 0} {$round < 3} {incr round} {
    set groups [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max $gate_aim] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} continue
      set register [get_cells -of_objects $pin]
      set name [get_full_name $register]
      if {[dict exists $port_registers $name] || ![string match SDF* [get_property $register ref_name]]} continue
      set outputs [get_pins -of_objects $register -filter "direction == output"]
      set spare [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]]
      if {$spare < $gate_aim + 60} continue
      set clock_pin [get_pins $name/CLK]
      dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    if {![dict size $groups]} break
    dict for {leaf pins} $groups {
      set xs [lmap pin $pins { lindex [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 0 }]
      set ys [lmap pin $pins { lindex [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 1 }]
      set location [list [expr {[tcl::mathfunc::min {*}$xs] / 1000.0}] [expr {[tcl::mathfunc::min {*}$ys] / 1000.0}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location $location \
        -buffer_name useful_skew -net_name useful_skew
    }
    estimate_parasitics -placement
    puts "useful skew round $round: [dict size $groups] leaf nets, [llength [concat {*}[dict values $groups]]] registers"
  }
}

if {$::env(SCAN_ORDER)} {
  source flow/top/scan_order.tcl
}
detailed_placement
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -format end > $::env(OUT).hold_before.txt
source flow/common/port_reference.tcl
read_port_reference

# setup at ss, hold at both corners
flow_close_reachable
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report $::env(OUT).report.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay min -scenes ss -format end >> $report
report_checks -path_delay min -scenes ff -format end >> $report
report_design_area >> $report
report_clock_skew -scenes ss >> $report
report_clock_skew -scenes ff >> $report
report_clock_latency -scenes ss -include_internal_latency >> $report
report_clock_latency -scenes ff -include_internal_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded > $::env(OUT).paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $::env(OUT).hold.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
