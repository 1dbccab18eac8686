Tests for the surviving mutants
===============================

The mutants check of the release 1.1 run (``signoff run
signoff/ilminster_lrc.toml --release`` on commit 5dd38c3) caught 27 of 30
mutants drawn over all modules and 18 of 20 in control logic, 90% and 90%.
Five survived. None of them changes what the block does at its ports, so each
needs a check on the internal signal whose meaning it breaks. Two such checks
were added to the testbench, bound into the design in the same way as the
STRIPES checks: ``tb/lrc_inverter_checks.sv`` and ``tb/lrc_reset_checks.sv``.
``tb/run.sh`` compiles them into all twelve runs in Verilator and in the
simulator.

Survivors and properties
------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Property of the intended behaviour
     - Check
     - Result
   * - 13, ``u_elimination.u_inverter.ready`` stuck at 1
     - The pivot inverter's ready means that its output is the inverse of
       the operand taken at the last start. Ready falls in the cycle after a
       start.
     - ``lrc_inverter_checks``, bound to ``lrc_gf_inverter``: ready is low in
       the cycle after a start, and a ready output times the operand of the
       last start is 1 in GF(2^16)
     - caught by the checks
   * - 90, reset value of ``update`` in reconstruction slice 4 inverted
     - A core reset stops every write into the arrays' storage. After each
       clock edge taken in reset, every write and update enable of the
       syndrome and reconstruction arrays is low, so nothing is written
       during the reset or at the first edge after it.
     - ``lrc_reset_checks``, bound to both arrays and to every slice:
       matrix, scope and inverse writes, the matrix swap, accumulator
       updates and the hold and result loads
     - caught by the checks
   * - 94, reset value of ``u_syndrome_array.edge_scope_write`` inverted
     - as for 90
     - as for 90
     - caught by the checks
   * - 26, bit 11 of the reset value of a stage of ``u_sequencer.line_control``
     - none found
     - none
     - survivor
   * - 14, ``scan_en`` stuck at 1 at pin A of the gate of ``scan_out[7]``
     - none found
     - none
     - survivor

The reset property follows the Ilminster-LRC specification, Resets: write and
update enables are control registers, which the reset clears, while the data
behind them take no reset because an enable guards every use. Survivors 90
and 94 hold an enable high through the reset, so the registers behind it
(slice 4's accumulators, every syndrome slice's next scope) are written with
unreset data. The next stripe overwrites them, which is why no output shows
the fault.

The inverter property is the meaning of a ready handshake. With ready stuck
at 1 the elimination unit would take the pivot inverse as soon as it starts
the inverter. It never does, because the walk and each column's rotation
outlast the ten inversion phases. The coverage report of the run below shows
this too: the branches of the elimination unit that wait for the inverse
(``rtl/lrc_elimination.sv`` lines 204 and 228, else arms) are never taken.

Survivor 26 inverts bit 11 of the 15-bit step control word that the
sequencer's delay line resets to zero. At two lanes the word is, from bit 14
down, first, last, swap, row (3 bits), tag (5 bits) and check count (4 bits),
so bit 11 is the top bit of the row. It is not a valid bit: the delay line's
valid bits are a register of their own, and the rule "no valid step leaves the
delay line after a reset until one is issued" holds with and without the
mutant. The mutant puts row 4 on ``step_row`` for one cycle after the reset
while ``step_valid`` is low. Every user of the row qualifies it with
``step_valid`` (the syndrome slices' scope match), as the specification,
Resets, allows for data fields. The only properties that the mutant breaks
are the reset constant itself and "the step fields do not change between
steps", which the specification does not ask for. Applied by hand (row set to
4 in the reset of the first stage), all twelve runs pass with the new checks
in both simulators, so it stays a survivor.

Survivor 14 holds ``scan_en`` at 1 on pin A of an AND gate whose pin B is tied
to 0 in the RTL until the scan stitch rewires it. The output is 0 either way,
so no property of the RTL can tell the two apart, and it stays a survivor.

Checks seen to fail
-------------------

Each survivor was applied by hand to a scratch copy of ``rtl/``, ``tb/``,
``tools/`` and ``tests/cases/`` outside the repository, and ``tb/run.sh`` and
``tb/run.sh simulator`` were run there. The edits, none of them committed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit in the scratch copy
   * - 13
     - ``rtl/lrc_gf_inverter.sv``: both ``ready <= 1'b0`` become ``ready <= 1'b1``
   * - 13, early ready
     - ``rtl/lrc_gf_inverter.sv``: ready rises on ``phase[9]`` instead of
       ``phase[10]``, one phase before the last squaring, for the second
       inverter assertion
   * - 90
     - ``rtl/lrc_reconstruction_slice.sv``: ``update <= (INDEX == 4)`` in
       reset, with the slice index passed as a parameter from the array
   * - 94
     - ``rtl/lrc_syndrome_array.sv``: ``edge_scope_write <= 1'b1`` in reset
   * - 26
     - ``rtl/lrc_sequencer.sv``: ``line_control[0].row <= 3'd4`` after
       ``line_control[0] <= '0`` in reset

First failing line of ``test=resets`` in Verilator, with the time in ps. The
other runs fail on the same assertion::

    13:  [182000] %Error: lrc_inverter_checks.sv:28: Assertion failed in lrc_tb.dut.u_elimination.u_inverter.u_inverter_checks:
         inverter checks: lrc_tb.dut.u_elimination.u_inverter.u_inverter_checks: ready is still high in the cycle after a start
    13, early ready:  [188000] %Error: lrc_inverter_checks.sv:34: ... ready with 38a1, which is not the inverse of b0de
    90:  [2000] %Error: lrc_reset_checks.sv:19: Assertion failed in lrc_tb.dut.u_reconstruction_array.g_slice[4].u_slice.u_reset_checks:
         reset checks: ...: accumulator update, result load is 10 after a clock edge in reset
    94:  [2000] %Error: lrc_reset_checks.sv:19: Assertion failed in lrc_tb.dut.u_syndrome_array.u_reset_checks:
         reset checks: ...: matrix write, scope write, matrix swap is 010 after a clock edge in reset

.. list-table::
   :header-rows: 1

   * - Fault
     - Verilator, twelve runs
     - Simulator, twelve runs
     - Unchanged RTL
   * - 13
     - 12 fail
     - 12 fail
     - 12 pass in both
   * - 13, early ready
     - 2 of 2 run fail (``vectors``, ``resets``)
     - 12 fail
     - 12 pass in both
   * - 90
     - 12 fail
     - 12 fail
     - 12 pass in both
   * - 94
     - 12 fail
     - 12 fail
     - 12 pass in both
   * - 26
     - 12 pass
     - 12 pass
     - 12 pass in both

The first simulator runs of these faults printed the assertion's ``ERROR``
line and still passed, because the simulator ends such a run with exit
status 1 after ``BENCH PASS``, and ``tb/run.sh`` read only the log. It now
fails a run on a nonzero exit status as well. Until then a failed bound
check or RTL assertion passed its run in ``tb/run.sh simulator``, the STRIPES
checks included. Verilator's runs were not affected.

Runs on the unchanged design
----------------------------

``tb/run.sh`` and ``tb/run.sh simulator`` pass all twelve runs with the
checks, and ``BENCH_LANES=4 tb/run.sh verilator test=workload`` passes with
1,536 cycles per slice. CPU time of the twelve Verilator runs, from the
runner's own report (the spread between repeats is about 2 s):

.. list-table::
   :header-rows: 1

   * - Bench
     - Build
     - CPU time of the twelve runs
   * - without the new checks (commit 945db40)
     - 53 s
     - 27.9 s
   * - with them
     - 69 s
     - 29.5 s

Sign-off's bench does not take the bound checks, because they name signals
inside the design, so its run time (36.1 s of the 40 s budget in the run
below) and its mutants figures do not change with them.

Sign-off
--------

``signoff run signoff/ilminster_lrc.toml --only bench,mutants,coverage --out
build/so_mut`` at commit ffe949e, in 7.5 minutes::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 449 s
            note: survivor 13 (all): rtl/lrc_gf_inverter.sv:80: u_elimination.u_inverter.ready stuck at 1 ...
            note: survivor 14 (all): rtl/lrc_scan_out.sv:13: ... scan_en stuck at 1 at pin A of g_scan[7].u_scan_out.u_gate
            note: survivor 26 (all): bit 11 of a constant inverted in 'memwr_v2', in the logic of u_sequencer.line_control ...
            note: survivor 90 (control): rtl/lrc_reconstruction_slice.sv:83: ... u_reconstruction_array.g_slice[4].u_slice.update
            note: survivor 94 (control): rtl/lrc_syndrome_array.sv:86: ... u_syndrome_array.edge_scope_write
    SIGNOFF PARTIAL ilminster_lrc (not signed off): 3 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 5dd38c3
     - This run
   * - Mutants caught, all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants caught, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Survivors
     - 13, 14, 26, 90, 94
     - 13, 14, 26, 90, 94
   * - Coverage, lines / branches
     - 99.4% / 99.0%
     - 99.4% / 99.0%

The RTL did not change, so the draw is the same, and the verdict is PARTIAL
only because the other checks were not run. Sign-off still counts 13, 90 and
94 as survivors. It judges a mutant by its own bench, which must not reach
inside the design, and none of the three shows at a port. The testbench's
twelve runs in ``tb/run.sh`` catch them.
