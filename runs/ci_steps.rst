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
