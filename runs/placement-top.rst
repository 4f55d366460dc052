Top placement
=============

The top was placed with the eight slices as abstracts, at SS with ideal clocks and placement parasitics.
Runs T1 to T3 used a provisional abstract of the planned 138 x 86.4 um slice, generated from the slice's ports and not kept.
From T4 on the top uses the slice's own views (130.842 x 81.81 um).

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - T1
     - provisional
     - 603.072 x 219.780
     - -389.8
     - -389.8
     - -7.0
     - 0
   * - T2
     - provisional
     - 603.072 x 219.780
     - -579.0
     - -2,564
     - -7.0
     - 0
   * - T3
     - provisional
     - 603.072 x 219.780
     - +22.1
     - 0
     - -7.0
     - 0
   * - T4
     - first views
     - 574.560 x 210.600
     - -163.5
     - -1,153
     - -7.0
     - 0
   * - T6
     - first views
     - 574.560 x 210.600
     - +58.9
     - 0
     - -7.0
     - 0
   * - T9
     - first views
     - 574.560 x 210.600
     - +24.1
     - 0
     - -6.7
     - 0

T1 failed on one path, a slice's scan output across the die to a south pin, driven by one small buffer (455 ps slew).
In T2 a second electrical repair after timing repair made it worse (-579 ps), because timing repair had put buffers over the slices, where there are no rows, and legalization then left small drivers on 90 um of wire.
T3 repeats electrical and timing repair from the legal positions and meets timing.

With the slice's own views, T4 missed only on the slices' ``scan_en`` pins, which the view gives a setup of 292 ps against a 300 ps input delay.
In mode ``func`` sign-off holds ``scan_en`` at 0, but the layout flow leaves it free so that shift paths get hold repair.
The flow's own constraints therefore time ``scan_en`` as a multicycle path of one 10 ns shift period (11 core cycles); T5 put the hold check of that multicycle at the launch clock and broke hold between the clocks, and T6 puts it at the capture clock.

In T6 the placer left the east skid FIFOs up to 170 um west of their slices, drawn towards the enqueue broadcast, and all dequeue stations at the east end.
T9 places each FIFO, occupancy sum and dequeue station in a band of the spine beside its slice, against the third of the slice edge that holds its pins.
Fencing whole halves of the spine (T7) left 39,125 sites short at legalization.

The spine was sized from the wire count of the RTL (803 east to west wires across the centre, against the plan's estimate of 580).
M4 and M6 give 34.33 tracks per um after the M6 power straps, and letting the crossing wires take half of them gives a spine of 46.98 um (174 rows).
In T9 the global router reports no overflow, with M4 30.0% and M6 27.9% used over the die and the tightest cell at 116% near the spine centre.
The router gives no figure for the spine alone.

The top's own scan chains were not stitched up to T9, because the RTL had 16 top chain ports for 13,183 top flops.
The RTL now has 32 (scan ports 31 to 0), and the later runs stitch them by location.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - T10
     - 32 chains stitched after a placement without timing, slice views from the slice's clock tree
     - -49.0
     - -2,410
     - ``u_slice_1`` ``occ_enq_port`` to the 14-bit packet sum of port 5
   * - T11
     - slice occupancy events taken into flops before the sums
     - -124.9
     - -550
     - ``u_occupancy.report[7]`` to the spine-centre station of lane 7
   * - T11b
     - spine-centre stations held to a band at the die centre
     - -92.7
     - -3,029
     - lane 7's centre station to the west port register
   * - T12
     - band removed, chains stitched after the timing-driven placement, synthesis with a late derate of 1.10
     - +2.4
     - 0
     - none failing
   * - T12
     - the same, rerun on slice views rewritten from the slice's newer clock tree
     - -5.3
     - -5.6
     - occupancy sums

In T10 the slice's occupancy outputs arrive 120 ps after the edge (the view's clock-to-output less the slice's tree) and then pass a port decode and the 14-bit and 24-bit adders of the sums, so the events are now registered at the top first, which delays the occupancy report by one cycle.
In T11 the stitched chains, built after a placement without timing, held lane 7's spine-centre station 150 um west of where its two paths meet, and repair strung 12 buffers on 350 um of wire.
A band at the die centre (T11b) helped lane 7 but sits east of the best place for lanes 2 and 6, so it was dropped.
T12 stitches the chains after the timing-driven placement, so the stations stay where timing put them, and synthesizes the top with a late derate 5% above the layout's, which left repair the room that the spine's long wires need.

T16 is the placement that CI made from a clean checkout after the RTL's arrays became plain registers and the placement bands took the new names: WNS +20.5 ps, TNS 0.
Clock tree and routing of the top are in routing-top.rst.
