rtl/qm_pkg.sv
rtl/qm_sync.sv
rtl/qm_clock_gate.sv
rtl/slice_ecc_encode.sv
rtl/slice_ecc_decode.sv
rtl/qm_sram_64x64.sv
rtl/qm_sram_128x64.sv
rtl/slice_free_list.sv
rtl/slice_counters.sv
rtl/slice_registers.sv
rtl/slice_queue_state.sv
rtl/slice_enqueue.sv
rtl/slice_dequeue.sv
rtl/slice_refill.sv
rtl/qm_slice.sv
rtl/top_reset.sv
rtl/top_event_counter.sv
rtl/top_skid_fifo.sv
rtl/top_slice_station.sv
rtl/top_enqueue_distributor.sv
rtl/top_dequeue_station.sv
rtl/top_response_buffer.sv
rtl/top_dequeue_router.sv
rtl/top_occupancy.sv
rtl/top_ecc_log.sv
rtl/top_axi_registers.sv
rtl/qm_top.sv
