Ilminster-LRC integration notes
===============================

Ilminster-LRC is one rebuild engine of the storage array controller, and the
controller carries four of them. Each is a hard ASAP7 block, ``ilminster_lrc``,
built at two symbol lanes. It takes stripes over a 64-bit AXI4-Stream input on
its west edge and returns rebuilt sectors over a 64-bit AXI4-Stream output on
its east edge. AXI4-Lite, resets and scan sit at the western end of its south
edge, and both clocks enter at the south-west corner. The die is
208.706 x 161.419 um (33,689 um²). The outline was fixed at RTL freeze, and
releases 1.1 to 1.6 keep it.

These notes give what the chip around the block needs, and what you cannot
read from the hand-off views. The Ilminster-LRC interface gives the ports, the
stream formats and the registers. The Ilminster-LRC specification gives the
floorplan, the clock tree and the power grid. Each measured figure below names
the run that gave it. Figures of release 1.2 come from the build of commit
1d9facf, from its hand-off views, its own checks and its sign-off timing.
Figures of release 1.1 come from the build of commit 0adb511, from its change
stage, its hand-off views and its own checks. The other figures are those of
release 1.0, from the full sign-off of the two-lane layout of commit
e63b3c0, which passed, and they have not been measured again on the later
releases. Figures of release 1.3 come from the release 1.3 sign-off run and
own checks on its final layout and from its hand-off views. Figures of
release 1.4 at 1.7 GHz come from the sign-off run of the release 1.4 layout
(build inputs of commit 856fa3e), from the own checks of the same layout and
from its hand-off views. Its figures at 1.45 GHz come from ``make
slower-grade`` on that layout, an own run described below. Figures of
release 1.5 come from the sign-off run of the change's configuration that
recorded its figures (run ``release_1_5_record``) and from the own checks,
class report and views of the same changed layout. Figures of release 1.6 come from
the sign-off run that recorded its figures (run ``release_1_6_record``) and
from the own checks, views and ``make slower-grade`` of the same layout.

Release 1.6
-----------

Release 1.6 mends five faults at the ports of release 1.5 and is laid out
again from synthesis (Ilminster-LRC specification, section Release 1.6). The
register map, CAPABILITY (revision 2, 0x2818_0A02) and the responses are
those of release 1.5, so firmware needs no change.

For the DMA engine and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block now takes the data beats that follow a header at one a cycle,
with no stall after the header, until both stripe-buffer halves are full.
At four lanes back-to-back stripes run at PN cycles a slice from N = 64, and
later slices of any stripe at P max(N, 2e). ``s_axis_tready``,
``m_axis_tvalid`` and the AXI4-Lite readies and valids fall at the edge
before a reset acts, so no transfer is taken at an edge at which a reset
acts (Ilminster-LRC interface, Resets). DISCARD is set within two control
cycles of the discarded beat.

For chip integration
~~~~~~~~~~~~~~~~~~~~

The cells and their places are new, and the outline, the pins and their
order are those of release 1.3. The LEF abstract of ``make views`` is byte
for byte that of release 1.3, and sign-off's frozen comparison with the
rebuilt release 1.3 layout holds the ports, pins, pin order and outline.
Take up every other view (GDS, DEF, netlist, parasitics, timing models and
constraints) again from ``make views``.

The block draws 69.96 mW on the sustained workload at TT, with a static drop
of 0.66% on VDD and 0.54% on VSS. Setup at SS is +33.8 ps at 588 ps, on
``s_axis_tvalid`` into the ingest's ready register, and the outputs meet
their budgets with +93.1 ps. Hold at FF is +5.0 ps. Clock insertion at SS is
318.55 ps with a spread of 45.58 ps (own clock tree check). At 1.45 GHz the
worst class of paths keeps +133.5 ps at 690 ps, and the power scales to
59.90 mW (``make slower-grade``).

Release 1.5
-----------

Release 1.5 changes the register block's responses and nothing else. It is
made in the metal layers alone on the release 1.4 layout (Ilminster-LRC
specification, section Release 1.5), so the cells, their places, the
outline, the pins and the abstract are those of release 1.4.

For firmware
~~~~~~~~~~~~

CAPABILITY reads revision 2, 0x2818_0A02 (0x2818_0A04 in a four-lane
build). An access to a word that selects no register (0x2C to 0x3C and 0x68
to 0xFC) is answered SLVERR (``2'b10``), with read data zero and the write
ignored as before. Mapped words, STRIPES included, answer OKAY. Read the
revision before you rely on SLVERR: revisions 0 and 1 answer OKAY to every
access (Ilminster-LRC interface, Registers).

For chip integration
~~~~~~~~~~~~~~~~~~~~

Only the masks of M1 to M5 and V1 to V4 change. The base layers, the cells'
own shapes, M6 to M9 and V5 to V8 are those of release 1.4, which sign-off's
frozen comparison of the two final layouts checks, so a part whose base
layers and upper metal were made from release 1.4 takes release 1.5 with
nine new masks. Release 1.4 stays signed off as the base layers' release,
and ``make`` still builds it and checks it against its checksums.

Take up the new views from ``make change-views`` (``build/change/views``):
the layout as GDS and DEF, the netlist, parasitics, timing models and
constraints. The LEF abstract holds release 1.4's pins, obstructions and
header, which the make target checks (the writer lists the supply pins
first, so the file is not byte for byte the same). ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` were tied low in release
1.4 and now switch. Each is driven by a spare INVx2 beside the pins and has
arcs from ``ctrl_clk`` in the timing models. Their setup slack against the
700 ps budget at 1,176 ps is +199.8 and +123.5 ps at SS and +314.8 and
+274.1 ps at FF, with hold at +59.8 and +70.7 ps at FF (own class report on
the changed layout). Bit 0 of both responses stays tied low.

Clock insertion and spread, power, drop and the port budgets are those of
release 1.4. The clock nets keep their wires, and new wires beside 53 of
them add up to 0.3 fF each, which moves the insertion by at most 0.05 ps at
any corner (own clock tree check). The 1.45 GHz grade is timed from the
changed layout with ``make change-slower-grade``, as release 1.4's is.

Release 1.4
-----------

Release 1.4 is the 1.7 GHz speed grade of the block. ``core_clk`` runs at
588 ps (1.70 GHz) and ``ctrl_clk`` at 1,176 ps (850 MHz), still divided by
two from the same source with rising edges aligned. The release 1.3 RTL is
laid out again from synthesis to GDS (Ilminster-LRC specification, section
Release 1.4). The register map, the ports and the behaviour are those of
release 1.3, cycle for cycle, and CAPABILITY still reads 0x1818_0A02. The
outline, the pins and their order are kept, and sign-off's frozen
comparison checks them against the rebuilt release 1.3 layout, so the
floorplan and the pin plan that you hold stay valid.

The release 1.4 layout serves both grades. It closes at 588 ps, and every
other bound is the same, so you can use its views for the 1.45 GHz part as
well, with the 690 and 1,380 ps clocks in your constraints. Release 1.3
stays buildable and signed off at its own commit (45aba9c) under the 690 ps
limits, and it is not changed again. A later fix of the block is made to
release 1.4.

Take up the new views, the new clock periods for the 1.7 GHz part, the new
clock insertion (see `Clocks`_), new scan patterns and the new power and
drop figures. The port budgets keep their values in picoseconds, so at
588 ps the stream input leaves 288 ps of the period inside the block and
AXI4-Lite 476 ps. The uncertainties stay at 21 ps of core setup, 41 ps of
control setup and 8 ps of hold.

.. list-table:: Both grades from the release 1.4 layout, sustained workload and SS unless named
   :header-rows: 1

   * - Figure
     - 1.7 GHz (588 ps)
     - 1.45 GHz (690 ps)
     - Release 1.3 at 1.45 GHz
   * - worst setup slack, functional mode
     - +32.9 ps, a stream input (sign-off)
     - +134.3 ps, a stream input (class report)
     - +72.6 ps (sign-off)
   * - worst hold slack at FF
     - +5.2 ps (sign-off)
     - +5.2 ps, the same paths
     - +4.4 ps (sign-off)
   * - power at TT
     - 70.3 mW (sign-off)
     - 60.2 mW (scaled, see below)
     - 59.2 mW (sign-off)
   * - static drop, VDD / VSS
     - 0.66% / 0.74% (sign-off)
     - not measured
     - 0.53% / 0.46% (sign-off)
   * - time per 192-sector slice
     - 1.81 us (3,072 cycles)
     - 2.12 us (3,072 cycles)
     - 2.12 us

The 1.7 GHz figures come from sign-off. The 1.45 GHz figures come from
``make slower-grade``, an own run on the same final layout and extraction.
It times the layout at SS with the functional constraints at 690 and
1,380 ps and gives the worst setup slack of each class of paths. For power
it takes sign-off's instance table of the 588 ps workload run, scales the
internal and switching power of every cell by 588/690, keeps the leakage
and counts the SRAMs at 2.0 and 1.2 mW each. It is not a power run at
1.45 GHz, and sign-off has not been run on the layout at 690 ps. Hold does
not depend on the period, so it is the same at both grades.

.. list-table:: Setup slack at SS by class of path, release 1.4 layout, final extraction
   :header-rows: 1

   * - Class
     - At 588 ps (class report)
     - At 690 ps (``make slower-grade``)
   * - stream and AXI4-Lite inputs
     - +32.3 ps
     - +134.3 ps
   * - outputs
     - +89.9 ps
     - +191.9 ps
   * - arithmetic cones
     - +52.7 ps
     - +154.7 ps
   * - other logic
     - +59.1 ps
     - +161.1 ps
   * - SRAM reads
     - +87.6 ps
     - +189.6 ps
   * - clock gate enables
     - above +102 ps
     - +222.9 ps
   * - crossings between the clocks
     - above +102 ps
     - +232.8 ps

The class report counts the port budgets as sign-off does and measures the
worst input at +32.3 ps and the worst output at +89.9 ps, against +32.9 and
+91.4 ps from sign-off. The rest of the difference comes from sign-off's own
extraction. Every class gains exactly the 102 ps by which the period grows,
since nothing else in the constraints changes.

The table compares the hand-off views of release 1.3 (commit 45aba9c) with
those of the release 1.4 layout.

.. list-table:: What changed in each view against release 1.3
   :header-rows: 1

   * - View
     - What differs
   * - layout (GDS)
     - The outline, the pins and the pin order are kept, which sign-off's
       frozen comparison with the rebuilt release 1.3 layout checks. Every
       cell inside is placed anew. The cells, taps and macros take 70.74%
       of the core, against 69.88%.
   * - abstract (LEF)
     - None. The file is byte for byte the release 1.3 file.
   * - timing, slow
     - The same pins and arcs, none added or removed, with new values on
       every pin (next table). The minimum period of ``core_clk`` falls
       from 626.1 to 535.3 ps and that of ``ctrl_clk`` from 739.2 to
       706.1 ps, both below the 588 and 1,176 ps periods. The area rises
       from 22,105.6 to 22,383.4 um². The views hold no power groups.
   * - timing, typical
     - As at SS. The minimum period of ``core_clk`` falls from 457.3 to
       437.7 ps and that of ``ctrl_clk`` from 529.1 to 515.2 ps.
   * - timing, fast
     - As at SS. The minimum period of ``core_clk`` falls from 410.5 to
       400.2 ps and that of ``ctrl_clk`` from 412.9 to 406.6 ps.
   * - netlist
     - The same ports and the same 17,689 flops. Logic cells rise from
       77,326 to 78,765, of which 71,203 come from synthesis (70,077). The
       clock gates and their copies rise from 1,803 to 1,816. Hold is
       repaired with 538 delay cells and one buffer in place of 1,040 delay
       cells, and 16 other cells, such as the input buffer ``input106``, are
       resized to delay cells. SLVT cells
       rise from 4,268 to 8,642.
   * - parasitics (SPEF)
     - New, from the new routing: 79,054 nets against 77,618, and
       499,917 um of routed wire against 487,754 um.
   * - constraints, func
     - The same 875 lines and commands. The clocks are created at 588 and
       1,176 ps in place of 690 and 1,380 ps. The 538 lines of port budgets
       keep their values and name other reference registers,
       ``u_reconstruction_array.g_slice[7].u_slice.result[21]`` for
       ``core_clk`` (was ``u_syndrome_array.g_slice[1].u_slice.active_matrix[37]``)
       and ``u_regs.local_base_q[9]`` for ``ctrl_clk`` (was
       ``u_regs.globals_q[1]``). At SS the mean register arrival of sign-off
       is 270.3 ps on ``core_clk`` and 280.3 ps on ``ctrl_clk``.
   * - constraints, shift
     - As func, in 861 lines, with both clocks at 10 ns as before.

Each Liberty timing table of release 1.4 was compared with the same table
of release 1.3 by its largest delay or constraint value, as for release
1.3. A figure is the release 1.4 value less the release 1.3 value, and a
range gives the smallest and the largest change over the pins of the row,
so a negative setup or delay figure means a smaller requirement or a
shorter delay.

.. list-table:: Change of the largest Liberty timing value against release 1.3
   :header-rows: 1

   * - Pins
     - Arc
     - SS
     - TT
     - FF
   * - ``s_axil_rdata[31:0]``, ``s_axil_rvalid``, ``s_axil_arready``,
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``irq``
     - clock to output
     - -114.0 to +1.9 ps
     - -88.9 to +21.6 ps
     - -81.2 to +44.3 ps
   * - AXI4-Lite inputs
     - setup
     - -29.4 to +95.0 ps
     - -25.1 to +68.5 ps
     - -19.7 to +53.3 ps
   * - AXI4-Lite inputs
     - hold
     - -48.5 to +6.7 ps
     - -30.6 to +6.4 ps
     - -20.8 to +5.3 ps
   * - ``scan_in[15:0]``
     - hold
     - -53.8 to +39.7 ps
     - -39.2 to +27.7 ps
     - -30.7 to +20.6 ps
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - setup
     - -86.7 to +45.8 ps
     - -61.8 to +36.1 ps
     - -45.9 to +29.5 ps
   * - the same
     - hold
     - -7.0 to +57.5 ps
     - -6.1 to +37.8 ps
     - -2.9 to +24.9 ps
   * - ``s_axis_tready``
     - clock to output
     - -93.2 ps
     - -70.8 ps
     - -57.2 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - clock to output
     - -132.7 to -27.1 ps
     - -83.5 to -12.1 ps
     - -56.8 to -5.0 ps
   * - ``m_axis_tready``
     - setup, hold
     - -56.9, +14.2 ps
     - -41.3, +9.3 ps
     - -33.3, +7.8 ps
   * - ``core_rst_n``, ``ctrl_rst_n``
     - setup
     - -73.9 to -15.7 ps
     - -49.4 to -13.2 ps
     - -37.4 to -9.4 ps
   * - the same
     - hold
     - -9.3 to +41.6 ps
     - -7.9 to +25.4 ps
     - -6.3 to +16.0 ps
   * - ``core_clk``
     - clock tree path, max and min
     - -7.7, -4.2 ps
     - -5.9, -2.0 ps
     - -2.0, -0.1 ps
   * - ``ctrl_clk``
     - clock tree path, max and min
     - -10.1, -9.2 ps
     - -9.5, -7.5 ps
     - -8.7, -6.8 ps

Every arc changes, because every path inside the block was laid out again
and repaired against the shorter period. Most output delays and input setup
values fall, the stream outputs by up to 132.7 ps at SS. The largest rises
are on the setup of ``s_axil_arvalid`` (+95.0 ps at SS) and of the other
AXI4-Lite inputs, whose paths inside the block still have +179.0 ps of
setup slack at SS in sign-off. The clock tree paths shorten by up to
10.1 ps with the tree.

The clock tree check of the release 1.4 layout gives an insertion of 303.9,
238.8 and 204.7 ps and a spread of 46.8, 37.7 and 33.0 ps at SS, TT and FF,
in both modes. The earliest clock pins are clock gates of the syndrome
array and stripe-buffer banks (257.1 ps at SS), and the latest are the
stripe buffer's write-data registers (303.9 ps at SS). Balance your
registers against the release 1.4 views.

The chains are stitched again from the new tree, with the same clocks and
lengths as release 1.3: 16 chains, 15 of 1,159 or 1,160 flops and one of
297 (scan shift check of the release 1.4 layout). Scan patterns made for
release 1.3 do not fit release 1.4. Generate them again from the release
1.4 netlist.

The block draws 70.3 mW on the sustained workload at TT at 1.7 GHz, against
the release's budget of 72 mW, and sign-off now adds 2.35 mW for each
256x64 SRAM and 1.41 mW for each 128x64 SRAM, 31.02 mW in all. The standard
cells draw 30.8 mW (clock network 17.9 mW, registers 9.9 mW, logic and
repair cells 3.1 mW), with 0.30 mW of leakage among them. The static drop
is 0.66% on VDD (4.65 mV) and 0.74% on VSS (5.20 mV), which leaves your
grid at most 1.34% on VDD and 1.26% on VSS of the 2% at 1.7 GHz. The SRAMs
have typical-only views, so their share of the power, and the drop, are
estimates. The Liberty views still carry no power groups.

Release 1.3
-----------

Release 1.3 cuts the block's power. Each of the 14 SRAMs gets a clock gate
whose enable is the chip enable that the SRAM samples on the same edge, and
three register groups that hold their value for most of the workload get a
gate each (Ilminster-LRC specification, section Release 1.3). The changed
RTL is laid out again from synthesis. The register map, the ports and the
behaviour are those of release 1.2, cycle for cycle, and CAPABILITY still
reads 0x1818_0A02. The outline, the pins and their order are kept, and
sign-off's frozen comparison checks them against the rebuilt release 1.2
layout, so the floorplan and the pin plan that you hold stay valid.

Take up the new views, the new clock insertion (see `Clocks`_), new scan
patterns (see `Scan`_) and the new power and drop figures (see `Power`_). The
port budgets and their values are those of release 1.2.

Sign-off timing of the release 1.3 layout, with the port budgets in both
modes and extracted wires, gives a worst setup slack of +72.6 ps at SS and a
worst hold slack of +4.4 ps at FF. Release 1.2 gave +56.3 ps and +3.6 ps.

The table compares the hand-off views of release 1.2 with those of the
release 1.3 layout.

.. list-table:: What changed in each view against release 1.2
   :header-rows: 1

   * - View
     - What differs
   * - layout (GDS)
     - The outline, the pins and the pin order are kept, which sign-off's
       frozen comparison with the rebuilt release 1.2 layout checks. Every
       cell inside is placed anew, with an SRAM clock gate
       (ICGx8DC_ASAP7_75t_SL) beside each SRAM clock pin and the copies of
       the three new register gates in the core. The cells, taps and macros
       take 69.88% of the core.
   * - abstract (LEF)
     - None. The file is byte for byte the release 1.2 file.
   * - timing, slow
     - The same pins and arcs, none added or removed, with new values on
       every pin (next table). The minimum period of ``core_clk`` falls by
       13.8 ps and that of ``ctrl_clk`` by 31.4 ps. The views hold no power
       groups (see `Power`_).
   * - timing, typical
     - As at SS. The minimum period of ``core_clk`` falls by 1.0 ps and that
       of ``ctrl_clk`` by 32.1 ps.
   * - timing, fast
     - As at SS. The minimum period of ``core_clk`` rises by 29.6 ps and that
       of ``ctrl_clk`` falls by 30.1 ps.
   * - netlist
     - The same ports and the same 17,689 flops. Logic cells fall from
       77,788 to 77,326, of which 70,077 come from synthesis. The RTL has
       107 clock gates in place of 90, the 14 SRAM gates and the three
       register gates added, and the clock stage copies them 1,696 times
       (1,499 in release 1.2). Hold is repaired with 1,040 delay cells in
       place of 807. SLVT cells fall from 4,885 to 4,268.
   * - parasitics (SPEF)
     - New, from the new routing, with 487,754 um of routed wire.
   * - constraints, func and shift
     - The same form, commands and values as in release 1.2. The port
       budgets are resolved against the new tree's mean register arrival
       at SS.

Each Liberty timing table of release 1.3 was compared with the same table
of release 1.2 by its largest value. A figure is the release 1.3 value less
the release 1.2 value, and a range gives the smallest and the largest change
over the pins of the row, so a negative setup or delay figure means a
smaller requirement or a shorter delay.

.. list-table:: Change of the largest Liberty timing value against release 1.2
   :header-rows: 1

   * - Pins
     - Arc
     - SS
     - TT
     - FF
   * - ``s_axil_rdata[31:0]``, ``s_axil_rvalid``, ``s_axil_arready``,
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``irq``
     - clock to output
     - -3.8 to +130.5 ps
     - -8.0 to +92.7 ps
     - -28.4 to +83.0 ps
   * - AXI4-Lite inputs
     - setup
     - -44.9 to +53.6 ps
     - -36.6 to +40.2 ps
     - -33.2 to +29.3 ps
   * - AXI4-Lite inputs
     - hold
     - -26.7 to +39.5 ps
     - -13.6 to +31.5 ps
     - -4.4 to +29.1 ps
   * - ``scan_in[15:0]``
     - hold
     - -11.6 to +90.5 ps
     - +1.2 to +59.0 ps
     - +1.1 to +44.5 ps
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - setup
     - -66.6 to +43.0 ps
     - -50.1 to +29.8 ps
     - -40.3 to +21.3 ps
   * - the same
     - hold
     - -32.7 to +57.1 ps
     - -17.8 to +41.9 ps
     - -5.4 to +33.0 ps
   * - ``s_axis_tready``
     - clock to output
     - -12.7 ps
     - +10.2 ps
     - +19.8 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - clock to output
     - +16.0 to +59.2 ps
     - +10.5 to +41.7 ps
     - +5.7 to +32.0 ps
   * - ``m_axis_tready``
     - setup, hold
     - -38.6, +25.1 ps
     - -29.6, +15.4 ps
     - -24.4, +9.7 ps
   * - ``core_rst_n``, ``ctrl_rst_n``
     - setup
     - -0.3 to +12.4 ps
     - -3.4 to +10.5 ps
     - -4.1 to +6.7 ps
   * - the same
     - hold
     - +10.1 to +14.8 ps
     - +6.2 to +13.4 ps
     - +7.3 to +10.7 ps
   * - ``core_clk``
     - clock tree path, max and min
     - +29.9, +30.7 ps
     - +19.4, +42.5 ps
     - +10.4, +20.9 ps
   * - ``ctrl_clk``
     - clock tree path, max and min
     - +26.3, +26.1 ps
     - +19.4, +17.8 ps
     - +16.6, +13.7 ps

Every arc changes, because every path inside the block was laid out again.
The clock tree path grew with the tree (see `Clocks`_). The largest change
is on the AXI4-Lite read data, up to +130.5 ps at SS (``s_axil_rdata``).
All minimum periods stay below the clock periods of 690 ps and 1,380 ps.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 RTL. The register map, the
ports and the behaviour are those of release 1.1, and CAPABILITY still reads
0x1818_0A02. The outline, the pins and their order are kept and the LEF
abstract is the release 1.1 file, so the floorplan and the pin plan that you
hold stay valid. Inside the outline the block is placed and routed anew, with
a new power grid under the M8 and M9 mesh, SRAM clock pins that lead their
registers by 28 ps at SS, scan chains stitched again from the clock tree,
hold repaired after routing with delay cells, and spare cells placed before
global placement. Release 1.2 is the base for the next tapeout, and later
fixes of the block are made in the metal layers on its spare cells (see
`Spare cells`_).

Take up the new Liberty views and constraints, the new clock insertion (see
`Clocks`_), new scan patterns (see `Scan`_) and the new drop figures (see
`Power`_). The port budgets and their values are those of release 1.1.

Sign-off timing of the release 1.2 layout, with the port budgets in both
modes and extracted wires, gives a worst setup slack of +56.3 ps at SS and a
worst hold slack of +3.6 ps at FF. The release 1.1 sign-off gave +45.1 ps
and +9.0 ps.

The table compares the hand-off views of the signed-off release 1.1 build
(commit 6539047) with those that ``make views`` built at commit 1d9facf.

.. list-table:: What changed in each view against release 1.1
   :header-rows: 1

   * - View
     - What differs
   * - layout (GDS)
     - The outline, the 276 pin labels and the shapes of the pins, the M1
       rails and the M8 and M9 mesh are the same (their XOR is empty), and
       the 14 macros and 5,327 tap cells stand where they stood. M6 and M7
       differ, because they carry the straps of the new grid beside the
       signal wires. Every other cell is placed anew, and of the 77,788
       logic cells only 632 stand where a release 1.1 cell of the same
       master stood. There are 1,270 decap and 862 filler cells more. M2 to
       M7 carry 12,452 fewer shapes, and the block has 1,697 fewer vias.
   * - abstract (LEF)
     - None. The file is byte for byte the release 1.1 file, which is the
       release 1.0 file.
   * - timing, slow
     - The same pins, arcs and table kinds, with new values on every pin
       (next table). The minimum period of ``core_clk`` falls from 653.3 to
       639.9 ps and that of ``ctrl_clk`` from 954.2 to 770.6 ps. The area
       falls from 22,302.8 to 22,053.9 um². The pin capacitance changes by
       0.1 fF or more on 225 pins, most on the AXI4-Lite read data pins (up
       to 21.2 fF, ``s_axil_rdata[24]``) and on ``scan_in`` (up to 19.5 fF,
       ``scan_in[10]``).
   * - timing, typical
     - As at SS. The minimum period of ``core_clk`` falls from 467.5 to
       458.3 ps and that of ``ctrl_clk`` from 678.4 to 561.2 ps.
   * - timing, fast
     - As at SS. The minimum period of ``core_clk`` falls from 415.7 to
       380.9 ps and that of ``ctrl_clk`` from 517.1 to 443.0 ps.
   * - netlist
     - The same ports. Instances fall from 80,053 to 77,802, macros
       included, and the 17,689 flops are the same registers (SDFHx1
       17,151, SDFHx2 423, SDFHx3 115). The 2,530 hold buffers of release
       1.1 (BUFx2 and BUFx4) are gone, and 807 delay cells (HB1xp67 to
       HB4xp67) repair hold in their place, both named ``hold<n>``. 40 more
       delay cells buffer input ports. The 1,000 spare cells keep their
       names, masters and tie nets. SLVT cells rise from 2,958 to 4,885.
       Of the 74,919 instance names found in both netlists, 38,884 keep
       their master.
   * - parasitics (SPEF)
     - Nets fall from 80,331 to 78,079, and 73,037 net names occur in both
       files. The total wire capacitance rises from 83.77 to 85.99 pF. Every
       port net was routed again. The AXI4-Lite read data nets change by up
       to 21.2 fF, ``scan_in`` by up to 19.5 fF, the stream nets by up to
       11.8 fF, ``irq`` by 9.2 fF and the clock port nets by at most 4.7 fF.
   * - constraints, func
     - The same 875 lines with the same values. The 538 lines of port budgets
       name another reference register,
       ``u_syndrome_array.g_slice[0].u_slice.active_scope[1]`` for
       ``core_clk`` (was ``u_matrix_builder.stripe[21]``) and
       ``u_regs.global_base_q[149]`` for ``ctrl_clk`` (was
       ``u_regs.global_base_q[60]``). At SS the mean register arrival of the
       clock tree check moved from 272.0 to 278.9 ps on ``core_clk`` and
       from 281.2 to 284.3 ps on ``ctrl_clk``.
   * - constraints, shift
     - As func, in 861 lines, of which 542 name the new reference registers.

Each Liberty table entry of release 1.1 was compared with the release 1.2
table at the same index. Where an index moved with a pin's load or slew, the
release 1.2 table was interpolated onto the release 1.1 index first. A figure
is the release 1.2 value less the release 1.1 value, so a negative setup or
delay figure means a smaller requirement or a shorter delay.

.. list-table:: Largest change of a Liberty timing value against release 1.1
   :header-rows: 1

   * - Pins
     - Arc
     - SS
     - TT
     - FF
   * - ``s_axil_rdata[31:0]``, ``s_axil_rvalid``, ``s_axil_arready``,
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``irq``
     - clock to output
     - -92.0 ps
     - -57.4 ps
     - +72.8 ps
   * - the same
     - output transition, at loads up to 23 fF
     - -56.8 ps
     - -59.4 ps
     - -60.4 ps
   * - the same
     - output transition, whole table
     - +210.3 ps
     - +287.2 ps
     - +331.5 ps
   * - AXI4-Lite inputs, largest on ``s_axil_arvalid``
     - setup
     - -150.0 ps
     - -94.6 ps
     - -62.8 ps
   * - AXI4-Lite inputs, largest on ``s_axil_araddr[3]``
     - hold
     - +82.7 ps
     - +57.8 ps
     - +42.4 ps
   * - ``scan_in``, largest on ``scan_in[10]`` at SS and ``scan_in[11]``
       at TT and FF
     - hold
     - -60.9 ps
     - +39.2 ps
     - +29.5 ps
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - setup
     - -86.8 ps
     - -62.6 ps
     - -48.5 ps
   * - the same
     - hold
     - +69.1 ps
     - +45.8 ps
     - +40.5 ps
   * - ``s_axis_tready``
     - clock to output
     - +37.2 ps
     - +32.1 ps
     - +29.1 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - clock to output
     - -42.2 ps
     - -24.8 ps
     - +19.7 ps
   * - ``m_axis_tready``
     - setup, hold
     - -20.0, +36.3 ps
     - -12.2, +27.8 ps
     - -5.3, +24.6 ps
   * - ``core_rst_n``, ``ctrl_rst_n``
     - setup, hold
     - -32.5, +39.0 ps
     - -27.7, +33.6 ps
     - -26.7, +30.6 ps
   * - ``core_clk``
     - clock tree path
     - +27.1 ps
     - +20.1 ps
     - +18.9 ps
   * - ``ctrl_clk``
     - clock tree path
     - +4.7 ps
     - +3.7 ps
     - +2.3 ps

Every arc changes, because every path inside the block was laid out again.
Release 1.1 repaired hold with 2,530 buffers, 71 of them on input port nets.
Release 1.2 repairs it after routing with 807 delay cells, 21 of them on
input port nets, so the setup values of the inputs fall and their hold values
rise, except on ``scan_in[10]``, whose hold value falls at SS. Sign-off timing times every input at the smallest input delay of 0 ps
and meets hold (see above). The largest output transition changes lie at
loads above 23 fF, where release 1.2 has other output drivers (``irq`` is
driven by an INVx5 in place of a BUFx6f, both SLVT). At loads up to 23 fF
they stay within 61 ps (``s_axil_rdata[24]``, -60.4 ps at FF). The clock tree
path of ``core_clk`` grew with the tree (see `Clocks`_). All minimum periods
stay below the clock periods of 690 ps and 1,380 ps.

Release 1.1
-----------

Release 1.1 changes the register map and is built as a functional change on
the routed layout of release 1.0. CAPABILITY carries a revision field in bits
31:28, which reads 1, so the register reads 0x1818_0A02. Both fields of
STRIPES stop at 0xFFFF instead of wrapping, and a read of STRIPES returns both
fields and clears them in one core cycle (Ilminster-LRC interface, section
Reading STRIPES). A read of STRIPES returns its data one control cycle later
than other reads. No port is added or removed.

The outline, the pins and their order, the 14 macros and the place and master
of every other release 1.0 cell are kept, so release 1.1 fits the floorplan
and the pin plan that you hold for release 1.0. The change removes 353 cells
of the logic that differs and adds 382 gates and two scan flops in their
place. It takes 13 release 1.0 cells to SLVT where they stand, adds 1,000
spare cells (see `Spare cells`_) and routes 999 nets again.

The constraints and the port budgets are those of release 1.0. The change
stage times the changed layout with the layout constraints (the functional
ones with ``scan_en`` left free), extracted wires and the 5% derate. Its worst
setup slack is 36.9 ps at SS, on a STRIPES counter of the drain, and its worst
hold slack is 2.6 ps at FF, on ``s_axil_wdata[12]`` into its register. The
release 1.0 sign-off gave +45.5 ps and +9.0 ps. The five worst hold paths of
``ctrl_clk`` start at AXI4-Lite write inputs, with 2.6 to 4.8 ps of slack at
the smallest input delay of 0 ps, so carry any offset between your
``ctrl_clk`` and the block's pin in your clock uncertainty, as `Clocks`_ asks.

The table compares the views of release 1.0, from the release build of commit
7756e0c, with those that ``make views`` built at commit 0adb511.

.. list-table:: What changed in each view against release 1.0
   :header-rows: 1

   * - View
     - What differs
   * - layout (GDS)
     - The outline, the 276 pin labels and the shapes of the pins, the M1
       rails and the M8 and M9 mesh are the same (their XOR is empty), and
       the 14 macros stand where they stood. Of the release 1.0 cell
       placements, 366 are gone (353 removed, 13 resized) and 1,397 are new
       (384 cells of the change, the 13 resized cells and the 1,000 spare
       cells). There are 498 decap and 178 filler cells fewer, whose sites the
       new cells took. M2 to M7 carry 9,945 more shapes and 8,908 more vias.
   * - abstract (LEF)
     - None. The file is byte for byte the release 1.0 file.
   * - timing, slow
     - The same pins, arcs and table kinds. The AXI4-Lite arcs change by up
       to 68.2 ps and the ``scan_in`` hold checks by up to 7.2 ps (next
       table), and every other arc by at most 1.1 ps. The minimum period of
       ``ctrl_clk`` rises from 749.4 to 954.2 ps and that of ``core_clk``
       from 651.0 to 653.3 ps. The area rises from 22,209.3 to
       22,302.8 um².
   * - timing, typical
     - As at SS, with AXI4-Lite arcs changed by up to 36.8 ps, ``scan_in``
       hold by up to 4.6 ps and every other arc by at most 0.6 ps. The
       minimum period of ``ctrl_clk`` rises from 546.8 to 678.4 ps and that
       of ``core_clk`` from 460.8 to 467.5 ps.
   * - timing, fast
     - As at SS, with AXI4-Lite arcs changed by up to 22.4 ps, ``scan_in``
       hold by up to 3.9 ps and every other arc by at most 0.9 ps. The
       minimum period of ``ctrl_clk`` rises from 433.3 to 517.1 ps, and that
       of ``core_clk`` goes from 415.8 to 415.7 ps.
   * - netlist
     - The same ports. Instances rise from 79,022 to 80,053, macros included.
       The 353 removed cells are mostly AO332x1 (69), AO32x1 (42), INVx1 (35),
       AO21x1 (21) and OA211x2 (18). The 382 added gates are mostly AO332x1
       (80), INVx1 (56), AO32x1 (50), AO221x1 (39) and AO21x1 (26), and 42 of
       them are SLVT. The two new flops are SDFHx1, which makes 17,689 flops.
       The 13 resized cells keep their names and go from LVT to SLVT. The
       1,000 spare cells are listed in `Spare cells`_.
   * - parasitics (SPEF)
     - Nets rise from 80,140 to 80,331: 353 are gone and 544 are new, 160 of
       them the spare tie nets. Of the nets in both files, 13,090 changed
       capacitance, 11,341 of them by less than 0.1 fF. The total wire
       capacitance rises from 81.69 to 83.77 pF. The stream and reset port
       nets are unchanged and the clock port nets change by less than
       0.1 fF, while 14 AXI4-Lite and 6 ``scan_in`` port nets were routed
       again (up to 2.4 fF).
   * - constraints, func
     - The same 875 lines with the same values. The 538 lines of port budgets
       name another reference register, ``u_matrix_builder.stripe[21]`` for
       ``core_clk`` (was ``u_syndrome_array.g_slice[6].u_slice.hold[12]``)
       and ``u_regs.global_base_q[60]`` for ``ctrl_clk`` (was
       ``u_regs.globals_q[2]``), because the tree's mean arrival moved. At SS
       the mean register arrival of the clock tree check moved by 0.6 ps on
       ``core_clk`` and 0.3 ps on ``ctrl_clk``.
   * - constraints, shift
     - As func, in 861 lines, of which 542 name the new reference registers.

Each Liberty table entry of release 1.1 was compared with the entry of release
1.0 at the same index. Where an index moved with a pin's load or slew, the
release 1.1 table was interpolated onto the release 1.0 index first.

.. list-table:: Largest change of a Liberty timing value against release 1.0
   :header-rows: 1

   * - Pins
     - Arc
     - SS
     - TT
     - FF
   * - ``s_axil_rdata[31:0]``, ``s_axil_rvalid``, ``s_axil_arready``,
       ``irq``
     - clock to output
     - 35.6 ps
     - 22.2 ps
     - 15.5 ps
   * - ``s_axil_rdata[3]``, ``s_axil_rdata[15:13]``
     - output transition
     - 9.1 ps
     - 6.6 ps
     - 5.4 ps
   * - AXI4-Lite inputs, largest on ``s_axil_arvalid``
     - setup
     - 68.2 ps
     - 36.8 ps
     - 22.4 ps
   * - AXI4-Lite inputs, largest on ``s_axil_arvalid``
     - hold
     - 14.9 ps
     - 9.2 ps
     - 10.3 ps
   * - ``scan_in``, largest on ``scan_in[11]``
     - hold
     - 7.2 ps
     - 4.6 ps
     - 3.9 ps
   * - ``s_axis_*``, ``m_axis_*``, ``core_rst_n``, ``ctrl_rst_n``
     - every arc
     - 1.1 ps
     - 0.6 ps
     - 0.5 ps
   * - ``core_clk``, ``ctrl_clk``
     - clock tree path
     - 0.7 ps
     - 0.5 ps
     - 0.9 ps

The AXI4-Lite arcs change most where the change rewired the logic behind
them. ``s_axil_arvalid`` and ``s_axil_rready`` feed the rewired inputs of the
registers behind ``s_axil_arready`` and ``s_axil_rvalid``, and those registers
and the read data registers now also drive gates of the new logic. The smaller
changes on other pins come from nets that were routed again near the register
block. The pin capacitance changes by up to 2.4 fF on the 14 AXI4-Lite pins
and 6 ``scan_in`` pins whose nets were routed again, and by less than 0.1 fF
on every other pin. All minimum periods stay below the clock periods of
690 ps and 1,380 ps. Scan patterns made for release 1.0 do not fit release
1.1 (see `Scan`_).

Placement
---------

Place each instance so that its south-west corner meets the end of the
controller's clock spine. The DMA engine sits against the west edge, and the
write-path crossbar lies east of the block beyond a routing channel.

The block routes its signals on M1 to M7 and uses M8 and M9 for its power
mesh. No chip signal can cross the block, so route around it. The signal pins
are on M4 on the west and east edges and on M5 on the south edge. The north
edge has no pins. Each interface lies in a region of its edge, given here in
um from the die's south-west corner. The LEF abstract gives the exact pin
positions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Region (um)
   * - ``core_clk``, ``ctrl_clk``
     - south
     - M5
     - x 2 to 4
   * - ``core_rst_n``, ``ctrl_rst_n``
     - south
     - M5
     - x 4 to 6
   * - AXI4-Lite (``s_axil_*``) and ``irq``
     - south
     - M5
     - x 6 to 39.1
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x 39.1 to 52.2
   * - stream in (``s_axis_*``)
     - west
     - M4
     - y 65.7 to 95.7
   * - stream out (``m_axis_*``)
     - east
     - M4
     - y 29.1 to 57.1
   * - VDD, VSS
     - top
     - M8, M9
     - mesh over the whole block

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Relation
     - Loads
   * - ``core_clk``
     - 588 ps (1.70 GHz) from release 1.4, 690 ps (1.45 GHz) for the
       slower grade and up to release 1.3
     - source
     - all units except the register block
   * - ``ctrl_clk``
     - 1,176 ps (850 MHz) from release 1.4, 1,380 ps (725 MHz) for the
       slower grade and up to release 1.3
     - ``core_clk`` divided by two, rising edges aligned
     - the AXI4-Lite register block

Both clocks must come from one source and reach their pins phase-aligned. The
block has no synchronizer. Each path between the two clocks is timed as a
single-cycle path of one core period (588 ps at 1.7 GHz, 690 ps at
1.45 GHz), and the block's sign-off assumes no offset
between the two pins. Any offset that your clock spine leaves between them
comes out of the margin of those paths, so carry it in your clock
uncertainty. In scan shift both clocks run at 10 ns (100 MHz).

Inside the block, the insertion delay from either clock pin to any register,
clock gate or SRAM clock pin is at most 380 ps, and the spread is at most
60 ps across both clocks. Balance your own registers that talk to the block
against its mean insertion at each corner. The clock tree check of ``make
checks`` measured release 1.4 on its final layout in the own checks of the
release 1.4 layout, and release 1.3 on its final layout in the release 1.3
sign-off run and own checks, each with the same figures in functional and
shift mode. Release 1.2 was measured in functional mode on the final layout of the
build of commit 1d9facf, and release 1.1 on its own.

.. list-table:: Block insertion and spread, both clocks, clock tree check on the final layout
   :header-rows: 1

   * - Corner
     - Insertion, release 1.4
     - Spread, release 1.4
     - Insertion, release 1.3
     - Spread, release 1.3
     - Insertion, release 1.2
     - Spread, release 1.2
     - Insertion, release 1.1
     - Spread, release 1.1
   * - SS
     - 303.9 ps
     - 46.8 ps
     - 311.1 ps
     - 49.6 ps
     - 287.1 ps
     - 43.3 ps
     - 282.3 ps
     - 41.2 ps
   * - TT
     - 238.8 ps
     - 37.7 ps
     - 244.5 ps
     - 41.9 ps
     - 226.3 ps
     - 34.6 ps
     - 220.1 ps
     - 33.6 ps
   * - FF
     - 204.7 ps
     - 33.0 ps
     - 209.4 ps
     - 37.8 ps
     - 195.7 ps
     - 32.7 ps
     - 186.2 ps
     - 29.2 ps

Release 1.2 builds its clock tree anew. The 14 SRAM clock pins hang on groups
of their own, which are set to lead the registers that write them by 28 ps at
SS, to give the SRAM inputs hold time. At SS the output buffers' SRAM clock
pins are the earliest clock pins of the block and widen the spread. The mean
register arrival at SS rose from 272.0 to 278.9 ps on ``core_clk`` and from
281.2 to 284.3 ps on ``ctrl_clk``, so balance your registers against the new
figures.
The clock tree and the lead of each SRAM group are described in the
Ilminster-LRC specification, section Clock tree.

Release 1.3 builds its clock tree anew again. Each SRAM is clocked through
its own gate, which hangs on the SRAM group's stage. Each group's SRAM
clock pins lead its registers by 6.7 to 10.8 ps at SS and 5.3 to 9.3 ps at
FF, where release 1.2 has 25.8 to 29.8 ps and 17.6 to 19.3 ps. At every
corner the earliest clock pin is channel A's SRAM gate of half 0 bank 3
(261.5 ps at SS) and the latest is channel B's write-data register
``u_stripe_buffer.write_data_q[103]`` (311.1 ps at SS). The spread at SS
keeps 0.4 ps inside the block's own bound of 50 ps, and the 60 ps limit
above holds at every corner. The internal arrival of every clock pin
changes, and with it the clock tree path in the Liberty views (up to
+29.9 ps for ``core_clk`` at SS) and the mean register arrival that the
port budgets count from. Balance your registers against the release 1.3
views.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Active
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - low, synchronous
     - 4 cycles of ``core_clk``
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - low, synchronous
     - 4 cycles of ``ctrl_clk``

Each reset passes two register stages before its loads, so its effect starts
two cycles of its own clock after the pin goes low and ends two cycles after
it goes high. The minimum length covers the deepest valid pipeline that a
reset clears by shifting. Each reset is timed as a data input of its own
clock (see `Port budgets`_), so drive it from a register on that clock. You
may assert and release the two resets in any order and at any time. The
Ilminster-LRC interface, section Resets, gives what each reset does alone.

A core reset loses the stripes in flight without a status beat. After it the
block discards beats until one with ``s_axis_tuser`` set, so the DMA engine
must restart at a stripe header. A control reset drops an AXI4-Lite transfer
in progress. Reset the AXI4-Lite master with it, or hold the master's traffic
until the reset ends.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``core_clk``
     - 300 ps
     - 300 ps
     - func, shift
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser`` out, ``m_axis_tready`` in
     - ``core_clk``
     - 310 ps
     - 310 ps
     - func, shift
   * - south
     - ``s_axil_*``
     - ``ctrl_clk``
     - 700 ps
     - 700 ps
     - func, shift
   * - south
     - ``irq``
     - ``ctrl_clk``
     -
     - 700 ps
     - func, shift
   * - south
     - ``core_rst_n``
     - ``core_clk``
     - 300 ps
     -
     - func, shift
   * - south
     - ``ctrl_rst_n``
     - ``ctrl_clk``
     - 300 ps
     -
     - func, shift
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``, or the chain's clock
     - 700 ps
     - 700 ps
     - shift only
   * - south-west corner
     - ``core_clk``, ``ctrl_clk``
     -
     -
     -
     -

Each delay is the largest that the block accepts, and the smallest is 0 ps.
Each input is timed as driven by a BUFx4_ASAP7_75t_L. Each output is timed
with a load of 5 fF, or 10 fF on ``m_axis``. Keep your drivers and loads
within these.

A budget counts from the mean clock arrival at the block's registers, not from
the clock pin. An input budget of 300 ps means that a signal launched at a
clock edge must reach the pin within 300 ps of the block's mean arrival for
that edge. It may change as early as that arrival, since the smallest delay
is 0 ps. An output budget of 310 ps means that the block's signal reaches
the pin at least 310 ps before the next arrival and holds until it, and you
have those 310 ps for your wire and your setup. Each port register of the
block is clocked within 5% of its clock's period of that mean. In the
release 1.0 sign-off at SS, the ``core_clk`` port registers lay within 8.4 ps
of it and the ``ctrl_clk`` port registers within 1.3 ps.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ctrl_clk``
     - ``scan_en``
   * - func
     - 690 ps
     - 1,380 ps
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

Chain n shifts from ``scan_in[n]`` to ``scan_out[n]``, and each chain holds
flops of one clock only. The 16 chains hold 17,689 flops:

.. list-table:: Scan chains of releases 1.2 (build of commit 1d9facf) and 1.3 (release 1.3 sign-off run and own checks), traced from each scan_in pin on the final netlist
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``core_clk``
     - 1,159
   * - 2, 4, 6, 8, 10, 12, 14
     - ``core_clk``
     - 1,160
   * - 15
     - ``ctrl_clk``
     - 297

A full load therefore takes 1,160 shift cycles, 11.60 us at 100 MHz. The scan
shift check of the final layout simulates a shift through every chain.
``scan_en`` also drives the SE pins of the clock gates, so all gated clocks
run in shift. From release 1.3 these include the 14 SRAM clock gates and the
three register gates, so every SRAM is clocked on every shift edge, as in
release 1.2.

Release 1.2 stitches the chains again from the built clock tree. The flops
are those of release 1.1, but only 2 of the 17,689 keep their chain and their
position, and 597 of the 17,673 links between neighbours in a chain are
kept. Scan patterns made for
release 1.1 therefore do not fit release 1.2. Generate your scan patterns
again from the release 1.2 netlist.

Release 1.3 is placed anew and stitches its chains again from its own tree,
with the same chain lengths and clocks as release 1.2 (scan shift check of
the release 1.3 sign-off run and own checks). The chains follow the new
tree, so scan patterns made for release 1.2 do not fit release 1.3.
Generate them again from the release 1.3 netlist.

In release 1.1 chain 7 held 1,161 flops and chains 6, 8 and 10 held 1,159,
which made a full load 1,161 shift cycles.

Hold ``scan_en`` at 0 in functional mode. All ``scan_out`` bits then read 0.
``scan_in`` is not timed for setup in functional mode, but its hold check
stays, so drive it from a register or hold it constant.

Power
-----

The block's supply pins are the VDD and VSS stripes of its M8 and M9 mesh,
which covers the whole block. Connect your grid on M9, where the sign-off drop
check also feeds the block.

Release 1.2 keeps the mesh and the M1 rails and rebuilds the straps between
them on M5 to M7, with every strap pair centred on a mesh stripe, so that
both rails drop alike (Ilminster-LRC specification, section Power grid).

.. list-table:: Power and static drop on the sustained workload at TT, from the M9 pins
   :header-rows: 1

   * - Figure
     - Release 1.4 at 1.7 GHz
     - Release 1.3
     - Release 1.2
     - Release 1.1
   * - power per instance
     - 70.3 mW
     - 59.2 mW
     - 112.3 mW
     - 112.5 mW
   * - power density over the die
     - 2.1 W/mm²
     - 1.8 W/mm²
     - 3.3 W/mm²
     - 3.3 W/mm²
   * - static drop, VDD
     - 0.66% (4.65 mV)
     - 0.53% (3.70 mV)
     - 0.58% (4.04 mV)
     - 0.95% (6.64 mV)
   * - static drop, VSS
     - 0.74% (5.20 mV)
     - 0.46% (3.24 mV)
     - 0.60% (4.18 mV)
     - 1.79% (12.55 mV)

Sign-off counts each SRAM at its model's power on the workload plus the
requirement's figure of 2.0 mW for each 256x64 and 1.2 mW for each 128x64.
The model gives every SRAM about 4.03 mW, so the 14 SRAMs count 82.9 mW of
the release 1.2 power, and the drop is computed at the whole figure. The
SRAMs have typical-only views, so their share of the power, and the drop,
are estimates. The release 1.4 figures come from sign-off's power and drop
checks in the sign-off run of the release 1.4 layout, at 1.7 GHz with
2.35 mW for each 256x64 and 1.41 mW for each 128x64 SRAM, and its power at
1.45 GHz is given in `Release 1.4`_. The release 1.3 figures come from
sign-off's power check and drop maps in the release 1.3 sign-off run and
own checks. The release 1.2
figures come from sign-off's drop check and power check on the final layout
of the build of commit 1d9facf, where the worst nodes of the drop are
buffers of the array clock tree on both rails. The release 1.1 figures are
those of its sign-off.

The Liberty views carry timing alone and no power groups, so take the
block's power for your chip budget from the table. Release 1.3 must draw at
most 70 mW on the workload and was designed for about 63 mW. It draws
59.2 mW, against 112.3 mW in release 1.2 and a prediction of 58.8 mW. Each
SRAM's clock now runs only in the cycles whose chip enable is high, so the
SRAM models fall from 56.5 to 7.45 mW, and the 14 SRAMs count 33.85 mW with
sign-off's added 26.4 mW. The standard cells draw 25.4 mW (clock network
14.4 mW, registers 8.5 mW, logic and repair cells 2.5 mW), with 2.0 mW of
leakage among them.

The requirement of at most 2% static drop per rail covers the whole path from
the chip's supply to the cells. Drops add up through the levels of the
hierarchy, so the limit is shared between the block and the levels above it.

The block's static drop on the workload at TT is 0.53% on VDD and 0.46% on
VSS in release 1.3 (drop maps of the release 1.3 sign-off run, 3.70 and
3.24 mV), which leaves your grid at most 1.47% on VDD and 1.54% on VSS of
the 2% up to each instance's M9 pins. Release 1.2 left 1.42% and 1.40%, and
release 1.1 only 0.21% on VSS.

Hand-off views
--------------

``make views`` builds every view from the routed layout into
``build/views/``. It copies the layout, netlist and parasitics of the final
stage, and then runs two scripts in the layout tool on the final database with
its parasitics. ``flow/views.tcl`` writes one Liberty view per corner, each in
a session with that corner's libraries alone, and the LEF abstract from the
slow session. ``flow/views_sdc.tcl`` writes the constraints of each mode.
``make signoff`` first rebuilds the block from a clean checkout and runs
sign-off. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Contents
   * - layout
     - ``ilminster_lrc.gds``, ``ilminster_lrc.def``
     - the routed block merged with the standard cells and fill. The kit has
       no layout for the SRAM macros, so they are empty cells, and you must
       merge their layout at the chip level. The DEF is the routed layout
       before the merge.
   * - abstract
     - ``ilminster_lrc.lef``
     - the outline, the signal pins on M4 and M5, the supply pins on M8 and
       M9, and obstructions over every layer that the block uses
   * - timing, slow
     - ``ilminster_lrc_slow.lib``
     - SS, 0.63 V, 100 C
   * - timing, fast
     - ``ilminster_lrc_fast.lib``
     - FF, 0.77 V, 0 C
   * - timing, typical
     - ``ilminster_lrc_typical.lib``
     - TT, 0.7 V, 25 C
   * - netlist
     - ``ilminster_lrc.v``
     - the routed netlist, with the scan chains stitched and the clock tree,
       repair buffers, hold delay cells and the spare cells in place. Taps, fill and
       decaps are left out.
   * - parasitics
     - ``ilminster_lrc.spef``
     - the routed block, from the kit's one extraction corner
   * - constraints
     - ``ilminster_lrc_func.sdc``, ``ilminster_lrc_shift.sdc``
     - the block's constraints by mode, with each port budget resolved
       against the routed tree's mean arrival at SS, so that they need no
       helper script

Each Liberty view is written in functional mode, from the functional
constraints without the port driving cells, with propagated clocks and the
routed parasitics. Its arcs therefore contain no driver delay, and you add
your drivers in your constraints. The clock source latency is set to zero,
so the arcs start at the block's clock pins. No Liberty view is written for
shift mode. For shift timing, and for flat timing across the block, read the
netlist with its parasitics and the mode's constraints.

The views are estimates wherever they rest on the SRAMs, which have
typical-only timing views. Sign-off derates them by 10%, and every arc and
figure that passes through an SRAM is an estimate at every corner. Sign-off
checks the layout as far as the kit allows. ASAP7 has no LVS deck, so the LVS
check traces the GDS's metal and vias to the cells' pins and extracts no
device. The DRC deck runs in windows of the die. In the release 1.0 sign-off
it found no judged marker in the 72 of 357 windows that it ran, and 41,634
markers in 12 rules that stock blocks also break, which it does not judge.

The reference model ``model/lrc_model.py`` comes with the views and stays in
the repository. It takes the stream-in beats, the resets and the register
accesses, and gives the stream-out beats, the register values and ``irq``
bit for bit. It keeps the order of beats but not their cycles, so its data
serve at any lane count. It models release 1.1, whose RTL release 1.2 keeps
and whose function release 1.3 keeps, so its CAPABILITY reads
0x1818_0A02, as this block does, and its STRIPES clears on read and stops at
0xFFFF. ``LrcModel(lanes=4)`` gives the four-lane value of CAPABILITY.

Spare cells
-----------

From release 1.1 on, the core carries 1,000 spare cells, so that a later fix
of the block can be made in the metal layers alone. They stand in 40 clusters,
one near the centre of each field of a grid of 8 columns by 5 rows over the
core. Each cluster holds 25 LVT cells: four each of INVx2, NAND2x1, NOR2x1 and
TIELOx1, two each of XOR2x1, AOI21x1, AOI22x1 and AO22x1, and one TIEHIx1. The
block has no spare flops.

The cells of cluster ``spare_<c>_<r>`` (column c from the west, row r from the
south) are named ``spare_<c>_<r>_<cell>_<n>``, for example
``spare_3_2_NAND2x1_1``, and its tie cells ``spare_<c>_<r>_tie_lo0`` to
``spare_<c>_<r>_tie_lo3`` and ``spare_<c>_<r>_tie_hi``. Every input of a spare
gate is tied low. Each TIELOx1 drives the net ``spare_<c>_<r>_tie_lo<n>_net``,
which takes every input of five spare gates of its cluster, to keep the tie's
load small. The TIEHIx1 is left unconnected, and so are the outputs of the
spare gates.

A metal-only fix takes gates from the cluster nearest the logic that it
changes. It moves each gate's inputs from the tie net to the logic and
connects its output, and the other gates on that tie net stay tied low. The
kit has no multiplexer cell, so a 2:1 multiplexer is an AO22x1 with a spare
inverter on its select. The TIEHIx1 holds an input high where the fix needs
one. The cells, the M1 rails and the M8 and M9 mesh stay as they are, and the
routed block has no signal wire on M1, so such a fix changes only the vias and
the wires on M2 to M7, and it keeps the outline and the pins. A fix that needs
a register is not a metal-only fix.

Release 1.2 places the same clusters with the same contents and names
before global placement, fixed and marked don't-touch, so that the logic is
placed around them and no repair step sizes, moves or removes them. Each
cluster is laid out five cells to a row on the free rows nearest its grid
point, in a block of 2.48 by 1.35 um. The table gives the centre of each
cluster's block in um from the die's south-west corner, from the final DEF of
the build of commit 1d9facf, and every spare cell lies within 1.3 um of it.
The grid points of 17 clusters fall on a stripe-buffer or output-buffer
macro, and those clusters stand on the nearest free rows beside it, 5.4 to
6.8 um off the grid.

.. list-table:: Spare clusters of release 1.2
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
     - Cells
     - Place
   * - ``spare_0_0``
     - 14.850
     - 17.955
     - 25
     - grid point
   * - ``spare_0_1``
     - 9.396
     - 49.275
     - 25
     - beside a macro
   * - ``spare_0_2``
     - 9.396
     - 80.595
     - 25
     - beside a macro
   * - ``spare_0_3``
     - 9.396
     - 112.185
     - 25
     - beside a macro
   * - ``spare_0_4``
     - 9.396
     - 143.505
     - 25
     - beside a macro
   * - ``spare_1_0``
     - 40.392
     - 17.955
     - 25
     - grid point
   * - ``spare_1_1``
     - 33.588
     - 49.275
     - 25
     - beside a macro
   * - ``spare_1_2``
     - 33.588
     - 80.595
     - 25
     - beside a macro
   * - ``spare_1_3``
     - 33.588
     - 112.185
     - 25
     - beside a macro
   * - ``spare_1_4``
     - 33.588
     - 143.505
     - 25
     - beside a macro
   * - ``spare_2_0``
     - 65.988
     - 17.955
     - 25
     - grid point
   * - ``spare_2_1``
     - 72.792
     - 49.275
     - 25
     - beside a macro
   * - ``spare_2_2``
     - 72.792
     - 80.595
     - 25
     - beside a macro
   * - ``spare_2_3``
     - 72.792
     - 112.185
     - 25
     - beside a macro
   * - ``spare_2_4``
     - 72.792
     - 143.505
     - 25
     - beside a macro
   * - ``spare_3_0``
     - 91.584
     - 17.955
     - 25
     - grid point
   * - ``spare_3_1``
     - 96.930
     - 49.275
     - 25
     - beside a macro
   * - ``spare_3_2``
     - 96.930
     - 80.595
     - 25
     - beside a macro
   * - ``spare_3_3``
     - 96.930
     - 112.185
     - 25
     - beside a macro
   * - ``spare_3_4``
     - 96.930
     - 143.505
     - 25
     - beside a macro
   * - ``spare_4_0``
     - 117.126
     - 17.955
     - 25
     - grid point
   * - ``spare_4_1``
     - 117.126
     - 49.275
     - 25
     - grid point
   * - ``spare_4_2``
     - 117.126
     - 80.595
     - 25
     - grid point
   * - ``spare_4_3``
     - 117.126
     - 112.185
     - 25
     - grid point
   * - ``spare_4_4``
     - 117.126
     - 143.505
     - 25
     - grid point
   * - ``spare_5_0``
     - 142.722
     - 17.955
     - 25
     - grid point
   * - ``spare_5_1``
     - 142.722
     - 49.275
     - 25
     - grid point
   * - ``spare_5_2``
     - 142.722
     - 80.595
     - 25
     - grid point
   * - ``spare_5_3``
     - 142.722
     - 112.185
     - 25
     - grid point
   * - ``spare_5_4``
     - 142.722
     - 143.505
     - 25
     - grid point
   * - ``spare_6_0``
     - 168.318
     - 17.955
     - 25
     - grid point
   * - ``spare_6_1``
     - 168.318
     - 49.275
     - 25
     - grid point
   * - ``spare_6_2``
     - 168.318
     - 80.595
     - 25
     - grid point
   * - ``spare_6_3``
     - 168.318
     - 112.185
     - 25
     - grid point
   * - ``spare_6_4``
     - 168.318
     - 143.505
     - 25
     - grid point
   * - ``spare_7_0``
     - 193.860
     - 17.955
     - 25
     - grid point
   * - ``spare_7_1``
     - 193.860
     - 49.275
     - 25
     - grid point
   * - ``spare_7_2``
     - 187.056
     - 80.595
     - 25
     - beside a macro
   * - ``spare_7_3``
     - 193.860
     - 112.185
     - 25
     - grid point
   * - ``spare_7_4``
     - 193.860
     - 143.505
     - 25
     - grid point

Neighbours
----------

DMA engine (west)
~~~~~~~~~~~~~~~~~

The DMA engine is the AXI4-Stream master of ``s_axis``. Drive its outputs
from registers on ``core_clk`` within the 300 ps budget, and take
``s_axis_tready`` into a register. Send each stripe as the interface gives it
(Ilminster-LRC interface, section Stream in), with ``s_axis_tuser`` on the
first header beat and ``s_axis_tlast`` on the last beat. Expect back
pressure. The block takes one beat a cycle until both stripe-buffer halves
are full, and then paces the data at 16N cycles per slice of an N-sector
stripe (3,072 at N = 192). A held ``m_axis`` stops the input inside a stripe
once both stripe-buffer halves are full, and at a stripe boundary while three
stripes are in flight. Send stripes back to back to reach the full rate.

Write-path crossbar (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar is the AXI4-Stream slave of ``m_axis``. The 310 ps budget covers
the wire across the channel and the crossbar's setup, with at most 10 fF on
each pin. Drive ``m_axis_tready`` from a register. Back pressure is allowed
at any time. The block holds one slice of results for each of its two output
buffers, and further back pressure stalls its word passes. Each stripe ends
with a status beat, which has ``m_axis_tuser`` and ``m_axis_tlast`` set. A
stripe whose status carries flag LENGTH may have sent data beats first, and
those should be discarded.

Firmware (south)
~~~~~~~~~~~~~~~~

Firmware reaches the registers over AXI4-Lite on ``ctrl_clk`` with a 700 ps
budget. It writes the bases, L and G, then sets CONTROL.CONFIG_VALID, and the
block accepts no header until then. To change the bases, clear CONFIG_VALID
first. ``irq`` is a level, active high. CAPABILITY reads 0x2818_0A02 on this
build, which reports two lanes and revision 2. From revision 1 on a read of
STRIPES clears it, so poll it from one place in your firmware and add up the
counts that each read returns (Ilminster-LRC interface, section Reading
STRIPES).
