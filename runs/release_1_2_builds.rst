Release builds from release 1.2 on
==================================

Cause
-----

Release 1.1 was built from the release 1.0 start, which ``make start`` made
from a copy of the checkout's ``Makefile``, ``design.json``,
``constraints/``, ``flow/`` and ``tools/``, with only the RTL restored by a
reverse patch. Every release 1.2 change of a layout script or setting (grid
script, SRAM lead, scan order, hold margins) would therefore have reached
the start, and a lead of 38 ps in place of 30 ps adds a pad buffer ahead of
the SRAM root, so the start would fail its release 1.0 checksums. The
release 1.1 change stage took its scripts from the checkout in the same way.

Fix
---

The main tree now lays release 1.2 out from synthesis (``FINAL_FROM = eco``,
the last netlist is the engineering change stage's), and the start, change
and frozen-list targets are gone from it. Releases 1.0 and 1.1 are rebuilt
by ``make releases`` from committed files alone:

- ``eco/release_1_1_inputs.sha256`` lists the 62 files that the release 1.1
  build reads, with their SHA-256 at commit 6539047: ``Makefile``,
  ``design.json``, ``constraints/``, ``flow/``, ``rtl/``, ``tools/``, the
  two release 1.0 files in ``eco/`` and ``checks/netlist.py``.
- ``eco/release_1_1_inputs.patch`` recreates from an empty file, with its
  release 1.1 content and mode, every listed file that differs in the
  checkout or is gone. ``make release-patch`` writes the manifest and the
  patches from the git history. The tool files' part of the patch has been
  kept in ``tools/release_1_1.patch`` since commit ff445af, after the runs
  below, so that no file outside ``tools/`` names the tools; a copy made
  with the two patches passed its manifest check.
- The copy step takes only the listed files that the patch does not
  recreate, applies the patch and checks the copy against the manifest. A
  release 1.2 change of a file in the patch, or a file that release 1.2
  adds, never reaches the copy. A change of a file that the patch does not
  recreate fails the manifest check.
- The copy's own make (the release 1.1 ``Makefile``) runs at 8 threads. It
  rebuilds the release 1.0 start with its own check against
  ``eco/release_1_0.md5``, makes the change and finishes it, and the final
  DEF and netlist are then checked against ``eco/release_1_1.md5``
  (5b6ca652 and c2b4f520, equal to the release build in the release 1.1
  sign-off folder).

The read set was taken from a system-call trace of run (a). All 62 listed
files were opened, and no file of the project outside the list was looked
for. The only misses were the stock flow's optional ``settings.mk`` and
``private.mk``, which release 1.1 does not have either.

Runs
----

All runs were made on 2026-12-25. The rebuilds ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and change
     - Time
     - Result
   * - (a) ``make releases`` in a clean clone with an empty build folder,
       under a system-call trace
     - 5b04f05
     - 13:54:32 to 14:03:41 UTC, 549 s
     - start equal to release 1.0, release 1.1 equal to its checksums
   * - (b) release 1.2 settings planted in that clone
     - ``SRAM_CLOCK_ADVANCE`` 30 to 38 in ``flow/config.mk`` with
       ``make release-patch`` (4 files recreated), and a new
       ``flow/grid_straps.tcl``
     - 5 s
     - both equal; the copy was made again, its ``flow/config.mk`` holds 30
       and it has no ``grid_straps.tcl``, and its make redid no stage
   * - (c) release 1.1 input planted in that clone
     - ``flow/tapcell.tcl`` with ``-distance 20``, patch not written again
     - 0 s
     - failed at the manifest check
   * - The same clone with the input restored
     - 5b04f05
     - 4 s
     - both equal, nothing redone
   * - ``make releases`` in the worktree
     - aaa5957
     - 517 s
     - both equal, beside a 4-thread check run
   * - Release 1.2 from scratch, ``make final THREADS=4``
     - 5b04f05
     - 405 s
     - final GDS; ``make check`` passed (16 s), ``make equivalence``
       passed (42 s), clock tree in both modes and scan shift passed
       (570 s at 4 threads beside the rebuild)

Run (c) printed::

    flow/tapcell.tcl: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    The copy differs from the release 1.1 build inputs: a file that
    eco/release_1_1_inputs.patch does not recreate has changed since
    release 1.1. Run make release-patch to write the patch again.

With one cell of each rebuilt final DEF moved one site
(``tests/faults/move_cell.py``), ``make release-1-1-check`` printed "The
rebuilt release 1.1 differs from the release 1.1 layout" and ``make
release-1-0-check`` "The rebuilt start differs from the release 1.0
layout", both with exit 2. The netlist of the rebuilt change stage also
equals the release build's (MD5 19851189).

Release 1.2 at this commit has no release 1.2 layout change yet. Its stage
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 flow, layout's extraction
   * - Setup slack, SS / FF
     - +45.9 / +189.3 ps
   * - Hold slack, SS / FF
     - +11.4 / +1.1 ps
   * - Global route overflow, router DRC
     - 0, 0
   * - Standard cells, area, SLVT
     - 77,996, 13,151 um², 3.6%
   * - Clock insertion / spread, func, SS / FF / TT
     - 293.8 / 52.5, 194.2 / 35.1, 229.1 / 41.8 ps

Sign-off
--------

``signoff run signoff/ilminster_lrc.toml --only frozen,faults`` on the
worktree's build (234 s) passed the frozen check, 4 of 4 (ports, pins, pin
order and outline of the release 1.2 layout against the rebuilt release 1.1
layout). The faults check caught 10 of 11: ``slow_horner_loop`` scaled the
loop nets of syndrome slice 4 lane 1 by 4, which left that loop at
+16.5 ps on the new layout. With a factor of 10 the loop check fails at
-509.2 ps, and ``--only faults`` then caught 11 of 11 (61 s), including the
new ``release_1_1_not_released`` and ``start_not_released`` on the start in
``build/release_1_1/start``.

The release-only faults were planted by hand in a copy of the project and
the release 1.2 build. ``inverted_output_bit`` on ``build/eco`` made the
equivalence step fail (exit 2 after 99 s), and ``weak_gate_over_slew`` on
``build/route`` made the engineering change stage print "ECO: still over"
(1,304.9 ps against 320 ps), and ``slow_clock_leaf_func`` made the clock
tree check fail with a spread of 67.4 ps at SS (264 s). ``slow_clock_leaf_shift``
plants the same fault for the shift mode and was not tried.

CI
--

``.ci/run`` passed in a clean clone of commit 9f95e0c with an empty build
folder and an empty HOME in 25 min 31 s (1,531 s), at the default 8 threads.
The steps started at these minutes: tests 0, front-end sign-off in the
background and the release 1.2 layout 7, front-end result and floorplan
check 15, equivalence 15, clock tree and scan chains 16, done 25. The
front-end sign-off passed design, bench, coverage and mutants (450 s), and
the clone's build folder grew to 5.0 GB. The release 1.1 CI took 26 min
with the start and the change in place of the release 1.2 layout.

Not checked
-----------

A whole ``make signoff`` and ``signoff run --release`` were not run, and
sign-off's ``faults`` check ran without ``--release``. The lock check was not
applicable in the CI clone, which had no copy of the locked files beside it. The patch must be
written again with ``make release-patch`` whenever a merge brings a change
of a release 1.1 build input, or ``make releases`` fails at the manifest
check.
