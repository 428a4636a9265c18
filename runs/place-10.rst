place-10
========

This run adds a buffer at each scan input when the chains are stitched
(``flow/scan_stitch.tcl``, commit f3e0025). Before it, the first scan input of
each chain hung on its port net, and hold repair after the clock tree never
reached it (see ``route-1``). The buffers are created after the last global
placement pass, inside the core next to their pins, so the placement of every
other cell is that of ``place-9``:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 5076 (6.28%)
   vt-share: pass, SLVT is 4037 of 46050 cells (8.767%), within 25% (11512 cells)
   scan-shift: PASS 9 chains, 7435 flops
   xcheck: PASS no control output was X or Z
   no-path: pass, none of 2 pairs has a path

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-9``
     - ``place-10``
   * - Overflowed tiles, placer's estimate
     - 6.28%
     - 6.28%
   * - Placed standard cells
     - 46,041
     - 46,050
   * - Utilization over the core at the floorplan
     - 52.27%
     - 52.27%
   * - Channel cell density, bank 0 and bank 1
     - 34.5%, 31.4%
     - 34.5%, 31.4%

``make check-floorplan`` and ``signoff --early`` (lock, placement taps,
exceptions, constrained, sdc) pass on it. Setup and hold at placement were not
measured again, since no path changed except the nine scan-input nets.
