=============================
Indigobird-QM interface
=============================

This manual gives what is seen at the ports and registers of ``qm_top`` and of the hardened slice ``qm_slice``.
The function behind them is described in the Indigobird-QM specification.
Bit fields are listed from the most significant bit, cycles are rising edges of ``core_clk`` unless ``cfg_clk`` is named, and a transfer takes place at a rising edge at which valid and ready are both high.

Top-level ports
===============

.. list-table:: Clock, reset and scan ports
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - datapath clock, 909 ps
   * - ``cfg_clk``
     - in
     - 1
     - register clock, 1818 ps, divided from ``core_clk`` with its rising edges on every second rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - reset of the ``core_clk`` domain, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the ``cfg_clk`` domain, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - shift enable, low in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 128
     - chain ports, bits 31:0 for the top chains and bits ``32 + 12s + 11`` to ``32 + 12s`` for the chains of slice ``s``

.. list-table:: Datapath ports
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Direction
     - Width
     - Function
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 4, 4
     - enqueue lanes 0 to 3
   * - ``enq_data``
     - in
     - 192
     - lane ``i`` at bits ``48i + 47`` to ``48i``
   * - ``occ_valid``, ``occ_ready``
     - out, in
     - 8, 8
     - occupancy lane ``i`` for the ports of slice ``i``
   * - ``occ_data``
     - out
     - 320
     - lane ``i`` at bits ``40i + 39`` to ``40i``
   * - ``deq_req_valid``, ``deq_req_ready``
     - in, out
     - 8, 8
     - dequeue request lane ``i`` to slice ``i``
   * - ``deq_req_queue``
     - in
     - 48
     - lane ``i`` at bits ``6i + 5`` to ``6i``
   * - ``deq_rsp_valid``, ``deq_rsp_ready``
     - out, in
     - 8, 8
     - dequeue response lane ``i`` from slice ``i``
   * - ``deq_rsp_data``
     - out
     - 320
     - lane ``i`` at bits ``40i + 39`` to ``40i``

.. list-table:: AXI4-Lite slave ports, on ``cfg_clk``
   :header-rows: 1
   :widths: 40 10 10 40

   * - Port
     - Direction
     - Width
     - Function
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - write address, byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - read address, byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data

The slave has no protection or cache signals.

Enqueue lanes
=============

.. list-table:: Enqueue lane word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - color
   * - 45:32
     - length in bytes, 1 to 16,383
   * - 31:9
     - page handle
   * - 8:6
     - slice
   * - 5:4
     - port
   * - 3:0
     - queue

Every lane can carry an enqueue to any queue of the block.
An enqueue of length 0 is forbidden.
The four ``enq_ready`` outputs are registered, always equal, and never depend on ``enq_valid`` or ``enq_data``.
Every slice has a skid FIFO of 16 entries at the top, which takes up to four enqueues per cycle and gives the slice one.
``enq_ready`` is high at edge ``n + 1`` only while every FIFO, counting the enqueues accepted up to edge ``n - 1`` and not yet written, has at least eight free entries, or at least four where ``enq_ready`` was low at edge ``n``.
``enq_ready`` therefore falls on all four lanes together when one FIFO fills, for example while its slice is out of descriptors, and no accepted enqueue ever finds its FIFO full.
A lane may raise or drop ``enq_valid`` and change its data in any cycle without a transfer.

Enqueues of one cycle to one slice are stored in lane order, lane 0 first, so packets of one queue presented in one cycle on several lanes leave that queue in lane order.
Packets of one queue presented in different cycles leave in the order of their transfers.

An enqueue whose queue field is at or above ``QUEUES_PER_PORT`` is accepted, dropped and counted in ``ENQ_RANGE_DROPS``.
An enqueue to a poisoned queue is accepted, dropped in its slice and counted in that slice's ``POISON_DROPS``.
Every other accepted enqueue is stored and is never lost.

Dequeue lanes
=============

Request lane ``i`` carries {port[1:0], queue[3:0]} of a queue of slice ``i``.
``deq_req_ready`` is registered and never depends on ``deq_req_valid`` or ``deq_req_queue``.
It falls when the lane has no room for another request in its spine station or no free slot for its response at the east edge, and it may fall for some cycles when the slice holds requests back while a refill of the head of a requested queue is pending.
A lane may drop ``deq_req_valid`` or change ``deq_req_queue`` in any cycle without a transfer.

Every accepted request is answered exactly once on the response lane of the same number, and the responses of a lane come in request order.
Responses of different lanes are independent.

.. list-table:: Dequeue response word
   :header-rows: 1

   * - Bits
     - Field
   * - 39
     - mark
   * - 38:37
     - color of the run
   * - 36:23
     - length in bytes
   * - 22:0
     - page handle

Back-to-back packets of one queue from one page are stored as a run, whose color and timestamp are those of its first packet.
The color and the mark of a response are those of the packet's run.
In the frozen design the color does not take part in merging, so a packet of another color that follows on the open page joins the run and is answered with the run's color.
In the design after the late change such a packet closes the open run and starts a run of its own, so every response carries its packet's own color and its mark is measured from the packet's own arrival.
Packets of one color are stored and answered alike in both designs.

A response with length 0 answers a request to an empty queue, to a poisoned queue or to a queue field at or above ``QUEUES_PER_PORT``, and its other fields are 0.
Requests of the last kind are counted in ``DEQ_RANGE_REQUESTS``.
``deq_rsp_valid`` stays high with its data unchanged until ``deq_rsp_ready`` is high.
A lane whose ``deq_rsp_ready`` is held low stops taking requests once its ten response slots are taken, and no response is lost.

Without contention the response of a request accepted at edge ``n`` is valid after edge ``n + 7``, and a response lane that is ready takes it at edge ``n + 8``.
This holds for requests that meet no pending refill.
A request that meets the refill posted by the first enqueue to an empty queue can be held for up to six more cycles.

An enqueue and a request to one queue are ordered by their handshakes.
A request accepted at edge ``h + 5`` or later, where ``h`` is the edge of the enqueue handshake, sees the packet of that enqueue, and for slices 2, 3, 6 and 7 from edge ``h + 6``, because their enqueues pass one more spine station.
A request accepted earlier, including one in the cycle of the enqueue, sees the queue as it was before the enqueue.
These figures hold when the enqueue finds no other enqueue of its slice waiting in the skid FIFO and the slice ready, and every enqueue waiting ahead of it adds a cycle.

Occupancy lanes
===============

.. list-table:: Occupancy lane word
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - port of slice ``i``
   * - 37:24
     - packets of the port, 14'h3FFF while the port has a poisoned queue
   * - 23:0
     - bytes of the port

Lane ``i`` reports the four ports of slice ``i`` in turn, advancing one port with each transfer of the lane, so any four consecutive transfers name all four ports.
``occ_valid`` is high in every cycle while the core is ready.
While ``occ_ready`` is high a lane gives a new word every cycle, and while ``occ_ready`` is low it holds its word unchanged.

The sums count packets accepted and not yet answered (or dropped), and their bytes.
With ``occ_ready`` high, the word of a port includes an accepted enqueue at most 16 cycles after its enqueue handshake, however long it waits in the skid FIFO, and drops an answered packet at most 13 cycles after its request handshake, plus the cycles for which the request is held behind a pending refill.
Both bounds count to the cycle in which a word is first shown, the cycle after the transfer that loaded it, whatever the pattern of ``occ_ready`` before that transfer.
A word held while ``occ_ready`` is low is not updated, so it is older by the cycles for which it is held.
Enqueues dropped by the range check never change a sum.
An enqueue that a poisoned queue drops counts from its write into the skid FIFO until the slice drops it, while the port reads 14'h3FFF in its packets field.
Responses with length 0 change no sum.
A port counts at most 1,024 packets of at most 16,383 bytes, 1,008 in the 252 descriptors that its slice can fill and 16 in the skid FIFO, so neither field can overflow, and the packets field reads 14'h3FFF only for a port with a poisoned queue.

AXI4-Lite slave
===============

The slave takes one access at a time.
It accepts a write address and write data in any order and holds each until the write has been answered, with its ready low meanwhile.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high while the slave holds nothing of their channel, so a read address can be taken while a write is served.
When a write and a read are both complete in the same ``cfg_clk`` cycle, the write is served first.
``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until their ready is high.

The address is a byte address and the lowest two bits are ignored.
A write with ``s_axi_wstrb`` other than 4'hF completes with SLVERR and changes nothing.
An access to an unmapped address completes with SLVERR.
An access to a register of the ``core_clk`` domain (every register except ``ID`` and ``STATUS``) completes with SLVERR and changes nothing when ``core_ready`` is low at edge ``e + 1``, where ``e`` is the edge that completes the access, and it completes with SLVERR when ``core_ready`` falls before the core domain has answered it.
Every read that completes with SLVERR returns 0.
A write to a read-only register completes with OKAY and changes nothing, except where the table gives another effect.

Top registers
-------------

.. list-table:: Top registers
   :header-rows: 1
   :widths: 12 22 12 14 40

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x514D0001
     - identity of the block, version 1
   * - 0x0004
     - ``STATUS``
     - RO
     - see content
     - bit 0 ``core_ready``, bits 12:8 ``QUEUES_PER_PORT``, other bits 0
   * - 0x0010
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 2:0 memory, bit 3 double, bits 6:4 slice, bit 31 arm
   * - 0x0014
     - ``ECC_CORRECTED``
     - RO, write clears
     - 0
     - corrected errors of all slices, saturating at 0xFFFFFFFF
   * - 0x0018
     - ``ECC_UNCORRECTED``
     - RO, write clears
     - 0
     - uncorrectable errors of all slices, saturating
   * - 0x001C
     - ``ECC_FIRST``
     - RO, write clears
     - 0
     - first error since the last clear: bit 31 valid, bit 30 uncorrectable, bits 26:24 slice, bits 18:16 memory, bits 7:0 address
   * - 0x0020
     - ``ENQ_RANGE_DROPS``
     - RO, write clears
     - 0
     - enqueues dropped for their queue field, saturating
   * - 0x0024
     - ``DEQ_RANGE_REQUESTS``
     - RO, write clears
     - 0
     - requests answered with length 0 for their queue field, saturating

A write to ``ECC_INJECT`` stores bits 6:0.
When bit 31 of the written data is set, the write also arms one injection in the named memory of the named slice, which is consumed by the next write to that memory.
Bit 31 reads as 0.
A single injection flips bit 0 of the lowest written byte of that write, and a double injection flips bits 0 and 1.
For the head and tail state the injection goes into the word that holds the head or tail descriptor index (``u_head_state_0`` or ``u_tail_state_0``).

.. list-table:: Memory numbers
   :header-rows: 1

   * - Number
     - Memory
     - Address reported in ``ECC_FIRST``
   * - 0
     - descriptors
     - descriptor index
   * - 1
     - length packs
     - descriptor index
   * - 2
     - next pointers
     - next-pointer word (descriptor index divided by four)
   * - 3
     - head state
     - local queue number
   * - 4
     - tail state
     - local queue number

Slice registers
---------------

The registers of slice ``s`` lie in a window at byte offset ``0x1000 + 0x400 s``.

.. list-table:: Registers of one slice
   :header-rows: 1
   :widths: 16 24 14 12 34

   * - Offset in the window
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 + 4p
     - ``THRESHOLD[p]``
     - RW
     - 0xFFFFF
     - bits 19:0 queueing-delay threshold of port ``p`` in units of 16 cycles
   * - 0x010
     - ``POISON_DROPS``
     - RO, write clears
     - 0
     - enqueues dropped because their queue was poisoned, saturating
   * - 0x014
     - ``EXHAUSTION``
     - RO, write clears
     - 0
     - number of times the slice stopped taking enqueues for lack of descriptors, saturating
   * - 0x018
     - ``FREE_DESCRIPTORS``
     - RO
     - 256
     - free descriptors, 0 to 256
   * - 0x020
     - ``POISONED_LO``
     - RO
     - 0
     - poisoned flags of local queues 31 to 0
   * - 0x024
     - ``POISONED_HI``
     - RO
     - 0
     - poisoned flags of local queues 63 to 32
   * - 0x100 + 4q
     - ``QUEUE_PACKETS[q]``
     - RO
     - 0
     - stored packets of local queue ``q``, 11 bits
   * - 0x200 + 4q
     - ``QUEUE_BYTES[q]``
     - RO
     - 0
     - stored bytes of local queue ``q``, 24 bits

The local queue number ``q`` is {port, queue}.
Counter registers of a queue at or above ``QUEUES_PER_PORT`` read 0.
Every other offset in a window is unmapped.

Register access latency
-----------------------

The table gives each latency ``N`` in ``cfg_clk`` cycles.
With the access complete at edge ``e`` (the handshake of its last channel), ``s_axi_bvalid`` or ``s_axi_rvalid`` is high after edge ``e + N``.

.. list-table:: Response latency
   :header-rows: 1

   * - Access
     - ``s_axi_bvalid`` or ``s_axi_rvalid`` high after
   * - ``ID``, ``STATUS``, unmapped address outside the slice windows, partial write, core register while the core is not ready
     - 1 cycle
   * - Other top registers
     - 2 cycles
   * - Every offset of a slice window, unmapped ones included
     - 5 cycles

The effect of a write takes place in the ``core_clk`` domain before its response is given.
The next access can start in the cycle after the response transfer.

Ports in reset
==============

During a core reset, ``enq_ready``, ``deq_req_ready``, ``occ_valid`` and ``deq_rsp_valid`` are low, and every packet, request and response in flight is lost.
Register accesses to the core domain complete with SLVERR, while ``ID`` and ``STATUS`` are read normally, with bit 0 of ``STATUS`` low.
After release the four core ports stay low until ``core_ready`` is set, and the first transfer on them can take place in the first cycle in which their ready is high.
Every queue is then empty, every descriptor is free, every count is 0 and every threshold is 0xFFFFF.

During a ``cfg_clk`` reset the AXI ready and valid outputs are low, and an access in progress is dropped without a response.
A write that had already reached the core domain when the reset was asserted can still take effect there.
The core ports and the core registers are not affected.

The cycles at which these outputs fall and rise are given in the Indigobird-QM specification, Resets.
A reset pin that is held low for less than the minimum length given there leaves the state of its domain undefined.

Slice ports
===========

The slice ``qm_slice`` is instantiated eight times by ``qm_top`` without parameter overrides.
Every output of the slice comes from a register.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top
   * - ``rst_done``
     - out
     - 1
     - high once the slice is out of reset, three edges after ``rst_n`` rises
   * - ``enq_valid``, ``enq_ready``, ``enq_data``
     - in, out, in
     - 1, 1, 45
     - enqueue, data {color[1:0], length[13:0], page[22:0], port[1:0], queue[3:0]}
   * - ``deq_req_valid``, ``deq_req_ready``, ``deq_req_queue``
     - in, out, in
     - 1, 1, 6
     - dequeue request {port[1:0], queue[3:0]}
   * - ``deq_rsp_valid``, ``deq_rsp_data``
     - out, out
     - 1, 40
     - dequeue response as at the top, without back-pressure
   * - ``occ_enq_valid``, ``occ_enq_port``, ``occ_enq_bytes``
     - out
     - 1, 2, 14
     - an enqueue was dropped by a poisoned queue, with its port and length
   * - ``occ_deq_valid``, ``occ_deq_port``, ``occ_deq_bytes``
     - out
     - 1, 2, 14
     - a packet left with a response of nonzero length
   * - ``poisoned_ports``
     - out
     - 4
     - bit ``p`` is high while port ``p`` has a poisoned queue
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_address``, ``reg_req_wdata``
     - in
     - 1, 1, 10, 32
     - register access, word address in the slice window
   * - ``reg_rsp_valid``, ``reg_rsp_rdata``, ``reg_rsp_error``
     - out
     - 1, 32, 1
     - register response, three cycles after the request, with ``reg_rsp_error`` for an unmapped address
   * - ``ecc_inject_valid``, ``ecc_inject_memory``, ``ecc_inject_double``
     - in
     - 1, 3, 1
     - one-cycle pulse that arms an injection into the next write of the memory
   * - ``ecc_event_valid``, ``ecc_event_uncorrectable``, ``ecc_event_memory``, ``ecc_event_address``
     - out
     - 1, 1, 3, 8
     - one detected error per cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan

The slice takes an enqueue or a request at an edge where its valid and its registered ready are both high.
The top holds only one register access to a slice at a time and keeps room for every response, so ``deq_rsp_valid`` and ``reg_rsp_valid`` have no ready.
The slice raises ``enq_ready`` only while the free descriptors less the enqueues that it has accepted and not yet given a descriptor are at least five, and while its queue of eight refills posted by enqueues holds at most three entries.
It lowers ``deq_req_ready`` while a request waits in its skid entry, which happens while a request is held for a pending refill, and while its queue of eight refills posted by dequeues holds more than two entries.

Requests that meet
==================

.. list-table:: Outcome of requests that meet on one resource
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Enqueues of one cycle to one slice
     - stored in lane order, lane 0 first
   * - An enqueue and a request to one queue
     - the request sees the packet from the fifth edge after the enqueue handshake (sixth for slices 2, 3, 6 and 7), see Dequeue lanes
   * - A request held behind a pending refill and an enqueue to the same queue
     - the order is free, since the request is judged when it leaves the slice's input register and may return a packet that was enqueued after the request was accepted
   * - Two packets of one queue and one page with different colors, back to back
     - frozen design: unless a seal closes the run between them, both share one run and are answered with the first packet's color; after the late change: two runs and two descriptors, each packet answered with its own color
   * - A merge and a seal of one queue in one cycle
     - the seal wins and the packet opens a new descriptor, which is not visible at the ports
   * - The last pop of a queue and an enqueue to it in one cycle
     - exactly one refill is posted and no packet is lost or duplicated, whichever is seen first
   * - An allocation and a free in one cycle
     - both take place, and the freed descriptor can be allocated from the next cycle
   * - A next-pointer read and a write to the same word
     - the read is repeated in the next cycle
   * - A split write-back and a refill in one cycle
     - the split takes the head-state write slot and the refill waits
   * - A write that clears a count and an event counted by it in one cycle
     - the count holds the events of that cycle
   * - Errors in several slices in one cycle
     - every error is counted, and ``ECC_FIRST`` captures the lowest slice
   * - Errors in several memories of one slice in one cycle
     - the first in the order of the memory numbers is reported and counted, and the others are not counted
   * - A counter read and traffic to its queue
     - the order is free, so a testbench compares counters of an idle queue
   * - A ``THRESHOLD`` write and pops of the port
     - the order is free for pops in flight, and every pop that starts after the write has been answered uses the new value
   * - An injection armed twice before a write to its memory
     - the later setting is used and one injection takes place
