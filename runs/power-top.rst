Top power recovery (T40 sign-off to T41)
========================================

T40 met every target of release 1.1 in the layout's own figures but one that only sign-off measures: the
top's power goal. This record gives T40's full sign-off, where its power went against release 1.0, and the
runs that recovered it. The slice is run 7 as released throughout. Each run below is the top flow from the
route or final stage on T40's clock-tree database (``make top-route top-gds top-views``), in a build folder
of its own; power is sign-off's power check alone (``signoff run signoff/qm_top.toml --only power``, about
seven minutes on four cores), and flat timing is ``make flat-timing``.

T40 sign-off
------------

``signoff run signoff/qm_top.toml -j 8 --record`` on T40 finished after 46 minutes (DRC took the last
part, 2,760 s from the start, on 260 of the die's 1,298 windows):

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 189.67 (at most 189.4)
   SIGNOFF FAIL qm_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, levels included (against the slice's passing sign-off on the same GDS). Its
figures: cell area 11,171 um2 (goal below 11,300), setup +13.95 ps, hold +4.88 ps, wire 877,157 um. The
row that it wrote to runs/signoff.csv was not kept, since the run did not sign off.

Where the power went
--------------------

Release 1.0's top (T36, rebuilt from its commit on this machine) reads 189.44 mW in the same check, so T40
is 0.22 mW above it. The check's table of instances, summed by kind (mW, the slices' share of 161.7 mW from
their stated power left out):

.. list-table::
   :header-rows: 1

   * - kind
     - T36 cells
     - T36
     - T40 cells
     - T40
     - T41 cells
     - T41
   * - registers
     - 14,551
     - 9.880
     - 14,551
     - 9.870
     - 14,551
     - 9.742
   * - buffers and inverters
     - 37,059
     - 10.455
     - 38,350
     - 10.601
     - 38,350
     - 10.205
   * - clock tree
     - 1,458
     - 5.105
     - 1,625
     - 5.362
     - 1,625
     - 5.353
   * - other logic
     - 17,808
     - 1.647
     - 17,807
     - 1.597
     - 17,807
     - 1.551
   * - hold buffers
     - 10,455
     - 0.553
     - 3,499
     - 0.433
     - 3,499
     - 0.433
   * - clock gates
     - 216
     - 0.124
     - 216
     - 0.124
     - 216
     - 0.124
   * - the top's own
     -
     - 27.764
     -
     - 27.988
     -
     - 27.407

Taking off 6,956 hold buffers saved only 0.12 mW, since most of them stood on scan hops, which do not switch
in functional operation. The clock tree grew by 167 buffers and one level (latency 318 to 556 ps at SS
against 290 to 516 ps): the port registers now stand in the caps at the die's east and west edges, the
farthest sinks, and the tree pads the nearer ones to them. That costs 0.26 mW and is a consequence of item 1
that was kept.

The repairs size cells up and swap them to faster thresholds, and never back. In T40, 721 registers were
above the smallest size, and 19,157 cells were of the low or super-low threshold, whose internal energy in
the kit's tables is about a sixth above the regular one's (BUFx2 at the typical corner). A trial on T40's
extracted wires found that 702 of those registers met the 20 ps setup margin and the 5 ps hold margin at the
smallest size.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change from T40
     - routed WNS / hold (ps)
     - power (mW)
     - flat setup (ps)
     - result
   * - T41a
     - the repairs on global routes followed by a power recovery call that gives all spare slack
     - +19.6 / +5.2
     - 189.68
     - not run
     - the call changed almost nothing; dropped
   * - T41b
     - input paths of ``core_clk`` held 8 ps over their budgets in the route stage, for the flat target
     - +6.3 / +6.1
     - 189.70
     - not run
     - the repairs on extracted wires ended short of their target on a response buffer path; dropped
   * - T41c
     - final stage: upsized registers to the smallest size where every pin keeps the 20 ps setup margin
     - +19.1 / +5.8
     - 189.50
     - +11.6
     - 702 registers; flat timing found an occupancy counter path 16.7 ps below the layout's own figure
   * - T41d
     - T41c at twice the margin, the repairs on global routes pricing power at 2 % of area a percent
     - +13.4 / +5.3
     - not run
     - not run
     - the pricing cost the repairs 6 ps; dropped
   * - T41e
     - as T41d, pricing at 5 %
     - +2.3 / +6.6
     - not run
     - not run
     - dropped
   * - T41
     - final stage: registers to the smallest size and low and super-low threshold cells to the regular one,
       at twice the setup margin and half the hold margin
     - +19.0 / +5.9
     - 189.09
     - +14.49
     - 661 registers, 14,469 of 19,157 cells; kept

T41c's flat miss came from the flat run's timer, which adds delay to a gate whose inputs switch together
where the slices' netlists are linked, and which the layout's own timing does not add (the same term as
the merge cycle's, runs/flat-timing.rst). On ``u_occupancy.deq_port[4]`` to
``u_occupancy.gen_port[11].bytes[23]`` three majority gates of the byte counter took 23.9 to 24.7 ps in the
layout's timing and 29.4 to 30.3 ps flat; the path had +28.3 ps in the layout and +11.6 ps flat. T41
therefore recovers power only where twice the setup margin stays.

T41's flat run: setup +14.49 ps at SS, on the slice's merge cycle as in release 1.0; the worst top paths are
``deq_rsp_ready[7]`` to its response buffer count and an occupancy counter, both +19.60 ps (T40: +13.74 ps
on the first). Hold +5.90 ps at FF and +26.19 ps at SS, shift setup +317.7 ps. The final stage routed 2,262
nets again with no router violation, and the hold buffers stay 3,499.
