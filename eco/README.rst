===============================
Late change: color in the merge
===============================

After the frozen design was signed off, the merge compare of the slice was given the color, so that a packet of another color no longer joins the open run of its queue.
A color mismatch closes the run as a page mismatch does.
The rule and its effect at the ports are given in the Indigobird-QM specification, Color in the merge compare, and in the interface manual, Dequeue lanes.

The frozen RTL, testbench, constraints and scripts are left as they are, so that make still rebuilds the frozen databases.
The change is kept as patches, which make applies to copies under ``build/eco``.

Function
========

.. list-table:: Files of the change
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``eco/rtl.patch``
     - the merge compare of ``slice_enqueue``, against ``rtl/``
   * - ``eco/tb.patch``
     - the testbench for the changed design, against ``tb/``
   * - ``eco/function.mk``
     - the make targets below
   * - ``designs/qm_slice_eco.json``, ``designs/qm_top_eco.json``
     - the changed design at each level, naming the patched copies
   * - ``signoff/qm_slice_eco.toml``, ``signoff/qm_top_eco.toml``
     - sign-off of the changed design, with the locked limits of the frozen levels

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``eco-function``
     - ``build/eco/rtl`` and ``build/eco/tb``, the patched copies, and ``build/eco/files.f``, the file list of the patched RTL; redone when a patch or a source changes, and failing when a patch does not apply exactly
   * - ``eco-bench``
     - sign-off's lock, design, bench, mutant and coverage checks of both changed levels, in ``build/eco/signoff/qm_slice_eco.bench`` and ``build/eco/signoff/qm_top_eco.bench``

The RTL change adds a register and a select to the enqueue pipeline.
The colors of the runs held in the three write entries are compared in the read stage, where the queue numbers are compared, and the register keeps the result of the entry that the queue compare selects.
The entry one stage ahead has not decided its run yet, so its packet's color stands for the run's, which is exact because no packet of another color can merge.
The run read from the tail-state memory is compared in the merge stage from registers.
The merge loop from the open-tail register therefore gains one input of the final AND of ``merge_match`` and no compare.

The testbench patch changes these things:

- the scoreboard closes a run on a color change, and counts the packets of a new run from zero, so that the color of every packet whose run is certain is checked exactly,
- the ``registers`` run now expects the packet of another color on the open page to take a descriptor of its own,
- the ``hazards`` run sends every ordered pair of the four colors on one page of a queue in every slice, behind a stored packet so that no seal closes the run, at gaps of 1, 2, 3 and 4 cycles, which take the earlier run from each write entry and from the memory, and checks the descriptors taken in each slice and the colors answered,
- the ``hazards`` run also sends pages P, Q and P of one color to one queue with the second P two or three cycles after Q, so that a run two entries back with the open page must not be merged into.

The frozen testbench passes on the changed RTL, because it sends packets of one page in one color.
The patched testbench fails on the frozen RTL, in ``hazards`` (16 descriptors taken by the color pairs at a gap of one cycle against 28 expected, and the colors answered) and in ``registers``.

Results
-------

Both configurations were run with ``make eco-bench`` on the patches of this tree (sign-off's lock, design, bench, mutant and coverage checks, SIGNOFF PARTIAL because the layout checks were left out).

.. list-table:: Function checks of the changed design
   :header-rows: 1

   * - Figure
     - ``qm_slice_eco``
     - ``qm_top_eco``
   * - enqueues and dequeues per cycle (``workload``)
     - 4.000 and 4.000
     - 4.000 and 4.000
   * - dequeue latency (``latency``)
     - 8 cycles
     - 8 cycles
   * - lines and branches covered
     - 99.6% and 99.5%
     - 99.6% and 99.2%
   * - mutants caught, of 30 over all modules
     - 27 (90.0%)
     - 29 (96.7%)
   * - control mutants caught, of 20
     - 18 (90.0%)
     - 19 (95.0%)

The slice's draw is kept to ``slice_enqueue`` and ``qm_slice``, which sign-off cannot keep, and it holds two mutants of the changed compare, both caught by ``hazards``.
The top draws as the frozen top does, and one of its mutants is the compare of the run two entries back stuck at 1 in ``u_slice_3`` alone, which the color pairs in every slice catch.

The survivors at the slice are in logic that the change leaves as it was, and none has a test yet:

- the reset value of ``ecc_event_uncorrectable``, which the top reads only while ``ecc_event_valid`` is high,
- the reset of ``e2_valid``, which differs only after a reset shorter than the specified minimum,
- the reset input of ``u_dequeue`` held low, and an inverted error injection select in ``qm_slice``,
- bit 0 of the timestamp of the run three entries back, whose error of one time-base unit lies inside the tolerance of the bench's mark check.

The survivors at the top are the saturation of the corrected-error counter, which needs about 2^32 errors, and the clear of ``DEQ_RANGE_REQUESTS`` by a slice register access.
