=============================
Indigobird-QM design review
=============================

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan.
Each finding below was shown with a failing case, and the plan was corrected for each unless a reason is given.
A second reading of the corrected plan found four more cases, listed after them.

The testbench runs are those of the Indigobird-QM specification, Verification plan.
The protocol models are the message model (``model/murphi/descriptor_messages.m``) and the pipeline model (``model/murphi/slice_pipelines.m``), and the reference model tests are in ``tests/test_model.py``.

Findings of the review
======================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Requests A, B, A to one slice. The state word of the first A is written back at the edge at which the second A reads it, and the loop register holds B by then, so the second A reads a stale word. A packet leaves twice, or a merge or a link is lost.
     - high
     - Every state write still in flight is forwarded by queue number and the youngest wins (three entries on the enqueue side, two on the dequeue side). Queue compares are made in the read stage, so only a select enters the one-cycle loops. The macro model returns X on a read of a word written in the same cycle.
     - ``hazards`` (A, B, A and A, B, C, A, two-queue interleave), pipeline model, ``test_interleave_matches_fifo_per_queue``
   * - DR-2
     - Descriptor 17 held next = 42 for queue B, was freed and then taken by queue A as its tail. A drains to 17, reads next[17] = 42 with clean check bits and takes a descriptor of B as its head.
     - high
     - A tail index per queue in flops. An exhausted head has a successor exactly when its index differs from the tail index, and the tail index moves when the link write becomes readable.
     - ``hazards`` (descriptor reuse, enqueue against the last pop at -3 to +3 cycles), message model, ``test_descriptor_reuse_does_not_follow_stale_pointer``, ``test_enqueue_against_last_pop``
   * - DR-3
     - Split write-backs, refills after an exhausted head and refills posted by enqueues all write the head state, and A (last packet, successor linked) followed by B puts two writes on one port in one cycle.
     - medium
     - One head-state write slot per cycle at a fixed stage. Refills wait in a queue for a free slot, and a request that meets its own pending refill is held through ``deq_req_ready``.
     - ``hazards`` (pending-refill stall, one write per cycle asserted in the memory wrapper), ``latency``
   * - DR-4
     - Four same-page packets reach an empty queue and an early refill seals the first descriptor, so one burst takes two descriptors. Without a tail index every head load would seal the tail of a deep queue too.
     - medium
     - The seal applies only when the loaded index equals the tail index while ``open`` is set, so it happens only when the head has caught the tail. It stays a third reason to close a run, because merging into the head copy would need a second writer of the head state.
     - ``hazards`` (descriptors per burst in a deep and a shallow queue), ``test_burst_in_deep_queue_takes_one_descriptor_per_four_packets``, ``test_burst_in_shallow_queue_is_split_by_the_seal``
   * - DR-5
     - A 16-bit timestamp in 16-cycle units wraps at 953 us, and one port can hold 1,024 packets of a slice for 1.34 ms at 100 Gb/s, so a packet that waited 1.0 ms reads 47 us and loses its mark.
     - medium
     - A 20-bit timestamp, which wraps at 15.25 ms. The timestamp of a run is that of its first packet.
     - ``registers`` (short threshold), the long testbench run (1 ms against 0.5 ms), ``test_mark_after_one_millisecond``, ``test_mark_across_time_base_wrap``
   * - DR-6
     - The reset synchronizer and its stages leave ``enq_ready`` and ``deq_req_ready`` high for several edges after the pin falls, and on release the spine and the slices leave reset on different edges, so an AXI read of slice 0 in the first ``cfg_clk`` cycle after release reaches a slice still in reset.
     - high
     - Port ready and valid outputs are gated by the reset stage of the logic behind them and released by one flag that is set after the farthest slice reports its release. AXI accesses to the core domain use the same flag and complete with SLVERR while it is low. The specification gives both latencies in cycles and the minimum length of each reset.
     - ``reset_core``, ``reset_cfg``, ``reset_both``, ``test_core_reset_alone``, ``test_cfg_reset_alone_keeps_core_state``
   * - DR-7
     - One paused port fills its slice with one-packet runs, the slice runs out of descriptors, its skid FIFO fills, and ``enq_ready`` falls on all four lanes.
     - high
     - No drop, because the interfaces have no path to return a page. The admission contract gives the packets per port that always fit, counting the descriptors kept by drained queues, exhaustion is counted, and the integration notes state the effect on all lanes.
     - ``exhaust``, ``test_admission_limit_never_exhausts``, ``test_exhaustion_stops_every_lane_and_loses_nothing``
   * - DR-8
     - A double error in next[D7] of queue A. Following the raw index frees a descriptor of queue B, and stopping leaves the later descriptors of A allocated for ever. Head and tail state have the same gap.
     - medium
     - An uncorrectable error in the state, a next pointer, a descriptor or a length pack of a queue sets its ``poisoned`` flag and is logged. The queue answers with length 0 and drops its enqueues, which are counted, until a core reset.
     - ``ecc``, the ``test_double_error_*`` tests
   * - DR-9
     - At ``QUEUES_PER_PORT`` below 16 a request for queue 9 decodes to the flops of another queue and reads a head-state word that was never written.
     - medium
     - Queue fields at or above the parameter are checked at the distributor and the dequeue router for any value, dropped or answered with length 0, counted, and kept out of the occupancy sums.
     - ``range``, ``test_range_checks`` at 8, 13 and 16
   * - DR-10
     - 4,140 um2 of cells and 2,294 um2 of macros in a core of 10,750 um2 give 59.9% before growth, and 7 to 16 points of taps, tree and repair put the placed slice at 67% to 76%.
     - medium
     - The outline counts placed cells after the clock tree and repair. First estimate 138 x 86 um, set from the first placement with clock tree and repair and fixed at RTL freeze.
     - first slice placement with clock tree and repair, reporting utilization
   * - DR-11
     - About 580 east-west wires cross the middle of the spine on M2, M4 and M6, because the slices block M1 to M6 and M7 runs north to south, and a spine of 24 um has 875 tracks of M4 and M6 for them and all local wiring.
     - medium
     - A spine of about 36 um, sized again from the wire count of the RTL.
     - global route of the top with the slice abstracts, reporting overflow of M4 and M6 in the spine
   * - DR-12
     - The rule that sets ``QUEUES_PER_PORT`` nearest 36,000 cells could pick 13 and drop queues without a capacity reason.
     - medium
     - No change. The size of a slice is set at 36,000 cells and the parameter exists to reach it, and DR-9 covers every value that is not a power of two.
     - first synthesis at 16 and at the chosen value

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - SR-1
     - Refills need a head-state write slot of their own, so the dequeue rate falls below four per cycle. With one-packet runs every pop exhausts its head and posts a refill, which may use only an idle slot, and none is idle at full rate.
     - high
     - A ``head_valid`` flag per queue in flops. An exhausting pop writes no head state and clears the flag, so its slot is free, and a waiting refill takes it.
     - ``workload`` (one-packet runs on four slices), pipeline model, ``test_one_packet_runs_all_answered``
   * - SR-2
     - A poisoned queue drops packets without limit and the buffer pages of those packets are lost. Its occupancy does not rise, so admission keeps sending, and the buffer drains of pages.
     - high
     - While a port has a poisoned queue its occupancy packets field reads all ones, and the admission contract requires admission to stop sending to that port.
     - ``ecc``, ``test_double_error_in_next_pointer_poisons_only_its_queue``
   * - SR-3
     - Forwarding cannot serve a next-pointer read that meets a byte-masked write to another field of the same word, because the macro read data is undefined for the whole word.
     - medium
     - The read is repeated in the next cycle until it meets no write to its word.
     - ``hazards`` (next-pointer word collisions), pipeline model with several descriptors in one word, ``test_next_pointer_word_shared_by_queues``
   * - SR-4
     - The skew between the ``core_clk`` and ``cfg_clk`` ports has no limit and is not in the timing, so a path between the clocks can fail in the chip while it passes at the block.
     - medium
     - The specification gives a maximum skew of 20 ps in either direction between the two clock ports, the constraints add it to the setup and hold uncertainty of paths between the clocks, and the integration notes give it to chip integration as a requirement.
     - timing of both modes at SS and FF with the added uncertainty, flat timing of the top

Findings of the first full layout pass
======================================

The first layout of both levels showed two faults of the architecture as built.
The changes that followed were read against the requirements and the plan in the same way before they were made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - LR-1
     - The slice budgets assume a register on both sides of the boundary, but the top drove ``enq_data`` from the read mux of its skid FIFO and took ``reg_rsp_*``, ``ecc_event_*``, ``poisoned_ports`` and ``rst_done`` into the spine centre without a register. In a flat estimate 1,236 of 1,952 slice pin arrivals were over their budgets, ``enq_data`` by up to 373 ps.
     - high
     - Each skid FIFO has an output register beside its slice, and a station beside each slice registers the register window, error injection and events, poisoned ports and the reset report. Enqueues reach the slice one cycle later, slice register accesses take one ``cfg_clk`` cycle more and the readies rise one edge later after a core reset. The dequeue path is unchanged.
     - partition budget check on the routed views, ``registers`` (access latency), ``reset_core`` and ``reset_both`` (release edges)
   * - LR-2
     - The entry clock gates of a response buffer were enabled by a push that depends on ``deq_rsp_ready``, so the buffers of the western lanes had to lie near the east ports, 400 um from their stations, or take delayed gate clocks and some 14,000 hold buffers.
     - medium
     - Every arriving response is written at the write pointer, also when it bypasses to the output register, whose read pointer then passes over that entry at once. Only the read pointer, the count and the output register depend on the ready. The slot credits keep the entry free. The output registers and pointers stand in the east cap and the entries are placed freely.
     - ``backpressure``, ``workload``, ``latency``
