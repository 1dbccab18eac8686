Release 1.3 sign-off
====================

Release 1.3 gates every SRAM clock and three register groups, and lays the
changed RTL out again from synthesis to GDS inside the release 1.2 outline
and pins. Its build inputs are those of commit 45aba9c. The commits after it
change documents, records and ``tools/README.rst`` only.

Runs
----

``make signoff`` ran in a clean clone of 45aba9c beside the locked files,
with an empty build folder and an empty HOME, at 8 threads. It rebuilt
release 1.2 equal to its checksums, laid release 1.3 out with its hand-off
views, and ran sign-off, the own checks, the floorplan check and the
equivalence proof. It ended with exit 0 after 3,009 s (50.2 minutes)::

    The rebuilt release 1.2 equals the release 1.2 layout
    PASS  frozen       4 of 4 items passed, 596 s
    PASS  slack        36 of 36 items passed, 581 s
    PASS  power        4 of 4 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  faults       13 of 13 items passed, 117 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_slice_cycles=3072 synth_cells=70077 die_area_um2=33689 core_area_um2=32152 cell_area_um2=13162 wire_length_um=4.8775e+05 power_mw=59.207 period_ns=0.69 setup_slack_ns=0.072581 hold_slack_ns=0.004407 timed_endpoints=96124 exceptions=2 excepted_endpoints=16
    SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels
    clock_tree: PASS
    clock_tree: PASS
    40 loops timed, 0 failures
    vt_share: PASS
    utilization: PASS
    scan_shift: PASS
    reset_x: PASS
    reset_x: PASS
    hold_buffers: 1040 hold repair cells, within the limit of 1600
    Floorplan check passed
    equivalence: PASS

The lock compared 3 of 3 files, and the faults check planted the thirteen
faults that are not kept for a release, among them the late SRAM gate enable
and the late holding gate enable, each caught by the gate checks.

``signoff run signoff/ilminster_lrc.toml --release --out
build/signoff/release`` on the same build then gave SIGNOFF PASS with all
seventeen planted faults caught, the four release-only ones (clock tree in
both modes, equivalence, the change stage's slew rule) among them, in 2,020 s
(33.7 minutes)::

    PASS  faults       17 of 17 items passed, 544 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels

The release build's final DEF (MD5 a3534aa390f249410076ef5fae437989) and
netlist (ebb71888b8a56b271d6bdc8e8368ab88) are byte for byte those of the
layout recorded in ``runs/signoff.csv`` (run ``release_1_3_run4`` of
``runs/runs.csv``) and of the CI build below.

CI ran ``.ci/run`` in a clean clone of 45aba9c with an empty HOME, beside the
release ``make signoff``, and passed in 1,770 s (29.5 minutes): tests 8
minutes, layout to 16 minutes, then the floorplan check, equivalence, and the
clock tree and scan checks. Its front-end sign-off passed design, bench,
coverage and mutants, with the lock not applicable outside the locked files.
A clean clone of commit 3f79c4f (the README of this release, with the build
inputs of 45aba9c) passed ``.ci/run`` with an empty HOME in 1,225 s
(20.4 minutes), with nothing else running, and built the same final DEF.

``make releases`` then ran in the same clone, after the release run. It
rebuilt the release 1.0 start and the release 1.1 change from an empty
folder, and found release 1.2 as ``make signoff`` had rebuilt it, so it
redid no stage of release 1.2 and checked it again. All three equal their
checksums, exit 0 after 373 s (6.2 minutes)::

    The rebuilt start equals the release 1.0 layout
    The rebuilt release 1.1 equals the release 1.1 layout
    The rebuilt release 1.2 equals the release 1.2 layout

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 target
     - Release 1.3
     - Release 1.2
     - Source
   * - Power, workload at TT
     - 70 mW, designed for about 63 mW
     - 59.2 mW
     - 112.3 mW
     - sign-off power
   * - SRAM model power
     - about 6 mW at the measured duty
     - 7.45 mW
     - 56.46 mW
     - sign-off power, ``flow/power_breakdown.py``
   * - Static drop, worst rail
     - 1.0% each
     - 0.53% (3.70 mV); VSS 3.24 mV
     - 0.58% / 0.60%
     - sign-off ir; ``make drop-maps``
   * - Hold repair cells
     - 1,600
     - 1,040
     - 807
     - hold repair cell check
   * - Hold, SS / TT / FF, func and shift
     - +3 ps
     - +16.2 / +10.9 / +4.4 ps
     - +14.4 / +9.7 / +3.6 ps
     - sign-off slack
   * - Setup at SS, func
     - +40 ps
     - +72.6 ps (TT +157.8, FF +200.1)
     - +56.3 ps
     - sign-off slack
   * - Accumulator loops at SS with OCV
     - all 40 met
     - 40 met, worst +67.3 ps, Horner +95.3 ps
     - +55.0 / +87.5 ps
     - accumulator loop check
   * - Insertion / spread, SS / TT / FF
     - 380 / 50 ps
     - 311.1 / 49.6, 244.5 / 41.9, 209.4 / 37.8 ps
     - 287.1 / 43.3, 226.3 / 34.6, 195.7 / 32.7 ps
     - clock tree check, both modes
   * - SRAM lead, channel A / B / output buffers, SS; FF
     - as large as the spread allows after the gate's delay
     - 10.8 / 6.7 / 8.6 ps; 9.3 / 5.3 / 6.1 ps
     - 25.8 to 29.8 ps; 17.6 to 19.3 ps
     - ``make clock-groups``
   * - SRAM gate enables, setup at SS
     - reported
     - +391.5 ps
     - no gates
     - ``make gate-enables``
   * - Placed cells
     - within 1% of release 1.2 plus the added gates
     - 77,326
     - 77,788
     - sign-off placement
   * - SLVT share
     - 35%
     - 5.52%
     - 6.28%
     - threshold check
   * - Cycles per 192-sector slice
     - 3,072
     - 3,072
     - 3,072
     - sign-off bench

The SS spread is 0.4 ps inside its bound. Its ends are register tree pins
(a reconstruction slice gate copy at 262.3 ps, channel B's
write-data registers at 311.1 ps), with channel A's SRAM gates at 261.5 ps
(``runs/sram_gate_trial.rst``).

Not run at this release: a planted change of a release 1.3 setting and of a
release 1.2 input were run at commit 2b86a73 (``runs/release_1_3_builds.rst``)
and not again on 45aba9c, whose patches were written again by ``make
release-patch``.
