===============================
Indigobird-QM integration notes
===============================

Indigobird-QM is delivered as the hard block ``qm_top`` with the eight slices ``qm_slice`` placed inside it.
The chip places one copy per pipe, 16 in all.
The ports, registers and their timing in cycles are given in the Indigobird-QM interface manual, and the function in the Indigobird-QM specification.
These notes list what the chip must provide and what it can expect.

They describe the design after the occupancy and descriptor-stop change, which the README gives with its state; no release run of it has ended.

Clocks
======

``core_clk`` (909 ps, 1.1 GHz) and ``cfg_clk`` (1818 ps) must come from one source.
``cfg_clk`` is made by the chip's divider from ``core_clk``, and its rising edges must coincide with every second rising edge of ``core_clk`` at the block boundary.
The block needs no particular one of the two phases.

The skew between the ``core_clk`` and ``cfg_clk`` ports must stay within 20 ps in either direction, at every corner.
This is a requirement on chip clock distribution, because the block times the paths between the two clocks as synchronous paths with 20 ps added to their setup and hold uncertainty, and has no synchronizer on them.

The interface budgets assume that the chip's logic on the other side of each port uses the external delays below, measured from the clock edge at the block port.

.. list-table:: External delays
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
     - External delay
   * - Enqueue in
     - west edge
     - ``core_clk``
     - 450 ps
   * - Occupancy out
     - west edge
     - ``core_clk``
     - 450 ps
   * - Dequeue request in
     - east edge
     - ``core_clk``
     - 350 ps
   * - Dequeue response out
     - east edge
     - ``core_clk``
     - 400 ps
   * - AXI4-Lite in and out
     - south edge
     - ``cfg_clk``
     - 800 ps

Scan shift runs at 100 MHz on every clock with ``scan_en`` high.
The block has 128 scan input and output pairs on its south edge, 32 for the chains of the top and 12 for each slice, with at most 500 flops per chain.
``scan_en`` must be low in functional operation.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low, can be asserted asynchronously and are synchronized inside the block, so the chip needs no synchronizer of its own for them.
``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles, with both clocks running.
A shorter pulse leaves the state of the domain undefined.

The two domains can be reset alone or together.
A core reset discards every packet, request and response in flight, empties every queue and clears every poisoned flag, while the register interface goes on answering.
Core registers then complete with SLVERR until bit 0 of ``STATUS`` (``core_ready``) is set, so software should poll that bit after a core reset.
The core ports take their first transfer at the eleventh ``core_clk`` edge after the first edge that samples ``core_rst_n`` high.
A ``cfg_clk`` reset alone stops only the register interface, and the core state and traffic are not affected.

Because a core reset discards stored packets, the chip must return the buffer pages of every packet that was enqueued and not yet answered when it resets the core domain.

Admission contract
==================

Every slice has 256 descriptors, and a queue that runs empty keeps its last descriptor until a new packet is linked behind it.
A slice takes an enqueue only while at least five descriptors are free beyond those that its accepted enqueues can still take, so it takes none while fewer than five are free.
Its skid FIFO then fills and ``enq_ready`` falls on all four enqueue lanes of the block, so one slice out of descriptors stalls the enqueues of every slice.
Nothing is dropped, because the block has no path to return a page, and the stall ends when dequeues free descriptors.

Admission avoids this by keeping the packets of each port within

   P = floor((251 - 4 x QUEUES_PER_PORT) / 4)

which is 46 packets per port at 16 queues per port and 54 at 8.
A port stays within ``P`` in every case, including one-packet runs and every queue of the slice holding a kept descriptor.
Admission counts a packet against its port from the cycle it is offered until its response, so it adds to the packets field of the port's last occupancy word every packet that it has sent to the port since 16 cycles before the cycle in which that word was first shown.
The ``EXHAUSTION`` register of each slice counts every fall of its ready for lack of descriptors once, so a count above zero shows a breach of the contract.

Enqueues with a queue field at or above ``QUEUES_PER_PORT`` are dropped and counted in ``ENQ_RANGE_DROPS``, and their pages are not returned either.
Admission must never send them.

Poisoned ports
==============

An uncorrectable memory error poisons the queue that it belongs to.
A poisoned queue answers every request with length 0 and drops every enqueue, and its stored packets are never answered, so their pages are lost to the buffer.
While a port has a poisoned queue the packets field of its occupancy word reads all ones (14'h3FFF), and admission must stop sending to that port until the next core reset.
``POISONED_LO`` and ``POISONED_HI`` of each slice name the poisoned queues, and ``ECC_FIRST`` gives the slice, memory and address of the first error.
Only a core reset clears a poisoned queue.

Floorplan and power
===================

The block is 581.472 um wide and 212.760 um high, from a slice outline of 132.624 x 82.890 um and a spine of 46.98 um, and the outline is fixed at RTL freeze.
The enqueue and occupancy pins lie on the west edge, the dequeue request and response pins on the east edge, and the AXI4-Lite, clock, reset and scan pins on the south edge.
The block routes signals on M1 to M7 and uses M8 and M9 for power only, and it is fed from a bump pattern on M9.
The block uses every routing layer, so no chip wire crosses it.

The package must place the block's supply bumps as below, with the block's origin at its lower left corner.
Each rail has 44 bumps of 16 um on a 50 um pitch in x and y, and power and ground alternate along every row, so that both slice rows see the same bumps of each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 25 + 50i, i = 0 to 10
     - 31.38, 81.38, 131.38, 181.38
   * - VSS
     - 50 + 50i, i = 0 to 10
     - 31.38, 81.38, 131.38, 181.38

Under each bump column run two 2 um M9 straps of its rail, their centres 3.5 um either side of the column, over M8 straps of 2 um on a 6 um pitch.
The rows lie symmetric about the spine's centre line at y = 106.38 um.

Static IR drop inside the block is limited to 3% per rail, shared as 1.0% in the slice and 2.0% in the top grid.
The power used for that analysis is 1.5 mW per 128x64 macro and 1.0 mW per 64x64 macro, 11 mW of register files per slice, which is an estimate from a typical-only SRAM model, plus each level's own logic from the workload run.

Hand-off views
==============

``make handoff`` builds the views of both levels from their routed databases into two folders of the same files: ``build/handoff/frozen`` for the design as frozen, and ``build/handoff/eco`` after the ECO that adds the color to the merge compare.
They are built, never committed.
After the ECO the top is the frozen top unchanged (its DEF and netlist equal the frozen ones), with the changed slice in every instance, so the two folders differ in the slice's files and in the top's timing models, which include the slice's views.

Each Liberty view is written in a session with only its corner loaded, from the functional constraints with ``scan_en`` left free and without the driving cells, because the chip's own drivers are counted in the chip's timing.
The top's views time each slice through the slice's view of the same corner, so paths inside a slice appear in the slice's views alone.
The top's constraints source ``constraints/qm_top_interfaces.sdc`` and the sign-off command's ``sdc.tcl``, which places the port budgets at the registers' mean clock arrival, so they are read from the repository's root.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Content and use
     - Made by
   * - ``qm_top.gds``
     - layout of the block, with the slice merged into all eight instances, for the chip's GDS merge; the register files are empty cells
     - ``make top-gds``, ``make eco-top-gds`` (``flow/top/gds.py``)
   * - ``qm_slice.gds``
     - layout of the slice alone
     - ``make gds``, ``make eco-gds`` (``flow/slice/gds.py``)
   * - ``qm_top.lef``
     - abstract of the block for the chip's floorplan and routing: pins on its four edges, and every layer that it uses blocked over the die
     - ``flow/top/top_abstract.tcl`` with ``VIEW=lef``
   * - ``qm_slice.lef``
     - abstract of the slice, which the top places
     - ``make views``, ``make eco-views`` (``flow/slice/abstract.tcl``)
   * - ``qm_top_ss.lib``, ``qm_top_tt.lib``, ``qm_top_ff.lib``
     - timing model of the block at each corner, for the chip's timing
     - ``flow/top/top_abstract.tcl`` with ``VIEW`` set to the corner
   * - ``qm_slice_ss.lib``, ``qm_slice_tt.lib``, ``qm_slice_ff.lib``
     - timing model of the slice at each corner
     - ``make views``, ``make eco-views`` (``flow/slice/abstract.tcl``)
   * - ``qm_top.v``
     - routed netlist of the top, with the slices as instances of ``qm_slice``, for gate-level simulation, equivalence and flat timing
     - the top's routing stage (``flow/top/route.tcl``), copied
   * - ``qm_slice.v``
     - routed netlist of the slice
     - the slice's final stage, copied
   * - ``qm_top_ss.spef``, ``qm_top_tt.spef``, ``qm_top_ff.spef``
     - extracted parasitics of the top's own nets, for flat timing
     - ``flow/top/views.tcl``
   * - ``qm_slice_ss.spef``, ``qm_slice_tt.spef``, ``qm_slice_ff.spef``
     - extracted parasitics of the slice, read once for every instance
     - ``flow/slice/abstract.tcl``, in the session of the corner's Liberty view
   * - ``qm_top_func.sdc``, ``qm_top_shift.sdc``, ``qm_top_interfaces.sdc``
     - constraints of the block in the modes ``func`` and ``shift``, and the port budgets that both share
     - ``constraints/``, copied
   * - ``qm_slice_func.sdc``, ``qm_slice_shift.sdc``
     - constraints of the slice in both modes, with its port budgets
     - ``constraints/``, copied
   * - ``flat_timing/flat_timing.txt``
     - flat timing of the top with all eight slices and both levels' parasitics: setup at SS and hold at SS and FF in both modes, with the worst paths of each session beside it
     - ``checks/flat_timing/flat_timing.py`` on the netlists and SPEF of this folder
   * - ``budgets.txt``
     - the slice's port budgets against the flat arrival times at every slice pin
     - ``checks/flat_timing/budgets.py`` on ``flat_timing/boundary.txt``

The kit's register files have a typical-only timing model, so every figure that includes a macro path is an estimate.

Late change
===========

The design after the late change adds the color to the merge compare of the slice.
A packet that follows on the open page with another color closes the open run and starts a run of its own, so every response carries the packet's own color and its mark is measured from the packet's own arrival.
Packets of one color are stored and answered exactly as in the frozen design, with the same throughput and latency.
A stream that alternates colors on one page takes one descriptor per packet, which the admission contract above already allows for, since it counts one-packet runs.

The change is made in the slice alone: 16 cells added, none removed, resized or moved, and 43 nets routed again, in the slice master and so in each of the eight instances.
The slice keeps its outline, pins, pin order and clock tree, and its LEF is the frozen one.
The top's layout and netlist are the frozen ones, and the top timed with the changed slice's views gives the same reports as with the frozen views, so the block's ports, pin map, bump map, constraints and timing at the ports are unchanged.
The slice's GDS, netlist, SPEF and Liberty views change, and so do the block's GDS and Liberty views, which include them.

1.2 GHz grade
=============

The grade runs ``core_clk`` at 833 ps and ``cfg_clk`` at 1,666 ps, still divided by two from ``core_clk``
and aligned to every second edge. Its function is that of the late change, so the interfaces, the admission
contract, the resets and the dequeue latency of 8 cycles are those described above.
At four enqueues and four dequeues per cycle it carries 4.8 Gpps, line rate for 3.2 Tb/s at 64-byte packets.

The grade drops into the released chip floorplan: the slice and the block keep their outlines, pin positions,
layers, power grid and bump map, and the floorplan check compares every pin with the released layout. Only
the timing views and the layouts inside the outline differ. The port budgets of the block are the
specification's in ps, as before.

``make handoff`` builds the grade's views with the same rules into ``build/handoff_1g2/grade``, with the
file names of the table above. Its functional constraints are ``qm_top_1g2_func.sdc`` and
``qm_slice_1g2_func.sdc``; the shift-mode constraints and ``qm_top_interfaces.sdc`` are the released ones.

Open items
==========

In the frozen design and the design after the late change, the slices pass sign-off, and the top passes every check of its sign-off except the goals of cell area and power set on release 1.1 (13,056 um2 against 11,299.9 um2, 193.61 mW against 189.4 mW), so the top is not signed off; both designs pass flat timing and the partition budgets, on the layouts named in the repository's run records.
These items remain open for chip integration:

- The 1.2 GHz grade passes sign-off at both levels, and its top keeps thin setup margins (+2.9 ps in sign-off, +6.5 ps flat, hold +5.7 ps and +5.9 ps).

- The timing and the IR drop rest on the kit's register-file views, which are typical-only, and on the specification's register-file power of 1.5 mW per 128x64 and 1.0 mW per 64x64 macro, so both are estimates until real memory views replace them.
- Flat setup keeps 12.4 ps at SS, as frozen and after the late change, with the register files derated by 10%, so the block leaves little margin for a slower memory view.
- Hold at FF keeps 5.9 ps in flat timing.
- Sign-off's rule check samples 260 of the block's 1,298 windows.
- The top holds 5,348 hold buffers, with its scan chains stitched in clock-tree order.
