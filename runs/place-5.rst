place-5
=======

This run takes the clear term off the select lines and holds the store-buffer
entries in the west band. Its RTL is that of commit 9dd1a8c, which also
contains a store-buffer ready change made beside this work (42,159 cells after
synthesis). The bench passed on it.

* RTL: each bank keeps a second copy of its high select lines (``read_high``),
  registered with the clear folded in, so that it is empty exactly in the cycle
  after a commit, rollback or reset. The reads select with ``read_high`` and
  ``set_low``, the writes with ``set_high`` and ``set_low``. ``cleared`` now
  only gates the emptying of unwritten sets. It adds 48 flops.
* Guides: the 1,787 entry flops of the store buffer are held in the west band,
  up to the halo of the data copies, next to the load ports and the data copies
  that they address.

.. code-block:: text

   [INFO FLW-0970] Region store_buffer: 1787 cells, 651.4 um2, 2.2-37.7 x 2.2-126.1 um
   [INFO GPL-0042] Number of overflowed tiles: 20370 (25.22%)
   tns max -1902.59
   wns max -96.25

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-4``
     - ``place-5``
   * - Worst setup slack (ps)
     - −178.2
     - −96.2
   * - Total negative slack (ps)
     - −52,285
     - −1,903
   * - Failing endpoints
     - 1,485
     - 63
   * - Overflowed tiles, placer's estimate
     - 15.0%
     - 25.2%

Every load-protect path now meets the cycle, the set state included. All 63
failing endpoints start at ``ret_rollback``: 59 store-buffer entry flops and
four bank fault and snoop flops. The pulse runs from the west edge to an
inverter in the east band, beside the store-buffer pointers, which the placer
left next to the combiner, and back to the entries:

.. code-block:: text

                      680.0  680.0 v input external delay
     3   17.1   25.5   55.8  780.6 v wire12689/Y (BUFx12_ASAP7_75t_L)      x =  97 um
     3    9.7   75.5   69.1  849.7 ^ _41306_/Y (INVx2_ASAP7_75t_L)         x = 181 um
     2   13.1   89.0   87.1  983.5 ^ _62617_/Y (AND2x2_ASAP7_75t_L)        x =  84 um
     1   12.5  159.5   93.2 1241.9 ^ _62830_/Y (AO21x1_ASAP7_75t_L)        x =  58 um
               163.9   15.2 1257.1 ^ u_sb.entry_valid[15]_reg/D            x =  37 um
                             -96.2   slack (VIOLATED)

The placement is also lopsided. The entries pressed against the east side of
their region, the west band outside them stayed almost empty, the east band
filled to about 80%, and the estimate of routing overflow rose to a quarter of
the tiles. This run's placement is not one to route.
