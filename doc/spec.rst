=============================
Indigobird-QM specification
=============================

Indigobird-QM is the egress queue manager of one pipe of a 51.2 Tb/s switch.
It keeps the packet descriptors of 32 egress ports of 100 Gb/s in linked lists of compressed descriptors, takes four enqueues and four dequeues per cycle at 1.1 GHz, and reports the occupancy of every port to ingress admission.
The chip holds 16 copies, one per pipe.

The block is built in ASAP7 at two levels.
The slice ``qm_slice`` is hardened once and placed eight times (``u_slice_0`` to ``u_slice_7``).
Each slice owns four ports and ``4 x QUEUES_PER_PORT`` queues, stores their descriptors in nine SRAM macros and takes at most one enqueue and one dequeue per cycle.
The top level ``qm_top`` places the slices in two rows of four around a horizontal spine, which holds the enqueue distributor, the dequeue router, the occupancy sums, the AXI4-Lite register file, the ECC log and the reset distribution.
The port and register tables are in the Indigobird-QM interface manual.

.. list-table:: Names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Levels
     - ``qm_top``, ``qm_slice``
   * - Slice instances
     - ``u_slice_0`` to ``u_slice_3`` in the upper row from west to east, ``u_slice_4`` to ``u_slice_7`` in the lower row from west to east
   * - Clocks (the SDC name equals the port name)
     - ``core_clk`` (909 ps), ``cfg_clk`` (1818 ps)
   * - Resets
     - ``core_rst_n`` and ``cfg_rst_n`` at the top, ``rst_n`` at the slice
   * - Modes
     - ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, every clock at 10 ns)
   * - Sizing parameter
     - ``QUEUES_PER_PORT``, 8 to 16, default 16, set in the package ``qm_pkg``

Queue numbers
=============

A queue is named at the top by a 9-bit number {slice[2:0], port[1:0], queue[3:0]}.
Inside a slice the local queue number is {port[1:0], queue[3:0]}, which selects one of 64 queue slots.
A queue field at or above ``QUEUES_PER_PORT`` is out of range for every value of the parameter, including values that are not a power of two.
Out-of-range enqueues are dropped at the enqueue distributor and out-of-range requests are answered with length 0 (see Range checks).

Clocks
======

``core_clk`` runs the whole datapath: the slices, the spine, the occupancy sums and the ECC log.
``cfg_clk`` runs only the AXI4-Lite slave and its register file.
It is made from ``core_clk`` by the chip's clock divider and enters the block as a port, with each rising edge aligned to every second rising edge of ``core_clk`` at the block boundary.
The AXI port therefore has its own clock at the boundary.

The two clocks are related, and every path between them is timed as an ordinary synchronous path, with no synchronizer.
The core logic cannot tell which of two ``core_clk`` edges is aligned with a ``cfg_clk`` edge, so each transfer between the domains uses a four-phase level handshake: the request level is raised in the ``cfg_clk`` domain, the acknowledge level in the ``core_clk`` domain, and the data is held stable while either level is high.
This works for both phases.

The skew between the ``core_clk`` and ``cfg_clk`` ports must not exceed 20 ps in either direction.
The constraints add it to the setup and hold uncertainty of every path between the two clocks, which gives 47 ps for setup and 28 ps for hold on those paths.
Chip integration must meet this limit at the block boundary (see the Indigobird-QM integration notes).

Resets
======

The block has one reset per clock domain, ``core_rst_n`` and ``cfg_rst_n``, both active low.
Each is asserted asynchronously at its pin and sampled by a two-flop synchronizer (``qm_sync``) in its own domain, because no ASAP7 scan flop has an asynchronous reset.
Every other register has a synchronous reset.
The core reset is then carried through pipelined stages to the spine stations and to the ``rst_n`` input of every slice, which pipelines it again before its logic.

A reset of one domain leaves the other domain running.
A core reset alone empties every queue, returns every descriptor to the free list, clears every counter, poisoned flag and ECC count, and restarts the time base.
The AXI slave keeps answering.
Registers that live in the ``cfg_clk`` domain (``ID`` and ``STATUS``) are read normally, and every access that needs the core domain completes with SLVERR until the core is ready again.
A ``cfg_clk`` reset alone returns the AXI slave to idle and drops any transfer in progress.
Traffic on the enqueue, dequeue and occupancy ports goes on undisturbed, and the core registers keep their values.

No port accepts a transfer while the logic behind it is in reset.
The ready and valid outputs of a port are forced low by the local reset stage of the logic behind it, so they fall no later than that logic enters reset.
On release they stay low until one flag, ``core_ready``, is set.
The flag is set only after every slice reports through its ``rst_done`` output that its last reset copy has released and the core logic of the top is out of reset.
The AXI ready outputs are low while the ``cfg_clk`` domain is in reset.
No SRAM is cleared at reset.
The valid state of every queue lives in flops, so no SRAM word that was never written is read.

The figures below count rising edges of the clock of the domain.
For assertion, edge 1 is the first edge at which the pin is sampled low, and for release the first edge at which it is sampled high.
An output that falls after edge 4 can still take part in a transfer at edge 4, and that transfer is lost in the reset with every other packet, request and response in flight.

.. list-table:: Reset figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``core_rst_n`` (``core_clk`` edges)
     - ``cfg_rst_n`` (``cfg_clk`` edges)
   * - Minimum time low
     - 16
     - 8
   * - Ready outputs low after edge
     - 4
     - 4
   * - Valid outputs low after edge
     - 4
     - 5
   * - ``core_ready`` low after edge
     - 4
     -
   * - Every register with a reset value holds it after edge
     - 8
     - 5
   * - ``core_ready`` high after release edge
     - 10
     -
   * - Ready outputs and ``occ_valid`` high after release edge
     - 11
     - 5

The core figures follow from the path of the reset: two synchronizer stages, two root stages in ``top_reset``, two spine stages to the ``rst_n`` input of each slice and two stages in the slice.
After release each slice raises ``rst_done`` at edge 8, its spine station passes it on at edge 9, ``core_ready`` follows at edge 10, and the port readies rise at edge 11, so the first transfer of the core ports takes place at edge 12.
The minimum lengths cover these stages with margin.
The top logic must stay in reset until the last outputs that a slice gave before its own reset have passed the spine stations, which needs 6 cycles, and the core side of an AXI access must finish or be cleared, which takes at most 6 ``core_clk`` cycles.

Slice function
==============

Descriptors and runs
--------------------

Packets of one queue are stored as runs.
A run is up to four back-to-back packets of one queue from one buffer page, and it is kept in one descriptor.
The descriptor holds the page handle, the run count (run length minus one), the color and the timestamp of the run.
A separate length pack, at the same index, holds the four 14-bit packet lengths in arrival order.
The color and the timestamp of a run are those of its first packet.

Every slice has 256 descriptors.
The descriptors of one queue form a singly linked list from the head descriptor to the tail descriptor through the next-pointer memory.
Free descriptors are kept in a 256-bit map in flops, which supports one allocation and one free per cycle.

For every queue the slice keeps these flops: ``open`` (the tail run takes more packets), ``tail_index``, ``tail_valid``, ``head_valid``, ``drained``, ``poisoned``, and the packet and byte counters.
The flops are authoritative for the tail index and the ``open`` flag.
The tail run and the head run themselves are kept in the tail-state and head-state memories.

Enqueue
-------

An enqueue reads the tail state of its queue while its run is open, and either merges the packet into the open run or opens a new descriptor.
A packet merges when all of these hold in the merge cycle:

- ``open`` is set for the queue,
- the page handle equals that of the open run,
- the open run holds fewer than four packets,
- after the late change only, the color equals that of the open run.

A merge adds the packet's length to the length pack and increments the run count.
Otherwise the run is closed and a descriptor is taken from the free list.
A run is therefore closed when it is full, when the next packet has another page, when the dequeue side has sealed it (see Seal), and after the late change also when the next packet has another color.
The two merge rules are compared in Color in the merge compare.

Every enqueue writes the open run through to the descriptor and length-pack memories, so the stored descriptor always holds every packet merged so far.
When a new descriptor is opened behind an existing tail, the index of the new descriptor is written into the next-pointer field of the old tail (the link).
The flops ``tail_index``, ``tail_valid`` and ``open`` take the new descriptor at the end of the cycle in which the enqueue decides to allocate, which is before the link write lands.
A refill that reads the old tail's next pointer in the cycle in which the link is written meets that write on the same word and is repeated (see Loops and hazards).
An enqueue to a queue that holds no descriptor opens one without a link and posts a refill that loads it as the head.

Dequeue
-------

A dequeue request pops the oldest packet of its queue from the head run and answers with its page, length, color and mark.
If packets remain in the head run, the run is split: the popped count is incremented and the head state is written back.
If the pop takes the last packet of the head run, the head is exhausted and writes no head state.
The exhausted head has a successor exactly when its index differs from the tail index.
In that case a refill is posted which reads the next pointer of the old head, frees the old head and loads the successor into the head state.
If the exhausted head is the tail, the queue is drained.

A drained queue keeps its last descriptor until a successor is linked behind it.
The enqueue that makes this link posts the refill, which follows the next pointer and frees the old descriptor.
A queue that was never used since reset holds no descriptor.
When the last pop of a queue and an allocating enqueue to it fall in one cycle, the pop compares its head index with the tail index as the enqueue writes it in that cycle.
The indices then differ, so the pop posts the refill, and the enqueue posts one only if ``drained`` was already set in an earlier cycle.
For every exhausted head exactly one refill is therefore posted.
The request gets the last packet of the old run, and the new packet goes to a later request.
A merge cannot meet a last pop, because a head descriptor is sealed when it is loaded.

An enqueue becomes visible to requests in the cycle after it decides, so a request sees the packet only if it reaches the slice after that cycle.
The edges, counted from the enqueue handshake at the block ports, are given in the Indigobird-QM interface manual, Dequeue lanes.

A descriptor is taken for an enqueue only if one is free after the allocations of the cycle, and the slice takes no enqueue while fewer than five are free (see Descriptor accounting and exhaustion), so no enqueue ever finds the free list empty.

Color in the merge compare
--------------------------

The color takes part in the merge compare only in the design after the late change.
That change is applied to the frozen RTL as a patch and has its own sign-off configurations, so both designs are built from one checkout.

.. list-table:: Merge rules
   :header-rows: 1
   :widths: 20 40 40

   * - Design
     - Frozen
     - After the late change
   * - Merge compare
     - page, run count, ``open`` and seal
     - page, color, run count, ``open`` and seal
   * - Next packet of the open page with another color
     - joins the open run
     - closes the open run and opens a descriptor, as another page does
   * - Color in its response
     - the color of the run, which may differ from the packet's own
     - the packet's own color
   * - Timestamp that its mark is measured from
     - that of the first packet of the run that it joined
     - its own, as the first packet of a new run
   * - Descriptors taken by two packets of one page and two colors behind a stored packet
     - one
     - two

After the late change every packet of a run has the run's color.
Packets of one color are merged exactly as in the frozen design, so the throughput and the latency are the same.

Seal
----

The dequeue side may load as its head a descriptor that the enqueue side still holds open.
When a refill is about to load descriptor D of a queue whose ``tail_index`` equals D while ``open`` is set, it clears ``open`` in that cycle.
This is the seal.
The next packet of that queue opens a new descriptor linked behind D.
A seal and a merge to the same queue in one cycle are resolved in favour of the seal, and that enqueue opens a new descriptor.
If an enqueue opens a new descriptor for the queue in the seal cycle, the new descriptor is open.

The last merge that can pass decides in the cycle before the seal and issues its write-through in the seal cycle.
The refill therefore reads D two cycles after the seal, after that write has landed.
The same wait covers the first write of a descriptor opened for an empty queue.

A seal happens only when the head has caught up with the tail.
In a deep queue every descriptor of a same-page burst is closed by a full run, so a burst takes one descriptor per four packets.
In a shallow queue the refill posted by the first packet can seal its descriptor before the rest of the burst arrives, so a burst of four can take two descriptors.

Counters
--------

Per-queue packet and byte counters are kept in flops in ``slice_counters``.
They have one enqueue port, one dequeue port and one read port for registers, and they count stored packets and stored bytes.
An enqueue that is dropped and a request answered with length 0 change no counter.

Time base and mark
------------------

Every slice has a 20-bit time base that advances once every 16 cycles of ``core_clk`` (14.544 ns) and wraps after 2^20 units (15.25 ms).
All slices leave reset together, so their time bases are equal.
A new run takes the value of the time base as its timestamp.
The mark of a dequeue response is set when the queueing delay exceeds the threshold register of the packet's port, both in time-base units:

   mark = ((now - timestamp) mod 2^20) > THRESHOLD[port]

Here ``now`` is the time base when the packet is popped.
Because every packet of a run carries the timestamp of its first packet, the delay of a later packet of the run is counted from the arrival of the first.
The difference is modular, so the mark is correct across the wrap of the time base for every delay below 15.25 ms.
A threshold of 20'hFFFFF, the reset value, never sets the mark.
As an example, 1 ms is 68,757 units and 0.5 ms is 34,378 units, so a packet held for 1 ms against a threshold of 0.5 ms is marked whether or not the time base wraps while it waits.

Descriptor accounting and exhaustion
------------------------------------

Every descriptor in use belongs to one queue.
A queue owns the descriptors from its head to its tail, and each of them holds at least one packet that has not been popped, with one exception per queue.
That exception is either the kept descriptor of a drained queue or an exhausted head whose refill has not yet freed it.
Up to ``4 x QUEUES_PER_PORT`` descriptors of a slice (64 at 16 queues per port) can therefore be held without a packet.

A slice that runs out of descriptors stops taking enqueues.
It raises its ``enq_ready`` only while the free descriptors less the enqueues that it has accepted and not yet given a descriptor are at least five, so it takes no enqueue while fewer than five are free.
Its skid FIFO then fills, and ``enq_ready`` falls on all four lanes of the block, because the ready of a lane must not depend on its data within the 450 ps input budget.
Nothing is dropped, because the interfaces have no path to return a page to the buffer.
Every fall of the slice's ready for lack of descriptors is counted once in its ``EXHAUSTION`` register.
Traffic resumes without loss once dequeues have freed descriptors.

Admission contract
------------------

Admission keeps every port within a number of packets for which its slice never runs out of descriptors, so exhaustion never stalls the other lanes.
In the worst case every packet takes its own descriptor and every queue slot holds one descriptor without a packet.
Five descriptors must stay free beyond those that the accepted enqueues of the slice can still take, so every port can hold

   P = floor((256 - 5 - 4 x QUEUES_PER_PORT) / 4)

packets without exhaustion, which is 46 at 16 queues per port and 54 at 8.
A packet counts against its port from the cycle it is offered until its response, so admission adds to the packets field of the port's last occupancy word every packet that it has sent to the port since 16 cycles before the cycle in which that word was first shown (Indigobird-QM interface manual, Occupancy lanes).
A port that has a poisoned queue reports all ones in its packets field, so admission stops sending to it (see Errors and poisoning).

Errors and poisoning
--------------------

Every word of every memory is protected by SEC-DED.
A single error is corrected and counted, and the corrected data is used.
An uncorrectable error in the head state, tail state, a next pointer, a descriptor or a length pack of a queue sets the ``poisoned`` flag of that queue and is logged.
A poisoned queue answers every request with length 0 and drops its enqueues, which are counted in ``POISON_DROPS``.
Its descriptors are not freed, because a corrupted next pointer or tail index could free a descriptor of another queue.
They stay allocated until the next core reset, which is the only way to clear a poisoned flag.
The enqueue whose tail-state read finds the error is dropped and counted in ``POISON_DROPS``, and the request whose head-state read finds it is answered with length 0.
An error in the tail-state word of a closed run is not seen, because that word is written again before it is read.

A poisoned queue would drop packets without limit while the occupancy of its port stays low, and the buffer pages of the dropped packets would be lost.
While a port has at least one poisoned queue, the packets field of its occupancy reads all ones (14'h3FFF), and the admission contract requires that admission stop sending to that port.
The slice reports its poisoned ports to the top on ``poisoned_ports``.

Range checks
------------

A queue field at or above ``QUEUES_PER_PORT`` is checked at the enqueue distributor and at the dequeue router.
Such an enqueue is dropped at the distributor and never reaches a slice.
Such a request is answered with length 0 and touches no queue state.
Both are counted in top registers (``ENQ_RANGE_DROPS`` and ``DEQ_RANGE_REQUESTS``), and neither changes the occupancy sums.

Memories and word layouts
=========================

Every slice holds nine SRAM macros, each one read port and one write port with a bit mask, behind the wrappers ``qm_sram_128x64`` and ``qm_sram_64x64``.
The wrappers expand a byte mask into the bit mask of the macro and carry the ECC error injection.

.. list-table:: Slice memories
   :header-rows: 1

   * - Memory
     - Macros
     - Instances
     - Words
     - Written by
     - Read by
   * - Descriptors
     - 2 x ``fakeregfile_128x64``
     - ``u_descriptor_lo``, ``u_descriptor_hi``
     - 256, index bit 7 selects the macro
     - enqueue
     - dequeue
   * - Length packs
     - 2 x ``fakeregfile_128x64``
     - ``u_length_lo``, ``u_length_hi``
     - 256, index bit 7 selects the macro
     - enqueue
     - dequeue
   * - Next pointers
     - 1 x ``fakeregfile_64x64``
     - ``u_next_pointer``
     - 64, four fields a word
     - enqueue
     - dequeue
   * - Head state
     - 2 x ``fakeregfile_64x64``
     - ``u_head_state_0``, ``u_head_state_1``
     - 64, one per queue slot, two word halves
     - dequeue
     - dequeue
   * - Tail state
     - 2 x ``fakeregfile_64x64``
     - ``u_tail_state_0``, ``u_tail_state_1``
     - 64, one per queue slot, two word halves
     - enqueue
     - enqueue

Every memory has one writing pipeline and one reading pipeline, and inside a pipeline every write to one memory passes through a single write slot per cycle, so a macro never takes two writes in one cycle.
The macro model returns X on every bit of a word that is read in the cycle it is written, with any mask, and X after a read clock edge without a read enable, so a gap in forwarding shows in simulation.

Every 64-bit word except a next-pointer word is a SEC-DED (64,57) codeword of 57 data bits.
The tables list the data bits from bit 0 upwards, and unused data bits are written as 0.

.. list-table:: Descriptor data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 22:0
     - page
   * - 24:23
     - count (run length minus one)
   * - 26:25
     - color
   * - 46:27
     - timestamp
   * - 56:47
     - 0

.. list-table:: Length-pack data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - length of packet 0 of the run
   * - 27:14
     - length of packet 1
   * - 41:28
     - length of packet 2
   * - 55:42
     - length of packet 3
   * - 56
     - 0

Next-pointer word ``w`` holds the next pointers of descriptors ``4w`` to ``4w + 3``.
Field ``f`` of the word lies at bits ``16f + 15`` to ``16f`` and belongs to descriptor ``4w + f``.
Each field is its own SEC-DED (13,8) codeword, so it can be written alone with a two-byte mask.

.. list-table:: Next-pointer field
   :header-rows: 1

   * - Bits of the field
     - Content
   * - 7:0
     - index of the successor descriptor
   * - 12:8
     - check bits
   * - 15:13
     - 0, not checked

.. list-table:: Head-state and tail-state data bits
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - descriptor index (head or tail)
   * - 0
     - 30:8
     - page
   * - 0
     - 32:31
     - count (run length minus one)
   * - 0
     - 34:33
     - color
   * - 0
     - 54:35
     - timestamp
   * - 0
     - 56:55
     - popped (packets already taken from the run), 0 in the tail state
   * - 1
     - 55:0
     - four lengths, packed as in the length pack
   * - 1
     - 56
     - 0

Word 0 of a queue is kept in ``u_head_state_0`` or ``u_tail_state_0`` and word 1 in the second macro of the pair, both at the local queue number.

Error-correcting code
---------------------

The code is an odd-weight column (Hsiao) SEC-DED code.
A codeword holds the data bits in its low bits and the check bits above them: data in bits 56:0 and check bits in bits 63:57 for a 64-bit word, and data in bits 7:0 and check bits in bits 12:8 for a next-pointer field.
Every data bit is given a column of the check matrix, taken in order from the odd values of weight three or more, by weight first and then by value (7, 11, 13, 14, 19, and so on).
Check bit ``j`` is the parity of the data bits whose column has bit ``j`` set.

.. list-table:: Data bits covered by each check bit
   :header-rows: 1

   * - Check bit
     - Data bits of a 64-bit word
     - Data bits of a next-pointer field
   * - 0
     - 0x12DDEF844B12CB7
     - 0xB7
   * - 1
     - 0x156EF788952555B
     - 0x5B
   * - 2
     - 0x19B77B912649A6D
     - 0x6D
   * - 3
     - 0x1E3BBDA2388E38E
     - 0x8E
   * - 4
     - 0x1FC3DEC3C0F03F0
     - 0xF0
   * - 5
     - 0x1FFC1F7C00FFC00
     -
   * - 6
     - 0x1FFFE07FFF00000
     -

A syndrome equal to the column of a data bit or of a check bit is a single error and is corrected.
Every other syndrome that is not zero, whether of even weight or an odd value that names no bit, is an uncorrectable error.

Loops and hazards
=================

Two loops must close in one cycle.
The merge loop starts at the open-tail register, which holds the last tail state written by the enqueue pipeline.
It checks the page and a full run against the next enqueue and selects the update, so a same-queue enqueue in the next cycle sees the merged run without an SRAM round trip.
After the late change it also checks the color.
The color of each run held in the write entries is compared in the read stage, and the color of the run being decided one stage ahead is compared through that packet's own color, which the run always has after the change.
Only the memory's run is compared in the merge stage, from registers, so the loop itself gains one input of its final AND.
The split loop starts at the head run register and does the same for back-to-back dequeues of one queue.

A state word is written back one or two cycles after it is read, so requests A, B, A on one slice would read a stale word for the second A.
Each pipeline keeps every state write still in flight with its queue number, and the youngest match wins over the SRAM data.
The queue numbers are compared in the read stage, so only a select enters the one-cycle loops.

The head-state memory takes one write per cycle, at a fixed stage of the dequeue pipeline.
A split writes in that slot.
An exhausting pop writes nothing and clears ``head_valid``, and a refill waits in a small queue until it finds a cycle whose slot is unused, which it then takes and sets ``head_valid``.
Slots are unused in cycles with no request, with a length-0 answer or with an exhausting pop.
With one-packet runs every pop exhausts its head, so the refill of one pop takes the slot left by the next and the dequeue rate stays at one per slice per cycle.
A request is held in the slice input register while its queue has ``head_valid`` clear, ``tail_valid`` set and ``drained`` clear, which means that a refill of its head is pending.
The next request then waits in a skid entry, ``deq_req_ready`` falls while that entry is full, and it also falls while the queue of refills posted by dequeues holds more than two entries.
A request that is held is answered once the refill has written the head, so it never receives length 0 for a queue that holds packets.
A held request waits for every refill queued ahead of its own, and the length of that wait is free.

A next-pointer field is written alone by byte mask, but the macro returns X for the whole word when any part of it is written in the cycle it is read.
Forwarding cannot serve such a read, because the written field is not the one read.
A next-pointer read whose word is written in the same cycle is therefore repeated in the next cycle, and again until it meets no write.

Throughput and latency
======================

Each slice takes one enqueue and one dequeue per cycle, so the block takes four enqueues and four dequeues per cycle over spread traffic, 4.4 Gpps at 1.1 GHz.
This is line rate for 3.2 Tb/s at 80-byte packets and longer.
A same-queue merge every cycle and back-to-back dequeues within one run of a queue run at full rate, because both loops close in one cycle, and a request that follows the last pop of a run waits for the refill of the next run.

A dequeue request without contention is answered eight cycles after it is accepted at the east port, within the nine cycles allowed.
The stations are listed below, where cycle 1 is the cycle after the request handshake.

.. list-table:: Dequeue latency
   :header-rows: 1

   * - Cycle
     - Register
     - Place
   * - 1
     - east port register
     - top, east cap
   * - 2
     - spine station
     - top, at the slice column
   * - 3
     - slice input register
     - slice
   * - 4
     - head-state read data
     - slice SRAM
   * - 5
     - head run register (corrected and popped)
     - slice
   * - 6
     - slice output register
     - slice
   * - 7
     - spine station
     - top
   * - 8
     - east output register
     - top, drives ``deq_rsp_*``

The path has no spare station between the far slices and the east edge, so a spine crossing that misses timing is repaired by placement and wire layers, never by another register.
The bound holds for requests that meet no pending refill.

Top level
=========

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
     - Place
   * - ``top_enqueue_distributor``
     - decodes the slice of each lane, checks the queue range, writes the skid FIFOs and drives ``enq_ready`` from credit counters
     - west cap, FIFOs in the spine beside their slices
   * - ``top_skid_fifo``
     - per-slice FIFO with up to four writes and one read per cycle, deep enough to cover the credit loop, with an output register that drives the slice
     - spine
   * - ``top_slice_station``
     - registers of the register window, error injection, error events, poisoned ports and reset report between each slice and the spine centre
     - spine beside each slice
   * - ``top_dequeue_router``
     - request and response stations of the eight lanes, range check of requests
     - east cap and spine
   * - ``top_occupancy``
     - byte and packet sums of the 32 ports, which add every enqueue written into a skid FIFO and take out the answered packets and the enqueues dropped by a poisoned queue that each slice reports, a report register per lane, which takes the ports of its slice in a fixed turn of one a cycle, and the lane output registers, which take the ports in turn at each transfer from the arriving word or the last word kept of each port
     - sums beside each slice, lanes to the west cap, one spine station on the lanes of slices 2, 3, 6 and 7
   * - ``top_axi_registers``
     - AXI4-Lite slave on ``cfg_clk``, register file, access to slice registers and counters
     - spine centre
   * - ``top_ecc_log``
     - corrected and uncorrected counts, first-error capture, error injection control
     - spine centre
   * - ``top_reset``
     - reset synchronizers and pipelined reset distribution
     - spine centre

Clock gates stand behind the wrapper ``qm_clock_gate``, an ICG whose test enable is ``scan_en``, and synchronizers behind ``qm_sync``.

Floorplan
=========

Slice outline
-------------

The slice outline has an aspect ratio of 1.6:1 at 66% utilization, counting the placed cells after the clock tree and repair, the taps and the macros over the core area.
The first estimate is derived as follows.

.. list-table:: Slice area estimate
   :header-rows: 1

   * - Item
     - Area
   * - 36,000 cells at 0.115 um2 on average
     - 4,140 um2
   * - 4 x ``fakeregfile_128x64`` at 8.36 x 33.6 um
     - 1,124 um2
   * - 5 x ``fakeregfile_64x64`` at 8.36 x 28.0 um
     - 1,170 um2
   * - Cells and macros
     - 6,434 um2
   * - Core at 54% before growth (66% less 12 points for taps, tree and repair)
     - 11,915 um2

At 1.6:1 this gives a width of 138 um and a height of 86 um.
The outline is set again from the first placement with clock tree and repair, and it is fixed at RTL freeze.
That placement gave 130.8 x 81.75 um (10,693 um2) at 66%, because the synthesized slice came out below the 36,000 cells of the estimate.
At RTL freeze the outline was set from the placement with clock tree and repair of the frozen RTL, which used 6,967 um2, and it is fixed from then on.

.. list-table:: Slice outline at RTL freeze
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Die
     - 132.624
     - 82.890
   * - Core
     - 130.464
     - 80.730

The die is 1.6:1, and the layout of the frozen RTL fills 66.2% of the core after the clock tree and repair.

The macros stand in columns against the north edge, with their pin edges facing the logic that uses them.
The tail-state pair stands against the west edge beside the enqueue pipeline, mirrored so its pins face east.
The head-state pair stands against the east edge beside the dequeue pipeline with its pins facing west.
The descriptor, length-pack and next-pointer macros stand between them.
Every pin edge gets a channel of at least 8 um for pin access and hold buffers, and M5 and M6 may cross the macros, whose obstructions end at M4.

The slice pins lie on its south edge in data-flow order: enqueue in the west third, registers, ECC events and scan in the middle third, dequeue in the east third.

Top
---

The upper row uses the slice master as drawn, with every pin on its south edge.
The lower row uses it mirrored about the x axis (MX), so every slice faces the spine with its pins.
Channels between slices are 6 um wide and hold no slice logic.

The slices block M1 to M6 and M7 runs north to south, so every east-west wire of the top runs in the spine on M2, M4 and M6.
A first estimate of about 580 wires across the centre of the spine needed a spine of about 36 um rather than 24 um.
The spine is sized from the wire count of the RTL, which is 799 wires across its centre.

.. list-table:: Wires across the centre of the spine
   :header-rows: 1

   * - Signals
     - Wires
   * - Enqueue broadcast, write enables and credits of the eastern slices
     - 200
   * - Occupancy lanes of the eastern slices
     - 160
   * - Dequeue requests to the western slices
     - 32
   * - Dequeue responses of the western slices
     - 164
   * - Register requests and responses of one half
     - 187
   * - Error events and injection of one half
     - 60
   * - Reset and reset done of one half
     - 8
   * - Total
     - 799

After the power straps, M4 and M6 give 34.33 tracks per um of spine height, and the crossing wires may take half of them, because the rest serves local wiring, slice pin access and repeaters.
799 wires at 17.2 tracks per um need 46.5 um, and the spine is 46.98 um high (174 placement rows).
It ends in a west cap and an east cap of about 16 um, which hold the port registers, so the west and east pins lie along the caps.
The AXI, clock, reset and scan pins lie on the south edge and reach the spine through the channels or over the lower slices on M7.
With the slice outline of RTL freeze, four slices, three channels of 6.0 um and caps of 16.4 and 16.6 um make the die 581.472 um wide, and two rows of 82.89 um around the 46.98 um spine make it 212.760 um high.

Layers and power
----------------

The slice routes on M1 to M6 and has its power pins on M6.
The top routes signals on M1 to M7, and M8 and M9 carry only power, fed from a bump pattern on M9.
Static IR drop is limited to 3% per rail and is shared out as 1.0% inside the slice and 2.0% in the top grid, because the drops of the two levels add.
The IR analysis takes 1.5 mW per 128x64 macro and 1.0 mW per 64x64 macro (estimates), which is 11 mW of macro power per slice.

Timing plan
===========

Every level is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with propagated clocks, 5% OCV, 27 ps setup uncertainty and 8 ps hold uncertainty.
Paths between ``core_clk`` and ``cfg_clk`` carry the 20 ps port skew in addition.
The cell libraries are RVT, LVT and SLVT, and SLVT cells are at most 35% of the cells of each level.

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
     - Left inside the block
   * - Enqueue in
     - ``core_clk``
     - 450 ps
     - 459 ps
   * - Occupancy out
     - ``core_clk``
     - 450 ps
     - 459 ps
   * - Dequeue request in
     - ``core_clk``
     - 350 ps
     - 559 ps
   * - Dequeue response out
     - ``core_clk``
     - 400 ps
     - 509 ps
   * - AXI4-Lite in and out
     - ``cfg_clk``
     - 800 ps
     - 1,018 ps

A budget covers both directions of its interface.
The slice boundary is registered on both sides except for the ready outputs, so the budgets of the slice ports follow from the spine wire lengths.
Flat timing of the top with all eight slices and their parasitics is run in addition to the partition budgets.
It derates the register files by 10% (0.90 early, 1.10 late) in both modes and at both corners, as the slice's own constraints do, because the register files have a typical view only.
The macro read data arrives 218 ps after the read clock in a typical-only model, so every figure that rests on it is an estimate.

Size plan
=========

The requirements estimate 36,000 cells a slice and 30,000 at the top, about 320,000 cells and 72 macros for the assembled block.
``QUEUES_PER_PORT`` is set after the first synthesis to the value in 8 to 16 whose slice cell count lies nearest 36,000.
That is 16, the top of the range, and the frozen slice synthesizes to 26,368 cells, because the estimate assumed more logic per queue than the design needs.
The size plan is therefore the measured one below, and the design is neither padded nor cut to reach the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - macros
   * - slice (frozen, run 7)
     - 26,368
     - 30,965
     - 9
   * - top (T33)
     - 38,745
     - 81,560
     - 8 slices
   * - assembled block
     - 249,689
     - 329,280
     - 72

Synthesized cells are the synthesis report's count of each level, the top's without the slices.
Placed cells count every instance of the routed layout but fillers and decaps, taps, clock and hold buffers included (sign-off's ``placed_cells`` for the slice, the targets check's count of the routed DEF for the top).
At 8 queues per port the slice logic falls by about a third.
The ECO that adds the color to the merge compare was planned to put two bits into the merge loop, so that loop keeps at least 60 ps of setup slack at SS, and its placement region keeps free sites for about 50 cells.
The color is compared in the read stage, like the queue, so the loop gains only one input of its final AND.
On the frozen routed slice the loop from the open-tail register back to itself keeps 108.1 ps at SS, and 1,394 free sites lie within 2 um of its cells (runs, late change of the slice).

Scan plan
=========

Both levels use full scan with chains of at most 500 flops, shifted at 100 MHz in mode ``shift``.
No chain ends on the first stage of a synchronizer.
The slice has 5,455 scan flops in 12 chains of at most 455, and each slice chain leaves the block through its own top-level scan port pair.
The top has 15,895 scan flops, more than twice the first estimate of 7,000 because of the skid FIFOs, the response buffers and the occupancy lanes' kept words, in 32 chains of at most 497 (scan ports 31 to 0).
These figures are from the scan shift check (``make scan-shift``) on the frozen slice (run 7) and the top's layout O13.
The slice chains take top scan ports 32 and up.

RTL freeze
==========

The RTL of both levels was frozen at commit ``90e9f97``. It has since changed only to mend faults seen at the ports, each named with its failing case in its commit: the descriptor stop of ``slice_enqueue`` (``e207473``), and the occupancy sums, the lane rotation and the skid FIFO's written words (``076bcec``, ``6c15358`` and ``06475fd``), and the words that the lanes give after ``occ_ready`` stalls (``950adb2``).
Two changes then shortened the sums' paths without changing what is seen at any port: the byte sum in two halves (``af7080e``), and the skid FIFO's written-word flags and rows registered at the write (``b3d1b16``).
The changes made on the way there after the first full layout pass are in the design review (LR-1, LR-2) and in the runs.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.
The slice outline above is fixed from the same point.

Verification plan
=================

Protocol models
---------------

The descriptor protocol was model-checked in Murphi before the slice pipelines were written.
The message model (``model/murphi/descriptor_messages.m``) holds enqueue, merge, seal, link, pop, split, refill and free as messages in flight, and a message that a state does not expect is an error.
The pipeline model (``model/murphi/slice_pipelines.m``) holds the enqueue, dequeue and refill pipelines cycle by cycle, with their forwarding entries, the head-state write slot, the next-pointer retry and only the stalls stated in this specification.
Both check that every descriptor has one owner, that packets leave each queue in order with their own lengths, and that no enqueue finds the free list empty.
The message model also proves that every queue can be emptied, and the pipeline model checks that every held request is answered within 12 cycles.
``make model`` runs both models, and ``make -C model model-faults`` runs the faulty variants, each of which must end in an error.

.. list-table:: Model results (4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Messages, tags modulo 4, liveness
     - 2,502,289
     - 16,135,876
     - 57 s
     - no error
   * - Pipelines, tags modulo 2, wait bound 12
     - 3,190,853
     - 47,862,795
     - 146 s
     - no error

The pipeline model also passed with tags modulo 3 (5,663,769 states in 247 s), and it was cut to modulo 2 to stay well within five minutes.
With a wait bound of 7 it fails, because a request can wait behind the refill of another queue and then its own.

.. list-table:: Faulty variants
   :header-rows: 1

   * - Variant
     - Model
     - First error
   * - drained descriptor freed at once
     - messages
     - link behind a descriptor the queue does not hold (9 steps)
   * - descriptor read before the last write lands
     - messages
     - read of an undefined descriptor (5 steps)
   * - no next-pointer retry
     - pipelines
     - next-pointer read returns undefined data (9 cycles)
   * - last pop ignores a link of the same cycle
     - pipelines
     - descriptor without an owner (7 cycles)
   * - merge wins over seal
     - pipelines
     - descriptor read returns undefined data (9 cycles)
   * - descriptor read in the seal cycle
     - pipelines
     - descriptor read returns undefined data (5 cycles)
   * - drained descriptor freed at once
     - pipelines
     - descriptor without an owner (11 cycles)

Freeing a drained descriptor at once fails for two separate reasons.
The link of the next enqueue lands behind a free descriptor, and the free of the drained descriptor can fall in the cycle of a refill's free while the free list has one free port.

Every counterexample is a directed case of the ``hazards`` run, swept over offsets of -3 to +3 cycles, and a test of the reference model.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Expected outcome
   * - A takes p1 on page 0 and p2 on page 1, and a request pops p1 before the link lands
     - p1, then p2
   * - A takes two descriptors and B one, and A's follow refill frees in the cycle of B's last pop
     - ``FREE_DESCRIPTORS`` returns to 256 less the kept descriptors after every queue drains
   * - The last pop of A and an allocating enqueue to A in one cycle
     - the request gets p1, the next request gets p2, and no descriptor leaks
   * - An enqueue of the same page decides in the cycle of the seal of its queue
     - it opens a new descriptor, and both packets leave in order
   * - A request shortly after the first enqueue to an empty queue
     - the packet is delivered
   * - One queue opens three descriptors in one next-pointer word, and a follow refill reads the word while a link is written to another field
     - p1, p2 and p3 in order
   * - A stream to A with one enqueue to B and requests to A every cycle
     - every held request is answered, after the refills ahead of it

The models leave out the following:

- runs of three and four packets (runs hold two), more than two fields in a next-pointer word, and more than two queues and three descriptors,
- swaps of two runs with equal tag parity in the pipeline model, which checks tags modulo 2,
- a liveness proof of the pipeline model, whose progress rests on the wait bound and the length-0 check,
- timestamps, colors, marks, counters, occupancy, lengths in bytes, ECC, poisoning, AXI, resets, range checks, the skid FIFO and credits,
- more than one enqueue and one request per cycle, and back-pressure of responses,
- the split of head and tail state over two macros, which are written together at one address,
- more than one link in flight per queue in the message model, and refill queues deeper than one entry per queue, so the stall on a full refill queue and the rate gain of ``head_valid`` are not shown there.

The color does not take part in the protocol, because comparing it only adds a reason to close a run.

Reference model
---------------

The transaction-level reference model ``model/qm_model.py`` gives the packets, marks, occupancy, counters and register values that the testbench expects.
It times only what changes an outcome, which is the seal three cycles after a refill is posted and the load of the head six cycles after it.
A request made while a refill of its queue is pending is handled at once in the model, while the block holds it, so the run boundaries and the free count can differ from the block for a few cycles after such a request.
The packet order and content never differ.
Its own tests in ``tests/test_model.py`` cover every case of the design review and every counterexample of the protocol models.
The option ``merge_color`` selects the merge rule of the late change, and the tests cover both rules.

Testbench
---------

The self-checking top-level testbench is written from this specification by an engineer other than the RTL author.
Its runs are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``workload``
     - four enqueues and four requests offered per cycle over spread traffic, a same-queue merge every cycle, a phase of one-packet runs on four slices, the figures ``enqueues_per_cycle`` and ``dequeues_per_cycle``, and the activity for power
   * - ``latency``
     - requests without contention and the figure ``dequeue_latency_cycles``, then 16 enqueues in four cycles to one queue of a slice, each counted in the words of its port from 16 cycles after its handshake, then one packet alone in a port of every slice, enqueued and requested while ``occ_ready`` of its lane is low for one to five edges at offsets from -6 to +14 around each handshake and at random, with every word of the port held to both bounds of the occupancy lanes
   * - ``hazards``
     - A, B, A and A, B, C, A on one slice, a two-queue random interleave, an enqueue against the last pop at offsets of -3 to +3 cycles, descriptor reuse across queues, next-pointer word collisions, the pending-refill stall, descriptors per burst in a deep and a shallow queue, and the protocol-model counterexamples; after the late change also every ordered pair of colors on one page of a queue in every slice, 1 to 4 cycles apart, with the descriptors taken and the colors answered, and pages P, Q, P of one color on one queue with the second P two or three cycles after Q
   * - ``ecc``
     - single and double errors in each of the five memories, counts, first-error capture, poisoning, length-0 answers, counted drops, the rate of other queues and the occupancy of a poisoned port, and errors of all eight slices read in one cycle, three times over
   * - ``exhaust``
     - one slice out of descriptors, ``enq_ready`` on every lane, no loss, recovery and occupancy back to zero, then 248 descriptors held at once in every slice, then one-packet runs ten cycles apart until the slice stops at four free descriptors with one exhaustion counted
   * - ``range``
     - queue fields from ``QUEUES_PER_PORT`` to 15 on every lane
   * - ``registers``
     - the register map, the SLVERR cases, the mark with a short threshold, a packet of another color on the open page, and the per-queue counters
   * - ``reset_core``
     - a core reset alone in mid-traffic at its minimum length, and an access at every port in the first cycle after release
   * - ``reset_cfg``
     - a ``cfg_clk`` reset alone in mid AXI traffic while core traffic goes on
   * - ``reset_both``
     - both resets at their minimum length, asserted in each cycle of an AXI transfer between the clocks
   * - ``backpressure``
     - ``deq_rsp_ready`` and ``occ_ready`` held low at random, then ``occ_ready`` high at every second, third, fourth and fifth edge, with each transfer of a lane naming the next port
   * - ``random``
     - a random mix of all traffic
   * - ``shift``
     - ``scan_en`` high for 32 cycles without traffic: every occupancy word moves although ``occ_ready`` is low, no queue counter keeps its count, and a core reset then restores the empty state

The run ``shift`` tests the test enable of every clock gate.
It runs on the RTL, which has no scan chains, so ``scan_en`` only opens the clock gates there, and each register behind a gate takes its input at every edge.
The state of the core domain is undefined after a shift until a core reset.
In a netlist with scan chains the same input shifts the chains instead, so the run is not part of the gate-level simulation.
``design.json`` already holds twelve runs, the most that sign-off takes, so the top's sign-off configuration adds ``shift`` as an extra bench of the coverage and mutant checks.

The mark of a packet held for 1 ms against a threshold of 0.5 ms runs for 1.4 million cycles, so it is run outside the sign-off bench, and the reference model covers it in its own tests.
