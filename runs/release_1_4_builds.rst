Release builds from release 1.4 on
==================================

Cause
-----

Release 1.4 is the 1.7 GHz grade of the same block, in which the release 1.3
RTL is laid out again at 588 ps (core_clk) and 1,176 ps (ctrl_clk). The old period of
690 ps was written in several places: the design description (0.69 and
1.38 ns, which sign-off passes to every bench run), the functional SDC, the
release port comparison (``+period_ns=0.690``), the reset check's bench (a
half period of 0.345 ns) and the global routing slack gate of -35 ps, which
is 5% of 690 ps. The locked bench scripts default to 0.690 ns.

Release 1.3 read the same design description and SDC, so changing them in
place would have left the checkout unable to rebuild release 1.3, whose
layout is sign-off's frozen start and which stays signed off at its own
commit under the 690 ps limits.

Fix
---

The period is set in ``design.json`` and ``constraints/func.sdc`` alone, and
everything else reads it from the design description:

.. list-table::
   :header-rows: 1

   * - Consumer
     - Before
     - Now
   * - ``make test`` bench and gate check runs
     - the locked scripts' default, 0.690 ns
     - ``PERIOD_NS`` from ``design.json``, read once by the ``Makefile``
   * - Global routing slack gate (``ROUTE_MIN_SLACK``)
     - -35 ps
     - 5% of the core period below zero, -29.4 ps
   * - ``checks/release_diff/release_diff.py``
     - ``+period_ns=0.690``
     - ``+period_ns`` from ``design.json``
   * - ``checks/reset_x`` bench
     - half period 0.345 ns in the bench
     - period from ``design.json``, written by the script into an include
       file of the work folder
   * - Sign-off's two planted gate enable faults
     - ``tb/gate_checks.sh`` at its default, 0.690 ns
     - ``make gate-checks``, which passes ``PERIOD_NS``

The stage report compares the slack with ``MIN_SETUP_SLACK`` in a Tcl
``expr``, which takes a decimal, so -29.4 is passed as it is.
``tests/test_periods.py`` holds every clock of ``constraints/func.sdc`` to
the period of the same port in ``design.json``, and runs in ``make test``.

Release 1.3 is kept in the same way as release 1.2. Its copy in
``build/release_1_3/source`` takes the 65 files of
``eco/release_1_3_inputs.sha256`` (commit 45aba9c: ``Makefile``,
``design.json``, ``constraints/``, ``flow/``, ``rtl/``, ``tools/checks.mk``,
``tools/synth.tcl`` and ``tools/tools.mk``). At this branch
``eco/release_1_3_inputs.patch`` recreates the ``Makefile``, ``design.json``
and ``constraints/func.sdc``, and ``tools/release_1_3.patch`` holds no file.
The copy's own make runs ``make final`` at 8 threads, and its final DEF and
netlist are checked against ``eco/release_1_3.md5``. The release 1.1 and 1.2
patches now recreate ``design.json`` and ``constraints/func.sdc`` as well.

``make releases`` rebuilds releases 1.0 and 1.1, then 1.2, then 1.3, stops at
the first that fails, and prints its elapsed time either way. ``make
signoff`` rebuilds release 1.3 alone, and sign-off's ``[frozen]`` start is
the rebuilt release 1.3 final DEF. The planted fault
``release_1_3_not_released`` takes the place of ``release_1_2_not_released``.
``make release-patch`` writes the manifests and patches of all three
releases.

Read set
--------

Run (a) was made under a system-call trace of every file call. Of the 65
listed files the copy's make opened 48. The other 17 are the rest of
``flow/`` (the change stage, pictures, views, reports and the power
breakdown script) and ``constraints/shift.sdc``, which are listed with their
folders. The copy's make opened no file of the checkout outside the build
folder. The files that it looked for and did not find were make's ``RCS``
and ``SCCS`` folders, the stock flow's optional ``settings.mk``, the Python
version file, and logs and modules that the tools probe for
(``abc.history``, ``defRWarning.log``, ``lefRWarning.log``,
``ilminster_lrc.totCap``, ``enumerator.so``, ``fiber.so``, ``thread.rb``).
The release 1.3 build therefore reads nothing outside the release 1.2 list,
and the same list is used.

Runs
----

All runs were made on 2026-12-26 in the worktree of branch ``infra14``, one
layout at a time at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and change
     - Time
     - Result
   * - (a) ``make release-1-3`` with an empty build folder, under a
       system-call trace
     - ecd9830
     - 01:16:38 to 01:22:31 UTC, 353 s
     - release 1.3 equal to its checksums
   * - (b) release 1.4 settings planted, ``make release-patch``, the
       release folders removed, ``make releases THREADS=4``
     - 25d2ff6 with ``SETUP_SLACK_MARGIN`` 40 to 30 in ``flow/config.mk``
       and the core period 0.588 to 0.56 ns in ``design.json``
     - 01:28:19 to 01:47:13, 1,134 s (releases 1.0 and 1.1 425 s, 1.2
       384 s, 1.3 319 s)
     - all four equal; each copy ran at 8 threads with ``THREADS`` cleared,
       and the release 1.3 copy held 0.69 ns and a margin of 40
   * - (c) release 1.3 input planted that no patch recreates, without
       ``make release-patch``
     - 25d2ff6 with ``SETUP_SLACK_MARGIN`` 40 to 30 in ``flow/config.mk``
     - 8 s
     - releases 1.0 to 1.2 equal (their patches recreate the file); release
       1.3 stopped at the manifest check with exit 2, no ``source`` or
       ``source.new`` left
   * - (c2) the input restored, ``make releases``
     - 25d2ff6
     - 9 s
     - all four equal, no stage redone
   * - (d) ``make release-1-3-check`` with one cell of the rebuilt final DEF
       moved one site (``tests/faults/move_cell.py``), then with the DEF
       restored
     - 25d2ff6
     - 1 s each
     - exit 2 with "The rebuilt release 1.3 differs from the release 1.3
       layout"; then equal
   * - (e) ``tests/test_periods.py`` with ctrl_clk at 1380 in
       ``constraints/func.sdc``, then restored
     - the worktree before 25d2ff6
     - under 1 s each
     - 1 failed, 3 passed; then 4 passed
   * - (f) ``make check-reset-rtl``
     - the worktree before 25d2ff6
     - 2 s
     - PASS, both resets asserted at 2.352 ns (four core cycles of 0.588 ns)
   * - (g) ``checks/release_diff/release_diff.py test=axil`` against
       83de101
     - 25d2ff6
     - 62 s
     - PASS, 7,677 edges with no difference; the bench printed "core clock
       0.588 ns, control clock 1.176 ns"
   * - (h) ``make test``
     - 25d2ff6
     - 01:52:56 to 02:01:28, 512 s
     - 62 tests, 6 unit benches, 12 bench runs, the four-lane workload and
       12 gate check runs in each simulator passed, every bench run at
       0.588 ns; the workload measured 3,072 cycles per slice at two lanes
       and 1,536 at four
   * - (i) the two planted gate enable faults of the sign-off
       configuration, each patch applied by hand and ``make gate-checks
       GATE_RUNS=test=workload`` run, then without a patch
     - bac9040
     - 36 s, 46 s and 40 s
     - exit 2 with "SRAM gate checks" and "Register gate checks" at
       0.588 ns; then 1 passed

Run (a) printed, with the stage lines left out::

    Rebuilding release 1.3 in build/release_1_3
    env -u CONSTRAINTS_DIR -u CHECK_SIMULATOR make --no-print-directory
        -C build/release_1_3/source BUILD=.../build/release_1_3 THREADS=8 final
    final/ilminster_lrc.def: OK
    final/ilminster_lrc.v: OK
    The rebuilt release 1.3 equals the release 1.3 layout

Run (b) ended with::

    The rebuilt start equals the release 1.0 layout
    The rebuilt release 1.1 equals the release 1.1 layout
    The rebuilt release 1.2 equals the release 1.2 layout
    The rebuilt release 1.3 equals the release 1.3 layout
    make releases took 1134 s

Run (c) printed::

    The rebuilt release 1.2 equals the release 1.2 layout
    flow/config.mk: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    The copy differs from the release 1.3 build inputs: a file that
    eco/release_1_3_inputs.patch tools/release_1_3.patch do not recreate
    has changed since release 1.3. Run make release-patch to write the
    patches again.
    make releases took 8 s

Run (e) failed with::

    AssertionError: ctrl_clk: func.sdc gives 1380 ps, design.json 1176 ps
    FAILED tests/test_periods.py::test_functional_period_matches_description[ctrl_clk]

Period search
-------------

The old period was searched for with::

    git grep -nE '690|0\.69|1380|1\.38|1\.45 ?GHz'

After the fix these hits remain:

.. list-table::
   :header-rows: 1

   * - Files
     - Why they stay
   * - ``eco/release_1_1_inputs.patch``, ``eco/release_1_2_inputs.patch``,
       ``eco/release_1_3_inputs.patch``
     - ``constraints/func.sdc`` and ``design.json`` as they were at each
       release, recreated in its copy
   * - ``Makefile`` (release 1.3 variables), ``eco/release_1_3.md5``,
       ``tools/README.rst``
     - they describe release 1.3, which is built at 690 ps
   * - ``tb/run.sh``, ``tb/gate_checks.sh``, ``tb/lrc_tb.sv``
     - locked bench defaults, which ``make test`` overrides with
       ``PERIOD_NS`` and sign-off with the design description
   * - ``tb/unit/lrc_arrays_tb.sv``, ``tb/unit/lrc_solver_tb.sv``
     - locked unit benches, whose locked run script passes no period
   * - ``signoff/ilminster_lrc.limits.toml``
     - locked; the SRAM power comment names 1.45 GHz as the base of its
       scaling, and ``33690`` is the die area bound
   * - ``eco/release_1_0.md5``, ``eco/release_1_3_inputs.sha256``,
       ``flow/pins.csv`` line 1
     - checksums that contain the digits
   * - ``flow/pins.csv`` line 271
     - a pin coordinate, 41.388 um
   * - ``tests/cases/vectors.hex``
     - hexadecimal test vectors that contain the digits
   * - ``README.rst``, ``doc/``
     - documents, which are brought to release 1.4 separately
   * - ``runs/``
     - records of earlier runs

Not checked
-----------

No release 1.4 layout was built here, so the global routing gate at
-29.4 ps was not reached by a run, and neither ``make signoff`` nor
sign-off's ``frozen`` and ``faults`` checks were run on the new
configuration. It passed ``signoff validate``. The planted fault
``release_1_3_not_released`` was seen to fail only by hand in run (d).
The full port comparison (twenty runs in each simulator), the reset check
on a netlist and ``.ci/run`` were not run.
