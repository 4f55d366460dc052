{
  "top": "qm_top",
  "files": [
    "build/eco/rtl/qm_pkg.sv",
    "build/eco/rtl/qm_sync.sv",
    "build/eco/rtl/qm_clock_gate.sv",
    "build/eco/rtl/slice_ecc_encode.sv",
    "build/eco/rtl/slice_ecc_decode.sv",
    "build/eco/rtl/qm_sram_64x64.sv",
    "build/eco/rtl/qm_sram_128x64.sv",
    "build/eco/rtl/slice_free_list.sv",
    "build/eco/rtl/slice_counters.sv",
    "build/eco/rtl/slice_registers.sv",
    "build/eco/rtl/slice_queue_state.sv",
    "build/eco/rtl/slice_enqueue.sv",
    "build/eco/rtl/slice_dequeue.sv",
    "build/eco/rtl/slice_refill.sv",
    "build/eco/rtl/qm_slice.sv",
    "build/eco/rtl/top_reset.sv",
    "build/eco/rtl/top_event_counter.sv",
    "build/eco/rtl/top_skid_fifo.sv",
    "build/eco/rtl/top_slice_station.sv",
    "build/eco/rtl/top_enqueue_distributor.sv",
    "build/eco/rtl/top_dequeue_station.sv",
    "build/eco/rtl/top_response_buffer.sv",
    "build/eco/rtl/top_dequeue_router.sv",
    "build/eco/rtl/top_occupancy.sv",
    "build/eco/rtl/top_ecc_log.sv",
    "build/eco/rtl/top_axi_registers.sv",
    "build/eco/rtl/qm_top.sv",
    "build/eco/rtl/macros/fakeregfile_128x64.sv",
    "build/eco/rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qm_top_tb",
    "files": [
      "build/eco/tb/qm_tb_pkg.sv",
      "build/eco/tb/qm_top_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 20,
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
    "qm_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/qm_top_1g2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
