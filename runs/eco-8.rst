eco-8
=====

A trial of the base's ECO stage with its repair on and the routed nets over
new cells released, on the final database of ``route-18``. It ran
``flow/eco.tcl`` of commit 691da9a as a variant of its own (``base_trial``),
outside ``make``, at 14 threads, with ``MOB_ECO_HOLD_MAX_PINS=300``,
``MOB_ECO_ELECTRICAL_MAX_PINS=300`` and ``MOB_ECO_RELEASE_HALO=0``. The
question was whether the held route closes once the held wires over the new
hold and slew cells are released, which had shorted them in ``eco-7``.

Repair: 11 buffers and 3 resized cells for slew, then hold in three rounds
(460, 45 and a last few buffers; the worst hold slack went -63.6, -22.5 and
-14.8 ps on the stage's estimate). The stage then released the routed nets
over the changed cells:

.. code-block:: text

   ECO: 546 routed nets over 525 new or changed cells released
   ECO: 522 instances added, 842 nets rerouted
   ECO route: round 1 left 893 markers naming 477 nets, 55.9 min

Markers after each iteration of the held route:

.. code-block:: text

   7,280 3,589 3,257 2,214 1,813 1,546 1,453 1,345 1,232 1,134 975 875 822 781 713 688 678 2,525 1,375 1,092 953 893

Against ``eco-7`` (369 cells, 240 nets, no release: 169 markers after one
round of about 15 minutes), the release made the route slower and worse. The
base's ECO stage keeps its bounds at 0. Not tried: placing the hold cells
outside the fill strips, or mending hold before detailed routing with a larger
margin. The trial's database was not signed off.
