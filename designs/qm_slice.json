{
  "top": "qm_slice",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm_sync.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/slice_ecc_encode.sv",
    "rtl/slice_ecc_decode.sv",
    "rtl/qm_sram_64x64.sv",
    "rtl/qm_sram_128x64.sv",
    "rtl/slice_free_list.sv",
    "rtl/slice_counters.sv",
    "rtl/slice_registers.sv",
    "rtl/slice_queue_state.sv",
    "rtl/slice_enqueue.sv",
    "rtl/slice_dequeue.sv",
    "rtl/slice_refill.sv",
    "rtl/qm_slice.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qm_top_tb",
    "files": [
      "rtl/top_reset.sv",
      "rtl/top_event_counter.sv",
      "rtl/top_skid_fifo.sv",
      "rtl/top_slice_station.sv",
      "rtl/top_enqueue_distributor.sv",
      "rtl/top_dequeue_station.sv",
      "rtl/top_response_buffer.sv",
      "rtl/top_dequeue_router.sv",
      "rtl/top_occupancy.sv",
      "rtl/top_ecc_log.sv",
      "rtl/top_axi_registers.sv",
      "rtl/qm_top.sv",
      "tb/qm_tb_pkg.sv",
      "tb/qm_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=ecc",
      "+test=exhaust",
      "+test=range",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/qm_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
