# Indigobird-QM

Indigobird-QM is the egress queue manager of one pipe of a 51.2 Tb/s switch.
It keeps the packet descriptors of 32 egress ports of 100 Gb/s in linked lists of compressed descriptors, takes four enqueues and four dequeues per cycle at 1.1 GHz, and reports the occupancy of every port to ingress admission.
It is built in ASAP7 at two levels: the slice `qm_slice`, hardened once and placed eight times (`u_slice_0` to `u_slice_7`, nine register-file macros each), and the top level `qm_top`, whose spine holds the enqueue distributor, the dequeue router, the occupancy sums, the AXI4-Lite registers, the ECC log and the reset distribution.

![The routed top level: two rows of four slices around the spine](runs/qm_top_final.png)

The RTL is frozen at the commit named under RTL freeze below.
The slice is signed off (SIGNOFF PASS); the design as a whole is **not signed off**, and what is open is listed under Status.

## Targets and measured results

Timing figures are at SS for setup and FF for hold, with 5% OCV and 27 ps setup uncertainty, on extracted wires.
They rest on the kit's typical-only register-file timing, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, slice | 909 ps, slack >= 0 | +37.7 ps (sign-off) | runs/signoff-slice.rst, frozen slice |
| hold, slice | slack >= 0 at FF and SS | +13.7 ps at FF (sign-off) | same |
| core_clk and cfg_clk setup, top | 909 and 1818 ps, slack >= 0 | +25.4 ps at SS (sign-off); +5.7 ps, TNS 0 (layout tool) | runs/signoff-top.rst, T22 |
| hold, top | slack >= 0 | +3.0 ps at FF (sign-off); +5.5 ps (layout tool) | T22 |
| flat timing, both levels | slack >= 0 with extracted parasitics | setup +5.7 ps at SS; hold +4.3 ps at FF, +23.3 ps at SS; shift mode +206.6 / +4.3 ps | `make flat-timing` on T22 and slice run 7, runs/flat-timing.rst |
| partition budgets | flat arrivals within the slice's port budgets | 230 of 1,952 slice pins over, worst `enq_data` by 98.5 ps | `make budgets` on T22 |
| router violations | none | 0 at both levels | runs/routing-slice.rst, runs/routing-top.rst |
| static IR drop | 1.0% slice, 2.0% top | slice 0.736%; top 1.92% VDD, 2.26% VSS, not met (sign-off, slices at their specified power) | runs/signoff-slice.rst, runs/signoff-top.rst |
| enqueues per cycle | 4.0 | 4.0 | bench run `test=workload` |
| dequeues per cycle | 4.0 | 4.0, and 4.0 with one-packet runs | bench run `test=workload` |
| dequeue latency | at most 9 cycles | 8 cycles | bench run `test=latency` |
| coverage, slice | 90% of lines and branches | 99.6% and 99.5% | slice sign-off |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | slice sign-off |
| mutants caught, top | 85% of 30, 70% of 20 in control | 96.7% (93.3% without the shift run, as a release counts), 95.0% | runs/mutants.rst |
| cells, slice | 72,000 ceiling, about 36,000 planned | 26,368 after synthesis | slice sign-off |
| QUEUES_PER_PORT | 8 to 16, nearest 36,000 cells | 16 | runs/sizing-slice.rst |
| slice outline | 1.6:1 at 66% after clock tree and repair | die 132.624 x 82.89 um, core 130.464 x 80.73 um, 66.2% after the tree, 67.5% routed | doc/budgets.rst, slice run 7 |
| channels between slices | at most 10 um | 6.006 um | `checks/floorplan_check.py` |
| scan chains | at most 500 flops | slice 12 chains, longest 455; top 32 chains | `make scan-shift` |
| macro area, slice | at least 2,293.9 um2 | 2,294.0 um2 | slice sign-off goals |

## RTL freeze

The RTL of both levels is frozen at commit `90e9f97`, the last change to `rtl/`, as the specification states under RTL freeze.
From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The freeze fixes the slice outline: die 132.624 x 82.89 um, core 130.464 x 80.73 um, 1.6:1, filled to 66.2% after the clock tree and repair.
The top die that follows is 581.472 x 212.76 um.

## Status

Closed: specification and interface manual, design review table, protocol models, reference model, full RTL at both levels, the self-checking testbench (twelve runs and the shift run, all passing, mutant and coverage bars met), constraints of both modes at both levels, scan insertion and stitching, both levels through detailed routing and GDS from the committed files, flat timing across both levels with extracted parasitics, the slice's full sign-off (SIGNOFF PASS), and RTL freeze.

Open, each in `signoff/pending` with its figure, or named here:
- the top's static IR drop (`runs/signoff-top.rst`), and a passing full run of the top to record;
- partition budgets: 230 of 1,952 slice pins over their budgets on T22 (worst `enq_data` by 98.5 ps), because the top's layout times the slice pins against the slice's timing views rather than its budgets;
- equivalence of the top's netlist with the RTL by the project's own check ends without an answer, on the placed and the routed netlist alike; sign-off's equiv and rtl checks prove the routed one;
- two mutants survive the bench at the top, and no run can catch either of them: the saturation of the corrected-error count, which needs about 2^32 counted errors, and a clear of `DEQ_RANGE_REQUESTS`, a count that stays 0 at 16 queues per port (`runs/mutants.rst`);
- the IR figures rest on the specification's register-file power, an estimate, and the timing on the kit's typical-only register-file views.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and equivalence programs listed in `tools/README.rst`, with the open tools of the ASAP7 flow (OpenROAD for pictures, KLayout for the GDS) and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command of this repository: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size through detailed routing and GDS at both levels, the routed-level check (slack, router violations and unrouted nets against `signoff/pending`), `signoff --early` on each level's placed database, equivalence of both routed netlists with the RTL (the top's ends without an answer and is a listed miss), the floorplan and scan target check, the four-state reset check, the scan shift through every chain, and the Python tests; about 55 minutes on this machine (run of the tree before the last flow changes, with one part stopped by hand, every other part passing) |
| `make final views gds`, `make top-route top-gds top-views` | the slice and the top through detailed routing, GDS and the views that the top and flat timing read |
| `make own-checks` | flat timing, partition budgets and the targets that sign-off does not measure |
| `make signoff` | every level from its sources to GDS, the full sign-off of each, then the project's own checks (outside CI) |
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
