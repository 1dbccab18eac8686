Hold repair after routing, scan order from the tree and spare cells at placement
================================================================================

Release 1.1 inserted 2,530 hold buffers. The same flow, run from scratch at 4
threads on the checkout of commit 6539047, inserted 2,084 of them at the clock
tree and global routing stages, each repair padding every hold end to 10 ps on
estimated wires with plain buffers. Its largest classes were the SRAM write
data (499 and 313), the scan path (261) and the input ports (199).

Three changes were made. The scan chains are stitched again from the built tree
(``flow/scan_order.tcl``, sourced by the clock finish stage), depth first by
branch, trunk stage, parent and leaf, later subtrees first, and cut into chains
of equal length. The spare-cell plan of release 1.1 (40 clusters of 25 cells on
an 8 by 5 grid) is laid out on the free rows nearest each grid point and fixed
before global placement (``flow/spare_cells.tcl``). Hold is repaired in the
engineering change stage on the routed layout. The stage extracts the wires,
removes the fillers and repairs hold at both corners, with the kit's delay cells
HB1xp67 to HB4xp67 allowed for that repair alone, a 5 ps margin, the 18 ps hold
uncertainty on the SRAM clock pins and the slew limit less 5%. It then
legalizes the new cells alone, fills again, routes the changed nets again and
extracts once more. The tree and global routing stages pad no hold path
(``HOLD_SLACK_MARGIN = -1000``), so the routed layout is the starting point.

The first layout with these changes (run 1 below) reached only +28.2 ps of
setup at slow. Global placement with the fixed clusters ended at 36 ps of
worst slack where the flow before had 49 ps, and repair at a setup margin of 0
stopped once the misses were gone. Its worst paths run from the elimination's
``factor`` registers to other factor and ring registers::

    28.17 u_elimination.factor[109]$_DFFE_PP_ -> u_elimination.factor[97]$_DFFE_PP_

Repair after the tree and at global routing now aims at a 40 ps setup margin
(``SETUP_SLACK_MARGIN = 40``), which raised the SLVT share of the routed
cells from 4.2% to 7.3%.

The stage's report on the final run::

    ECO: routed: setup 53.5 ps, hold -52.4 ps at slow
    ECO: routed: setup 177.6 ps, hold -38.6 ps at fast
    [INFO RSZ-0046] Found 552 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1362 hold buffers.
    ECO: 1400 cells new or changed, routing 2371 nets again
    ECO: changed: setup 53.5 ps, hold 28.8 ps at slow
    ECO: changed: setup 177.5 ps, hold 5.3 ps at fast
    ECO: router markers 0

How much hold repair stays before routing was judged on a second layout of
the same inputs, with the tree and global routing stages padding hold to
0 ps (``HOLD_SLACK_MARGIN=0``) instead of not at all. They inserted 1,022 and
1,017 buffers, the routed layout then met hold by +7.9 ps at fast on its own
extraction, and the change stage added 124 delay cells, 2,162 cells in all.
The estimates before routing overstate the hold misses, and a buffer there
gives less delay than a delay cell after routing, so no hold repair stays
before routing.

The scan stage's counts (the chains as stitched by location, then as
stitched from the tree)::

    Scan chains: 15 chains on core_clk, 1159 to 1160 flops
    Scan chains: 1 chains on ctrl_clk, 297 to 297 flops
    Scan chains: links between leaves 10223 before and 2111 after
    Scan chains: links above the parent 3614 before and 164 after
    Scan chains: links to a later leaf 338 before and 36 after

The leaf order that it replaces left 2,696 links between leaves and 555 above
the parent on the layout before.

.. list-table:: Layouts from scratch at 4 threads
   :header-rows: 1

   * - Figure
     - Flow before (6539047)
     - Run 1, setup margin 0
     - Final run
   * - Hold cells, buffers / delay cells
     - 2,084 / 0
     - 0 / 1,334
     - 0 / 1,362
   * - Scan path class
     - 261
     - 44
     - 42
   * - SRAM write data classes, stripe buffer / output buffer
     - 499 / 313
     - 322 / 86
     - 331 / 101
   * - Input port class
     - 199
     - 58
     - 65
   * - Elimination ring class
     - 95
     - 336
     - 340
   * - Setup at slow, stage (ps)
     - +45.9
     - +28.2
     - +53.5
   * - Hold at fast, stage (ps)
     - +1.1
     - +6.4
     - +5.3
   * - Router markers after the change stage
     - 0
     - 0
     - 0

The final run was made at commit 8dfa7b5. Sign-off timing on it
(``--only timing``, 8 of 8 groups passed)
gave setup +60.9 ps at SS in func and hold +29.7, +15.9 and +9.2 ps at SS, TT
and FF, the same in func and shift, the worst on a scan input in the
elimination. The scan shift check passed on all 16 chains, the utilization
check gave 69.9% and the SLVT share is 7.1%. The hold cell check passed with
1,362 cells against its limit of 1,600, and failed on the release 1.1 layout
(2,530) and on the planted fault (1,601).

Hold repair also resized 32 input port buffers (``input102`` and others) to
delay cells. They are no added cells, and the check names them apart without
counting them.

The elimination ring class grew from 95 to 340, one HB1xp67 cell on each
end. Every one of them sits on a link between two ring registers whose clock
leaves have different parents, so its cause is in the tree's clustering, not
in the repair. The final DEF and netlist of the run have the MD5 sums
2fffa460c6bc4283bf9153ff5a5e8fe0 and 8babe058c47e8170cdc7498a1aeb0f35, and a
second run with every stage folder removed gave the same report lines and the
same hold cell listing.

Sign-off power on the final run (``--only power``) gave 112.23 mW on the
workload, against 112.5 mW for release 1.1.

Not checked: the drop map, the clock tree and accumulator loop checks,
equivalence and the release 1.0 rebuild. These settings reach the start's
build inputs as well.
