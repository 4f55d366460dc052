Release run
===========

The release run is ``make signoff`` in one clean clone. Its first attempt used a clone of ``6af9ffb`` that had
just passed CI, so its layouts were already built from the clone's own sources. They equal the layouts in
``runs/`` byte for byte (both DEFs). The run took 10,771 s and ended with EXIT 2, so release 1.0 is not declared.

It showed three faults of the target, and all three are fixed in the Makefile. The fixed target has not been run
in one piece.

- The late change's sign-off runs read the patched bench copy, and the target did not make it first.
  Both runs stopped with ``there is no file build/eco/tb/qm_tb_pkg.sv`` and were stopped by hand. In the same
  clone, ``make eco-function`` then made the copy and both runs were started again by hand.
- The targets check ran before the top's sign-off report existed (``missing source:
  build/signoff/qm_top/report.json``), because the own checks ran beside the sign-off runs. They now follow them.
- The tops ran beside the slices, and their levels check found no passing run of the slice on that GDS. The
  slices now run first, two side by side, and then the tops.

.. code-block:: text

  SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL qm_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
          fail qm_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL qm_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Apart from levels, every check passed in all four runs, record among them. So the clone reproduced the figures
in ``runs/signoff.csv`` to within 2% (the tops: setup +48.5 ps, hold +3.3 ps, 189.4 mW). Flat timing and the
budgets passed for both designs.
