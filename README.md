# Indigobird-QM

Indigobird-QM is the egress queue manager of one pipe of a 51.2 Tb/s switch.
It keeps the packet descriptors of 32 egress ports of 100 Gb/s in linked lists of compressed descriptors, takes four enqueues and four dequeues per cycle at 1.1 GHz, and reports the occupancy of every port to ingress admission.
It is built in ASAP7 at two levels: the slice `qm_slice`, hardened once and placed eight times (`u_slice_0` to `u_slice_7`, nine register-file macros each), and the top level `qm_top`, whose spine holds the enqueue distributor, the dequeue router, the occupancy sums, the AXI4-Lite registers, the ECC log and the reset distribution.

![Top level after placement: two rows of four slices around the spine](runs/qm_top_place.png)

The design is **not signed off**.
Both levels are routed at full size from the committed files with no router violation, and each level has had one full sign-off run, both ending SIGNOFF FAIL (runs/signoff-slice.rst, runs/signoff-top.rst).

## Targets and measured results

Timing figures are the layout tool's own on extracted wires, at SS for setup and FF for hold, with 5% OCV and 27 ps setup uncertainty, unless a row names sign-off.
They rest on the kit's typical-only register-file timing, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slice | 909 ps, slack >= 0 | +34.9 ps (sign-off, run 5e); +33.0 ps (run 6) | runs/signoff-slice.rst, runs/routing-slice.rst |
| hold, slice | slack >= 0 at FF and SS | +14.2 ps at FF (sign-off, run 5e); +12.0 ps (run 6) | same |
| core_clk and cfg_clk setup, top | 909 and 1818 ps, slack >= 0 | +3.0 ps, TNS 0 (T15; slices as their clock-tree views) | runs/routing-top.rst |
| hold, top | slack >= 0 | +5.3 ps (T15) | runs/routing-top.rst |
| router violations | none | 0 at both levels | runs/routing-slice.rst, runs/routing-top.rst |
| static IR drop | 1.0% slice, 2.0% top | slice 0.717% (sign-off, run 6); top 0.67% VDD and 0.93% VSS (sign-off, T13) | runs/signoff-slice.rst, runs/routing-top.rst |
| enqueues per cycle | 4.0 | 4.0 | bench run `test=workload` |
| dequeues per cycle | 4.0 | 4.0, and 4.0 with one-packet runs | bench run `test=workload` |
| dequeue latency | at most 9 cycles | 8 cycles | bench run `test=latency` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 27 and 18, top 27 and 19 | `make bench` |
| cells, slice | 72,000 ceiling, about 36,000 planned | 26,368 after synthesis (sign-off size check) | runs/signoff-slice.rst |
| cells, top | 60,000 ceiling, about 30,000 planned | 36,574 after synthesis | `make top-synth` |
| QUEUES_PER_PORT | 8 to 16, nearest 36,000 cells | 16 | runs/sizing-slice.rst |
| slice outline | 1.6:1 at 66% after clock tree and repair | 130.842 x 81.81 um, 66% at the run that set it, 70% routed now | runs/outline-slice.rst |
| channels between slices | at most 10 um | 6.006 um | `checks/floorplan_check.py` |
| scan chains | at most 500 flops | slice 12 chains, longest 455; top 32 chains, longest 421 | `make scan-shift` |
| SLVT share | at most 35% per level | slice 7.2% (run 5e), top 5.4% (placement) | `make targets` |
| macro area, slice | at least 2,293.9 um2 | 2,293.9 um2 (four 128x64 and five 64x64) | sign-off goals |
| flat timing, both levels | slack >= 0 with extracted parasitics | not run on routed views yet | `make flat-timing` |
| partition budgets | flat arrivals within the slice's port budgets | 1,236 of 1,952 slice pin arrivals over budget (placement estimate) | `make budgets-estimate` |

## Status

Closed: specification and interface manual, design review table, protocol models, reference model, full RTL at both levels, the self-checking testbench (twelve runs, all passing, mutant bars met at both levels), constraints of both modes at both levels, scan insertion and stitching, the flow through detailed routing and GDS at both levels, and equivalence of each level's placed netlist with the RTL.

Open, each in `signoff/pending` with its figure:
- the slice's full sign-off on its latest layout, and the top's failing items (setup -2.1 ps on 3 ends and 141 ps of port skew at the response buffers of lanes 0 and 4, a stale slice GDS inside the top GDS, unread AXI address bits, a reset crossing entry that matches nothing);
- the RTL change that turns arrays into registers for sign-off's RTL reader, which is not yet in a layout at either level;
- the partition budgets: the top drives `enq_data` from its skid FIFO read and takes `reg_rsp_*` without a register, against budgets that assume registers on both sides;
- flat timing across both levels on the routed views;
- slice utilization, 70% against the 66% at which the outline was set, to be set again at RTL freeze;
- RTL freeze itself.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and equivalence programs listed in `tools/README.rst`, with the open tools of the ASAP7 flow (OpenROAD for pictures, KLayout) and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command of this repository: sign-off's lock, design, bench and mutant checks at both levels, the flow at full size at both levels (the slice through its clock tree, the top through placement), `signoff --early` on each level's last database, equivalence of the last netlists with the RTL, the floorplan and scan target check, the four-state reset check, the scan shift through every chain, and the Python tests |
| `make final views gds`, `make top-route top-gds` | the slice and the top through detailed routing and GDS |
| `make own-checks` | flat timing, partition budgets and the targets that sign-off does not measure |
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
