Top port registers, scan order and stacked buffers (T38 to T40)
===============================================================

T37 cut the top's hold buffers to a third by stitching the scan chains in clock-tree order, but missed flat
setup by 16.4 ps from the ``deq_req_ready[6]`` register, which stood about 180 um from its port. This pass
places every port register within a reach of its port derived from the port budgets (partition budgets
document, port registers of the top), turns the clock-tree order on, and takes the stacks of repair buffers
off the output chains where they arise. The slice is run 7 as released, and every run is the top flow at
eight threads from synthesis on (``make top-route top-gds top-views``), in a build folder of its own.

Port registers
--------------

A port register takes an input port, or drives an output port, through buffers and inverters only. The
floorplan check counted them on the release 1.0 layout rebuilt on this machine (T36, ``place.def``): 949,
of which 123 stood beyond the reach of their interface.

.. list-table::
   :header-rows: 1

   * - interface
     - registers
     - reach (um)
     - farthest in T36 (um)
     - farthest in T39 (um)
   * - enqueue (``enq_data``, ``enq_ready``)
     - 196
     - 116
     - 34.4
     - 22.3
   * - occupancy (``occ_data``, ``occ_valid``)
     - 328
     - 116
     - 148.2
     - 52.4
   * - dequeue request (``deq_req_queue``, ``deq_req_ready``)
     - 56
     - 162
     - 461.8
     - 41.2
   * - dequeue response (``deq_rsp_data``, ``deq_rsp_valid``)
     - 328
     - 139
     - 42.2
     - 38.2
   * - AXI4-Lite outputs
     - 41
     - 370
     - 141.3
     - 139.5

The request registers sat beside the stations of the far slices, and the ``deq_req_ready`` registers up to
339 um from the east edge. The placement script now finds the port registers on the netlist and puts those
of each edge in one region: the west cap for enqueue and occupancy, the east cap for the dequeue request
and response (with the response buffers' output registers and pointers, as before), and a strip of the
spine centre above the AXI4-Lite pins. T39's placed design passes the check with the farthest register
57.6 um inside its reach.

T38a placed the regions alone and missed setup by 62.2 ps at placement, on the occupancy sums of slice 0:

.. code-block:: text

  Startpoint: u_occupancy.enq_port[1]$_DFF_P_
  Endpoint: u_occupancy.gen_port[0].bytes[23]$_DFF_P_
  -62.21   slack (VIOLATED)

  u_occupancy.enq_bytes\[1\]$_DFF_P_ SDFHx4_ASAP7_75t_R + PLACED ( 9666 179280 ) N

The placer keeps every cell that is not in a region out of it, so the cells that wanted the west end of the
spine went into the cap above and below the region, up to 100 um north of the spine. The caps outside the
regions are now blocked during placement. T38b then failed the placement check, since the caps' taps and
end caps lie under those blockages (1,828 cells), so the blockages are taken off once every
cell has its place. With them, the placement met at +30.1 ps.

.. image:: qm_top_t39.png
   :alt: routed T39, with the port regions in the west and east caps and above the AXI4-Lite pins

Stacked buffers
---------------

T38c took every repair buffer off the output port chains before the repairs on global routes, so that those
repairs would buffer each chain once. It also took off the south pins' buffers, whose nets are held, and
failed when the port buffer step tried to buffer the held net of ``s_axi_bresp[0]``. T38d kept buffers that are held or drive a held net, and routed at +6.2 ps, but its final stage found 577
stacked buffers on 300 chains, against 109 on 94 in the T36 rebuild (chains of two or more buffers, hold
buffers counted). The names show where they come from. On ``deq_rsp_data[66]`` three buffers stand within
4 um, all from one call of the electrical repair on global routes:

.. code-block:: text

  load_slew30641  BUFx2_ASAP7_75t_L  (565.1, 122.0)
  load_slew43125  BUFx2_ASAP7_75t_L  (566.6, 125.3)
  load_slew44940  BUFx3_ASAP7_75t_L  (566.0, 126.4)
  deq_rsp_data[66]                   (581.3, 128.2)

That repair buffers 24,343 nets of the top, most of them for the sharper edges that it asks of nets into or
over the slices. It buffers a net and then visits the new buffer's net, and a small buffer that misses the
sharper edge gets another one after it, instead of a larger size. Taking the chains' buffers off first only
gave it more chains to stack. T39 keeps the sequence of T38b and, right after the repairs on global routes,
makes each stack on an output chain its first buffer, sized as the strongest of the stack. The route stage
found 1,004 stacked buffers in 581 stacks there. The repairs after detailed routing add a few more, which
the final stage removes:

.. code-block:: text

  stacked buffers after the repairs on global routes: 1004 in 581 stacks, removed
  stacked buffers: 6 in 6 stacks on output port chains

So T39's final stage still found 6. T40 holds the nets of the output chains once their stacks are taken off,
so that the repairs on extracted wires may size the chains' buffers but add none, and its final stage finds
none. Its routed figures and its 3,499 hold buffers equal T39's.

.. code-block:: text

  output chain nets held: 1539
  stacked buffers: 0 in 0 stacks on output port chains

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T36 (release 1.0)
     - T39 (T40 where it differs)
   * - routed WNS in the flow, SS
     - +19.5 ps
     - +20.2 ps
   * - routed hold in the flow, FF
     - +5.6 ps
     - +5.9 ps
   * - hold buffers
     - 10,455
     - 3,499
   * - design area
     - 99,764 um2
     - 99,253 um2
   * - flat timing, func setup SS
     - +14.5 ps (slice merge cycle)
     - +13.7 ps (``deq_rsp_ready[7]`` to a response buffer count)
   * - flat timing, hold FF and SS
     - +5.6, +19.7 ps
     - +5.9, +18.4 ps
   * - flat timing, shift setup SS
     - +282.7 ps
     - +328.3 ps
   * - partition budgets
     - pass, tightest 42.0 ps
     - pass, tightest 26.6 ps (``u_slice_2/reg_rsp_rdata[22]``; T40: 26.5 ps)
   * - port registers beyond their reach
     - 123
     - 0
   * - stacked buffers found by the final stage
     - 31 on 16 chains from the top's own inverters (not removed), 22 on 9 slice chains (removed)
     - 6 in 6 stacks, removed (T40: 0)

``deq_req_ready[6]``, T37's failing path, is not among the 20 worst paths of T39's flat run, all of which
have at least 13.7 ps. Flat setup is 0.8 ps below release 1.0's, on an input path inside the east cap, and
short of the 20 ps that the repairs aim at. T40's flat run gives the same figures as T39's (setup +13.7 ps, hold +5.9 ps
at FF and +18.4 ps at SS, shift +328.3 ps).

Checks of T40
-------------

T40 was rebuilt in the project's own build folder from the committed scripts (``make flow``), with the same
3,499 hold buffers and 0 stacked buffers, and the slice's DEF and GDS equal to those of the copy that T40 was
first built beside (same SHA-256).

* Slice sign-off on that slice (``signoff run signoff/qm_slice.toml``): SIGNOFF PASS, 29 passed, setup
  +37.7 ps, hold +13.7 ps, as in release 1.0.
* Top, ``signoff run signoff/qm_top.toml --early build/qm_top/place.def``: SIGNOFF PARTIAL with lock,
  placement, constrained, exceptions and sdc passed.
* Equivalence of the routed top with the RTL: EQUIVALENT (exit 0). Scan shift of the routed top: PASS, 32
  chains, 14,551 flops, longest 455.
* ``checks/floorplan_check.py``: PASS for both levels, 948 port registers on the placed top, the farthest
  57.6 um inside its reach. ``checks/routed/routed.py``: ROUTED PASS, +20.15 ps, +5.85 ps, 0 violations.
* Top sign-off with ``--record``: every check that had finished when the run was cut short passed
  (lock, size, placement, structure, design, crossings, grid, parasitics, electrical, slack, corners, equiv,
  macros, rtl, bench, coverage, lvs, power, ir, routing, exceptions, constrained, clocks, sdc, gatesim,
  mutants). drc, which took about two hours on earlier tops, had not finished, so levels, the goals and the
  record were not judged and runs/signoff.csv keeps release 1.0's rows. The new goals on cell area and power
  are therefore not yet measured by sign-off.
