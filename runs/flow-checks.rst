flow-checks
===========

The flow stops on an unconstrained endpoint, a constraint that names nothing,
an illegal macro placement or an unconnected supply pin, and
``make check-floorplan`` holds the placed design to the floorplan and scan
targets. Each of these checks was run once on a bad input, on the databases of
``place-2`` and ``place-8`` and the netlist of ``synth-32``. The bad inputs were
run-time copies, not files of the repository, except the damaged floorplan of
``tests/cases/floorplan_bad``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/sdc_check.tcl``, unconstrained endpoints and inputs without a delay
     - ``func.sdc`` without the two ``rst_n`` input delays
     - ``FLW-0930``, 1 unconstrained endpoint, 1 input without a delay
   * - same, outputs without a delay
     - ``func.sdc`` without the ``fwd*`` output delays
     - ``FLW-0930``, 148 unconstrained endpoints
   * - stage log scan in ``mk/flow.mk``, a name that matches nothing
     - ``func.sdc`` with an input delay on ``ld2_valid``
     - ``STA-0366 port 'ld2_valid' not found``, stage fails
   * - ``mob_check_macros``
     - way 0 of bank 0 moved onto way 1
     - ``FLW-0931``, 3 macros placed illegally
   * - ``mob_check_supplies``
     - ``VDD`` of one flop disconnected
     - ``FLW-0932``, 1 supply pin not connected
   * - ``make check-floorplan-bad``
     - ``tests/cases/floorplan_bad``
     - 11 named checks fail, as listed in ``expected_failures.txt``

.. code-block:: text

   [ERROR FLW-0930] Constraints of mode func_no_reset_delay leave 2 kinds of timing check open.
   [WARNING STA-0366] port 'ld2_valid' not found.
   [ERROR FLW-0931] 3 macros are placed illegally.
   [ERROR FLW-0932] 1 supply pins are not connected.
   check-floorplan-bad: 'test enables on scan_en' failed, as it must

The bad floorplan now also leaves one clock gate's test enable open and moves a
load pin to the east edge and the clock pin to a corner. ``make
check-floorplan-bad`` passes only when each check listed for it fails, so a
check that stops failing is seen.

In mode ``shift`` the constraint check only reports. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, so the registers
behind the 244 gates read as unconstrained there (1,152 endpoints on the
synthesized netlist, before the flow joins the inferred gates to ``scan_en``).
Sign-off times those registers.
