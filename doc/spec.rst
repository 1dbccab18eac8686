Ilminster-LRC specification
===========================

Ilminster-LRC rebuilds the erased sectors of a storage stripe. It takes the
surviving sectors over a 64-bit AXI4-Stream, solves the selected parity checks
over GF(2^16) and returns the rebuilt sectors over a second 64-bit stream. It
is one flat ASAP7 block, ``ilminster_lrc``, clocked at 690 ps (1.45 GHz) at SS,
0.63 V and 100 C. It holds about 87,000 placed cells and 14 SRAM macros.

What you see at the ports and registers is given in the Ilminster-LRC
interface. This document is the plan behind it. It covers the algorithm, the
units and their timing, the floorplan, the clock tree and the power grid.
Figures marked as plan figures stand until the first synthesis measures them
(see `Plan figures`_). Figures that rest on the typical-only SRAM views are
estimates.

Code and algorithm
------------------

Field
~~~~~

Symbols are elements of GF(2^16) with P(x) = x^16 + x^12 + x^3 + x + 1
(0x1100B). Multiplication by a fixed element b is linear over GF(2), so it is
a 16 x 16 bit matrix M_b whose column t is b·x^t. The block uses two kinds of
multiplier:

- The bit-matrix product M_b·a is an AND plane and a 16-input XOR tree for
  each output bit. It serves the Horner accumulators, whose b is known a
  stripe ahead.
- The general product a·b with reduction modulo P(x) serves the
  multiply-accumulates, the power walk and the elimination, where neither
  operand is fixed.

The package ``lrc_pkg`` holds the polynomial, the general product and the
multiplication by x that builds the columns of M_b. The RTL and the reference
model must agree bit for bit.

Stripes and checks
~~~~~~~~~~~~~~~~~~

A stripe has D drives (1 to 24) and R rows (1 to 8), so N = R x D sectors (at
most 192). Sector j = r x D + d sits in row r on drive d. Each slice of a
sector is eight 64-bit words (w = 0 to 7), and each word holds four 16-bit
symbols. A global check g weights sector j by b_g^j over the whole stripe. A
local check l of row r weights the sector on drive d by b_l^d over row r
alone. The bases, L and G come from the register block and are copied into a
stripe context when the stripe's first header beat is accepted. The
interface gives the header, the bases and the flags.

Check selection
~~~~~~~~~~~~~~~

Selection is fixed in hardware. Rows are taken in ascending order, and a row
with t erasures takes its local checks 0 to min(t, L) - 1. The remaining
erasures take global checks 0, 1, 2 and so on. The k-th selected check is
check k (k = 0 to e - 1), and the erased sectors are numbered i = 0 to e - 1
in ascending sector index j_i. The residual matrix R has R[k][i] equal to the
weight of check k on sector j_i, which is zero for a local check of another
row.

Syndromes
~~~~~~~~~

For one word position and lane, the syndrome S_k of check k is the weighted
sum of the surviving sectors, with erased sectors taken as zero. It is formed
by Horner's rule. The sectors are read in descending index, j = N - 1 down to
0, and each step of check k does::

    acc <= M_k · acc XOR x_j

with these rules:

- The first step of a word pass (j = N - 1) starts from zero.
- An erased sector steps with x_j = 0, so the power of the base still
  advances.
- A local check steps only on sectors of its row and holds elsewhere.

After the step at j = 0 the accumulator holds S_k. For a local check of row r
the first step that changes the accumulator is at j = r x D + D - 1, and
the sum comes out as the sum over d of b_l^d times the symbol of sector
r x D + d.

Reconstruction
~~~~~~~~~~~~~~

A valid stripe satisfies all its checks, and addition is subtraction in the
field, so the erased symbols x satisfy R x = S. The rebuilt symbol of erased
sector i is::

    x_i = sum over c = 0 to e-1 of R^-1[i][c] · S_c

for each word position and lane. The matrix builder forms R by a power walk
over the stripe, and the elimination unit inverts it by Gauss-Jordan
elimination. A column without a pivot makes the stripe singular.

Flags
~~~~~

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
     - When
   * - ERASURES, MAP, GEOMETRY
     - ``lrc_ingest``
     - at the last header beat, from the erasure count, the map and D, R, S
   * - CHECKS
     - ``lrc_matrix_builder``
     - at selection, when more global checks are needed than G
   * - SINGULAR
     - ``lrc_elimination``
     - when a column has no pivot
   * - LENGTH
     - ``lrc_ingest``
     - when ``s_axis_tlast`` comes early or is missing

A stripe flagged at its header, or one with no erasures, writes no data
into the stripe buffer and sends one empty token. The solver still sends a
job for it with the flags set, writes no matrices and loads no inverse. The
sequencer pairs the token with the job and passes a status entry to the
drain, which sends the status beat alone. A stripe flagged CHECKS or SINGULAR
has already written its data, because those flags come after the header. The
sequencer then takes its tokens and releases the halves without running a
pass.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
     - Cells at 4 lanes (plan)
   * - Ingest
     - ``lrc_ingest``
     - skid register on ``s_axis``, header, erasure count and header flags,
       context copy, write addressing, slice-token FIFO
     - 1,500
   * - Stripe buffer and sequencer
     - ``lrc_stripe_buffer``, 12 x ``lrc_sram_256x64``, ``lrc_sequencer``
     - banks, channel registers, 6:1 read muxes, word-pass order, half and
       output-buffer bookkeeping
     - 1,500
   * - Matrix builder
     - ``lrc_matrix_builder``
     - check selection, scopes, bit matrices, power walk on the elimination
       unit's multipliers
     - 2,000
   * - Elimination
     - ``lrc_elimination``
     - e x e matrix in flops, Gauss-Jordan with ten row multipliers and one
       inverter, inverse load
     - 12,000
   * - Syndrome array
     - ``lrc_syndrome_array``, 10 x ``lrc_syndrome_slice``
     - per slice: active and next M_k and scope, one Horner accumulator per
       lane, hold register
     - 28,000
   * - Reconstruction array and drain
     - ``lrc_reconstruction_array``, 10 x ``lrc_reconstruction_slice``,
       ``lrc_drain``, 2 x ``lrc_sram_128x64``
     - per slice: row k of R^-1, one multiply-accumulate per lane, result
       register, and the drain through two output buffers to ``m_axis``
     - 30,000
   * - Register block
     - ``lrc_regs``
     - AXI4-Lite slave, registers, ``irq`` (on ``ctrl_clk``)
     - 1,500
   * - Top and wrappers
     - ``ilminster_lrc``, ``lrc_clock_gate``, ``lrc_scan_out``
     - reset pipelines, scan ports, instances
     - small

Synthesis is planned at about 77,000 cells. Hold buffers at the 1,034 SRAM
input pins and on the scan chains, the clock tree and timing repair add about
10,000, so about 87,000 cells are placed. Each of these is a separate line in the
area budget (see `Floorplan`_).

The top parameter ``LANES`` sets the symbol lanes, 2 or 4, and no other value
elaborates. The plan set it to whichever value comes nearest 80,000 placed
cells. The four-lane layout came out well above that, so the block is built at
two lanes, which is the top's default. Four lanes remain available by
overriding the parameter. With two lanes the banks and their addressing stay
the same, each stripe word is read twice, and the throughput halves.

Data flow
~~~~~~~~~

The syndrome and reconstruction arrays are organised by check, not by lane.
Slice k holds the Horner accumulators of check k for all lanes, with M_k
beside them, and the multiply-accumulates of erased sector k for all lanes,
with row k of R^-1 beside them. A matrix operand therefore stays inside its
slice. Three buses cross the array: the stripe-word bus (fanout ten) and the
syndrome bus, each 16 x ``LANES`` bits wide, and the 64-bit result bus.

.. list-table:: Internal interfaces
   :header-rows: 1

   * - Interface
     - From, to
     - Content
   * - context
     - ``lrc_ingest`` to the solver
     - one per accepted stripe, after its header: geometry, map, e, tag,
       bases, L, G, header flags
   * - buffer write
     - ``lrc_ingest`` to ``lrc_stripe_buffer``
     - half, word address 8j + w, data
   * - slice token
     - ``lrc_ingest`` to ``lrc_sequencer``
     - half, data present, last of stripe, length error
   * - half free
     - ``lrc_sequencer`` to ``lrc_ingest``
     - a half may be written
   * - next matrices
     - ``lrc_matrix_builder`` to ``lrc_syndrome_array``
     - column t of all ten M_k, one column a cycle, and the ten scopes
   * - job
     - solver to ``lrc_sequencer``
     - geometry, map, e, tag, the flags except LENGTH
   * - inverse load
     - ``lrc_elimination`` to ``lrc_reconstruction_array``
     - element c of all rows of R^-1, one element a cycle, after
       ``inv_load_go``
   * - step
     - ``lrc_sequencer`` to ``lrc_syndrome_array``
     - stripe word, or its half at two lanes (zero for an erased sector), row,
       first, last, swap, e, tag
   * - syndrome bus
     - ``lrc_syndrome_array`` to ``lrc_reconstruction_array``
     - S_0 to S_(e-1), one a cycle, with first, last and tag
   * - result bus
     - ``lrc_reconstruction_array`` to ``lrc_drain``
     - one slice's result a cycle, with index k, word w and output buffer
   * - descriptors
     - ``lrc_sequencer`` to ``lrc_drain``
     - per slice its output buffer and e, per stripe its status entry
   * - stripe done
     - ``lrc_drain`` to ``lrc_ingest``
     - a status beat has left on ``m_axis``
   * - events and counters
     - ``lrc_drain`` and ``lrc_ingest`` to ``lrc_regs``
     - done, flagged and discard events, STRIPES, LAST_STATUS, LAST_TAG
   * - configuration
     - ``lrc_regs`` to ``lrc_ingest``
     - CONFIG_VALID, L, G, the thirteen bases

All internal interfaces are driven from registers. Each module takes its
clock as ``clk`` (``core_clk``, or ``ctrl_clk`` for ``lrc_regs``) and a
synchronous active-high ``rst`` from the top.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - stripe buffer, two halves of six banks
     - ``fakeram_256x64``
     - 12
     - 16.72 x 42.0
     - ``lrc_sram_256x64``
   * - output buffer, ping-pong
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - ``lrc_sram_128x64``

Half 0 is banks 0 to 5 and half 1 is banks 6 to 11. A half holds one slice of
up to 192 sectors, which is 1,536 words. Word w of sector j is at address
a = 8j + w within its half, in bank a[10:8] at row a[7:0]. Ingest writes slice
s into half (s mod 2), counted across stripes, while the sequencer reads the
other half. No half is read and written at once.

An output buffer holds one slice of up to ten rebuilt sectors, 80 words.
Result (k, w) is written at address 8k + w, and the drain reads addresses in
order, so each rebuilt sector leaves as eight consecutive words.

Both macros read in one cycle. Their inputs are sampled at the rising clock
edge with the chip enable high, and the read data follows that edge. The
Liberty views are typical only, so sign-off derates them by 10%. That gives a
read access of 240 ps, and a setup and a hold of 55 ps on each input. These
are estimates. An SRAM output passes at most its channel's 6:1 read mux
before a register, and an SRAM input comes straight from a register. All
pins of both macros are on their left edge on M4.

The kit has no usable simulation model of ``fakeram7_128x64``. The project
therefore writes behavioural models of both macros and of the two kit cells
in the wrappers, and its simulations use them.

Word pass and slice timing
--------------------------

Word pass
~~~~~~~~~

At four lanes a slice of the stripe is processed as eight word passes, w = 0
to 7. In a pass the sequencer reads sector j = N - 1 down to 0, one word a
cycle, at address 8j + w of the slice's half. An erased sector is not read, and
its step carries zero. Each word goes to all ten syndrome slices. The stripe
buffer returns a word three cycles after the read, and the word then passes
the sequencer's step register, the array's edge register and the slice
register before it reaches the accumulators.

At two lanes a slice is processed as sixteen passes, p = 2w + h (h = 0 or 1).
Pass p reads the same addresses as word pass w, so each word is read twice.
Lane l takes symbol 2h + l of the word, bits 32h + 16l upward. The half is
selected in the sequencer's step register, after the read register, so the
read path from the banks is the same at both lane counts. The pass tag that
travels with the step, the syndromes and the results is the output buffer and
p. The number of passes per slice is written P below (8 at four lanes, 16 at
two).

After the step at j = 0 each syndrome slice copies its accumulators into its
hold register, and its next pass starts in the following cycle. No cycle is
lost between passes, slices or stripes, so a slice of an N-sector stripe
takes PN cycles when N >= 2e (1,536 at N = 192 at four lanes, 3,072 at two).

During the next pass the syndrome bus carries S_0 to S_(e-1), one check a
cycle. Reconstruction slice k adds R^-1[k][c] · S_c into its accumulator in
each lane. This needs e cycles, which is always fewer than N, because a stripe
with every sector erased is flagged. The slice then copies its sums into its
result register, and results k = 0 to e - 1 leave on the result bus, one a
cycle, into the output buffer.

The output buffers have no write mask, so at two lanes the halves of a word
are joined before the write. After pass 2w each reconstruction slice copies
its 32-bit sum into the low half of its result register. After pass 2w + 1 it
copies the sum into the high half, and the array sends the whole word (k, w)
to address 8k + w. The low half is next written N cycles later, after the
results have left.

Stripe boundaries
~~~~~~~~~~~~~~~~~

The result register frees each multiply-accumulate as soon as its sum is
copied. Slice k's result is read k cycles after the copy and overwritten N
cycles after it, and k < e < N. The sequencer still spaces the passes of a
stripe by max(N, 2e) cycles, which keeps the syndrome dump and the result
readout of one pass apart from the next with margin. This costs cycles only
in stripes with N < 2e, which are at most 19 sectors long.

Across stripes one condition remains. Row k of R^-1 is held once in each
reconstruction slice, so the inverse of stripe B can be loaded only after the
last syndrome of stripe A has been accumulated. The sequencer sends
``inv_load_go`` at that point, the load takes ten cycles, and the first
syndrome of B must arrive after ``inv_load_done``. With the passes back to
back, B's first syndromes come N_B cycles after A's, so the condition is::

    N_B >= e_A + 10 + λ

where λ is the latency of the handshake and of the registers between the
last accumulation of A and the first syndrome of B. The plan holds λ to six
cycles or fewer. The sequencer delays the first pass of B by any shortfall, so
B's first pass starts at most max(0, e_A + 16 - N_B) cycles after A's last
pass ends. An assertion in the reconstruction array checks that no syndrome
of a stripe arrives before its inverse is loaded.

The sequencer starts a slice only when its token is at the head of the queue
and its output buffer (slice count mod 2) is free. A stripe's first slice also
waits for its job. The output buffer is released by the drain after the
slice's last word has left on ``m_axis``, so back pressure on ``m_axis``
stalls the passes, not the results.

A slice of a small stripe can take fewer cycles than the drain of the stripe
before it, so without a bound more stripes could be accepted than there are
contexts and output buffers for. Ingest therefore counts the stripes in
flight, from header acceptance to the drain's status beat, and accepts a header
only while fewer than three are in flight (one filling, one summing and one
draining). Otherwise ``s_axis_tready`` stays low at the stripe boundary. The
drain reports each status beat to ingest through two registers, because the
two units sit at opposite edges of the block.

.. list-table:: Cycles per slice
   :header-rows: 1

   * - Case
     - Cycles
   * - any slice at N >= 64, streams not stalled
     - PN (1,536 at N = 192 at four lanes, 3,072 at two)
   * - second and later slices of a stripe, any N
     - P max(N, 2e)
   * - first slice of stripe B after stripe A
     - P N_B, plus at most max(0, e_A + 16 - N_B) for the inverse load
   * - one-slice stripes back to back, N < 64
     - the larger of PN and N + e_prev + λ + 50 + E, where E <= 340 is the
       elimination time (see `Elimination budget`_)
   * - first stripe after an idle block, N = 64, e = 10
     - PN, with the first pass starting up to about 10 cycles after the
       slice is complete

The sustained-workload run of the testbench reports the steady-state cycles
per 192-sector slice over back-to-back stripes. The goal is at most 1,536 at
four lanes and 3,072 at two.

Elimination budget
------------------

The power walk and the elimination share the elimination unit's multipliers
and matrix, so they run one after the other. The matrix is free for the next
stripe only once the previous inverse has been loaded. The unit's occupancy
per stripe is therefore:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, at most
   * - power walk (weights of the erased sectors and the bases' powers)
     - N + 40
   * - Gauss-Jordan elimination at e = 10
     - 340
   * - inverse load, one element of each row a cycle
     - 10
   * - total at N = 64
     - 454 of the 512 cycles of a one-slice stripe (1,024 at two lanes)

The next matrices take 16 cycles. They are written while the elimination
runs, but only after the previous job has been accepted, because the next
buffers are free only after the previous stripe's swap.

Take one-slice stripes A, B and C back to back at N = 64 and e = 10. B's
first pass starts when A's last pass ends. The load of B's inverse starts
e_A + λ cycles later and takes 10 cycles. C's walk (104 cycles) and
elimination (340) follow, and C's job must be ready when B's slice ends, 512
cycles after it started. That leaves 512 - (e_A + λ + 454), about 42 cycles,
so no stall occurs from 64 sectors up. The requirement on the elimination
alone is 500 cycles, against the 340 held here.

A stripe that arrives at an idle block at N = 64 and e = 10 is complete in
the stripe buffer about 436 cycles after its header starts (four header beats
and 432 data beats). Its job is ready about 446 cycles after the header
starts (the context a cycle after the header, then at most 104 cycles of walk
and 340 of elimination). Its first pass can therefore start up to about 10
cycles late, which adds latency to that stripe alone. Its inverse is loaded by
about cycle 458, and its first syndrome arrives about 64 + 6 cycles after its
first pass starts, which leaves about 55 cycles.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Loads
   * - ``core_clk``
     - 690 ps
     - 21 ps
     - 8 ps
     - all units except the register block
   * - ``ctrl_clk``
     - 1,380 ps
     - 41 ps
     - 8 ps
     - ``lrc_regs``

``ctrl_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned. No clock is asynchronous, and the block has no synchronizer.
Each crossing is timed as a single-cycle path of 690 ps. A control register
launched at a control edge is captured at the next core edge, and a core
register launched at an odd core edge is captured at the next control edge.

.. list-table:: Crossings
   :header-rows: 1

   * - Direction
     - Signals
     - Rule
   * - control to core
     - CONFIG_VALID, L, G, bases
     - plain register outputs, sampled by ingest when a header's first beat
       is accepted
   * - core to control
     - done, flagged and discard events
     - each held for two core cycles
   * - core to control
     - STRIPES, LAST_STATUS, LAST_TAG
     - core registers, read through the AXI4-Lite read mux

An event held for one core cycle from an even core edge ends before the next
control edge, so the control domain would miss it. Holding it for two core
cycles makes exactly one control edge see it. Multi-bit values need no Gray
code, because all their bits are timed to the same edge.

The two clocks enter at separate ports, so a crossing shares no clock path.
The 5% derate then applies to the whole of both trees, about 2 x 5% x 340 ps,
or 34 ps at SS, on top of the uncertainty. Crossing paths carry little logic,
so setup keeps a wide margin. Hold needs buffers on most crossings at FF.

Resets
~~~~~~

``core_rst_n`` and ``ctrl_rst_n`` are active low and synchronous to their own
clocks, because ASAP7's scan flops have no asynchronous reset. In the top
module each pin is sampled by a register and passes one more register stage
before it reaches its loads as ``rst``. A pulse of L cycles at the pin reaches
the loads as L cycles, two cycles later.

Control registers and valid bits take ``rst`` directly where they can, and one
cycle at the loads clears them. A valid pipeline that takes ``rst`` only at
its head is cleared by shifting, one stage a cycle. No such pipeline is deeper
than three stages (the stripe-buffer read). Four cycles at the pin therefore
clear all valid bits before the reset ends. That is the minimum length for
both resets, given in the Ilminster-LRC interface, section Resets. Datapath
registers (stripe words, accumulators, matrices, SRAM contents) take no
reset, because a valid bit or a token guards each use of them.

Each port register takes the staged reset, so ``s_axis_tready``,
``m_axis_tvalid`` and the AXI4-Lite ready and valid outputs are low for the
whole time that the logic behind them is in reset.

A core reset alone clears the core units and loses the stripes in flight.
The SRAM contents stay but are treated as empty. The configuration in
``lrc_regs`` is kept. A control reset alone clears ``lrc_regs``. CONFIG_VALID
then reads 0, so ingest accepts no new header, while stripes already accepted
run on with the context that they copied. The Ilminster-LRC interface,
section Resets, gives what you see at the ports in each case.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ctrl_clk``
     - ``scan_en``
     - Port budgets
   * - ``func``
     - 690 ps
     - 1,380 ps
     - 0, by case analysis
     - all ports except ``scan_*``
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - all ports, ``scan_*`` included

Full scan uses 16 chains. No chain mixes the two clocks. The plan is 15 chains
on ``core_clk`` with about 1,000 flops each, and one on ``ctrl_clk`` with
about 400.
The first synthesis sets the counts. The flops are swapped to scan flops after
the floorplan and stitched by location after a first global placement. Once
the clock tree stands, each chain keeps its flops and its two ends and is
reordered leaf by leaf, with the leaves of one parent together. A shift link
between flops on different leaves loses the derate on both clock paths below
their common point, which is more than the flop's clock-to-output leaves for
hold, so each such link would need hold buffers. Each
chain ends in ``lrc_scan_out``, an AND of ``scan_en`` and the chain's last
flop, so each ``scan_out`` reads 0 in ``func``. In the RTL the AND's second
input is tied low, and the stitch connects it.

The SI setup arc of ASAP7's scan flops has no condition, so holding
``scan_en`` at 0 does not remove it. In ``func`` each ``scan_in`` therefore
carries a setup false path with that reason, and its hold check stays.
``scan_en`` reaches about 15,000 scan flops and all clock gates, so it is
given a buffer tree.

Each clock gate is an ``lrc_clock_gate`` (ICGx4_ASAP7_75t_L) with its SE pin
on ``scan_en``, so all gated clocks run in ``shift``. Gates sit on each
Horner accumulator and multiply-accumulate bank, the hold and result
registers, each matrix register bank and the rows of the elimination matrix.
Each gate drives 32 register clock pins. Each gated bank is a
multiple of 32 flops at both lane counts (an accumulator bank is 16 x LANES,
a bit matrix 256, a row of R^-1 160), so each bank is split into groups of 32
with one gate each and a shared enable. At four lanes a syndrome slice has 20
gates and a reconstruction slice 9. At two lanes they have 18 and 8, and the
two halves of the result register have separate enables. See `Clock tree`_
for the reason.

Timing budgets
--------------

A core path has 690 ps. Setup uncertainty takes 21 ps. A scan flop at SS
has a clock-to-output of about 90 ps at a realistic load and slew, and a setup
of about 30 ps, so the flops take about 130 ps. The 5% late derate applies to
what is left, which gives::

    (690 - 21 - 130) / 1.05 = 513 ps

of logic and wire. A path between two leaves of the clock tree also loses the
derate on the part of the tree that the two do not share. Inside one gated
bank that is almost nothing, and between two slice regions it is about 15 ps.

.. list-table:: Path estimates at SS
   :header-rows: 1

   * - Path
     - Contents
     - Estimate, flops included
     - Slack after derate
   * - Horner loop
     - accumulator, AND plane, 17-input XOR tree, accumulator
     - 435 ps
     - about 220 ps
   * - Multiply-accumulate
     - operand register, general GF multiply with reduction, XOR,
       accumulator
     - 566 ps
     - about 80 ps
   * - SRAM read
     - access 240 ps, wire, 6:1 mux, register in the channel
     - 290 ps
     - about 370 ps (estimate)
   * - SRAM input
     - register, hold buffers, pin, 55 ps setup, SRAM clock 20 ps early
     - 400 ps
     - about 235 ps (estimate)
   * - Stream in
     - 300 ps outside, pin to the skid register
     - 369 ps available
     -
   * - Stream out
     - register to pin, 310 ps outside
     - 359 ps available
     -
   * - AXI4-Lite
     - 700 ps outside, on the 1,380 ps control clock
     - 639 ps available
     -
   * - Control to core crossing
     - 690 ps less 41 ps of uncertainty and 34 ps of derate
     - 615 ps available
     -

The Horner loop and the multiply-accumulate each close in one cycle. This is
fixed, and neither loop may be pipelined. The Horner loop starts and ends in
one gated bank, so it loses no clock derate. The multiply-accumulate path
starts at operand registers under the same local tree and loses only a few
picoseconds. It has the least slack, so its operand registers sit beside the
multipliers, and the loop itself has no long wire. The stripe-word bus is registered at the array's edge and again at
every slice, which keeps each of its segments under about 200 um.

Placed timing at SS, with scan flops, clock gates, derate and uncertainty,
must come within 5% of the period (35 ps) before the flow goes on past
placement. Hold is met at FF with 8 ps of uncertainty.

Floorplan
---------

Core size
~~~~~~~~~

Placed cells average about 0.143 um² (a scan flop is 0.36 um² and an XOR2
0.13 um²), so 87,000 cells need about 12,400 um². From the LEF, the macros
take 12 x 16.72 x 42.0 + 2 x 16.72 x 21.6 = 9,149 um². At 62% utilization,
counting cells and macros over the core, the core needs::

    (12,400 + 9,149) / 0.62 = 34,760 um²

which at 1.3 to 1 is 212.6 x 163.5 um. The plan rounds it to 213 x 164 um
(61.7%). The floorplan script rounds to whole sites (0.054 um) and rows
(0.27 um). The first synthesis sets the cell area, and the outline is fixed
at RTL freeze.

Data flows west to east::

    north
    +----+------------------------------+----------------+----------------+
    |    | B0 |chA| B3 B6 |chB| B9      |  slice 9       |  slice 8       |
    | in | B1 |   | B4 B7 |   | B10     |    ...       spine     ...      |
    |    | B2 |   | B5 B8 |   | B11     |  slice 1       |  slice 0       |
    |    |                              |                |      m_axis -> |
    +-------------------------------+---+----------------------+----------+
    | clocks, resets, AXI4-Lite,    | builder, elimination     | drain,   |
    | scan, lrc_regs                |                          | obuf     |
    +-------------------------------+--------------------------+----------+
    ^ southwest corner: both clocks enter here

Regions
~~~~~~~

The y coordinate counts from the south edge of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
     - Cell area (um²)
     - Density
   * - ingest strip
     - 0 to 8
     - 38 to 164
     - ``s_axis`` registers, ``lrc_ingest``
     - 230
     - 23%
   * - stripe buffer
     - 8 to 99
     - 38 to 164
     - four macro columns, channels A and B
     - 470 in the channels
     - 15% of the channels
   * - south-west band
     - 0 to 90
     - 0 to 36
     - ``lrc_regs``, reset pipelines, scan gates, control clock tree
     - 300
     - 9%
   * - builder and elimination
     - 90 to 190
     - 0 to 36
     - ``lrc_matrix_builder``, ``lrc_elimination``
     - 2,170
     - 60%
   * - slice array
     - 101 to 213
     - 36 to 164 (44 to 164 east of x 190)
     - two stacks of five slices and the spine
     - 8,940
     - 63%
   * - south-east corner
     - 190 to 213
     - 0 to 44
     - output buffers, ``lrc_drain``
     - 160
     -

The slice array and the band south of it carry nearly all the logic at about
62%, the same as the block. The stripe-buffer side is sparse, because its
channels are sized by their wiring, not by their cells.

Stripe buffer
~~~~~~~~~~~~~

The stripe buffer is four columns of three macros against the north edge,
126 um high, and takes the western 46% of the width. Columns 1 and 2 form
half 0 and face channel A with their pins. Columns 3 and 4 form half 1 and
face channel B. Columns 2 and 3 stand back to back and abut, so no short row
is left between them.

.. list-table::
   :header-rows: 1

   * - Banks
     - Column
     - x (um)
     - Orientation
     - Pins face
   * - B0, B1, B2 (north to south)
     - 1
     - 8.00
     - MY
     - east, channel A
   * - B3, B4, B5
     - 2
     - 36.72
     - R0
     - west, channel A
   * - B6, B7, B8
     - 3
     - 53.44
     - MY
     - east, channel B
   * - B9, B10, B11
     - 4
     - 82.16
     - R0
     - west, channel B

Each channel is 12 um wide. It holds its half's address, write and read
registers, the 6:1 read mux and the SRAM hold buffers. At its busiest point a
channel carries the read bits of the two outer banks on their way to the mux
(128 wires) and the write data and addresses of the banks that it passes
(about 150). Its vertical layers M3, M5 and M7 give about 64 tracks per um,
so 12 um gives about 770 tracks. Half of that is a safe share beside the
macro pins and the straps, and it covers the roughly 300 wires. A 1 um
placement halo is kept in front of the pins, and 2 um south of the columns.

Slice array
~~~~~~~~~~~

The ten slices stand in two stacks of five either side of a north-south
spine about 8 um wide. Syndrome slice k and reconstruction slice k share one
region of about 52 x 25.6 um. Odd slices are in the west stack and even
slices in the east stack, with slice 0 at the south-east, next to the drain.
The spine carries the stripe-word, syndrome and result buses. Each bus is
registered once at the array's edge and once at every slice. The bus wires
run on M5 and M7 over the spine and the slices beside it.

The builder and the elimination unit sit south of the slices, at the foot of
the spine, where their matrix and inverse buses enter it. The output buffers
stand against the east edge in the south-east corner, one above the other
from the south edge, in orientation R0 with their pins facing the drain. The ``m_axis``
registers sit beside their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (plan)
   * - south, at the west corner
     - ``core_clk``, ``ctrl_clk``
     - M5
     - x 1 to 2 um
   * - south, western end
     - ``core_rst_n``, ``ctrl_rst_n``, ``s_axil_*`` (98 pins), ``irq``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - x 3 to 70 um
   * - west
     - ``s_axis_*`` (68 pins)
     - M4
     - y 84 to 118 um
   * - east
     - ``m_axis_*`` (68 pins)
     - M4
     - y 46 to 80 um, north of the output buffers
   * - north
     - none
     -
     -
   * - top
     - VDD, VSS
     - M8, M9
     - mesh over the whole block

Signal pins are about 0.5 um apart. Each port has its register within a few
microns of its pin. The floorplan script derives all positions from the core
size and finds the macros and pins by query.

Clock tree
----------

Both clocks enter at the south-west corner, where the controller's clock spine
ends. Block-wide insertion must stay at or below 380 ps and skew at or below
60 ps, across both clocks. A script of the flow measures both figures from the
first tree on and fails above these caps.

The core clock runs in a trunk from the corner to a root at the centre of the
slice array (about x 157, y 100), about 260 um, on M6 and M7 with double width
and spacing. An H-tree spans the array down to a tap in each slice region. A
branch feeds the two stripe-buffer channels and the ingest strip, another
the builder and elimination band, and another the drain. Each branch is
balanced to the array's insertion.

.. list-table:: Insertion at SS, SLVT tree buffers (estimate)
   :header-rows: 1

   * - Part
     - Estimate
   * - trunk, corner to root
     - 130 ps
   * - H-tree, root to slice-region taps
     - 105 ps
   * - local tree in a slice region
     - 55 ps
   * - clock gate or matching buffer with 32 clock pins
     - 50 ps
   * - total
     - 340 ps, against 380 ps

With LVT tree buffers the same tree comes to about 390 ps, over the cap. The
trunk and tree buffers are therefore SLVT, which costs about 1% of the cells.

The tree builder does not balance gated branches against free ones. All
gates are one size (ICGx4) and drives 32 clock pins, about 15 fF of pins and
8 fF of wire, which at SS takes about 50 ps. A gate with 64 pins would take
70 to 90 ps. Each ungated group of registers gets a buffer stage of one type,
chosen to match the gate's delay at that load within 10 ps at SS and FF.

The SRAM clock pins hang on the register tree, not on a separate macro tree.
They are tapped one stage ahead of their channel registers, so they see the
clock up to 20 ps early. SRAM input hold needs 55 ps plus 8 ps of uncertainty
against a clock-to-output of about 33 ps at FF. The early clock covers 20 ps
of the 30 ps shortfall, and one hold buffer a pin covers the rest. That is
about 1,000 buffers instead of 3,100 to 5,200, and the read path gains the
same 20 ps. These figures rest on the typical SRAM view and are estimates.

.. list-table:: Skew budget
   :header-rows: 1

   * - Source
     - Budget
   * - H-tree branches
     - 15 ps
   * - local trees
     - 15 ps
   * - gate against matching buffer
     - 10 ps
   * - early SRAM clock pins
     - 20 ps
   * - total
     - 60 ps

The control clock has a small tree at the south-west corner, whose natural
insertion is about 70 ps. A delay of about 270 ps at its root brings its mean
arrival within 20 ps of the core's.

The clock slew at register and SRAM clock pins must stay at or below
60 ps at the typical corner. Each port register must be clocked within 30 ps
of its clock's mean arrival, because the port budgets count from that mean.

As built
~~~~~~~~

The core clock is split at a tap next to its port into three branches, each
started by a BUFx16f SLVT root buffer. The tap lies 4 um inside the core from
the port, so it moves with the port when the outline changes.

.. list-table:: Core clock branches
   :header-rows: 1

   * - Branch
     - Root
     - Clock pins
   * - west
     - at the tap
     - ``lrc_ingest`` and ``lrc_stripe_buffer`` registers, and the reset
       registers at the pins
   * - array
     - at the centroid of the slice registers, at the end of the trunk
     - the slices, builder, elimination unit, sequencer and drain
   * - SRAM
     - at the tap
     - the 14 SRAM clock pins

The trunk runs from the tap east along the south edge of the core, where no
macro stands, and then north to the centroid of the placed syndrome and
reconstruction slice registers. It has a BUFx16f SLVT repeater every 50 um,
so its stage count is its Manhattan length over 50 um, rounded up. On the
four-lane layout the centroid lies at (108.8, 72.4) um and the trunk is
167 um long in four stages. The placer spreads the slices over the south and
middle of the core rather than keeping them east of the stripe buffer, and
the trunk follows them, because the centroid is found from the placed
registers.

The tree builder builds each branch from its root with a skew bound of 20 ps,
SLVT buffers and clock wires priced on M5. Before that, every clock gate is
copied until each copy drives at most 12 registers within 8 um, so a gate
loads its pin as a leaf buffer does, and gated and ungated registers are
balanced alike. The gates are SLVT ICGx4.

The branches are then padded at the slow corner with placement parasitics.
A BUFx4 SLVT delay buffer ahead of a root adds about 22 ps there. The earlier
of the west and array branches is padded until the mean register arrivals of
the two are within 7 ps, and a buffer that widens the spread is taken out
again. The SRAM branch is then padded until its clock pins lead the later
branch's mean by 30 ps, less up to half a buffer. The lead is set by the
clock gates. A gate's clock pin leads its registers by the gate's own delay,
about 27 ps at SS, and the spread is measured from the earliest clock pin, so
SRAM clock pins up to that far ahead of the registers do not widen it. After
routing the SRAM clock pins lead the register mean by about 20 ps at SS and
FF. The early SRAM clock gives the SRAM inputs hold time, and the read path
gains the same. Unlike the plan above, the SRAM clock pins therefore have a
branch of their own, so that their lead is set once at its root. The control
clock then gets delay buffers at its port until its registers' mean arrival
is within 7 ps of the core clock's.

Note that the branches share only the port and the tap. A path between two
branches, such as a channel register into an SRAM input or the stripe-word
bus into the slices, loses the 5% derate on almost its whole clock path,
which takes back most of the SRAM lead at FF. SRAM input hold still needs one
to three buffers on most pins for that reason and for the 18 ps hold
uncertainty that repair applies at the SRAM clock pins.

After the tree is built, each scan chain is reordered by clock leaf (see
`Modes and scan`_ for the reason). The figures below come from the clock
tree check on the final layout.

.. list-table:: Clock pins of both clocks on the final layout, functional mode
   :header-rows: 1

   * - Corner
     - Insertion
     - Spread
   * - SS
     - 301 ps
     - 44 ps
   * - TT
     - 232 ps
     - 33 ps
   * - FF
     - 198 ps
     - 30 ps

The spread covers registers, clock gates and SRAM clock pins. The shift mode
gives the same figures.

Power grid
----------

Signals use M2 to M7. The grid has rails along each row on M1 and M2, straps
on M5 (vertical) and M6 (horizontal), and a mesh on M8 and M9 that also forms
the block's supply pins. Sparse M7 straps carry the mesh down to M6. Straps
on M5 cross each SRAM to reach its M4 supply stripes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Pitch per VDD and VSS pair (plan)
   * - M1, M2
     - rails on each row
     - 0.54 um
   * - M5
     - vertical straps, also over the SRAMs
     - 2.16 um
   * - M6
     - horizontal straps
     - 4.32 um
   * - M8
     - horizontal mesh
     - 20 um
   * - M9
     - vertical mesh, the block's supply pins
     - 20 um

The static drop may be at most 2% of the supply on each rail, which is 14 mV
at the typical 0.7 V. The plan's power is about 130 mW, including 26.4 mW for
the SRAMs (2.0 mW for each of the twelve 256x64 and 1.2 mW for each of the
two 128x64). Over 0.035 mm² that is 3.7 W/mm², and the slice array draws
about 7.7 uA/um².

.. list-table:: Static drop per rail in the slice array (estimate)
   :header-rows: 1

   * - Part
     - Estimate
   * - M1 and M2 rails between M5 straps
     - below 0.1 mV
   * - M5 straps between M6 straps
     - 0.2 mV
   * - M6 straps between M9 stripes (20 um)
     - 2.2 mV
   * - via stacks M5 to M9
     - 2 mV
   * - total
     - about 4.5 mV (0.65%), against 14 mV

The drop is measured from the M9 pins. A chip grid above adds its drop,
so the 2% is the block's share alone (Ilminster-LRC integration notes,
section Power).

The layout's grid is sparser than the plan's pitches, which leaves more of
M5 and M6 to signals, and its drop still meets the cap.

.. list-table:: Grid as built
   :header-rows: 1

   * - Layer
     - Use
     - Pitch per VDD and VSS pair
   * - M1, M2
     - rails on each row, joined along the row
     - 0.54 um
   * - M5
     - vertical straps, 0.12 um wide, also over the SRAMs at 2.7 um
     - 5.4 um, and 2.7 um in the two channels between SRAM columns
   * - M6
     - horizontal straps, 0.288 um wide
     - 5.4 um
   * - M7
     - vertical straps, 0.288 um wide, from M6 to the mesh
     - 10.8 um
   * - M8, M9
     - mesh, 1.6 um wide, the block's supply pins on both
     - 10.8 um

Signals start on M2, so the straps reach the rails through the M2 rails.
The channel straps were added because a channel row reached one regular
strap pair up to 4 um away, and the hold and SRAM clock buffers there drew
the worst drop. Sign-off measures 1.41% on VDD and 1.42% on VSS at 119 mW
on the sustained workload.

Threshold voltages
------------------

Standard cells are LVT. SLVT is used for the clock tree buffers and only where
a path needs it. The cap is 35% of cells. The plan expects about 1% for the
tree and little more, since the tightest path, the multiply-accumulate, has
about 80 ps of slack in LVT. A script counts the SLVT share after each stage
that changes cells and fails above 35%.

Plan figures
------------

These are the plan's figures, with the measured ones from the signed-off
layout (commit 8210e51).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - synthesized cells
     - 77,000
     - 95,160 (94,800 without buffers and ties)
   * - placed cells, with hold, tree and repair
     - 87,000
     - 107,193
   * - standard-cell area
     - 12,400 um²
     - 17,021 um²
   * - macro area
     - 9,149 um²
     - 9,149 um²
   * - core
     - 213 x 164 um
     - 220.6 x 169.6 um
   * - utilization
     - 62%
     - 70.4% final (62% at the floorplan)
   * - slice array density
     - 63%
     - not measured
   * - multiply-accumulate slack at SS
     - about 80 ps
     - not measured alone; worst path +43.8 ps
   * - clock insertion
     - 340 ps (cap 380 ps)
     - 247 ps at SS
   * - clock skew
     - 60 ps at most
     - 54 ps spread at SS
   * - SLVT share
     - about 1% (cap 35%)
     - 2.9%
   * - SRAM hold buffers
     - about 1,000 (estimate)
     - not counted
   * - power, typical
     - 130 mW
     - 118.7 mW
   * - static drop per rail
     - 0.65% (cap 2%)
     - 1.03% VDD, 1.42% VSS
   * - cycles per 192-sector slice
     - 1,536
     - 1,536
