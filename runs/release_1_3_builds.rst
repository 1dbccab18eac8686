Release builds from release 1.3 on
==================================

Cause
-----

Release 1.2 was laid out by the main tree from its RTL. Release 1.3 changes
that RTL (the SRAM clock gates of commit 86f7297) and will change layout
scripts and settings, so the checkout no longer builds release 1.2. Sign-off
compares the release 1.3 layout with the release 1.2 layout, and a release
needs releases 1.0, 1.1 and 1.2 rebuilt from committed files.

The RTL commit also changed five RTL files that the release 1.1 copy reads
without writing the release 1.1 patch again, so ``make releases`` at that
commit would have stopped at the release 1.1 manifest check.

Fix
---

Release 1.2 is rebuilt in the same way as release 1.1, from a copy of its
build inputs in ``build/release_1_2/source``:

- ``eco/release_1_2_inputs.sha256`` lists 61 files with their SHA-256 at
  commit 83de101, whose build inputs are those of 33da3ba: ``Makefile``,
  ``design.json``, ``constraints/``, ``flow/``, ``rtl/``,
  ``tools/checks.mk``, ``tools/synth.tcl`` and ``tools/tools.mk``. The
  release 1.2 build reads no file in ``eco/`` or ``checks/``.
- ``eco/release_1_2_inputs.patch`` and ``tools/release_1_2.patch`` recreate
  whole every listed file that differs in the checkout. At commit 2b86a73
  they recreate the ``Makefile`` and the five RTL files of the clock gates,
  and the tools' patch holds no file. The release 1.1 patch was written
  again to recreate the same five RTL files.
- The copy's own make runs ``make final`` at 8 threads, and its final DEF
  and netlist are checked against ``eco/release_1_2.md5``.

``make releases`` now runs ``make release-1-1`` and ``make release-1-2`` in
turn, so that only one layout is rebuilt at a time. ``make signoff`` rebuilds
release 1.2 alone, and sign-off's ``[frozen]`` start is the rebuilt release
1.2 final DEF. Its planted fault ``release_1_2_not_released`` takes the
place of the release 1.0 and 1.1 ones, whose rebuilds ``make signoff`` no
longer makes. ``make release-patch`` writes the manifests and patches of
both releases.

Three gaps of the release 1.1 steps were closed on the way:

- Make puts every variable of its command line into the environment as well
  as into ``MAKEFLAGS``. Clearing ``MAKEOVERRIDES`` kept them off the copy's
  command line only, and a variable that the copy sets with ``?=``, or not
  at all, would still have reached it. The copies' make now runs under
  ``env -u`` for each of them, and for each variable that the main makefiles
  export (``CONSTRAINTS_DIR`` and the simulator command today), so that a
  later export cannot reach a release that does not set it.
- A failed copy step left ``source.new`` behind. The copy is now made and
  checked in one shell, which removes it on any failure, and the old copy
  is removed first, so that no copy stays after a failed check.
- In a clone without the release commits (``git clone --depth 1``), ``make
  release-patch`` wrote empty manifests and patches and exited 0. It now
  stops before it writes anything.

The read set was checked with a system-call trace of run (a). Of the 61
listed files the copy's make opened 48. The other 13 are the rest of
``flow/`` and ``constraints/shift.sdc``, which are listed with their folders.
No file of the checkout outside the copy was opened while the copy was
built, and the only project files looked for and missing were the stock
flow's optional ``settings.mk`` and tool log files.

Runs
----

All runs were made on 2026-12-25 in the worktree of branch ``rel``, with no
change but the one named, one at a time at 8 threads. Runs (b) to (d) were
made at commit 31ef884 first, with the same results, and again at 2b86a73 as
given here.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and change
     - Time
     - Result
   * - (a) ``make releases`` with an empty build folder, under a system-call
       trace
     - 31ef884
     - 20:14:20 to 20:30:50 UTC, 990 s
     - releases 1.0, 1.1 and 1.2 equal to their checksums
   * - (a2) the same without the trace
     - 8575f97
     - 20:33:31 to 20:44:03, 632 s
     - all three equal
   * - (a3) the same with the makefiles' exports cleared
     - 2b86a73
     - 20:44:43 to 20:55:55, 672 s (releases 1.0 and 1.1 387 s, release
       1.2 285 s)
     - all three equal
   * - (b1) release 1.3 setting planted, patches not written again
     - 2b86a73 with ``SRAM_CLOCK_ADVANCE`` 28 to 20 in ``flow/config.mk``
       and a new ``flow/sram_gates.tcl``
     - 3 s
     - releases 1.0 and 1.1 equal; release 1.2 stopped at the manifest check
       on ``flow/config.mk``, no copy left
   * - (b2) the same after ``make release-patch`` (7 files recreated by the
       release 1.2 patches), run as ``make releases THREADS=4
       FINAL_FROM=route SRAM_CLOCK_ADVANCE=38``
     - as (b1)
     - 4 s
     - all three equal; the release 1.2 copy was made again with 28 and
       without ``sram_gates.tcl``, and no stage was redone
   * - (b3) planted change removed, ``make release-patch`` again, ``make
       releases``
     - 2b86a73
     - 1 s and 5 s
     - no file differs from the commit; all three equal
   * - (c) release 1.2 input planted that only the release 1.1 patch
       recreates
     - 2b86a73 with ``flow/clock_prepare.tcl`` taking a gate span 2 sites
       wider
     - 3 s
     - releases 1.0 and 1.1 equal; release 1.2 stopped at the manifest check,
       no ``source`` or ``source.new`` left
   * - (c2) the input restored
     - 2b86a73
     - 4 s
     - all three equal
   * - (d) ``make release-1-2-check`` with one cell of the rebuilt final DEF
       moved one site (``tests/faults/move_cell.py``), then with the DEF
       restored
     - 2b86a73
     - 1 s each
     - exit 2 with "The rebuilt release 1.2 differs from the release 1.2
       layout"; then equal
   * - (e) ``make release-patch`` in a clone of branch ``rel``
     - 2b86a73
     - 1 s
     - manifests and patches written again, no file changed
   * - (e2) ``make release-patch`` in a clone of depth 1
     - 751e62f, then 2b86a73
     - under 1 s
     - at 751e62f empty manifests and patches with exit 0; at 2b86a73
       stopped with exit 2, no file written

Run (a) printed, with the stage lines left out::

    The rebuilt start equals the release 1.0 layout
    The rebuilt release 1.1 equals the release 1.1 layout
    Rebuilding release 1.2 in build/release_1_2
    final/ilminster_lrc.def: OK
    final/ilminster_lrc.v: OK
    The rebuilt release 1.2 equals the release 1.2 layout

Run (b2) cleared the command line and the exports for each copy::

    env -u SRAM_CLOCK_ADVANCE -u FINAL_FROM -u THREADS -u CONSTRAINTS_DIR
        -u CHECK_SIMULATOR make --no-print-directory -C build/release_1_2/source
        BUILD=.../build/release_1_2 THREADS=8 final
    The rebuilt release 1.2 equals the release 1.2 layout

Run (c) printed::

    flow/clock_prepare.tcl: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    The copy differs from the release 1.2 build inputs: a file that
    eco/release_1_2_inputs.patch tools/release_1_2.patch do not recreate
    has changed since release 1.2. Run make release-patch to write the
    patches again.

Integration
-----------

Release 1.3 changes of the RTL and the flow will keep landing after these
commits. After each merge that changes a file listed in either manifest, run
``make release-patch`` in a clone with the whole history and commit the
manifests and patches that it writes, those in ``tools/`` in a commit of
their own. Until then ``make releases`` and ``make signoff`` stop at the manifest check,
as in runs (b1) and (c).

Not checked
-----------

A whole ``make signoff`` was not run, nor sign-off's ``frozen`` or
``faults`` check, because the release 1.3 layout could not be built here:
``make THREADS=8 final`` at 2b86a73 stopped after 87 s in the clock stage
with "the SRAMs form 0 groups by their writing registers, the settings expect
3", as the clock scripts do not yet find the SRAM groups behind the gates.
The configuration passed ``signoff validate``, and the new planted fault was seen
to fail only by hand in run (d). ``.ci/run`` builds no older release and was
not run.
