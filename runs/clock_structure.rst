Clock branches and hold buffers at their cause
==============================================

The four-lane layout was built with one tree from each clock port. It met
both clock caps, but its spread at SS was 54 ps of the 60 ps cap, and hold
repair inserted 5,300 buffers against the plan's 1,000. The flow was run
again from the clock tree stage (the placement was redone with the changed
settings) through the engineering change and the final database, with
6 threads. Insertion and spread come from ``make check-clock-func
check-clock-shift`` on the final layout, and the hold buffers from ``make
hold-buffers``, which classifies each one by the endpoint that it delays.

Cause of the spread
-------------------

The latest clock pins were the stripe-buffer SRAMs and the channel
registers, at the far west of a tree balanced over the whole block from the
corner. The earliest were the clock gates of the slices, whose pins lead
their own registers by the gate delay::

    clock_tree: slow: spread 54.15 ps, from 193.18 to 247.33 ps (limit 60.00)
    247.33 core_clk     sram       u_stripe_buffer.g_half[0].g_bank[3].u_bank.u_macro/clk

The clock now splits at a tap next to the port into a west branch, a
repeated trunk to the centroid of the slice registers with the array branch
beyond it, and an SRAM branch. Each branch is built by the tree builder and
padded ahead of its root at SS, the west and array branches to one mean
arrival and the SRAM branch to a 30 ps lead. A pad buffer that widened the
spread is taken out again. On this layout the west branch took three pads,
the SRAM branch one and the array none::

    Clock tree: mean arrival of the west branch 304.7 ps, array branch 316.4 ps, SRAM branch 264.8 ps, spread 60.3 ps
    Clock tree: mean arrival of the west branch 326.4 ps, array branch 316.4 ps, SRAM branch 264.8 ps, spread 67.8 ps
    Clock tree: the last buffer ahead of core_clk_west widened the spread and is taken out
    Clock tree: mean arrival of the west branch 300.7 ps, array branch 312.6 ps, SRAM branch 287.8 ps, spread 38.0 ps

Insertion rose by about 60 ps, because the trunk (four repeaters, about
110 ps at SS to the array root) comes before a distribution over the whole
array. It stays well under the 380 ps cap.

Cause of the hold buffers
-------------------------

The largest class was not the SRAM inputs but the scan path, 2,920 buffers on
shift inputs. A shift link goes straight from one flop's output to the next
flop's shift input. Where the two flops hang on different leaves, the 5%
derate on both clock paths below their common point comes to 15 to 25 ps at
FF, more than the flop's clock-to-output leaves over the hold time, the 8 ps
uncertainty and the 10 ps repair margin. The chains, stitched by location
before the tree existed, crossed leaves on 10,894 of about 19,400 links.

Each chain is now reordered by clock leaf once the tree stands, with the
leaves of one parent together and the chain's flops and ends unchanged.
Links between leaves fell to 3,068, and the scan-path buffers to 335.

The SRAM inputs improved less. After routing the SRAM clock pins lead the
register mean by about 20 ps at SS and FF, but a channel register and its
SRAM now share only the tap, so the derate on the two clock paths takes back
most of the lead at FF. With the SRAM hold uncertainty of 18 ps and the 10 ps
margin, most SRAM inputs still need one to three buffers. One of them at FF::

    163.93  163.93   clock network delay (propagated)
     34.78  198.72 v u_stripe_buffer.write_data_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    174.98  174.98   clock network delay (propagated)
     18.00  192.98   clock uncertainty
     50.00  242.98   library hold time

For the same reason, paths between the west and array branches gained
buffers.

Results
-------

.. list-table:: Before and after, final layout
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - insertion SS / TT / FF (ps)
     - 247.3 / 190.9 / 162.4
     - 301.0 / 232.0 / 197.8
   * - spread SS / TT / FF (ps)
     - 54.2 / 39.4 / 33.0
     - 44.3 / 32.6 / 30.2
   * - hold buffers, scan path
     - 2,920
     - 335
   * - hold buffers, stripe-buffer SRAM inputs
     - 933
     - 649
   * - hold buffers, output-buffer SRAM inputs
     - 425
     - 346
   * - hold buffers, registers of the slices, builder, elimination, sequencer, drain
     - 709
     - 871
   * - hold buffers, registers of ingest, stripe buffer and register block
     - 240
     - 309
   * - hold buffers, from input ports
     - 73
     - 123
   * - hold buffers, total
     - 5,300
     - 2,633
   * - setup WNS / TNS at SS, extracted (ps)
     - +41.0 / 0
     - +58.6 / 0
   * - setup WNS at FF, extracted (ps)
     - +180.2
     - +192.1
   * - hold WNS at SS / FF, extracted (ps)
     - +19.5 / +5.8
     - +15.9 / +4.3
   * - standard cells after routing
     - 107,184
     - 104,606
   * - cell area (um2)
     - 17,020
     - 16,806
   * - SLVT cells
     - 2.9%
     - 3.3%
   * - router DRC markers
     - 0
     - 0
   * - sign-off setup slack, func, SS / TT / FF (ps)
     - +43.8 / +135.2 / +184.4
     - +62.8 / +145.5 / +187.6
   * - sign-off hold slack, func and shift, SS / TT / FF (ps)
     - +19.8 / +10.8 / +6.1
     - +11.8 / +7.1 / +1.4

The before figures are those of the earlier complete build, placed on
8 threads, and its sign-off run. Its hold buffer count was taken with the
same script on its final database (the flow logs give 3,980 at the tree and
1,320 at global routing). The other timing figures are the flow's own stage
reports on extracted parasitics. The sign-off command was run with ``--only
slack,electrical,clocks`` on the new layout::

    PASS  electrical   13 of 13 items passed, 398 s
    PASS  slack        36 of 36 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 1055 s
    hold/func/FF 0.001411 ns (at least 0), s_axil_wdata[13] to u_regs.w_data_q[13]$_DFFE_PP_/D

Sign-off hold at FF is thinner than before. Its worst path is an AXI4-Lite
input into the register block, whose clock is padded to the core clock's
mean arrival, which is now about 55 ps later at SS. The flow's own hold
repair saw that path with its 10 ps margin on estimated parasitics, so the
margin should be looked at there before it is relied on.

The scan shift simulation passed on the reordered chains (``make
check-scan``, every chain, 0 wrong bits), and ``make equivalence`` proved the
final netlist equal to the RTL with ``scan_en`` at 0.

Not run
-------

The full sign-off (with the static drop, the decks and the bench on the new
netlist) was not run on this layout. The trunk is
routed as an ordinary clock net, without the plan's double width and spacing
on M6 and M7. The two-lane layout was not built here.
