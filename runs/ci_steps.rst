CI steps timed
==============

CI runs the tests, the front-end sign-off, the flow through the change
stage, the early sign-off on the placed DEF, the floorplan check and the
equivalence proof. The whole sign-off, which took about 30 of the 52 to 56
minutes of the earlier CI runs, now runs only in ``make signoff``.

Each step was timed alone on the four-lane design of commit aec3375 with
this commit's scripts, on three cores (the processes pinned to them where a
step does not take a thread count). The flow times come from the stage
records of the clean-clone CI run of aec3375 at eight threads. The whole of
``.ci/run`` was not run in one piece.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Tests
     - ``make test``
     - 8 min 2 s (3 cores)
     - pass, 12 top-level runs and 4 unit benches
   * - Front-end sign-off
     - ``signoff run ... --only lock,design,bench,mutants,coverage``
     - 16 min 44 s (3 cores, 45 CPU minutes)
     - SIGNOFF PARTIAL, 4 passed, lock not applicable in a work tree
   * - Flow through the change stage
     - ``make eco``
     - about 4 min 30 s (8 threads, synthesis to the change stage)
     - setup +41.0 ps at SS, hold +5.8 ps, no router markers
   * - Early sign-off
     - ``signoff run ... --early build/place/ilminster_lrc.def``
     - 5 min 55 s (17 CPU minutes)
     - SIGNOFF PARTIAL, placement, sdc, constrained and exceptions passed
   * - Floorplan check
     - ``make check``
     - 25 s
     - 26 targets passed
   * - Equivalence
     - ``make equivalence``
     - 46 s (3 threads)
     - pass, both jobs equivalent

The sum is about 36 minutes on three cores. The front-end sign-off is the
longest step, and mostly its mutants (about 12 minutes), so it now runs in
the background beside the flow and its verdict is read after the change
stage.

The whole of ``.ci/run`` then ran in one piece on the two-lane design, in a
clean clone of commit d50b186 with an empty HOME, and passed in 20 min 43 s::

    == tests (0 min)
    == front-end sign-off, in the background (9 min)
    == flow through the change stage (9 min)
    == front-end sign-off result (14 min)
    == early sign-off on the placed design (15 min)
    == floorplan check (19 min)
    == equivalence (20 min)
    == done (20 min)
    real	20m43.364s

A clean clone of commit c54ba99, which holds the release record, passed the
same way in 19 min 43 s.

The lock check is not applicable in a clone without the locked files beside
it, as in the step times above.

The early sign-off reads only the placed DEF, the committed constraints of
both modes and the kit. It needs no other build output. Given a DEF that
does not exist it stopped with SIGNOFF ERROR and exit 2, which stops CI.

The routing stage now stops when the router report lists any marker, and
the change stage stops on negative setup at SS as well as on hold, slew
and markers. Unrouted nets, illegal macros and unconnected supplies are
still judged only by the whole sign-off.

Release 1.1
-----------

For release 1.1, ``.ci/run`` rebuilds the release 1.0 start, runs the change
stage and the final stage, and then checks the changed layout against its
start with sign-off's frozen check, the floorplan check, the equivalence
proof, and the clock tree and scan shift checks. The early sign-off on a
placed DEF is gone, since release 1.1 has no placement stage of its own.

A clean clone of commit 13439bd with an empty HOME passed in 27 min 12 s
(1,632 s), while ``make signoff`` of the release ran on the same machine::

    == tests (0 min)
    == front-end sign-off, in the background (6 min)
    == release 1.0 start (6 min)
    == synthesis, change stage and final layout (13 min)
    == front-end sign-off result (16 min)
    == frozen layout against the start (16 min)
    == floorplan check (19 min)
    == equivalence (20 min)
    == clock tree and scan chains (21 min)
    == done (27 min)

In that run the start's checksum check passed (``The rebuilt start equals
the release 1.0 layout``), the front-end sign-off passed bench, coverage and
mutants (lock not applicable in the clone), frozen passed 6 of 6 items, and
the floorplan check, the equivalence proof, the clock tree check and the
scan shift check passed.

A clean clone of commit 95eb549, which holds the release 1.1 record, passed
the same way with an empty HOME in 30 min 16 s (1,816 s) with nothing else
running on the machine. The tests took 9 minutes there against 6 in the run
above::

    == tests (0 min)
    == front-end sign-off, in the background (9 min)
    == release 1.0 start (9 min)
    == synthesis, change stage and final layout (16 min)
    == front-end sign-off result (19 min)
    == frozen layout against the start (19 min)
    == floorplan check (23 min)
    == equivalence (23 min)
    == clock tree and scan chains (24 min)
    == done (30 min)

Full disk
---------

The CI run of commit 1903d6c failed after 21 minutes (1,281 s): the disk
filled up while sign-off's frozen check wrote the start's DEF, and sign-off
stopped with ``OSError: [Errno 28] No space left on device``. Old build
folders of earlier layout runs had taken the machine's disk to 95%, so the
run's own build of about 7 GB did not fit. Nothing in the design or the
scripts had failed.

The old build folders were deleted, and ``.ci/run`` now begins by checking
the free space of the checkout's disk. It stops at once, with the free and
needed space, when less than 15 GB is free (``CI_MIN_FREE_GB`` sets the
floor). Run with ``CI_MIN_FREE_GB=1000`` in a clean clone, it stopped in its
first step with exit 1::

    == free disk space (0 min)
    free: 102 GB; needed: 1000 GB
    not enough free disk space for the build: 102 GB free, 1000 GB needed

A clean clone of commit 945db40 with an empty HOME then passed the whole of
``.ci/run`` in 34 min 49 s (2,089 s), while a sign-off mutants run of the
testbench ran beside it. Its build folder grew to 7.1 GiB at most, sampled
every 30 seconds::

    == free disk space (0 min)
    == installing packages (0 min)
    == tests (0 min)
    == front-end sign-off, in the background (10 min)
    == release 1.0 start (10 min)
    == synthesis, change stage and final layout (18 min)
    == front-end sign-off result (22 min)
    == frozen layout against the start (22 min)
    == floorplan check (26 min)
    == equivalence (27 min)
    == clock tree and scan chains (28 min)
    == done (34 min)

A clean clone of commit c4a8114, which holds the testbench's new bound
checks and runner and this record, passed ``.ci/run`` with an empty HOME in
26 min 36 s (1,596 s), with nothing else running: the tests, the front-end
sign-off (design, bench, coverage and mutants passed, lock not applicable
in the clone), the start's checksum check, frozen 6 of 6 items, the
floorplan check, the equivalence proof, and the clock tree and scan shift
checks.

Release 1.2
-----------

For release 1.2, ``.ci/run`` builds and checks release 1.2 alone: the tests,
the front-end sign-off in the background, the layout from synthesis to GDS,
the floorplan check, the equivalence proof, and the clock tree check in both
modes with the scan shift check. It rebuilds no older release, which
``make signoff`` does.

A clean clone of commit 83de101 with an empty HOME passed in 29 min 19 s
(1,759 s), while the release ``make signoff`` ran beside it at 8 threads::

    == tests (0 min)
    == front-end sign-off, in the background (8 min)
    == synthesis and layout of release 1.2 (8 min)
    == front-end sign-off result (16 min)
    == floorplan check (16 min)
    == equivalence (16 min)
    == clock tree and scan chains (17 min)
    == done (29 min)

The front-end sign-off passed design 14 of 14, bench 16 of 16, coverage
3 of 3 and mutants 2 of 2, with the lock not applicable in the clone. Its
final DEF and netlist equal those of the release build.

A clean clone of commit 9affe20, which holds the release record and has the
build inputs of 83de101, passed ``.ci/run`` with an empty HOME in 18 min 44 s
(1,124 s), with nothing else running.

Release 1.6
-----------

From release 1.2 to release 1.5 ``.ci/run`` ran no early sign-off, although
the requirements ask for it on every level that CI lays out. Release 1.1 had
taken it out with its own placement stage, and it was not put back when
release 1.2 laid the block out again. So a constraint that matched nothing,
an unconstrained endpoint or a port budget that no longer matched the locked
limits could land with CI passing.

``.ci/run`` now runs ``make place``, starts ``signoff run
signoff/ilminster_lrc.toml --early build/place/ilminster_lrc.def`` in the
background while ``make final`` finishes the layout, and fails when it
fails. The release 1.5 bench, metal-only change and change checks left CI
with the rules that made them.

The early run on the release 1.4 placement took 2 min 18 s alone (lock,
placement, exceptions, constrained and sdc passed, SIGNOFF PARTIAL, exit 0).
In a clone whose ``constraints/func.sdc`` named a port that does not exist,
it failed with exit 1, which stops CI::

    FAIL  sdc          20 of 21 items passed, 139 s
            fail read/func: constraints/func.sdc:89: port 's_axis_tdata_missing' not found
    SIGNOFF FAIL ilminster_lrc (not signed off): 3 passed; failed: sdc; not applicable: lock; ...

A clean clone of commit 42d9e18 with an empty HOME, beside the sign-off
record run of the release layout, passed ``.ci/run`` in 25 min 14 s (1,514
s). The early run took 7 min 17 s there (437 s, its checks sharing the
cores), inside the time of the layout and the front-end sign-off::

    == tests (0 min)
    == front-end sign-off, in the background (9 min)
    == synthesis and placement (9 min)
    == early sign-off on the placed layout, in the background; clock tree, routing and GDS (12 min)
    == early sign-off result (20 min)
    == front-end sign-off result (20 min)
    == floorplan check (20 min)
    == equivalence (20 min)
    == clock tree and scan chains (21 min)
    == done (25 min)

A clean clone of commit 8d45104, which had added the five port runs to
sign-off's bench in ``design.json``, failed the front-end sign-off after
14 minutes: sign-off's bench takes twelve runs at most (``fail bench/runs:
17 runs (at most 12)``). The early sign-off of the same run passed in 4 min
1 s. The port runs left sign-off's bench again and run in ``make test``.

A clean clone of commit 8ae552b with an empty HOME then passed ``.ci/run``
in 17 min 2 s (1,022 s), beside the release ``make signoff``. The early
sign-off took 3 min 38 s (218 s) and passed lock, placement, exceptions,
constrained and sdc. The front-end sign-off passed design 14 of 14, bench
16 of 16, coverage 3 of 3 and mutants 2 of 2::

    == tests (0 min)
    == front-end sign-off, in the background (7 min)
    == synthesis and placement (7 min)
    == early sign-off on the placed layout, in the background; clock tree, routing and GDS (8 min)
    == early sign-off result (13 min)
    == front-end sign-off result (13 min)
    == floorplan check (13 min)
    == equivalence (13 min)
    == clock tree and scan chains (13 min)
    == done (17 min)
