place-2
=======

This run adds a placement region for each bank's set state and synthesizes at
the new ``SB_ENTRIES`` = 38 (working tree on commit 8d3bce8). The region lies
between the fill stage and the macros, centred on the bank's channel, bank 0
in the south strip and bank 1 in the north strip, and is sized for the flops at
50% density.

.. code-block:: text

   [INFO FLW-0970] Region set_state0: 640 cells, 233.3 um2, 49.8-98.4 x 7.8-17.4 um
   [INFO FLW-0970] Region set_state1: 640 cells, 233.3 um2, 119.2-159.8 x 107.8-119.3 um
   tns max -164585.75
   wns max -184.68

.. list-table::
   :header-rows: 1

   * - Path group, worst slack (ps)
     - ``place-1``
     - ``place-2``
   * - Load register to set state
     - −263.1
     - −153.4
   * - Load register to way SRAM inputs
     - −132.9
     - −107.9
   * - ``ret_rollback`` to set state
     - below the load paths
     - −184.7 (377 endpoints)
   * - Failing endpoints
     - 2,521
     - 2,405

Two causes remain, both in the cycle after a load is accepted.

* The load's set index still comes from the west-edge load register. About
  300 ps of the path are buffers and wire before the decoder, because one
  register serves both banks and the store-buffer search.
* Commit and rollback must empty all 1,280 set-state flops in their arrival
  cycle, which leaves 530 ps after the 680 ps input budget. The pulse crosses
  from the middle of the west edge to both banks through one shared gate:

.. code-block:: text

                      680.0  680.0 ^ input external delay
     1    1.0   12.1    1.7  681.7 ^ ret_rollback (in)
    20   39.2   86.3  125.3  980.6 v place13506/Y (BUFx5_ASAP7_75t_L)
     2    2.6   25.4  138.5 1119.0 v _63289_/Y (AND2x2_ASAP7_75t_L)
                                 1284.3   data arrival time
                            -98.3   slack (VIOLATED)

``place-3`` takes both into the RTL.
