Top sign-off
============

The first full sign-off of the top ran on the routed layout T15 (``signoff run signoff/qm_top.toml -j 8``).
The slice views and the slice GDS were replaced by the routed ones two minutes into the run, so the later checks compared a top built on the slice's clock-tree views against the routed slice.

::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.002069 ns (at least 0), deq_rsp_ready[2] to u_dequeue_router.gen_lane[2].u_response_buffer.gen_entry[2].u_clock_gate.u_cell/ENA; 3 of 27950 endpoints miss
  FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.14125 ns (at most 0.04545), u_dequeue_router.gen_lane[4].u_response_buffer.storage[0][0] at 0.6559, mean 0.5146; 5 of 1090 port registers over
  FAIL  lvs          1 of 3 items passed
          fail gds/cells: 1 cells differ between the GDS and the database: qm_slice is not drawn as in its library
  FAIL  crossings    3 of 4 items passed
          fail other/core_rst_n: core_rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
  FAIL  structure    5 of 6 items passed
          fail unread_input: 4 unread inputs: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  ERROR rtl          0 of 1 items passed
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
  FAIL  levels       qm_slice: no run of its own has judged this GDS
  ERROR record       runs/signoff.csv has no row for qm_top

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, placement, macros, grid, routing, power, ir, corners, parasitics, electrical, sdc, constrained and exceptions.
Sign-off's figures: setup -2.1 ps at SS, hold +4.6 ps, static drop 0.92% against the top's 2.0%, 25.2 mW, 36,349 synthesized cells, no router violation.

Causes, and the fixes for the next pass:

- slack and clocks: the response-buffer clock gates take their enable from ``deq_rsp_ready`` late in the cycle, and the buffers of lanes 0 and 4 lie 330 to 420 um from their east ports, so the tree stage delays their gates, and lane 4's storage registers then clock 141 ps after the mean of the port registers. The fix is their placement at the east end, then a rebuild of the top on the routed slice views.
- lvs: the top's GDS holds the slice GDS from before the slice's last rebuild; the top GDS is merged again once the slice is final.
- structure: AXI4-Lite addresses are word aligned, so the register file decodes address bits 15 to 2; an allowance with that reason goes into the configuration.
- crossings: the reset entry for mode ``shift`` matches nothing and goes.
- rtl: the arrays that read as memories are plain registers since; the layout is not yet rebuilt on that RTL.
- levels and record: need a passing run of the slice on this slice GDS, and a recorded run.

Full run on T22, the layout of RTL freeze
-----------------------------------------

``signoff run signoff/qm_top.toml -j 7`` on T22 (about 100 minutes, drc 80 of them, beside other runs).
Every check passed except ir, apart from rows of the pending list that the run found stale (rtl, structure, crossings, slack, clocks, lvs, drc, levels), which were removed after it.

::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 7.0867 % (at most 2), 49.6 mV at u_slice_0 (82.728, 169.647)
          fail drop/VSS: 8.2979 % (at most 2), 58.1 mV at u_slice_5 (221.352, 43.497)
  PASS  drc          (0 violations; 201,939 markers in 14 rules that stock blocks break too)
  SIGNOFF FAIL qm_top (not signed off): 20 passed; failed: rtl, structure, crossings, ir, drc, lvs, slack, clocks, levels; open: record

.. list-table::
   :header-rows: 1

   * - figure
     - T15 (first full run)
     - T22
   * - setup at SS, functional mode
     - -2.1 ps
     - +25.4 ps
   * - hold at FF
     - +4.6 ps
     - +3.0 ps
   * - shift mode setup and hold
     - 
     - +209.1 ps, +3.0 ps
   * - clock latency, skew, port skew
     - port skew 141 ps
     - 544 ps, 51.5 ps, 25.6 ps
   * - static IR drop
     - 0.92%
     - 7.09% VDD, 8.30% VSS (slices at 74.79 mW each)
   * - power
     - 25.2 mW
     - 626.4 mW with the slices
   * - deck violations
     - 0
     - 0
   * - lines, branches covered; mutants caught
     - 
     - 99.6%, 99.2%; 90.0%, 95.0% in control

The IR figure of T15 left the slices' current out, since their views of the clock-tree stage carried no power.
From T17 each slice counts at its own run's 74.79 mW, of which 65.58 mW are register files counted twice (routing-top.rst, Top power grid), and T23's grid and configuration follow from that.
Four mutants survive at the top, and each needs a test of its own: the saturation of an event counter (``top_event_counter.sv:16``), the test enable of a response-buffer clock gate (``qm_clock_gate.sv:8``), a constant bit of the free list's second index (``slice_free_list.sv:38``), and a top register write taken as a slice access (``top_axi_registers.sv:247``), which a write of the request range counter's clear with a read back would catch.

With the slices counted at their specified 20.21 mW (``signoff run signoff/qm_top.toml --only ir``, 13 minutes):

::

  FAIL  ir           1 of 2 items passed, 786 s
          fail drop/VSS: 2.2614 % (at most 2), 15.8 mV at u_slice_5 (221.352, 43.497)

VDD reads 1.92%, within the top's 2.0% share, and VSS 2.26%, which stays open in the pending list.

Full run on T33
---------------

T33's run (28 checks passed, ir not judged because the feed points lay off the M9 straps) is recorded in
runs/closure-top.rst, Sign-off of T33.

Full run on T36, the frozen top
-------------------------------

``signoff run signoff/qm_top.toml -j 6 --record`` on T36, beside the run of the top after the late change
(2 h 1 min, drc 2 h of it). Every check passed:

::

  PASS  slack        36 of 36 items passed, 1488 s
  PASS  clocks       16 of 16 items passed, 2800 s
  PASS  ir           2 of 2 items passed, 2893 s
  PASS  gatesim      24 of 24 items passed, 2968 s
  PASS  mutants      2 of 2 items passed, 4691 s
  PASS  drc          3 of 3 items passed, 7268 s
          note: the deck ran on 260 of the die's 1298 windows; --seed draws others
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T33
     - T36
   * - setup at SS, ``func`` (``shift``)
     - +49.2 ps
     - +48.5 ps (+286.7 ps)
   * - hold at FF (SS)
     - +3.3 ps
     - +3.3 ps (+17.8 ps)
   * - clock latency, skew, port skew at SS
     - 
     - 485.7 ps, 52.9 ps, 27.4 ps
   * - static IR drop
     - not judged
     - 1.52% (10.6 mV)
   * - power of the workload
     - 189.4 mW
     - 189.4 mW, 161.7 mW of it in the slices
   * - placed cells, synthesized cells
     - 81,560
     - 81,547, 38,737
   * - deck and router violations
     - 0, 0
     - 0, 0
   * - lines, branches covered; mutants caught
     - 
     - 99.6%, 99.2%; 96.7%, 95.0%

The drc check samples 260 of the die's 1,298 windows, as it states. The two surviving mutants are those listed in
runs/mutants.rst (the corrected-error count's saturation and the ``DEQ_RANGE_REQUESTS`` clear).
