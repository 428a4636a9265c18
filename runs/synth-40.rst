synth-40
========

The first synthesis of this series, at the RTL default ``SB_ENTRIES`` = 40, is
the synthesis step of run ``place-1`` on commit 8d3bce8 (``make place
NUM_CORES=8``). It measures the cells that one store-buffer entry costs against
``synth-32``.

.. code-block:: text

       42884  1.2E+04 cells
      Chip area for module '\mob': 12017.608400
   Floorplan size: Flops to swap                7152

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 42,884
   * - Standard-cell area (LEF sizes)
     - 5,825.9 um²
   * - Flops
     - 7,152
   * - Clock gates
     - 242
   * - Cells with the plan's 6,000 clock-tree, hold and repair cells
     - 48,884

The specification's first-synthesis table lists 45,736 cells and 7,083 flops
under this name. That synthesis was not repeated here, and this run on the
committed RTL and scripts gives the figures above. The cell count is Yosys's
count of the netlist before the scan swap.
