Release run
===========

Release 1.2
-----------

Release 1.2 adds the 1.2 GHz grade (``qm_slice_1g2``, ``qm_top_1g2``) and leaves the released design as it was.
Its release run is the second below, on commit ``136f4f5``; the commits after it add ``make release-sums``, the
sums that it wrote and these records, and change no input of a stage. The first release run, on ``f7367ee``,
gave the same results on the machine that the project ran on before; its build folder went with that machine.
The design, the constraints and the flow of ``136f4f5`` are those of ``f7367ee``, except that the spine
crossings' layers are set through a procedure of the layout hooks (the same command as before) and ``make ci``
and ``make signoff`` check the free space first (a failed ``make ci`` also prints the stages' error lines). A
clean clone of ``1dd36f7``, which has both changes, had rebuilt all six levels (``make flow eco-layout eco-top
grade-flow``) with DEF and GDS byte-equal (``cmp``) to the first run's.

Second run, commit ``136f4f5``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` (``SIGNOFF_CORES=14``) in a clean clone with an empty HOME, outside the work folder, on a
machine of 15 cores and 48 GiB. It rebuilt every level from the RTL to GDS, the late change and the grade
included, signed off the six configurations with the release bars and ran the own checks of the three designs.
It ended with EXIT 0 after 7,806 s (2 h 10 min).

.. code-block:: text

  SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS qm_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  FLAT TIMING PASS, BUDGETS PASS, TARGETS PASS        frozen: setup +14.5, hold +5.9 FF / +26.2 SS, shift +317.7 ps
  scan shift qm_slice: PASS (12 chains, 5455 scan flops, longest 455)
  scan shift qm_top: PASS (128 chains, 14551 scan flops, longest 455)
  xcheck qm_slice, qm_top: PASS (346 and 347 cycles)  frozen and patched RTL
  FLAT TIMING PASS, BUDGETS PASS                      after the late change: setup +14.6, hold +5.9 / +26.2 ps
  FLAT TIMING PASS, BUDGETS PASS, TARGETS PASS        grade: setup +11.1, hold +6.2 FF / +22.2 SS, shift +262.6 ps
  scan shift qm_slice: PASS (12 chains, 5456 scan flops, longest 455)    grade
  scan shift qm_top: PASS (128 chains, 14551 scan flops, longest 455)
  equiv qm_slice, qm_top: EQUIVALENT (exit 0)         grade's routed netlists against the patched RTL
  qm_slice_1g2: PASS ... pins_as_released=260         floorplan and scan, pins as released
  qm_top_1g2: PASS ... port_reach_margin=37.6 ... pins_as_released=1313
  qm_slice_1g2: setup +16.22 ps, hold +15.30 ps, 0 router violations, 0 unrouted nets   layout timing, routed
  qm_top_1g2: setup +5.91 ps, hold +6.09 ps, 0 router violations, 0 unrouted nets
  EXIT 0

- ``make handoff`` then ended with exit 0 in the same clone in 177 s, with FLAT TIMING PASS and BUDGETS PASS
  in ``build/handoff/frozen``, ``build/handoff/eco`` and ``build/handoff_1g2/grade``.
- The clone was then brought forward to ``4173057`` (the release-sums targets alone), where ``make
  release-sums`` wrote runs/release-1.2.sha256 without redoing a stage. ``make release-sums-check`` passed on
  that clone and failed (exit 2, one sum that did not match) on a copy of the file with one digit changed.
- A clean clone of ``4408ec9`` with an empty HOME then rebuilt all six levels (``make flow eco-layout eco-top
  grade-flow``, 880 s, EXIT 0), and ``make release-sums-check`` found all twelve files equal to the sums.
- Every figure in the six sign-off reports equals its row in runs/signoff.csv to the row's rounding, except the
  frozen slice's power: 74.79 mW against the row's 75.04 mW, with the same cell area and wire length. The
  changed slice reads 74.80 mW as its row does, and the top's power grid was sized for a slice of 74.79 mW
  (runs/routing-top.rst, Top power grid). The row was recorded at ``7592317``, before three commits to the bench
  (``fe938fc``, ``0dd7d14``, ``e42bba6``) that change the workload whose activity sign-off's power reads; no run
  was made to show that they make the 0.25 mW.
- The lock check was not applicable in the clone, as for release 1.1; ``signoff lock`` in the work folder gave
  LOCK PASS (0 of 7 locked files missing or changed, 0 pending rows).
- DRC ran on the windows that it samples, as it states; no further draw was made.
- The run's DEF and GDS could not be compared byte for byte with the first run's, which were on the earlier
  machine. Its flat figures and own checks equal the first run's where these records give them (below, in
  runs/grade-1g2.rst and in the README's release 1.1 table).

First run, commit ``f7367ee``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run was ``make signoff`` (``SIGNOFF_CORES=14``) in a clean clone with an empty HOME, outside the work
folder, on the earlier machine. The clone was made at ``bca6102`` and brought forward to ``f7367ee`` while the
slices were signed off, before the tops: the commits between them change runs/ and doc/ only, among them the
grade top's record rows, which its sign-off compares. It ended with EXIT 0 after 9,067 s (2 h 31 min).

.. code-block:: text

  SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS qm_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  FLAT TIMING PASS, BUDGETS PASS, TARGETS PASS                       frozen design
  scan shift qm_slice: PASS (12 chains, 5455 scan flops, longest 455)
  scan shift qm_top: PASS (128 chains, 14551 scan flops, longest 455)
  xcheck qm_slice, qm_top: PASS (346 and 347 cycles)                 frozen and patched RTL
  FLAT TIMING PASS, BUDGETS PASS                                     after the late change
  FLAT TIMING PASS, BUDGETS PASS, TARGETS PASS                       grade: setup +11.1, hold +22.2 ps at SS
  scan shift qm_slice: PASS (12 chains, 5456 scan flops, longest 455)    grade
  scan shift qm_top: PASS (128 chains, 14551 scan flops, longest 455)
  equiv qm_slice, qm_top: EQUIVALENT (exit 0)                        grade's routed netlists against the patched RTL
  qm_slice_1g2: PASS ... pins_as_released=260                        floorplan and scan, pins as released
  qm_top_1g2: PASS ... port_reach_margin=37.6 ... pins_as_released=1313
  qm_slice_1g2, qm_top_1g2: ROUTED PASS                              0 router violations, 0 unrouted nets
  EXIT 0

- The clone's frozen slice, changed slice, top and changed top have DEF and GDS byte-equal (``cmp``) to those of
  release 1.1's release run (clone of ``3b90456``), and the grade's equal those of run G9, whose ``--record``
  runs gave the rows in runs/signoff.csv (both SIGNOFF PASS, 28 and 29 checks passed).
- The lock check was not applicable in the clone, as for release 1.1; ``signoff lock`` in the work folder at
  the same commit gave LOCK PASS (0 of 7 locked files missing or changed, 0 pending rows).
- DRC ran on the windows that it samples, as it states; no further draw was made.
- ``make handoff`` then ended with exit 0 in the same clone, with FLAT TIMING PASS and BUDGETS PASS in
  ``build/handoff/frozen``, ``build/handoff/eco`` and ``build/handoff_1g2/grade``.
- Releases 1.0 and 1.1 were rebuilt afterwards from their own commits, each in a clean clone with an empty
  HOME (``make flow eco-layout eco-top``, 9 min each, EXIT 0). Release 1.1's slice, changed slice, top and
  changed top have DEF and GDS byte-equal to this run's. Release 1.0's slice and changed slice are byte-equal
  too; its top, T36, is another layout, and its routed figures equal its records at that commit (setup
  +19.48 ps, hold +5.63 ps).

The first CI run on the work after this release (``82cf597``) failed after 63 s. The machine's disk was full
with the build folders of earlier runs, so the slice's stages could not write their databases (the layout program's log says the device has no
space left, seen again on a clean clone in that state) and every later part failed on them.
With those folders removed, ``.ci/run`` on a clean clone of the same commit with an empty HOME ended with EXIT
0 after 1,283 s. ``make ci`` and ``make signoff`` now check the build folder's free space first (10 GB and
40 GB; a CI build takes 3.9 GB and this release run's clone 31 GB), and a failed CI prints the stages' error
lines. The check was seen to fail with ``SIGNOFF_SPACE_GB=100`` on a disk with 58 GB free.

Release 1.1
-----------

Release 1.1 is commit ``3b90456``. Its release run was ``make signoff SIGNOFF_JOBS=7`` in a clean clone of that
commit with an empty HOME, in a folder outside the work folder. It rebuilt both levels from the RTL to GDS with
the late change, ran the full sign-off of the four configurations with the release bars, and then the project's
own checks of both designs. It ended with EXIT 0 after 5,315 s (1 h 29 min).

.. code-block:: text

  SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  FLAT TIMING PASS
  BUDGETS PASS
  TARGETS PASS
  scan shift qm_slice: PASS (12 chains, 5455 scan flops, longest 455, 1.9 s)
  scan shift qm_top: PASS (128 chains, 14551 scan flops, longest 455, 2.9 s)
  xcheck qm_slice: PASS (346 cycles checked, ...)    frozen RTL
  xcheck qm_top: PASS (347 cycles checked, ...)
  xcheck qm_slice: PASS (346 cycles checked, ...)    patched RTL of the late change
  xcheck qm_top: PASS (347 cycles checked, ...)
  FLAT TIMING PASS
  BUDGETS PASS
  EXIT 0

- The top's goals (cell area below 11,300 um2, power at most 189.4 mW), levels and record passed in both top
  runs. Record compared 19 figures with runs/signoff.csv, whose top rows come from the ``--record`` runs of T41
  (``qm_top`` in the project's own build folder, ``qm_top_eco`` in a first clone), both SIGNOFF PASS with 29
  checks passed.
- The lock check was not applicable in the clone: the locked list lies beside the work folder, and the clone
  stood elsewhere. ``signoff lock`` in the work folder at the same commit gave LOCK PASS (0 of 5 locked files
  missing or changed, 0 pending rows).
- DRC ran on 260 of the top's 1,298 windows, as it states. No further draw was made for this release.
- The clone's slice and changed slice DEF and GDS are byte-equal (``cmp``) to those of release 1.0 rebuilt from
  ``7629383`` in a clone of its own, and its top DEF equals T41's.

.. list-table:: The top in release 1.0 and 1.1 (sign-off and own checks of the release runs)
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - Setup at SS, hold at FF (sign-off)
     - +48.5 ps, +3.3 ps
     - +11.2 ps, +5.0 ps
   * - Cell area, power
     - 11,682.2 um2, 189.44 mW
     - 11,148.5 um2, 189.09 mW
   * - Wire
     - 905,419 um
     - 877,289 um
   * - Flat setup at SS, hold at FF and SS (frozen)
     - +14.5, +5.6, +19.7 ps
     - +14.49, +5.90, +26.19 ps
   * - Flat setup at SS after the late change
     - +14.6 ps
     - +14.58 ps
   * - Flat shift setup at SS
     - +282.7 ps
     - +317.7 ps
   * - Partition budgets, tightest pin
     - 42.0 ps (``u_slice_2/reg_req_address[7]``)
     - 26.2 ps (``u_slice_2/reg_rsp_rdata[22]``)
   * - Mutants at the release
     - three survivors (runs/mutants.rst)
     - the same three

The slice figures equal release 1.0's, since the slice is the same layout.

``make handoff`` was then run in the same clone and ended with exit 0, with FLAT TIMING PASS and BUDGETS PASS
for both designs.

A first attempt, on the preceding commit ``4be4f45``, passed ``--release --record`` to every run. Sign-off
refused that in all four (``CI and releases compare figures with the record; write it in a run of your own``),
so no configuration was signed off there; the own checks passed except the targets check, which lacked the
top's report. The record runs of T41 were then made on their own, their rows committed as ``3b90456``, and the
release run above made from it.

Release 1.0
-----------

Release 1.0 is commit ``7629383``. Its release run was ``make signoff SIGNOFF_JOBS=6`` in a clean clone of that
commit with an empty HOME. It rebuilt both levels from the RTL to GDS, applied the late change at both levels,
ran the full sign-off of ``qm_slice``, ``qm_slice_eco``, ``qm_top`` and ``qm_top_eco`` with the release bars
(``--release``), and then the project's own checks of both designs. It ended with EXIT 0 after 5,676 s
(1 h 35 min): about 9 minutes to rebuild, 19 minutes for the two slice runs side by side, 62 minutes for the
two top runs side by side (most of it in the top's DRC), and 4 minutes for the own checks.

.. code-block:: text

  SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  FLAT TIMING PASS
  BUDGETS PASS
  TARGETS PASS
  scan shift qm_slice: PASS (12 chains, 5455 scan flops, longest 455, 1.7 s)
  scan shift qm_top: PASS (128 chains, 14551 scan flops, longest 455, 4.1 s)
  xcheck qm_slice: PASS (346 cycles checked, 0.1 s, ...)
  xcheck qm_top: PASS (347 cycles checked, 0.3 s, ...)
  FLAT TIMING PASS
  BUDGETS PASS
  EXIT 0

The top's ``levels`` check passed in both top runs, because the slices' runs had passed on the same GDS before
the tops started. Every report says ``release: true`` and lists no check left out.

At a release only the design's own bench counts for mutants and coverage, so the top's shift run (an extra bench)
does not. The top's mutant figure is then 93.3% (28 of 30) instead of 96.7%, with the same three survivors that
``runs/mutants.rst`` explains.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``qm_slice``
     - ``qm_slice_eco``
     - ``qm_top``
     - ``qm_top_eco``
   * - Setup slack at SS
     - +37.7 ps
     - +37.8 ps
     - +48.5 ps
     - +48.5 ps
   * - Hold slack at FF, at SS
     - +13.7 ps, +24.9 ps
     - +13.7 ps, +23.1 ps
     - +3.3 ps, +17.8 ps
     - +3.3 ps, +17.8 ps
   * - Shift setup at SS
     - +7,591 ps
     - +7,589 ps
     - +286.7 ps
     - +286.7 ps
   * - Static IR drop
     - 0.736%
     - 0.736%
     - 1.52%
     - 1.52%
   * - Power
     - 74.8 mW
     - 74.8 mW
     - 189.4 mW
     - 189.4 mW
   * - Placed cells
     - 30,965
     - 30,982
     - 81,547
     - 81,547
   * - Lines, branches covered
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 90.0%, 90.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Late change
     -
     - 17 added, 0 removed, 0 resized, 0 moved, 50 nets rerouted
     -
     - 0 added, 0 removed, 0 resized

Every figure equals its row in ``runs/signoff.csv`` (the record check passed in all four runs), and the top's
setup slack is the same to the femtosecond, 0.048504 ns. The rebuild is deterministic, so the clone's layouts are
those of the frozen design (slice run 7, top T36) and of the late change.

The project's own checks gave the figures below, for the frozen design and after the late change.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Frozen
     - After the late change
   * - Flat timing, func, SS setup and hold
     - +14.5 ps, +19.7 ps
     - +14.6 ps, +19.7 ps
   * - Flat timing, func, FF hold
     - +5.6 ps
     - +5.6 ps
   * - Flat timing, shift, SS setup and FF hold
     - +282.7 ps, +5.6 ps
     - +282.7 ps, +5.6 ps
   * - Partition budgets, tightest pin
     - 42.0 ps inside, ``u_slice_2/reg_req_address[7]``
     - 42.0 ps inside, the same pin
   * - Clock mismatch between levels
     - 15.5 ps (``u_slice_6`` against ``qm_top``), limit 60 ps
     - not checked; the budgets report gives the same clock latency at every level
   * - Equivalence of the changed slice with the patched RTL
     -
     - EQUIVALENT (exit 0)

``make handoff`` was then run in the same clone, after the release run, since it is not part of ``make signoff``.
It ended with exit 0, with FLAT TIMING PASS and BUDGETS PASS for both designs. Each corner's view is written in a
session of its own, and the first clock-to-output arc of the top's view reads 436 ps at SS, 307 ps at TT and 232 ps at
FF (the slice's 190, 135 and 102 ps), so no view carries another corner's delays.

More DRC draws
--------------

After the release run, sign-off's DRC was run again in the same clone on other draws of windows
(``signoff run ... --only drc --seed N``), each on the GDS that the release run had signed off.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Draws
     - Windows a draw
     - Violations
     - Time a draw
   * - ``qm_top``
     - 5: the release run's and seeds 2 to 5
     - 260 of 1,298
     - 0 in each
     - 2,783 to 3,128 s at ``-j 5``
   * - ``qm_slice``
     - 7: the release run's and seeds 2 to 7
     - 36 of 126
     - 0 in each
     - 465 to 515 s at ``-j 3``
   * - ``qm_slice_eco``
     - 6: the release run's and seeds 2 to 6
     - 36 of 126
     - 0 in each
     - 419 to 464 s at ``-j 3``

The draws overlap. Counted by the centres of the window clips that each run left in its folder, the slice's seven
draws cover 92 of its 126 windows, and the changed slice's six draws cover 88 and hold all 17 added cells. The
number of distinct windows of the top's draws was not established, since that count merged windows there.

Limits of the run
-----------------

- Sign-off's DRC of the top ran on 260 of its 1,298 windows of 10 um and that of the slice on 36 of 126, as it
  states. The release run's draw of the changed slice held none of the 17 added cells.
- The register files have typical-only timing views and the specification's power, so every timing and IR figure
  that involves them is an estimate.
- The project's scan shift ran on the routed netlists of the frozen design, and its four-state reset check on the
  frozen RTL. The release run left out both for the design after the late change. The scan shift of the changed
  slice's routed netlist was run afterwards in the same clone (``checks/scan_shift/scan_shift.py
  build/qm_slice_eco/final.v``) and passed: 12 chains, 5,456 scan flops, longest 456. The four-state reset check
  was not run on the patched RTL.

First attempt
-------------

The first attempt ran on ``6af9ffb`` without the release bars and ended with EXIT 2 after 10,771 s. It showed
three faults of the target, all fixed before the release run:

- The late change's sign-off runs read the patched bench copy, and the target did not make it first. Both runs
  stopped with ``there is no file build/eco/tb/qm_tb_pkg.sv``. The target now makes the copy first.
- The targets check ran before the top's sign-off report existed (``missing source:
  build/signoff/qm_top/report.json``), because the own checks ran beside the sign-off runs. They now follow them.
- The tops ran beside the slices, and their levels check found no passing run of the slice on that GDS
  (``fail qm_slice: no run of its own has judged this GDS``). The slices now run first, and then the tops.

Apart from levels, every check passed in all four runs of that attempt.
