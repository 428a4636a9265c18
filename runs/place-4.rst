place-4
=======

This run predecodes the set index and holds the channel logic's flops in their
channel (working tree on commit 8d3bce8).

* RTL: each bank registers the set index of both load ports and of the store
  as two one-hot groups (``set_high``, 8 lines, and ``set_low``, 16 lines) as
  the request is accepted. A set is then selected by one AND of a high and a
  low line. The binary index stays for the SRAM addresses and the queue. The
  decode moved across the register inside the bank, so the ports behave
  exactly as before. It adds 96 flops.
* Guides: the predecoded registers and ``cleared`` join the set-state region.
  A new region holds each bank's load registers, insert queue, snoop and fault
  flops inside its channel. In ``place-3`` part of bank 1's queue lay past its
  east column (x up to 183 um), away from the way SRAM pins that it writes.

.. code-block:: text

   [INFO FLW-0970] Region set_state0: 713 cells, 259.9 um2, 52.7-96.9 x 7.8-19.6 um
   [INFO FLW-0970] Region channel0: 354 cells, 129.0 um2, 64.8-84.8 x 19.6-110.0 um
   tns max -52285.25
   wns max -178.19

.. list-table::
   :header-rows: 1

   * - Path group, worst slack (ps)
     - ``place-3``
     - ``place-4``
   * - Load register to set state
     - −177.9
     - −83.9 (now from ``cleared``)
   * - Load register to insert queue
     - −98.8
     - −123.6 (from ``cleared``)
   * - Load register to store-buffer search result
     - met
     - −178.2
   * - Store register to store-buffer merge
     - met
     - −123.9
   * - Failing endpoints
     - 2,211
     - 1,485
   * - Total negative slack
     - −101,998
     - −52,285

Two new limits appear. The ``cleared`` flop now masks all 384 select lines of a
bank, and its fan-out took 500 ps before the first read gate:

.. code-block:: text

     3   13.2  134.8  113.9  113.9 v u_lpt.bank[0].u_bank.cleared_reg/QN (SDFHx1_ASAP7_75t_L)
    10   16.9  109.7   64.4  496.3 ^ place14784/Y (BUFx2_ASAP7_75t_L)

And the store-buffer entries are spread over the whole die (x from 2 to
200 um), so the searches of both load ports and the store's merge search cross
it. Their paths were within the cycle only by chance before.
