Slice size against QUEUES_PER_PORT
==================================

The slice was synthesized at full size for five values of ``QUEUES_PER_PORT``, at SS with registers kept by name.
The area includes 2,247 um2 of macros.

.. list-table::
   :header-rows: 1

   * - QUEUES_PER_PORT
     - cells
     - registers
     - area (um2)
   * - 8
     - 17,955
     - 3,597
     - 4,852.5
   * - 10
     - 19,671
     - 3,997
     - 5,129.1
   * - 12
     - 21,253
     - 4,397
     - 5,396.6
   * - 14
     - 23,490
     - 4,797
     - 5,723.4
   * - 16
     - 24,867
     - 5,197
     - 5,969.5

The value whose count lies nearest 36,000 cells is 16, the planned value, so the default stays.
These counts were made before the refill pipeline was wired in; with it, the count at 16 rose to 24,930 cells.
The per-queue counters are the largest unit (10,794 cells at 16 queues a port, 5,520 at 8).
The slice stays well below the planned 36,000 cells, because the per-queue state needs fewer cells than the estimate assumed.
