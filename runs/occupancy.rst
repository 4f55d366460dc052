Occupancy lanes and the descriptor stop
=======================================

Three faults of the RTL showed at the block's ports, in the RTL that the frozen design, the late change and the 1.2 GHz grade share.
They were mended in the RTL, tested in the bench, and all six levels were laid out again (runs O1 to O12 below).
A fourth fault, in the words given after ``occ_ready`` stalls, was mended on top of them (runs O13 to O15).

Faults and cases
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - case (bench run that now ends with it)
     - message of the bench on the RTL before the change
   * - the lane rotation advanced every cycle, so a lane sampled it at the rate of ``occ_ready``
     - ``occ_ready`` high every 2nd, 3rd, 4th and 5th edge, and at random (``backpressure``)
     - ``occupancy lane 0: port 0 taken after port 2, expected port 3``
   * - a packet entered its port's sums from the slice's store event, late by every enqueue ahead of it in the skid FIFO
     - 16 enqueues to one queue of a slice in four cycles, no requests (``latency``)
     - ``occupancy port 6 taken at edge 59: 6 packets and 64623 bytes, expected 8 to 16 packets and 85500 to 146951 bytes for enqueues at edges 42 to 45``
   * - the slice took enqueues down to no free descriptor, and its ready fell and rose in alternate cycles, each fall counted
     - one-packet runs ten cycles apart to one queue until the slice stops (``exhaust``)
     - ``slice 2 took enqueues down to 0 free descriptors, expected the stop at 4``; ``EXHAUSTION`` read 6 where 1 was expected

The first message of the third case on the old RTL is the occupancy one, since the sums then missed the packets waiting in the FIFO; its own messages show with ``+mismatch_limit=400``.
Sign-off takes at most 12 bench runs, so each case ends one of the existing runs after a core reset; it also runs alone as ``+test=occupancy_rotation``, ``occupancy_fresh`` and ``descriptor_stop``.
The bench's occupancy checks were tightened for all runs: a packet must be counted 16 cycles after its handshake (24 plus the FIFO's backlog before), every transfer must name the next port, and a held word must not change.

Mends
-----

- ``slice_enqueue`` raises its ready only while the free descriptors less the enqueues in flight, counting the one accepted in this cycle, are at least five.
- The sums beside each slice add the enqueues written into its skid FIFO, read back from the FIFO's entries a cycle after the write, and take out the answered packets and the enqueues that a poisoned queue drops, which the slice now reports on its ``occ_enq_*`` pins.
- Each lane's output register loads the word of the next port in turn at every transfer, from the arriving word where it is of that port and otherwise from one register a port at the west end, which keeps the last word of that port to arrive.
  The report register beside each slice takes the ports in a fixed turn, one a cycle, so a kept word is at most three cycles old, and it takes out an answer a cycle before the sums do (below, Words after a stall).

Layout runs
-----------

Setup and hold are the final stage's figures of the top at SS and FF (layout timing, slices read through their budget views), unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - run
     - change
     - result
   * - O1
     - the 32 sums at the west end, from the enqueue port registers, with the slices' events sent west
     - top at the tree: -333.6 ps, occ_ready to the lane's output gate. The sums spread up to 370 um along the spine, and the lane's next-port register with them, so the output gate's tree spanned 226 um and the layout delayed it by 8 buffers
   * - O2
     - O1 with the sums' registers held in a region at the west end
     - global routing overflowed up to 7.8 times around the region, since the sums' adders (17,000 cells in all) found no room beside it
   * - O3
     - sums beside the slices, with registers for the FIFO writes and for the per-port additions; west-end words kept per port
     - placement stopped: 16,992 flops at the top, 531 a chain on its 32 chains, over the 500 allowed
   * - O4
     - O3 without those registers, the FIFO writes added as they arrive
     - frozen top -25.2 ps, slice outputs to their stations: the slice's new tree had 311 to 320 ps of latency (232 to 249 ps released), 580 buffers in six levels
   * - O5
     - slice tree with leaf clusters of up to 40 registers
     - frozen top +5.88 ps, +5.67 ps hold; the grade's top -106.3 ps: the slices' event registers in the band's middle third, between their pins, and occ_ready to the lanes' gates (-103.0 ps)
   * - O6
     - the next-port register on the free clock, the event registers placed freely
     - frozen top -6.73 ps; grade -83.3 ps, with the FIFO writes into the sums (-69.4 ps, 190 um from the broadcast registers) and occ_ready into the next-port register (-67.8 ps)
   * - O7
     - FIFO writes read back from the FIFO's entries beside the slice; the port due taken from the held word
     - frozen top +4.65 ps, +6.10 ps hold; grade top +9.72 ps, +5.36 ps. Flat timing (register files at 10%) missed: frozen -14.8 ps at ``deq_rsp_ready[0]``, grade -12.6 ps at ``enq_data[171]``, because the top balanced to a slice insertion 31 ps short of the flat one
   * - O8
     - the slice's mean insertion read with a driver on its clock port (250.7 ps against 224.9 ps)
     - frozen top -13.5 ps and budgets -3.8 ps at ``u_slice_4/reg_req_valid``, both at slice 4's station, which the rewritten band list had dropped; flat +5.2 ps setup, +5.6 ps hold. Grade top -112.7 ps, through some twelve full adders of the 24-bit byte sum
   * - O9
     - the byte sum in two 12-bit halves with the low half's carry a cycle late; the slice stations back in the band, 9.0 um deep
     - frozen top -142.1 ps, lane 5's dequeue station to its response buffer through 31 slew buffers over 306 um; grade top -29.9 ps
   * - O10
     - the band back at 8.0 um
     - frozen top +8.58 ps, +6.53 ps hold; flat +8.6 ps setup at SS, +6.5 ps hold at FF, shift +310.4 ps; budgets pass, tightest 12.1 ps at ``u_slice_7/enq_data[10]``; grade top -96.5 ps on the sums of slices 5 and 7, from the FIFO's start register through the pointer arithmetic, the entry select and the five-term sum. The top's sign-off failed port skew at lane 0's response output registers (below)
   * - O11
     - each bank's written flag and row registered in the skid FIFO at the write (12 flops a FIFO in place of 7: 15,963 top flops, longest chain 499); no clock gate delayed past 20 ps after the mean clock arrival, in every design
     - frozen top +18.37 ps, +5.27 ps hold, lane 0's output gate not delayed (the repair after the tree rebuffered its enable, whose chain had run east and back west); late change +18.42 ps, +5.28 ps; flat +8.9 ps setup at SS (``scan_out[15]`` in mode func), +6.4 ps hold at FF, +23.4 ps at SS, shift +315.7 ps; budgets pass, tightest 12.9 ps at ``u_slice_0/deq_req_queue[4]``. Grade top -80.25 ps, TNS -9,981 ps, still on the sums: the select is gone from the path, and the five-term sum with a launch clocked 75 ps after its capture is left
   * - O12
     - the grade's tree with useful skew: registers that miss setup while their outputs have time to spare get a buffer on their clock pins (677 registers on 125 leaf nets in the first of three rounds); registers on port paths keep their clock
     - the frozen design and the late change byte-equal to O11. Grade top -98.38 ps, +5.59 ps hold, TNS -2,277 ps over 106 endpoints: the sums at -66.7 ps (24 carry registers), spine crossings from the east end to slice 1's request station (-98.4 ps, 30 buffers over 320 um, launched 73 ps after its capture) and slice 5's response data (-55.8 ps), the occupancy reset into the lane output registers (-71.3 ps), and the AXI registers' core side (-33.0 ps)

Sign-off of run O10
-------------------

The layouts of O10 were rebuilt in a clean clone of ``a41d0ae`` (``make signoff``, whose flows rebuilt all six levels), and each level then had a sign-off run of its own with ``--record``.
A release run with ``--record`` stopped at once on every level with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so no release run was made.
The clean clone's final DEF of all six levels is byte-equal to that of the working build in which O10 was laid out.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup at SS, hold at FF
     - power
   * - ``qm_slice``
     - SIGNOFF PASS, 27 passed
     - +34.0 ps, +11.9 ps
     - 74.99 mW
   * - ``qm_slice_eco``
     - SIGNOFF PASS, 28 passed
     - +34.0 ps, +11.9 ps
     - 75.00 mW

The project's own checks on the same layouts in the working build: flat timing of the frozen design and after the late change +8.6 ps setup at SS, +6.5 ps hold at FF, +310.4 ps in shift, budgets pass with 12.1 ps; the grade -96.4 ps flat, so its budgets were not run.

The tops' runs (``qm_top`` and ``qm_top_eco``, begun once the slices passed) were stopped with the session after about an hour.
By then ``qm_top`` had passed slack (+9.8 ps setup at SS, +7.3 ps hold at FF, +23.1 ps at SS), lvs, power, ir and gatesim, and failed clocks: port skew 160.2 ps at SS against 45.45 ps, 40 of 1,058 port registers over, all output registers of lane 0's response buffer, whose output clock gate the layout had delayed by five buffers for ``deq_rsp_ready``.
Their figures were not recorded.


Sign-off of runs O11 and O12
----------------------------

The slices' layouts of O11 are byte-equal to O10's, so the rows of ``qm_slice`` and ``qm_slice_eco`` recorded on O10 stand.
In the working build of O11, ``qm_slice`` gave SIGNOFF PASS (29 passed) and ``qm_slice_eco`` SIGNOFF PASS (30 passed), without ``--record``.
``qm_slice_1g2`` was recorded (``--record``): 28 checks passed, and the record check failed only on the pending row that still named it, which was then taken out (setup +15.3 ps, hold +12.7 ps, 80.61 mW).

The first ``--record`` runs of the tops did not end.
``qm_top`` passed every check it reached, clocks included (its only failing item was the pending row ``qm_top:clocks``, which its run had read before the row was taken out), and mutants (93.3%); it was stopped in its rule check.
``qm_top_eco`` was killed by the kernel for lack of memory after its grid check, with a release run's flows and two other top runs beside it, and ``qm_top_1g2`` (without ``--record``) was stopped after passing every check it had reached, slack not among them.

A release run, ``make signoff`` in a clean clone of ``ac5fe5a`` with an empty HOME, rebuilt the slice, the top, the changed slice, the top after the late change and the grade's slice with DEF and GDS byte-equal to the working build of O11.
Its grade flow was stopped in the top's route stage by a kill meant for the grade's sign-off run, and the whole run was ended in the slices' sign-off when the shell that ran it was restarted, so no release run has ended on these layouts.

The second ``--record`` runs of the tops, alone on the machine:

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup at SS, hold at FF
     - cell area, power
   * - ``qm_top``
     - SIGNOFF FAIL, 28 passed, failed goals only; 17 figures recorded
     - +27.6 ps, +6.4 ps
     - 13,107 um2 (goal 11,299.9), 191.74 mW (goal 189.4)
   * - ``qm_top_eco``
     - SIGNOFF FAIL, 29 passed, failed goals only; figures recorded
     - +27.6 ps, +6.4 ps
     - the same

Port skew and every other clock check passed.
The goals of area and power were set on release 1.1's top, before the occupancy mend added the read-back of the skid FIFOs' written words, the lanes' kept words and the sums beside each slice, and they stand in ``signoff/pending``.

``make handoff`` in the working build wrote the views of all three designs; flat timing and the budgets passed for the frozen design and after the late change, and flat timing failed for the grade (-98.5 ps), so it ended with exit 2.

Words after a stall
-------------------

Case: one packet of 1,500 bytes alone in port 3 of slice 6, requested at edge r, with ``occ_ready[6]`` low at r+6, r+7 and r+8.
The word of port 3 loaded at the transfer of r+12 still held the packet, where the interface manual allows 13 cycles from the request handshake.
After a stall the report turn beside the slice repeated ports to come back into step with the lane, and until it had, every word was given from a kept word, up to four cycles older than the arriving one.

Mend (``950adb2``): the report register takes the four ports in a fixed turn, one a cycle, without the repeat and its return signal from the west end, so a kept word is at most three cycles old.
The answer that the sums take out at the next edge is taken out of the report word already, since a lane with a spine station is one cycle longer.
The sums drop an answered packet at r+7, so a report taken at r+7 is clean, and a word shown from r+13 is clean on every lane, with no cycle to spare on the lanes of slices 2, 3, 6 and 7: with the bound set to 12 the bench fails there.

The bench's new test (``test_occupancy_stall``, in the run ``latency``) puts one packet alone in a port of every slice, enqueues and requests it with ``occ_ready`` of every lane low for one to five edges at offsets from -6 to +14 around each handshake, and then at random in 30% to 50% of the edges, and holds every word of the port to the inclusion bound of 16 and the answer bound of 13.
The bounds count to the cycle in which a word is first shown.
With ``occ_ready`` low at r+8 to r+12, the word taken at r+13 is the one loaded at r+7, which no sum can have cleared, so the interface manual now says that a held word is older by the cycles for which it is held.
On the RTL before the mend the test fails on lanes 3 and 7 (``occupancy lane 3: word of port 1 shown from edge 3601 holds 1 packets and 8633 bytes, expected none after the request at edge 3588``); after it, all twelve bench runs and the shift run pass.
The shift run now keeps ``occ_ready`` low from the shift to the core reset, since a shift leaves the kept words undefined and the fixed turn no longer brings a lane back into step after it.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - run
     - change
     - result
   * - O13
     - the fixed report turn and the answer taken out of the report word (15,895 top flops, longest chain 497)
     - frozen top +19.35 ps, +5.90 ps hold; late change +19.32 ps, +5.91 ps; flat +12.4 ps setup at SS, +5.9 ps hold at FF, +21.9 ps at SS, shift +276.9 ps, register files launch +67.5 ps and capture +51.5 ps; budgets pass, tightest 10.1 ps at ``u_slice_6/enq_data[22]``; cell area 13,056 um2. Its ``--record`` run read 192.09 mW, 0.35 mW over run O11, the 24-bit subtraction switching with the report turn on all eight lanes. Grade top -1.53 ps, a ``deq_rsp_ready`` input through eight hold buffers with 79 ps of hold to spare; sign-off's slack -3.62 ps on 7 endpoints, all such inputs; flat -3.5 ps at ``scan_out[29]`` in mode func, which the layout read at +40.9 ps, since flat timing refers the output delays to a register inside a slice
   * - O14a
     - the grade's final stage: cells on paths short of 10 ps (50 ps at output ports) take the next faster threshold, outline and pins kept (117 cells); clock-tree cells behind the startpoint left alone, after a first try that swapped them gave -6.79 ps
     - grade top +0.69 ps, +5.87 ps hold; sign-off's slack +2.03 ps setup, +5.19 ps hold; flat +2.2 ps setup, +5.9 ps hold at FF; budgets pass, tightest 16.7 ps at ``u_slice_3/enq_ready``
   * - O14
     - O14a, and first the hold buffers on those paths given up wherever every path through them keeps the 10 ps hold margin without their delay at SS (42 buffers), with their nets routed again (61 cells swapped after)
     - grade top +3.07 ps, +5.82 ps hold; the frozen design and the late change byte-equal to O13
   * - O15
     - the subtraction's operands held at zero in cycles without an answer to the reported port (``d217f70``)
     - frozen top +8.30 ps, +6.84 ps hold, cell area 13,414 um2; grade top -55.02 ps (TNS -575 ps) on the sums' carry registers of lanes 6, 0 and 7, which the ECO cannot reach. Reverted (``80b0f98``), and O13 and O14 rebuilt byte-equal
   * - O16
     - a clock gate on each port's sums (32 gates), enabled by a write, a drop or an answer of the port, a pending carry or reset (``3e2d8dc``)
     - bench, coverage and mutants pass (93.3%); frozen top +7.30 ps, +5.05 ps hold, design area 101,490 um2 (O13 101,138); sign-off's power check 191.69 mW (sequential 9.42 mW against 10.66, combinational 14.81 against 13.95); grade top -83.52 ps after routing (TNS -3,011 ps). Reverted (``92837dc``)
   * - O17
     - the frozen top's clock-tree stage takes out the placement's 12,893 setup buffers before its setup repair (``ba584ab``)
     - frozen top +14.31 ps, +4.82 ps hold, design area 101,212 um2. Reverted (``3883990``)
   * - O18
     - no scan chain begins or ends on a flop behind a useful-skew buffer (``bb12b59``)
     - frozen top and late change byte-equal to O13; grade top +6.50 ps, +5.88 ps hold, design area 101,501 um2, 5,025 hold buffers

Sign-off of runs O13 and O14
----------------------------

The slices' layouts are byte-equal to those of O10 and O11, so the rows of ``qm_slice``, ``qm_slice_eco`` and ``qm_slice_1g2`` stand.
The tops were recorded in ``--record`` runs of their own, side by side on four threads each, with the checks that give the recorded figures (lock, design, bench, size, placement, routing, power, parasitics, slack, corners, clocks, electrical, sdc, constrained, exceptions and goals); the release run below ran every check.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup at SS, hold at FF
     - cell area, power
   * - ``qm_top`` (O13)
     - 15 passed, goals open; figures recorded
     - +26.3 ps, +6.2 ps
     - 13,056 um2 (goal 11,299.9), 192.09 mW (goal 189.4)
   * - ``qm_top_eco`` (O13)
     - the same
     - +26.3 ps, +6.2 ps
     - the same
   * - ``qm_top_1g2`` (O14)
     - 14 passed, clocks failed; figures recorded
     - +6.8 ps, +5.1 ps
     - 13,429 um2, 206.43 mW

The grade's clocks check failed on port skew alone:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.091845 ns (at most 0.04165), u_occupancy.gen_lane[7].gen_port[1].bytes_high[5]$_DFF_P_/CLK at 0.6881, mean 0.5963; 2 of 1058 port registers over

That register is a sum register of lane 7, clocked through one of the grade's useful-skew buffers.
The second register over was not identified in this run.

The own checks on the same layouts: flat timing of the frozen design and after the late change +12.4 ps setup at SS, +5.9 ps hold at FF, +21.9 ps at SS, shift +276.9 ps, register files launch +67.5 ps and capture +51.5 ps; budgets pass, tightest 10.1 ps; targets, scan shift (15,895 top flops, longest chain 497), the four-state check, equivalence and the floorplan and scan check pass.
The grade: flat +2.7 ps setup at SS, +5.8 ps hold at FF, +22.0 ps at SS, shift +264.7 ps; budgets pass, tightest 17.0 ps; scan shift, equivalence, the floorplan and scan check and the routed-level check pass.
The top's sign-off bench, mutant and coverage checks on this RTL passed (mutants 93.3% over all modules and 95.0% in control, lines 99.6%, branches 99.2%).

Release run on ``c6ccabc``
--------------------------

``make signoff`` (``SIGNOFF_CORES=14``) in a clean clone of ``c6ccabc`` with an empty HOME rebuilt every level from the RTL to GDS, with the final DEF of the slice, the top and the grade's top byte-equal to the working build's (SHA-256 ``323a6271``, ``a6574302`` and ``534c8f6a``).
The flows took 52 minutes and the slices' sign-off 55.

.. code-block:: text

   SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qm_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL qm_top_eco (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults

The tops failed the release bars on their pending goals alone (``fail cell_area_um2: 13056 (at most 11300)``, ``fail power_mw: 192.09 (at most 189.4)``); DRC (260 of 1,298 windows), LVS, gatesim, mutants, equivalence, levels and the record passed.
The run was stopped in the grade top's sign-off, so the grade's top was not signed off in it and the own checks and ``make handoff`` did not run there.
A sign-off run of the grade's top with the release bars, started beside the tops on the same clone, was killed by the kernel for lack of memory after its equivalence check, with two top runs and ``make handoff`` beside it.
``make handoff`` in the working build, on byte-equal layouts, ended with exit 0 in 526 s: flat timing and the budgets passed for all three designs.

Power of the report turn (runs O16 and O17)
-------------------------------------------

The subtraction that takes an answer out of each lane's report word added 0.35 mW to the frozen top (192.09 mW against run O11's 191.74 mW), and run O15's isolation of its operands came out larger and slower.
Sign-off's power figures of run O13 put 10.66 mW in the top's sequential cells, most of it the clock pins of flops that load at every edge, so run O16 gated the clock of each port's sums (1,216 flops), whose next value equals the present one in every cycle without a write, drop or answer of the port and without a pending carry.

.. code-block:: text

   O13  power_mw 192.09  sequential 10.663  combinational 13.946  clock 5.801
   O16  power_mw 191.69  sequential  9.415  combinational 14.808  clock 5.786

The gate took 1.25 mW out of the flops, but the 32 new gates moved the tree (1,769 clock buffers against 1,592, built skew 47.0 ps against 31.0 ps), and the setup repair after it took out 1,036 of the placement's buffers where run O13's took out 3,331, so the top kept 2,920 more cells (design area +352 um2) and its combinational power rose by 0.86 mW.
The grade's top missed setup by 83.52 ps after routing, on the enables of lane 0's response-buffer gates and on the sums' carry registers, beyond what its final-stage ECO reaches, so the gate was reverted.

Run O17 tested the cause of the area on the frozen top alone: its clock-tree stage took out all 12,893 setup buffers of the placement before the setup repair, so that the repair buffered again only where the built tree needs it.
The top was 101 um2 smaller after the tree (99,022 um2 against 99,123, +14.18 ps), but the route stage's hold repair then added 3,035 buffers (run O13's 2,906), and the final top came out at 101,212 um2 and +14.31 ps against run O13's 101,138 um2 and +19.35 ps, so it was reverted as well.
With run O15 these are three attempts at the report turn's 0.35 mW; the power and the area stay in ``signoff/pending`` at run O13's figures.

Port skew of the grade (run O18)
--------------------------------

The grade's top failed sign-off's port skew at ``u_occupancy.gen_lane[7].gen_port[1].bytes_high[5]``, a sum register that the grade's useful skew clocks through a delay buffer.
It is a port register because it begins the chain of ``scan_in[29]``: the useful-skew step keeps the registers on functional port paths at their clock, but the scan chains are stitched again in clock-tree order after it, and the stitching took any flop for a chain's end.

.. code-block:: text

   SI  net63249 <- hold63248 <- hold61338 <- hold61337 <- load_slew51459 ... <- south_buffer17668 <- scan_in[29]
   CLK useful_skew20569

The stitching now trades a chain's first or last flop for the nearest flop of its chain that no useful-skew buffer clocks, and that rule also keeps the chain's end off a synchronizer's first stage, as before.
The frozen top has no useful skew, so its tree stage and final DEF are byte-equal to run O13's.
The grade's top gave -60.23 ps after the tree on two lane-5 response paths, +2.89 ps after routing (O14 +2.61 ps), and +6.50 ps with +5.88 ps of hold after its final stage (O14 +3.07 ps and +5.82 ps), with 136 endpoints in its setup ECO, 153 cells taken to a faster threshold and 22 hold buffers given up.

Sign-off's clocks and slack checks on this layout (``--only clocks,slack``, run while the pending row still stood):

.. code-block:: text

   pass port_skew/func/SS/core_clk 0.023866 ns (at most 0.04165), u_occupancy.gen_lane[3].deq_bytes[6]$_DFF_P_/CLK at 0.5707, mean 0.5945; 0 of 1058 port registers over
   pass port_skew/func/TT/core_clk 0.016721 ns (at most 0.04165), ...; 0 of 1058 port registers over
   pass port_skew/func/FF/core_clk 0.012564 ns (at most 0.04165), ...; 0 of 1058 port registers over
   fail pending/* nothing fails under the pending row qm_top_1g2:clocks: remove the row
   figures: period_ns=0.833 setup_slack_ns=0.002856 hold_slack_ns=0.005678

The port skew fell from 91.8 ps to 23.9 ps at SS, and the row was taken out of ``signoff/pending``.
Sign-off's setup slack of the grade's top is +2.9 ps, against +6.8 ps on run O14, although the layout reads +6.50 ps against +3.07.

Release run on ``228db3b``
--------------------------

``make signoff`` (``SIGNOFF_CORES=14``) in a clean clone of ``228db3b`` with an empty HOME rebuilt every level from the RTL to GDS in 50 minutes.
The final DEF of the slice, the top and the grade's top, and the GDS of the grade's top, are byte-equal to the working build's (SHA-256 ``323a6271``, ``a6574302``, ``4ec604e0`` and ``8de249cb``).

.. code-block:: text

   SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qm_top_eco (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS qm_top_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

While the two tops were being signed off, a sign-off run of the grade's top in the working build still ran beside them.
The kernel ran out of memory, killed that run first and then the run of ``qm_top``, ten minutes in (size, placement, structure, design, crossings and grid had passed).
The loop of ``make signoff`` was then stopped, and ``qm_top_eco``'s run went on alone.
The grade's top was signed off in the same clone with the command line that ``make signoff`` gives it (``--release``, seven jobs), and the remaining steps of ``make signoff`` were run there by hand.
``qm_top`` was not signed off again: its layout is byte-equal to run O13's, whose release-run sign-off on ``c6ccabc`` gave 28 passed and failed the goals alone.
For the targets check, its lock, design and bench checks were run again in the clone (bench passed).
The grade's top: setup +2.9 ps at SS, hold +5.7 ps at FF, cell area 13,420 um2, power 206.48 mW, port skew 23.9 ps at SS against 41.65 ps.

The remaining steps of ``make signoff`` in the clone passed: the own checks of the frozen design and after the late change (flat timing +12.4 ps setup at SS, +5.9 ps hold at FF, +21.9 ps at SS, shift +276.9 ps; budgets pass, tightest 10.1 ps; targets), the scan shift, the four-state checks, and the grade's flat timing, budgets, targets, scan shift, equivalence, floorplan and scan check, routed-level check and early sign-off. ``make handoff`` then ended with exit 0, with flat timing and budgets passing for all three designs.

Slice power in the top's configurations
---------------------------------------

Each top's sign-off configuration counts a slice at the specification's register-file power (4 x 1.5 mW and 5 x 1.0 mW) plus the slice's own logic power, which is typed in from the slice's sign-off run.
Those figures (9.21 mW, and 10.40 mW in the grade) were taken before the descriptor-stop mend changed the slice.
On the current layouts, the slices' sign-off runs give 74.99 mW with 65.59 mW in the register files, 75.00 mW after the late change, and 80.61 mW with 70.45 mW in the grade, so the configurations now count 20.40, 20.41 and 21.16 mW a slice.
The tops' power rows of ``runs/signoff.csv`` were written again by ``--record`` runs of the power check on the layout of run O13, and the grade's row by a ``--record`` run of the checks that give recorded figures, on run O18.

.. list-table::
   :header-rows: 1

   * - design
     - slice (mW)
     - top power before (mW)
     - top power now (mW)
   * - frozen
     - 20.21 to 20.40
     - 192.09
     - 193.61
   * - after the late change
     - 20.21 to 20.41
     - 192.09
     - 193.69
   * - grade
     - 21.40 to 21.16
     - 206.48
     - 204.56

The top's own logic is unchanged at 30.41 mW in the frozen design, so the 0.35 mW of the report turn against run O11 stands, and the figures of runs O11 to O17 above count the slices at 20.21 mW.

Release run on ``7582fe1``
--------------------------

``make signoff`` (``SIGNOFF_CORES=14``) in a clean clone of ``7582fe1`` with an empty HOME, with nothing else running on the machine, took 5 h 11 min: the flows 54 minutes, the slices' sign-off 62, the two tops 109, the grade's top 57 and the own checks 29.
The final DEF and GDS of all six levels are byte-equal to the working build's (DEF ``323a6271``, ``01f3c592``, ``d5dbf98b`` for the slices, ``a6574302`` for both tops and ``4ec604e0`` for the grade's top).

.. code-block:: text

   SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qm_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qm_top_eco (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS qm_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tops failed on their pending goals alone (``fail cell_area_um2: 13056 (at most 11300)``, ``fail power_mw: 193.61 (at most 189.4)``, 193.69 after the late change); DRC on 260 of 1,298 windows, LVS, gatesim, mutants, equivalence, levels and the record passed, with IR drop at 1.54% on VDD and 1.51% on VSS.
The grade's top gave setup +2.9 ps at SS, hold +5.7 ps at FF, port skew 23.9 ps at SS against 41.65 ps, 13,420 um2 and 204.56 mW, as its ``--record`` run did.
The lock check is not applicable in a clone outside the project's folder; ``signoff lock`` in the working tree at the same files passed.
The clone's ``runs/signoff.csv`` still held the grade's row from run O14 and the tops' power at 192.09 mW, and the record check passed within its 2%; the rows were written again by the ``--record`` runs above.

Every own check passed: flat timing of the frozen design and after the late change (+12.4 ps setup at SS, +5.9 ps hold at FF, +21.9 ps at SS, shift +276.9 ps; register-file paths +51.5 ps), the budgets (tightest 10.1 ps at ``u_slice_6/enq_data[22]``), the targets, the scan shift, the four-state checks, and the grade's flat timing (+6.5 ps setup at SS, +5.9 ps hold at FF, shift +271.4 ps), budgets (tightest 16.5 ps at ``u_slice_3/enq_ready``), targets, scan shift, equivalence, floorplan and scan check, routed-level check and early sign-off.
``make signoff`` therefore exited with the status of the two tops' goals.
``make handoff`` then ended with exit 0 in the same clone in 9 minutes, with flat timing and the budgets passing for all three designs.
