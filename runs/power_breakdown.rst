Power by unit and by class, release 1.1
=======================================

The breakdown below is sign-off's own power of the release 1.1 layout on the
sustained workload (bench run ``test=workload``, 20.3 us, core clock at
0.69 ns), read from the sign-off run of the release build
(``power/instances.tsv``). Sign-off computed it at TT with the typical
libraries, the parasitics that it extracted from the final layout, and the
activity of every pin from the workload simulation of the final netlist
(``activity/activity.tcl``, 100% of 311,035 pins annotated). The table is
written by::

    python3 flow/power_breakdown.py SIGNOFF/power/instances.tsv \
        --macro-mw fakeram_256x64=2.0 fakeram7_128x64=1.2 \
        --activity SIGNOFF/activity/activity.tcl

Fill, decap, tap and tie cells draw nothing and are left out. A cell's class
comes from its cell type and instance name: clock buffers, clock gates and
the tree's trunk and delay buffers are the clock network, scan flops are
registers, hold, rebuffer and slew buffers are repair cells, and the rest is
logic.

How sign-off counts SRAM power
------------------------------

Sign-off takes each SRAM's power from its Liberty model on the workload's
activity and then adds the requirement's figure for each instance from the
limits file (``power.macro_mw``): 2.0 mW for each 256x64 and 1.2 mW for each
128x64. The model gives every SRAM 4.03 mW, of which 3.90 mW is the clock
pin's internal energy (1.345 pJ on each edge, with no condition on the chip
enable) and 0.13 mW leakage. So the fourteen SRAMs count
12 x (4.03 + 2.0) + 2 x (4.03 + 1.2) = 82.9 mW, the ``macro_power_mw`` of
sign-off, and the standard cells 29.6 mW of the 112.5 mW total. The
specification's plan of "130 mW including 26.4 mW for the SRAMs" took the
added 26.4 mW as the SRAMs' whole power. The model's own 56.4 mW comes on
top of it, and the drop is computed with the 82.9 mW.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Dynamic (mW)
     - Leakage (mW)
   * - Clock network and gates
     - 2,533
     - 15.07
     - 0.095
   * - Registers
     - 17,689
     - 11.62
     - 0.049
   * - Logic
     - 52,862
     - 1.42
     - 0.056
   * - Repair cells (hold, rebuffer, slew)
     - 5,734
     - 1.28
     - 0.010
   * - Port buffers
     - 212
     - 0.03
     - 0.000
   * - Spare cells
     - 800
     - 0.00
     - 0.001
   * - SRAMs, model
     - 14
     - 54.65
     - 1.805
   * - SRAMs, added by sign-off
     - 14
     - 26.40
     -
   * - Total
     - 79,844
     - 110.47
     - 2.016

Leakage is 2.0 mW in all, 1.8 mW of it in the SRAM models. Sign-off's own
groups agree: clock 15.17 mW (clock network and gates with their leakage),
sequential 11.67 mW (registers) and combinational 2.80 mW (logic, repair
cells and port buffers).

By unit
-------

Cells outside the units are the clock tree, the repair and port buffers and
the spare cells, listed as top. Each figure includes leakage, in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock gates
     - Registers
     - Logic
     - Repair and ports
     - SRAMs
     - Total
   * - ingest
     - 0.00
     - 2.28
     - 0.19
     - 0.00
     - 0.00
     - 2.48
   * - stripe buffer
     - 0.00
     - 0.74
     - 0.31
     - 0.00
     - 72.40
     - 73.44
   * - matrix builder
     - 0.00
     - 1.30
     - 0.00
     - 0.00
     - 0.00
     - 1.31
   * - elimination
     - 0.43
     - 1.11
     - 0.10
     - 0.00
     - 0.00
     - 1.63
   * - sequencer
     - 0.00
     - 1.02
     - 0.05
     - 0.00
     - 0.00
     - 1.08
   * - syndrome array
     - 0.91
     - 1.60
     - 0.67
     - 0.00
     - 0.00
     - 3.18
   * - reconstruction array
     - 0.28
     - 1.65
     - 0.13
     - 0.00
     - 0.00
     - 2.06
   * - drain
     - 0.00
     - 1.69
     - 0.01
     - 0.00
     - 10.46
     - 12.16
   * - register block
     - 0.00
     - 0.27
     - 0.00
     - 0.00
     - 0.00
     - 0.27
   * - top (tree, repair, ports, spares)
     - 13.55
     - 0.01
     - 0.00
     - 1.32
     - 0.00
     - 14.88

Banks that run ungated
----------------------

Every SRAM clock pin toggles on every edge of the core clock (2.9 x 10^9
transitions/s in the activity), while the chip enable is active on 10 to 13%
of cycles in the stripe-buffer banks and on 2 to 3% in the output buffers.
The model charges the clock energy whatever the chip enable, so the fourteen
free-running SRAM clocks cost 54.6 mW, half of the block's power. A clock gate
on each SRAM clock, enabled by its chip enable, would take most of that away
on the models that sign-off uses. It is an RTL change in the SRAM wrappers,
and it would also put a gate into the SRAM clock branch and so move the SRAM
clock lead and the SRAM hold paths. It is reported here and not made.

Among the registers, every flop of ingest (1,196), the matrix builder (724),
the sequencer (540) and the drain (941) has a free-running clock, and so have
518 of 3,718 in elimination, 694 of 6,554 in the syndrome array and 848 of
3,408 in the reconstruction array. Together they draw about 11 mW, so clock
gating there would gain a few mW at most.

Not checked: glitch power (the activity comes from a simulation without cell
delays), and the SRAMs' real power, for which the kit has only the models.

Release 1.2
-----------

Sign-off's power check on the release 1.2 layout (``make signoff`` of commit
83de101, the same figures as the record run on commit 1d9facf) gives
112.3 mW on the same workload at TT, against 112.5 mW in release 1.1, in its
own groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (mW)
     - Release 1.1 (mW)
   * - clock network and gates
     - 15.20
     - 15.17
   * - sequential (registers)
     - 11.69
     - 11.67
   * - combinational (logic, repair cells, port buffers)
     - 2.58
     - 2.80
   * - SRAMs, model and added
     - 82.86
     - 82.9
   * - leakage, all cells (included above)
     - 2.04
     - 2.02

The combinational group falls by 0.22 mW with 807 hold delay cells in place
of 2,530 buffers. The breakdown by unit and the split of the repair cells
from the logic were not computed for release 1.2, since the sign-off folder
of the release build was not kept for ``flow/power_breakdown.py``.
