Slice outline from the first placement with clock tree
=======================================================

The plan's first estimate of the slice, 138.0 x 86.1 um, came from 36,000 cells at an average of 0.115 um2.
The first full synthesis at ``QUEUES_PER_PORT`` = 16 gave 24,867 cells, so the first placement at that outline was far below the target utilization.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cell area (um2)
   * - 1
     - 138.024 x 86.13
     - place
     - +36.1
     - 0
     - n/a
     - 58%
     - 6,648
   * - 1
     - 138.024 x 86.13
     - clock tree and repair
     - -30.2
     - -230.9
     - +10.2
     - 59%
     - 6,757
   * - 2
     - 130.842 x 81.81
     - place
     - +31.1
     - 0
     - n/a
     - 65%
     - 6,641
   * - 2
     - 130.842 x 81.81
     - clock tree and repair
     - -3.0
     - -3.4
     - +10.6
     - 66%
     - 6,727

Utilization counts placed cells, taps and macros over the core, as the plan defines it.
Run 1 reached 59% after the tree and repair, so the core was resized for 66%: 6,757 um2 / 0.66 gives 10,238 um2, which at 1.6:1 with a core margin of 1.08 um is a die of 130.8 x 81.75 um, snapped to 130.842 x 81.81 um (core 128.68 x 79.65 um).
Run 2 measured 66% after the tree and repair.

Run 1 also showed global routes on M7 to M9, which the slice may not use.
The routing layers were set to M2 to M6 for signals and clocks.

Run 1's worst paths after the tree were the mark compare behind the head run register (``u_dequeue.d2_head`` to ``deq_rsp_data[39]``, a 20-bit ripple chain of full adders) and the length-pack read through the ECC decoder to the error report.

Key lines of run 2: clock tree latency 253.9 to 273.4 ps with 19.5 ps of skew, 418 clock buffers, 292 hold buffers, 333 repair buffers, SLVT 9.8% of placed cells.
Timing is at SS with placement parasitics and propagated clocks, not extracted, and the macro timing is the kit's typical-only view, so all figures are estimates.
