set period 833
set input_budget 250
set output_budget 250
set ready_budget 450
set scan_in_budget 550
set scan_out_budget 600

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation, and more on the register files, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# scan enable is held low in this mode at sign-off; the layout leaves it free so that shift paths get hold repair
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads of the spine stations; the timing views are written without the drivers
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# enqueue lane from the spine's skid fifo
set enqueue_in [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$outside -max $input_budget $enqueue_in
set_input_delay {*}$outside -min 0 $enqueue_in

# ready outputs meet credit and skid logic at the top before a register
set ready_out [get_ports {enq_ready deq_req_ready}]
set_output_delay {*}$outside -max $ready_budget $ready_out
set_output_delay {*}$outside -min 0 $ready_out

# dequeue request and response at the spine stations
set dequeue_in [get_ports {deq_req_valid deq_req_queue[*]}]
set dequeue_out [get_ports {deq_rsp_valid deq_rsp_data[*]}]
set_input_delay {*}$outside -max $input_budget $dequeue_in
set_input_delay {*}$outside -min 0 $dequeue_in
set_output_delay {*}$outside -max $output_budget $dequeue_out
set_output_delay {*}$outside -min 0 $dequeue_out

# occupancy reports
set occupancy_out [get_ports {occ_* poisoned_ports[*]}]
set_output_delay {*}$outside -max $output_budget $occupancy_out
set_output_delay {*}$outside -min 0 $occupancy_out

# register window and error injection
set register_in [get_ports {reg_req_* ecc_inject_*}]
set register_out [get_ports {reg_rsp_* ecc_event_*}]
set_input_delay {*}$outside -max $input_budget $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max $output_budget $register_out
set_output_delay {*}$outside -min 0 $register_out

# reset stage and its report
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $output_budget [get_ports rst_done]
set_output_delay {*}$outside -min 0 [get_ports rst_done]

# scan ports run straight to the top's own scan ports, with no spine station
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_in_budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
