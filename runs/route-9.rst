route-9
=======

``make signoff SIGNOFF_RECORD=--record NUM_CORES=8 ROUTE_NUM_CORES=10``
from a clean clone of commit 145e557, placed beside the locked limits, so
that ``lock`` compared them. It is the first full run with the flow of commit
2542dd2 (clock gates cloned by the span of their registers, scan chains
stitched gate by gate, slew and capacitance repaired to 20% under the limits,
``scan_en`` held at 0 by case analysis in functional sign-off, and at 1 in
shift). The run took 83 minutes
and ended with ``signoff`` FAIL, only because the ``clocks`` check now
passes while its pending row still stood. The row was removed afterwards and
the other rows were given this run's figures.

Global route: no overflow after 19 extra iterations, 53,491 nets, setup
repair ended at −52.0 ps (37 endpoints). Detailed routing stopped after
iteration 0 with 39,859 markers in 19 minutes at 10 threads (peak 22.5 GB).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row mob:clocks: remove the row
   OPEN  slack        28 of 36 items passed
           fail setup/func/SS: -0.30265 ns, u_lpt.bank[0].u_bank.fill_count[420]_reg/QN to
                u_lpt.bank[0].u_bank.way[5].u_ram.u_macro/wd_in[32]; 1048 of 16413 endpoints miss
           fail hold/func/FF: -0.038372 ns, fill_in_ctrl[10] to u_fill.stage1_ctrl[10]_reg/D;
                594 of 16410 endpoints miss
   SIGNOFF FAIL mob (not signed off): 22 passed; failed: clocks; open: routing, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-7``
     - ``route-9``
   * - setup at SS, func
     - −146.3 ps
     - −302.6 ps
   * - setup at TT, FF
     - +28.7, +84.8 ps
     - −40.3, +114.0 ps
   * - hold at SS, FF
     - −141.0, −141.5 ps
     - −32.8, −38.4 ps
   * - hold endpoints at FF, func
     - 802
     - 594
   * - ``scan_en`` max delay
     - −12.1 ps
     - not timed (a constant in both modes)
   * - port-register skew at SS
     - 136.8 ps
     - 53.8 ps
   * - clock-pin slew at TT
     - 338 ps
     - 26 ps
   * - clock insertion at SS
     - 436 ps
     - 398 ps
   * - slew and capacitance pins over at SS
     - 800 and 2
     - 192 and 1
   * - router markers after iteration 0, read by ``signoff``
     - 42,250, 31,316
     - 39,859, 29,325
   * - DRC violations, LVS shorts
     - 1,581, 1,710
     - 1,465, 1,714
   * - IR drop
     - 1.68% and 1.70%
     - 1.78%
   * - power at TT (macros, estimates)
     - 58.2 mW (36.6)
     - 58.7 mW (36.6)

Clock and hold improved as at global route in ``grt-2``. Setup got worse.
The worst path runs from ``fill_count[420]`` of bank 0 to a way SRAM's write
data, and two buffers on it take 333 ps (``BUFx2``, 15 fF) and 321 ps
(``BUFx6f``, 30 fF). Delays of that size at those loads come from wire
resistance, so these nets are detoured or shorted in the unfinished routing.
Global route read −52.0 ps on the same design. The setup figure is not
trusted until detailed routing runs to its end. The root of the register tree
still carries five ``delaybuf`` ``BUFx12`` cells (about 120 ps at SS) ahead of
the first branch. They were not looked into in this run.

The own checks passed on the final database: ``scan-shift`` (9 chains, 7,435
flops), ``vt-share`` (8.40% SLVT), ``xcheck`` and ``no-path``.

Not checked: the GDS was not looked at, and the ECO stage's log was not read.
