The top after the late change
=============================

The late change touches the slice alone, and the changed slice keeps the frozen slice's outline, pins and pin order (its LEF is identical to the frozen one).
The top after the change is therefore the frozen routed top (T35) as it stands, with the changed slice's views and GDS in every instance (``make eco-top``, ``eco/top.mk``, four threads).
Its DEF and netlist are copies of the frozen ones, and the check stage compares them byte for byte.

Timing with the changed slice
-----------------------------

The top's layout times the slice at SS through the budget view.
Sign-off reads the slice's own views instead, so the check stage times the routed top with those views at SS and FF, on extracted wires, in each mode (``eco/top_timing.tcl``).
The same script was run on T35 with the frozen slice's views for comparison.

.. list-table::
   :header-rows: 1

   * - figure (top alone, slices by their views)
     - frozen slice's views
     - changed slice's views
   * - setup, ``func``, SS
     - +19.48 ps
     - +19.48 ps
   * - setup, ``shift``, SS
     - +282.69 ps
     - +282.69 ps
   * - hold, both modes, SS and FF
     - +5.63 ps
     - +5.63 ps
   * - into slice pins: setup SS, hold SS, hold FF
     - +193.24, +79.48, +37.51 ps
     - +193.24, +79.48, +37.51 ps
   * - out of slice pins: setup SS, hold SS, hold FF
     - +96.89, +29.41, +10.31 ps
     - +96.89, +29.41, +10.31 ps

Every report of the two runs is identical, because the change leaves the slice's boundary arcs as they were.
No top change is called for, so the ECO has no repair or routing stage at the top.
The stage is a check that fails on negative slack, a router violation or an open net (``checks/routed/routed.py``), and when the top's DEF or netlist is no longer the frozen one.

.. code-block:: text

  qm_top_eco: setup +19.48 ps, hold +5.63 ps, 0 router violations, 0 unrouted nets
  qm_top_eco: ROUTED PASS
  qm_top_eco: setup +282.69 ps, hold +5.63 ps, 0 router violations, 0 unrouted nets
  qm_top_eco: ROUTED PASS
  qm_top_eco: DEF and netlist equal the frozen top's

The GDS is streamed from the copied DEF with the changed slice's GDS merged (``flow/top/gds.py``).
Its slice cell is the changed slice's layout, with 476,211 instances of cells and vias against 475,830 in the frozen top's GDS.

Flat timing and budgets
-----------------------

Flat timing reads both changed netlists and the parasitics of both levels (``make eco-flat-timing``, ``make eco-budgets``, into ``build/qm_top_eco/flat_timing``).
The same scripts ran on the frozen views of T35 and the frozen slice in ``make handoff``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - frozen
     - after the change
   * - ``func``, SS, setup
     - +14.5 ps
     - +14.6 ps
   * - ``func``, SS, hold
     - +19.7 ps
     - +19.7 ps
   * - ``func``, FF, hold
     - +5.6 ps
     - +5.6 ps
   * - ``shift``, SS, setup
     - +282.7 ps
     - +282.7 ps
   * - ``shift``, FF, hold
     - +5.6 ps
     - +5.6 ps
   * - budgets: pins over, worst
     - 1, ``u_slice_1/scan_out[1]`` by 13.9 ps
     - 1, ``u_slice_1/scan_out[1]`` by 13.9 ps

The worst flat setup path lies inside a slice in both, from ``u_refill.c_valid`` to ``u_enqueue.drained_now`` (``u_slice_1`` frozen, ``u_slice_0`` after the change), the merge-cycle path that the change does not touch.
The budget miss is the frozen top's, and it is listed in ``signoff/pending`` under ``budgets``.

.. code-block:: text

  FLAT TIMING PASS
  fail: u_slice_1/scan_out[1] (output): 613.9 ps outside the slice, budget 600 ps
  BUDGETS FAIL

Sign-off
--------

The frozen table was first written with the frozen top's DEF as its start, and keep lists of logic, placement, base layers, clock tree, pins, pin order and outline.
The check refused it, because the start equals the final layout byte for byte:

.. code-block:: text

  ERROR frozen       0 of 1 items passed, 18 s
          error run: frozen.start is the final layout itself

The start is now the frozen routed netlist, with ports, netlist, logic and clock tree kept (0 cells added, removed or resized), and the check stage above holds placement, pins, pin order and outline by comparing the DEFs.
A second run was stopped when the frozen top moved from T34 to T35, and the change was copied and checked again on T35.

The full run on T35 (``build/signoff/qm_top_eco``, four jobs, 2 h 45 min, most of it DRC and mutants) passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row of ``qm_top_eco`` yet:

.. code-block:: text

  PASS  frozen       4 of 4 items passed, 231 s
  PASS  slack        36 of 36 items passed, 1768 s
  PASS  drc          3 of 3 items passed, 9892 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for qm_top_eco: run once with --record, and commit it
  SIGNOFF FAIL qm_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off, T35 with the changed slice)
     - value
   * - setup, ``func``, SS
     - +48.5 ps
   * - hold, ``func``, FF (SS)
     - +3.3 ps (+17.8 ps)
   * - setup, ``shift``, SS
     - +286.7 ps
   * - cells added, removed, resized at the top
     - 0, 0, 0
   * - static IR drop
     - 1.52%
   * - DRC and router violations
     - 0 and 0
   * - mutants caught (all, control)
     - 96.7%, 95.0%
   * - lines and branches covered
     - 99.6%, 99.2%
   * - power of the workload
     - 189.4 mW

Another full run with ``--record`` was started on the same layout to write those rows; its verdict is not part of this record.

Not checked here: the changed top was not run through the layout flow's own final report, since no stage of the flow ran on it, and the budget miss of ``u_slice_1/scan_out[1]`` stays open with the frozen top.
