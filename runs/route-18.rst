route-18
========

A clean clone of commit 4cf1fdb, built from an empty build folder with ``make
views macro-libs NUM_CORES=8 ROUTE_NUM_CORES=14`` to the base's hand-off
views. Before the ECO revision's stage ran, the clone took ``flow/mob_eco.tcl``,
``flow/route.mk``, ``mk/eco.mk`` and ``flow/scan_en_timing.tcl`` from commit
f019660 (``make eco-views``); none of them is an input of a base stage. The
sign-off then ran from a second clone of commit 691da9a on the same build
folder, whose shift constraints give ``scan_en`` its budget on both clocks:
``signoff`` on each revision, the project's own checks and ``make
scan-en-timing``. The constraint files are inputs of the flow's constraint
check only, so the layout is the one that 691da9a would build, up to the
router's run-to-run differences below. In 691da9a the ECO stages take the
release of nets from ``flow/eco_release.tcl``, with the same function as
f019660's ``flow/mob_eco.tcl``.

Stages: synthesis to the tree step 14 minutes, global route 74 minutes (the
same first route as ``route-17``, 1,099,308 um with no overflow; its setup pass
ended at -57.6 ps with 15 slew violations, against -54.7 ps and 76 in
``route-17``), detailed route 3 h 14 min 41 s at 14 threads (peak 31.6 GB).

Detailed route
--------------

Markers after each iteration:

.. code-block:: text

   route-18  34,157 15,147 14,018 3,955 1,861 1,181 818 693 601 580 400 299 199 165 88 54 50 49 42 33 29 29
   route-17  43,722 15,273 14,189 3,369 1,970 1,309 937 835 686 542 375 171 113 92 70 70 20 21 19 19 19 16

Routed wire 967,248 um. Of the 29 markers left, 12 are the M4 spacing markers
at the joints of the flush way SRAM columns (``runs/markers-2.rst``), 13 lie
in bank 0's channel (x 72.7 to 79.7 um, y 50.2 to 56.7 um, the spot of
``route-16`` and ``route-17``: three shorts, M3 spacing to the rails, and one
V4 cut spacing of a clock net), three at the north-east corner (x 158.5 to
159.1 um, y 111.2 to 116.1 um, one short), and one is a short of ``net13327``
to VDD on M3 at x 94.4 um, y 12.7 um. None was traced further. The time bar of
two hours at twelve threads is not met.

.. image:: route-18-layout.png
   :width: 600

The picture is the routed database (``5_route.odb``) drawn by
``flow/final_image.tcl`` without the signal wires.

Sign-off of ``mob``
-------------------

The ECO stage read the final database and changed nothing (bounds 0):

.. code-block:: text

   ECO before: slow  setup   -183.3 ps (total   -53922.1)  hold    -37.3 ps (total     -347.9)
   ECO before: fast  setup    128.8 ps (total        0.0)  hold    -63.6 ps (total    -1793.5)
   ECO: 115 pins over the slew or capacitance limit, over the bound of 0, so they are not repaired on the routed database
   ECO: 293 pins below a hold slack of 5 ps, over the bound of 0, so hold is not mended on the routed database

``signoff`` (1.6d) on ``mob``, 26 minutes with the project's own checks:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed
           fail shorts: 5 shorts: VDD to net13327, _01102_ to _12301_, _01727_ to _12307_, _32406_ to net9573, net15344 to net17109
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 93 pins over; worst _38503_/B2 0.905 ns (at most 0.32)
   OPEN  slack        28 of 36 items passed
           fail setup/func/SS: -0.18332 ns, u_lpt.bank[0].u_bank.fill_count[463]_reg/QN to _71478_/ENA; 752 of 16413 endpoints miss, by 53.87 ns in all
           fail output_setup/func/SS: -0.019488 ns, lpt_ready_reg/QN to ld1_ready; 3 of 1410 endpoints miss
           fail hold/func/FF: -0.06364 ns, u_sb.release_stage_valid[0]_reg/QN to u_sb.release_stage_valid[1]_reg/D; 169 of 16410 endpoints miss
           fail hold/shift/FF: -0.06364 ns, the same path; 170 of 24178 endpoints miss
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.07079 ns (at most 0.0625), u_lpt.bank[1].u_bank.ld_active[1]_reg/CLK at 0.471, mean 0.4002; 19 of 2694 port registers over
           fail slew/func/TT: 74.152 ps (at most 60), u_sb.release_stage_valid[1]_reg/CLK; 1 of 7435 pins over
   OPEN  routing      4 of 11 items passed
   PASS  drc, ir, power, equiv, rtl, gatesim, bench, coverage, mutants, crossings, constrained, exceptions, sdc and 10 more
   SIGNOFF OPEN mob (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical

IR drop 1.79% (12.5 mV) on the worst rail and power 59.2 mW (both estimates,
since the SRAM views are typical-only). The project's own checks pass on the
final database: ``scan-shift``, ``vt-share``, ``xcheck`` and ``no-path``.

Against ``route-17``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-17``
     - ``route-18``
   * - setup at SS, func
     - -117.7 ps, 948 endpoints
     - -183.3 ps, 752 endpoints
   * - hold at SS, TT, FF
     - -29.3, -45.9, -62.0 ps
     - -37.3, -53.9, -63.6 ps
   * - hold endpoints at FF (func)
     - 137
     - 169
   * - slew pins at SS, TT, FF
     - 200, 87, 91
     - 93, 24, 53
   * - port-register skew at SS
     - 69.9 ps
     - 70.8 ps
   * - router markers, LVS shorts
     - 16, 2
     - 29, 5

The same flow gave different repairs at global route, so the layouts differ;
the cause was not traced.

``scan_en`` in shift
--------------------

With the shift constraints of 691da9a ``scan_en`` switches in shift, on a
4 ns budget from the mean arrival of each register's clock. ``make
scan-en-timing`` on the final database and the views' parasitics:

.. code-block:: text

   scan-en: 7768 SE pins, 7435 of scan flops and 333 of clock gates
   scan-en: slow  setup  7768 of 7768 enable pins timed from scan_en, worst   5311.9 ps at u_lpt.bank[1].u_bank.queue_set[12]_reg/SE, 0 failing
   scan-en: slow  hold   7768 of 7768 enable pins timed from scan_en, worst     -1.4 ps at u_sb.entry_valid[4]_reg/SE, 1 failing
   scan-en: fast  setup  7768 of 7768 enable pins timed from scan_en, worst   5491.0 ps at _71707__clone_67/SE, 0 failing
   scan-en: fast  hold   7768 of 7768 enable pins timed from scan_en, worst    -13.2 ps at u_sb.entry_valid[4]_reg/SE, 1 failing

The one miss is ``entry_valid[4]`` of the store buffer, whose clock arrives
at 313.5 ps at FF against a mean of 213.1 ps, while ``scan_en`` reaches its SE
pin through four buffers at 315.2 ps. It is one of the 170 hold endpoints of
the ``shift`` mode at FF. It was not mended: the routed database's ECO stage
changes nothing (``runs/eco-7.rst``). Before 691da9a both modes held
``scan_en`` constant, and no sign-off run had timed these pins. The reading
was seen to fail on a bad input: with ``constraints/func.sdc`` and
``SIGNOFF_MODE`` set it stopped with FLW-0962 (no setup path from ``scan_en``
is timed), on the tree-step database of this run.

The ECO revision
----------------

``make eco-views`` built ``mob_eco`` on the base's final database with the
stage of f019660: each new flop is placed at the chain neighbour whose clock
leaf it joins, the nets at new cells' pins are buffered by ``repair_design``
with every other net held, and the signal nets whose M1 or M2 shapes lie on a
new or changed cell are rerouted with the touched nets. The stage's log:

.. code-block:: text

   ECO: 414 nets at new cells repaired alone, 23 cells added
   ECO: 396 routed nets over 204 new or changed cells released
   ECO: full global route took 1.7 min
   ECO route: round 1 left 265 markers naming 218 nets, 28.6 min
   ECO fold slack after: slow  setup  -627.8 ps  hold   206.9 ps  (1024 SRAM pins, 10 fault register inputs)
   ECO after: slow  setup  -627.8 ps (total  -101605.2)  hold    -32.9 ps (total     -309.9)
   ECO after: fast  setup  -370.0 ps (total    -1356.6)  hold    -64.1 ps (total    -1561.5)
   ECO figures: cells added 196, removed 3, resized 8, moved 1; nets rerouted 854; markers 265;
     18 flops restitched; detailed route 28.6 min, whole stage 36.5 min

The held route reached 162 markers after iteration 16 and ended at 265 after
iteration 21 (``route-17``: 306). ``signoff`` on ``mob_eco``:

.. code-block:: text

   PASS  equiv, rtl, frozen (eco_cells_changed 197 of at most 300), bench (11 of 11), coverage, mutants, gatesim, ir, power and 14 more
   FAIL  lvs: 58 shorts; no open, and no database wire missing from the GDS
   FAIL  drc: 2 of M6.S.2 at (73.67, 101.33) um, 1 of V5.S.1-2-3 at (163.16, 111.60) um
   FAIL  routing: 295 rule markers, 150 of them shorts
   FAIL  electrical: slew at SS on 388 pins, worst ld_record[52] of bank 1 (D pin) 1.735 ns; capacitance on 11 pins, worst eco_byte_cell_81/Y 68.6 fF
   FAIL  slack: setup -627.8 ps at SS, way 4 of bank 1 rd_out[35] to fault_slot[1] of bank 1 (1,200 endpoints, 101.3 ns);
         st_addr[4] to set_low[34] of bank 0 -428.8 ps at TT; hold -64.1 ps at FF (141 endpoints)
   FAIL  clocks: port-register skew 68.4 ps at SS (5 registers); clock-pin slew 74.5 ps at TT on the base's release_stage_valid[1]
   SIGNOFF FAIL mob_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical

Against ``route-17``: the new flops' clock pins no longer miss (856 ps of slew
and -264 ps of pulse width there), the database keeps its patches (DRC from
thousands of markers to 3, no wire missing from the GDS), the snoop masks are
buffered (no capacitance miss on them), and setup at SS went from -1,864.5 to
-627.8 ps. The worst paths now run through compare cells whose routed nets
carry 61 to 74 fF (an SRAM's ``rd_out[35]`` at 73.7 fF, the AO221 behind it at
61.4 fF with 807 ps of slew), and released base nets such as ``st_addr[4]``
into ``set_low[34]`` of bank 0 came back with 1.7 ns of slew: in the dense
channels the held route gave some rerouted nets long detours. Not traced: which
nets the router detoured and why, and whether a larger release or a window
around each new cell would route shorter. The project's own checks pass on the
final database (``scan-shift``, ``vt-share``, ``xcheck``, ``no-path``), and
``scan_en`` reaches 7,786 SE pins there (7,453 scan flops, 333 clock
gates), meets setup into all of them (worst +5,252.5 ps at SS) and hold into
all but ``entry_valid[4]`` of the store buffer (+4.4 ps at SS, -9.7 ps at
FF). The shift views of both revisions were written again
from 691da9a's constraints, since the clone's own stage had written them from
4cf1fdb's.
