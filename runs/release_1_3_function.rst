Release 1.3 function
====================

Release 1.3 gates the clock of each of the 14 SRAMs in its wrapper
(``lrc_sram_256x64``, ``lrc_sram_128x64``) with a clock gate whose enable is
the chip enable that the SRAM samples on the same edge, and opens every gate
in scan shift. The stripe buffer and the drain take ``scan_en`` for this.
Nothing else in the RTL changed against release 1.2 (commit 83de101), and
``tb/``, ``tests/`` and ``model/`` are byte for byte those of release 1.2.
The testbench and sign-off runs below were made on commit 86f7297, and the
equivalence and comparison runs on the same RTL with their scripts added
(commit e335b35). Every run used 4 threads or fewer while other builds
shared the machine, so the wall times are only a guide.

Testbench
---------

``tb/run.sh verilator`` and ``tb/run.sh simulator`` pass all twelve runs,
and ``BENCH_LANES=4 tb/run.sh verilator test=workload`` passes. The
sustained workload takes 3,072 cycles per 192-sector slice, as in release
1.2, and 1,536 at four lanes. ``tb/pending`` stays empty.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
     - Cycles per slice
   * - ``tb/run.sh verilator``
     - 12 of 12 pass
     - 45 s (build 33 s)
     - 3,072
   * - ``tb/run.sh simulator``
     - 12 of 12 pass
     - 7 s
     - 3,072
   * - ``BENCH_LANES=4 tb/run.sh verilator test=workload``
     - pass
     - 49 s (build 49 s)
     - 1,536
   * - ``tb/unit/run.sh``
     - 3 of 6 pass
     - 292 s
     -
   * - ``python3 -m pytest -q tests``
     - 58 passed
     - 10 s
     -

The three unit bench builds that fail stop before they run::

    FAIL lrc_pipeline_tb_lanes2: build failed, see build/unit/lrc_pipeline_tb_lanes2.build.log
    FAIL lrc_pipeline_tb_lanes4: build failed, see build/unit/lrc_pipeline_tb_lanes4.build.log
    FAIL lrc_front_tb: build failed, see build/unit/lrc_front_tb.build.log

    %Error-MODMISSING: rtl/lrc_sram_128x64.sv:16:3: Cannot find file containing module: 'lrc_clock_gate'
    %Error-MODMISSING: rtl/lrc_sram_256x64.sv:16:3: Cannot find file containing module: 'lrc_clock_gate'

``tb/unit/run.sh`` names the sources of each bench itself, and the lists of
``lrc_pipeline_tb`` and ``lrc_front_tb`` hold the SRAM wrappers but not
``rtl/lrc_clock_gate.sv`` and the model of its kit cell
(``tb/models/kit_cells.sv``), which the wrappers now need. The runner is
locked. The same Verilator commands with those two files added build and
pass all three: ``lrc_front_tb`` with 6,601 checks, and ``lrc_pipeline_tb``
at two and four lanes with 1 passed, 0 failed each.

Since commit 1cb67fb the gates are built only when the top sets the units'
``CLOCK_GATES`` parameter (``CLOCK_GATE`` in the SRAM wrappers), so a unit
instantiated alone keeps its free-running clocks and needs no kit cell. At
commit 2296f02, with the register gates in too, ``tb/unit/run.sh`` passed
all six benches and ``tb/run.sh verilator`` all twelve runs.

Sign-off bench, mutants and coverage
------------------------------------

``signoff run signoff/ilminster_lrc.toml --only bench,mutants,coverage --out
build/signoff/bench`` took 661 s at ``-j 4``::

    PASS  bench        16 of 16 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 657 s
            note: all: set aside by rule, without proof, and redrawn: 12, 17. ...
            note: survivor 13 (all): rtl/lrc_gf_inverter.sv:80: u_elimination.u_inverter.ready stuck at 1 ...
            note: survivor 14 (all): rtl/lrc_scan_out.sv:13: ... scan_en stuck at 1 at pin A of g_scan[7].u_scan_out.u_gate
            note: survivor 26 (all): bit 11 of a constant inverted in 'memwr_v2', in the logic of u_sequencer.line_control ...
            note: survivor 90 (control): rtl/lrc_reconstruction_slice.sv:83: ... u_reconstruction_array.g_slice[4].u_slice.update
            note: survivor 94 (control): rtl/lrc_syndrome_array.sv:86: ... u_syndrome_array.edge_scope_write
    figures: bench_slice_cycles=3072
    SIGNOFF PARTIAL ilminster_lrc (not signed off): 3 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Mutants caught, all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants caught, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Survivors
     - 13, 14, 26, 90, 94
     - 13, 14, 26, 90, 94
   * - Coverage, lines
     - 99.4%
     - 99.4% (1,409 of 1,418)
   * - Coverage, branches
     - 99.0%
     - 99.0% (581 of 587)
   * - Cycles per slice
     - 3,072
     - 3,072

The survivors are those of release 1.2, and the earlier record of the
mutant tests still explains each of them. Sign-off set two mutants aside
without proof and drew others in their place. Mutant 12 holds ``scan_en`` at
0 on the test pin of a join gate in the reconstruction array, and mutant 17
holds ``u_drain.sram_enable[1]`` at 1 on the chip enable pin of output
buffer 1. The second one changes nothing in release 1.3, because the clock
gate of that SRAM still takes the true enable and the SRAM sees no edge
while it is low. The release 1.2 records do not list the mutants that were
set aside, so whether the draw moved cannot be told from them.

Equivalence with release 1.2
----------------------------

``make equivalence-releases THREADS=4`` synthesizes both RTLs and runs the
equivalence checker in four jobs (see ``tools/README.rst``). It took 408 s
with both syntheses and fails, as expected, on the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Job
     - Golden
     - Candidate
     - Result
     - Time
   * - control
     - release 1.2 RTL
     - release 1.2 netlist
     - equivalent, 1,444 points
     - 17 s
   * - forward
     - release 1.2 RTL
     - release 1.3 netlist
     - differs at the 14 SRAM clock pins
     - 150 s
   * - reverse
     - release 1.3 RTL
     - release 1.2 netlist
     - differs at the 14 SRAM clock pins
     - 146 s
   * - ungated
     - release 1.2 RTL
     - release 1.3 netlist, SRAM clock pins joined to ``core_clk``
     - equivalent, 1,444 points
     - 18 s

The checker compares a macro at its pins, and a gated clock pin is not the
free-running one, even though the SRAM ignores an edge whose chip enable is
low. It names exactly the 14 SRAM clock pins as the points that differ and
leaves the rest undecided. Two settings of the checker that could have let a
gated clock pass were tried and gave the same verdict. Its own result lines
are kept in ``tools/equivalence_releases.txt``.

The ungated job proves the release 1.3 netlist equal to the release 1.2 RTL
at the 126 output bits, the register inputs and the other 1,034 SRAM pins,
with ``scan_en`` held at 0, from the resets. The chip enable at each SRAM pin
is therefore proved unchanged. The gate's enable is the same net as that
chip enable, so the only open step is that the gated clock has an edge on
exactly the cycles whose chip enable is high. The port comparison below
covers that step in simulation.

Port comparison in simulation
-----------------------------

``checks/release_diff/release_diff.py`` takes the release 1.2 RTL from git,
renames its modules and package, and puts a wrapper in place of the top that
holds both designs. The candidate drives the testbench, and the wrapper
compares all 15 output ports (126 bits) of the two designs with ``!==`` at
every rising edge of ``core_clk``, where the testbench samples too. The
testbench raises ``ctrl_clk`` together with ``core_clk``, so each control
clock edge is compared as well. The first difference prints the port and
both values and ends the run with an error. The testbench's own checks stay
in, and the runs are the bench's twelve and random seeds 4 to 11. Verilator
starts both designs from zeros, and the simulator starts them from x in four
states, where an x must meet an x. ``make check-release-diff`` runs both.

.. list-table::
   :header-rows: 1

   * - Simulator
     - Lanes
     - Runs
     - Core clock edges compared
     - Differences
     - Wall time
   * - Verilator
     - 2
     - 20 of 20 pass
     - 3,283,082
     - 0
     - 96 s for both simulators, with the build
   * - the simulator
     - 2
     - 20 of 20 pass
     - 3,283,082
     - 0
     -
   * - Verilator
     - 4
     - 20 of 20 pass
     - 2,512,420
     - 0
     - 115 s, with the build

With ``--plant`` the candidate's 128x64 wrapper opens its gate only on reads
(``chip_enable && !write_enable``), so that output buffer writes are lost.
The comparison then fails at the first output beat, in both simulators
(59 s in Verilator with the build, 2 s in the simulator)::

    release_diff: FAIL test=workload (exit 1): release_diff: edge 4743 at 3272.000 ns: m_axis_tdata is 0000000000000000, reference 2e5d16d7731e5e1b
    release_diff: FAIL test=random,seed=1 (exit 1): release_diff: edge 1804 at 1244.000 ns: m_axis_tdata is 0000000000000000, reference ff50e7e4ab9a3e37
    release_diff: PASS test=axil: 7,677 edges, no difference

    release_diff: FAIL test=workload (exit 1): release_diff: edge 4743 at 3272.000 ns: m_axis_tdata is xxxxxxxxxxxxxxxx, reference 2e5d16d7731e5e1b
    release_diff: FAIL test=random,seed=1 (exit 1): release_diff: edge 1804 at 1244.000 ns: m_axis_tdata is xxxxxxxxxxxxxxxx, reference ff50e7e4ab9a3e37
    release_diff: FAIL test=axil (exit 1): release_diff: edge 3666 at 2529.000 ns: m_axis_tdata is xxxxxxxxxxxxxxxx, reference 0000000000000000

The Verilator run of ``test=axil`` passes because no stripe reaches an output
buffer in it. In four states the unwritten buffer reads as x, and that run
fails too.

Open items
----------

- The unit benches test the stripe buffer, ingest and drain without their
  gates, since their locked source lists hold no kit cells. The gated units
  are tested in the top-level testbench and by the gate checks alone.
- The equivalence checker does not prove release 1.3 equal to release 1.2.
  It fails on the gated SRAM clock pins and proves every other point. The
  port comparison in simulation stands in for the clock pins, which is
  evidence from stimulus and not a proof.
- Scan shift is not compared. The testbench holds ``scan_en`` at 0, and so
  does every equivalence job.
- The property that each gated SRAM clock has an edge on every cycle whose
  chip enable is high and on no other cycle outside shift is not part of
  these runs.
