place-9
=======

This run narrows the two region boxes that kept the design's other logic away
from where the floorplan puts it. The RTL is that of ``place-5`` (commit
9dd1a8c).

* The store-buffer box is a strip beside the data copies, as wide as its 1,807
  flops need at 50% density (10.6 um), instead of the whole west band.
* Each bank's channel box is 4 um wide on the channel's centre line, instead of
  the whole 20 um channel.

.. code-block:: text

   [INFO FLW-0970] Region channel0: 354 cells, 129.0 um2, boxes 72.8-76.8 x 19.6-110.0 um
   [INFO FLW-0970] Region store_buffer: 1807 cells, 658.7 um2, boxes 27.1-37.7 x 2.2-126.1 um
   [INFO GPL-0042] Number of overflowed tiles: 5076 (6.28%)
   tns max 0.00
   wns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-8``
     - ``place-9``
   * - Worst setup slack, SS (ps)
     - −263.1
     - +13.4
     - +86.3
   * - Total negative slack (ps)
     - −297,438
     - 0
     - 0
   * - Worst hold slack, ideal clocks (ps)
     - −10.9
     - −16.7
     - −8.9
   * - Overflowed tiles, placer's estimate
     - 13.0%
     - 24.5%
     - 6.3%
   * - Cells in bank 0's channel, share of its sites
     - 45.7%
     - 15.1%
     - 34.5%
   * - Standard-cell area (um²)
     - 7,006.8
     - 7,122.4
     - 6,767.5
   * - Placed standard cells
     - 49,160
     - 49,346
     - 46,041

The west band, the channels and the east band now hold their logic at 30 to
70% of each 10 x 20 um bin, and the repair during placement added about 3,300
fewer buffers than in ``place-8``. The worst path is ``ret_rollback`` to
``lpt_ready``:

.. code-block:: text

                      680.0  680.0 v input external delay
     1    3.8   19.4    7.2  687.2 v ret_rollback (in)
     7   18.6  121.2   77.0  932.6 ^ place11260/Y (BUFx2_ASAP7_75t_L)
     1    0.7   17.5   12.3 1099.9 v _67650_/Y (OAI21x1_ASAP7_75t_L)
                            1099.9   data arrival time
                              86.3   slack (MET)

.. list-table:: Worst setup slack by endpoint group (ps)
   :header-rows: 1

   * - Endpoints
     - ``place-1``
     - ``place-9``
   * - Set state (fill counts and overflow bits)
     - −263.1
     - +174.8
   * - Way SRAM inputs (estimate, typical SRAM view)
     - −132.9
     - above +199
   * - Insert queues
     - −120
     - +90.3
   * - Store-buffer entries and pointers
     - met
     - +102.3
   * - Bank fault flops, the ECO's fold (estimate)
     - met
     - +239.9
   * - ``lpt_ready`` and the port readies
     - −175.9
     - +86.3

``make check-floorplan``, ``make check-floorplan-bad`` and ``make early`` pass on
this database, and ``signoff`` finds every clock-domain crossing listed.
Not checked here: the clock tree, timing repair, routing and the fast corner
with a built tree. Hold is only shown with ideal clocks. The placer's overflow
figure is an estimate, not a global route.
