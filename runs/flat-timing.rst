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
