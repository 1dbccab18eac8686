Ilminster-LRC
=============

Ilminster-LRC is the erasure decoder of the storage array controller. It
rebuilds up to ten erased sectors of a stripe of up to 24 drives by 8 rows,
using local and global parity checks over GF(2^16). It is one ASAP7 block
clocked at 1.45 GHz, with 64-bit AXI4-Stream ports for the stripe data and an
AXI4-Lite port for its configuration.

.. list-table::
   :header-rows: 1

   * - Document
     - What you find there
   * - `Ilminster-LRC interface <interface.rst>`_
     - ports, stream formats, registers, resets, throughput
   * - `Ilminster-LRC specification <spec.rst>`_
     - algorithm, units, pipeline timing, floorplan, clock tree, power grid
   * - `Ilminster-LRC integration notes <integration.rst>`_
     - clocks, resets, port budgets, scan, power and hand-off views for the
       chip
   * - `Ilminster-LRC design review <design_review.rst>`_
     - faults found in the plan, their fixes and the tests that cover them

Start with the interface if you write firmware or a testbench, and with the
integration notes if you place the block.
