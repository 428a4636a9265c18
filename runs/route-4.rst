route-4: repair at global route, on route-3
===========================================

This run repeats the global-route stage of ``route-3`` with the flow's repair
on the global routes turned on (``SKIP_INCREMENTAL_REPAIR`` 0 in
``flow/route.mk``), at four threads, from the same clock-tree database. It
tests the first change that ``route-2`` called for.

.. code-block:: text

   [INFO RSZ-0034] Found 453 slew violations.
   [INFO RSZ-0038] Inserted 946 buffers in 453 nets.
   Took 520 seconds: repair_design -verbose
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -520.968 |  -233523.8 |  -239685.9 |   1521 | u_lpt.bank\[0\].u_bank.way\[5\].u_ram.u_macro/wd_in[39]
       final |      72 |     958 |      102 |     14 |    42 |    +0.1% |  -67.302 |  -128256.9 |    -5393.8 |    270 | u_lpt.bank\[0\].u_bank.fill_count\[162\]_reg/D
   [INFO RSZ-0046] Found 1649 endpoints with hold violations.

.. list-table:: Setup at global route, slow corner (ps)
   :header-rows: 1

   * - Figure
     - ``route-3``
     - after ``repair_design``
     - after ``repair_timing``
   * - Worst slack
     - −759.6
     - −521.0
     - −67.3
   * - Total negative slack
     - −540,892
     - −233,524
     - −128,257

Setup repair covers the worst 5% of the failing endpoints, so the total
moves less than the worst slack. The hold repair that follows was still
running when this record was written, so no hold figure, no second global
route and no detailed route exist for it.
