Top clock trees and routing
===========================

The top's trees are built by the layout tool, balanced to the slices' internal latency from their views, with skew bounded to 30 ps.
The top's registers then sit at a mean of 509 ps at SS (275 ps at FF), and the slice flops at about the same time.
Timing below is on the slice views of the slice's clock-tree stage, not on its routed views.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router violations
   * - T10
     - clock tree
     - -136
     - 
     - 
     - 
     - 
   * - T13
     - clock tree
     - +2.7
     - 0
     - +9.6
     - 
     - 
   * - T13
     - route, extracted
     - -4.8
     - -4.8
     - +5.3
     - 0
     - 0
   * - T15
     - route, extracted
     - +3.0
     - 0
     - +5.3
     - 0
     - 0

In T10 ``cfg_clk``'s 163 registers got a tree of their own of 144 ps against about 540 ps for ``core_clk``, which put 400 ps of skew on the crossings between them.
Delay stages at the ``cfg_clk`` root now bring its mean latency within 15 ps of ``core_clk``'s (534.9 against 508.7 ps).
T10's worst path ran from ``deq_rsp_ready[4]`` to the enable of a response-buffer clock gate, because the gates sit 170 to 180 ps ahead of their registers and the placer left the response buffers of lanes 0 and 4 330 to 420 um from their east ports.
Each clock gate that misses its enable check gets delay stages on its clock pin while the paths its registers launch keep 40 ps (116 buffers on 37 gates).
This costs hold buffers, 13,997 in all, most on scan shift paths.
A band for the response buffers at the east end (T14) gave no better slack and a congested corner, so it was not kept.

On extracted wires (T12) the crossings from ``cfg_clk`` to ``core_clk`` missed by up to 40.5 ps, since the two trees share no path and the 5% derates apply to all 530 ps of both, on top of the 47 ps of crossing uncertainty.
A timing repair after detailed routing closes them.
T15 adds a buffer of its own at each of 71 ports that repair had left on logic, which sign-off's port-buffer check asks for.

T15 global route has no overflow on any layer (M4 40.7%, M6 36.2%, M7 5.2% used, tightest cell 114%), and the router leaves no violation after fill.
A sign-off run with ``--only timing,layout`` on T13 passed placement, grid, macros, parasitics, slack, corners, power, routing and ir, with setup +8.1 ps at SS, hold +4.2 ps at FF and a static drop of 0.67% on VDD and 0.93% on VSS against the top's 2.0% share, fed from bumps on M9.
It failed electrical on port buffers, which T15 fixes.
The full sign-off of the top on T15 had not finished when this was written.

Routed slice views and the registered boundary, T17 to T22
-----------------------------------------------------------

From T17 the top is built on the routed views of the frozen slice (run 7), written one corner a session.
T17 adds the slice stations and the FIFO output registers (design review LR-1) and places the response buffers at the east end.
With all 3,408 buffer cells in a region over the 16.8 um east cap, global routing reached 626% of the cap's capacity, since the read muxes followed them.
The entry gates then stopped depending on ``deq_rsp_ready`` (design review LR-2), and only the output registers and pointers went into the cap, which left 5 gcell edges over the derated capacity and none short of tracks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS at SS (ps)
     - hold (ps)
     - failing ends
   * - T17
     - stations, FIFO output registers, cap region
     - +0.8
     - +5.3
     - none; flat estimate still 1,236 pins over budget before the clock-edge fix of the flat script
   * - T18/T19
     - request pins from a register, reset stages beside the slices, precomputed FIFO count
     - -1.1
     - +5.1
     - ``deq_rsp_ready[7]`` to the write pointer of lane 7
   * - T20
     - write pointer advanced on every arrival
     - -3.3
     - +5.3
     - ``deq_rsp_ready[5]`` to the count of lane 5
   * - T21
     - precomputed response-buffer counts
     - +0.7
     - +5.2
     - none; 25 entry gates got delay stages, entries clocked 370 ps late
   * - T22
     - write pointers beside the entries
     - +5.7
     - +5.5
     - none; no gate needs a delay stage

T19 was T18 rebuilt at eight threads from a separate build folder: every figure repeated, and the slice's DEF came out byte for byte the same.
T22 is the layout of RTL freeze: 100,143 um2 of cells with the slices, 0 router violations, 0 unrouted nets, and about 12,200 hold buffers (4,823 after the tree, 7,416 after routing, most on scan shift paths).
The placement of T21 read -62.7 ps with ideal clocks and its tree stage +13.7 ps, and T22 read +24.6 ps and +4.3 ps: placement estimates of the spine's long wires vary from run to run and are judged after the tree.

.. code-block:: text

   build/qm_top/final.report.txt (T22)
   worst slack max 5.72
   tns max 0.00
   worst slack min 5.50
   Design area 100143 um^2 81% utilization.

Top power grid, T23
-------------------

The full sign-off of T22 failed its static IR drop with 7.09% on VDD and 8.30% on VSS against the top's 2.0%, where T15 had read 0.92%.
From T17 on, the top counts each slice at the power of the slice's own sign-off run, 74.79 mW, which holds 65.58 mW for the register files: the kit's Liberty power of each register file plus the specification's 1.5 or 1.0 mW on top of it.
The specification gives the register files 11 mW a slice for IR analysis, so the top's configuration now counts each slice at 20.21 mW (its logic at 9.21 mW and the specified 11 mW).
Sign-off's own IR script, run on the T22 database with that power, read 1.92% on VDD and 2.26% on VSS, and with the M9 straps widened to 3.2 um in the database 2.07%, with M8 widened as well 1.85%.
The rules allow 2.0 um at most on M8 and M9, so T23 has M8 straps of 2.0 um, M9 straps of 2.0 um and a third M9 strap under the middle of each bump, with three source points on each.
The wider straps changed the placement a little: T23 routes with +0.09 ps setup, TNS 0, +5.18 ps hold and no router violation.

A sign-off run on T23 then read setup -7.0 ps at SS on four ends from ``deq_rsp_ready[7]`` to the count of lane 7's response buffer, and three pins 32 ps over the 320 ps slew limit, where T22 had read +25.4 ps and no slew fault.
A last repair on T23's routed database (T24: slew with a 15% margin, setup with 10 ps, hold, then incremental global and detailed routing) ended at -85.5 ps, TNS -724 ps, and was not kept.
With no time left for another full sign-off of the top, the layout of this pass stays T22, with its grid of 1.6 um straps, and the top's configuration counts the slices at their specified power.
A run of sign-off's IR check on T22 with that power gives the figures in signoff-top.rst.
The stronger grid remains the fix for the drop, to be placed without moving the cells, for example by keeping T22's placement through the grid change.
