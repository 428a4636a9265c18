eco-7
=====

Detailed routing of an ECO with the untouched nets held (``flow/eco_route.tcl``).
Trials on the final database of ``route-17`` (commit 16ca786), in OpenROAD
runs of their own at 14 threads, and the attempts of the base's ECO stage
that led to the stage's present form.

Why
---

The base's ECO stage of ``route-17`` added 369 cells and took the wires off
2,133 nets; its detailed route then assigned tracks to every net of the block
again (331,126 vertical and 260,680 horizontal track-assignment wires, against
329,750 and 259,656 in the first route) and left 17,003 markers after iteration
0, in 19 min 52 s. The router reads only guides, so on a routed database it
goes over the whole block: the ECO would cost as much as the first detailed
route (3 h 28 min).

Trials
------

Each trial took the wires off 300 nets of two to four pins, spread over the
block, global-routed them (``global_route -allow_congestion``, the flow's layer
adjustments) and detailed-routed them with every other routed net held.

.. list-table::
   :header-rows: 1

   * - How the other nets were held
     - Iteration 0
     - Markers after iteration 0, 3
     - Result
   * - made special, with their shapes copied into special wires (type NONE)
     - about 4 min, 20.8 GB
     - 924, 74 after iteration 6 (57)
     - routed; stopped before the end of its last iteration to free memory
   * - encoded again as FIXED regular wires
     - 15 min 43 s, 31.8 GB peak
     - 2,070
     - stopped: slower and worse
   * - special as above, wires detached, shapes COREWIRE, ``-no_pin_access``
     - about 2 min
     - 935, 74
     - held wires kept (block wire 8,916,815 um before, 8,933,534 um after)

The router destroys every regular wire that it does not write back, and writes
back only regular nets, so the held nets' own wires are detached for the time
of the route and attached again afterwards. Its own pin access left the pins of
held nets without a database access point and stopped with DRT-0300 when it
wrote them back, so it runs on the database's access points; those of new and
resized cells come from ``pin_access`` on the edited database, with every net
still regular, in the edit process (without them the router crashed in
``GuideProcessor::coverPins``). A second detailed route in the same process
worked on the router's design of the first and stopped with DRT-0053
(``updateGCWorker cannot find frNet``), so the stage hands its database to a
new process for the route and for each further round. Patches (``RECT``) are
read from a DEF of the block, since the wire iterator does not give them; an
unknown form of patch stops the stage (it did once, on ``TAPER``, which the
parser now reads).

The stage on route-17's database
--------------------------------

Before the change of net selection, every net of an instance that changed was
rerouted, clock nets included (2,133 nets). Now only the nets of pins that
changed connection are, and all nets of added, removed, resized or moved
cells: 240 nets for the same 369 cells, and no flop's clock net. With that,
one round of the held route (iterations 0 to 21) took about 15 minutes and left
169 markers, 2,563 after iteration 0; 62 of them M2 shorts, gathered in two
places where the hold cells went: the south fill strip (x 80 to 100 um, y 10
to 20 um) and the north-east corner of the north strip (x 150 to 170 um, y 110
to 120 um). The stage therefore routes again, in up to three rounds, the nets
that the markers name, held or new, with all else held.

A second round took the wires off the 161 nets that the 169 markers named (held
nets beside the new ones among them) and routed them with all else held. It
began at 3,013 markers after iteration 0 and stood at 1,530, 1,362, 1,059, 935,
871, 798, 754, 743, 657, 552, 505 and 473 after iterations 1 to 12, worse than
the first round's end, and was stopped there. The cells that the base's
repair adds sit in the fill strips, whose regions hold flops at about half their
area, and the held wires around them leave the new nets no room.

Decision: the base's ECO stage no longer changes the routed database (its hold
and electrical bounds are 0), so ``route-17`` is signed off on its final
database as detailed routing left it, with its hold and slew misses listed; the
held route stays for the ECO revision, whose cells go into the compare
channels, and runs one round (``MOB_ECO_ROUTE_ROUNDS``).

Not done: releasing every net within a window around the markers, or placing
the hold cells outside the fill strips, which might let the routes close.
