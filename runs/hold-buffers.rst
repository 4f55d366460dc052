Hold buffers of the top
=======================

The routed top T22 holds 12,472 hold buffers, 14% of its 86,430 placed cells and a third of the 39,057 cells of its synthesis.
The clock-tree stage put in 4,849 of them and the repair on global routes 7,622, before detailed routing.
The repair after detailed routing added only 5.
Most of them sit on scan shift paths, and most of those on chain hops between flops of different clock gates.
Stitching the chains again after the tree, in the tree's order, removes nearly all of the shift buffers.

Classes in T22
--------------

Each buffer is counted by the worst FF hold path through it, on T22's extracted wires.
Shift paths end at a scan input (scan_en free in the flow, held at 1 in mode ``shift``), functional paths at a D pin or an output.
The right-hand columns are the same placement (T22's) with the chains in tree order, counted at global route.

.. list-table::
   :header-rows: 1

   * - mode
     - path
     - T22 all
     - after the tree
     - at routing
     - tree order, all
     - after the tree
     - at global route
   * - shift
     - hop between flops of different clock gates, or gated and ungated
     - 6,415
     - 2,552
     - 3,863
     - 109
     - 18
     - 91
   * - shift
     - hop between ``cfg_clk`` and ``core_clk`` flops
     - 756
     - 479
     - 277
     - 7
     - 4
     - 3
   * - shift
     - hop between ungated leaves of ``core_clk``
     - 436
     - 162
     - 274
     - 1
     - 0
     - 1
   * - shift
     - hop inside one leaf, or from a scan_in port
     - 9
     - 2
     - 7
     - 35
     - 4
     - 31
   * - func
     - slice outputs (``u_slice_*``) to flops
     - 1,677
     - 281
     - 1,396
     - 2,029
     - 296
     - 1,733
   * - func
     - flops to output ports
     - 1,416
     - 38
     - 1,378
     - 380
     - 185
     - 195
   * - func
     - input ports to flops
     - 1,128
     - 1,124
     - 4
     - 1,518
     - 1,154
     - 364
   * - func
     - flop to flop, between ``cfg_clk`` and ``core_clk``
     - 281
     - 129
     - 152
     - 369
     - 183
     - 186
   * - func
     - flop to flop, ``core_clk`` or ``cfg_clk`` alone
     - 354
     - 78
     - 276
     - 218
     - 55
     - 163
   * - 
     - total
     - 12,472
     - 4,845
     - 7,627
     - 4,666
     - 1,899
     - 2,767

In T22, 7,616 buffers are on shift paths and 4,856 on functional ones.
Only 221 lie on paths whose two flops share a clock-tree leaf (216 functional, 5 shift).
The functional buffers at the slice pins and ports follow the slices' views and the ports' minimum delay of 0 ps against the mean clock arrival (``enq_data[153]`` needs about 37 ps at FF), and they are left for their own study.

Cause
-----

The chains are stitched after the first placement by location, in vertical strips of 9 um.
In the spine the flops of the 216 clock gates (40 to 45 flops each) lie interleaved, so consecutive flops share a leaf in only 4,357 of the 14,519 flop-to-flop hops.
A hop between two gates' flops parts three to five levels up the tree, and the 5% derates apply to the unshared part of both clock paths, about 100 ps at FF and more.
Common-path pessimism removal gives such a hop 20 ps back (median), against 36 ps for a hop inside one leaf.

Figures of T22 at FF on extracted wires, for the 4,988 hops that carry hold buffers and the 9,531 that carry none:

.. list-table::
   :header-rows: 1

   * - figure (median, 10th to 90th percentile)
     - buffered hops
     - unbuffered hops
   * - capture clock less launch clock, after pessimism removal
     - 17.9 ps (11.4 to 29.6)
     - 3.2 ps (0.1 to 13.3)
   * - the same without derates
     - 6.7 ps (2.0 to 12.3)
     - 0.6 ps (-0.2 to 4.9)
   * - distance between the two flops
     - 2.5 um (p90 6.0)
     - 2.8 um (p90 6.5)

A hop from QN straight to SI has only the flop's own clock-to-QN of about 38 ps.
The check asks for the clock difference plus 8 ps of uncertainty, about 8 ps of library hold and the flow's 10 ps margin, so a hop with more than about 12 ps of difference needs one or two buffers.
Distance plays no part, and neither does the shift clock, since hold does not depend on the period and the flow times shift paths with the same uncertainty and margin as functional ones.
The 124 hops between ``cfg_clk`` and ``core_clk`` flops carry 756 buffers, about six each, because the two trees share no path and the crossing has 28 ps of hold uncertainty.

.. code-block:: text

   T22, FF, gen_fifo[0] entry 1 word[10] to entry 0 word[12] (2.7 um apart)
   launch clock, early      264.71  (entry 1 clock gate)
   capture clock, late      296.87  (entry 0 clock gate)
   pessimism removal        -21.64  (common down to clkbuf_4_0__f_core_clk)
   arrival at SI            302.78 without, 318.24 with hold62961
   slack                    +11.3 ps without the buffer, +26.7 ps with it

The repair on global routes adds to the same hops.
An instrumented repeat of T22's tree and route stages counted scan inputs under the 10 ps margin: 2,141 before the tree-stage repair and none after it, 728 on the global routes, 1,518 after the route stage's electrical repair (24,271 buffers for slew) and 1,321 after its setup repair.
Hops that the tree stage padded to exactly the margin fall under it again with any change of wires or drive, and only the hops between branches sit near it.

Fix
---

``flow/top/scan_order.tcl``, sourced by ``flow/top/cts.tcl`` once the tree and its delay stages are built, stitches the chains again.
It walks the tree depth first from each clock port and takes a node's children nearest first from the chain's last flop, so a chain leaves a leaf only where the leaf runs out, and into the nearest sibling leaf.
The chains keep their ports and equal lengths (32 of at most 455), and no chain ends on a synchronizer's first stage.
A hop over 30 um gets a buffer beside its launching flop, each chain ends in a new buffer behind the pin buffers that placement keeps, and the buffers that served only the old links are removed before a pass of electrical repair.
Logic that repair had hung on an old end buffer keeps its driver.
The shared ``flow/common/scan_stitch.tcl`` and ``scan_swap.tcl`` are unchanged, so the slice is not affected.

On T22's placement 13,339 of the 14,519 hops stay inside one leaf and 904 more join sibling leaves, the median clock difference of a hop falls to 0.3 ps at FF, and ``cfg_clk`` flops form one stretch of one chain with a single crossing.
The flop-to-flop scan wire falls from 46,791 to 38,078 um.

Results
-------

Each stage was run from the placement named, with the stage scripts and settings of ``flow/top/top.mk``, at three threads, in ``build/hold_study``.
The repeat of T22 at three threads gave T22's tree-stage DEF byte for byte and its global-route report.
T22's placement ran the scripts of T22; the placements of e27872c and T33 ran the scripts of their commits, with the budget view of the slice and a setup margin of 20 ps.
Hold buffers are those the repairs report as inserted, and slack is that of the stage's own report (placement estimates after the tree, global routes at global route).

.. list-table::
   :header-rows: 1

   * - placement
     - chains
     - hold buffers after the tree
     - hold buffers at global route
     - in the database at global route
     - setup after the tree (ps)
     - setup at global route (ps), TNS
     - hold at global route (ps)
   * - T22
     - by location
     - 4,849
     - 7,622
     - 12,467 (1,028 um2)
     - +4.3
     - -12.5, -31
     - -0.0
   * - T22
     - tree order
     - 1,898
     - 2,767
     - 4,666 (396 um2)
     - +3.0
     - -14.2, -17
     - +8.5
   * - e27872c
     - by location
     - 4,475
     - 8,265
     - 12,773 (1,060 um2)
     - +10.5
     - -22.9, -201
     - -0.6
   * - e27872c
     - tree order
     - 1,651
     - 2,447
     - 4,094 (337 um2)
     - +12.3
     - -18.0, -114
     - +2.3
   * - T33
     - by location
     - 3,858
     - 6,588
     - 10,439 (858 um2)
     - +9.0
     - -28.1, -139
     - -5.2
   * - T33
     - tree order
     - 1,297
     - 1,943
     - 3,187 (261 um2)
     - +10.2
     - -51.4, -2,092
     - +3.5

The tree stage puts in 61 to 66% fewer hold buffers and the route stage 64 to 71% fewer, and setup after the tree meets with TNS 0 in every run.
On T22's placement the cells at global route fall from 86,352 to 77,604 and the routed wire estimate from 1,045 to 1,020 mm.

At global route on T33's placement setup read 23 ps worse than with the old chains, with 15 tracks of overflow against 5.
Its failing ends are functional paths at the east end (42 response-buffer outputs, 17 request-queue registers from ``deq_req_queue``, AXI read data) and one ``scan_out`` port, where the route stage's setup repair stopped at -45 ps while the old chains' run ended at +20.7 ps.
On the other two placements setup at global route was 1.7 ps worse and 4.9 ps better.
This has to be judged after detailed routing and its repair, which were not run here.

The scan shift check passes on the tree-stage netlists of all three placements (32 chains, 14,551 flops), and the floorplan check passes on their DEFs.
A comparison of every input pin's driver through buffers, before and after the new stitch, differs only at the 32 ``scan_out`` ports, on T22's placement and on T33's, where an inverter was also hung by hand on the net of an old chain end.

Cost
----

Sign-off's power report of T22 (TT, the workload's activity, ``build/signoff/qm_top/power/instances.tsv``) gives the hold buffers 0.945 mW of the top's own 28.05 mW (3.4%) and 1,028 um2 of its 12,061 um2 of cells (8.5%).
The 7,616 shift buffers take 620 um2 and 0.186 mW, since they toggle with their flops in functional operation too, and the 4,856 functional ones 408 um2 and 0.759 mW.
With the chains in tree order T22's placement holds 632 um2 less of hold buffers at global route.
The power of a layout with the new chains was not measured, since none was routed.

Not run or not checked
----------------------

Detailed routing, the repair after it, sign-off, flat timing and the power of the new chains were not run.
The functional hold buffers at the slice pins and ports (about 4,500 in every run) are unchanged in number and were not studied further.

Hold buffers in T39
-------------------

T39 stitches the chains in clock-tree order and places the port registers at their ports
(runs/ports-top.rst). It holds 3,499 hold buffers, against 10,455 in T36. Here each buffer is counted by the
net structure on which it stands, followed through buffers back to its driver and on to its load on the
routed netlist, not by its worst hold path, since the path counting used for T22 was not run again.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - T36
     - T39
   * - top register
     - scan input of a top register (shift hops)
     - 7,592
     - 141
   * - input port
     - D pin of a port register
     - 1,693
     - 1,498
   * - slice output pin
     - D pin of a top register
     - 554
     - 1,301
   * - top logic
     - D pin of a top register
     - 356
     - 365
   * - top register or logic
     - other logic
     - 167
     - 120
   * - top logic
     - output port
     - 41
     - 31
   * - input port, or top logic
     - other logic, a scan input, or a D pin and logic
     - 52
     - 43

The shift hops are gone. What remains holds the inputs at their port registers, whose input delay has no
minimum beyond 0 ps, and the paths from slice outputs into the stations, where the slices' clock arrives
later than the top's. The slice outputs gained about 750 buffers, since their stations now see the top's
tree as built with the new chains.

T40 and T41 keep T39's 3,499 hold buffers and their classes: T40 changes only how the output chains are held,
and T41's final stage (power recovery, runs/power-top.rst) sizes registers and swaps thresholds but adds or
removes no hold buffer (3,499 counted in T41's routed netlist).
