place-1
=======

The first placement of this series ran ``make place NUM_CORES=8`` on commit
8d3bce8, with ``SB_ENTRIES`` = 40 (synthesis in ``synth-40``). It reached global
placement, where the setup slack at the slow corner was far from the
specification's period.

.. code-block:: text

   Floorplan size: Die (um)                     204.768 x 127.980
   [INFO GPL-0042] Number of overflowed tiles: 10442 (12.98%)
   tns max -297437.78
   wns max -263.11

Of the 2,521 failing endpoints, 1,280 were set-state flops of the load-protect
table and 640 were data inputs of the way SRAMs. The worst path starts at the
west-edge load register, crosses to the set-state decoder, reads the fill count
of the load's set, assigns a way and writes the state back:

.. code-block:: text

     2    2.0   38.6   64.5   64.5 ^ ld_addr_q[4]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    2.9   29.8   54.2  241.2 ^ place17488/Y (BUFx2_ASAP7_75t_L)
     2   15.1  174.3   83.0 1038.7 ^ _68402_/Y (NAND2x1_ASAP7_75t_SL)
    27   28.5   90.4   61.9 1367.9 v place11477/Y (BUFx3_ASAP7_75t_L)
                18.4    0.2 1449.1 v u_lpt.bank[1].u_bank.overflow[77]_reg/D (SDFHx1_ASAP7_75t_L)
                            -263.1   slack (VIOLATED)

The cause is placement. Nothing held the 640 set-state flops of each bank, and
the placer spread them over the whole width of the die (bank 0 from x = 2 to
196 um), in the north half for both banks. Every read and write of the state
then crossed the die. ``place-2`` holds each bank's state at its channel's
mouth, as the specification's floorplan intends.

``make check-floorplan`` first stopped on a setting of the form
``$(MOB_HALO)``, which it took for a number. It now follows such references,
and then passed every check on this database, all nine scan chains included.
The scan chain 3 break reported for an earlier run of the same files did not
occur here. The check traces each chain from ``scan_in`` to ``scan_out``
through buffers, and it now also traces the test enable of every scan flop and
clock gate to ``scan_en``.
