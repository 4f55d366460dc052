# layout steps that use commands or options of the layout program's own, beyond OpenROAD's;
# the flow's stages call these procedures by name

# extraction that the timing engine reads at once
proc flow_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# clock tree with its skew bounded, so that the builder spends no skew on timing
proc flow_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# evens out the tree where that gains setup slack
proc flow_balance_clock_tree {} {
  repair_clock_tree -judge_by worst_slack
}

# repairs close every end that can meet, where some cannot
proc flow_close_reachable {} {
  set_opt_config -close_reachable 1
}

proc flow_detailed_route {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

# router check of the finished wiring, with no routing
proc flow_check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# setup and hold repair on extracted wires, with the router mending what moved
proc flow_repair_routed {hold_margin rules seconds {setup_margin 0}} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -repair_args [list -skip_pin_swap -setup_margin $setup_margin] -hold_args -skip_pin_swap \
    -route_args [list -droute_time_limit $seconds]
}

# holds the given nets to a range of routing layers, for global and detailed routing alike
proc flow_route_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
