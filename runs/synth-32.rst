synth-32
========

A trial synthesis at ``SB_ENTRIES`` = 32 gives the cost of one store-buffer
entry, from which the RTL default is chosen. It ran in its own folder on the
working tree of commit 8d3bce8, with the make variable that passes the
parameter to the top level::

   make synth FLOW_RUN=sb32 MOB_SB_ENTRIES=32 NUM_CORES=8

.. code-block:: text

       39458 1.16E+04 cells
      Chip area for module '\mob': 11562.245840

.. list-table::
   :header-rows: 1

   * - ``SB_ENTRIES``
     - Run
     - Cells after synthesis
     - With 6,000 added
     - Flops
   * - 32
     - ``synth-32``
     - 39,458
     - 45,458
     - 6,774
   * - 40
     - ``synth-40``
     - 42,884
     - 48,884
     - 7,152
   * - 38
     - ``place-2``
     - 41,837
     - 47,837
     - 7,058

One entry costs (42,884 − 39,458) / 8 = 428 cells and 47 flops. Within 32 to 44,
the total comes nearest 48,000 at 38 entries (39,458 + 6 x 428 + 6,000 = 48,028
by the line through both runs, 47,837 as synthesized in ``place-2``). The RTL
default of ``SB_ENTRIES`` in ``mob``, ``mob_sb`` and ``mob_sb_search`` is now 38.
The status register keeps 6 bits for the entries used and the gated entries,
which hold up to 63. The bench passed on the new default.

Runs from ``place-4`` on add 96 predecoded set-index flops and their clock gates,
which take the synthesized count to 42,016 (48,016 with the 6,000 added).
