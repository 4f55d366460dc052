Slice sign-off
==============

The first full sign-off of the slice ran on the routed layout of run 5e (``signoff run signoff/qm_slice.toml -j 8``, 28 minutes).

::

  SIGNOFF FAIL qm_slice (not signed off): 23 passed; failed: mutants, rtl, structure, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  structure    5 of 6 items passed
          fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": reg_req_wdata[20], ...
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: ecc_inject_memory[0], ..., enq_valid
  ERROR rtl          0 of 1 items passed
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.4957 % (at most 1), 10.5 mV at u_next_pointer.u_macro (65.47, 66.624)
          fail drop/VSS: 1.3739 % (at most 1), 9.62 mV at u_next_pointer.u_macro (65.47, 66.624)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for qm_slice: run once with --record, and commit it

Passed: slack, corners, clocks, routing, drc (no violation beyond the rules that stock blocks break), lvs, equiv, gatesim, bench, coverage, power, placement, grid, macros, sdc, constrained, exceptions, crossings, design, size, lock and goals.
Sign-off's own figures: setup +34.9 ps at SS, hold +14.2 ps at FF, clock skew 35.6 ps, port skew 13.8 ps, clock-pin slew 33 ps, 75.3 mW at the workload.
The mutant check failed only because the pending list still held a row for it after the bench had reached 27 of 30.

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
     - after
   * - structure, unread inputs
     - the widest slice register holds 20 bits, so ``reg_req_wdata[31:20]`` is never stored
     - an allowance with that reason
     - pass
   * - electrical, port buffers
     - five inputs drove logic straight from the pin
     - a buffer on every input port after placement
     - pass
   * - ir
     - the register files feed their M4 rails through the few M5 straps that cross them
     - M5 strap pitch from 5.4 to 2.7 um
     - pass, 0.717%
   * - rtl
     - sign-off's RTL reader met six arrays that read as memories (per-queue counters, refill queues)
     - the arrays are plain registers
     - not rerun
   * - record
     - no row in ``runs/signoff.csv``
     - a recorded run once the slice passes
     - open

The fixes of structure, electrical and ir were checked on run 6 with ``--only structure,electrical,slack,routing,lvs,drc,power,ir``: all eight checks pass, with setup +33.2 ps at SS, hold +10.9 ps at FF and a drop of 0.717% (5.0 mV).
The remaining checks were not repeated on run 6, and the RTL change behind the rtl item is not yet in a layout.

Note that the drop rests on the kit register files' own Liberty power (about 5.9 mW a macro) plus the specification's 1.0 or 1.5 mW a macro on top, so macros draw 65.6 of the 75.3 mW, and the figure is pessimistic.
