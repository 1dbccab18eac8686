Release 1.1
===========

The release was built from a clean clone of commit 5dd38c3 in a fresh
folder with an empty build folder. ``make signoff`` ran first, and then
``signoff run signoff/ilminster_lrc.toml --release --out
build/signoff/release`` on the same build. ``make signoff`` rebuilt the
release 1.0 start from the checkout (its checksum check passed), synthesized
the release 1.1 RTL, ran the change stage and the final stage, wrote the
hand-off views, ran the whole sign-off, and then the own checks, the
floorplan check and the equivalence proof. The final DEF and netlist came out
byte for byte equal to those of the build on which the sign-off record was
made (commit e147ed3).

A first candidate, commit 13439bd, gave SIGNOFF FAIL in ``make signoff`` with
every check passing but ``record``::

    PASS  frozen       6 of 6 items passed, 542 s
    PASS  faults       10 of 10 items passed, 81 s
    FAIL  record       14 of 15 items passed, 0 s
            fail measured: 5 recorded figures were not measured: cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
    SIGNOFF FAIL ilminster_lrc (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The five frozen-layout figures had been added to ``runs/signoff.csv`` by
hand. Sign-off does not record them, so a whole run counts each as a
recorded figure that it did not measure. Commit 5dd38c3 takes them out of
that file, and this record and ``runs/runs.csv`` hold them instead. The
layout of both candidates is the same.

``make signoff``
----------------

``make signoff`` passed and took 2,758 s (46.0 minutes) at 8 threads, with
the ``--release`` run starting beside it for its own checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  parasitics   3 of 3 items passed, 358 s
    PASS  electrical   13 of 13 items passed, 358 s
    PASS  crossings    4 of 4 items passed, 373 s
    PASS  corners      11 of 11 items passed, 384 s
    PASS  slack        36 of 36 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 437 s
    PASS  frozen       6 of 6 items passed, 505 s
    PASS  lvs          7 of 7 items passed, 694 s
    PASS  rtl          7 of 7 items passed, 1018 s
    PASS  exceptions   3 of 3 items passed, 1024 s
    PASS  clocks       16 of 16 items passed, 1027 s
    PASS  constrained  19 of 19 items passed, 1027 s
    PASS  sdc          21 of 21 items passed, 1028 s
    PASS  power        4 of 4 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1333 s
    PASS  routing      6 of 6 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  mutants      2 of 2 items passed, 1453 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 74 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels

    clock_tree: slow           282.33        41.18         none PASS
    clock_tree: fast           186.16        29.24         none PASS
    clock_tree: typical        220.12        33.56         none PASS
    worst horner loop: slice 3 lane 1, slack 69.2 ps, latency 274.1 ps launch, 233.1 ps capture
    worst multiply-accumulate loop: slice 6 lane 1, slack 57.5 ps, latency 269.4 ps launch, 235.3 ps capture
    vt_share: judged on standard cells without tap, fill and decap: 3.70% SLVT, limit 35.00%
    utilization: cells, taps and macros over the core: 70.49% (target 62.00%)
    scan_shift: 16 chains, 17689 flops, lengths 297 to 1161
    scan_shift: PASS
    Floorplan check passed
    equivalence: PASS

The clock tree lines are those of the func mode; the shift mode gave the
same figures. Both reset checks (RTL and netlist) passed. The final DEF has
MD5 5b6ca6527e8f386a6735a19d85a99249 and the final netlist
c2b4f5200ef3220bb6eb79e59101ed4b, equal to those of the recorded build.

``--release``
-------------

``signoff run signoff/ilminster_lrc.toml --release --out
build/signoff/release`` on the same build passed, exit 0 after 2,229 s
(37.2 minutes), with all fourteen planted faults caught, the four release-only
ones included (clock tree in both modes, equivalence on the change stage's
netlist, and the release 1.0 engineering change stage's slew rule, now run in
the start's folder)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 91 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  macros       11 of 11 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  crossings    4 of 4 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 427 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  corners      11 of 11 items passed, 458 s
    PASS  frozen       6 of 6 items passed, 546 s
    PASS  lvs          7 of 7 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 1049 s
    PASS  exceptions   3 of 3 items passed, 1064 s
    PASS  constrained  19 of 19 items passed, 1067 s
    PASS  clocks       16 of 16 items passed, 1067 s
    PASS  sdc          21 of 21 items passed, 1067 s
    PASS  power        4 of 4 items passed, 1214 s
    PASS  routing      6 of 6 items passed, 1259 s
    PASS  gatesim      24 of 24 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1344 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 1499 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       14 of 14 items passed, 711 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels

Some lines of the faults' own logs::

    FAIL  pins as in pins.csv: 1 moved {m_axis_tdata[0] (M4 208.664 50.652 east)}, 0 not in the table, 0 missing
    FAIL  die: 0.0 0.0 208.706 162.419 um, DIE_AREA 0 0 208.706 161.419
    FAIL  column 1: 3 banks at x 12.26, orientation MY R0, expected 3 in MY
    ECO: still over: u_stripe_buffer._1851_ 1335.7 ps against 320.0 ps
    equivalence: FAIL
    The rebuilt start differs from the release 1.0 layout

Frozen-layout figures
---------------------

Sign-off's frozen check compares the final DEF with the rebuilt release 1.0
start (``build/start/final/ilminster_lrc.def``) and keeps ports, pins, pin
order, outline and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 1,344 (the final DEF holds 1,384 new cells; the difference equals the
       40 TIEHI spare cells, which connect to no net)
   * - ``cells_removed``
     - 353, each listed under ``[frozen] except``
   * - ``cells_resized``
     - 13 (LVT to SLVT on paths into the new logic)
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 1,432 (the change stage routed 999 nets whose pins changed; the
       router also rewired neighbouring nets)

Hand-off views
--------------

The views were rebuilt by ``make signoff`` (``build/views/``). The LEF
abstract is byte for byte that of release 1.0. The Ilminster-LRC
integration notes, Release 1.1, say what changed in each view.
