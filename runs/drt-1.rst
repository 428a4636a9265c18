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
   * - 15 to 17
     - 112, 112, 112
     - 10.7, 13.8, 9.9
   * - 18 to 21
     - 75, 62, 42, 27
     - 10.2, 4.4, 3.0, 2.7
   * - 22 to 24
     - 27, 27, 27
     - 2.1, 5.5, 2.0

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      5      0      3      0
   EOL                  0      4      0      2      0      4      0      2
   Metal Spacing        1      0      0     12      0     21      0      2
   Short                0     10      1      5      0      1      0      1
   eolKeepOut           0     12      0      4      0     13      0      9

The markers that iteration 0 leaves are not fixed in place by the placement:
the router clears all but 27 of them by iteration 21, in about 4.3 hours in
all on the shared machine. Iterations 16, 17 and 22 to 24 changed nothing,
and the router's own end is iteration 64. The run was stopped before its end,
so it wrote no database, and the routed timing, DRC and LVS of this routing
were not measured. The table by layer above is the router's summary after
iteration 15.

The flow's detailed routing therefore ends after iteration 21 in place of 0.
That adds about three to four hours to ``make signoff``, and should leave
about 27 markers in place of some 40,000. The bar of a clean route in about
two hours is not met by this, and the cause of the last markers is still to
be found on the routed database (``make marker-map``).
