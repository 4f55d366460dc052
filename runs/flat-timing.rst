Flat timing and partition budgets
=================================

Flat timing reads the routed netlists of the top (T22) and of the slice (run 7), each slice's SPEF by ``read_spef -path`` and the top's own, and times both modes at SS and FF with the top's constraints (``make flat-timing``, about five minutes on four threads).
The partition budget check then compares the arrival and required times at every slice pin with the slice's port budgets, each counted from the mean clock arrival at the registers of its own level (``make budgets``).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - worst slack (ps)
     - total (ps)
   * - func
     - SS
     - setup
     - +5.7
     - 0
   * - func
     - SS
     - hold
     - +23.3
     - 0
   * - func
     - FF
     - hold
     - +4.3
     - 0
   * - shift
     - SS
     - setup
     - +206.6
     - 0
   * - shift
     - SS
     - hold
     - +23.3
     - 0
   * - shift
     - FF
     - hold
     - +4.3
     - 0

::

  FLAT TIMING PASS

The first flat runs on routed views put every slice output 130 to 400 ps over its budget.
The script took each level's clock arrival from the plain arrival property of the clock pins, which is the falling edge's, half a period late; it now takes rising edges only.
On T17 the flat run missed setup by 53.4 ps on slice scan outputs in the functional mode, on T21 by 0.2 ps on an occupancy adder, and T22 meets every end.

Budgets
-------

On T22, 230 of 1,952 slice pins are over their budgets, against 1,236 in the placement estimate before the slice stations and the FIFO output registers (design review LR-1).
The mean clock arrival is 529.1 ps at the top's registers and 491.1 to 505.6 ps at the slices', within the 60 ps that the budgets allow.

.. code-block:: text

   pin                                      dir     used ps  budget  margin
   u_slice_7/enq_data[40]                   input     348.5     250   -98.5
   u_slice_1/deq_req_ready                  output    542.3     450   -92.3
   u_slice_6/enq_data[35]                   input     322.0     250   -72.0
   u_slice_7/enq_ready                      output    513.4     450   -63.4
   u_slice_7/scan_out[1]                    output    661.2     600   -61.2
   u_slice_5/reg_req_valid                  input     311.1     250   -61.1
   BUDGETS FAIL

The top's layout times the slice pins against the slice's timing views, which ask far less than the budgets, so the top spends the slack that the budgets keep for the slice.
For example ``enq_ready`` reaches the 45 enables of its FIFO's output register through six small repair buffers with 123 ps of slack at the top, and the FIFO output registers of the eastern slices lie up to 30 um from their slice pins.
The fix is to give the top's layout the budgets as constraints on the slice pins, or views written from the budgets, and it is not done.

The merge cycle in flat timing and in the slice's own timing
------------------------------------------------------------

The slice's merge cycle, ``u_refill.c_valid`` to ``u_enqueue.drained_now``, has +52.1 ps in the slice's own
timing and +14.5 ps in the flat run, on the release 1.0 layout rebuilt on this machine. Both reports were
taken with the layout tool's timer on the same netlist and the same SS parasitics of the slice, the flat one
with the top's constraints and all eight slices (``u_slice_1`` below), the slice's own with the slice's
constraints.

The clock side is the same in both. The launch and capture branches inside the slice have the same buffers
and delays, and clock reconvergence pessimism removal gives back the whole common path, which in the flat run
includes the top's tree (8.75 ps in the slice's own run, 39.41 ps flat):

.. code-block:: text

                               slice's own     flat
  launch clock at c_valid          243.64    517.69
  capture clock at drained_now    1114.36   1357.76
  clock reconvergence pessimism      8.75     39.41
  capture less launch, with it     879.47    879.48

The 37.6 ps are in the data path, on four gates whose input slews and loads are equal in both runs:

.. code-block:: text

                                          load (fF)  slice's own    flat
  u_slice_1/_47630_/Y (AO32x1_ASAP7_75t_R)      0.68       48.54      57.78
  u_slice_1/_47631_/Y (AO331x1_ASAP7_75t_L)     1.71       50.07      62.26
  u_slice_1/_47636_/Y (OR5x1_ASAP7_75t_SL)      1.79       46.89      56.44
  u_slice_1/_47647_/Y (OR4x1_ASAP7_75t_SL)      0.71       35.92      42.51

The timer's delay calculation for ``_47630_`` from B2 falling (``report_dcalc``) shows the difference.
Both runs take 46.2 ps from the table at an input slew of 17.9 ps and 0.68 fF. The flat run then adds
8.8 ps of delay and 1.8 ps of slew for inputs that switch together, which the slice's own run does not add.

The arrival windows of the five inputs of that gate are the same in both runs, shifted by the slice's clock
insertion (A1 477 to 636 ps, A2 449 to 779 ps, B2 472 to 821 ps in the slice's own run, and 243.4 ps later
flat), so the windows do not explain why the slice's own run leaves the term out. The cause was not found.
The term is a real effect of inputs that switch together, so the flat figure is the more pessimistic one
and the slice's own layout timing is the optimistic side by 37.6 ps on this path. That is a finding against
the slice's figures from the layout tool (the +52.1 ps of the merge cycle, runs/eco.rst). Sign-off's own
timing of the slice (+37.7 ps at SS) was not compared path by path, and nothing was changed on either side.

The term switched off
^^^^^^^^^^^^^^^^^^^^^

The layout tool's timer has a setting for that term (on by default). Flat sessions with the slices' netlists
linked, as ``make flat-timing`` reads them, on T40 and on T41c (runs/power-top.rst), with the term on and off:

.. code-block:: text

                                                        term on   term off
  T40, merge cycle of u_slice_1                           +14.49     +52.62
  T40, worst of the design                                +13.74     +13.74
  T41c, u_occupancy.deq_port[4] to gen_port[11].bytes[23]  +11.62     +28.31

With the term off, the merge cycle comes within 0.5 ps of the slice's own +52.1 ps, so the whole gap of
37.6 ps is that term. The occupancy path is inside the top, and has +28.31 ps with the term on in a session of
the top alone with the slices as timing views (one corner, T41c's SPEF), and in the layout's own two-corner
session. The term is therefore added where the slices' netlists are linked, on a slice's path and on a top
path alike; where the term is added is found below. Sign-off times each level alone,
with the slices as timing views at the top, so none of its figures comes from a session that links the
slices' netlists; only the project's flat check does. That check stays as it is, the stricter side. The top flow's power recovery keeps twice the
setup margin for it (runs/power-top.rst).

Where the term is added
^^^^^^^^^^^^^^^^^^^^^^^

Sessions of the layout timer on release 1.1's netlists and SS wires (the work folder's build at ``82cf597``),
reading the delay calculation of ``_47630_`` from B2 and, where given, the merge cycle's slack. The simple
constraints are the clock at 909 ps with 27 ps of setup uncertainty and no derates; the constant is
``scan_en`` at 0 by case analysis.

.. code-block:: text

  design linked               constraints                                  term   merge cycle
  qm_slice alone              the slice's own (constant on its port)       no     +52.14
  qm_slice alone              clock only                                   no     +132.81
  qm_slice alone              clock, constant on the port's buffer input   no
  qm_slice alone              clock, scan_en held at logic 0               no
  wrapper around one slice    clock only                                   no     +105.81
  wrapper around one slice    clock, constant on the slice's scan_en pin   yes    +69.96
  wrapper around one slice    clock, constant on the same buffer input     yes    +69.96
  wrapper around eight slices clock, constant on the slices' scan_en pins  yes    +69.96
  qm_top with the slices      the top's own (constant on its port)         yes
  qm_top with the slices      the top's own, clocks ideal                  yes
  qm_top with the slices      clocks, uncertainty, derates, drivers,       no
                              port delays (all but the constant)
  qm_top with the slices      clocks, constant on the slices' scan_en pins yes

The timer adds the term only in a session whose design holds a module instance below the linked top and
in which a constant is set by case analysis. Where either is missing it leaves the term out, for the same
gate with the same input windows. The slice alone, and the top alone with the slices as timing views, hold
no module instance, so their sessions never add it; the flat check and the slice under a wrapper add it.
The wrapper session recorded in runs/grade-1g2.rst read +52.14 ps, without the term; its script was not
kept, so whether a constant reached its slice is not known. The arrival windows, the clock tree, the top's own
wires, the second clock, the derates and the port delays play no part, and neither does the number of
slices. The merge cycle loses 35.9 ps to the term under the simple constraints, and 37.6 ps in the flat
runs above.

The physical effect does not depend on how the design is linked, so the flat figure is the one with the
term and the slice's own layout figures are the optimistic side. Nothing in the released or the grade's
flow was changed for this finding.


Register-file derate in the flat sessions
-----------------------------------------

The slice's constraints give the register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``, which
have a typical view only) a cell delay derate of 0.90 early and 1.10 late. The flat sessions read only the
top's func and shift constraints, whose one derate is 0.95 and 1.05, so the 72 register files were timed
at 5% in the one run that times them together with the top's paths. A read arc of 218 ps in the library was
timed at 228.9 ps late and 207.1 ps early, in place of 239.8 ps and 196.2 ps.

The flat check now reads the library cell derates from the slice's own func and shift constraints (for the
grade, from its own func constraints) and applies them after the top's constraints in every mode and
corner. Each session divides the timed delay of every register file's read arc by its library delay and
fails unless the ratio equals the slice's factor on all 72 instances. It also reports the worst paths
launched by a register-file read and captured at a register-file input (``*.derate.txt`` and
``*.derated_paths.txt`` beside each session's summary). From the frozen design's run:

.. code-block:: text

  cell derates of func from constraints/qm_slice_func.sdc: early 0.90 */fakeregfile_* late 1.10 */fakeregfile_*
  func ss derate on u_slice_0/u_descriptor_hi.u_macro rclk->rdata_out[0]: 218.00 ps in the library,
    timed 239.80 ps late and 196.20 ps early (1.1000 and 0.9000, slice constraints 1.10 and 0.90)

     Delay    Time   Description
      6.22  574.17 ^ u_slice_5/u_tail_state_1.u_macro/rclk (fakeregfile_64x64)
    239.80  813.97 ^ u_slice_5/u_tail_state_1.u_macro/rdata_out[49] (fakeregfile_64x64)
             40.92   slack (MET)

With the derate command taken out of a scratch copy of the session script, the same run timed the arc at
1.0500 and 0.9500 and failed in all four sessions (``72 derated arcs timed off their factor``). With a
scratch copy of the slice's constraints at 0.95 and 1.05, the check passed and gave the 5% figures of the
register files below, and the same figures as the old check for the whole design.

The runs were made on the released layouts (``df58d0f``) rebuilt in a clean clone, before the RTL changes
to the occupancy lanes and the descriptor stop. The figures of the whole design and the budgets do not
change, and the flat boundary times that the budgets read are byte-equal before and after. No design
misses.

.. list-table::
   :header-rows: 1

   * - design
     - register files
     - func setup SS (ps)
     - func hold SS (ps)
     - func hold FF (ps)
     - shift setup SS (ps)
     - shift hold SS / FF (ps)
     - tightest budget pin, margin (ps)
   * - frozen
     - 5% and 10%
     - +14.5
     - +26.2
     - +5.9
     - +317.7
     - +26.2 / +5.9
     - ``u_slice_2/reg_rsp_rdata[22]``, 26.2
   * - after the late change
     - 5% and 10%
     - +14.6
     - +26.2
     - +5.9
     - +317.7
     - +26.2 / +5.9
     - ``u_slice_2/reg_rsp_rdata[22]``, 26.2
   * - 1.2 GHz grade
     - 5% and 10%
     - +11.1
     - +22.2
     - +6.2
     - +262.6
     - +22.2 / +6.2
     - ``u_slice_1/occ_enq_bytes[4]``, 6.6

The worst paths of the register files in the func mode follow. Paths captured at a register-file input do
not pass through a register file, so the derate leaves them as they were. Read paths lose 10.9 ps of setup
and hold, which is 5% of 218 ps. The shift mode has more than 9 ns of setup on both kinds of path and the
same hold figures as the func mode.

.. code-block:: text

  design   check      path                                                              5%        10%
  frozen   setup SS   u_slice_5/u_tail_state_1 read to u_enqueue.e2_double             +51.82    +40.92
  frozen   setup SS   u_slice_1/u_enqueue.e3_run[37] to u_descriptor_hi input          +32.95    +32.95
  frozen   hold SS    u_head_state_1 read to u_dequeue.d2_head[89]                      +216.65   +205.75
  frozen   hold SS    u_slice_0/u_dequeue.d2_head[28] to u_head_state_0 input          +98.62    +98.62
  frozen   hold FF    u_head_state_1 read to u_dequeue.d2_head[81]                      +205.80   +194.90
  frozen   hold FF    u_slice_3/u_enqueue.e3_run[41] to u_descriptor_lo input          +19.62    +19.62
  ECO      setup SS   u_tail_state_1 read to u_enqueue.e2_double                        +51.81    +40.91
  ECO      setup SS   u_slice_5/u_enqueue.e3_run[37] to u_descriptor_hi input          +32.95    +32.95
  ECO      hold SS    u_head_state_1 read to u_dequeue.d2_head[89]                      +216.65   +205.75
  ECO      hold SS    u_slice_0/u_dequeue.d2_head[28] to u_head_state_0 input          +98.62    +98.62
  ECO      hold FF    u_head_state_1 read to u_dequeue.d2_head[81]                      +205.80   +194.90
  ECO      hold FF    u_slice_3/u_enqueue.e3_run[41] to u_descriptor_lo input          +19.62    +19.62
  grade    setup SS   u_slice_3/u_head_state_0 read to event_valid[3]                  +55.83    +44.93
  grade    setup SS   u_slice_4/u_enqueue.e3_run[42] to u_tail_state_0 input           +17.00    +17.00
  grade    hold SS    u_slice_3/u_tail_state_1 read to u_enqueue.e2_memory[51]         +204.91   +194.01
  grade    hold SS    u_slice_6/u_dequeue.d2_head[84] to u_head_state_1 input          +95.13    +95.13
  grade    hold FF    u_slice_4/u_tail_state_1 read to u_enqueue.e2_memory[51]         +204.24   +193.34
  grade    hold FF    u_slice_2/u_dequeue.d2_head[84] to u_head_state_1 input          +19.20    +19.20

At the two derates the worst read path of a kind can lie in different slices, which share one layout, so
a slice is named only where both runs agree. The runs were ``make own-checks``,
``make eco-flat-timing eco-budgets`` and ``make grade-own-checks``, each before and after the change, on
four threads. In all of them the targets part of the own checks failed on the missing sign-off report of
the testbench (``build/signoff/qm_top/report.json`` and the grade's), because sign-off was not run in that
clone, and flat timing and the budgets passed. Sign-off, ``make handoff`` and the placement estimate
(``make flat-timing-estimate``) were not run. The hand-off's flat report is remade when the check's scripts
change, but its rule does not name the slice's constraints, so a change of their derate alone does not
remake it.
