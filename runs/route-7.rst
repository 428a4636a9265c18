route-7: make signoff from a clean checkout, to its end
=======================================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 5a10938 with an empty build folder, at eight threads up to placement
and twelve after it (the Makefile's defaults). It is the first run of the
target that reached its end: synthesis, floorplan, placement, clock tree,
global and detailed routing, GDS, the ECO stage, the hand-off views, then
``signoff`` in full, both modes at every corner, and the project's own checks
on the final database. It took 171 minutes and ended with status 0:

.. code-block:: text

   SIGNOFF OPEN mob (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: make signoff took 171 minutes, status 0

Every failing item of ``signoff`` is a row of ``signoff/pending``, so the
verdict is OPEN, not FAIL; ``runs/signoff.csv`` is this run's. The ``lock``
check reads N/A because the clone had no locked limits beside it. Figures are
at the slow corner unless a line says otherwise. Paths through the SRAM
macros rest on their typical-only views, so those timing figures and the
power and IR figures are estimates.

Changes from route-5
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Setup repair at global route stops after 500 iterations
     - ``route-6``: the last 700 iterations of ``route-5`` left the worst
       slack unchanged
   * - Hold mending at global route written but off
       (``MOB_GRT_HOLD_ROUNDS = 0``)
     - ``route-6`` and ``grt-1``: routing its 2,880 buffers did not end
   * - The ECO stage mends hold only with at most 100 failing pins, repairs
       slew and capacitance only with at most 100 pins, and skips detailed
       routing when it changed nothing
     - ``route-5`` and the ECO trial of ``route-6``: any change on the routed
       database costs a full pass of the detailed router
   * - ``make signoff`` runs the four-state check on the final netlist
     - it ran on the placed netlist

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis and constraint checks
     - 4 min
   * - floorplan
     - 2 min
   * - global placement and scan stitching
     - 9 min
   * - resizing and detailed placement
     - 2 min
   * - clock tree and repair
     - 16 min
   * - global route and repair
     - 45 min
   * - detailed route, iteration 0
     - 45 min
   * - fill, final report, GDS
     - 7 min
   * - ECO stage, its final report and GDS
     - 9 min
   * - hand-off views, one OpenROAD run for each corner
     - 5 min
   * - ``signoff`` in full (``-j 8``)
     - 23 min
   * - scan shift, SLVT share, four-state and no-path checks
     - 5 min

Synthesis to the clock tree repeats ``route-5``: the same 72 upsized clock
gates, 62 delay buffers, 250 balancing buffers, mean register clock arrival
409.0 ps at slow and 244.5 ps at fast, and 5,826 hold buffers for 3,064
endpoints.

Global route and its repair
---------------------------

Global routing ends with no overflow, with the same layer use as ``route-5``
(M2 51.5%, M3 55.6%, M4 50.8% of their derated capacity), and
``repair_design`` again buffers 477 nets (764 buffers). Setup repair stopped
at its 500-iteration cap after 483 s:

.. code-block:: text

       final |      34 |     465 |       39 |      6 |    24 |    +0.0% |  -60.386 |  -132065.7 |    -7020.9 |    390 | u_lpt.bank\[0\].u_bank.way\[5\].u_ram.u_macro/wd_in[30]
   Took 483 seconds: repair_timing -setup_margin 0 -hold_margin 8 -repair_tns 5 -setup -max_iterations 500 -verbose

``route-6`` and ``grt-1`` ended the same call at −54.953 ps from the same
clock tree after 890 s and 799 s; why this run's repair took other moves was
not looked into. The stage's report gives setup −59.7 ps (TNS −6,130 ps) and
hold −162.3 ps (792 endpoints) on 60,273 instances.

Detailed route, final and ECO
-----------------------------

Iteration 0 took 44 min at twelve threads and left 42,250 markers (41,504 in
``route-5``), again mostly end-of-line keep-out and recheck markers on M2 to
M4. The final report reads:

.. code-block:: text

   slow  setup worst    -146.3 ps  total     -45436.6 ps
   slow  hold  worst    -141.0 ps  total     -10740.9 ps
   fast  setup worst     102.3 ps  total          0.0 ps
   fast  hold  worst    -141.5 ps  total     -25391.4 ps

The ECO stage read the routed database and left it as it was, since both
kinds of miss were over their bounds:

.. code-block:: text

   ECO: 817 pins over the slew or capacitance limit, over the bound of 100, so they are not repaired on the routed database
   ECO: 833 pins below a hold slack of 5 ps, over the bound of 100, so hold is not mended on the routed database
   ECO: 0 instances added, 0 nets rerouted
   ECO: no instance changed, so detailed routing is skipped

The view runs read setup −146.2 ps and hold −140.9 ps at slow, and
+91.2 ps and −141.5 ps at fast, from the constraints without
``set_driving_cell``, and wrote the GDS copy, LEF, netlist, SDC, and SPEF and
Liberty for each corner.

.. image:: route-7.png
   :width: 600

``route-7.png`` is drawn from the final database by ``make layout-image``
(``flow/final_image.tcl``). M7 (pink, vertical) and M6 (blue, horizontal)
cover most of the die, and the cells and lower layers show at the edges.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-5`` (final stage, by hand)
     - ``route-7`` (``make signoff``)
   * - slack, setup at SS in func
     - −118.7 ps, 1,480 endpoints
     - −146.3 ps, 1,343 of 24,003 endpoints (54.1 ns in all)
   * - slack, setup at TT and FF
     - +17.8 and +74.4 ps
     - +28.7 and +84.8 ps
   * - slack, hold at SS, TT and FF (func)
     - −136.3 and −138.3 ps (SS, FF)
     - −141.0, −140.9 and −141.5 ps (358, 681 and 802 endpoints)
   * - clocks, port-register skew at SS, TT and FF
     - 133.5 ps at SS, 129 registers
     - 136.8, 130.9 and 128.4 ps (113, 113 and 99 registers)
   * - clocks, clock-pin slew at TT
     - 334 ps, 14 pins
     - 338.2 ps, 17 pins
   * - clocks, insertion at SS
     - 436 ps
     - 436 ps
   * - electrical, slew and capacitance at SS
     - 827 and 1 pins
     - 800 and 2 pins (worst slew 0.979 ns)
   * - routing, markers
     - 30,904 and 5,720 shorts, no open
     - 31,316, 6,773 of them shorts (6,605 metal, 168 cut), no open
   * - drc
     - 1,560 of 16 rules
     - 1,581 of 16 rules (M4.S.2 444, M4.AUX.3 381, M4.S.1 288, V4 146,
       M5.S.2 114)
   * - lvs, shorts
     - 1,682
     - 1,710, no open
   * - power at TT, macros
     - 58.2 mW, 36.6 mW
     - 58.2 mW, 36.6 mW
   * - ir, VDD and VSS
     - 1.69% and 1.71%
     - 1.68% and 1.70%
   * - utilization over the core
     - 58.2%
     - 58.2%

The worst setup path runs from ``set_low[21]`` of bank 0 through three
buffers on nets of 33 to 67 fF (an ``OA22x2`` behind them takes 287 ps at a
249 ps input slew) and two wire buffers to ``fill_count[216]`` of bank 0,
and the next four start at the same register. The ``path delay`` group, the
``set_max_delay`` on ``scan_en`` to the ``pclk`` registers, misses by
12.1 ps at most on five registers. The five worst hold misses of ``clk``
(func, FF) all capture at the combiner's ``candidate_pointer`` registers:
four at scan inputs, worst again ``release_stage_pointer[13]`` to
``candidate_pointer[3]/SI`` (−141.5 ps), and one at a data input,
``offer_pointer[2]`` to ``candidate_pointer[2]/D`` (−106.0 ps). The same
registers are again the worst for port skew and clock slew.

These checks pass: placement, size, structure, design, equiv, crossings,
grid, parasitics, corners, coverage (100% of lines, 99.5% of branches), rtl,
macros, power, gatesim (final netlist), bench (3.000 operations a cycle,
forwarding 4 cycles, alias fault 4 cycles), ir, exceptions, constrained,
sdc, mutants (100% of all and of the control mutants) and goals.

The project's own checks, run by ``make signoff`` on the ECO stage's final
database:

.. code-block:: text

   scan-shift: PASS 9 chains, 7435 flops
   vt-share: pass, SLVT is 4584 of 56474 cells (8.117%), within 25% (14118 cells)
   xcheck: PASS no control output was X or Z
   no-path: pass, none of 2 pairs has a path

Where the hold misses are
-------------------------

A diagnostic OpenROAD script read the ECO stage's final database with its
extracted parasitics and sorted the endpoints that fail hold by
their pin, by what launches the path and by the register group that captures
it. At the fast corner, 820 endpoints fail:

.. code-block:: text

   HOLD fast: 820 failing endpoints
   HOLD fast   512  D from port at u_fill.stage1_data
   HOLD fast   64  D from port at u_fill.stage1_ecc
   HOLD fast   63  SI from reg at u_lpt.bank
   HOLD fast   32  D from reg at u_lpt.bank
   HOLD fast   23  D from port at u_fill.stage1_ctrl
   HOLD fast   17  SI from reg at fill_out_data
   HOLD fast   14  SI from reg at u_fill.stage1_data
   HOLD fast   14  SE from port at u_fill.stage1_data

So every one of the 599 registers of the first fill-bus stage fails hold from
its fill-bus port (512 + 64 + 23), and they are 73% of the misses. Their
minimum input delay is 0 ps from the tree's mean arrival, so each fails by
as much as its register is clocked after the mean, less its path. At slow,
631 endpoints fail, 513 of them the same stage from its ports.

Clock arrival on the global routes
----------------------------------

A trial on the clock-tree database of ``route-5`` (the same tree as this
run's) routed it globally with the stage's layer settings and no repair, at
three threads, and compared each register's clock arrival with global-route
parasitics against placement parasitics: with clock wires estimated on M5,
as the clock-tree stage and its hold repair estimate them, and with the
platform's clock wire estimate. Means are over the registers of each group:

.. list-table::
   :header-rows: 1

   * - Registers
     - Later on the routes than the M5 estimate, slow / fast
     - Later than the platform's estimate, slow / fast
   * - all 7,383 of ``clk``
     - 29.8 / 19.7 ps (−3.4 to 175.3 at slow)
     - 2.1 / −17.0 ps (−55.4 to 145.3 at slow)
   * - first fill-bus stage, 599
     - 68.6 / 50.1 ps (66.0 to 103.2 at slow)
     - 52.1 / 23.8 ps
   * - write combiner, 748
     - 40.1 / 28.6 ps
     - 6.5 / −13.2 ps
   * - both banks, 2,181
     - 37.0 / 26.3 ps
     - 14.1 / −6.0 ps

So the first fill-bus stage is clocked about 39 ps (slow) and 30 ps (fast)
later against the mean on the routes than the clock-tree stage saw. The shift
is almost the same for all 599 registers, and one path shows where it is
(``fill_in_data[191]`` to ``stage1_data[191]``, fast corner, on the trial's
global routes). The net from the leaf buffer ``clkbuf_leaf_60`` (x = 64.1,
y = 13.8 um) to the fill gate's balancing delay cell beside the gate
(x = 106.7, y = 8.1 um) lies in the south strip below the SRAM columns, where
the fill bus enters and the detailed router's markers gather. Its estimate
is 11.8 fF and 20.2 ps to the delay cell's output; on the global routes it
carries 33.7 fF, the same step takes 65.1 ps, and the path's hold slack goes
from +16.6 ps to −32.9 ps. The net's route guides (read from the trial's
database) show why: from the leaf buffer the route climbs to M5 and runs
north over the SRAM columns to y = 77 um on M5 to M7, then back south on M5
to the gate at y = 8 um, about 180 um of wire for a half-perimeter of 57 um.
The 8 ps hold margin of the clock-tree repair cannot cover such a shift.
The platform's estimate is closer on the mean but leaves the fill stage
50 ps late against it, so a change of estimate alone would not remove these
misses. With placement parasitics and the
platform's estimate the same tree fails hold on 1,146 endpoints by 39.3 ps at
most at fast; on the global routes 922 fail, by 145.8 ps at most, and the
combiner's ``candidate_pointer[5]`` is the latest register, 145.3 ps after
its estimate. Another trial with ``set_routing_layers -clock M4-M7`` gave the
same global route to the micrometre; whether the setting reached the router
was not checked, and the trial is not counted as a result.

Next pass
---------

* Keep the combiner's registers together, or give its gate a clone for each
  of its three groups: its leaf nets set the worst hold, port skew and clock
  slew.
* Keep the first fill-bus stage's clock path short on the routes, for
  example by routing the clock nets before the signals or by placing the
  tree's buffer beside the gate, since the global router sent it on a detour
  over the SRAM columns: the tree's net from ``clkbuf_leaf_60`` to
  the fill gate's delay cell carries nearly three times its estimated
  capacitance on the routes and makes all 599 of the stage's input-port hold
  misses.
* Stitch the scan chains within each clock branch first, so that fewer links
  run between branches that drift apart on the routes (140 scan-input
  misses at FF).
* Bank 0's worst setup paths start at one ``set_low`` register whose fan-out
  crosses the bank through a chain of small buffers; keep bank 0's logic
  beside its SRAMs with a placement region.

Unchecked
---------

* The ECO stage changed nothing, so the "last violations fixed by ECO" step
  has not been exercised on this database; its hold and slew paths ran only
  in the earlier trials.
* The hold sort, the clock-arrival comparison, the path and the route
  guides on the global routes above come from diagnostic OpenROAD scripts that are not kept in the
  repository; they measured, and are not checks.
* The run's own clone had no locked limits beside it, so ``signoff`` compared
  none (N/A); the limits in ``signoff/`` are the copy it read.
