Mutants of the top
==================

The top's full sign-off run on T22 caught 27 of the 30 mutants drawn over all modules and 19 of the 20 drawn in control logic, which meets the bars of 26 and 14, but four mutants survived.
Each one was found in that run's mutated netlist (``mutants/mutated.v``, where ``+signoff_mutant=N`` switches mutant N on), and the bench was run against a copy of it to find out what the mutant changes.
The draw depends only on the RTL, which is frozen, so it stays the same from run to run.

::

  survivor 2 (all): rtl/top_event_counter.sv:16: u_ecc_log.u_corrected.value[19] stuck at 1 in '&value[31:4]', in the logic of u_ecc_log.u_corrected.saturate
  survivor 24 (all): rtl/qm_clock_gate.sv:8: u_dequeue_router.gen_lane[0].u_response_buffer.gen_entry[0].u_clock_gate.test_enable stuck at 0 at pin SE of u_slice_1.u_counters.g_queue[40].g_used.u_gate.u_cell
  survivor 27 (all): rtl/slice_free_list.sv:38: bit 3 of a constant inverted in 'found[2*i] ? index[2*i] : index[2*i+1] | 8'(1 << level)', in the logic of u_slice_7.u_free_list.second_index
  survivor 109 (control): rtl/top_axi_registers.sv:247: the value after 'end else if (core_start) begin' stuck at 1 in 'if (core_start && core_word_slice) begin', in the logic of u_axi_registers.deq_range_clear

Causes
------

Mutant 24 holds the test enable of a single clock gate low.
The report gives the net by one of its names, a test enable in a response buffer, but the mutated netlist feeds the held-low input only to the gate of the counters of local queue 40 in slice 1 (block queue 104).
In mode ``func`` that input is always low, so no run could see the fault.
The new run ``shift`` raises ``scan_en`` for 32 cycles of the RTL.
Every queue counter behind an open gate then takes its dequeue update at each edge, and the run fails when any counter keeps its count.
The same run checks that every occupancy word moves while ``occ_ready`` is low.
``design.json`` already holds twelve runs, the most that a bench may have, so the top's sign-off configuration adds ``shift`` as an extra bench of the coverage and mutant checks.

Mutant 27 sets bit 3 of the second free index whenever the lowest free entry of the remaining map lies in descriptors 208 to 215 of slice 7.
After descriptor 208 is taken, the slice takes 217, and then takes 217 a second time.
Only the ``exhaust`` run filled a slice that deep, and it filled slice 0 alone.
That run now also holds 248 descriptors at once in every slice and then drains them.
With the mutant, slice 7 answers with the packets of another queue.

Mutant 2 would make ``ECC_CORRECTED`` saturate from 0xFFF7FFF0 on, instead of from 0xFFFFFFF0.
The count starts at 0 after every core reset, no register loads it, and each corrected error needs a register write to arm it, with at most one error per slice in a cycle.
A run that counts its way there needs about 2^32 errors, more than 5 x 10^8 cycles, and a bench may only reach the count through the ports, so no short run can catch the mutant.
It is a long counter whose top bits no run within the bench's time reaches, and the mutant bars of the specification allow for such survivors.
The ``ecc`` run now checks the part of that counter that a run can reach.
Errors in the head state of all eight slices are read by requests of one cycle, three times over, so the count carries past its low four bits (24 are expected) and ``ECC_FIRST`` must capture slice 0.

Mutant 109 sets ``deq_range_clear`` in nearly every cycle.
At ``QUEUES_PER_PORT`` = 16, a 4-bit queue field can never reach 16, so ``DEQ_RANGE_REQUESTS`` counts nothing and reads 0 whether it is cleared or not.
Under any inputs this mutant is equivalent to the design.
The ``range`` run already writes the clear and reads the count back.
Sign-off did not try to prove the equivalence ("survivors were not tried for differences that no output uses: the design is too large"), so the mutant stays listed as a survivor.

Runs
----

The mutated copies were run in Verilator in ``build/mutants``: ``shift`` with mutant 24 failed (``queue 104 packet counter kept 1 with scan_en high``), and ``exhaust`` with mutant 27 failed (``lane 7 queue 7.0.4 ... page 4bea10 length 13894, expected page 2e59e9 length 2713``).
``ecc`` with mutant 2 and ``registers`` and ``range`` with mutant 109 passed.
On the real RTL, all twelve runs and ``shift`` passed in Verilator and in the simulator.
Sign-off was then run on the committed bench, with ``env -u LIBS -u SYNTH_LIBS signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage -j 3`` and the same command on ``signoff/qm_slice.toml``.

::

  PASS  bench        16 of 16 items passed, 432 s
  PASS  coverage     3 of 3 items passed, 469 s
  PASS  mutants      2 of 2 items passed, 1315 s (29 of 30 caught, 19 of 20 in control)
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: survivor 2 (all): rtl/top_event_counter.sv:16: ...
        note: survivor 109 (control): rtl/top_axi_registers.sv:247: ...
  24,all,caught,qm_top_tb.test=shift,rtl/qm_clock_gate.sv:8: ...
  27,all,caught,test=exhaust,rtl/slice_free_list.sv:38: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (full run on T22)
     - After
   * - Top mutants, all
     - 27 of 30, 90.0%
     - 29 of 30, 96.7% (28 of 30, 93.3%, without the extra bench, as at a release)
   * - Top mutants, control
     - 19 of 20, 95.0%
     - 19 of 20, 95.0%
   * - Top lines and branches covered
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Slice mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 4 and 90, as before)
   * - Slice lines and branches covered
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - Bench cycles of ``exhaust``, ``ecc``, ``shift``
     - 1,399, 9,567, none
     - 2,519, 10,529, 10,709

At a release, sign-off counts only the runs of ``design.json``, so mutant 24 counts as a survivor there, and the top stands at 28 of 30.
The slice's configuration shares the bench but has no extra bench, so ``shift`` does not count for the slice.
Gate-level simulation was not run on the changed bench, and ``shift`` is not meant for it.
