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
of 2,530 buffers.

The breakdown below comes from a power run of sign-off on the release 1.2
build (``make`` of commit 33da3ba with the build inputs of commit 83de101,
final DEF e31f59b1f253fd81151507df6b1084e6), made with
``signoff run signoff/ilminster_lrc.toml --only power``. It gave
``power_mw=112.33`` on the same workload, with all 306,831 pins annotated
from the workload simulation of the final netlist (20.3 us). The tables are
written by::

    python3 flow/power_breakdown.py SIGNOFF/power/instances.tsv \
        --macro-mw fakeram_256x64=2.0 fakeram7_128x64=1.2 \
        --activity SIGNOFF/activity/activity.tcl \
        --netlist SIGNOFF/layout/final.v \
        --groups flow/register_groups.txt --loads LOADS.log

where ``LOADS.log`` is the output of the bench run ``test=workload`` in
Verilator with ``flow/load_probe.sv`` bound into the release 1.2 RTL (the
files of ``tb/run.sh`` plus the probe, 29,461 cycles). The probe counts the
cycles in which each register group loads, by the load conditions of the
RTL.

Release 1.2 by class
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Dynamic (mW)
     - Leakage (mW)
   * - Clock network and gates
     - 2,323
     - 15.11
     - 0.092
   * - Registers
     - 17,689
     - 11.64
     - 0.049
   * - Logic
     - 52,145
     - 1.86
     - 0.071
   * - Repair cells (hold, rebuffer, slew)
     - 4,413
     - 0.58
     - 0.017
   * - Port buffers
     - 209
     - 0.04
     - 0.001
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
     - -
   * - Total
     - 77,593
     - 110.30
     - 2.036

The hold delay cells are counted as repair cells. Sign-off's own groups of
the same run: clock 15.20 mW, sequential 11.69 mW, combinational 2.58 mW.

Release 1.2 by unit
~~~~~~~~~~~~~~~~~~~

Each figure includes leakage, in mW.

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
     - 2.29
     - 0.22
     - 0.00
     - 0.00
     - 2.51
   * - stripe buffer
     - 0.00
     - 0.75
     - 0.76
     - 0.00
     - 72.40
     - 73.91
   * - matrix builder
     - 0.00
     - 1.30
     - 0.01
     - 0.00
     - 0.00
     - 1.31
   * - elimination
     - 0.54
     - 1.11
     - 0.11
     - 0.00
     - 0.00
     - 1.76
   * - sequencer
     - 0.00
     - 1.02
     - 0.05
     - 0.00
     - 0.00
     - 1.08
   * - syndrome array
     - 1.19
     - 1.61
     - 0.64
     - 0.00
     - 0.00
     - 3.44
   * - reconstruction array
     - 0.36
     - 1.64
     - 0.13
     - 0.00
     - 0.00
     - 2.12
   * - drain
     - 0.00
     - 1.70
     - 0.02
     - 0.00
     - 10.46
     - 12.17
   * - register block
     - 0.00
     - 0.27
     - 0.00
     - 0.00
     - 0.00
     - 0.27
   * - top (tree, repair, ports, spares)
     - 13.12
     - 0.01
     - 0.00
     - 0.64
     - 0.00
     - 13.77

SRAM chip enables and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each SRAM, the activity of its chip enable and clock
pin on the workload, read from the same run's activity. Every clock pin
toggles on every edge of the core clock (2.90 transitions per ns). An
enabled edge is a clock edge of a cycle whose chip enable is high, two
transitions per such cycle. The model charges 1.345 pJ on each clock
transition, 3.90 mW at the core clock. With the clock gated by the chip
enable it would charge the same energy on the enabled edges only.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ce_in transitions
     - ce_in high (% of cycles)
     - clk transitions (per ns)
     - Enabled edges (per us)
     - Model clock now (mW)
     - Model clock gated (mW)
   * - output buffer 0
     - 80
     - 2.72
     - 2.9
     - 78.7
     - 3.90
     - 0.11
   * - output buffer 1
     - 64
     - 2.17
     - 2.9
     - 63
     - 3.90
     - 0.08
   * - stripe buffer half 0 bank 0
     - 170
     - 12.87
     - 2.9
     - 373
     - 3.90
     - 0.50
   * - stripe buffer half 0 bank 1
     - 170
     - 12.93
     - 2.9
     - 375
     - 3.90
     - 0.50
   * - stripe buffer half 0 bank 2
     - 170
     - 12.84
     - 2.9
     - 372
     - 3.90
     - 0.50
   * - stripe buffer half 0 bank 3
     - 170
     - 12.55
     - 2.9
     - 364
     - 3.90
     - 0.49
   * - stripe buffer half 0 bank 4
     - 170
     - 12.84
     - 2.9
     - 372
     - 3.90
     - 0.50
   * - stripe buffer half 0 bank 5
     - 170
     - 12.82
     - 2.9
     - 372
     - 3.90
     - 0.50
   * - stripe buffer half 1 bank 0
     - 136
     - 10.35
     - 2.9
     - 300
     - 3.90
     - 0.40
   * - stripe buffer half 1 bank 1
     - 136
     - 10.29
     - 2.9
     - 298
     - 3.90
     - 0.40
   * - stripe buffer half 1 bank 2
     - 136
     - 10.29
     - 2.9
     - 298
     - 3.90
     - 0.40
   * - stripe buffer half 1 bank 3
     - 136
     - 10.10
     - 2.9
     - 293
     - 3.90
     - 0.39
   * - stripe buffer half 1 bank 4
     - 136
     - 10.21
     - 2.9
     - 296
     - 3.90
     - 0.40
   * - stripe buffer half 1 bank 5
     - 136
     - 10.24
     - 2.9
     - 297
     - 3.90
     - 0.40

The stripe-buffer banks are enabled on 10.1 to 12.9% of cycles, the output
buffers on 2.2 and 2.7%. The model clocks fall from 54.6 mW to 5.6 mW and
the SRAM models as a whole, with their 1.8 mW of leakage, from 56.46 mW to
7.46 mW.

Registers on free-running clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register is free-running when no clock gate lies between it and the
clock root in the final netlist. The clock pin power of a register cell is
the internal power of the free-running registers whose D and Q never move
on the workload (1.82 uW for SDFHx1, from 1,829 registers). A leaf's power
is that of the clock buffer that drives the register, with its net, shared
equally among the buffer's clock sinks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Free-running registers
     - Of all registers
     - Clock pins (mW)
     - Leaf share (mW)
   * - ingest
     - 1,196
     - 1,196
     - 2.17
     - 1.33
   * - stripe buffer
     - 309
     - 309
     - 0.56
     - 0.49
   * - matrix builder
     - 724
     - 724
     - 1.32
     - 0.68
   * - elimination
     - 518
     - 3,718
     - 0.94
     - 0.50
   * - sequencer
     - 540
     - 540
     - 0.98
     - 0.53
   * - syndrome array
     - 694
     - 6,554
     - 1.26
     - 0.71
   * - reconstruction array
     - 848
     - 3,408
     - 1.54
     - 0.84
   * - drain
     - 941
     - 941
     - 1.71
     - 0.93
   * - register block
     - 295
     - 295
     - 0.54
     - 0.21

The groups below are the RTL registers of each unit that share a load
condition (``flow/register_groups.txt``). The Q activity is the mean of
their Q transitions per bit. A gate's copies are the flow's, one for each
12 registers. Each copy costs its internal power, fitted to the 1,589 gate
copies of this layout (1.18 uW shut, plus 3.40 uW times the fraction of
cycles that it opens), and one leaf share for its clock pin. The saving is
the clock pin and leaf power times the fraction of cycles that do not load,
less the copies' power.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Q transitions per bit per 1,000 cycles
     - Clock pins (mW)
     - Leaf (mW)
     - Loads (% of cycles)
     - Gate copies
     - Gate (mW)
     - Saved (mW)
   * - ingest.context
     - 498
     - 0.015
     - 0.91
     - 0.54
     - 0.1
     - 42
     - 0.10
     - 1.35
   * - ingest.settings
     - 214
     - 0.018
     - 0.39
     - 0.23
     - 100.0
     - 18
     - 0.10
     - -0.10
   * - ingest.stream
     - 132
     - 216.022
     - 0.24
     - 0.17
     - 61.6
     - 11
     - 0.05
     - 0.11
   * - ingest.write
     - 76
     - 199.211
     - 0.14
     - 0.10
     - 82.8
     - 7
     - 0.04
     - 0.00
   * - matrix_builder.build
     - 641
     - 0.390
     - 1.17
     - 0.60
     - 2.3
     - 54
     - 0.12
     - 1.61
   * - sequencer.stripe
     - 280
     - 0.010
     - 0.51
     - 0.27
     - 0.0
     - 24
     - 0.05
     - 0.73
   * - sequencer.outbox
     - 64
     - 0.045
     - 0.12
     - 0.06
     - 100.0
     - 6
     - 0.03
     - -0.03
   * - sequencer.issue
     - 42
     - 48.973
     - 0.08
     - 0.04
     - 93.8
     - 4
     - 0.02
     - -0.01
   * - drain.holding
     - 656
     - 2.385
     - 1.19
     - 0.59
     - 2.5
     - 55
     - 0.12
     - 1.62
   * - drain.status
     - 64
     - 0.007
     - 0.12
     - 0.06
     - 0.0
     - 6
     - 0.01
     - 0.16
   * - drain.output
     - 64
     - 12.355
     - 0.12
     - 0.06
     - 100.0
     - 6
     - 0.03
     - -0.03
   * - elimination.rows
     - 336
     - 6.348
     - 0.61
     - 0.33
     - 4.3
     - 28
     - 0.07
     - 0.84
   * - elimination.inverter
     - 64
     - 2.160
     - 0.12
     - 0.06
     - 1.1
     - 6
     - 0.01
     - 0.16
   * - elimination.solve
     - 416
     - 5.480
     - 0.76
     - 0.41
     - 4.4
     - 35
     - 0.08
     - 1.03
   * - syndrome_array.matrix
     - 214
     - 1.023
     - 0.39
     - 0.20
     - 100.0
     - 18
     - 0.10
     - -0.10
   * - reconstruction_array.operands
     - 480
     - 20.326
     - 0.87
     - 0.49
     - 100.0
     - 40
     - 0.22
     - -0.22
   * - reconstruction_array.inverse
     - 164
     - 1.940
     - 0.30
     - 0.16
     - 100.0
     - 14
     - 0.08
     - -0.08

The registers of ``ingest.settings``, ``syndrome_array.matrix`` and both
reconstruction array groups load on every cycle in the RTL, though they
hold their value for most of the workload, so a gate cannot leave out any
cycle without a change of their load condition. The operands of the
reconstruction slices would save 1.20 mW if loaded only with a valid
syndrome (4.9% of cycles), but they sit ten to a slice, one gate per slice
at 0.12 mW each. ``elimination.solve`` is the rows' operands and factors
together with the pivot value and the inverter's registers, under one
enable (4.4% of cycles). It reaches 1.03 mW only as a whole, since the
rows alone give 0.84 mW and the inverter 0.16 mW.

Three groups save clearly over 1 mW: the ingest's stripe context
(1.35 mW), the matrix builder's build registers (1.61 mW) and the drain's
holding registers (1.62 mW). The sequencer's stripe context saves 0.73 mW.
The register block (0.27 mW in all) stays ungated.

Predicted power of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prediction starts from this run and changes only the SRAM model clocks,
the gates' own power and the register groups gated. Each SRAM's gate is an
ICGx8DC at its clock pin. The Liberty gives it 2.3 times the clock pin
internal energy of the ICGx4, so each is taken at 2.7 uW plus 7.8 uW times
its enable fraction, 0.05 mW for the fourteen. The power that the gated SRAM
clock nets no longer switch is not counted.

.. list-table::
   :header-rows: 1

   * - Step
     - Power (mW)
   * - Release 1.2, sign-off
     - 112.33
   * - SRAM model clocks gated by the chip enable (56.46 to 7.46 mW)
     - -49.00
   * - Fourteen SRAM clock gates
     - +0.05
   * - Release 1.3 with the SRAM gates
     - 63.38
   * - Gates on ``ingest.context``, ``matrix_builder.build`` and ``drain.holding``
     - -4.58
   * - Release 1.3 with the three register gates
     - 58.80
   * - Gate on ``elimination.solve`` as well
     - -1.03
   * - Release 1.3 with four register gates
     - 57.77

Against the target of at most 70 mW the SRAM gates alone give 63.4 mW,
the design point of about 63 mW, and the register gates take off a further
4.6 to 5.6 mW. The 26.40 mW that sign-off adds for the SRAMs stays, and so
does the clock tree above the leaves. Not checked here: glitch power, the
clock tree that the new layout builds, and the placement of the gates.

Register gates of release 1.3
-----------------------------

The three groups that save over 1 mW each get one clock gate, by the rules
of the accumulator bank gates: an ``lrc_clock_gate`` whose enable is a
function of register outputs and whose test enable is ``scan_en``. Each
enable is high in every cycle in which a register behind it loads, so every
register keeps its name and holds the same value on every cycle as in
release 1.2.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Loads (% of cycles)
     - Saved (mW)
   * - ``u_ingest.u_context_gate``
     - ``ctx_q``, ``sectors_full_q``, ``header_beat_q``,
       ``header_truncated_q``, ``header_last_q`` (498)
     - ``ctx_capture``, the HEADER or CHECK state, or ``beat_count_valid_q``
     - 0.1
     - 1.35
   * - ``u_matrix_builder.u_build_gate``
     - ``stripe``, ``locals``, ``globals``, ``local_base``, the slots,
       ``boundary``, ``last_drive``, ``chunk``, ``chunk_next``,
       ``position``, ``erased_row``, ``last_row`` (641)
     - a context taken in IDLE, the SETUP, SELECT, FINALIZE or WALK state,
       ``solve_done`` in SOLVE, or ``mat_wr_en``
     - 2.3
     - 1.61
   * - ``u_drain.u_holding_gate``
     - ``queue``, ``size``, ``spill``, ``status_copy``, ``stage3_data``
       (656)
     - ``queue_push``, a slice descriptor offered, ``in_valid`` or
       ``stage2_valid``
     - 2.5
     - 1.62

The ingest and the matrix builder take ``scan_en`` as a new port, held off
by default where a unit bench instantiates them. The elimination unit gets
no gate, since its rows save 0.84 mW and reach 1 mW only together with the
inverter's registers in another module.

Tests on commit a921b7e:

- ``tb/run.sh verilator``: 12 of 12 runs pass, and so do the 12 in the
  simulator.
- ``tb/unit/run.sh``: the arrays bench at two and four lanes and the solver
  bench pass. The pipeline and front benches fail to build, as they already
  do on commit 86f7297: their source lists name the SRAM wrappers but not
  ``rtl/lrc_clock_gate.sv`` and the kit cell models, which the wrappers'
  SRAM clock gates need. With those two files added to a copy of the
  runner, both benches pass at every lane count.
- Equivalence: the netlist synthesized from commit a921b7e is equivalent to
  the RTL of commit 86f7297 (no register gates) in mode replace from reset,
  with ``scan_en`` held at 0. With ``mat_wr_en`` left out of the builder's
  enable the same check finds no proof.
- A missed load term is caught by the testbench for ``mat_wr_en`` and
  WALK in the builder, HEADER in the ingest, and ``in_valid`` and
  ``stage2_valid`` in the drain. It is not caught for
  ``beat_count_valid_q`` in the ingest and the descriptor term in the
  drain, whose loads fall in cycles that another term covers or repeat
  the same value at the push. The property of each enable is not written
  yet.

Not run: a layout with the gates, so their copies, hold repair and the
power they save are predictions from the release 1.2 layout.

Release 1.3
-----------

Sign-off's power check on the release 1.3 layout (``make signoff`` of
commit 45aba9c, the same layout as the run recorded in ``runs/signoff.csv``)
gives 59.21 mW on the same workload at TT, against 112.33 mW in release 1.2.
The table is written by ``flow/power_breakdown.py`` from that run's
``power/instances.tsv``, as for release 1.2.

.. list-table:: By class
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - Clock network and gates
     - 15.20
     - 14.40
   * - Registers
     - 11.69
     - 8.50
   * - Logic, repair cells and port buffers
     - 2.58
     - 2.46
   * - SRAMs, model
     - 56.46
     - 7.45
   * - SRAMs, added by sign-off
     - 26.40
     - 26.40
   * - Total
     - 112.33
     - 59.21

The first three rows are sign-off's own groups (clock, sequential,
combinational), each with its leakage. The SRAM models fell from 56.46 to
7.45 mW, against 7.46 mW predicted from the enable duty, and the registers
behind the three new gates by 2.75 mW (ingest 2.29 to 1.38, matrix builder
1.30 to 0.18, drain 1.70 to 0.56 mW), against 4.58 mW predicted for the
registers and their leaf buffers together. The clock network fell by 0.80 mW,
less than predicted, because the gates' 232 more copies and the tree above
them still run every cycle. Leakage is 2.04 mW in both releases.

.. list-table:: By unit, each with its share of the clock gates and leakage (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - ingest
     - 2.51
     - 1.66
   * - stripe buffer
     - 73.91
     - 32.49
   * - matrix builder
     - 1.31
     - 0.29
   * - elimination
     - 1.76
     - 1.68
   * - sequencer
     - 1.08
     - 1.07
   * - syndrome array
     - 3.44
     - 3.25
   * - reconstruction array
     - 2.12
     - 2.08
   * - drain
     - 12.17
     - 3.51
   * - register block
     - 0.27
     - 0.27
   * - top (tree, repair, ports, spares)
     - 13.77
     - 12.91

The stripe buffer and drain totals hold their SRAMs, with the 26.40 mW that
sign-off adds per instance.

Release 1.4
-----------

Release 1.4 is the release 1.3 RTL laid out again at 588 ps, and sign-off
measures its power on the same workload at TT with the bench clocked at
0.588 ns, so every edge comes 690/588 times as often as in release 1.3.
Sign-off now adds 2.35 mW for each 256x64 SRAM and 1.41 mW for each 128x64
SRAM, the 1.45 GHz figures scaled with the clock, 31.02 mW in all. The
figures come from the sign-off run of the release 1.4 layout (build inputs
of commit 856fa3e, laid out at 8 threads), which gives
``power_mw=70.297``. The tables are written by::

    python3 flow/power_breakdown.py SIGNOFF/power/instances.tsv \
        --macro-mw fakeram_256x64=2.35 fakeram7_128x64=1.41

and its total, 70.30 mW, equals sign-off's.

.. list-table:: By class
   :header-rows: 1

   * - Class
     - Release 1.3 at 690 ps (mW)
     - Release 1.4 at 588 ps (mW)
   * - Clock network and gates
     - 14.40
     - 17.86
   * - Registers
     - 8.50
     - 9.92
   * - Logic, repair cells and port buffers
     - 2.46
     - 3.06
   * - SRAMs, model
     - 7.45
     - 8.44
   * - SRAMs, added by sign-off
     - 26.40
     - 31.02
   * - Total
     - 59.21
     - 70.30

The first three rows hold each class's leakage, as in release 1.3. Release
1.3's classes scaled by 690/588 would give 16.90 mW of clock network,
9.97 mW of registers and 2.89 mW of logic. The clock network draws 0.96 mW
more than that and the logic 0.17 mW more, while the registers draw
0.05 mW less. The release 1.4 tree holds 1,816 clock gates and copies against
1,803, and 8,642 SLVT cells against 4,268. The
share of each in the difference was not traced. The SRAM models rise with
the clock alone, from 7.45 to 8.44 mW, 1.81 mW of it leakage.

The release was designed for about 70 mW from the trial's estimate of
69.5 mW, and draws 0.30 mW above that point, inside the budget of 72 mW.
No register group was given a new gate, because the trial's estimate lay
under the design point.

.. list-table:: By unit, each with its share of the clock gates and leakage (mW)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.4
   * - ingest
     - 1.66
     - 1.97
   * - stripe buffer
     - 32.49
     - 37.91
   * - matrix builder
     - 0.29
     - 0.33
   * - elimination
     - 1.68
     - 2.01
   * - sequencer
     - 1.07
     - 1.26
   * - syndrome array
     - 3.25
     - 3.72
   * - reconstruction array
     - 2.08
     - 2.44
   * - drain
     - 3.51
     - 4.07
   * - register block
     - 0.27
     - 0.32
   * - top (tree, repair, ports, spares)
     - 12.91
     - 16.27

The stripe buffer and drain totals hold their SRAMs with sign-off's added
power. Every unit rises by 14 to 20%, close to the clock ratio of 1.17,
and the top by 26%. The top holds the clock tree above the gates and the
repair cells.

.. list-table:: Leakage by threshold voltage at TT
   :header-rows: 1

   * - Cells
     - Count
     - Leakage (mW)
   * - LVT
     - 69,914
     - 0.108
   * - SLVT
     - 8,642
     - 0.190
   * - SRAM macros
     - 14
     - 1.805
   * - Total
     - 78,570
     - 2.103

SLVT cells are 11.0% of the standard cells and draw 64% of their leakage.
The standard cells leak 0.30 mW, against 0.20 mW on the release 1.3 clock
tree database in the run record Release 1.4 trial. The instance table of the
release 1.3 sign-off run is not kept, so its leakage by threshold is not
given here. Release 1.3 leaked 2.04 mW in all, and release 1.4 2.10 mW.

Not run: a power run at 1.45 GHz on the release 1.4 layout. Its power for
the slower grade comes from ``make slower-grade``, which scales the dynamic
part of this run's instance table by 588/690 and counts the SRAMs at 2.0
and 1.2 mW: 60.2 mW (Ilminster-LRC integration notes, section Release
1.4).
