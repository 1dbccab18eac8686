SRAM clock gate checks
======================

In release 1.3 each of the fourteen SRAM wrappers (``lrc_sram_256x64`` in
the stripe buffer, ``lrc_sram_128x64`` in the drain) clocks its macro
through its own clock gate, ``u_clock_gate``. The gate's enable is the
wrapper's ``chip_enable``, the register output that the macro samples on the
same edge, and its test enable is ``scan_en``. The gated clock must
therefore have a rising edge in exactly the cycles whose chip enable is
high, and in every cycle of scan shift.

The property
------------

``tb/lrc_sram_gate_checks.sv`` is bound into both wrappers, as the STRIPES
checks are bound into the top. At each falling edge of the core clock it
takes the chip enable and ``scan_en`` that the next rising edge will sample,
and it counts the rising edges of the gated clock (``sram_clk``) until the
following falling edge. Each cycle then needs:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Gated clock edges
   * - ``scan_en`` low, chip enable high
     - exactly 1
   * - ``scan_en`` low, chip enable low
     - 0
   * - ``scan_en`` high
     - exactly 1

A missing edge and an extra edge (a second edge, or an edge in a cycle whose
enable is low) each fail the run with an error naming the SRAM and the
cycle. A cycle whose sampled enable is unknown is counted apart and not
judged. In the four-state simulator these are the two cycles before the
first reset edge, and in Verilator there are none. At the end of the run
each of the fourteen checks prints one line, for example::

    GATE lrc_tb.dut.u_drain.u_buffer0.u_gate_checks: 800 enabled edges in 29460 cycles, 0 in shift, 0 with an unknown enable, 0 missing, 0 extra

A check that judged no cycle fails at that point.

Running the checks
------------------

``tb/run.sh`` lists its own sources, so the checks have a runner of their
own. ``tb/gate_checks.sh`` builds the testbench from the same sources with
the check file added, using the same Verilator options, and runs
``workload``, ``random`` with seed 1, ``resets``, ``in_flight``, ``axil``
and ``vectors``, three at a time. ``tb/gate_checks.sh simulator`` runs the
same list in the four-state simulator, one at a time, through
``tools/simulate.sh``. You can name other runs as you would for
``tb/run.sh`` (``tb/gate_checks.sh test=config``). The build folder is
``build/gate_checks``. ``BENCH_LANES=4`` builds the design at four lanes
in ``build/gate_checks_lanes4``, as it does for ``tb/run.sh``. ``make test``
runs both simulators at two lanes.

A run passes when the bench passes as ``tb/run.sh`` judges it, all fourteen
``GATE`` lines are present and none counts a missing or extra edge. Some
runs never enable some SRAMs (``axil`` enables only bank 0 of half 0 and
output buffer 0), so a run with idle SRAMs still passes. The runner fails
as a whole when an SRAM saw no enabled edge in any of its runs, because
that SRAM's gate was then never seen open. ``tb/gate_checks.sh test=axil``
alone fails in this way, with twelve SRAMs named.

Results on the release 1.3 RTL
------------------------------

Both runs are of the RTL of commit 86f7297 with the checks of this branch.
Wall times include the Verilator build (58 s with 3 threads). The cycle
count starts at the first falling edge of the core clock, so it is one or
two below the bench's own count, and the four-state simulator stops one
cycle earlier than Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Simulator
     - Enabled edges, all SRAMs
     - Cycles (Verilator)
   * - ``workload``
     - pass
     - pass
     - 42,192
     - 29,460
   * - ``random``, seed 1
     - pass
     - pass
     - 269,944
     - 231,492
   * - ``resets``
     - pass
     - pass
     - 13,080
     - 17,246
   * - ``in_flight``
     - pass
     - pass
     - 16,384
     - 17,246
   * - ``axil``
     - pass
     - pass
     - 208
     - 7,676
   * - ``vectors``
     - pass
     - pass
     - 9,680
     - 11,074
   * - Whole runner, wall time
     - 64 s
     - 9 s
     -
     -

Both simulators count the same edges in every run. No run counted a missing
or extra edge, and no SRAM was idle over the six runs. With the design at
four lanes (``BENCH_LANES=4``) the same six runs pass in both simulators,
with 28,368 enabled edges in the 15,636 cycles of ``workload`` and 186,120
in ``random``, in 53 s (Verilator, with the build) and 5 s.

Chip enable duty on the workload
--------------------------------

Each SRAM's enabled edges in ``test=workload`` (Verilator, 29,460 cycles)
give its chip enable duty. The four-state simulator gave the same edge
counts.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enabled edges
     - Duty
   * - Stripe buffer half 0, banks 0 to 5
     - 3,792 / 3,808 / 3,784 / 3,696 / 3,784 / 3,776
     - 12.5 to 12.9%
   * - Stripe buffer half 1, banks 0 to 5
     - 3,048 / 3,032 / 3,032 / 2,976 / 3,008 / 3,016
     - 10.1 to 10.3%
   * - Output buffer 0 (``u_drain.u_buffer0``)
     - 800
     - 2.7%
   * - Output buffer 1 (``u_drain.u_buffer1``)
     - 640
     - 2.2%
   * - All fourteen
     - 42,192
     - 10.2% on average

The bench's workload carries three stripes and includes the reset at the
start and the drain at the end, so these duties are those of this run, not
of sign-off's power workload. At 3.90 mW for an SRAM clocked on every cycle
they would put the fourteen SRAM clocks at about 5.6 mW.

Planted fault
-------------

``tests/faults/late_gate_enable.py`` copies ``rtl/``, ``tb/``, ``tools/``
and ``tests/cases/`` to a folder under ``build/faults``, takes the enable of
one gate instance through a register on the gate's own clock, so the gate
opens one cycle after the cycle whose chip enable is high, and runs
``tb/gate_checks.sh`` in the copy. It passes only when the runner fails and
at least one failing run names the gate property. The module, instance,
enable port and clock port are options (defaults ``lrc_sram_256x64``,
``u_clock_gate``, ``enable`` and ``clk``), and any further arguments go to
the runner, so the same script can plant the register gates of this release
(``--module lrc_elimination --instance u_row_gate``) once their checks
exist. The commands::

    python3 tests/faults/late_gate_enable.py --module lrc_sram_256x64
    python3 tests/faults/late_gate_enable.py --module lrc_sram_128x64
    python3 tests/faults/late_gate_enable.py --module lrc_sram_256x64 --out build/faults/late_256_simulator \
        simulator test=workload,error_limit=1000000 test=random,seed=1,error_limit=1000000 \
        test=resets test=in_flight test=axil test=vectors

and the same simulator command for ``lrc_sram_128x64``. The planted copy of
``lrc_sram_256x64`` reads::

    logic u_clock_gate_late_enable;
    always_ff @(posedge clk) u_clock_gate_late_enable <= chip_enable;

    lrc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(u_clock_gate_late_enable),

.. list-table::
   :header-rows: 1

   * - Planted in
     - Verilator, six runs
     - Simulator, six runs
     - Gates with wrong edges (simulator)
     - Wall time, Verilator / simulator
   * - ``lrc_sram_256x64``
     - 6 fail on the property
     - 6 fail on the property
     - all 12 stripe buffer banks
     - 48 s / 6 s
   * - ``lrc_sram_128x64``
     - 6 fail on the property
     - 6 fail on the property
     - both output buffers
     - 38 s / 6 s
   * - none
     - 6 pass
     - 6 pass
     - none
     - 64 s / 9 s

First failing line of ``test=workload`` in Verilator::

    256x64:  [122000] %Error: lrc_sram_gate_checks.sv:45: Assertion failed in lrc_tb.dut.u_stripe_buffer.g_half[0].g_bank[0].u_bank.u_gate_checks:
             SRAM gate checks: ...: no gated clock edge in cycle 176, with the chip enable high
    128x64:  [1409000] %Error: lrc_sram_gate_checks.sv:45: Assertion failed in lrc_tb.dut.u_drain.u_buffer0.u_gate_checks:
             SRAM gate checks: ...: no gated clock edge in cycle 2041, with the chip enable high

Verilator stops at the first failed check, so its runs name only the first
gate to fail. The four-state simulator runs on to the end, and with the
bench's error limit lifted (``error_limit=1000000``) the final reports of
``test=workload`` show every planted gate wrong. With the bench's limit of 8
errors in place, ``test=workload`` with ``lrc_sram_128x64`` planted stops at
cycle 4,747, before output buffer 1 is first enabled.

.. list-table::
   :header-rows: 1

   * - ``test=workload``, simulator
     - Enabled edges
     - Missing
     - Extra
   * - Half 0 banks, ``lrc_sram_256x64`` planted
     - 3,611 to 3,723
     - 85 each
     - 85 each
   * - Half 1 banks, ``lrc_sram_256x64`` planted
     - 2,908 to 2,980
     - 68 each
     - 68 each
   * - Output buffer 0, ``lrc_sram_128x64`` planted
     - 760
     - 40
     - 40
   * - Output buffer 1, ``lrc_sram_128x64`` planted
     - 608
     - 32
     - 32

The chip enables come in bursts, so a late gate loses only the first edge
of each burst and adds one after its last. The missing count is the number
of bursts, about 45 cycles each in the stripe buffer and 20 in the output
buffers. The bench also fails these runs on its data (589 errors in
``test=workload`` with the stripe buffer planted, 72 with the output
buffers planted), but only the property names the gate.

The script also plants a register gate. With ``--module lrc_elimination
--instance u_row_gate test=workload`` the delay register is placed inside
the row loop, the copy builds, and the script reports ``FAULT MISSED``
because no property covers that gate yet. The bench fails the run on its
output data at cycle 4,548.

Not checked
-----------

- The testbench never raises ``scan_en``, so the shift row of the property
  has not run (0 shift cycles in every run).
- The checks run on the RTL only, not on the gate-level netlist.
- The final "no cycle was checked" error was not seen to fail. The
  runner's other rules were: the idle SRAM rule on ``test=axil`` alone, and
  the count of fourteen ``GATE`` lines in a scratch copy whose check file
  left out the bind into ``lrc_sram_128x64`` ("12 gate reports where 14
  SRAMs are expected" on ``workload`` and ``random``).

Unit benches
------------

``make test`` does not reach the gate checks on this RTL. Its unit bench
step, ``tb/unit/run.sh``, lists the sources of each bench, and those of
``lrc_pipeline_tb`` and ``lrc_front_tb`` name the SRAM wrappers without
``rtl/lrc_clock_gate.sv`` and the kit cell models. Both benches now fail to
build::

    %Error-MODMISSING: rtl/lrc_sram_128x64.sv:16:3: Cannot find file containing module: 'lrc_clock_gate'
    %Error-MODMISSING: rtl/lrc_sram_256x64.sv:16:3: Cannot find file containing module: 'lrc_clock_gate'

so ``tb/unit/run.sh`` reports 3 passed and 3 failed and ``make test`` stops
there (290 s). The unit runner is part of the locked testbench, so the
sources it lists must be met by the RTL. The steps after it pass when run
alone: ``tb/run.sh verilator`` passes its twelve runs (47 s) and
``BENCH_LANES=4 tb/run.sh verilator test=workload`` passes (51 s).
