Release 1.6: five port mends and a new layout
=============================================

Release 1.6 mends five faults that simulation of the release 1.5 RTL showed
at the ports, at two and at four lanes, and lays the block out again from
synthesis to GDS. None of the faults corrupted, lost or doubled rebuilt data
or a status beat. The RTL change reaches the ingest's state machine, the
sequencer's inverse load timing and the drain's buffer release, which no
metal-only change can make, and the flow closes a layout of the RTL in about
five minutes at eight threads, so a new layout run was chosen over an
engineering change on the routed database.

Faults and tests
----------------

Each fault has a run of the top-level testbench, written from the interface
and specification by an author who did not write the mends. The runs before
the mends are of the RTL of commit 72498b2 (release 1.5's RTL) with the
testbench of the release; the runs after are of the release RTL. Both at
588 ps, in Verilator.

.. list-table::
   :header-rows: 1

   * - Fault and test
     - Before (72498b2)
     - After (release RTL)
     - Mend commits
   * - Ready and valid outputs high at the first acting edge of a reset
       (``test=port_resets``, e2de37d)
     - FAIL at both lane counts: ``P+2 (cycle 197): s_axis_tready 1 with
       s_axis_tvalid 1``; in an m_axis burst ``m_axis_tvalid 1``; control
       reset: ``awready 1 wready 1 arready 1 (arvalid 1)``
     - PASS: every ready and valid low at P + 2 to P + 5 in all three cases
     - 237b417, 5c5c74b, f839abf, fcdf5f7, 09adae6
   * - DISCARD late (``test=discard_timing``, 0eb8015)
     - FAIL: ``irq (DISCARD) set by edge 185, 8 cycles after the discarded
       beat at edge 177, due by edge 181``; case (b) 146 cycles at two lanes,
       114 at four; with the first stripe of four slices, not set within
       2,000 cycles
     - PASS: 2, 1, 1 and 2 cycles after the beat, at both lane counts
     - 3207bc3
   * - Input stall after every header (``test=header_stall``, c3386d8)
     - FAIL: ``s_axis_tready low at 5 edges (first 167, last 171) after 6
       beats from edge 161``; at four lanes 513 cycles a stripe at N = 64 and
       1,537 at N = 192
     - PASS: 1,012 beats at one a cycle, stall 0; 512 and 1,536 cycles a
       stripe at four lanes (1,024 and 3,072 at two)
     - 12aa90a
   * - Long turnaround between stripes (``test=turnaround``, b68106f)
     - FAIL: two lanes ``518 cycles a stripe in steady state, over 512``;
       four lanes ``its slice starts 47 cycles after the last slice of the
       12 x 8 stripe at m_axis, over 31``
     - PASS: 512 cycles a stripe at two lanes; 47 at two lanes and 31 at
       four between the slices, each at its bound
     - 4dd7d74, 7a31a67
   * - Slow later slices of the smallest stripes (``test=small_slices``, 61d5606)
     - FAIL at four lanes: ``slices 16 24 16 24 16 24 16 cycles apart at
       m_axis, over 16``; N = 3 and 4 with two erasures 32/33 and 32/34
       against 32. Passes at two lanes, as the fault is a four-lane one.
     - PASS: 16, 32 and 32 cycles a slice at four lanes (32, 64 and 64 at
       two)
     - 6fc56e3

The turnaround was first mended with B's first pass held six cycles after
the go, which left it one cycle over the bound (16 against 15 at e_A = 1,
N_B = 2), because the pipeline unit bench's solver stand-in failed a hold of
five: it counted B's own first pass as a syndrome of the previous stripe in
flight during the load. That check was narrowed to syndromes of an earlier
load, the order of each syndrome against its own inverse staying checked
where the syndromes arrive, and the hold of five meets the bound. The
narrowed check still fails when the go comes six cycles early.

The ready and valid mend moved two reset outcomes of the STRIPES read. The
handshakes now clear at the edge before the control reset acts, so a read
whose sample edge is that edge gets no RVALID, and its request to the core
domain is dropped from the same edge so that it clears nothing. The bound
STRIPES check had failed ``test=resets`` until the request was dropped
there. The testbench's case with RREADY held back, whose reset first acts
one edge after the sample edge, expected the sample's beats lost, which held
while RVALID still rose at the sample edge. It now expects them returned by
the next read, as the interface's outcome table gives. The response
monitor likewise excuses a response that changes at the edge before the
reset acts.

Every run of ``make test`` passed on the release RTL: 68 model tests, 6 unit
benches, 17 top-level runs at two lanes, 4 at four lanes and the gate checks
in both simulators (3 min 45 s).

Layout
------

The release was laid out once, from synthesis to GDS at eight threads, with
the flow, floorplan, constraints and settings of release 1.4 (build inputs
of commit cda0434, whose RTL is the release's). The stages took 4 min 28 s.
Synthesis gives 72,109 cells against release 1.5's 71,203, most of the
difference in the drain's larger spill queue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Note
   * - placement
     - -17.8 ps
     - not timed
     - placement parasitics; worst in the elimination ring, a unit the
       release does not change
   * - clock tree
     - +28.7 ps
     - -35.8 ps
     - 79,069 cells, 7.7% SLVT
   * - global route
     - +37.4 ps
     - -38.8 ps
     - no overflow
   * - detailed route
     - +38.4 ps
     - -37.1 ps
     - no router marker
   * - engineering change
     - +29.5 ps
     - +0.6 ps over the 6 ps margin
     - clock pad sized on the routed wires (spread 55.9 to 45.6 ps by the
       stage's measure), three hold rounds, 449 delay cells, no marker

The placement's negative slack is closed by the clock tree stage's repair,
as in release 1.4, so the run went on. The final DEF
(06793a961d3386504eb46fe0dfb6bcf4) and netlist
(d8f99b4379706acd7c6836772d4d493b) were built again after the sign-off
bench list changed in ``design.json``, an input of synthesis, and came out
byte for byte the same.

Sign-off
--------

``signoff run signoff/ilminster_lrc.toml --record`` on that layout (run
``release_1_6_record``) passed 29 checks and wrote 13 figures to
``runs/signoff.csv``. It failed the faults check alone: the planted fault
``write_response_reset_rtl`` is a patch of the register block that no longer
applied once the write handshakes moved into a block of their own. The
patch was written again and catches its fault (``reset_x: bench FAIL,
control outputs unknown in 40 of 40 cycles``). Lines of the run::

    PASS  slack        36 of 36 items passed, 339 s
    PASS  frozen       4 of 4 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1612 s
    ERROR faults       12 of 13 items passed, 101 s
    figures: bench_slice_cycles=3072 synth_cells=72109 ... power_mw=69.963 period_ns=0.588
             setup_slack_ns=0.033782 hold_slack_ns=0.004957

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup at SS / TT / FF
     - +32.6 / +98.5 / +128.0 ps
     - +33.8 / +93.1 / +120.5 ps
   * - worst setup path at SS
     - ``s_axis_tdata[2]`` into ``main_data_q[2]``
     - ``s_axis_tvalid`` into ``u_ingest.ready_q``
   * - outputs at SS
     - +91.4 ps (release 1.4)
     - +93.1 ps
   * - hold at SS / TT / FF
     - +19.5 / +14.0 / +5.2 ps
     - +19.9 / +13.3 / +5.0 ps
   * - power at TT, workload
     - 70.30 mW
     - 69.96 mW
   * - static drop VDD / VSS
     - 0.66% / 0.74%
     - 0.66% / 0.54%
   * - port register skew, core_clk at SS (limit 30 ps)
     - passed
     - 4.7 ps
   * - router violations, opens, shorts
     - 0
     - 0

Own checks on the same layout (``make checks``, ``make check``, ``make
equivalence``, ``make views``, ``make slower-grade``): clock tree PASS in
both modes (SS insertion 318.55 ps, spread 45.58 ps; FF 214.04 / 35.63 ps;
TT 250.12 / 38.78 ps), 40 accumulator loops met at SS with OCV
(multiply-accumulate +48.6 ps, Horner +61.0 ps), 11.25% SLVT, utilization
71.20%, scan shift through 16 chains, no unknown control output after reset
in RTL and netlist, 449 hold repair cells, floorplan check passed, equivalence
proved with paired registers and clock gate copies, the LEF abstract byte
for byte that of the rebuilt release 1.3, and the 1.45 GHz grade with
+133.5 ps at 690 ps and 59.90 mW.

Mutants and faults
------------------

The record run's mutants check passed with six survivors. Five are those of
release 1.5 (``runs/mutant_tests.rst``: the inverter's ready, a scan output
gate, a bit of the sequencer's line control and two reset constants), under
new numbers. The sixth was new: mutant 98 inverts ``main_last_q`` in the
ingest's hold of a sector end or last beat while a header check is pending
(``rtl/lrc_ingest.sv``, ``data_take``). It stalls the beats that follow a
header, which ``test=header_stall`` fails. The five port runs were added
to the runs of sign-off's bench (``design.json``), and a run of ``signoff
run --only bench,gatesim,mutants,faults`` on the same layout then passed
bench 21 of 21, gate-level runs 34 of 34, mutants with the five old
survivors and mutant 98 killed, and faults 13 of 13 with the rewritten
planted fault. But sign-off's bench takes twelve runs at most, and the CI
run of that commit (8d45104) failed the design check (``bench/runs: 17
runs (at most 12)``). The twelve runs of release 1.0 stay, so the port runs
left sign-off's bench again and run in ``make test``, and mutant 98
survives sign-off's draw. Applied by hand to a copy of the release RTL, it
fails ``test=header_stall`` and passes the sign-off runs tried beside it::

    FAIL test=header_stall (1 s wall, exit 1): ERROR cycle 1175: 8 x 8 stripe with sector 63 erased,
      at an idle block: s_axis_tready low at 4 edges (first 167, last 170) after 6 beats from edge 161,
      before both halves are full (1012 beats)
    PASS test=workload, test=random,seed=1, test=flags, test=framing, test=review

Not run or open
---------------

- The inverse load takes 12 cycles from go to done, against the plan's ten.
- The port runs are in ``make test`` only, since sign-off's bench is full
  at twelve runs, and mutant 98 survives sign-off's draw.
- ``rec_idle`` is no longer read by the sequencer. The reconstruction array
  still makes it, for its unit bench, and synthesis removes it from the
  block (no cell of that name in the final netlist).

Bound checks after the release
------------------------------

The bound STRIPES check and the register gate check of the locked testbench
were written before the port reset and the header check in DATA. The
STRIPES check took a read as ended before its sample edge when RVALID was
low in the first cycle of a control reset, so a read whose data waited with
RREADY low for a reset that first acts two or more edges after the sample
edge would have failed it, and no run reached that case. The register gate
check's ``decide`` row saw no cycle, and no row named the context loads of a
header check that completes in DATA. Both are now the lock's mended copies,
with the RTL, constraints and layout unchanged.

``test=resets`` gains the STRIPES read with RREADY held back whose control
reset pin is first sampled low at the sample edge (A + 2), so that the port
reset clears RVALID at A + 3 and the control reset first acts at A + 4::

    cycle 17323: STRIPES read with RREADY held back, control reset from two edges after the sample edge: ended without data, then 00000000

It passes with the mended check in Verilator and in the simulator and fails
in both with the copy before it::

    STRIPES checks: a STRIPES read that a control reset ended before its sample edge cleared the counters

With the reset pin moved one control cycle earlier (the earlier case's
timing), the run fails on the case's own checks ("RVALID did not rise
before the control reset pin was first sampled low" and "the next read gave
00020003, where the beats of the sample are lost"). The seventeen runs of
``tb/run.sh`` pass in Verilator. The gate check runs and their sums are in
``runs/register_gate_checks.rst`` (Results on the release 1.6 RTL).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``release_1_6_make_signoff``
     - ``make signoff`` of a clean clone of commit 8ae552b beside the locked
       files, with an empty build folder and HOME
     - release 1.3 rebuilt equal to its checksums; final DEF and netlist
       equal to the record build's; every own check, the floorplan check
       and the equivalence proof passed; SIGNOFF PASS, 31 passed, faults 13
       of 13, record 15 of 15; exit 0 after 2,377 s, beside CI
   * - ``release_1_6_release``
     - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 31 passed, faults 17 of 17, record 15 of 15, 1,598 s
   * - ``make releases``
     - in the same clone after its sign-off, beside the release run
     - the release 1.0 start and releases 1.1, 1.2 and 1.3 equal to their
       checksums, 718 s
   * - ``release_1_6_ci``
     - ``.ci/run`` in a clean clone of 8ae552b with an empty HOME
     - passed in 1,022 s, the early sign-off in 218 s
       (``runs/ci_steps.rst``)
