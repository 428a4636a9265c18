place-6 (failed)
================

This run tried to bring the store-buffer pointers west by holding every flop of
the store buffer except the combiner's in the west band, which came to 2,132
flops in three boxes around the data copies. The RTL was that of ``place-5``.

.. code-block:: text

   [INFO FLW-0970] Region store_buffer: 2132 cells, 777.1 um2, boxes 2.2-46.1 x 2.2-34.7, 2.2-37.7 x 34.7-94.8, 2.2-46.1 x 94.8-126.1 um
   [INFO GPL-0042] Number of overflowed tiles: 23594 (29.21%)
         2090 |   0.4518 |  6.824566e+06 |   +0.50% |  4.70e+16 |

Global placement did not converge. Its overflow stayed near 0.45 after 2,090
iterations, where ``place-5`` had reached 0.19 in about 400, and the run was
stopped by hand. The region holds the forwarding and write pipelines too, and
their logic has no room beside them. No figures were taken. ``place-8`` holds
only the three pointers with the entries.
