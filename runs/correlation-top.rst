Layout timing against sign-off at the top
=========================================

Release 1.1's top (T41) read +18.97 ps of setup in its final layout report and +11.2 ps in sign-off on the
same routes. Sign-off's timing alone was run again on the release build
(``signoff run signoff/qm_top.toml --only timing -j 4 --out build/signoff/r16_top``, run C1), and its worst
path was timed in a layout session on the same database (``build/qm_top/final.odb``, extracted as the final
stage extracts).

Worst path
----------

Both read the same path, from the input port ``deq_rsp_ready[7]`` (400 ps of external delay) through the
response buffer's count logic to ``u_dequeue_router.gen_lane[7].u_response_buffer.count[4]``:

::

  sign-off   gen_fifo[3].u_skid_fifo.gen_entry[4].word[13]$_DFF_P_/CLK  557.2 ps  input external delay  ...  slack 11.2 ps
  layout     u_enqueue_distributor.lane_valid[2]$_DFF_P_/CLK              546.1 ps  input external delay  ...  slack 14.5 ps

==========================================  ===========  ===========
Term                                        Layout       Sign-off
==========================================  ===========  ===========
Reference register's clock (launch of the   546.1 ps     557.2 ps
port delay)
Data path, port to D                        364.5 ps     364.2 ps
Capture clock at ``count[4]``               477.1 ps     484.5 ps
Setup                                       30.9 ps      30.8 ps
Slack                                       +14.5 ps     +11.2 ps
==========================================  ===========  ===========

Cells, wires and the data path agree to 0.3 ps. The gap lies in the clocks, and most of it in the register
from which the port delays count. The constraints name it by ``at_mean_arrival``, which picks the register
whose clock arrives nearest the mean when the constraints are read. The layout stages read them before their
wires are estimated or extracted, and with both corners loaded, so their pick is another register than
sign-off's, which reads the constraints once on extracted wires at one corner. On T41 the layout's register
arrives 11.1 ps before sign-off's, which makes every input port path 11.1 ps easier and every output port path
11.1 ps harder in the layout. The capture clock reads 7.4 ps later in sign-off, which gives some of it back.
The final report's +18.97 ps comes from the final stage's own session, which read the constraints on the
routed database before its power recovery; its pick was not recorded. Read on the final database, the layout
gives +14.5 ps on this path.

Fix for the 1.2 GHz grade
-------------------------

Under ``PORT_REFERENCE=tree`` (``flow/common/port_reference.tcl``) the clock tree, route and final stages of
both levels read the constraints again once the tree is propagated and the wires are estimated or extracted,
so their repairs count port delays from a register that arrives within a few ps of sign-off's. The released
design keeps the old reading, and its DEF and GDS stay byte-equal (checked by rebuilding the released top from
its placement and the released slice from its clock tree with the new scripts, ``cmp`` equal).

On the grade's first top (G1), the layout read ``occ_data[11]`` at -11.5 ps with the old reference and -3.5 ps
with the reference read on the tree, against -1.7 ps in flat timing. With the reference on the tree (G2), the
grade's top layout reads +7.7 ps and sign-off +8.5 ps.

=========  ==============  ===============  ===========  ===================
Run        Layout (final)  Sign-off setup   Gap          Reference
=========  ==============  ===============  ===========  ===================
T41 (1.1)  +18.97 ps       +11.2 ps         7.8 ps       read before wires
G1 grade   +17.42 ps       +10.8 ps         6.6 ps       read before wires
G2 grade   +7.73 ps        +8.5 ps          -0.8 ps      read on the tree
=========  ==============  ===============  ===========  ===================
