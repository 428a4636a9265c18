grt-4
=====

``make route NUM_CORES=4 ROUTE_NUM_CORES=4`` in a clone of commit 145e557
with ``MOB_FILL_DENSITY`` and ``MOB_STATE_DENSITY`` at 0.35 in place of 0.5,
so that each placement region box is sized for its flops together with the
buffers that land in it (``runs/markers-1.rst``). M6 kept no derating, unlike
``grt-3``, which had changed both.

Global placement reached an overflow of 0.192 and reverted to it. Global
routing then ended with overflow after 50 extra iterations and stopped the run
(GRT-0116):

.. code-block:: text

   M4    526605   290251   55.12%   1 / 0 / 2
   M6    632369   352198   55.70%   1 / 0 / 2
   Total 3488151  1785498  51.19%   2 / 0 / 4
   [INFO GRT-0018] Total wirelength: 1178801 um
   [INFO GRT-0014] Routed nets: 56105

Against ``route-9`` (1,060,269 um, 53,491 nets, no overflow) the larger boxes
took 11% more wire and 2,600 more nets, so they are not adopted. Detailed
routing was not reached, and timing at global route was not read.
