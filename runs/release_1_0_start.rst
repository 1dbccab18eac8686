Release 1.0 start
=================

Release 1.1 is built on the routed layout of release 1.0, which ``make
start`` rebuilds from the checkout. It copies the build inputs (``Makefile``,
``design.json``, ``constraints/``, ``flow/``, ``rtl/`` and ``tools/``) to
``build/start/source/``, applies ``eco/release_1_0_rtl.patch`` there, runs
the stages from synthesis to the final GDS and the netlist of the
engineering change stage at 8 threads into ``build/start/``, and then
compares the final DEF and netlist with ``eco/release_1_0.md5``. Each stage
is redone only when the content of its inputs changes.

The outline and the pins are now settings, not derived from the synthesis.
``flow/config.mk`` gives the die and the core of release 1.0 as
``DIE_AREA`` and ``CORE_AREA``, and ``flow/pins.csv`` gives the layer,
centre and edge of each of the 272 signal pins. The table was written by
``flow/pin_table.tcl`` from the release 1.0 final DEF, and ``make
pin-table`` writes it again from the start's.

Rebuild from an empty folder
----------------------------

The start was rebuilt at commit 48e24d0 with ``build/start/`` removed first.
``make start`` ran from 06:34:49 to 06:38:31 UTC on 2026-12-25 (3 min 42 s
at 8 threads, 10 min 26 s of CPU) and passed::

    final/ilminster_lrc.def: OK
    final/ilminster_lrc.v: OK
    The rebuilt start equals the release 1.0 layout

Every output of a stage was then compared with the release 1.0 build.

.. list-table::
   :header-rows: 1

   * - Output
     - Release 1.0
     - Rebuilt start
     - Equal
   * - Synthesized netlist
     - 2d67298f
     - 2d67298f
     - yes
   * - Floorplan DEF
     - d9b59bd9
     - c3722621
     - no, as intended (see below)
   * - Placed, clock tree and routed DEF
     - db226374, a016cc92, 8601d875
     - db226374, a016cc92, 8601d875
     - yes
   * - Netlist of the engineering change stage
     - 18d70639
     - 18d70639
     - yes
   * - Final DEF, netlist, SPEF, SDC
     - 57569d29, 4957e2b6, 5b26cf01, 2a5769b0
     - 57569d29, 4957e2b6, 5b26cf01, 2a5769b0
     - yes
   * - Final GDS
     - 103,731,956 bytes
     - 103,731,956 bytes
     - all but 900 bytes of time stamps, as between any two builds
   * - Databases from placement on
     - 164,478,706 bytes (engineering change stage)
     - 164,478,706 bytes
     - all but 1,031 bytes, the order of two block properties

The checksums are the first eight digits of each file's MD5. Since the
final DEF, netlist and parasitics are those of release 1.0, its sign-off
figures in the README hold for the start unchanged.

What had to change
------------------

The first rebuild with the table placed the pins with the layout tool's
single-pin command, which fixes them. The cells came out where release 1.0
had them, but every one of the 272 pins of the final DEF read ``FIXED``
instead of ``PLACED``, so the DEF checksum failed. Release 1.0 placed its pins
with the pin placer, which leaves them movable. The placement stage ran the
pin placer once more after the floorplan, because the stock flow forgets the
floorplan's pin script by then, and with the interface regions kept in the
database it moved the 33 scan pins by about 10 um from their floorplan
places. The table holds the final places.

The pins are therefore placed fixed in the floorplan, so that the pin placer
of the placement stage leaves them, and ``flow/pins_placed.tcl`` marks them
placed before global placement. With that alone the final DEF and netlist
matched, and the databases still differed in the pin placer's interface
regions and pin groups, which release 1.0 keeps and the table placement had
not set. ``flow/pins.tcl`` now sets the same regions before it places the
pins, so that a later pin placement would also keep the interfaces where
they are. What remains is the order in which two properties of the block,
which the placer and the repair write, were created. Their values are the
same in both databases.

The floorplan DEF differs from release 1.0's, because it has the scan pins
at their final places and all pins fixed. The core is the span of the rows,
2.052 to 206.658 um by 2.16 to 159.3 um, which the floorplan of release 1.0
also reported after snapping its 2 um margin to the site grid.

Checks seen to fail
-------------------

Each check was run on a copy of the project and of the start's build, first
clean and then after a planted fault (the ``[[fault]]`` entries
``pin_moved``, ``die_grown`` and ``start_not_released``, and a core cut by
hand). Each passed clean and failed with the fault::

    fault: pin m_axis_tdata[0] in build/start/place/ilminster_lrc.def moved from y 50604 to 50652
    FAIL  pins as in pins.csv: 1 moved {m_axis_tdata[0] (M4 208.664 50.652 east)}, 0 not in the table, 0 missing

    fault: die of build/start/place/ilminster_lrc.def raised from 161419 to 162419
    FAIL  die: 0.0 0.0 208.706 162.419 um, DIE_AREA 0 0 208.706 161.419

    (rows ROW_581_* deleted from the placed DEF)
    FAIL  core: 2.052 2.16 206.658 159.03 um, CORE_AREA 2.052 2.16 206.658 159.3

    fault: _1892_ in build/start/final/ilminster_lrc.def moved from x 44010 to 44064
    final/ilminster_lrc.def: FAILED
    The rebuilt start differs from the release 1.0 layout

Sign-off's faults check was not run on these entries, since it runs every
fault and the other faults need the final layout of the main build, which
was not built here.

Open
----

- ``make`` builds the start and the new synthesis and then stops at the
  change stage, which has no script yet.
- CI still lays out the release 1.1 RTL from scratch with ``make eco``
  beside the start, and the floorplan check, the early sign-off and the
  equivalence proof run on that layout.
