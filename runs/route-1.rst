route-1: first clock tree and global route, on the placement of place-1
=======================================================================

This run tried the stages after placement for the first time: the clock tree
with its own hooks (``flow/route.mk``, ``mk/route.mk``, ``flow/cts_*.tcl``),
timing repair after the tree, and global routing. It started from the placed
database of ``place-1`` (RTL of commit 8d3bce8, setup WNS −263.1 ps at
placement), because the later placements did not exist yet, and it ran at six
threads in its own folder. Its figures therefore say how the scripts behave,
not how the current design routes. It did not reach detailed routing.

Clock tree
----------

The tree hangs below a ``BUFx16f`` root buffer at the die centre, and the 22
clock pins of the 19 SRAMs are taken off ``clk`` before the tree is built and
joined to the register tree afterwards.

.. code-block:: text

   [INFO FLW-1001] Took 22 SRAM clock pins off net clk.
   [INFO FLW-1003] Clock root buffer BUFx16f_ASAP7_75t_L at (80.73, 63.99) um

The stock tree left the registers behind the 242 clock gates about 125 ps later
than the free registers, which showed as hold misses on the scan paths between
the two groups:

.. list-table:: Clock arrival at the registers, slow corner (ps)
   :header-rows: 1

   * - Tree
     - Free registers, mean
     - Gated registers, mean
     - Gated registers, range
   * - stock
     - 250.7
     - 376.5
     - 317.2 to 515.4
   * - with gated branches balanced (``flow/cts_balance.tcl``)
     - 470.7
     - 450.1
     - 405.3 to 493.2

Balancing removed the skew between the groups but nearly doubled the
insertion delay. The tree-step report of an earlier attempt on the stock tree
gave setup WNS −411.3 ps, TNS −22,473 ps and 10,551 hold violations before
repair. In the last attempt (54 minutes for the tree step), setup repair ended
at WNS −207 ps, and hold repair found 7,172 endpoints, inserted 1,223 hold
buffers and stopped at −44.1 ps:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 7172 endpoints with hold violations.
       final |       1 |    1223 |            0 |    +7.9% | -44.059 | -1055.207 | u_csr.increment[0]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold endpoint stayed at −82.0 ps for most of the repair. It is the
first scan input of chain 2, which hangs on the port net ``scan_in[2]`` with
no buffer, so repair does not reach it. A buffer at each scan input, placed
when the chains are stitched, is the fix, and it is not in this run yet.

Global route
------------

Global routing on M2 to M7 started with 28 to 32% of each layer's resources
taken by blockages and ran into its extra iterations to remove overflow. The
run was stopped there, so no overflow figure, detailed route, DRC count or GDS
exists for it.

Not run: detailed routing, antennas, fill, GDS, the hand-off views, the ECO
stage and any ``signoff`` check after placement.
