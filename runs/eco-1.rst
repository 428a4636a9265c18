eco-1
=====

First run of the ECO revision's layout stage on the routed database of
``route-10`` (``base_eco/6_final.odb``), at 4 threads, with the stage's steps
run one by one from the recipe of ``make eco-layout``: ``make eco-synth``,
``scripts/eco_cones.py`` and ``flow/mob_eco.tcl``. It stopped during the
incremental global route, so there is no routed ECO database, GDS or
after-slack yet.

Synthesis of the patched RTL gives 42,504 cells against the base's 42,159,
with 18 new flops (the 16 bits of both banks' ``snoop_mask``, the captured
``request_wdata[0]`` and ``byte_check_en``).

.. code-block:: text

   eco_cones: 18 new registers; of 10933 register, macro, clock gate and output pins 7157 have the same
     structure, 0 simulate otherwise and 3776 go to the proofs
   eco_cones: proofs of 3776 points in 13 runs: 3767 proved equal, 9 not proved (158 s)
   eco_cones: copy 9: 987 cells, 659 cuts at base nets, 0 of them not yet proved
   eco_cones: 18 registers and 987 cells added, 691 removed, 9 pins reconnected, 659 cuts at proved base nets
   ECO fold slack before: slow  setup   403.4 ps  hold   207.8 ps  (1024 SRAM pins, 10 fault register inputs)
   ECO fold slack before: fast  setup   651.1 ps  hold   189.8 ps  (1024 SRAM pins, 10 fault register inputs)
   ECO: 190 pins over the slew or capacitance limit, over the bound of 100, so they are not repaired
   ECO: 124 pins below a hold slack of 5 ps, over the bound of 100, so hold is not mended

Only 9 register inputs change function (the alias fault and fault slot of
each bank, and ``response_rdata[0]``), besides the 18 new flops. Their cones
are large, because synthesis restructured the whole fold tree behind the
compares once the byte term was no longer constant. The cone copy cuts only
at base nets that a proof (ABC ``&cec`` on a miter) shows equal to an ECO net,
and few of the base's internal fold nets have an equal in the new netlist.
So the patch adds 1,005 cells and removes 692, far over the goal of 300 cells
added or moved.

On the patched database before routing, ``signoff`` passed ``equiv`` (6 of 6
items, against the patched synthesis, ``scan_en`` at 0) and ``frozen``
(6 of 6 items: ports, pins, pin order, outline and the clock tree with the
18 added flops excepted). The goals and the timing checks were not run, and
the goal would fail at 1,005 cells.

The incremental global route of the 1,912 touched nets ran on one thread for
over 15 minutes and was stopped, as in ``route-6``, where that of some 3,900
nets did not end in 70 minutes. Detailed routing, fill, the GDS and the
after-slack were therefore not reached, and ``make eco-layout`` and
``make eco-views`` have not run from end to end.

Not done and known weak:

* The patch must shrink by a factor of three or more. The cone copy has no
  matching of complemented nets, and a patch built at the compares (each hit
  ANDed with the byte term, with the fold tree left as it is) would need a
  search for the base's hit nets that the script does not have.
* The 16 ``snoop_mask`` flops were placed 109 to 208 um from the flop that
  they follow in the scan chain, since they are placed at the centre of what
  they connect to and join the chain of the nearest flop of their clock gate.
* An internal cut is proved against the base's synthesized net and found in
  the base layout by name. ``equiv`` on the result covers that step.
