route-10
========

``make signoff SIGNOFF_RECORD=--record NUM_CORES=8 ROUTE_NUM_CORES=10``
from a clean clone of commit d8be014, placed beside the locked limits. The
flow is that of ``route-9``, so the run checks how far a rebuild repeats it and
gives the routed database on which the ECO stage is built. It took 101
minutes, slower than ``route-9`` because a detailed-routing trial (``drt-1``)
ran beside it on the same machine from its global routes.

.. code-block:: text

   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.18418 ns, u_lpt.bank[0].u_bank.set_low[21]_reg/QN to
                u_lpt.bank[0].u_bank.way[4].u_ram.u_macro/wd_in[1]; 447 of 16413 endpoints miss
           fail hold/func/FF: -0.022812 ns, ld0_addr[8] to ld_addr_q[8]_reg/D; 440 of 16410 endpoints miss
   SIGNOFF OPEN mob (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical

Every miss is on the pending list, so the verdict is OPEN. The project's own
checks passed on the final database: ``scan-shift`` (9 chains, 7,435 flops),
``vt-share`` (SLVT 8.71% of 53,707 cells), ``xcheck`` and ``no-path``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-9``
     - ``route-10``
   * - placed cells
     - 53,725
     - 53,707
   * - setup at global route (repair's last figure)
     - −52.0 ps
     - −21.9 ps (53 endpoints)
   * - setup at SS, func
     - −302.6 ps (1,048 endpoints)
     - −184.2 ps (447 endpoints)
   * - setup at TT, FF
     - −40.3, +114.0 ps
     - +56.9, +132.3 ps
   * - hold at SS, FF
     - −32.8, −38.4 ps
     - −11.5, −22.8 ps
   * - hold endpoints at FF, func
     - 594
     - 440
   * - port-register skew at SS, clock insertion at SS
     - 53.8, 398 ps
     - 61.3, 398 ps
   * - slew pins over at SS
     - 192
     - 163
   * - router markers after iteration 0, read by ``signoff``
     - 39,859, 29,325
     - 40,158, 29,692
   * - DRC violations, LVS shorts
     - 1,465, 1,714
     - 1,322, 1,658
   * - IR drop, power at TT (macros, estimates)
     - 1.78%, 58.7 mW
     - 1.79%, 58.6 mW

The rebuild does not repeat ``route-9`` cell for cell: placement ends with 18
fewer cells, and from there on the repairs and the routes differ. Slack after
iteration 0 of detailed routing swings by more than 100 ps between two such
builds (−302.6 and −184.2 ps), while global route read −52.0 and −21.9 ps.
The routed setup figure therefore follows the unfinished routing rather than
the design, as ``route-9`` concluded. The worst path now starts at
``set_low[21]`` of bank 0 and ends at the way 4 SRAM's write data. One
``BUFx3`` on it takes 246 ps at 20 fF, which is again wire resistance.

The five ``delaybuf`` cells at the root that ``route-9`` left unexplained lie
on the SRAM branch of the tree (``clk_root`` to ``clkbuf_regs_0`` and on to
the ``sram_clkbuf`` cells), as the setup report's capture path shows. They
delay the macro clock pins to the arrival of the register tree, so they are
part of the balance between the two and stay.

The ECO stage left the database as it was. 190 pins over the slew or
capacitance limit and 119 below a hold slack of 5 ps both exceed its bound of
100, so nothing was repaired on the routed database.

Not checked: the GDS was not looked at. The layout picture
``route-10-layout.png`` is drawn from the final database by
``flow/final_image.tcl``.
