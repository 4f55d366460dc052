Late change in the slice layout
===============================

After the frozen slice signed off, the merge compare of ``slice_enqueue`` gained the color: a packet of another color closes the open run as a packet of another page does.
The RTL change is ``eco/rtl.patch``.
It adds one register, ``u_enqueue.color_forward``, which compares the color of a forwarded run a cycle ahead, so that only a select and one input of the final AND of the merge decision enter the merge loop.
The layout change is made on the frozen routed slice of run 7 (``build/qm_slice/final.def``) by ``eco/slice_eco.py`` and the stages of ``eco/layout.mk``.
No cell is placed and no net is routed again unless the change touches it.

Merge loop before the change
----------------------------

The loop was found by name.
Its cells lie behind the data pins of the open-tail register (``u_enqueue.e3_*``, 127 flops) and ahead of its outputs, 794 cells in all.
Timing is that of the flow's final stage, on extracted wires of run 7 at SS (``make eco-loop``, ``eco/merge_loop.tcl``).
The loop proper runs from the open-tail register to itself.
The merge cycle takes every path through the loop's gates into a register of the enqueue pipeline, so it also holds the compared packet and the queue flags that the merge decision updates.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - worst path
   * - loop proper
     - +108.1 ps
     - ``e3_run[12]`` to ``e3_run[32]``
   * - merge cycle
     - +52.1 ps
     - ``u_refill.c_valid`` to ``drained_now``
   * - into the open-tail register from any start
     - +84.3 ps
     - ``e2[19]`` to ``e3_run[32]``

The loop proper keeps the 60 ps that the specification asks for.
The merge cycle was already below it in the frozen design, on a path from the refill queue's valid flag through the merge decision into the drained flag, which the change does not touch.

Free sites around the loop's cells were counted in the frozen DEF (``eco/slice_eco.py sites``), taking fill and decap cells as free.
The logic is packed densely there: 2.8% of the sites within 2 um of it are free, against about 16% near the flops in general.

.. list-table::
   :header-rows: 1

   * - distance from the loop's cells
     - sites
     - free sites
   * - 1 um
     - 38,595
     - 573
   * - 2 um
     - 50,206
     - 1,394
   * - 3 um
     - 61,512
     - 2,167

At about 8 sites a cell (the change's 17 cells take 138 sites) 2 um leave room for about 170 cells, so the specification's 50 cells fit.

The patch
---------

The patched RTL is synthesized by the slice's own script with register names kept (``build/qm_slice_eco/synth.v``).
The patch script simulates the frozen routed netlist and the new netlist side by side, with registers, macro outputs and ports as shared inputs, and looks for one frozen net whose new value makes every compare point agree.
The new value is built from the frozen net's old driver and one net of the new netlist where that is cheaper than copying the new netlist's cone.
The patched netlist is then proved register by register against the new one, and each counterexample of the proof joins the simulation patterns for the next round.

The first round, on random patterns alone, replaced a net of the memory run's page compare and removed 26 gates.
The proof found that the refill queue still took the old merge decision in a case that no random pattern reached (16 points of ``u_refill.enqueue_fifo`` differed).
The second round proved: the side input ``_06742_`` of the OR that feeds the final NOR of the merge decision is ORed with the inverted color match, so the merge decision becomes the old one ANDed with the color match.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - function
   * - ``u_enqueue.color_forward`` and 8 gates
     - 9
     - color of a forwarded run against the next packet, a cycle ahead
   * - 5 gates
     - 5
     - color match: the memory run's color, or ``color_forward``, selected by ``select_memory``
   * - an inverter and an OR
     - 2
     - the color match gates the old merge decision

No frozen gate is left without loads, so none is removed.
The new register takes the clock net of its nearest scan flop on the ungated tree, and enters that flop's scan chain just ahead of it (``u_counters.enq_bytes_q[11]``).

Layout
------

Each stage saves its database under ``build/qm_slice_eco`` (``make eco-layout``, three threads).

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - ``patch``
     - the edits; fill within 3 um of the new cells is cleared, the new cells are legalized with every other cell locked, and the 41 touched nets lose their wires and are routed globally
   * - ``route``
     - the router draws the nets without wires and keeps the others (0 violations)
   * - ``repair``
     - only the new cells, the drivers of touched nets and those nets are open to repair; setup and hold have no violation, and three new cells are sized along the worst path through the new logic, which the stock repair had left at +31 ps
   * - ``final``
     - check, reports, DEF, netlist; then views (LEF and Liberty at SS, TT and FF, one session a corner), GDS and the report of changes

The LEF of the changed slice is identical to the frozen one.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's frozen check)
     - slice master
     - eight instances
   * - cells added
     - 17
     - 136 (17 in each)
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 50
     - 400 (50 in each)

Every instance of the top uses the same slice master, so each carries the same change.
Of the 50 rerouted nets, 41 were touched by the change and 9 were moved by the router to make room.
Fill changed in 47 places near the new cells.

.. list-table::
   :header-rows: 1

   * - figure, flow timing on extracted wires
     - frozen (run 7)
     - after the change
   * - loop proper, setup at SS
     - +108.1 ps
     - +106.8 ps
   * - merge cycle, setup at SS
     - +52.1 ps
     - +52.2 ps
   * - paths through the new cells, setup at SS
     - 
     - +52.9 ps (``select_e3`` to ``drained_now``)
   * - worst setup at SS
     - +17.6 ps
     - +17.7 ps
   * - worst hold at FF
     - +14.2 ps
     - +14.2 ps
   * - paths through the new cells, hold at FF
     - 
     - +29.7 ps (the new register's scan output)

Equivalence
-----------

The changed slice's routed netlist proves equal to the patched RTL (``make eco-equiv``, the project's equivalence script, replace mode with scan held off).
Compared with the frozen netlist, the changed netlist differs in the 17 new cells and two rewired pins, and every added cell lies in the fan-in of the net ``_06742_``.
In simulation with the patterns of the patch script, 204 register inputs differ between the two netlists, and all lie in the fan-out of that net: ``e3_run`` (103), ``u_refill.enqueue_fifo`` (46), ``u_queue_state.tail_index`` (20), ``e3_index`` (8), the free list's allocation index, count and map (12), ``u_dequeue.d2_tail`` (5), the queue flags ``open``, ``drained`` and ``tail_valid`` (6) and the refill counters (4).
These are the registers that the merge decision updates, so nothing outside the merge compare's cone changed.

Sign-off
--------

The changed slice was signed off in full with ``signoff run signoff/qm_slice_eco.toml -j 4 --record``, out folder ``build/signoff/qm_slice_eco``, in 42 minutes beside other runs.
Its frozen table starts from the frozen routed DEF and keeps ports, pins, pin order, outline, placement and the clock tree, with the new register excepted as a new sink of the tree.
Its own goals are at most 50 cells added and no cell moved.

::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 1 changes
  PASS  goals        4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - frozen slice (run 7)
     - after the change
   * - setup at SS
     - +37.7 ps
     - +37.8 ps
   * - hold at FF
     - +13.7 ps
     - +13.7 ps
   * - synthesized cells
     - 26,368
     - 26,295
   * - placed cells
     - 30,965
     - 30,982
   * - utilization
     - 67.49%
     - 67.51%
   * - wire length
     - 238,771 um
     - 239,151 um
   * - static drop
     - 0.736%
     - 0.736%
   * - router and DRC violations
     - 0
     - 0

The synthesized count is that of the patched RTL's own synthesis, which sign-off's equiv check compares with the layout netlist.
The record check wrote the run's figures and compared none, so a later run is the first to hold the slice to them.
The rtl check rests 389 of 17,801 compare points (write data of the tail-state register file) on random cycles, as the frozen slice's did.
The merge loop's slack and the free sites are the project's own figures above, and sign-off does not measure them.
The change was not yet assembled into the top.
