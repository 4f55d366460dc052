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

Frozen slice, run 7
-------------------

The frozen RTL on the outline of RTL freeze was routed by ``make final views gds`` (run 7, routing-slice.rst) and signed off in full with ``signoff run signoff/qm_slice.toml -j 8``, in about 25 minutes.
A first run ended OPEN with every check passing but record, a second with ``--record`` wrote ``runs/signoff.csv``, and a third, with the pending rows removed, passed.

::

  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 5e (first full run)
     - run 7
   * - setup at SS, functional mode
     - +34.9 ps
     - +37.7 ps
   * - hold at FF
     - +14.2 ps
     - +13.7 ps
   * - clock latency, skew, port skew
     - 
     - 227 ps, 22.9 ps, 11.5 ps
   * - static IR drop
     - 1.50%
     - 0.736% (5.2 mV)
   * - die, utilization
     - 130.842 x 81.81 um, 69%
     - 132.624 x 82.89 um, 67.5% routed
   * - lines and branches covered
     - 
     - 99.6%, 99.5%
   * - mutants caught, all and control
     - 
     - 96.7%, 95.0%
   * - power at the workload
     - 75.3 mW
     - 74.8 mW (65.6 mW in the register files)
   * - router and deck violations
     - 0
     - 0 (27,271 markers in rules that stock blocks break too)
