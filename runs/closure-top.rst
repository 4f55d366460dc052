Top closure: grid, budgets, south pins and clock balance
=========================================================

T22 routed at +5.7 ps, its static drop on VSS missed the top's 2.0% share, and 230 of 1,952 slice pins were
over their partition budgets in flat timing. This pass changed the grid first, before any placement, then the
way the top's layout sees the slices, and left the RTL as frozen. Every run is the top flow at 8 threads,
``make top-route top-gds top-views`` followed by ``make flat-timing budgets``, on the frozen slice (run 7).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - flat timing
     - budgets
   * - T22
     - frozen RTL, first grid
     - +5.7
     - 0
     - +5.5
     - setup +5.7, hold +4.3
     - 230 pins over, worst -98.5 ps
   * - T30
     - new grid, layout reads the budget view
     - -35.1
     - -35.1
     - +5.3
     - not run
     - not run
   * - T31
     - a buffer above every south pin, repairs aim at 20 ps
     - +19.6
     - 0
     - +5.2
     - setup +14.5, hold -1.8
     - pass, worst margin 12.6 ps
   * - T32
     - tree balanced to the slices' mean insertion
     - -167 after the tree, stopped
     -
     -
     -
     -
   * - T33
     - south pin buffers BUFx12f and sizable
     - +19.7
     - 0
     - +5.6
     - setup +14.5, hold +5.6 (FF), +19.7 (SS)
     - pass, worst margin 23.4 ps
   * - T34
     - M9 straps either side of each bump column, chains in clock-tree order
     - +1.5
     - 0
     - +5.4
     - setup -16.4 (deq_req_ready[6]), hold +5.4
     - 3 scan outputs over, worst -19.8 ps
   * - T35
     - T34 with the chains by location (current layout)
     - +2.4
     - 0
     - +5.6
     - setup +14.5, hold +5.6 (FF), +19.7 (SS)
     - 1 scan output over, -13.9 ps

Flow WNS from T30 on is against the budget view described below, so for every path between a top register and
a slice pin it is the margin on that pin's budget, and sign-off, which reads the slices' own views, sees more.

Grid
----

Sign-off's voltage maps of T22 put the worst VDD point in the upper slice row (``u_slice_0``) and the worst VSS
point in the lower row (``u_slice_5``, 15.8 mV). The bumps of VDD stood in rows at y = 25, 75, 125 and 175 um and
those of VSS at 50, 100, 150 and 200 um, so the lower row had two VDD rows over it and one VSS row, and the upper
row the reverse. The loss was located by analysing variants of the grid on T22's placed database with the same
layer resistances, feed points and instance powers as sign-off (the first variant, the grid as built, gave
sign-off's 1.92% and 2.26% to the hundredth):

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - T22: M8 1.6 um on a 10 um pitch, two 1.6 um M9 straps a bump column, rows by rail
     - 1.92%
     - 2.24%
   * - both rails in every bump row, rows symmetric about the spine
     - 1.86%
     - 1.82%
   * - as above, two 2 um M9 straps a bump column, 6 um apart
     - 1.80%
     - 1.84%
   * - as above, M8 2 um on a 6 um pitch
     - 1.55%
     - 1.51%

The variants meant to have three M9 straps a column got two, as T33 did, since the grid generator left out the middle strap; T33's straps stood 4 um west and 2 um east of each column, so its sign-off run found no wire under the configured feed points and its drop check did not run. The grid now places the two straps 3.5 um either side of the column, and that change left the placement as it was (T34's placed DEF equals T33's).
The bump pattern accounts for the difference between the rails, and the M8 spread from each slice's M7 straps to
the M9 columns for most of the rest; widening M9 alone gains little. The kit limits M8 to 2 um, and 1 um is its
spacing at that width, so 2 um on a 6 um pitch is as dense as M8 goes. The bump map (44 bumps a rail, VDD at
x = 25 + 50i, VSS at x = 50 + 50i, rows at y = 31.38, 81.38, 131.38 and 181.38 um) is written into sign-off's
sources by ``flow/top/bumps.py`` and given to chip integration in the integration notes.

T23 had shown that a change of the upper grid moves the top's placement. The via arrays that join M7 to M8 lie
inside the M7 straps (their M7 enclosure is the strap's 0.544 um), so they take no routing track. A denser M8
adds such via shapes on M7, and the likely cause is that the placer's routing estimate counts them where they
overlap the straps; this was read from the grid's via definitions and not tested. Any change of that estimate
gives another placement, so the grid was fixed before the first placement of this pass and the timing made
robust to a new placement instead.

Partition budgets
-----------------

The top's layout timed the slice pins against the slice's own views, which ask far less than the budgets: an
input of the slice could arrive 440 ps later than its budget allows and still meet the view's setup. The layout
now reads, at SS, a view written from the budgets by ``flow/top/budget_view.py``: each input's setup and each
output's clock-to-output delay is set so that a path between a top register and a slice pin meets in the top
exactly when it meets its budget, counted from the slice's mean register clock arrival. That arrival is the
slice's mean insertion, 207.9 ps at SS, measured on the routed slice by ``flow/slice/insertion.tcl``. Sign-off,
flat timing and the budgets check keep the real views.

South pins
----------

T30 missed by 35 ps on ``scan_out[33]``, the functional-mode output of slice 0's chain. Its net ran from the
slice pin 95 um west into the west cap, 117 um south and back east: the south pins lie under the lower slices,
where no cell can stand, so the buffers that repairs put next to them were legalized into the nearest free rows
of the west cap. Each south pin but the clocks now gets a buffer at the spine's south edge straight above it,
and its wire over the slice is kept from repairs (373 pins). In T32 that buffer was a fixed BUFx4, which took
171 ps for the 93 um to the pin; a BUFx12f that repair may size closes it.

Clock balance
-------------

The tree builder took the slices' latest insertion (the view's clock-tree path, 237 to 250 ps) for their tree,
so the top's registers sat later than the slices' registers: 529 ps against 491 to 506 ps in T22, 543 against
505 to 526 in T31. That spends setup on every path into the top and hold on the ports, whose budgets count from
the mean arrival: T31's flat hold at FF failed by 1.8 ps on ``scan_in[14]`` into a ``cfg_clk`` register, where
flat timing takes a slice register as the reference of the input delay. The budget view now gives the slices'
clock pins their mean insertion as their tree, and T33's registers sit at 478 ps against 486 to 494 ps.

Margin
------

Every setup repair of the top aims at 20 ps (``TOP_SETUP_MARGIN``). Flat timing read the slices' registers
5 to 15 ps apart from the views, and T23 had lost 7 ps to a small grid change; 20 ps covers both and leaves
the late change of the slice some room. T33 keeps 19.7 ps in the flow, 14.5 ps in flat timing at SS, and
23.4 ps on the tightest budget (a functional-mode scan output; 42 ps on every other pin).

Hold buffers: 3,858 after the tree and 6,597 after routing, 10,455 in T33, against 12,472 in T22.

Sign-off of T33
---------------

The full run on T33 (``signoff run signoff/qm_top.toml --record``) passed 28 checks, drc, lvs, equiv, rtl, gatesim,
mutants, slack and clocks among them, with setup +49.2 ps at SS, hold +3.3 ps at FF and 189.4 mW. It failed only
the pending row of the record, whose figures it wrote, and could not judge the drop::

  error drop/VDD: power.sources: ['M9', 25.0, 25.38] lies on no wire of VDD

The grid generator had built two M9 straps a bump column, 4 um west and 2 um east of it, where three were meant,
so the middle feed points lay on no wire and the outer ones 1 um off their straps. The grid now asks for the two
straps 3.5 um either side of the column and the feed points follow them. That change left the placement and the
tree as they were (T34's placed DEF equals T33's), but the routed result moved: T35, with T33's chains, ends at
+2.4 ps in the layout tool on ``scan_out[45]``, a functional-mode scan output, where T33 had +19.7 ps.

Scan order
----------

T34 takes the scan chains stitched again in clock-tree order (runs/hold-buffers.rst): 3,187 hold buffers against
10,455 and 457 um2 less area. On this placement it cost setup at the east ports: flat timing missed by 16.4 ps from
the ``deq_req_ready[6]`` register through eleven buffers to its port, and three slice scan outputs missed their
budgets by up to 19.8 ps. T35, the same layout with the chains by location, passes flat timing and misses one scan
output budget by 13.9 ps, so it is the current layout and the clock-tree order stays off (``TOP_SCAN_ORDER``)
until a placement that is judged with it closes.

A run of sign-off's drop check alone on T35 (``signoff run signoff/qm_top.toml --only ir``) passes: 1.52% on VDD
and 1.50% on VSS against the top's 2.0%, fed at the 264 points of each rail.

Stacked buffers on the scan outputs (T36)
------------------------------------------

T35's one budget miss, ``u_slice_1/scan_out[1]`` at 613.9 ps against 600 ps, and its tightest path in the flow
(+2.4 ps on ``scan_out[45]``) are the same net. Its path from the slice pin to the port, read on T35 with the
slices' own views at SS:

.. code-block:: text

  u_slice_1/scan_out[1] (qm_slice)        681.7
  wire59893      BUFx8    (243.5, 123.4)  750.0
  wire59884      BUFx8    (243.9, 122.3)  789.2
  load_slew59874 BUFx2    (244.8, 122.0)  824.4
  wire59856      BUFx12f  (244.9, 122.6)  851.8
  load_slew47204 BUFx5    (244.4, 123.1)  889.5
  rebuffer4104   BUFx5    (238.4, 105.8)  921.3
  south_buffer   BUFx12f  (217.8,  94.8)  946.9
  scan_out[45]                            965.6

Five buffers stand within 2 um of each other and four of them drive no wire to speak of. Their names show
that the electrical repairs of several rounds put them there (wire and slew buffers). Every slice's
``scan_out[1]`` had such a stack, two to five buffers deep. The repairs add buffers but never take one out, so the flow now ends with a stage of its own on
the routed database (``flow/top/final.tcl``, after ``flow/top/route.tcl``). On each chain of buffers from a slice
output to a top output port, the first buffer is kept, and every later one goes that stands within 5 um of the
last one kept and is not held (the south pins' buffers are). The nets around them are routed again.

.. code-block:: text

  stacked buffers: 22 on 9 slice-to-port chains
  nets to route again: 9
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - T35
     - T36 (T35 and the final stage)
   * - worst slack in the flow (budget view, SS)
     - +2.4 ps (``scan_out[45]``)
     - +19.5 ps
   * - flat timing: func setup SS, hold FF
     - +14.5, +5.6 ps
     - +14.5, +5.6 ps
   * - ``u_slice_1/scan_out[1]`` outside the slice
     - 613.9 ps
     - 477.9 ps
   * - budgets
     - 1 pin over, by 13.9 ps
     - BUDGETS PASS, tightest 42.0 ps (``u_slice_2/reg_req_address[7]``)
   * - design area
     - 99,768 um2
     - 99,764 um2

The stage takes 25 s at eight threads. The rebuilt route stage gives T35's DEF byte for byte, from synthesis on.

The stage treats only chains that start at a slice pin. T36 has 31 more buffers within 5 um of the one before
on 16 chains from the top's own output inverters to east ports (``deq_rsp_data``, ``deq_rsp_valid``,
``deq_req_ready[7]``). Those paths meet timing, and they are left as they are.

Scan order with the final stage (T37)
-------------------------------------

T37 is T36's flow with the chains stitched again in clock-tree order (``TOP_SCAN_ORDER=1``, build folder of its
own, eight threads). The final stage removed 22 stacked buffers on 10 chains, and the scan-output budgets that T34
missed now pass (tightest ``u_slice_7/ecc_event_valid``, 16.3 ps). It keeps 3,187 hold buffers against
T36's 10,455 and 454 um2 less area, but flat setup still fails at the same east port as T34:

.. code-block:: text

  func   ss     setup      -16.4       -23.3
  Startpoint: u_dequeue_router.deq_req_ready[6]$_DFF_P_
  Endpoint: deq_req_ready[6] (output port clocked by core_clk)
  101.07  621.01 v u_dequeue_router.deq_req_ready[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ... nine buffers of 30 to 47 ps each, none of them stacked ...
  45.07 1018.60 ^ rebuffer6960/Y (BUFx2_ASAP7_75t_SL)
         -16.41   slack (VIOLATED)

The buffers on this path stand apart, so the stage does not touch them. The register stands at x = 399 um in
both T36 and T37, about 180 um from its port on the east edge, and in T36 the same path meets. The cause (a port
register placed far from its port, with a margin that the repairs after the tree spend differently once the
chains change) is not fixed here, so the clock-tree order stays off and T36 is the frozen top.
