The top after the late change
=============================

The late change touches the slice alone, and the changed slice keeps the frozen slice's outline, pins and pin order (its LEF is identical to the frozen one).
The top after the change is therefore the frozen routed top (T36) as it stands, with the changed slice's views and GDS in every instance (``make eco-top``, ``eco/top.mk``, four threads).
Its DEF and netlist are copies of the frozen ones, and the check stage compares them byte for byte.

Timing with the changed slice
-----------------------------

The top's layout times the slice at SS through the budget view.
Sign-off reads the slice's own views instead, so the check stage times the routed top with those views at SS and FF, on extracted wires, in each mode (``eco/top_timing.tcl``).
The same script was run on T36 with the frozen slice's views for comparison.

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
     - +193.26, +79.48, +37.51 ps
     - +193.26, +79.48, +37.51 ps
   * - out of slice pins: setup SS, hold SS, hold FF
     - +197.31, +29.41, +10.31 ps
     - +197.31, +29.41, +10.31 ps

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
The same scripts ran on the frozen views of T36 and the frozen slice in ``make handoff``.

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
   * - budgets: tightest pin, margin
     - ``u_slice_2/reg_req_address[7]``, 42.0 ps
     - ``u_slice_2/reg_req_address[7]``, 42.0 ps

The worst flat setup path lies inside a slice in both, from ``u_refill.c_valid`` to ``u_enqueue.drained_now`` (``u_slice_1`` frozen, ``u_slice_0`` after the change), the merge-cycle path that the change does not touch.
On T35 both had missed the budget of ``u_slice_1/scan_out[1]`` by 13.9 ps; the top's final stage removed that
cause (runs/closure-top.rst, T36).

.. code-block:: text

  build/handoff/eco/flat_timing/flat_timing.txt: FLAT TIMING PASS
  build/handoff/eco/budgets.txt: BUDGETS PASS

Sign-off
--------

The frozen table was first written with the frozen top's DEF as its start, and keep lists of logic, placement, base layers, clock tree, pins, pin order and outline.
The check refused it, because the start equals the final layout byte for byte:

.. code-block:: text

  ERROR frozen       0 of 1 items passed, 18 s
          error run: frozen.start is the final layout itself

The start is now the frozen routed netlist, with ports, netlist, logic and clock tree kept (0 cells added, removed or resized), and the check stage above holds placement, pins, pin order and outline by comparing the DEFs.
A second run was stopped when the frozen top moved from T34 to T35. A full run on T35 (four jobs, 2 h 45 min)
passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row of ``qm_top_eco`` yet.

The full run with ``--record`` on T36 (``signoff run signoff/qm_top_eco.toml -j 6 --record``, beside the frozen
top's run, 2 h 1 min) passed every check:

.. code-block:: text

  PASS  frozen       4 of 4 items passed, 288 s
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed, 7266 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, T36 with the changed slice)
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

Every figure equals the frozen top's run on T36 (runs/signoff-top.rst), apart from the deck's stock markers
(283,580 against 283,560) and the coverage's last digits.

Not checked here: the changed top was not run through the layout flow's own final report, since no stage of the
flow ran on it.
