route-3: the repository's flow to global route, on place-10
============================================================

This run builds the stages after placement from the repository alone (commit
f3e0025, ``make grt`` at five threads), on the placement of ``place-10``. It
shows that the flow now runs from its own files: the placement regions are
released by ``flow/dplace_pre.tcl``, and each scan input has its buffer.

.. code-block:: text

   [INFO FLW-1060] Released 1807 cells of group store_buffer before detailed placement.
   [INFO FLW-1042] Delayed 98 of 243 clock gates by 125 buffers. Gated branches now 460.3 to 508.8 ps, median 476.1 ps.
   [INFO FLW-1013] Mean register clock arrival at slow: 478.7 ps
   [INFO RSZ-0046] Found 7138 endpoints with hold violations.
       final |       1 |    1695 |            0 |    +7.9% | -46.018 | -946.011 | u_sb.release_stage_pointer[6]_reg/SI
   Took 4451 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 5 -verbose
   Total          3672583       1672457           45.54%             0 /  0 /  0

The scan inputs no longer head the hold list, but hold repair still stops
short, now on scan inputs between neighbouring flops, and the database holds
14,891 hold buffers of its 66,705 instances. Global route ends with no
overflow, as in ``route-2``. With global-route parasitics the worst setup path
runs from ``set_low[1]`` to ``fill_count[64]`` of bank 0, the same kind of
path as in ``route-2``:

.. list-table:: Global route, slow corner for setup, worst of both for hold (ps)
   :header-rows: 1

   * - Figure
     - ``route-2``
     - ``route-3``
   * - Worst setup slack
     - −459.2
     - −759.6
   * - Total negative setup slack
     - −264,863
     - −540,892
   * - Worst hold slack
     - −235.4
     - −208.8
   * - Hold buffers
     - 14,862
     - 14,891

The two runs differ only in the nine scan-input buffers and in where the
tree's repair left cells, so the spread between them shows how unsettled
these long nets are. The run stopped at global route by plan. Detailed
routing waits for the changes listed at the end of ``route-2``.
