place-8
=======

This run holds the three store-buffer pointers that commit and rollback move
(``head_pointer``, ``commit_pointer``, ``tail_pointer``) in the west-band region
with the entries. The RTL is that of ``place-5`` (commit 9dd1a8c), and the
region box is that of ``place-5``.

.. code-block:: text

   [INFO FLW-0970] Region store_buffer: 1807 cells, 658.7 um2, boxes 2.2-37.7 x 2.2-126.1 um
   [INFO GPL-0042] Number of overflowed tiles: 19748 (24.45%)
   tns max 0.00
   wns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-5``
     - ``place-8``
   * - Worst setup slack, SS (ps)
     - −263.1
     - −96.2
     - +13.4
   * - Total negative slack (ps)
     - −297,438
     - −1,903
     - 0
   * - Failing endpoints
     - 2,521
     - 63
     - 0
   * - Worst hold slack, ideal clocks (ps)
     - −10.9
     - −16.7
     - −16.7
   * - Overflowed tiles, placer's estimate
     - 13.0%
     - 25.2%
     - 24.5%
   * - Standard-cell area (um²)
     - 7,006.8
     - 7,116.5
     - 7,122.4

Setup is met at global placement, with scan flops, clock gates, 5% OCV and
40 ps of uncertainty. The placement is still lopsided. The global placer keeps
cells that belong to no region out of every region's box: inside bank 0's
channel box there are 354 member flops, 796 buffers that its repair added and
only 402 other cells. The west band beside the store-buffer entries and the
compare channels therefore hold little of the logic that the floorplan meant
for them, the east band fills to about 80%, and the estimate of routing
overflow stays near a quarter of the tiles. ``place-9`` narrows the boxes.
