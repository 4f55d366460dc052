# Indigobird-QM

Indigobird-QM is the egress queue manager of one pipe of a 51.2 Tb/s switch.
It keeps the packet descriptors of 32 egress ports of 100 Gb/s in linked lists of compressed descriptors, takes four enqueues and four dequeues per cycle at 1.1 GHz, and reports the occupancy of every port to ingress admission.
It is built in ASAP7 at two levels: the slice `qm_slice`, hardened once and placed eight times (`u_slice_0` to `u_slice_7`, nine register-file macros each), and the top level `qm_top`, whose spine holds the enqueue distributor, the dequeue router, the occupancy sums, the AXI4-Lite registers, the ECC log and the reset distribution.

![Top level after placement: two rows of four slices around the spine](runs/qm_top_place.png)

The design is **not signed off**.
Both levels are placed at full size from the committed files, and the slice also has its clock tree.
Routing, GDS and the full sign-off runs are the next work (see Status).

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, from placement parasitics, not extraction.
They rest on the kit's typical-only register-file timing, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slice | 909 ps, slack >= 0 | WNS +16.4 ps, TNS 0 (clock tree and repair, propagated clocks) | runs/outline-slice.rst, run 3 of the slice |
| core_clk hold, slice | slack >= 0 | +10.1 ps at SS after the clock tree; FF not run | same |
| core_clk setup, top | 909 ps, slack >= 0 | WNS -5.3 ps, TNS -5.6 ps (placement, ideal clocks) | runs/placement-top.rst, T12 |
| trial-netlist bound | WNS no worse than -45 ps at both levels | met at both levels | as above |
| enqueues per cycle | 4.0 | 4.0 | bench run `test=workload` |
| dequeues per cycle | 4.0 | 4.0, and 4.0 with one-packet runs | bench run `test=workload` |
| dequeue latency | at most 9 cycles | 8 cycles | bench run `test=latency` |
| cells, slice | 72,000 ceiling, about 36,000 planned | 27,372 after synthesis, 29,000 placed plus 1,727 taps | slice synthesis, `make cts` |
| cells, top | 60,000 ceiling, about 30,000 planned | 36,574 after synthesis | `make top-synth` |
| QUEUES_PER_PORT | 8 to 16, nearest 36,000 cells | 16 | runs/sizing-slice.rst |
| slice outline | 1.6:1 at 66% after clock tree and repair | 130.842 x 81.81 um, 66% at the run that set it, 67.3% now | runs/outline-slice.rst |
| channels between slices | at most 10 um | 6.006 um | `checks/floorplan_check.py` |
| scan chains | at most 500 flops | slice 12 chains, longest 455; top 32 chains, longest 421 | `make scan-shift` |
| SLVT share | at most 35% per level | slice 9.8%; top not yet measured by a script | slice clock-tree run |
| macro area, slice | at least 2,293.9 um2 | 2,293.9 um2 (four 128x64 and five 64x64) | slice floorplan |
| static IR drop | 1.0% slice, 2.0% top | not run | |
| flat timing, both levels | slack >= 0 with extracted parasitics | not run | |

## Status

Closed: specification and interface manual, design review table, protocol models, reference model, full RTL at both levels, the self-checking testbench (twelve runs, all passing), constraints of both modes at both levels, the flow through placement at both levels and through the clock tree at the slice, scan insertion and stitching, and equivalence of the last layout netlist of each level with the RTL.

Open, each with its figure in `signoff/pending` once a check gives one:
- the slice's mutant score (24 of 30 caught, bar 26);
- routing, GDS, extraction, power, IR drop, DRC and LVS at both levels, and the full sign-off runs;
- the top's clock trees, hold repair and timing at FF;
- flat timing across both levels and the partition budget check;
- RTL freeze.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and equivalence programs listed in `tools/README.rst`, with the open tools of the ASAP7 flow (OpenROAD for pictures, KLayout) and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command of this repository: sign-off's lock, design, bench and mutant checks at both levels, the flow at full size at both levels as far as it goes, `signoff --early` on each level's last database, equivalence of the last netlists with the RTL, the floorplan and scan target check, the four-state reset check, the scan shift through every chain, and the Python tests |
| `make cts`, `make top-place` | the slice through its clock tree, the top through placement |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | the full sign-off of both levels (outside CI) |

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
| `tools/` | the make include, scripts and notes that name the team's programs |
