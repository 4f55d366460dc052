Slice routing
=============

The slice is routed from its clock-tree database in three stages: global route on M2 to M6 with repair of setup at SS and hold at FF (10 ps margin) and fill, detailed route, and a final hold pass on extracted wires with an incremental route.
Timing below is the flow's own, on extracted wires.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS at SS (ps)
     - hold at FF (ps)
     - router violations
     - utilization
   * - 5a
     - first route, register-file pairs 0.01 and 0.032 um apart
     - route
     - +21.0
     - +1.4
     - 17
     - 69%
   * - 5b
     - pairs 0.1 um apart
     - route
     - +37.4
     - +9.8
     - 110
     - 69%
   * - 5c
     - macros moved so that an M5 track runs through each pin column
     - route
     - +27.4
     - +8.2
     - 1,072
     - 69%
   * - 5d
     - 5b places, with an M5 blockage over each pin column during routing
     - route
     - +23.1
     - -1.7
     - 0
     - 69%
   * - 5e
     - hold pass on extracted wires
     - final
     - +23.1
     - +13.0
     - 0
     - 69%
   * - 6
     - input port buffers, M5 strap pitch 2.7 um
     - final
     - +33.0
     - +12.0
     - 0
     - 70%
   * - 7
     - outline of RTL freeze, 132.624 x 82.89 um
     - final
     - +17.6
     - +14.2
     - 0
     - 67.5%

In 5a ten of the 17 markers were spacing between the obstructions of register files placed back to back, which the floorplan had snapped to 0.01 um and 0.032 um apart.
The other seven, and every marker of 5b and 5c, were router wires and via pads inside a register file between its M4 pins, which are 24 nm deep, and its M4 supply rails, which start 24 nm further in.
Which pin columns failed depended only on the macro's horizontal phase, and centring the pins on M5 tracks (5c) made it worse.
In 5d an M5 blockage 0.1 um deep over each pin column, present during global and detailed routing and removed afterwards, makes the router enter every pin on M4 from the channel, and no marker is left.

The global-route estimate put hold at FF at +10.5 ps, but on extracted wires the input ``enq_data[2]`` to ``u_enqueue.e0[2]`` missed by 1.7 ps, because the estimate had no repair buffer on the port net.
The final stage repairs on extracted wires and pads every end to 10 ps (575 hold buffers, 43 um2).

Run 6 adds a buffer on every input port, which sign-off's port-buffer check asked for, and halves the M5 strap pitch, which brought the static drop from 1.50% to 0.72% (see signoff-slice.rst).
Routed wirelength is 228,290 um on M2 to M6 and nothing above.
Utilization had grown to 70% from the 66% at which the outline was set, because the RTL grew and routing added hold buffers.

Run 7 is the frozen RTL on the outline set at RTL freeze (die 132.624 x 82.89 um, core 130.464 x 80.73 um), 66.2% after the clock tree.
Its first try gave the scan ports a 600 ps budget in the functional mode and took ``scan_en`` with them, and the scan enable into the counters' clock gates then missed by 23.8 ps (TNS -1,034 ps); ``scan_en`` keeps the 250 ps input budget since.
One hold buffer on a long net was 26 ps over the slew limit after the last hold repair, so the final stage now mends slew on the extracted wires.
The whole slice flow, synthesis to views and GDS, takes about four minutes on eight threads.

.. code-block:: text

   build/qm_slice/final.wns.txt (run 7)
   worst slack max 17.55
   tns max 0.00
   core_clk                               14.17     (hold, fast corner)
   core_clk                               22.39     (hold, slow corner)
   Design area 7108 um^2 67% utilization.
   [INFO DRT-0199]   Number of violations = 0.
