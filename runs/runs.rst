Runs
====

Every figure is at SS with 5% OCV and 27 ps setup uncertainty, from placement parasitics.
Hold at the placement stages is with ideal clocks and means little.
Figures at the routing stages are on extracted wires; hold there is at FF.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - qm_slice
     - 1, outline 138.0 x 86.1 um
     - clock tree and repair
     - -30.2
     - -230.9
     - +10.2
     - 1 track
     - n/a
     - 6,757
     - outline-slice.rst
   * - qm_slice
     - 2, outline 130.842 x 81.81 um
     - clock tree and repair
     - -3.0
     - -3.4
     - +10.6
     - 1 track
     - n/a
     - 6,727
     - outline-slice.rst
   * - qm_slice
     - 3, refill pipeline wired
     - clock tree and repair
     - +15.3
     - 0
     - +12.7
     - 2 tracks
     - n/a
     - 6,753
     - outline-slice.rst
   * - qm_slice
     - 4, final RTL of this pass
     - clock tree and repair
     - +16.4
     - 0
     - +10.1
     - 0
     - n/a
     - 6,926
     - outline-slice.rst
   * - qm_slice
     - 5e, first routed layout
     - detailed route, final hold pass
     - +23.1
     - 0
     - +13.0
     - 15 edges over the derated capacity, 0 over the tracks
     - 0
     - 7,114
     - routing-slice.rst
   * - qm_slice
     - 6, port buffers and a denser M5 grid
     - detailed route, final hold pass
     - +33.0
     - 0
     - +12.0
     - 4 edges over the derated capacity, 0 over the tracks
     - 0
     - 7,132
     - routing-slice.rst, signoff-slice.rst
   * - qm_top
     - T15, port buffers
     - detailed route
     - +3.0
     - 0
     - +5.3
     - 0
     - 0
     - 97,207
     - routing-top.rst
   * - qm_top
     - T3, provisional slice abstract
     - placement
     - +22.1
     - 0
     - -7.0
     - 0
     - n/a
     - 
     - placement-top.rst
   * - qm_top
     - T4, first slice views
     - placement
     - -163.5
     - -1,153
     - -7.0
     - 0
     - n/a
     - 
     - placement-top.rst
   * - qm_top
     - T9, units in bands beside their slices
     - placement
     - +24.1
     - 0
     - -6.7
     - 0
     - n/a
     - 
     - placement-top.rst
   * - qm_top
     - T10, 32 chains stitched
     - placement
     - -49.0
     - -2,410
     - -6.9
     - 
     - n/a
     - 94,387
     - placement-top.rst
   * - qm_top
     - T12, stitched after timing-driven placement
     - placement
     - -5.3
     - -5.6
     - -6.8
     - 
     - n/a
     - 94,507
     - placement-top.rst
   * - qm_slice
     - clean checkout of the final RTL of this pass (CI)
     - clock tree and repair
     - +22.0
     - 0
     - +10.2
     - 
     - n/a
     - 
     - 
   * - qm_slice
     - 7, outline of RTL freeze 132.624 x 82.89 um
     - detailed routing and GDS
     - +17.6
     - 0
     - +14.2
     - 31 tracks (0 short)
     - 0
     - 7,108
     - routing-slice.rst
   * - qm_slice
     - late change on run 7: 17 cells added, none moved, 50 nets routed again
     - detailed routing and GDS
     - +17.7
     - 0
     - +14.2
     - 
     - 0
     - 7,110
     - eco.rst
   * - qm_top
     - T17, slice stations, FIFO output registers, response buffers in the east cap
     - detailed routing and GDS
     - +0.8
     - 0
     - +5.3
     - 5 tracks (0 short)
     - 0
     - 100,290
     - routing-top.rst
   * - qm_top
     - T21, registered request pins, precomputed counts
     - detailed routing and GDS
     - +0.7
     - 0
     - +5.2
     - 5 tracks (0 short)
     - 0
     - 100,371
     - routing-top.rst
   * - qm_top
     - T22, write pointers beside the entries (RTL freeze)
     - detailed routing and GDS
     - +5.7
     - 0
     - +5.5
     - 5 tracks (0 short)
     - 0
     - 100,143
     - routing-top.rst
   * - qm_top
     - T23, wider M8 and M9 straps, a third M9 strap under each bump
     - detailed routing and GDS
     - +0.1
     - 0
     - +5.2
     - 2 tracks (0 short)
     - 0
     - 100,046
     - routing-top.rst
   * - qm_top
     - T24, T23 with a last slew and setup repair on the routed database (not kept)
     - detailed routing
     - -85.5
     - -724
     - +5.3
     - 
     - 0
     - 
     - routing-top.rst
   * - qm_top
     - T16, clean checkout of the final RTL of this pass (CI)
     - placement
     - +20.5
     - 0
     - -6.8
     - 
     - n/a
     - 94,479
     - placement-top.rst
   * - qm_top
     - T22's placement, tree and route stages again at three threads (reference)
     - global route (estimates)
     - -12.5
     - -31
     - -0.0
     - 3 tracks (0 short)
     - n/a
     - 100,133
     - hold-buffers.rst
   * - qm_top
     - T22's placement, scan chains in clock-tree order
     - global route (estimates)
     - -14.2
     - -17
     - +8.5
     - 2 tracks (0 short)
     - n/a
     - 99,414
     - hold-buffers.rst
   * - qm_top
     - placement of e27872c, tree and route stages (reference)
     - global route (estimates)
     - -22.9
     - -201
     - -0.6
     - 1 track (0 short)
     - n/a
     - 99,884
     - hold-buffers.rst
   * - qm_top
     - placement of e27872c, scan chains in clock-tree order
     - global route (estimates)
     - -18.0
     - -114
     - +2.3
     - 1 track (0 short)
     - n/a
     - 99,076
     - hold-buffers.rst
   * - qm_top
     - T33's placement, tree and route stages (reference)
     - global route (estimates)
     - -28.1
     - -139
     - -5.2
     - 5 tracks (0 short)
     - n/a
     - 99,761
     - hold-buffers.rst
   * - qm_top
     - T33's placement, scan chains in clock-tree order
     - global route (estimates)
     - -51.4
     - -2,092
     - +3.5
     - 15 tracks (0 short)
     - n/a
     - 99,309
     - hold-buffers.rst
   * - qm_top
     - T30, new grid, layout reads the slices through their budgets
     - detailed routing
     - -35.1
     - -35.1
     - +5.3
     - 
     - 0
     - 99,890
     - closure-top.rst
   * - qm_top
     - T31, a buffer above every south pin, repairs aim at 20 ps
     - detailed routing
     - +19.6
     - 0
     - +5.2
     - 
     - 0
     - 99,881
     - closure-top.rst
   * - qm_top
     - T33, tree balanced to the slices' mean insertion
     - detailed routing and GDS
     - +19.7
     - 0
     - +5.6
     - 5 tracks (0 short)
     - 0
     - 99,766
     - closure-top.rst
   * - qm_top
     - T34, two M9 straps either side of each bump column, scan chains in clock-tree order
     - detailed routing and GDS
     - +1.5
     - 0
     - +5.4
     - 
     - 0
     - 99,311
     - closure-top.rst
   * - qm_top
     - T35, T34 with the chains by location (comparison)
     - detailed routing
     - +2.4
     - 0
     - +5.6
     - 
     - 0
     - 99,768
     - closure-top.rst
   * - qm_top
     - T36, T35 and the final stage (stacked buffers on slice-to-port chains removed)
     - detailed routing and GDS
     - +19.5
     - 0
     - +5.6
     - 
     - 0
     - 99,764
     - closure-top.rst
   * - qm_top
     - T37, T36's flow with scan chains in clock-tree order
     - detailed routing
     - +9.9
     - 0
     - +5.4
     - 
     - 0
     - 99,310
     - closure-top.rst
   * - qm_slice
     - release 1.0, run 7 rebuilt from a clean clone of 7629383, sign-off with the release bars
     - sign-off, SIGNOFF PASS (ECO slice too)
     - +37.7
     - 0
     - +13.7
     - 
     - 0
     - 7,108
     - release.rst
   * - qm_top
     - release 1.0, T36 rebuilt from a clean clone of 7629383, sign-off with the release bars
     - sign-off, SIGNOFF PASS (ECO top too)
     - +48.5
     - 0
     - +3.3
     - 
     - 0
     - 99,764
     - release.rst
   * - qm_top
     - T38a, port registers in regions of their edges, chains in clock-tree order
     - placement, stopped
     - -62.2
     - -1,270.9
     - 
     - 
     - n/a
     - 97,398
     - ports-top.rst
   * - qm_top
     - T38b, T38a with the caps around the regions blocked
     - placement, failed the placement check
     - 
     - 
     - 
     - 
     - n/a
     - 
     - ports-top.rst
   * - qm_top
     - T38c, T38b with the blockages taken off after placement, output chains stripped before the route repairs
     - global routing, failed (held south pin net)
     - 
     - 
     - 
     - 
     - n/a
     - 
     - ports-top.rst
   * - qm_top
     - T38d, T38c keeping held buffers
     - detailed routing and GDS
     - +6.2
     - 0
     - +7.2
     - 
     - 0
     - 99,318
     - ports-top.rst
   * - qm_top
     - T39, T38b with stacks taken off after the repairs on global routes
     - detailed routing and GDS
     - +20.2
     - 0
     - +5.9
     - 
     - 0
     - 99,253
     - ports-top.rst
   * - qm_top
     - T40, T39 with the output chains held after their stacks are taken off
     - detailed routing and GDS
     - +20.2
     - 0
     - +5.9
     - 
     - 0
     - 99,253
     - ports-top.rst
   * - qm_top
     - T40, full sign-off with --record
     - sign-off, SIGNOFF FAIL (goal power_mw 189.67 over 189.4)
     - +14.0
     - 0
     - +4.9
     - 
     - 0
     - 99,253
     - power-top.rst
   * - qm_top
     - T41a, T40 with a power recovery call after the repairs on global routes
     - detailed routing and GDS, 189.68 mW
     - +19.6
     - 0
     - +5.2
     - 
     - 0
     - 
     - power-top.rst
   * - qm_top
     - T41b, T40 with core_clk input paths held 8 ps over their budgets
     - detailed routing and GDS, 189.70 mW
     - +6.3
     - 0
     - +6.1
     - 
     - 0
     - 
     - power-top.rst
   * - qm_top
     - T41c, upsized registers to the smallest size at the setup margin
     - detailed routing and GDS, 189.50 mW, flat +11.6
     - +19.1
     - 0
     - +5.8
     - 
     - 0
     - 99,228
     - power-top.rst
   * - qm_top
     - T41d, T41c at twice the margin, repairs pricing power at 2 %
     - detailed routing and GDS
     - +13.4
     - 0
     - +5.3
     - 
     - 0
     - 99,234
     - power-top.rst
   * - qm_top
     - T41e, as T41d at 5 %
     - detailed routing and GDS
     - +2.3
     - 0
     - +6.6
     - 
     - 0
     - 99,242
     - power-top.rst
   * - qm_top
     - T41, registers and thresholds recovered at twice the setup margin
     - detailed routing and GDS, 189.09 mW, flat +14.49
     - +19.0
     - 0
     - +5.9
     - 
     - 0
     - 99,231
     - power-top.rst
   * - qm_top
     - release 1.1, T41 rebuilt from a clean clone of 3b90456, sign-off with the release bars
     - sign-off, SIGNOFF PASS (ECO top too)
     - +11.2
     - 0
     - +5.0
     - 
     - 0
     - 99,231
     - release.rst
   * - qm_slice_1g2
     - G1, released settings at 833 ps
     - detailed routing; sign-off setup -8.7 on scan_in[1]
     - +4.7
     - 0
     - +13.9
     - 
     - not checked
     - 7,117
     - grade-1g2.rst
   * - qm_top_1g2
     - G1, released settings at 833 ps, placement trial
     - placement -97.7, TNS -2,705; routed, flat -1.7
     - +17.4
     - 0
     - +7.3
     - 
     - 0
     - 97,280 placed
     - grade-1g2.rst
   * - qm_slice_1g2
     - G2 and G3, scan input budget 550 ps, port reference on the tree; G3 takes out the hold buffer at the router's violations
     - detailed routing, SIGNOFF PASS (28 passed)
     - +16.2
     - 0
     - +15.3
     - 
     - 3 (G2), 0 (G3)
     - 7,129
     - grade-1g2.rst
   * - qm_top_1g2
     - G2, tree skew bound 20 ps
     - detailed routing, flat +0.2
     - +7.7
     - 0
     - +8.3
     - 
     - 0
     - 
     - grade-1g2.rst
   * - qm_top_1g2
     - G3, on G3's slice
     - detailed routing, flat -25.1
     - -24.9
     - -119.4
     - +6.6
     - 
     - 0
     - 
     - grade-1g2.rst
   * - qm_top_1g2
     - G4, signal wires at M4 while placing, taken back
     - detailed routing
     - -35.0
     - -906.2
     - +5.0
     - 
     - 
     - 
     - grade-1g2.rst
   * - qm_top_1g2
     - G5 and G6, gates delayed for their registers' inputs (none delayed)
     - detailed routing, flat -4.3
     - +4.0
     - 0
     - +6.9
     - 
     - 0
     - 
     - grade-1g2.rst
   * - qm_top_1g2
     - G7, gates take their buffer's place, then delayed
     - detailed routing, flat +3.8, sign-off -9.9
     - +4.3
     - 0
     - +6.3
     - 
     - 0
     - 
     - grade-1g2.rst
   * - qm_top_1g2
     - G8, route and final timed as sign-off reads, taken back
     - route stage
     - -153.6
     - -33,590
     - +1.1
     - 
     - 
     - 
     - grade-1g2.rst
   * - qm_top_1g2
     - G9, spine crossings short of setup held to M6-M7
     - detailed routing and GDS, flat +11.1
     - +5.9
     - 0
     - +6.1
     - 
     - 0
     - 
     - grade-1g2.rst
   * - qm_top
     - O1, occupancy sums at the west end
     - clock tree
     - -333.6
     - 
     - 
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O2, O1 with the sums' registers in a west region
     - global routing, overflow
     - 
     - 
     - 
     - up to 7.8 times
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O3, sums beside the slices with registers for FIFO writes and additions
     - placement, 531 flops a scan chain
     - 
     - 
     - 
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O4, FIFO writes added as they arrive
     - detailed routing and GDS
     - -25.2
     - -360.0
     - +6.4
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O5, slice tree with leaf clusters of 40
     - detailed routing and GDS
     - +5.9
     - 0
     - +5.7
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O5
     - detailed routing and GDS
     - -106.3
     - -2,842
     - +8.3
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O6, next-port register on the free clock, event registers free
     - detailed routing and GDS
     - -6.7
     - -7.0
     - +6.1
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O6
     - detailed routing and GDS
     - -83.3
     - -5,858
     - +4.9
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O7, FIFO writes from the FIFO's entries, port due from the held word
     - detailed routing and GDS, flat -14.8
     - +4.7
     - 0
     - +6.1
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O7
     - detailed routing and GDS, flat -12.6
     - +9.7
     - 0
     - +5.4
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O8, slice insertion read with a driver on its clock port
     - detailed routing and GDS, flat +5.2
     - -13.5
     - -13.5
     - +5.6
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O8
     - detailed routing and GDS
     - -112.7
     - -32,389
     - +7.5
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O9, byte sum in two halves, slice stations in a 9.0 um band
     - detailed routing and GDS
     - -142.1
     - -4,695
     - +5.4
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O9
     - detailed routing and GDS
     - -29.9
     - -1,372
     - +6.0
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O10, band at 8.0 um
     - detailed routing and GDS, flat +8.6
     - +8.6
     - 0
     - +6.5
     - 
     - 0
     - 101,356
     - occupancy.rst
   * - qm_top_1g2
     - O10
     - detailed routing and GDS
     - -96.5
     - -9,076
     - +6.5
     - 
     - 
     - 101,677
     - occupancy.rst
   * - qm_top
     - O11, FIFO written-word selects registered, no gate delayed past the mean plus 20 ps
     - detailed routing and GDS, flat +8.9
     - +18.4
     - 0
     - +5.3
     - 
     - 0
     - 101,189
     - occupancy.rst
   * - qm_top_1g2
     - O11
     - detailed routing and GDS
     - -80.3
     - -9,981
     - +6.4
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O12, useful skew in the grade's tree
     - detailed routing and GDS, flat -98.5
     - -98.4
     - -2,277
     - +5.6
     - 
     - 0
     - 101,615
     - occupancy.rst
   * - qm_top
     - O13, fixed report turn, answer taken out of the report word
     - detailed routing and GDS, flat +12.4
     - +19.4
     - 0
     - +5.9
     - 
     - 0
     - 101,138
     - occupancy.rst
   * - qm_top_1g2
     - O13
     - detailed routing and GDS, flat -3.5
     - -1.5
     - -1.5
     - +5.9
     - 
     - 0
     - 101,514
     - occupancy.rst
   * - qm_top_1g2
     - O14a, final-stage threshold swaps on paths short of setup
     - detailed routing and GDS, flat +2.2
     - +0.7
     - 0
     - +5.9
     - 
     - 0
     - 101,514
     - occupancy.rst
   * - qm_top_1g2
     - O14, O14a after hold buffers given up on those paths
     - detailed routing and GDS, flat +2.7
     - +3.1
     - 0
     - +5.8
     - 
     - 0
     - 101,511
     - occupancy.rst
   * - qm_top
     - O15, the subtraction's operands held at zero (reverted)
     - detailed routing and GDS
     - +8.3
     - 0
     - +6.8
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top_1g2
     - O15
     - detailed routing and GDS
     - -55.0
     - -575
     - +5.0
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O16, a clock gate on each port's sums (reverted)
     - detailed routing and final stage
     - +7.3
     - 0
     - +5.1
     - 
     - 
     - 101,490
     - occupancy.rst
   * - qm_top_1g2
     - O16
     - detailed routing
     - -83.5
     - -3,011
     - +6.2
     - 
     - 
     - 
     - occupancy.rst
   * - qm_top
     - O17, the placement's setup buffers rebuilt after the tree (reverted)
     - detailed routing and final stage
     - +14.3
     - 0
     - +4.8
     - 
     - 
     - 101,212
     - occupancy.rst
   * - qm_top_1g2
     - O18, no scan chain ends on a late-clocked flop
     - detailed routing and final stage
     - +6.5
     - 0
     - +5.9
     - 
     - 0
     - 101,501
     - occupancy.rst
   * - qm_top
     - O13 rebuilt from a clean clone of 7582fe1, sign-off with the release bars
     - sign-off, SIGNOFF FAIL on the pending goals alone (ECO top too)
     - +26.3
     - 0
     - +6.2
     - 
     - 0
     - 101,138
     - occupancy.rst
   * - qm_top_1g2
     - O18 rebuilt from a clean clone of 7582fe1, sign-off with the release bars
     - sign-off, SIGNOFF PASS
     - +2.9
     - 0
     - +5.7
     - 
     - 0
     - 101,501
     - occupancy.rst

The top's area is the die area counted by the layout tool's design-area report, slices included.
