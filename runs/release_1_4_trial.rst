Release 1.4 trial: the release 1.3 RTL placed at 588 ps
========================================================

Run
---

The release 1.3 build inputs (commit 2a15993, the same RTL, flow and clock
stage as the release commit 45aba9c) with the two period lines of the
functional constraints and the design description changed to 588 and
1,176 ps, laid out with ``make cts THREADS=8`` from an empty build folder:
synthesis at 588 ps, floorplan, placement and the release 1.3 clock stage
with its setup repair. Nothing else changed, and nothing was routed. The
classes come from ``make path-classes`` (``flow/report_classes.tcl``, new):
the functional constraints with the built tree, placement parasitics, the
worst path of every endpoint, SS for setup and FF for hold, with the
layout's 18 ps SRAM hold uncertainty. The same report on the release 1.3
clock tree database at 690 ps stands beside it. The loops come from the own
loop check, run on the clock tree database with the placement parasitics
that the class report writes.

Synthesis met 588 ps by its own estimate with 1 ps to spare: 71,217 cells
against 70,091 at 690 ps, area 19,873 um2 with the SRAMs against 19,715.
Placement, before the tree, read -17.4 ps (TNS -34 ps) on ideal clocks, in
the matrix builder's ``locals_taken`` and the elimination ring update.

Setup at SS after the clock stage
---------------------------------

.. code-block:: text

   setup at SS, ilminster_lrc.odb, placement estimate, endpoints under 102 ps
   class        endpoints  failing     tns_ps  worst_ps
   SRAM_read            6        0        0.0      91.0
   arithmetic         847        0        0.0      46.0
   control             33        0        0.0      44.7
   gate_enable         21        0        0.0      94.5
   port_in            135        0        0.0      24.2
   port_out            68        0        0.0      66.5

No crossing between core_clk and ctrl_clk and no SRAM input lies under
102 ps. Release 1.3's clock tree database at 690 ps reads +63.8 ps worst
(arithmetic), port inputs +61.4 ps, with 498 endpoints under 102 ps.

The worst port path is ``s_axis_tvalid`` into ingest's ``ready_q``
(+24.2 ps): the input delay counts from the mean arrival of 304.0 ps, and
the register's capture edge is 266.1 ps after the early derate, so that the
path has 267 ps of the period for 180 ps of logic, all of it SLVT already.
The worst arithmetic path is reconstruction slice 5's coefficient operand
into its accumulator (+46.0 ps), launched by an SDFHx3 into 22 loads that
repair has split by a buffer. The accumulator loops by the own check:

.. code-block:: text

   worst horner loop: slice 6 lane 1, slack 72.1 ps, latency 305.6 ps launch, 261.7 ps capture
   worst multiply-accumulate loop: slice 5 lane 1, slack 46.0 ps, latency 301.9 ps launch, 260.9 ps capture
   40 loops timed, 0 failures

Hold at FF after the clock stage
--------------------------------

Hold is repaired after routing, so the clock stage leaves it open. The
endpoints under 2 ps at FF show what the repair will face:

.. code-block:: text

   class        endpoints  failing     tns_ps  worst_ps
   SRAM_input         347      317    -2638.3     -23.1
   port_in            122       95     -973.7     -33.6

Release 1.3 at the same stage had 328 SRAM inputs and 84 port inputs
failing (426 endpoints in all, 412 here), and its repair placed 1,040
delay cells.

Area, thresholds and power
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage)
     - Release 1.3 at 690 ps
     - Trial at 588 ps
   * - Standard cells
     - 76,077
     - 77,958
   * - Standard-cell area
     - 13,090 um2
     - 13,400 um2 (+2.4%)
   * - SLVT share
     - 5.6%
     - 12.0%
   * - Utilization, own check
     - 69.68%
     - 70.64% (bound 71.3%)
   * - Cell leakage at TT
     - 0.20 mW
     - 0.26 mW

Release 1.3 grew 72 um2 and 0.19 points of utilization from this stage to
its final layout, mostly hold cells. The trial at the same growth ends near
13,470 um2 (2.3% over 13,162) and 70.8%.

The power is estimated from release 1.3's sign-off power (59.21 mW) with
every dynamic part scaled by 690/588, the logic by the trial's 9.6% more
switched capacitance as well, the trial's cell leakage, and the SRAM
figures at 2.35 and 1.41 mW: clock 16.9, registers 10.0, logic 3.2, SRAM
models 8.4 (1.8 of it leakage) and 31.0 added, about 69.5 mW. That is under
the 70 mW design point, so no register group gets a new gate.

Decision
--------

Every class closes at the clock tree stage without a change in the RTL:
threshold swaps by the repair (12% SLVT) take the arithmetic cones and the
loops to +46 ps, and the port inputs, which the arithmetic levers do not
reach, stand at +24 ps. Release 1.3 gained 9 ps between this stage and its
final layout. The release 1.4 layout is therefore the release 1.3 RTL with
the release 1.3 flow at 588 ps. Register copies, a registered ready and an
added elimination stage have no report that asks for them. The margins to
watch are the port inputs, which no register copy or SLVT helps and whose
registers are clocked before the mean, the utilization, which is 0.7 points
inside its bound before hold repair, and the power, 0.5 mW under the design
point.

Not run here: global and detailed routing, extraction, sign-off's own
power, the clock tree check and the floorplan check (``make check``). The
utilization above is the own utilization check run on the clock tree
stage's DEF. The trial's build folder was not kept; the floorplan check runs
on the release 1.4 placement in ``make signoff``.
