route-17
========

``make signoff SIGNOFF_RECORD=--record NUM_CORES=8 ROUTE_NUM_CORES=14`` in a
clean clone of commit 16ca786, placed beside the locked limits, from an empty
build folder. The flow is that of ``route-16`` (no resistance-aware layer
assignment, clock nets on M5 to M7, one setup pass on the global routes) with
the ECO stage's repair bounds raised from 100 to 300 pins.

Stages (end times from the stage stamps): synthesis to the tree step 13.5
min, global route 68.5 min (first route 33.8 min at 4 threads), detailed
route 3 h 31 min 51 s at 14 threads (peak 34.6 GB), with global-route trials
beside it (``runs/grt-8.rst``).

Global route
------------

First route 1,099,308 um with no overflow, the same length as ``exp8``'s in
``grt-7``. The stage's last report read -78.3 ps, and its setup pass ended at
-54.7 ps with 76 slew and no capacitance violation, no overflow (``exp8``:
-59.7 and -109.7 ps, so the stage did not repeat ``exp8`` after its first
route; the cause was not traced). The probe (``make probe-grt``) on the
stage's database, at SS on global-route parasitics:

.. code-block:: text

   probe: slow  setup worst    -54.7 ps  total    -3679.7 ps  failing endpoints 201
   probe: fast  hold  worst    -45.5 ps  total     -921.8 ps  failing endpoints 118
   probe: failing setup at slow: fakeram7_128x64/wd_in           115 endpoints, worst    -49.0 ps
   probe: failing setup at slow: u_lpt.bank*.u_bank.queue_tag*_reg/D  49 endpoints, worst    -30.5 ps
   probe: SRAM clock pins 22, offset from the mean -41.7 to 21.7 ps

The worst paths are read in ``runs/grt-8.rst``.

Detailed route
--------------

Markers after each iteration, against ``route-16`` (the same flow without
the ECO bounds, on ``exp8``'s global routes):

.. code-block:: text

   route-17  43,722 15,273 14,189 3,369 1,970 1,309 937 835 686 542 375 171 113 92 70 70 20 21 19 19 19 16
   route-16  43,196 15,460 14,141 4,043 2,181 1,551 1,075 952 786 675 506 358 191 102 94 86 81 81 81 40 37 35

Routed wire 968,147 um (M2 112,237, M3 211,935, M4 172,484, M5 175,686, M6
183,832, M7 111,972 um). The 16 markers left:

- 12 M4 spacing markers at the joints of the flush way SRAM columns (x 64.8,
  84.8, 130.3 and 150.3 um; y 43.2, 64.8 and 86.4 um), the lowest read-data
  pin of each SRAM against the SRAM below, as in ``route-11`` and
  ``route-16`` (``runs/markers-2.rst``);
- 4 in one spot of bank 0's channel at x 78.1 to 78.2 um, y 51.6 to 54.0 um: an
  M2 short between ``_00697_`` and ``ram_wdata[342]`` of bank 0, an M3 short
  between VDD and ``net9760``, and two M3 spacing markers to VSS. ``route-16``
  had a cluster at the same place.

None is on M6 or M7. The time bar of two hours at twelve threads is not met.

.. image:: route-17-layout.png
   :width: 600

The picture is the routed database (``5_route.odb``) drawn by
``flow/final_image.tcl`` without the signal wires (macros outlined, cell
groups coloured as in the README's picture, clock wires drawn).

Routed timing (the flow's own figures)
--------------------------------------

The final stage's report (``6_corners.rpt``, parasitics extracted from the
routes, the final SDC with the port budgets of the tree step):

.. code-block:: text

   slow  setup worst    -122.3 ps  total     -38986.2 ps
   slow  hold  worst     -29.3 ps  total       -246.3 ps
   fast  setup worst      49.3 ps  total          0.0 ps
   fast  hold  worst     -62.0 ps  total      -1325.8 ps

The base's ECO stage then read the final database with the constraints read
again on the routed tree:

.. code-block:: text

   ECO before: slow  setup   -117.7 ps (total   -38727.2)  hold    -29.3 ps (total     -271.9)
   ECO before: fast  setup     62.7 ps (total        0.0)  hold    -62.0 ps (total    -1342.1)

Against ``route-16``'s ECO stage: setup -163.8 to -117.7 ps at SS, but the
total from -25.1 to -38.7 ns; hold -30.7 to -29.3 ps at SS and -63.8 to
-62.0 ps at FF. With the bounds at 300 pins the stage now repaired: 84 pins
over slew and 1 over capacitance (23 buffers, 10 resized), and 228 pins
below 5 ps of hold in three rounds (314, 27 and 5 ``BUFx2``; the worst hold
slack went -62.0, -25.8, -13.8 ps, and 41 pins were left short of a full
chain by their setup slack). It added 369 instances and took the wires off
2,133 nets, which its detailed route then had to route again.

The first ECO detailed route
----------------------------

The ECO stage's detailed route went over the whole block: 17,003 markers
after iteration 0 (about 21 minutes at 14 threads). The run was stopped by
hand in its iteration 1. The final stage's IR report had printed a worst drop
of 12.4 mV (1.97%) on the flow's own power estimate, not sign-off's.

Continued to sign-off
---------------------

``make signoff SIGNOFF_RECORD=--record NUM_CORES=8 ROUTE_NUM_CORES=14`` was
then run again in the same clone and build, checked out at later commits of
the flow. The stages up to the final one were up to date by content (their
inputs had not changed since 16ca786), so the run took them as built. The
ECO stage was redone: first with the held detailed route of ``eco-7``, whose
markers (169 after one round, 473 during a second) led to the base's ECO
stage changing nothing on the routed database (commit c217772, hold and
electrical bounds 0). From that commit the ECO stage read the final database
(the same figures as above, ``ECO before``), counted 227 pins below 5 ps of
hold and 212 over the slew or capacitance limit, changed nothing, and wrote
the database again; then the views, ``signoff`` in full and the project's own
checks ran. The base revision took 34 minutes from the ECO stage.

``signoff`` (1.6d) on ``mob``:

.. code-block:: text

   SIGNOFF FAIL mob (not signed off): 23 passed; failed: lvs; open: routing, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.11769 ns, u_lpt.bank[0].u_bank.set_low[5]_reg/QN to
     u_lpt.bank[0].u_bank.way[0].u_ram.u_macro/wd_in[32]; 948 of 16413 endpoints miss, by 38.71 ns in all
   fail hold/func/SS: -0.02927 ns; 20 of 16410 endpoints miss
   fail hold/func/TT: -0.045886 ns; 24 of 16410 endpoints miss
   fail hold/func/FF: -0.062029 ns, u_sb.release_stage_valid[0]_reg/QN to u_sb.release_stage_valid[1]_reg/D;
     137 of 16410 endpoints miss, by 1.342 ns in all            (shift: the same)
   fail slew/func/SS: 200 pins over; worst place10114/A 0.7084 ns (at most 0.32)   (TT 87, FF 91)
   fail capacitance/func/SS: 1 pins over; worst _65618_/Y 46.43 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.069937 ns (at most 0.0625); 27 of 2694 port registers over
   fail slew/func/TT (clock pins): 76.274 ps (at most 60), u_sb.release_stage_valid[1]_reg/CLK; 1 of 7435 pins over
   fail rules/Metal_Spacing/M4: 12 (the SRAM joints); rules/Metal_Spacing/M3: 2 (VSS, x 78.113 um);
     rules/Short/M2: 1; rules/Short/M3: 1 (bank 0's channel, x 78.1 to 78.2 um, y 51.7 to 53.7 um)
   lvs shorts: 2 shorts: VDD to net9760, _00697_ to u_lpt.bank[0].u_bank.ram_wdata[342]; opens: 0 of 56532 nets
   drc: deck ran 258 rules, pass; ir: 1.80% (12.6 mV) VSS, 1.80% VDD, pass; power 59.18 mW at TT (36.6 mW macros)

Against ``route-11`` (the last sign-off): setup -324.4 to -117.7 ps at SS
(931 to 948 endpoints), hold at FF -56.5 to -62.0 ps (739 to 137
endpoints), slew at SS 140 to 200 pins, port-register skew 63.7 to 69.9 ps
(80 to 27 registers over), markers 13 to 16, and LVS from clean to the two
shorts of bank 0's channel. DRC passes, IR drop 1.87% to 1.80%.

The project's own checks on the final database passed: ``scan-shift`` (9
chains, 7,435 flops), ``vt-share`` (SLVT 4,724 of 54,900 cells, 8.6%),
``xcheck`` (13 of 13 control outputs known) and ``no-path`` (none of 2 pairs).
``runs/signoff.csv`` holds this run's recorded figures.

Not checked: the four markers in bank 0's channel were not traced to their
cause.

The ECO revision
----------------

The same run then built ``mob_eco`` on that final database (``make
eco-views``: the patch at the compares, its placement, the held detailed
route of ``flow/eco_route.tcl`` and the views) and ran ``signoff`` on it. The
stage's log:

.. code-block:: text

   ECO: 212 pins over the slew or capacitance limit, over the bound of 0, so they are not repaired
   ECO: 230 pins below a hold slack of 5 ps, over the bound of 0, so hold is mended only at the new flops
   ECO: full global route took 2.7 min
   ECO route: pin access of the edited database took 2.4 min
   ECO route: 55856 routed nets held as special wires in 0.8 min
   ECO route: round 1 left 306 markers naming 264 nets, 23.2 min
   ECO: detailed route changed the wires of 0 of 56273 untouched nets
   ECO fold slack after: slow  setup  -747.7 ps  hold   208.9 ps  (1024 SRAM pins, 10 fault register inputs)
   ECO after: slow  setup  -1864.5 ps (total   -54492.1)  hold   -138.3 ps (total    -1499.1)
   ECO after: fast  setup   -835.2 ps (total    -3313.6)  hold   -186.5 ps (total    -3621.1)
   ECO figures: cells added 173, removed 3, resized 0, moved 0; nets rerouted 427; markers 306;
     18 flops restitched; detailed route 23.2 min, whole stage 30.9 min

The held route converged slowly (5,076 markers after iteration 0, 289 after
iteration 16, 306 at its end) and left the layout far from sign-off.
``signoff`` on ``mob_eco``, from its log:

.. code-block:: text

   PASS  equiv, frozen (6 of 6; clock_tree: frozen.except allows 18 changes), bench (11 of 11), coverage, rtl
   FAIL  lvs: 75 shorts; gds/wires: 7 wires, vias or pins of the database are missing from the GDS (M2)
   FAIL  electrical: slew at SS on 609 pins, worst eco_byte_cell_113/C2 1.839 ns; capacitance on 18 pins,
         worst snoop_mask[2] of bank 1, 77.5 fF (at most 46.08)
   FAIL  slack: setup -1864.5 ps at SS, snoop_mask[2] of bank 1 to fault_slot[1] of bank 1 (1,034 endpoints);
         hold -186.5 ps at FF, st_mask_q[7] to snoop_mask[7] of bank 1 (156 endpoints);
         pulse width -264.2 ps at SS on the clock pin of snoop_mask[7] of bank 1 (11 pins)

Reading: the new flops' outputs (the snoop masks) each drive the byte term of
every compare of their bank, about 77 fF on one ``QN`` with no buffer, and
their clock leaves were routed again by the held route; the setup, slew and
pulse-width misses sit on those nets and pins. The patch has no buffering of
the mask nets, and the held route gives its 427 nets only what the base's
wires leave, so the layout has shorts. Not traced: which wires the GDS lost
and why, and the clock leaves' routed arrival.

The project's own checks on the ECO revision's final database passed:
``scan-shift`` (9 chains, 7,453 flops: the 18 new flops restitched into their
chains), ``vt-share`` (SLVT 4,733 of 55,070 cells, 8.6%), ``xcheck`` and
``no-path``. ``make signoff`` took 109 minutes from the ECO stage to this end.
