The 1.2 GHz grade
=================

The grade (``qm_slice_1g2``, ``qm_top_1g2``) is the released function after the late change, built afresh at
833 ps (``make grade-flow``) in release 1.1's outline, pins, layers, grid and bump map. Its constraints are
``constraints/qm_slice_1g2_func.sdc`` and ``constraints/qm_top_1g2_func.sdc``, and its budgets and port reaches
are derived in the budgets document (The 1.2 GHz grade). Seven layouts were built, G1 with the released
settings at the new period and G2 to G9 with the fixes below; G9 is the grade's layout.

Trial at placement (G1)
-----------------------

Synthesis of the patched RTL at 833 ps gave 26,333 slice cells (5,456 registers) and 38,769 top cells
(14,551 registers). Synthesis estimated both levels within 3% of the clock: the slice 10 ps short on
``enq_ready``, the top 21 ps short on an occupancy output.

The slice placed at +19.3 ps with no failing endpoint, at 65% utilization. Worst slack of each class at
placement (SS, placement parasitics, ideal clocks):

=================================================  ===============  ==============================================
Class                                              Worst slack      Path
=================================================  ===============  ==============================================
Free list, next free index                         +19.3 ps         ``alloc_index`` to itself
Dequeue response, mark against the time base       +21.9 ps         ``time_base`` to ``deq_rsp_data``
Packet and byte counters                           +27.0 ps         ``enq_queue_q`` to ``count_bytes``, 128 under 80 ps
Head split write-back                              +33.9 ps         ``d2_valid`` to the head-state write data
Merge cycle                                        +35.2 ps         ``e1`` to ``tail_now``
State words and length packs across the channels   +58.7 ps         ``e3_run`` to the length-pack write data
=================================================  ===============  ==============================================

The top placed at -97.7 ps, TNS -2,705 ps, with 82 registers short:

=================================================  ==========  ============  ==========================================
Class                                              Registers   Worst         Path
=================================================  ==========  ============  ==========================================
Response path to the east edge                     34          -97.7 ps      ``count`` to ``out_data`` of lane 0, 606 um of wire for 7 um apart
Dequeue request and ready ports                    12          -80.6 ps      ``consumed`` to ``deq_req_ready[5]``, 585 um of wire
Occupancy sums and byte counters                   32          -62.4 ps      ``enq_port`` to ``gen_port[20].bytes``, 48 um
Enqueue ready                                      4           -21.7 ps      ``lane_valid`` to ``enq_ready``
=================================================  ==========  ============  ==========================================

Placement times every signal wire with the platform's M2 resistance, so the long spine wires read slow there:
the request wire to the station at slice 4 took 19 buffers at about 35 ps each over 460 um. The same top
closed on global routes, where the wires take their layers: +12.6 ps after the route stage and +17.4 ps in the
final layout report, 0 router violations. The slice ended at +4.7 ps. No class needed a region, a threshold
policy or useful skew: the repairs kept SLVT at 14.2% of the slice's cells and 8.1% of the top's, under the
35% of the specification, and no RTL change was needed.

G1 at sign-off and flat
-----------------------

::

  qm_slice_1g2  FAIL  slack   setup/func/SS: -0.008715 ns, scan_in[1] to u_enqueue.e3_run[19]$_DFF_P_/SI; 2 of 11706 endpoints miss
  qm_top_1g2    PASS  slack   setup +10.8 ps, hold +3.7 ps at FF
  qm_top_1g2    FAIL  clocks  port_skew/func/SS/core_clk: 0.045813 ns (at most 0.04165), u_occupancy.occ_data[117]$_DFF_P_/CLK at 0.5483, mean 0.5025; 40 of 1057 port registers over
  flat          FAIL  setup -1.7 ps, occ_data[11]; hold +1.9 ps at FF, +23.7 ps at SS; budgets pass, tightest 37.9 ps

- The slice's scan input budget of 600 ps left 206 ps at 833 ps for the hold buffers between the pin and the
  first register of the chain. The flat run reached the slices' scan inputs at most 510 ps after the mean
  clock arrival, so the grade gives them 550 ps (budgets document).
- The layout counted port delays from a register 11 ps away from sign-off's (runs/correlation-top.rst), so
  its repairs saw the occupancy outputs as met. The grade's stages read the constraints again on the tree.
- The occupancy output registers of lane 2 sat behind their clock gate two buffer levels deep, 46 ps after
  the mean, over the 5% of the period that the port skew check allows at 833 ps. The grade's tree gets a
  20 ps skew bound in place of 30 ps.

G2 to G7
--------

G2 took the three changes. Its routed slice left 3 router violations (``make grade-routed``), all on the net
from a hold buffer into ``waddr_in[4]`` of ``u_length_lo``, which climbed to M5 and came back down beside the
macro's supply pin. Rerouting that net alone, with its neighbours, with another seed or with other pin-access
settings left the same 3 (ad hoc sessions on G2's database, not kept). The pin had 54.8 ps of hold with the
26.7 ps buffer, so the slice's final stage now takes such a buffer out where every pin keeps the hold margin
without it and routes the joined net anew: 0 violations from G3 on. The released slice has no router violation,
so its final stage does nothing new, and its DEF and GDS stay byte-equal (``cmp`` on a rebuild with the new
script).

The slice of G3 changed only inside, but the top, built again on its views, came out otherwise: flat timing
read -25.1 ps on ``gen_lane[0].u_station.response_data[11]`` to ``gen_lane[0].u_response_buffer.out_data[11]``,
the response of the westmost slice crossing the whole spine. The path takes 26 buffers of about 21 ps each over
some 470 um, and its capture register clocked 71 ps before the station that launches it. The top's results move
by tens of ps between layouts that differ this little, so each fix below was judged on the class it aimed at.

- G4 gave the placement and tree stages the resistance of M4 for signal wires, since placement strung a buffer
  every 25 um along the spine at the platform's mean of M2 and M3. The top came out at -35.0 ps in its own final
  report, TNS -906 ps, on ``deq_rsp_ready[0]`` into lane 0's response buffer and on slice 0's outputs into its
  station. The change was taken back.
- G5 and G6 let the tree stage delay a clock gate for its registers' inputs as well as for its enable (G6 aiming
  at twice the setup margin), with the registers held within 20 ps after the mean clock arrival. No gate was
  delayed, since every gate that fell short had its registers later than that already; the response buffers'
  output registers clocked 549 to 565 ps against a mean of 522 ps, 140 ps behind their gate. Flat timing read
  -4.3 ps on ``deq_rsp_ready[0]`` into the enable of lane 0's output gate (400 ps of budget, 137 ps of data
  path, the gate's clock 207 ps ahead of the reference register and a setup of 66 ps).
- G7 lets such a gate first take the place of the one buffer that it drives, at ICGx3 size, which clocks its
  registers about 40 ps earlier (515 ps instead of 549 ps in an ad hoc trial on G6's tree); the delay buffers
  then go to its clock pin and so to its enable. The tree stage restructured 23 gates and delayed 14. Flat
  timing passed at +3.8 ps, on lane 4's response crossing, but sign-off read that crossing 13.6 ps slower
  than flat timing (10 ps in the launch clock along the tree's west branch, 6 ps in the 470 um of data wire):

  ::

    FAIL  slack  setup/func/SS: -0.009866 ns (at least 0), u_dequeue_router.gen_lane[4].u_station.response_data[24]$_DFF_P_/QN
                 to u_dequeue_router.gen_lane[4].u_response_buffer.out_data[24]$_DFF_P_/D; 1 of 30142 endpoints miss

  Its output registers already clocked 34 ps after the mean on global routes, so the tree had no more to give.
- G8 had the route and final stages time the design as sign-off would read it (the layout
  tool's own setting for that, with port delays not taken as shares of the period).
  The route stage then read -153.6 ps and TNS -33,590 ps, far below sign-off's own reading of G7, and the run
  was stopped there and taken back.
- G9 takes the crossing itself to the upper layers, as the plan asks of a spine crossing that misses: on
  global routes, every net that runs over 300 um from its driver through placement's buffers and keeps less
  than twice the setup margin loses those buffers and is held to M6 and M7, and the repairs buffer it again
  there (``flow/top/crossings.tcl``). 16 crossings lost 135 buffers. The route stage read +9.6 ps where G7 read
  +5.1 ps, the final layout +5.9 ps, and flat timing +11.1 ps, where the enqueue inputs now come first and the
  response crossings have left the worst paths.

================================  ============  =============  =============  ============  ============  ============
Figure                            G1            G2             G3             G5, G6        G7            G9
================================  ============  =============  =============  ============  ============  ============
slice setup, layout / sign-off    +4.7 / -8.7   +16.2 / +23.3  +16.2 / +23.3  as G3         as G3         as G3
slice hold at FF, sign-off        +14.3         +15.3          +15.3          as G3         as G3         as G3
slice router violations           not checked   3              0              0             0             0
top setup, layout                 +17.4         +7.7           -24.9          +4.0          +4.3          +5.9
top hold at FF, layout            +7.3          +8.3           +6.6           +6.9          +6.3          +6.1
top setup, hold at FF, sign-off   +10.8, +3.7   +8.5, +8.5     not run        not run       -9.9, n/a     see sign-off
top port skew (at most 41.65 ps)  45.8          28.5           not run        not run       passed        see sign-off
flat setup at SS                  -1.7          +0.2           -25.1          -4.3          +3.8          +11.1
flat hold at FF / SS              +1.9 / +23.7  +8.4 / +25.4   +6.7 / +23.3   +6.9 / +24.5  +6.5 / +22.8  +6.2 / +22.2
partition budgets, tightest       37.9          15.2           not kept       not kept      11.2          see sign-off
================================  ============  =============  =============  ============  ============  ============

G4 and G8 are left out of the table: their tops missed in their own layouts, and nothing after them was timed.

Clock tree at 833 ps
--------------------

The grade's tree is built by the released tree stage with a skew bound of 20 ps in place of 30 ps. The root
buffer of ``core_clk`` stands in the spine centre at (303.8, 106.1) um, straight above the clock pin on the
south edge (303.4 um), which reaches it on M7 over the lower row of slices. The tree fans out along the spine to
both caps; the port registers in the caps hang on its ends like every other register. The slices' layout views
give each slice's mean insertion at SS (229 ps in the grade) as its own tree,
so each slice clock pin is driven that much ahead of the spine registers. ``cfg_clk`` reaches its registers in
the spine centre in about 166 ps, and 11 buffers at its root bring its mean to that of ``core_clk`` (511 ps
against 522 ps). The gates restructured and delayed for their enables and inputs are listed in the tree stage's
log (23 and 14 in G7 and G9, whose tree is G7's).

In flat timing of G9 the top's registers clock 507.7 ps after the clock pin on average, with 63.5 ps between
the earliest and the latest, and the slices' registers 501.8 to 529.2 ps, at most 21.5 ps from the top's mean
(the targets check allows 60 ps). In release 1.1 sign-off read the top's registers at 501 to 540 ps at SS. The tree's power is counted in the power figures below.

The flat timer's term for inputs that switch together
-----------------------------------------------------

The flat run of release 1.0 read the slice's merge cycle 37.6 ps later than the slice alone, all of it the
layout timer's term for gate inputs that switch together (runs/flat-timing.rst). Two causes were ruled out on
release 1.1's slice, each in a session of the layout timer that reads the slice's netlist and SS wires
(``u_refill.c_valid`` to ``u_enqueue.drained_now``, +52.14 ps with the term and +52.62 ps without):

- the hierarchy: the slice under a wrapper module, with its wires read by path, gives the same +52.14 ps;
- the clock's arrival windows: a source latency of 285 to 315 ps, or 250 to 350 ps, on the slice's clock
  changes no figure.

In the full flat design the same path reads +14.49 ps. The cause was found afterwards (runs/flat-timing.rst,
Where the term is added): the timer adds the term only where the linked design holds a module instance and a
constant is set by case analysis, which the flat check has and the slice alone never has. For the grade it
does not bind. Flat timing of G7 with the term and without it (the layout timer's setting for the term, one session on the grade's netlists and SS wires):

=========================================  ==============  ==============
Worst setup slack at SS                    term on         term off
=========================================  ==============  ==============
whole design (a top path)                  +3.75 ps        +8.20 ps
inside the slices (``alloc_index[1]``)     +16.22 ps       +16.22 ps
=========================================  ==============  ==============

The slices' worst path in flat timing is the one of the slice's own layout, +16.22 ps in both, and sign-off
gives the slice +23.3 ps. No margin on the slice was needed beyond the repairs' own; the flat check stays the
project's judge of the term, and the top's power recovery keeps twice the setup margin for it as before.
