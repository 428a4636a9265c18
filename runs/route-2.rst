route-2: first full pass to GDS, on the placement of place-9
=============================================================

This run takes the placed database of ``place-9`` (RTL of commit 6685315,
setup WNS +86.3 ps at placement) through the clock tree, global and detailed
routing and the final report to a GDS, and then through ``signoff`` in both
modes, run by group. It ran in its own folder (``FLOW_RUN=route PLACE_RUN=base``)
with the stage scripts of commit f3e0025 and before (the fill-cell list
aside, see below), at eight threads up to global routing and eleven for the
last detailed route. Two things differ from what the repository now builds:

* The placement regions were taken off before detailed placement by a
  script given on the command line. The same commands are now
  ``flow/dplace_pre.tcl``.
* The scan inputs have no buffer, since ``place-10`` added them later.

The detailed route and the final stage were started from the flow's own
targets, because the stage stamps of this folder had been rewritten by an
aborted restart. Figures are at the slow corner unless a line says otherwise.

Clock tree
----------

The tree hangs below a ``BUFx16f`` at the die centre's nearest row site, and
the 22 SRAM clock pins are joined to the register tree after it is built, each
by a buffer of its own one level above the nearest leaf. The balance step
delays the clock gates whose branches arrive early:

.. code-block:: text

   [INFO FLW-1003] Clock root buffer BUFx16f_ASAP7_75t_L at (80.73, 63.99) um
   [INFO FLW-1040] Ungated registers of clk: 1660, median arrival 474.9 ps at slow
   [INFO FLW-1042] Delayed 134 of 243 clock gates by 164 buffers. Gated branches now 456.3 to 500.1 ps, median 470.1 ps.
   [INFO FLW-1013] Mean register clock arrival at slow: 474.8 ps
   [INFO FLW-1013] Mean register clock arrival at fast: 281.3 ps

The tree starts with a chain of nine ``BUFx12`` behind the root (about 215 ps
at slow), which the tree builder put in to meet the late gated branches. Only
about 65 ps of the tree is shared by all registers, so nearly all of the
insertion carries the 5% derate.

Repair after the tree
---------------------

Setup repair on the worst 5% of the failing endpoints ended at −207 ps on a
scan-enable pin, a path that the flow's constraints time at 1.25 ns because
they leave ``scan_en`` free for hold repair. Hold repair did not converge:

.. code-block:: text

   [INFO RSZ-0046] Found 7172 endpoints with hold violations.
       final |       1 |    1223 |            0 |    +7.9% | -44.059 | -1055.207 | u_csr.increment[0]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 2998 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 5 -verbose

The resizer's last line counts its last pass only. The database holds 14,862
hold buffers (instances named ``hold*``), and the cell count rose from 47,844
to 62,907 during the repair. With the hold buffers taken out of a copy, the
missing hold time at the fast corner was 176.5 ns over 7,492 endpoints. It
falls to 82.6 ns with no hold margin and to 71.5 ns with no derate, so the
20 ps margin and the 5% derate on a 470 ps tree make most of the need.

Global route
------------

With the platform's layer derating, global routing was stopped in its extra
iterations to remove overflow. Over the macros only M5 to M7 are free, and M6
is the only horizontal layer there. Lowering the derating on the upper layers
(``MOB_LAYER_ADJUSTMENTS`` in ``flow/route.mk``) cleared it:

.. list-table:: Global route
   :header-rows: 1

   * - Derating
     - Result
   * - platform
     - stopped in extra iteration 15 of 30
   * - M5 15%, M6 and M7 10%
     - total overflow 84, GRT-0116
   * - M5 10%, M6 and M7 0%
     - no overflow

.. code-block:: text

   M6              632369        307613           48.64%             0 /  0 /  0
   M7              641273        173717           27.09%             0 /  0 /  0
   Total          3672591       1668309           45.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1108668 um

With global-route parasitics, setup fails by far more than after the tree:
WNS −459.2 ps, TNS −264,863 ps over 1,970 endpoints. Holding ``scan_en`` at 0
removes only 89 of them. The same database with placement parasitics misses
by 18.5 ps, so the loss comes from the routes:

.. list-table:: Failing endpoints at global route, by kind
   :header-rows: 1

   * - Kind
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - from ``scan_en``
     - 89
     - −54.5
     - −1,689
   * - way SRAM inputs
     - 684
     - −459.2
     - −116,909
   * - load-protect register to register
     - 1,086
     - −319.0
     - −131,395
   * - ports
     - 96
     - −274.8
     - −12,502
   * - other
     - 15
     - −376.4
     - −2,368

Every failing register-launched endpoint has one of eight ``SDFHx1`` flops
as its worst start, ``fill_count[108]`` and ``set_low[3]`` of bank 0 among
them. Each drives one to four loads over a net routed 2 to 5.3 times its
bounding box, and bank 0's logic lies partly over bank 1, so the worst path
crosses the die twice. On the worst path, 46% of the loss against placement
parasitics is wire, 47% is drive (clock-to-output 269 ps instead of 141 ps,
and slews up to 885 ps), and 7% is clock skew. The design has 1,289 slew and
9 capacitance violations at global route and none at placement. On a copy,
``repair_design`` with the global-route parasitics took WNS to −211 ps, TNS to
−66 ns and the slew violations to 4, which is why the next pass repairs at
global route. Sizing the eight flops to ``SDFHx4`` alone moved WNS by only
19 ps, because every flop and clock gate is a don't-use cell for repair.

Detailed route
--------------

The first attempt allowed 24 iterations at eight threads. Iteration 0 took
91 minutes and left 49,830 markers, and iteration 1 then ran at about 19
minutes for each tenth of the die with the count still rising, so it was
stopped:

.. code-block:: text

   [INFO DRT-0267] cpu time = 10:50:45, elapsed time = 01:31:07, memory = 21667.97 (MB), peak = 23634.54 (MB)
   Total wire length = 966572 um.
   Total number of vias = 906653.
       Completing 100% with 49830 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 57862 violations.

The router now stops after iteration 0 (``DETAILED_ROUTE_END_ITERATION`` 0;
an end iteration of 1 still starts iteration 1, which a second attempt showed).

The third attempt, at eleven threads with the end iteration at 0, routed in
67 minutes to the same count as the first (49,830).
Its report lists at most 10,000 markers of one rule, so the split below
covers 43,871 of the 49,830:

.. code-block:: text

   [INFO DRT-0267] cpu time = 11:22:53, elapsed time = 01:07:18, memory = 21624.60 (MB), peak = 23953.28 (MB)
   [INFO FLW-1030] Detailed route left 43871 markers.

.. list-table:: Router markers after iteration 0, from its report
   :header-rows: 1

   * - Layer
     - Markers
   * - M2
     - 17,339
   * - M3
     - 11,051
   * - M4
     - 7,411
   * - M5 to M7
     - 4,628
   * - Vias V2 to V6
     - 3,305
   * - M1
     - 137

The markers are shorts (10,000, the report's cap), end-of-line keep-outs
(10,000, the cap), rechecks (8,032), metal spacing (7,368), end-of-line
spacing (5,166) and cut spacing (3,305), four fifths of them on M2 to M4.
Global route put 49% of M2 and 55% of M3 to use with only 25% and 20% of
each held back, so the lower layers are too full for the detailed router.
The next pass holds back more of M2 and M3 at global route, which moves wires
up to M4 to M7, where global route used 27% to 49%.

The fill stage then stopped on the SLVT rows, because the filler list held
only LVT fillers:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

``FILL_CELLS`` in ``flow/route.mk`` now names the SLVT fillers as well, and
the fill stage placed 263,495 fillers.

Final report and sign-off
-------------------------

The final stage read the parasitics extracted from the routed database at
each corner and wrote the GDS (``6_final.gds``), with the router's markers
still in it:

.. code-block:: text

   Corner timing: slow  setup worst    -642.5 ps  total    -597143.0 ps
   Corner timing: slow  hold  worst    -175.6 ps  total      -7534.5 ps
   Corner timing: fast  setup worst     -62.3 ps  total      -2420.5 ps
   Corner timing: fast  hold  worst    -144.1 ps  total     -25804.7 ps
   Design area 14823 um^2 60% utilization.

The flow's own drop analysis, fed over all its top straps, read 1.97% on VDD
and 1.35% on VSS at the slow corner. That is not the specification's IR
figure, which ``signoff`` takes at the bumps.

``signoff`` then judged the routed database and the GDS in two runs by group
(``--only timing,layout,logic`` and ``--only decks``, ``-D run=route -D
variant=base``). The function group passed in CI on the RTL, and its gate
simulation passed on the netlist of the global-route database, which detailed
routing does not change.

.. code-block:: text

   fail setup/func/SS: -0.64254 ns (at least 0), u_lpt.bank[0].u_bank.set_low[15]_reg/QN to u_lpt.bank[0].u_bank.way[0].u_ram.u_macro/wd_in[30]; 3541 of 24003 endpoints miss, by 618.8 ns in all
   fail hold/func/SS: -0.17555 ns (at least 0), u_sb.release_stage_pointer[13]_reg/QN to u_sb.combiner.candidate_pointer[3]_reg/SI; 131 of 23947 endpoints miss, by 6.612 ns in all
   fail hold/func/FF: -0.13198 ns (at least 0), u_sb.release_stage_valid[2]_reg/QN to u_lpt.bank[0].u_bank.ld_active[0]_reg/SI; 600 of 23947 endpoints miss, by 15.33 ns in all
   fail slew/func/SS: 1984 pins over; worst place14210/A 1.264 ns (at most 0.32), _38272_/A1 1.262 ns (at most 0.32)
   fail capacitance/func/SS: 33 pins over; worst u_lpt.bank[0].u_bank.fill_count[108]_reg/QN 83.92 fF (at most 46.08), u_fill.stage1_data[223]_reg/QN 65.27 fF (at most 46.08)
   fail shorts: 2242 shorts: VDD to VSS to _00014_ to _00015_, _04938_ to l1_wr_data[400] to net2541, l1_wr_data[321] to net23486, ...

.. list-table:: ``signoff`` on the layout of ``route-2``
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, equiv, rtl, crossings
     - pass (34 unread inputs listed under ``[[allow]]``)
   * - placement, macros, grid, parasitics, corners
     - pass
   * - power, ir
     - pass: 59.1 mW at the typical corner, of it 36.6 mW in the macros
       (the specification's estimates), drop 1.78% on VDD and 1.67% on VSS
       fed at the bumps
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup −642.5 ps at SS, −266.2 ps at TT, −67.6 ps at FF; hold
       −175.6 ps at SS and −132.0 ps at FF, the same scan-input paths in
       both modes; three output ports (``ld1_ready`` worst, −76.8 ps)
   * - electrical
     - fail: slew on 1,984 pins and capacitance on 33 at SS
   * - lvs
     - fail: 2,242 shorts from the router's markers
   * - routing
     - fail: 47,356 rule markers from the checker (end-of-line keep-out on
       M2 11,751, metal spacing 5,721, shorts on M2 5,060), no open net
   * - clocks
     - fail: port-register skew 172.1 ps at SS (limit 62.5 ps, 378 of 7,383
       port registers), clock-pin slew 274 ps at TT on 25 pins (limit 60);
       insertion 513 ps at SS, 313 ps at FF
   * - drc
     - fail: 2,035 violations of 17 rules, most on M4 (spacing 642 and 340,
       bends 449), then V4 cut spacing (216) and M5 spacing (146); a stock
       block has none

Utilization over the core is 59.6% with the tree and repair cells (62,907
placed cells, 8,232 um² of cell area), against 52.27% at the floorplan.

Every miss stands in ``signoff/pending`` with its figure. None is a fault of
the command.

Next pass
---------

The causes above point to these flow changes. Repair at global route
(``SKIP_INCREMENTAL_REPAIR`` 0) is in the flow now and took the worst setup
slack at global route from −759.6 ps to −67.3 ps (``route-4``). The others are
not tried yet: more of M2 and M3 held back at global route, scan flops and clock
gates free for sizing, a hold margin of 5 to 10 ps, a shorter tree without
the delay chain, placement regions that keep each bank's logic beside its
SRAMs, and then a detailed route that runs past iteration 0.

Not run: the ECO stage, the hand-off views, ``make signoff`` from a clean
checkout, and the function group of ``signoff`` on this database (it passed
in CI on the RTL, and gatesim passed on the global-route netlist).
