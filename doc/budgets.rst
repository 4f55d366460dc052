Slice outline and port budgets
==============================

Outline
-------

The slice outline is 1.6:1 and is sized so that placed cells after the clock tree and repair, taps and
the nine register files fill 66% of the core. It was set at RTL freeze from the placement with clock tree
and repair of the frozen RTL, which used 6,967 um2. The core therefore needs 6,967 / 0.66 = 10,556 um2.
With a margin of 1.08 um between die and core on every side, the die is 307 rows high and 1.6 times as wide,
snapped up to the placement site.

==========================  ======================================
Item                        Value
==========================  ======================================
Die                         132.624 x 82.890 um
Core                        1.080 to 131.544 um, 1.080 to 81.810 um
Register files              2,247 um2, in seven columns against the north edge
Utilization after the tree  66.2% (6,976 um2 of 10,532 um2)
Utilization routed          67.5% (7,113 um2 with the hold repair)
==========================  ======================================

The die is snapped to the placement site (0.054 um) and the row (0.270 um). The register files stand with
their tops at the core's north edge and their origins on the 0.048 um M4 pitch, so that their pins lie on
tracks. The sliver above each one is thinner than a row, so no row is left there without a tap. The
back-to-back pairs and the stacked pairs stand 0.1 um apart, more than the M1 to M4 spacing between their
obstructions, which the router otherwise reports as violations between the two macros.

The first placement with clock tree and repair, at the first estimate of 138 x 86 um, filled 59% with
6,757 um2, which gave 130.842 x 81.810 um. The RTL then grew from 24,867 to 26,368 synthesized cells, and
the outline was set again as above. The figures are from the slice flow on the frozen RTL (runs, slice
routing record).

Port budgets
------------

Every port of ``qm_slice`` is timed against ``core_clk`` from the mean clock arrival at the slice's own
registers. The slice boundary is registered on both sides, except for the two ready outputs, so each budget
is the time that the top level spends between its spine station register and the slice pin. The budgets
below are written into the slice constraints and into the slice's sign-off configuration.

Derivation
----------

The spine station of each slice column lies in the spine directly below the slice's south edge, so a port
wire crosses at most the 6 um channel and about 30 um of spine. At 20 ohm/um and 0.19 fF/um on M4 and M5
such a wire adds about 6 fF and 3 ps, and the BUFx4 station driver adds about 35 ps into the 10 fF load.
Figures are at SS with the 5% derate.

======================================  ==========  ==========  =================
Term                                    Inputs      Outputs     Ready outputs
======================================  ==========  ==========  =================
Station clock to output (SDFHx2)        95 ps
Station driver and wire                 40 ps       40 ps       40 ps
Station setup                                       30 ps
Credit and skid logic at the top                                200 ps
Clock arrival mismatch between levels   60 ps       60 ps       60 ps
Margin                                  55 ps       120 ps      150 ps
**Budget (external delay)**             **250 ps**  **250 ps**  **450 ps**
======================================  ==========  ==========  =================

The ready outputs (``enq_ready``, ``deq_req_ready``) leave a slice register, but at the top they meet the
credit counters and skid FIFO logic before a register, so they carry the larger budget. The clock arrival
mismatch is the difference between the top's tree latency at a spine station and the slice's insertion
delay plus the top's latency to the slice clock pin, which the top balances to within that figure.

The scan data ports (``scan_in``, ``scan_out``) have no spine station. They run straight to the top's own
scan ports, which carry 300 ps of external delay in the functional mode, and cross up to about 130 um of
spine, channel and M7 over the lower slices, so they get 600 ps in the functional mode. ``scan_en`` keeps
the input budget.

All hold budgets are 0 ps. Every port has a BUFx4_ASAP7_75t_R driver and a 10 fF load.

In the shift mode every clock runs at 10 ns and every port has a budget of 2 ns, a fifth of the period.

Port registers of the top
-------------------------

Every register of the top that takes an input port, or drives an output port, through buffers and
inverters only is a port register. The layout finds them on the netlist and places them in one region
on each edge: the west cap for enqueue and occupancy, the east cap for the dequeue request and response,
and the spine centre above the south pins for AXI4-Lite. Each region lies within the reach of its
interface, counted along x and y from every one of its pins, and the floorplan check in CI holds every
port register to that reach.

The reach is the length of wire that the port path can take within its budget. An output path is the
register's clock-to-output, the wire with its buffers and the port buffer. An input path is the port
buffer, the wire and the register's setup. The time left for the wire is the period less the external
budget, the setup uncertainty, the clock arrival mismatch between the top's registers and the budget's
reference (the 60 ps of the slice budgets), the 20 ps that the top's repairs keep in hand, and the
register's clock-to-output (95 ps) or setup (30 ps). The wire is counted at 2.2 ps/um at SS, the rate
of the slowest port path seen in the layout: the ``deq_req_ready[6]`` path of run T37 took 397.6 ps from
its register's output to the port, about 180 um away, through eleven repair buffers.

=================  ========  ==========  ============  =========  ==========
Interface          Period    Budget      Direction     Wire time  Reach
=================  ========  ==========  ============  =========  ==========
Enqueue            909 ps    450 ps      in            322 ps     146 um
Enqueue ready      909 ps    450 ps      out           257 ps     116 um
Occupancy          909 ps    450 ps      out           257 ps     116 um
Dequeue request    909 ps    350 ps      in            422 ps     191 um
Dequeue ready      909 ps    350 ps      out           357 ps     162 um
Dequeue response   909 ps    400 ps      out           307 ps     139 um
AXI4-Lite          1818 ps   800 ps      out           816 ps     370 um
AXI4-Lite          1818 ps   800 ps      in            881 ps     400 um
=================  ========  ==========  ============  =========  ==========

Each interface takes the smaller reach of its two directions (``TOP_PORT_REACH``): 116 um for enqueue
and occupancy, 162 um for the dequeue request, 139 um for the response and 370 um for AXI4-Lite. A region
is as deep as its cap, or as the reach less the span of its pins along the edge, whichever is less. The
occupancy pins span 102.5 um of the west edge, so the west region is 13.3 um deep. The ready inputs and
valid inputs of every interface meet logic before a register and have no port register.

A port register whose inputs come from far away carries that wire on its input side, where it has the
whole cycle. The ``deq_req_ready`` register of lane ``i`` takes the credit of the station at slice ``i``,
up to about 470 um west of the east cap, through the credit adders and compares. That side has the
period less the uncertainty, the clock-to-output of the station register, the register's setup and the
repairs' margin, 909 - 27 - 95 - 30 - 20 = 737 ps. A long wire gets strong repeaters from the repairs:
the longest request input of the rebuilt release 1.0 layout took 256 ps for 462 um through BUFx12f
buffers, 0.55 ps/um, so 470 um takes about 260 ps and leaves about 480 ps for the credit logic. Its port
side keeps 357 ps for at most 162 um. The request registers carry their wire on the output side in the
same way, towards the station at the slice's column, with the same 737 ps. The occupancy lane registers
take their words from the band beside each slice, at most about 460 um from the west cap, with the same
time.

The 1.2 GHz grade
-----------------

The grade (``qm_slice_1g2``, ``qm_top_1g2``) keeps the outline, the pins and the floorplan of the released
design and runs ``core_clk`` at 833 ps and ``cfg_clk`` at 1,666 ps. The terms of the slice budgets above are
set by the top's cells and wires, which do not change with the period, so every slice budget keeps its value
in ps and the 76 ps that the period loses come off the slice's side of each port path. Those paths are a
register and its pin, with the ready outputs the only logic between them.

The scan data input is the exception. Its budget covers the top's 300 ps of external delay and the wire to
the slice, and at 833 ps a budget of 600 ps left the slice 206 ps for the hold buffers between its pin and
the first register of the chain, which sign-off of the first grade layout missed by 8.7 ps. The flat run of
that layout reached the slices' scan inputs at most 510 ps after the mean clock arrival, so the grade gives
them 550 ps and keeps 600 ps for the scan outputs.

=====================  =========  ==========  ==================
Port                   Released   Grade       Constraint file
=====================  =========  ==========  ==================
Inputs                 250 ps     250 ps      ``input_budget``
Outputs                250 ps     250 ps      ``output_budget``
Ready outputs          450 ps     450 ps      ``ready_budget``
Scan data input        600 ps     550 ps      ``scan_in_budget``
Scan data output       600 ps     600 ps      ``scan_out_budget``
=====================  =========  ==========  ==================

The reach of the top's port registers follows from the same terms as above at the shorter period:

=================  ========  ==========  ============  =========  ==========
Interface          Period    Budget      Direction     Wire time  Reach
=================  ========  ==========  ============  =========  ==========
Enqueue            833 ps    450 ps      in            246 ps     112 um
Enqueue ready      833 ps    450 ps      out           181 ps     82 um
Occupancy          833 ps    450 ps      out           181 ps     82 um
Dequeue request    833 ps    350 ps      in            346 ps     157 um
Dequeue ready      833 ps    350 ps      out           281 ps     128 um
Dequeue response   833 ps    400 ps      out           231 ps     105 um
AXI4-Lite          1666 ps   800 ps      out           664 ps     302 um
AXI4-Lite          1666 ps   800 ps      in            729 ps     331 um
=================  ========  ==========  ============  =========  ==========

The grade's ``TOP_PORT_REACH`` is therefore 82 um for enqueue and occupancy, 128 um for the dequeue request,
105 um for the response and 302 um for AXI4-Lite. The occupancy pins span 102.5 um of the west edge, more
than the reach, so no single region can serve them. The west edge is split along the edge into regions at
least 10 um deep, each over a run of pins that lies within the reach of its far corner. The released reaches
give one region an edge, as before.

The far-fed ``deq_req_ready`` registers have 833 - 27 - 95 - 30 - 20 = 661 ps on their input side at the
grade, about 400 ps for the credit logic after 470 um of wire at 0.55 ps/um.
