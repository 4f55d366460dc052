# Indigobird-QM

Indigobird-QM is the egress queue manager of one pipe of a 51.2 Tb/s switch.
It keeps the packet descriptors of 32 egress ports of 100 Gb/s in linked lists of compressed descriptors, takes four enqueues and four dequeues per cycle at 1.1 GHz, and reports the occupancy of every port to ingress admission.
It is built in ASAP7 at two levels: the slice `qm_slice`, hardened once and placed eight times (`u_slice_0` to `u_slice_7`, nine register-file macros each), and the top level `qm_top`, whose spine holds the enqueue distributor, the dequeue router, the occupancy sums, the AXI4-Lite registers, the ECC log and the reset distribution.

![The routed top level: two rows of four slices around the spine](runs/qm_top_final.png)

The RTL is frozen at the commit named under RTL freeze below, and the late change (the merge also matches color) is applied to copies of it from `eco/`.

**The design on this branch is not signed off.** Since release 1.2 it mends four faults seen at the ports (below, Occupancy and descriptor stop), and all six levels were laid out again (runs O1 to O18). The frozen design and its late change meet layout timing, flat timing and the budgets, and pass sign-off at both levels except for the top's goals of cell area and power set on release 1.1 (13,056 um2 against 11,299.9, and 193.61 mW against 189.4; setup +26.3 ps, hold +6.2 ps). The 1.2 GHz grade passes sign-off at both levels with the release bars (top setup +2.9 ps and hold +5.7 ps in sign-off, +6.5 ps flat, run O18). A release run, `make signoff` in a clean clone of `7582fe1` with an empty HOME, rebuilt all six levels with DEF and GDS byte-equal to these layouts and ended in one piece in 5 h 11 min: SIGNOFF PASS with the release bars on the three slices and the grade's top, SIGNOFF FAIL on `qm_top` and `qm_top_eco` on the goals alone (28 and 29 checks passed, DRC and LVS included), and every own check of the three designs passed, so make's exit status is that of the two goals; `make handoff` then ended with exit 0 in the same clone (runs/occupancy.rst). Releases 1.0 to 1.2 below stay signed off at their own commits.

**Release 1.0 is commit `7629383`.**
Its release run, `make signoff` in a clean clone of that commit, rebuilt both levels to GDS with the late change and gave SIGNOFF PASS with the release bars on `qm_slice`, `qm_top`, `qm_slice_eco` and `qm_top_eco`, and flat timing, the partition budgets, the targets check, the scan shift and the four-state reset check all passed (EXIT 0 in 5,676 s, runs/release.rst).
The design is signed off as frozen and after the late change. What stays open is listed under Status.

**Release 1.1 is commit `3b90456`.**
It changes the top's layout only: every port register stands within a reach of its port derived from the port budgets (doc/budgets.rst), the scan chains are stitched in clock-tree order, stacked repair buffers are taken off the output chains in the route stage (runs/ports-top.rst), and the final stage recovers power on the extracted wires (runs/power-top.rst).
The RTL, the slice and the changed slice are those of release 1.0: their DEF and GDS from the release run are byte-equal to those of release 1.0 rebuilt from `7629383`, which stays buildable.
Its release run, `make signoff` in a clean clone of `3b90456` with an empty HOME, gave SIGNOFF PASS with the release bars on `qm_slice`, `qm_top`, `qm_slice_eco` and `qm_top_eco`, and every own check passed (EXIT 0 in 5,315 s, runs/release.rst); `make handoff` then ended with exit 0 in the same clone.

![The routed top of release 1.1 (T41)](runs/qm_top_t41.png)

| figure | release 1.0 (T36) | release 1.1 (T41) |
|---|---|---|
| top hold buffers | 10,455 | 3,499 |
| port registers beyond their reach | not measured (123 in the rebuilt layout) | 0 |
| stacked buffers found by the final stage | 31 on 16 chains, and 22 on 9 slice chains | 0 |
| `qm_top` cell_area_um2 (goal below 11,300) | 11,682.2 | 11,148.5 |
| `qm_top` power_mw (goal at most 189.4) | 189.44 | 189.09 |
| top setup at SS, hold at FF (sign-off) | +48.5, +3.3 ps | +11.2, +5.0 ps |
| flat setup at SS, hold at FF | +14.5, +5.6 ps | +14.5, +5.9 ps (the slice's merge cycle in both; the top's own paths +19.6 ps and up) |
| partition budgets | pass, tightest 42.0 ps | pass, tightest 26.2 ps (`u_slice_2/reg_rsp_rdata[22]`) |
| slice and changed slice | run 7 and its late change | byte-equal DEF and GDS to 1.0's rebuild |

The top's own setup slack in sign-off fell from +48.5 to +11.2 ps (T40, before the power recovery, had +14.0 ps); its worst path was not traced in the records, and the target of release 1.1 is slack >= 0.
Flat setup cannot exceed the slice's merge cycle, +14.49 ps in both releases, without changing the released slice, so the aim of +20 ps is met by the top's own paths only.

**Release 1.2 adds a 1.2 GHz grade; its release run is on commit `136f4f5`.**
The grade (`qm_slice_1g2`, `qm_top_1g2`) is the function after the late change, built afresh at 833 ps (`make grade-flow`) in release 1.1's outlines, pin positions, layers, power grid and bump map, so it drops into the same chip floorplan; at four enqueues and four dequeues per cycle it carries 4.8 Gpps, line rate for 3.2 Tb/s at 64-byte packets.
Its budgets and port reaches are derived in doc/budgets.rst, and its runs G1 to G9 are recorded in runs/grade-1g2.rst: the scan input budget of the slice, port delays read on the propagated tree (runs/correlation-top.rst), clock gates that take their buffer's place and are delayed for their enables and inputs, and the spine crossings that stay short of setup held to M6 and M7.
The released design is unchanged: the frozen design, its late change and release 1.1's top keep byte-equal DEF and GDS.
Its release run, `make signoff` in a clean clone with an empty HOME, gave SIGNOFF PASS with the release bars on all six configurations, `qm_slice`, `qm_top`, `qm_slice_eco`, `qm_top_eco`, `qm_slice_1g2` and `qm_top_1g2`, and every own check of the three designs passed (EXIT 0 in 7,806 s on `136f4f5`, and in 9,067 s on `f7367ee` on the machine before; runs/release.rst); `make handoff` then ended with exit 0 in the same clone. The SHA-256 sums of its six levels' final DEF and GDS are in runs/release-1.2.sha256, and `make release-sums-check` compares a build with them.

![The routed top of the 1.2 GHz grade (G9)](runs/qm_top_1g2.png)

| figure | release 1.1, 1.1 GHz | grade, 1.2 GHz (G9) | target of the grade |
|---|---|---|---|
| setup at SS, slice and top (sign-off) | +37.7, +11.2 ps at 909 ps | +23.3, +10.3 ps at 833 ps | slack >= 0 |
| hold at FF, slice and top (sign-off) | +13.7, +5.0 ps | +15.3, +5.9 ps | slack >= 0 |
| flat setup at SS, hold at FF and SS | +14.5, +5.9, +26.2 ps | +11.1, +6.2, +22.2 ps (shift mode +262.6 ps setup) | slack >= 0, with the term for inputs that switch together |
| partition budgets | pass, tightest 26.2 ps | pass, tightest 6.6 ps (`u_slice_1/occ_enq_bytes[4]`) | pass |
| SLVT share, slice and top | 4.9%, 13.0% | 14.2%, 5.6% | at most 35% |
| static IR drop, slice and top | 0.736%, 1.52% | 0.793%, 1.61% | at most 1.0%, 2.0% |
| enqueues, dequeues a cycle; dequeue latency | 4.0, 4.0; 8 cycles | 4.0, 4.0; 8 cycles | 4.0, 4.0; at most 9 |
| router violations, unrouted nets | 0, 0 | 0, 0 | 0, 0 |
| longest scan chain | 455 | 455 | at most 500 |
| port registers beyond reach, stacked buffers | 0, 0 | 0 (closest 37.6 um inside), 0 | 0, 0 |
| top hold buffers | 3,499 | 4,192: 1,759 input port to register, 1,665 slice output to register, 491 logic to register, 140 scan, 137 others | reported by class |
| power, slice and top | 75.04, 189.09 mW | 80.85, 201.26 mW | reported |
| cell area, slice and top | 4,763.6, 11,148.5 um2 | 4,784.5, 11,215.0 um2 | reported |
| utilization, slice after the tree; top placed | 66.2%; 28.6% | 66.4%; 28.7% | reported |

Of the 12.2 mW that the block draws more, 9.2 mW follow from the clock alone: the released logic power of the top (27.4 mW) and of eight slices (8 x 9.21 mW) times 1.2/1.1. The register files count at the specification's fixed estimate in both.
The grade's sign-off setup margins are thin (+10.3 ps at the top, +11.1 ps flat), and the slice's budgets keep 6.6 ps.

**Occupancy and descriptor stop (after release 1.2, not released).**
Four faults of the RTL that the three designs share were mended, each with a bench case that fails on the RTL before (runs/occupancy.rst):
- the slice took enqueues down to no free descriptor, and counted a fall of its ready every other cycle; it now stops while fewer than five would stay free and counts each stop once;
- an occupancy lane advanced its port every cycle, so with `occ_ready` high at every second edge it named two ports only; it now names the next port at every transfer;
- a packet entered its port's sums only when the slice stored it, late by every enqueue waiting ahead of it in the skid FIFO; the sums now count it from its write into the FIFO, at most 12 cycles after its handshake;
- after `occ_ready` had been low, a lane gave words from kept words up to four cycles older than the arriving ones until its report turn came back into step, so an answered packet stayed in its port's word past the 13-cycle bound; the report now takes the ports in a fixed turn and takes an answer out a cycle before the sums do.

Flat timing now gives the register files the slice's 10% derate in both modes and corners, as the specification's sign-off rule asks; on the layouts of release 1.2 this moved no figure (runs/flat-timing.rst).
All six levels were laid out again from the changed RTL (runs O1 to O15). The layout changes it took: the slice's clock tree with leaf clusters of up to 40 registers, the slice's mean insertion read with a driver on its clock port, the slice stations back in the band beside each slice, the FIFO writes read back from the FIFO's entries, the byte sums in two halves, the FIFO's written-word flags and rows registered at the write, no clock gate delayed past 20 ps after the mean clock arrival, and in the grade useful skew for registers with time to spare at their outputs and a setup ECO in the top's final stage, which gives up hold buffers and takes cells to a faster threshold on the paths short of setup.

![The routed top of run O13](runs/qm_top_o13.png)

![The routed top of the grade, run O18](runs/qm_top_1g2_o18.png)

| figure | frozen (O13) | after the late change (O13) | grade (O18) |
|---|---|---|---|
| top setup, hold (layout, final stage) | +19.35, +5.90 ps | +19.32, +5.91 ps | +6.50, +5.88 ps |
| top setup at SS, hold at FF (sign-off) | +26.3, +6.2 ps (`--record`) | +26.3, +6.2 ps (`--record`) | +2.9, +5.7 ps (release clone of `7582fe1`) |
| flat setup at SS, hold at FF, shift setup | +12.4, +5.9, +276.9 ps | +12.4, +5.9, +276.9 ps | +6.5, +5.9, +271.4 ps |
| partition budgets | pass, tightest 10.1 ps (`u_slice_6/enq_data[22]`) | the same | pass, tightest 16.5 ps (`u_slice_3/enq_ready`) |
| top cell area, power (sign-off) | 13,056 um2, 193.61 mW (goals 11,299.9 um2, 189.4 mW) | 13,056 um2, 193.69 mW | 13,420 um2, 204.56 mW |
| top port skew (sign-off, limit 5% of the period) | pass | pass | pass, 23.9 ps at SS against 41.65 ps |
| slice sign-off (own run, `--record`) | SIGNOFF PASS, +34.0 ps setup, +11.9 ps hold, 74.99 mW | SIGNOFF PASS, 75.00 mW | +15.3 ps, +12.7 ps, 80.61 mW |
| late change in the slice | | 16 cells added, 0 removed, resized or moved, 43 nets rerouted; EQUIVALENT | |
| top flops, longest scan chain, hold buffers | 15,895, 497, 5,348 | | 15,895, 497, 5,025 |

The layout, flat and budget figures are from runs O13 and O18 and the project's own checks (runs/occupancy.rst). The sign-off figures are from `--record` runs that took the checks giving recorded figures, with each slice's power counted as built (runs/occupancy.rst, Slice power in the top's configurations).

## Targets and measured results

Every measured figure below is release 1.0's, given by its release run on commit `7629383` (runs/release.rst), which rebuilt the same layouts (slice run 7, top T36); release 1.1's top figures are in the table above and in runs/release.rst. The run column names the record that explains each figure.
Timing figures are at SS for setup and FF for hold, with 5% OCV and 27 ps setup uncertainty, on extracted wires.
They rest on the kit's typical-only register-file timing, so they are estimates.
After the late change the top's layout is the frozen one, with the changed slice in every instance.

| target | specification | measured, frozen | after the late change | run |
|---|---|---|---|---|
| core_clk setup, slice | 909 ps, slack >= 0 | +37.7 ps | +37.8 ps | runs/signoff-slice.rst (run 7), runs/eco.rst |
| hold, slice | slack >= 0 at FF and SS | +13.7 ps at FF | +13.7 ps at FF | same |
| core_clk and cfg_clk setup, top | 909 and 1818 ps, slack >= 0 | +48.5 ps (shift +286.7 ps) | +48.5 ps | runs/signoff-top.rst, runs/eco-top.rst (T36) |
| hold, top | slack >= 0 at FF and SS | +3.3 ps at FF, +17.8 ps at SS | the same | same |
| flat timing, both levels | slack >= 0 with extracted parasitics | setup +14.5 ps at SS, hold +5.6 ps at FF and +19.7 ps at SS, shift +282.7 / +5.6 ps | setup +14.6 ps, hold +5.6 / +19.7 ps, shift +282.7 / +5.6 ps | `make handoff` on T36, runs/eco-top.rst |
| partition budgets | flat arrivals within the slice's port budgets | BUDGETS PASS, tightest pin 42.0 ps inside (`u_slice_2/reg_req_address[7]`) | the same | same |
| router violations | none | 0 at both levels | 0 | runs/routing-slice.rst, runs/closure-top.rst |
| static IR drop | 1.0% slice, 2.0% top | slice 0.736%, top 1.52% | slice unchanged in power, top 1.52% | slice and top sign-off |
| enqueues per cycle | 4.0 | 4.0 | 4.0 | bench run `test=workload` |
| dequeues per cycle | 4.0 | 4.0, and 4.0 with one-packet runs | 4.0, 4.0 | bench run `test=workload` |
| dequeue latency | at most 9 cycles | 8 cycles | 8 cycles | bench run `test=latency` |
| coverage, slice | 90% of lines and branches | 99.6% and 99.5% | 99.6% and 99.5% | slice sign-off |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | 90.0%, 90.0% (the draw is kept to the changed unit) | slice sign-off, runs/eco.rst |
| mutants caught, top | 85% of 30, 70% of 20 in control | 93.3% at the release, where the shift run does not count (96.7% with it), 95.0% | the same | runs/mutants.rst, runs/release.rst |
| cells, as placed | about 320,000 and 72 macros for the block | slice 30,965 (26,368 synthesized), top 81,547 (38,737 synthesized), block 329,267 and 72 macros | slice 30,982, block 329,403 | sign-off's placed_cells, runs/eco.rst |
| QUEUES_PER_PORT | 8 to 16, nearest 36,000 cells | 16 | 16 | runs/sizing-slice.rst |
| slice outline | 1.6:1 at 66% after clock tree and repair | die 132.624 x 82.89 um, core 130.464 x 80.73 um, 66.2% after the tree, 67.5% routed | kept | doc/budgets.rst, slice run 7 |
| channels between slices | at most 10 um | 6.00 um | kept | `make targets` on T36 |
| scan chains | at most 500 flops | slice 12 chains, 5,455 flops, longest 455; top 32 chains, 14,551 flops, longest 455 | kept | `make scan-shift` on run 7 and T33 (T36 has T33's chains) |
| SLVT share | at most 35% a level | slice 4.9%, top 13.0% | slice 4.9% | `make targets` on T36 |
| late change | in the slice, outline and pins kept | | 17 cells added, 0 removed, 0 resized, 0 moved, 50 nets rerouted, in the master and in each of the eight instances; 0 top cells added, removed or resized | runs/eco.rst, runs/eco-top.rst |

## RTL freeze

The RTL of both levels was frozen at commit `90e9f97`, and it has since changed only to mend the faults at the ports named under Occupancy and descriptor stop, as the specification states under RTL freeze.
From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The freeze fixes the slice outline: die 132.624 x 82.89 um, core 130.464 x 80.73 um, 1.6:1, filled to 66.2% after the clock tree and repair.
The top die that follows is 581.472 x 212.76 um.

## Status

Closed: specification and interface manual, design review table, protocol models, reference model, full RTL at both levels, the self-checking testbench (twelve runs and the shift run, all passing, mutant and coverage bars met), constraints of both modes at both levels, scan insertion and stitching, both levels through detailed routing and GDS from the committed files, RTL freeze, full sign-off of both levels as frozen and after the late change (SIGNOFF PASS, with `--record`), flat timing and partition budgets of both designs, equivalence of both routed netlists with the RTL by the project's own check (the top's in about 20 s), the late change in the slice (function, layout, equivalence with the patched RTL), the hand-off views of both designs (`make handoff`, exit 0 on T36 and on T41), release 1.0 (`make signoff` from a clean clone of `7629383`, SIGNOFF PASS with the release bars at all four configurations), release 1.1 (the same from `3b90456`, with the top's new layout), and release 1.2 (the same from `136f4f5` with the 1.2 GHz grade, six configurations).

The top's layout reads each slice at SS through a view written from the slice's port budgets (`flow/top/budget_view.py`), so its timing keeps the slack that the budgets give the slice; sign-off and flat timing keep the slice's own views.
Its grid and bump map were redesigned for the drop, every south pin has a buffer at the spine's edge above it, its clock tree is balanced to the slices' mean insertion, and every repair aims at 20 ps of setup (`runs/closure-top.rst`).
A final stage on the routed top (`flow/top/final.tcl`) removes the buffers that successive repairs stacked on the slice outputs that run straight to top ports; that closed the last budget miss (T36).

Open:
- the top misses the goals of cell area and power set on release 1.1's top: 13,056 um2 against 11,299.9 and 193.61 mW against 189.4 (run O13, with each slice counted at 20.40 mW as built). The top's own logic draws 0.35 mW more than in run O11, because the subtraction that takes an answer out of each lane's report word switches with the report turn. Three attempts to take it back missed and were reverted (their figures count each slice at 20.21 mW, as configured then): its operands held at zero (run O15: 13,414 um2, +8.3 ps, grade -55.0 ps); a clock gate on each port's sums (run O16: 191.69 mW, but 352 um2 more, +7.30 ps, and the grade's top -83.5 ps after routing); and the placement's setup buffers rebuilt after the clock tree (run O17: 74 um2 more, +14.31 ps) (`signoff/pending`, runs/occupancy.rst);
- hold buffers: 5,348 in the top of run O13 and 5,025 in the grade's top of run O18 (3,499 in release 1.1's top, 10,455 in release 1.0's), counted by class in runs/hold-buffers.rst by net structure, not by worst hold path;
- two mutants survive the bench at the top: the saturation of the corrected-error count, a long counter that a run reaches only by counting about 2^32 errors through the ports, which the mutant bars allow for; and a clear of `DEQ_RANGE_REQUESTS`, a count that stays 0 at 16 queues per port (`runs/mutants.rst`). At a release a third one counts, the test enable of a clock gate held at 0, since only the shift run catches it and the release counts the design's own bench alone (93.3% against the bar of 85%);
- the merge cycle of the slice keeps 52.1 ps at SS on a refill path into the drained flag, which the late change does not touch, while the loop of the open-tail register keeps 108.1 ps (`runs/eco.rst`);
- flat setup keeps 14.5 ps at SS in both releases, against the 20 ps that the top's repairs aim at, on a path inside the slices (`u_refill.c_valid` to `u_enqueue.drained_now`). That path has 52.1 ps in the slice's own timing; the 37.6 ps between them are the flat timer's term for inputs that switch together, which is added only where the slices' netlists are linked (+52.6 ps with it switched off), so the slice's own layout timing is the optimistic side on this path (runs/flat-timing.rst);
- sign-off's DRC samples 260 of the top's 1,298 windows and 36 of the slice's 126, as it states. Further draws on the release GDS found 0 violations: five of the top, seven of the slice (92 windows in all) and six of the changed slice, which hold all 17 added cells (runs/release.rst);
- the IR figures rest on the specification's register-file power, an estimate, and the timing on the kit's typical-only register-file views.
- the 1.2 GHz grade keeps thin margins: +2.9 ps of setup in sign-off's timing of the top and +6.5 ps flat (run O18), and the top's results move by tens of ps between layouts that differ little (-1.5 ps in run O13 before the setup ECO, -55.0 ps in run O15, -83.5 ps in run O16; runs/occupancy.rst, runs/grade-1g2.rst);
- the flat timer adds its term for inputs that switch together only in a session whose design holds a module instance and a constant set by case analysis, which the slice alone and the top alone with the slices' views never have (runs/flat-timing.rst, Where the term is added), so the slices' own layout timing stays the optimistic side; the slice's flow was not changed for it, and in the grade the term does not touch the slices' worst path (runs/grade-1g2.rst).

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and equivalence programs listed in `tools/README.rst`, with the open tools of the ASAP7 flow (OpenROAD for pictures, KLayout for the GDS) and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command of this repository: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size through detailed routing and GDS at both levels, the routed-level check (slack, router violations and unrouted nets against `signoff/pending`), `signoff --early` on each level's placed database, equivalence of both routed netlists with the RTL, the floorplan and scan target check, the four-state reset check, the scan shift through every chain, the Python tests, and sign-off's lock and design checks of the 1.2 GHz grade, with the sign-off bench beside the layout; 1,203 s (20 min) from a clean clone of `c4e5858` with an empty HOME, EXIT 0, run at low priority on an idle machine (1,495 s on `136f4f5` beside a release run's flow, and 1,373 s on `1dd36f7` on the machine before). It first checks that the build folder has 10 GB free, since a full disk stops the stages far from the cause; a CI build takes 3.9 GB. The grade's own flow and checks would add some 20 minutes, so `make signoff` runs them and CI does not |
| `make final views gds`, `make top-route top-gds top-views` | the slice and the top through detailed routing and the top's final stage, GDS and the views that the top and flat timing read |
| `make own-checks` | flat timing, partition budgets and the targets that sign-off does not measure |
| `make signoff` | every level from its sources to GDS, the late change at both levels and the 1.2 GHz grade included, the full sign-off of all six configurations with the release bars (`SIGNOFF_RELEASE=` leaves them off), the slices three at a time and then the tops two at a time on `SIGNOFF_CORES` cores, then the project's own checks of the three designs (outside CI); 5,676 s in release 1.0's release run, 5,315 s in release 1.1's, 9,067 s and 7,806 s with `SIGNOFF_CORES=14` in release 1.2's two. It first checks that the build folder has 40 GB free; a release run's clone takes 31 GB |
| `make release-sums`, `make release-sums-check` | the SHA-256 sums of the six levels' final DEF and GDS into `build/release.sha256`, and a comparison of the build folder with `RELEASE_SUMS` (runs/release-1.2.sha256 unless given), so that a rebuild on another machine can be compared with the release run |
| `make handoff` | the views for chip integration of the three designs into `build/handoff/frozen`, `build/handoff/eco` and `build/handoff_1g2/grade`, listed in the integration notes |
| `make grade-TARGET` | any target above for the 1.2 GHz grade, in folders of its own (`build/qm_slice_1g2`, `build/qm_top_1g2`, `build/checks_1g2`), for example `make grade-flow` or `make grade-own-checks` |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

`build/` holds every generated file and is never committed.

## Repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog design, one module a file, in the order of `rtl/files.f`; `rtl/macros/` holds the simulation models of the register files |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC of both levels by mode |
| `flow/` | the layout stages (Tcl) and the floorplan and pin scripts (Python) |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface manual, design review, budgets, integration notes |
| `runs/` | the record of runs |
| `tools/` | the make include, scripts, hooks and notes that name the team's programs |
