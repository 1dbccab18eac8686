Release 1.2
===========

The release was built from a clean clone of commit 83de101 in a fresh
folder beside the locked files, with an empty build folder and an empty
HOME. ``make signoff`` ran first, and then ``signoff run
signoff/ilminster_lrc.toml --release --out build/signoff/release`` on the
same build. ``make signoff`` rebuilt releases 1.0 and 1.1 from the committed
manifest and patches (both equal to their checksums), laid release 1.2 out
from synthesis to GDS at 8 threads, wrote the hand-off views, ran the whole
sign-off, and then the own checks, the floorplan check and the equivalence
proof. The release 1.2 final DEF and netlist (MD5 e31f59b1f253fd81151507df6b1084e6
and 5e6a0e49fe48b6c3197fe983c724023a) came out byte for byte equal to those
of the layout of commit 1d9facf, on which the sign-off figures were recorded
(``runs/release_1_2_layout.rst``), and to those of the CI run of the same
commit.

``make signoff``
----------------

``make signoff`` passed and took 3,137 s (52.3 minutes) at 8 threads, with
``.ci/run`` of the same commit running beside it for its first 29 minutes::

    The rebuilt start equals the release 1.0 layout
    The rebuilt release 1.1 equals the release 1.1 layout
    ...
    ECO: hold repair cells: buffers 0 delay 807
    ECO: router markers 0
    ...
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 95 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  design       14 of 14 items passed, 141 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  macros       11 of 11 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  crossings    4 of 4 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  electrical   13 of 13 items passed, 438 s
    PASS  corners      11 of 11 items passed, 460 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  slack        36 of 36 items passed, 468 s
    PASS  frozen       4 of 4 items passed, 563 s
    PASS  lvs          7 of 7 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 1224 s
    PASS  constrained  19 of 19 items passed, 1228 s
    PASS  clocks       16 of 16 items passed, 1228 s
    PASS  sdc          21 of 21 items passed, 1228 s
    PASS  rtl          7 of 7 items passed, 1255 s
    PASS  power        4 of 4 items passed, 1277 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  routing      6 of 6 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  ir           2 of 2 items passed, 1566 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       12 of 12 items passed, 59 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_slice_cycles=3072 synth_cells=70377 die_area_um2=33689 core_area_um2=32152 cell_area_um2=13110 wire_length_um=5.041e+05 power_mw=112.33 period_ns=0.69 setup_slack_ns=0.056326 hold_slack_ns=0.003557 timed_endpoints=95482 exceptions=2 excepted_endpoints=16
    SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels

The own checks, the floorplan check and the equivalence proof followed::

    clock_tree: slow           287.10        43.28         none PASS
    clock_tree: fast           195.65        32.69         none PASS
    clock_tree: typical        226.34        34.63         none PASS
    worst horner loop: slice 6 lane 0, slack 87.5 ps, latency 274.5 ps launch, 236.0 ps capture
    worst multiply-accumulate loop: slice 9 lane 1, slack 55.0 ps, latency 278.0 ps launch, 241.0 ps capture
    vt_share: judged on standard cells without tap, fill and decap: 6.28% SLVT, limit 35.00%
    utilization: cells, taps and macros over the core: 69.72% (target 62.00%)
    scan_shift: 16 chains, 17689 flops, lengths 297 to 1160
    reset_x: bench PASS, control outputs known for 40 cycles
    hold_buffers: 807 hold repair cells, within the limit of 1600
    equivalence: PASS

The clock tree check gave the same figures in shift mode. Sign-off's notes
say what it left out: the SRAMs' timing views are typical only, so paths
through them, their power and the drop are estimates; ASAP7 has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins; the DRC deck ran
on 72 of the die's 357 windows; the rtl check rests 5 of 54,225 compare
points on 20,000 random cycles and compares with ``scan_en`` at 0; and four
faults are planted only with ``--release``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack, func, SS / TT / FF
     - +56.3 / +140.3 / +179.2 ps
     - +45.1 / +149.5 / +197.0 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +14.4 / +9.7 / +3.6 ps
     - +27.4 / +15.4 / +9.0 ps
   * - Setup slack, shift, SS
     - +7.89 ns
     - +7.71 ns
   * - Static drop, VDD / VSS
     - 0.58% / 0.60%
     - 0.95% / 1.79%
   * - Power on the workload
     - 112.3 mW
     - 112.5 mW
   * - Placed cells / cell area
     - 77,788 / 13,110 um²
     - 80,039 / 13,359 um²
   * - Wire length
     - 504,103 um
     - 499,889 um
   * - Frozen against the rebuilt release 1.1 layout
     - ports, pins, pin order and outline kept (4 of 4)
     - ports, pins, pin order, outline and placement kept (6 of 6),
       against the release 1.0 start

``signoff run --release``
-------------------------

``signoff run signoff/ilminster_lrc.toml --release --out
build/signoff/release`` on the same build passed, with all sixteen planted
faults caught (the twelve of ``make signoff`` and the four planted only at a
release: the clock tree check in both modes, equivalence and the engineering
change stage's slew rule), and took 1,886 s (31.4 minutes)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 82 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  macros       11 of 11 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  crossings    4 of 4 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  corners      11 of 11 items passed, 373 s
    PASS  slack        36 of 36 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  frozen       4 of 4 items passed, 450 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  exceptions   3 of 3 items passed, 875 s
    PASS  clocks       16 of 16 items passed, 876 s
    PASS  sdc          21 of 21 items passed, 877 s
    PASS  constrained  19 of 19 items passed, 877 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  routing      6 of 6 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  power        4 of 4 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1354 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       16 of 16 items passed, 515 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels
