Release 1.4: the 1.7 GHz grade
==============================

Release 1.4 is the release 1.3 RTL laid out again from synthesis at 588 ps
(core_clk) and 1,176 ps (ctrl_clk), inside the release 1.3 outline, pins
and pin order. The RTL and the testbench are those of release 1.3, byte for
byte. The release commit is 61b38cc. Its layout inputs are those of 856fa3e;
the later commits add report targets, the sign-off record, the pictures,
the documents, the equivalence step's settled job and, last, the release
1.1 tools patch written again for that script. ``make signoff`` and the
release run were made at 6ecda5b, which differs from 61b38cc in that patch,
which only the release 1.1 copy reads, and in documents. The final DEF
(6a99ad512edd79f27aab43efa13d3d63) and netlist
(4db4ae571e005538f5407b5374fc37cd) are the same in the candidate build, in
``make signoff`` of 822fc82 and 6ecda5b, and in CI.

Trial
-----

The release 1.3 RTL and flow at 588 ps reached +24.2 ps at SS after the
clock stage (port inputs), with the arithmetic at +46.0 ps, the loops at
+46.0 and +72.1 ps, 12% SLVT, 70.64% utilization and about 69.5 mW
estimated (``runs/release_1_4_trial.rst``). No class asked for an RTL
change or a new clock gate, so none was made.

Closure
-------

The first layout through the release 1.3 change stage gave +41.5 ps of
setup at SS and +1.8 ps of hold at FF in sign-off, with 1,547 hold delay
cells against 1,040 in release 1.3 and a 55.2 ps spread at SS in the own
clock tree check. Each miss had its own cause, and the change stage got a
fix for each.

- Hold cells. The repair had met a 2 ps margin on every end after 609
  cells, and then padded ends that met it narrowly, which took 938 cells
  more. The margin now stands as added hold uncertainty on the clocks and
  their crossings, and the repair aims just under zero, so that it pads
  nothing that meets the margin. A trial on the routed database gave 429
  cells at a 4 ps margin this way.
- Setup of the stream inputs. Their hold and setup share one path. At a
  5 ps margin one delay cell (HB3, 60 ps at SS) took a ``s_axis_tdata``
  path from +43.8 to -0.3 ps, so the repair now keeps 30 ps of setup.
- Hold at FF against sign-off. The repair reads both corners in one
  session, and sign-off timed port inputs up to 2.2 ps below its estimate
  at FF. The margin is 6 ps, and the stage repairs again wherever the
  rerouted wires take an end back under it: a scan input came back at
  +2.1 ps after the first round, and the second round added 51 cells.
- Spread. The clock stage balances the west and array branches on
  placement estimates, which put the array trunk about 15 ps later than its
  wires do. The west branch and the SRAM groups at the tap, padded to the
  array's estimate, then held the latest pins of the tree. The change stage
  now sizes the clock stage's delay pads again on the routed wires to the
  least spread: one pad at the west feed went from BUFx4 to BUFx16f, and the
  stage's own measure fell from 54.9 to 46.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Release 1.4
   * - Setup at SS, sign-off
     - +41.5 ps
     - +32.9 ps
   * - Hold at FF, sign-off
     - +1.8 ps
     - +5.2 ps
   * - Hold repair cells
     - 1,547
     - 539
   * - Spread at SS, own clock tree check
     - 55.2 ps
     - 46.8 ps
   * - Power, sign-off
     - 70.3 mW
     - 70.3 mW

Figures of the release layout
-----------------------------

From the full sign-off run of the candidate layout (commit 856fa3e,
recorded in ``runs/signoff.csv`` by ``--record``) and the own checks on the
same build. ``make signoff`` of the release commit must give the same
final DEF and netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4
     - Run
   * - Setup at SS, func, 588 ps
     - +10 ps (bar 0)
     - +32.9 ps (TT +98.3, FF +128.2)
     - sign-off slack
   * - Accumulator loops at SS with OCV
     - all 40 met
     - 40 met, multiply-accumulate +54.3 ps (latency 288.8 ps launch,
       246.1 ps capture), Horner +68.0 ps
     - own loop check
   * - Port paths at SS
     - met against the budgets in ps
     - inputs +36.9 ps, outputs +60.5 ps
     - ``make path-classes CLASS_STAGE=final``
   * - Gate enables at SS
     - met
     - SRAM gates +250.4 ps, register gates +120.9 ps
     - ``make gate-enables``, ``make path-classes``
   * - Crossings at SS
     - timed at the new periods
     - +130.8 ps
     - ``make path-classes``
   * - Hold SS / TT / FF, func and shift
     - +3 ps
     - +19.7 / +14.0 / +5.2 ps
     - sign-off slack
   * - Hold repair cells
     - 1,600
     - 539
     - own check
   * - Insertion / spread SS, TT, FF
     - 380 / 50 ps
     - 303.9 / 46.8, 238.8 / 37.7, 204.7 / 33.0 ps
     - own clock tree check, func
   * - SRAM lead A / B / output buffers, SS; FF
     - what the spread allows
     - 10.4 / 8.7 / 10.6 ps; 6.8 / 5.7 / 7.5 ps
     - ``make clock-groups``
   * - Power, workload at TT, 1.7 GHz
     - 72 mW, designed for about 70
     - 70.3 mW
     - sign-off power
   * - Static drop, worst rail
     - 1.0%
     - 0.74% (5.20 mV)
     - sign-off ir
   * - SLVT share
     - 35%, aim 20%
     - 10.97%
     - own check
   * - Standard-cell area, utilization
     - 13,557 um2 (3% over 13,162), 71.3%
     - 13,440 um2 (+2.1%), 70.74%, 78,765 cells
     - sign-off size, own check
   * - Cycles per 192-sector slice
     - 3,072
     - 3,072
     - sign-off bench

The 1.45 GHz grade on the same layout (``make slower-grade``): worst setup
at SS +138.9 ps at 690 ps (port inputs; arithmetic +154.7 ps), and
60.2 mW at 1.45 GHz, from sign-off's instance table with internal and
switching power scaled by 588/690 and the SRAM figures of 2.0 and 1.2 mW.

Worst setup path of each class at SS
------------------------------------

From ``make path-classes CLASS_STAGE=final`` on the final layout and its
parasitics (own timing, not sign-off's):

.. code-block:: text

   port in     s_axis_tdata[34] -> u_ingest.main_data_q[34]                       +36.9 ps
   arithmetic  u_elimination.factor[20] -> u_elimination.g_row[1].ring[291]        +52.7 ps
   control     u_ingest.group_count_q[12] -> u_ingest.beat_count_q[5]              +59.1 ps
   port out    u_drain.m_axis_tdata[23] -> m_axis_tdata[23]                        +60.5 ps
   SRAM read   u_stripe_buffer.g_half[1].g_bank[3].u_bank.u_macro -> half_data_q[113]  +87.6 ps
   gate enable register gates                                                     +120.9 ps
   crossing    core_clk and ctrl_clk                                               +130.8 ps

Sign-off's worst setup path is ``s_axis_tdata[2]`` into ``main_data_q[2]``
at +32.9 ps, a stream input with a hold delay cell.

Verdicts and times
------------------

All runs on 15 cores, from clean clones beside the locked files with an
empty build folder and HOME.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ``make signoff``
     - 822fc82
     - release 1.3 rebuilt equal to its checksums; SIGNOFF PASS (31
       passed, faults 13 of 13, record 15 of 15); own checks and floorplan
       check pass; the equivalence step failed (the paired layout job ended
       with exit 2), so make exited 2
     - 2,521 s
   * - ``make signoff``
     - 6ecda5b
     - release 1.3 rebuilt equal to its checksums; SIGNOFF PASS (31
       passed; antenna, rebuilt and levels not applicable; lock 3 of 3,
       frozen 4 of 4 against the rebuilt release 1.3, faults 13 of 13,
       record 15 of 15); own checks, floorplan check and equivalence (the
       settled job) pass; exit 0
     - 2,639 s
   * - ``signoff run --release``
     - 6ecda5b, same build
     - SIGNOFF PASS, 31 passed, faults 17 of 17, record 15 of 15
     - 2,857 s, beside CI
   * - ``make releases``
     - 6ecda5b, same build
     - stopped at the release 1.1 copy: the copy takes the whole ``tools/``
       folder, and the equivalence script had changed without ``make
       release-patch``
     - 2 s
   * - ``make releases``
     - 61b38cc, same clone, after the release run
     - the release 1.0 start, releases 1.1, 1.2 and 1.3 each equal to its
       checksums (release 1.3 as rebuilt by ``make signoff`` of the same
       clone)
     - 553 s
   * - CI, ``.ci/run``
     - 14030b8
     - passed; final DEF equal
     - 1,308 s, beside the release run
   * - CI, ``.ci/run``
     - 61b38cc
     - passed with nothing else running; final DEF equal
     - 1,217 s

Excerpt of the release run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 428 s
   PASS  power        4 of 4 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 2102 s
   PASS  faults       17 of 17 items passed, 437 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_slice_cycles=3072 synth_cells=71203 die_area_um2=33689 core_area_um2=32152
     cell_area_um2=13440 wire_length_um=4.9992e+05 power_mw=70.297 period_ns=0.588
     setup_slack_ns=0.032877 hold_slack_ns=0.005169 timed_endpoints=96163 exceptions=2
   SIGNOFF PASS ilminster_lrc: 31 passed; not applicable: antenna, rebuilt, levels

The first ``make signoff`` failed on the own equivalence step alone: the
paired job of the change-stage netlist against the synthesized netlist left
four ingest stream data points undecided and named the 1,709 gate copies as
registers without a partner. A job with free registers in mode settled
proved every point, and the step now runs it where the paired job has no
answer (``tools/README.rst``, Equivalence).

Not run or open
---------------

- The port registers were not moved to the mean arrival and the
  ``m_axis_tready`` fanout got no tree of its own: the port class closes at
  +36.9 ps with the tree and the buffering of the flow, so no report asked
  for either.
- SLVT stays at 11%, under the 20% aim, because timing repair stops at its
  margin.
- Power is 70.3 mW, 0.3 mW over the 70 mW design point and within the
  72 mW limit.
- The clock stage still balances on placement estimates; the change stage
  corrects the branches on routed wires by sizing one pad.
- The own equivalence step proves the layout in mode settled with free
  registers, not register by register.
- The class report times the worst output port at +60.5 ps and sign-off at
  +91.4 ps; the cause was not traced.
