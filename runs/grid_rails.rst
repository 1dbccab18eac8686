Power grid: the difference between the rails
============================================

Release 1.1 drops 0.95% on VDD and 1.79% on VSS (6.64 and 12.55 mV at
0.7 V) on the sustained workload at TT, from the M9 pins, at 112.5 mW. Both
rails are drawn by one grid script (``flow/pdn.tcl``) with the same widths and
pitches, so the difference had to come from where each rail's straps sit
against the others. This record traces it on the release 1.1 layout, fixes it
in the grid script and gives the sign-off drop of the new grid on two
layouts of the release 1.1 RTL built from scratch.

Drop maps of release 1.1
------------------------

The maps show the worst pin of each 1.08 um tile on one colour scale of
14 mV (the 2% limit), with each SRAM filled in the colour of its supply node
and the worst pin ringed. They are drawn by ``flow/drop_map.py`` from
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the release
build (``make drop-maps DROP_SIGNOFF=FOLDER`` draws them for any sign-off
run).

.. image:: ../doc/img/drop_1_1_VDD.png
   :width: 560

.. image:: ../doc/img/drop_1_1_VSS.png
   :width: 560

The worst VSS nodes are the ground nodes of the two output-buffer SRAMs on
the east edge, 12.55 mV (``u_drain.u_buffer1``) and 10.59 mV
(``u_drain.u_buffer0``), where their VDD nodes see 6.53 and 6.55 mV. Next come
the north banks of the stripe-buffer columns (7.9 to 8.1 mV) and the SRAM
clock leaf buffers and hold buffers in the channels between the columns (7.5
to 7.8 mV). The worst VDD node is the SRAM clock leaf buffer
``clkbuf_leaf_1_core_clk_sram`` in the top row of the west channel
(6.64 mV). The VSS drop is not high at a few places only: over the whole
block its mean is 1.98 mV against 1.00 mV on VDD, and in every region of an
8 by 6 division of the die the VSS mean is 1.6 to 3.1 times the VDD mean.

Connections per rail
--------------------

``make grid-report`` (``flow/grid_report.tcl``) counts the grid's shapes on
the final DEF. Release 1.1 and the new grid (run 2 below):

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 VDD
     - 1.1 VSS
     - 1.2 VDD
     - 1.2 VSS
   * - M1 and M2 rails (each)
     - 1,005
     - 1,009
     - 1,005
     - 1,009
   * - M5 straps (core grid, channel and SRAM straps)
     - 124
     - 124
     - 206
     - 206
   * - M6 straps
     - 29
     - 30
     - 29
     - 29
   * - M7 straps
     - 19
     - 19
     - 38
     - 38
   * - M8 stripes (supply pins)
     - 14
     - 15
     - 14
     - 15
   * - M9 stripes (supply pins)
     - 19
     - 19
     - 19
     - 19
   * - M1-M2 vias (cuts)
     - 1,005 (1,107,257)
     - 1,009 (1,110,320)
     - 1,005 (1,107,257)
     - 1,009 (1,110,320)
   * - M2-M5 via stacks
     - 8,050
     - 8,073
     - 8,341
     - 8,365
   * - M4-M5 vias on SRAM pins
     - 4,027
     - 4,033
     - 8,054
     - 8,066
   * - M5-M6 vias
     - 1,368
     - 1,440
     - 1,934
     - 1,905
   * - M6-M7 vias (4 cuts each)
     - 551
     - 570
     - 1,102
     - 1,102
   * - M7-M8 vias
     - 266
     - 285
     - 532
     - 570
   * - M8-M9 vias
     - 266
     - 285
     - 266
     - 285
   * - Tap cells
     - 5,327
     - 5,327
     - 5,327
     - 5,327
   * - SRAM supply stripes with a via, of 716
     - 698
     - 699
     - 698
     - 699
   * - SRAM strap pairs over each macro
     - 5 or 6
     - 5 or 6
     - 11 or 12
     - 11 or 12

Every SRAM has 55 (256x64) or 28 (128x64) M4 stripes of each rail, which run
across its whole width and alternate VSS and VDD every 0.384 um. The SRAM
straps come in pairs, VSS 0.90 um and VDD 1.09 um from the macro's west edge
and then every 2.7 um, six pairs over each macro (five over the three banks
of the third column, whose west edge abuts the second column). Each strap
crosses every stripe of its rail, and only the outermost stripe at the south
or north edge of a macro has no via, on both rails alike. The tap cells tie
both rails. So the rails differ in nothing below M6: the macro pins, rails,
stacks and taps are connected alike.

Cause
-----

The difference lies in M7. The M8 and M9 stripes alternate VSS and VDD every
5.4 um (10.8 um per rail, VSS first), and both form the supply pins, which
stay as they are. In release 1.1 each rail had one M7 strap, 0.288 um wide,
under each of its M9 stripes, and the M6 pairs (VSS first, VDD 0.384 um
higher) had an offset of their own. So every M6 strap reached the mesh by
running along a thin M7 strap to the nearest M8 stripe of its rail, and the
two rails met their M8 stripes at different distances::

    distance from an M6 strap centre to its rail's M8 stripe
    VDD  0.30 um (14 straps), 3.50 um (14), 5.70 um (1)
    VSS  0.69 um (15 straps), 3.11 um (15)

The near straps carry most of the current (about 1.1 mA through each M6-M7
via on VDD). On VSS the near run is more than twice as long, and sign-off's
solver makes it longer still: at each of the 266 VDD M7-M8 via arrays it joins
the near M6-M7 via to the near edge of the array, 0.32 um away, but at each
of the 266 VSS arrays only to the far edge, 2.27 um away
(``ir/VDD.current.csv``: M7 segment (41.735, 41.180) to (41.852, 40.857);
``ir/VSS.current.csv``: M7 (36.335, 37.340) to (36.452, 35.073)). M7 is the
most resistive path of the grid at 1.39 ohm/um, so every VSS node sits on a
higher floor, about 1 mV above the VDD figure at the same place. Screening
runs of the same solver on the release 1.1 database with sign-off's instance
powers (which reproduced 6.64 and 12.55 mV) confirm it: with M7 made ideal
the drop is 4.60 mV on VDD and 4.94 mV on VSS, and the two means are equal.
Ideal M1 and M2, ideal M8 or ideal V6 vias leave the difference as it is.
(These screening runs used the layout tool's own drop analysis with the
layer resistances and powers of sign-off's run, and are not part of the
flow.) Part of the difference thus lies in how the solver links its nodes,
but the metal differs as well, and once both rails are built alike the
solver links them alike (run 2: 0.35 um on both), so no sign-off item is
open.

Two edge effects come on top. At the east edge the last VSS M7 and M9
stripe lies at x 198.45 um and the last VDD one at 203.85 um, and the VSS
M6 straps stopped at x 202.2 um (VDD at 204.0 um). The output buffers span
x 189.9 to 206.6 um, so their VSS current left through one strap over the
middle of each macro (2.8 mA of 7.47 mA through the SRAM strap at x
198.92 um and 0.26 mA through the one at 204.32 um), while their VDD current
spread over two straps (1.0 to 1.5 mA on each SRAM strap). That makes them
the worst VSS nodes. At the north edge the last VDD M6 strap lay at y
154.26 um and the VDD M7 straps ended at y 154.4 um, 5 um below the top row,
while VSS reached y 159.27 um. That makes the top-row SRAM clock buffers the
worst VDD nodes.

Fix
---

The grid script now centres each M5 pair and each M7 pair on an M9 stripe,
and each M6 pair on an M8 stripe (one offset, 2.0 um, and one pitch, 5.4 um,
for all of them). Each rail then meets its own mesh stripe through a
straight stack from M5 to M9, every M6 strap lies either inside its rail's
M8 stripe (0.19 um from its centre) or 4.41 um from it, on both rails (one
VDD strap at the south edge 4.79 um), and each rail has an M7 strap every
5.4 um instead of every 10.8 um. The M6 and M7 straps of both rails end
within 3 um of the east edge, and the top M6 pair lies at y 155.2 um on
both. Only M7 gains straps, on a layer with 8% of its tracks used by
signals in release 1.1 (40,211 um of wire). The pitch of the SRAM straps was
then halved to 1.35 um (run 2), because the output buffers, which draw 7.5 mA
each, remained the worst nodes of both rails.

Runs
----

Each run is a layout of the release 1.1 RTL from synthesis with the main
Makefile at 4 threads (``make final FINAL_FROM=route THREADS=4``), then
``signoff run signoff/ilminster_lrc.toml --only ir --out build/so_ir_N``,
which also runs the power check and the items it reads (design, gate
simulation for the activity, layout export, parasitics, placement). The
engineering change stage stopped run 1 on hold at FF (-2.4 ps from
``scan_in[14]`` to a scan flop, after routing), and run 2 routed with
-2.6 ps at FF. That is a hold item of the scan input ports, outside the grid,
so every run was finished from its routed database. The setup figures are
the layout's own reports at SS unless they say sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Drop VDD
     - Drop VSS
     - Worst nodes
     - Power
     - Setup SS, placed / global route / routed (ps)
     - Router DRC
   * - Release 1.1, sign-off of the release build (change on the release
       1.0 start, 8 threads)
     - 0.95% (6.64 mV)
     - 1.79% (12.55 mV)
     - VDD: SRAM clock leaf buffer, top row of the west channel; VSS:
       ``u_drain.u_buffer1``
     - 112.5 mW
     - +41.3 / +30.6 / +39.0 (release 1.0 start), +45.1 at sign-off
     - 0
   * - Release 1.1 grid (``flow/pdn.tcl`` of 6539047) on a layout from
       synthesis at 4 threads (``build/so_ir_base``)
     - 1.23% (8.63 mV)
     - 1.79% (12.5 mV)
     - VDD: west-branch clock buffer ``clkbuf_3_3_0_core_clk_west``
       (96.8, 134.2); VSS: ``u_drain.u_buffer1``
     - 112.8 mW
     - +32.5 / +38.8 / +45.9
     - 0
   * - Run 1, commit b3da34b: pairs centred on the mesh, M7 every 5.4 um
       per rail (``build/so_ir_1``)
     - 0.64% (4.51 mV)
     - 0.69% (4.84 mV)
     - ``u_drain.u_buffer1`` on both rails
     - 111.4 mW
     - +33.4 / +48.5 / +55.4
     - 0
   * - Run 2, commit 8aca596: and SRAM straps every 1.35 um
       (``build/so_ir_2``, ``build/so_slack_2``)
     - 0.52% (3.63 mV)
     - 0.55% (3.86 mV)
     - ``u_drain.u_buffer1`` on both rails; standard cells 3.43 mV (VDD,
       clock roots near the southwest corner) and 3.21 mV (VSS, trunk
       buffers in the west channel)
     - 111.7 mW
     - +33.3 / +42.5 / +46.4, +55.8 at sign-off (TT +152.4, FF +194.9)
     - 0

The old grid on a new layout shows how much the placement moved it: VDD
went from 0.95% to 1.23% with a clock buffer as its worst node, while VSS
stayed at the output buffer. Run 2 is the grid of release 1.2. On the
release 1.2 layout (commit 1d9facf) sign-off ir gave 0.58% on VDD (4.04 mV,
at the clock leaf buffer ``clkbuf_leaf_101_core_clk_array`` near the west
edge) and 0.60% on VSS (4.18 mV, beside the output buffers at the east edge),
with mean drops of 0.49 and 0.46 mV. Its drop maps, on the same scale as those
of release 1.1:

.. image:: ../doc/img/drop_1_2_VDD.png
   :width: 560

.. image:: ../doc/img/drop_1_2_VSS.png
   :width: 560

Both rails now drop alike: the means are 0.47 and 0.45 mV, the worst nodes
are the same SRAM, and no region stands out on either map. The output
buffers stay the worst nodes because each draws 7.5 mA at the east edge,
where the fixed supply pins give VSS one M9 stripe over the macros and VDD
two. The standard cells stay under 3.5 mV (0.5%) on both rails, which leaves
room for the placement to move them, and the SRAMs, whose places are fixed,
set the figure at 0.55%.

Sign-off's slack check on run 2 gave setup +55.8 ps at SS. Its hold missed by
1.9 ps at FF (``scan_in[13]`` to a scan flop in elimination), a scan input
path like the one that stopped the change stage, which the hold repair of
release 1.2 must cover. Against the old grid on the same flow, the new straps take 7.2% of the M7
routing resource and 5.6% of M5 (global routing: M7 570,060 to 529,211
units, M5 810,243 to 764,849), and the signals then use 16.9% of M7 and 16.8%
of M5 (16.7% and 15.8% before), with no overflow. Setup did not suffer: the
old grid, laid out the same way at 4 threads, gave +32.5 / +38.8 / +45.9 ps
placed, after global routing and routed, against +33.3 / +42.5 / +46.4 ps for
run 2.

What was not checked: sign-off's timing on run 1 and on the old-grid
layout (only the layout's own stage reports), sign-off's routing, grid and
DRC checks on the new grid (the router reported no marker), and the hold at
the scan input ports.
