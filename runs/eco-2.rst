eco-2
=====

Second run of the ECO revision's layout stage on the database of
``route-10``, at 4 threads, with two changes after ``eco-1``.

The cone copy now also cuts where an ECO net is the complement of a base net,
through one ``INVx1`` that counts as an added cell, and proves each such cut
by the same ABC ``&cec`` miter with the base side inverted. On the new case
of ``make eco-cones-test`` the copy adds 2 cells where it added 4 before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-1``
     - ``eco-2``
   * - cells added, 18 flops among them
     - 1,005
     - 925 (209 inverters at complemented cuts)
   * - base cells removed
     - 692
     - 495
   * - proved cuts at base nets
     - 659
     - 847
   * - cone copy time at 4 jobs
     - 575 s
     - 562 s

Every one of the 775 proofs that failed reported the two sides not
equivalent, and none timed out. The nets that random simulation offered as
cuts and the proofs refused differ in function, so the patch stays about
three times over the goal of 300 cells added or moved. It needs a patch
built at the compares, where each hit gains the byte term and the fold tree
stays as it is.

The touched nets now get a full ``global_route`` after the edits in place
of the incremental one. It routed only the nets without wires, 68,667 um in
4.4 minutes at 4 threads, where the incremental route of ``eco-1`` stayed on
one thread for over 15 minutes. Whether it counted the kept wires as demand
was not checked. Detailed routing, capped at iteration 0 as in the base
flow, reached 10% of its pass after 5 min 54 s with no marker, and was
stopped at 19 minutes with its memory at 14.6 GB, beside another run of 23 GB.
So there is still no routed ECO database, no marker count, no after-slack and
no GDS, and the check of untouched nets whose wires change has not run.
