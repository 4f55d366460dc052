# uncertainty and derates
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the two clock ports may be skewed by up to 20 ps either way at integration,
# so paths between the clocks carry that on top of the ordinary uncertainty
set_clock_uncertainty -from core_clk -to cfg_clk -setup 47
set_clock_uncertainty -from cfg_clk -to core_clk -setup 47
set_clock_uncertainty -from core_clk -to cfg_clk -hold 28
set_clock_uncertainty -from cfg_clk -to core_clk -hold 28

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# enqueue
set core_outside [at_mean_arrival core_clk]
set enqueue_inputs [get_ports {enq_valid* enq_data*}]
set_input_delay {*}$core_outside -max 450 $enqueue_inputs
set_input_delay {*}$core_outside -min 0 $enqueue_inputs
set_output_delay {*}$core_outside -max 450 [get_ports enq_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports enq_ready*]

# occupancy
set_input_delay {*}$core_outside -max 450 [get_ports occ_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports occ_ready*]
set occupancy_outputs [get_ports {occ_valid* occ_data*}]
set_output_delay {*}$core_outside -max 450 $occupancy_outputs
set_output_delay {*}$core_outside -min 0 $occupancy_outputs

# dequeue request
set request_inputs [get_ports {deq_req_valid* deq_req_queue*}]
set_input_delay {*}$core_outside -max 350 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 350 [get_ports deq_req_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports deq_req_ready*]

# dequeue response
set_input_delay {*}$core_outside -max 400 [get_ports deq_rsp_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports deq_rsp_ready*]
set response_outputs [get_ports {deq_rsp_valid* deq_rsp_data*}]
set_output_delay {*}$core_outside -max 400 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# axi4-lite slave
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$cfg_outside -max 800 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 800 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max 300 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# both resets are asserted asynchronously at their pins and are sampled only by
# the two-flop synchronizers of their own domain, so the wire to the first stage
# keeps a bound and has no hold check
set_max_delay 450 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
