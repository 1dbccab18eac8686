Release 1.0
===========

The release was built from a clean checkout of commit 7756e0c with an empty
build folder. ``make signoff`` ran first, and then ``signoff run
signoff/ilminster_lrc.toml --release --out build/signoff/release`` on the
same build, once at 7756e0c and once more after a fix of two planted faults
(7ee262c), which touches no build input. The final DEF and netlist
came out byte for byte equal to those of the layout of commit e63b3c0, which
gave the figures of the README and of ``runs/two_lanes.rst``.

``make signoff``
----------------

``make signoff`` rebuilt every stage from synthesis to GDS with the change
stage and the hand-off views, ran the whole sign-off, and then the own
checks, the floorplan check and the equivalence proof. It passed and took
2,447 s (40.8 minutes) at 8 threads::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  macros       11 of 11 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  crossings    4 of 4 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  electrical   13 of 13 items passed, 444 s
    PASS  parasitics   3 of 3 items passed, 445 s
    PASS  corners      11 of 11 items passed, 478 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  lvs          7 of 7 items passed, 648 s
    PASS  rtl          7 of 7 items passed, 1042 s
    PASS  exceptions   3 of 3 items passed, 1213 s
    PASS  clocks       16 of 16 items passed, 1216 s
    PASS  constrained  19 of 19 items passed, 1216 s
    PASS  sdc          21 of 21 items passed, 1216 s
    PASS  routing      6 of 6 items passed, 1271 s
    PASS  gatesim      24 of 24 items passed, 1318 s
    PASS  power        4 of 4 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  ir           2 of 2 items passed, 1565 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 33 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ilminster_lrc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    clock_tree: slow           281.89        41.29         none PASS
    clock_tree: fast           185.71        28.88         none PASS
    clock_tree: typical        219.58        33.25         none PASS
    worst horner loop: slice 3 lane 1, slack 68.4 ps, latency 273.8 ps launch, 231.7 ps capture
    worst multiply-accumulate loop: slice 6 lane 1, slack 57.5 ps, latency 269.2 ps launch, 235.1 ps capture
    accumulator_loops: PASS
    vt_share: judged on standard cells without tap, fill and decap: 3.69% SLVT, limit 35.00%
    utilization: PASS
    scan_shift: PASS
    reset_x: PASS
    equivalence: PASS
    make signoff exit 0 after 2447 s

The faults check planted the seven faults that are not kept for a release,
and each own check caught its fault. The record check found the run's 15
main figures within 2% of ``runs/signoff.csv``.

``signoff run --release``, first run
------------------------------------

The first release run of the same build failed in 1,502 s. Every check but
one passed, and the faults check could not plant two of its eleven faults::

    ERROR faults       9 of 11 items passed, 329 s
            error slow_clock_leaf_func: the fault's build failed, which is no catch ...: fault: 0 nets of build/final/ilminster_lrc.spef scaled
            error slow_clock_leaf_shift: the fault's build failed, ...
    SIGNOFF FAIL ilminster_lrc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The two clock tree faults slow down the first clock leaf net of the core
clock in the SPEF. They were written on a layout with a single tree, whose
leaf nets are named ``clknet_leaf_N_core_clk``. Since the clock structure
changed, the leaf nets carry their branch's name (``_west``, ``_sram``,
``_array``), so the pattern found no net. The faults now take the first
leaf net of the array branch. Planted by hand in a copy of the release
build, that fault made the clock tree check fail as it must::

    fault: scaling clknet_leaf_0_core_clk_array by 10
    clock_tree: slow           303.70        63.10         none FAIL
    clock_tree: FAIL

``signoff run --release``, second run
-------------------------------------

With that change (commit 7ee262c) the release run passed on the same build
in 1,727 s (28.8 minutes), with all eleven planted faults caught::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  macros       11 of 11 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    4 of 4 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 815 s
    PASS  exceptions   3 of 3 items passed, 962 s
    PASS  clocks       16 of 16 items passed, 964 s
    PASS  constrained  19 of 19 items passed, 964 s
    PASS  sdc          21 of 21 items passed, 965 s
    PASS  power        4 of 4 items passed, 1013 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  gatesim      24 of 24 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 1180 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 531 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ilminster_lrc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release exit 0 after 1727 s
