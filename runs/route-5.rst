route-5: second full pass, make signoff from a clean checkout
==============================================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit f3d04b0 with an empty build folder, at eight threads up to placement
and twelve after it. Two later commits were pulled into the clone before their
stages started: 6f887e9 (the view writer's corner variable) and 401a5b8 (the
ECO stage's settings). Synthesis, floorplan and placement are the same as in
``place-10``, and the global placer reports the same figures to the last
digit. Figures are at the slow corner unless a line says otherwise.

The run reached the GDS of the final stage after 3 h 29 min. The ECO stage
that follows it was stopped after more than 70 minutes in its incremental
global route, so the hand-off views and the sign-off step of ``make signoff``
did not run. ``signoff`` was then run in full, both modes at every corner, on the
final stage's database and GDS (``-D variant=base``, ``--record``), which
gives ``runs/signoff.csv``. The project's own checks ran on the same database.

Changes from route-2
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason in route-2
   * - Hold margin 8 ps after placement instead of 20 ps
     - the margin made about half of the hold need (14,862 hold buffers)
   * - Clock gates with more than 32 registers, or registers spread over more
       than 40 um, upsized from ``ICGx1`` to ``ICGx4`` before the tree
     - an ``ICGx1`` drove 52 registers over a 226 um net, 150 ps late
   * - Repair may size the scan flops after placement (``SDFH*`` free)
     - eight ``SDFHx1`` flops started every failing register path
   * - Global-route derating 40% on M2, 30% on M3, 25% on M4
     - four fifths of the router's markers were on M2 to M4
   * - Repair at global route, setup only
     - hold repair at global route ran over two hours without finishing
       (``route-4``)
   * - ECO stage: hold mending and ``repair_design``, no setup repair
     - fits the stage into the time of a rebuild

Clock tree and its repair
-------------------------

Upsizing 72 of the 244 clock gates made the gated branches faster, so the
tree builder put in 62 delay buffers instead of 131, and the whole tree is
about 65 ps shorter:

.. code-block:: text

   [INFO FLW-1005] Upsized 72 clock gates to ICGx4.
   [INFO CTS-0036]  inserted 62 delay buffers
   [INFO FLW-1042] Delayed 187 of 243 clock gates by 250 buffers. Gated branches now 390.6 to 416.8 ps, median 404.1 ps.
   [INFO FLW-1013] Mean register clock arrival at slow: 409.0 ps
   [INFO FLW-1013] Mean register clock arrival at fast: 244.5 ps
   [INFO RSZ-0046] Found 3064 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5826 hold buffers.
   Took 781 seconds: repair_timing -setup_margin 0 -hold_margin 8 -repair_tns 5 -verbose

With placement parasitics after the repair, the worst setup slack is
+3.76 ps and the worst hold slack +5.19 ps. The stage took 21 min against
85 min in ``route-2``.

Global route and its repair
---------------------------

Global routing ends with no overflow on any layer (M2 51.5%, M3 55.6% and M4
50.8% of their derated capacity). ``repair_design`` then buffers 477 nets
that break the slew limit on the routes (764 buffers), and setup repair runs
for 41 min:

.. code-block:: text

   [INFO RSZ-0038] Inserted 764 buffers in 477 nets.
       final |       6 |     398 |       17 |      6 |     8 |    +0.0% |  -54.953 |  -131419.5 |    -3060.2 |    217 | u_lpt.bank\[0\].u_bank.read_high\[15\]_reg/D
   Took 2486 seconds: repair_timing -setup_margin 0 -hold_margin 8 -repair_tns 5 -setup -verbose

Its last 700 iterations left the worst slack at −127.4 ps until the final
pass. After the incremental route, the stage reports setup −66.1 ps (TNS
−8,515 ps) and hold −162.2 ps with 797 endpoints failing, on 60,279
instances (58.2% of the core).

Detailed route and final report
-------------------------------

Iteration 0 of the detailed router took 64 min at twelve threads and left
41,504 markers (49,830 in ``route-2``). Most are still on M2 to M4 (M2 14,629,
M3 7,833, M4 6,381 of the 36,226 that the report lists), and they gather in
the south strip where the fill bus enters (up to 1,881 in one 20 x 16 um
tile, at x = 80 to 100 um), along the west column of store-buffer entries
and at the north-east corner.

.. code-block:: text

   slow  setup worst     -96.5 ps  total     -36607.1 ps
   slow  hold  worst    -136.3 ps  total     -11903.6 ps
   fast  setup worst      93.3 ps  total          0.0 ps
   fast  hold  worst    -138.3 ps  total     -26550.7 ps

The final report counts 827 pins over the slew limit and one over the
capacitance limit.

.. image:: route-5.png
   :width: 600

``route-5.png`` is drawn from ``6_final.odb`` by ``make layout-image``
(``flow/final_image.tcl``). M7 (pink, vertical) and M6 (blue, horizontal)
cover most of the die, and the cells and lower layers show at the edges.

ECO stage
---------

The stage read the routed database with its extracted parasitics and mended
hold in three rounds:

.. code-block:: text

   ECO before: slow  setup    -96.5 ps (total   -36607.1)  hold   -136.3 ps (total   -11903.6)
   ECO before: fast  setup     93.3 ps (total        0.0)  hold   -138.3 ps (total   -26550.7)
   [INFO FLW-1050] Hold mending: 813 pins below a hold slack of 5 ps.
   [INFO FLW-1052] Hold mending: inserted 3912 buffers; 1 pins had too little setup slack for a full chain.
   ECO: 4242 instances added, 3891 nets rerouted

Its incremental global route (``global_route -end_incremental``) then ran in
the global router's maze stage for more than 70 minutes, and the run was
stopped there. A trial of the same script on a copy of ``route-2`` (4,756 added
instances) stayed in the same call for over 100 minutes. Leaving hold to the
ECO stage was therefore a mistake: about 800 failing endpoints at global route
became 4,000 buffers on a routed database. Hold is better mended at global
route, where the buffers are routed with the rest.

Sign-off
--------

``signoff run signoff/mob.toml -j 4 -D place=base -D run=base -D variant=base
--record`` took 64 min. Its verdict was FAIL only because the pending list
still held the row for the missing ``runs/signoff.csv``, which the run wrote.
That row is gone, so every remaining failure is a pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-2`` (by groups)
     - ``route-5``
   * - slack, setup at SS in func
     - −642.5 ps, 3,541 endpoints
     - −118.7 ps, 1,480 endpoints (TNS −48.7 ns)
   * - slack, setup at TT and FF
     - −266.2 and −67.6 ps
     - +17.8 and +74.4 ps
   * - slack, hold at SS and FF
     - −175.6 and −132.0 ps
     - −136.3 and −138.3 ps (786 endpoints at FF)
   * - clocks, port-register skew at SS
     - 172.1 ps, 378 registers
     - 133.5 ps, 129 registers
   * - clocks, insertion at SS
     - 513 ps
     - 436 ps
   * - electrical, slew and capacitance at SS
     - 1,984 and 33 pins
     - 827 and 1 pins
   * - routing, markers
     - 47,356
     - 30,904 and 5,720 shorts, no open
   * - drc
     - 2,035 of 17 rules
     - 1,560 of 16 rules
   * - lvs, shorts
     - 2,242
     - 1,682
   * - power at TT, macros
     - 59.1 mW, 36.6 mW
     - 58.2 mW, 36.6 mW
   * - ir, VDD and VSS
     - 1.78% and 1.67%
     - 1.69% and 1.71%
   * - utilization over the core
     - 59.6%
     - 58.2%

The worst setup path starts at ``ld1_addr[3]`` and ends at
``read_high[15]`` of bank 0, and ``ld1_ready`` misses its output budget by
14.5 ps. Every hold miss is a scan input, worst
``release_stage_pointer[13]`` to ``candidate_pointer[3]/SI``. The combiner's
``candidate_pointer`` registers are also the worst for port skew and clock
slew: their gate's leaf net still spans about 80 um, and upsizing the gate did
not shorten it. Paths through the SRAMs rest on their typical-only views, so
those figures and the power and IR figures are estimates.

These checks pass: size, placement, structure, design, equiv, grid,
coverage (100% of lines, 99.5% of branches), parasitics, corners, crossings,
bench, rtl, power, ir, exceptions, constrained, sdc, macros, gatesim (on the
final netlist), mutants (30 of 30 and 20 of 20) and goals.

The project's own checks on the same database (``CHECKS_WORK=build/checks_pre``):

.. code-block:: text

   scan-shift: PASS 9 chains, 7435 flops
   vt-share: pass, SLVT is 4519 of 56480 cells (8.001%), within 25% (14120 cells)
   xcheck: PASS no control output was X or Z
   no-path: pass, none of 2 pairs has a path

Next pass
---------

* Mend hold at global route, with the routes' parasitics, so that the hold
  buffers are routed with the rest. The ECO stage then only has to handle
  tens of cells.
* Split the clock gate of the combiner's ``candidate_pointer`` registers, or
  keep its registers together, since its leaf net spans 80 um and sets the
  worst port skew, clock slew and hold miss.
* Keep bank 0's logic beside its SRAMs with a placement region, as the fill
  strips have one. The worst setup paths still run from bank 0 across bank 1
  and back.
* Spread the south and north fill-pin bands. A trial with a 0.2 um pin pitch
  in place of 0.13 um (four threads, so its placement also differs for that
  reason) was still removing global-route overflow after almost three hours
  and was stopped, so that change needs the strips rearranged as well.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 5 min
   * - floorplan
     - 3 min
   * - global placement
     - 8 min
   * - detailed placement
     - 2 min
   * - clock tree and repair
     - 21 min
   * - global route and repair
     - 1 h 32 min
   * - detailed route, iteration 0
     - 1 h 5 min
   * - fill, final report, GDS
     - 11 min
   * - ECO
     - stopped after more than an hour

Unchecked
---------

* ``make views`` did not run, since it follows the ECO stage. The view script
  was run by hand for each corner in a session of its own on this run's final
  database (not the ECO's), and wrote the GDS copy, LEF, netlist, SDC, and
  SPEF and Liberty for each corner. Its sessions read setup −109.1 ps and
  hold −136.2 ps at slow, and +80.8 ps and −138.3 ps at fast, from the
  constraints without ``set_driving_cell``.
* Setup repair on the routed database was left out, so no figure exists for
  it.
