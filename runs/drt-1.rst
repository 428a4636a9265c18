drt-1
=====

Detailed routing without the flow's cap at iteration 0, on the global routes
of ``route-10`` (``5_1_grt.odb``), at 10 threads, run as the flow's own
``detail_route`` step with ``DETAILED_ROUTE_END_ITERATION=64`` (the router's
default end). It shared the machine with ``route-10``, the CI rehearsal and
the ECO runs, so its times are upper bounds. Its iteration 0 left the same
40,158 markers as ``route-10``, which shows that the step repeats at a fixed
thread count.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Minutes
   * - 0
     - 40,158
     - 25.3
   * - 1
     - 13,975
     - 36.9
   * - 2
     - 12,643
     - 27.0
   * - 3
     - 3,093
     - 19.5
   * - 4
     - 1,748
     - 9.6
   * - 5 to 9
     - 1,327, 1,104, 1,028, 928, 711
     - 8.1, 6.8, 6.9, 7.0, 8.8
   * - 10 to 14
     - 668, 548, 388, 260, 133
     - 8.6, 9.7, 10.2, 10.5, 9.5
   * - 15, 16
     - 112, 112
     - 10.7, 13.8

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      5      0      3      0
   EOL                  0      4      0      2      0      4      0      2
   Metal Spacing        1      0      0     12      0     21      0      2
   Short                0     10      1      5      0      1      0      1
   eolKeepOut           0     12      0      4      0     13      0      9

The markers that iteration 0 leaves are not fixed in place by the placement:
the router clears 99.7% of them by iteration 15, in about 3 h 35 min in all.
The 112 that remain did not move in iteration 16, and later iterations ran at
10 to 14 minutes each, so the router's own end (iteration 64) is several
hours further on. The run was stopped before its end, so it wrote no
database, and the remaining markers, the routed timing, DRC and LVS of this
routing were not measured.

The flow's detailed routing therefore ends after iteration 15 in place of 0.
That adds about three hours to ``make signoff``, and should leave the 112
markers above in place of some 40,000. The issue's bar of a clean route in
about two hours is not met by this, and the cause of the last markers is
still to be found on the routed database (``make marker-map``).
