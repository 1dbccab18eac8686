Ilminster-LRC specification
===========================

Ilminster-LRC rebuilds the erased sectors of a storage stripe. It takes the
surviving sectors over a 64-bit AXI4-Stream, solves the selected parity checks
over GF(2^16) and returns the rebuilt sectors over a second 64-bit stream. It
is one flat ASAP7 block, ``ilminster_lrc``, clocked at 690 ps (1.45 GHz) at SS,
0.63 V and 100 C. It is built at two symbol lanes and holds 79,008 placed
cells and 14 SRAM macros.

Release 1.1 changes two registers and is built on the routed layout of
release 1.0 (see `Release 1.1`_). Release 1.2 lays the release 1.1 RTL out
again inside the same outline and pins (see `Release 1.2`_). Release 1.3
gates the clock of every SRAM and of three register groups to save power,
and is laid out again inside the same outline and pins (see `Release 1.3`_).
Release 1.4 is the 1.7 GHz speed grade: the release 1.3 RTL laid out again
at 588 ps inside the same outline and pins, which serves the 1.45 GHz part
as well (see `Release 1.4`_). Release 1.5 answers unmapped register words
with SLVERR and is made in the metal layers alone on the release 1.4
layout (see `Release 1.5`_). Unless a section says otherwise, the figures
here are those of release 1.0.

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

For one word position and symbol, the syndrome S_k of check k is the weighted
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

for each word and symbol position. The matrix builder forms R by a power walk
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
     - Synthesized cells, 2 lanes
   * - Ingest
     - ``lrc_ingest``
     - skid register on ``s_axis``, header, erasure count and header flags,
       context copy, write addressing, slice-token FIFO
     - 4,503
   * - Stripe buffer and sequencer
     - ``lrc_stripe_buffer``, 12 x ``lrc_sram_256x64``, ``lrc_sequencer``
     - banks, channel registers, 6:1 read muxes, half select, pass order, half
       and output-buffer bookkeeping
     - 1,004 and 1,861
   * - Matrix builder
     - ``lrc_matrix_builder``
     - check selection, scopes, bit matrices, power walk on the elimination
       unit's multipliers
     - 3,190
   * - Elimination
     - ``lrc_elimination``
     - e x e matrix in flops, Gauss-Jordan with ten row multipliers and one
       inverter, inverse load
     - 15,137
   * - Syndrome array
     - ``lrc_syndrome_array``, 10 x ``lrc_syndrome_slice``
     - per slice: active and next M_k and scope, one Horner accumulator per
       lane, hold register
     - 22,968
   * - Reconstruction array and drain
     - ``lrc_reconstruction_array``, 10 x ``lrc_reconstruction_slice``,
       ``lrc_drain``, 2 x ``lrc_sram_128x64``
     - per slice: row k of R^-1, one multiply-accumulate per lane, join and
       result registers, and the drain through two output buffers to
       ``m_axis``
     - 17,357 and 3,482
   * - Register block
     - ``lrc_regs``
     - AXI4-Lite slave, registers, ``irq`` (on ``ctrl_clk``)
     - 1,398
   * - Top and wrappers
     - ``ilminster_lrc``, ``lrc_clock_gate``, ``lrc_scan_out``
     - reset pipelines, scan ports, instances
     - 28

Synthesis at two lanes gives 70,928 cells (10,830 um²). Hold buffers at the
SRAM inputs and on the scan paths, the clock tree and timing repair bring the
routed block to 79,008 placed cells (13,266 um²), not counting taps, fill and
decaps. The block has 2,532 hold buffers, of which 683 sit on the stripe
buffer's write data, 296 on the output buffers' write data, 278 on the
builder's stripe register and 275 on scan paths. Release 1.2 has 807 hold
cells (see `Hold repair`_).

Lane count
~~~~~~~~~~

The top parameter ``LANES`` sets the symbol lanes, 2 or 4, and no other value
elaborates. It is set to the value whose placed cell count comes nearest
80,000. The two counts were measured on routed layouts:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cells
     - Placed cells
   * - 4
     - 95,160
     - 107,193
   * - 2
     - 70,928
     - 79,008

The block is therefore built at two lanes, which is the top's default. Four
lanes remain available by overriding the parameter, but the outline below is
derived for two. At two lanes the banks and their addressing stay the same,
each stripe word is read twice, and the throughput halves. Most of the saving
is in the slice arrays, which lose a third (syndrome) to two fifths
(reconstruction) of their cells. The other units keep about their four-lane
size.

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
   * - STRIPES read
     - ``lrc_regs`` to ``lrc_drain``
     - a request held for one control cycle for each read of STRIPES
   * - configuration
     - ``lrc_regs`` to ``lrc_ingest``
     - CONFIG_VALID, L, G, the thirteen bases

All internal interfaces are driven from registers. The STRIPES read request
is the request register gated by the staged control reset, an AND of two
registers. Each module takes its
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
its 32-bit sum into its join register. After pass 2w + 1 it copies the sum
into its result register, and the array sends the join register as the low
half and the result register as the high half of word (k, w) to address
8k + w. The join register is next written two passes later, after the word
has left.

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
last syndrome of stripe A has been accumulated. The sequencer counts that
syndrome's arrival from A's final read (10 + e_A cycles) and raises
``inv_load_go`` 11 + e_A cycles after that read, and the load takes 12
cycles to ``inv_load_done``. The first syndrome of B arrives 10 cycles after the final
read of B's first pass and must come after ``inv_load_done``, so the
sequencer holds that read until five cycles after the go. With the passes
back to back, B's first syndromes come N_B cycles after A's, so the
condition is::

    N_B >= e_A + 10 + λ

where λ, six cycles, is the latency of the handshake, the load and the
registers between the last accumulation of A and the first syndrome of B
beyond the ten cycles of the syndrome path. The sequencer delays the first
pass of B by any shortfall, so B's first pass starts at most
max(0, e_A + 16 - N_B) cycles after A's last pass ends. A check that the testbench binds into the block fails when a
syndrome of a stripe arrives before its inverse is loaded, or after the load
of the next stripe's inverse has started.

The sequencer starts a slice only when its token is at the head of the queue
and its output buffer (slice count mod 2) is free. A stripe's first slice also
waits for its job. The drain releases the output buffer once the slice's last
result is written and the reads still to come fit in its free output credits
(an eight-entry spill queue and the output register), so those reads issue in
the following cycles even while ``m_axis`` is stalled. The next slice into the
buffer writes its first result well after them. Back pressure on ``m_axis``
therefore stalls the passes, not the results.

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
     - P max(N_B, 2e_B), plus at most max(0, e_A + 16 - N_B) for the
       inverse load
   * - one-slice stripes back to back, N < 64
     - the larger of PN and N + e_prev + λ + 50 + E, where E <= 340 is the
       elimination time (see `Elimination budget`_)
   * - first stripe after an idle block, N = 64, e = 10
     - PN, with the first pass starting up to about 10 cycles after the
       slice is complete

The sustained-workload run of the testbench reports the steady-state cycles
per 192-sector slice over back-to-back stripes. The goal is at most 1,536 at
four lanes and 3,072 at two, and the two-lane block measures 3,072.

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
   * - inverse load, one element of each row a cycle, from ``inv_load_go``
       to ``inv_load_done``
     - 12
   * - total at N = 64
     - 456 of the 512 cycles of a one-slice stripe (1,024 at two lanes)

The next matrices take 16 cycles. They are written while the elimination
runs, but only after the previous job has been accepted, because the next
buffers are free only after the previous stripe's swap.

Take one-slice stripes A, B and C back to back at N = 64 and e = 10. B's
first pass starts when A's last pass ends. The load of B's inverse starts
e_A + λ cycles later and takes 12 cycles. C's walk (104 cycles) and
elimination (340) follow, and C's job must be ready when B's slice ends, 512
cycles after it started. That leaves 512 - (e_A + λ + 456), about 40 cycles,
at four lanes. At two lanes B's slice takes 1,024 cycles, which leaves about
554. No stall occurs from 64 sectors up at either lane count. The requirement on the elimination
alone is 500 cycles, against the 340 held here.

A stripe that arrives at an idle block at N = 64 and e = 10 is complete in
the stripe buffer about 436 cycles after its header starts (four header beats
and 432 data beats). Its job is ready about 446 cycles after the header
starts (the context a cycle after the header, then at most 104 cycles of walk
and 340 of elimination). Its first pass can therefore start up to about 10
cycles late, which adds latency to that stripe alone. Its inverse is loaded by
about cycle 460, and its first syndrome arrives about 64 + 6 cycles after its
first pass starts, which leaves about 53 cycles.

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
   * - control to core
     - STRIPES read request
     - a control register held for one control cycle and gated by the
       control reset. The drain clears the counters in its second core cycle.
   * - core to control
     - STRIPES
     - core registers, taken into the read data at the control edge that
       ends the request
   * - core to control
     - LAST_STATUS, LAST_TAG
     - core registers, read through the AXI4-Lite read mux

An event held for one core cycle from an even core edge ends before the next
control edge, so the control domain would miss it. Holding it for two core
cycles makes exactly one control edge see it. Multi-bit values need no Gray
code, because all their bits are timed to the same edge.

The STRIPES read request crosses the other way and spans two core cycles, so
a drain that acted on every core cycle of it would clear the counters twice.
The drain registers the request for one core cycle and clears the counters
only in the second core cycle of the request. That cycle ends on the control
edge at which ``lrc_regs`` takes the counters into the read data, so the read
returns exactly the counts that were cleared, and a status beat counted in
that cycle counts after the clear. ``lrc_regs`` takes no read address while a
read is pending, so the request is never set in two control cycles running.

The two clocks enter at separate ports, so a crossing shares no clock path.
The 5% derate then applies to the whole of both trees. The plan's insertion
of 340 ps gives 2 x 5% x 340 ps, or 34 ps at SS, on top of the uncertainty,
and the built insertion of 282 ps gives 28 ps. Crossing paths carry little logic,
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

Each port register takes a port reset one edge ahead of the staged reset, so
``s_axis_tready``, ``m_axis_tvalid`` and the AXI4-Lite ready and valid
outputs are low at every edge at which the logic behind them is in reset.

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

Full scan uses 16 chains with 17,689 flops (17,687 in release 1.0), and no
chain mixes the two clocks. Release 1.2 cuts each clock's flops into chains
of equal length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``core_clk``
     - 1,159 or 1,160 (1,159 to 1,161 in release 1.1)
   * - 15
     - ``ctrl_clk``
     - 297 (296 in release 1.0)

The flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. Once the clock tree stands, the
chains are stitched again from the built tree. A shift link between flops on
different leaves loses the derate on both clock paths below their common
point, which is more than the flop's clock-to-output leaves for hold, so each
such link would need hold cells. The clock stage therefore takes each clock's
scan flops depth first through its tree, by branch, trunk stage, parent and
leaf, and a leaf's own flops nearest first. At every node the subtree with
the later mean arrival is taken first, so that a link between two leaves of
one parent runs from the later leaf to the earlier one and gains hold from
the difference. The order is then cut into the clock's chains in the order of
their indices, which puts one branch on a chain where the lengths allow. Each
chain keeps its ``scan_in`` net and its ``scan_out`` gate, and the first
stage of a reset pipeline is kept off the chain ends.

.. list-table:: Shift links on the release 1.2 layout
   :header-rows: 1

   * - Links
     - Stitched by location
     - Stitched from the tree
   * - between leaves
     - 10,265
     - 2,113
   * - above the parent
     - 3,073
     - 116
   * - to a later leaf
     - 338
     - 27

The leaf-by-leaf order of release 1.1, which kept each chain's flops, left
2,696 links between leaves and 555 above the parent on a layout of the same
flow. Hold repair puts 22 cells on shift links of release 1.2, against 275 in
release 1.1 (see `Hold repair`_).

Each chain ends in ``lrc_scan_out``, an AND of ``scan_en`` and the chain's
last flop, so each ``scan_out`` reads 0 in ``func``. In the RTL the AND's
second input is tied low, and the stitch connects it.

The SI setup arc of ASAP7's scan flops has no condition, so holding
``scan_en`` at 0 does not remove it. In ``func`` each ``scan_in`` therefore
carries a setup false path with that reason, and its hold check stays.
``scan_en`` reaches every scan flop and clock gate, so it is given a buffer
tree.

Each clock gate is an ``lrc_clock_gate`` (ICGx4_ASAP7_75t_L) with its SE pin
on ``scan_en``, so all gated clocks run in ``shift``, the SRAM clocks
included. Every enable is a function of register outputs. The RTL has one
gate on each register bank that loads as a whole, and from release 1.3 one
on each SRAM and one on each of three register groups that hold their value
for most of the workload:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers or macro
     - Enable
     - Gates
   * - each syndrome slice
     - active M_k, next M_k, Horner accumulators, hold register
     - the bank's load condition
     - 4
   * - each reconstruction slice
     - row k of R^-1, multiply-accumulates, join register, result register
     - the bank's load condition
     - 4
   * - elimination
     - each row of the matrix
     - the row's update
     - 10
   * - stripe buffer, from release 1.3
     - each bank's macro clock
     - the bank's chip enable register (``bank_enable_q``)
     - 12
   * - drain, from release 1.3
     - each output buffer's macro clock
     - the buffer's chip enable register (``sram_enable``)
     - 2
   * - ingest, from release 1.3
     - stripe context ``ctx_q``, ``sectors_full_q`` and the header
       registers (498 flops)
     - ``context_load``: a first header beat taken in HUNT, the HEADER or
       CHECK state, ``beat_count_valid_q``, or a pending header check
     - 1
   * - matrix builder, from release 1.3
     - ``stripe``, ``locals``, ``globals``, ``local_base``, the slots, the
       geometry, the map chunks, ``position``, ``erased_row`` and
       ``last_row`` (641 flops)
     - ``build_load``: a context taken in IDLE, the SETUP, SELECT, FINALIZE
       or WALK state, ``solve_done`` in SOLVE, or ``mat_wr_en``
     - 1
   * - drain, from release 1.3
     - holding registers ``queue``, ``size``, ``spill``, ``status_copy`` and
       ``stage3_data`` (656 flops)
     - ``holding_load``: ``queue_push``, a slice descriptor offered,
       ``in_valid`` or ``stage2_valid``
     - 1
   * - total
     -
     -
     - 107 (90 before release 1.3)

The banks range from 32 flops (the accumulators at two lanes) to 256 (a bit
matrix). The clock tree stage copies every register gate until each copy
drives at most 12 registers within 8 um, which gave 1,499 copies on the
release 1.2 layout and 1,696 on the release 1.3 layout. An SRAM's gate drives its one clock pin and is not
copied. See `Clock tree`_ for the reason.

An SRAM gate's enable is the chip enable register output that the macro
samples on the same edge, so the gated clock has an edge in exactly the
cycles whose chip enable is high. The macro reads or writes only on such an
edge and its read data hold otherwise, so the function is that of release
1.2. A register gate's enable is the union of the load conditions of its
registers, so every register keeps its name and holds the same value on
every cycle as on a free-running clock. The SRAM gates and the ingest and
drain gates are built only when the top sets ``CLOCK_GATES`` (``CLOCK_GATE``
in the SRAM wrappers), so a unit bench that instantiates a unit alone,
without kit cell models, keeps free-running clocks there. The matrix
builder's gate is always built, and its ``scan_en`` is held low where a unit
bench leaves it open.

Each gate has a test of its own beside the locked testbench. A property
bound into both SRAM wrappers counts the gated clock edges in each core
cycle, and fails on a missing or extra edge outside shift and on a closed
gate in shift. Its runner runs six bench runs in both simulators in ``make
test``. The register gate property file checks, at every core edge outside
reset and shift, that each register gate's enable is high and its gated
clock rises whenever one of the gate's load conditions holds in the cycle
that the edge ends. It has a runner of its own.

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
   * - SRAM gate enable (release 1.3)
     - 690 ps less 21 ps of uncertainty, the SRAM lead and the gate's delay
       (about 44 ps together)
     - about 625 ps available
     -

The Horner loop and the multiply-accumulate each close in one cycle. This is
fixed, and neither loop may be pipelined. The multiply-accumulate has the
least slack, so its operand registers sit beside the multipliers, and the
loop itself has no long wire. The stripe-word bus is registered at the
array's edge and again at every slice, which keeps each of its segments under
about 200 um.

The plan counted no skew inside a loop, because each loop starts and ends in
one gated bank. The clock tree stage copies each gate to groups of at most 12
registers, so a 32-flop bank sits on several leaves, and a loop can launch
later than it captures. On the two-lane layout the worst Horner loop (slice
3, lane 1) launches at a clock arrival of 273.8 ps and captures at 231.7 ps,
and still has +68.4 ps at SS. The worst multiply-accumulate loop (slice 6,
lane 1) launches at 269.2 ps, captures at 235.1 ps and has +57.5 ps. Every
one of the 20 Horner and 20 multiply-accumulate loops meets setup.

An SRAM gate's enable is launched by the chip enable register in the
group's register stage and captured at the gate's clock pin. That pin leads
the SRAM clock pin by the gate's delay, and the SRAM clock pin leads the
register stage by the SRAM lead (see `SRAM lead`_), so the enable's budget is
the period less the lead and the gate's delay, not less the lead alone.
``make gate-enables`` reports the setup and hold slack of the fourteen
enables and the hold slack at the SRAM inputs at SS, TT and FF on the final
layout. The release 1.3 sign-off run and own checks give:

.. list-table:: SRAM gate enables and SRAM inputs on the release 1.3 layout, worst of the fourteen
   :header-rows: 1

   * - Corner
     - Enable setup
     - Enable hold
     - SRAM input hold after repair
   * - SS
     - +391.5 ps
     - +103.1 ps
     - +48.1 ps
   * - TT
     - +479.7 ps
     - +69.7 ps
     - +20.6 ps
   * - FF
     - +526.5 ps
     - +50.4 ps
     - +4.9 ps

The SRAM input figures include the 18 ps of SRAM hold uncertainty, and none
of the 1,034 SRAM input pins is below zero. The clock-stage trial with the
SRAM gates alone and the last phase of the release flow gave +343.6 ps of enable
setup slack at SS.

Placed timing at SS, with scan flops, clock gates, derate and uncertainty,
must come within 5% of the period (35 ps) before the flow goes on past
placement. Hold is met at FF with 8 ps of uncertainty.

Floorplan
---------

Core size
~~~~~~~~~

The outline is derived from the two-lane synthesis, whose cells take
10,830 um². From the LEF the macros take 12 x 16.72 x 42.0 + 2 x 16.72 x 21.6
= 9,149 um². At 62% utilization, counting cells and macros over the core, the
core needs::

    (10,830 + 9,149) / 0.62 = 32,225 um²

which at 1.3 to 1 is 204.7 x 157.4 um. The floorplan rounds the width to whole
sites (0.054 um) and the height to whole rows (0.27 um), which gives a core of
204.606 x 157.140 um (32,152 um²). With a margin of about 2 um on each side
the die is 208.706 x 161.419 um (33,689 um²). The four-lane die, 224.717 x
173.731 um (39,040 um²), is the upper bound for the outline, and the two-lane
die lies inside it. The outline is fixed at RTL freeze.

Hold buffers, the clock tree and timing repair add 2,436 um² of cells after
synthesis, so the routed block's utilization, counting cells, taps and macros,
is 70.2%.

All coordinates below count from the south-west corner of the die. Data
flows west to east::

    north
    +---+----+---+-------+---+----+-----------+-------------------------+
    |   | B0 |   | B3 B6 |   | B9 | sequencer | reconstruction slices   |
    |in | B1 |chA| B4 B7 |chB| B10| ingest    |                  +------+
    |   | B2 |   | B5 B8 |   | B11|-----------+------------------+ obuf |
    |   |    |   |       |   |    | syndrome  |  drain           | obuf |
    |   +----+---+-------+---+----+ slices    +------------------+------+
    | syndrome slices             | registers,| elimination             |
    |                             | builder   |                         |
    +-----------------------------+-----------+-------------------------+
    ^ south-west corner: both clocks enter here

Regions as placed
~~~~~~~~~~~~~~~~~

The floorplan fixes the macros and the pins, and leaves the standard cells
to the placer. The picture shows each unit's placed cells in its own colour,
with the macros outlined.

.. image:: img/layout.png
   :alt: Placed cells of the two-lane block by unit

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - ingest strip, the western 5% of the core
     - stream-in registers and part of ``lrc_ingest`` in its north half,
       syndrome slices in its south half
   * - stripe buffer, the rest of the western 45% against the north edge
     - twelve banks, and the channel registers and hold buffers of
       ``lrc_stripe_buffer``
   * - south of the bank columns, along the south edge
     - syndrome slices
   * - north end, east of the bank columns
     - ``lrc_sequencer`` and the rest of ``lrc_ingest``
   * - centre, south of the sequencer
     - syndrome slices
   * - north-east
     - reconstruction slices
   * - east edge, about mid-height
     - output buffers and ``lrc_drain``
   * - south centre
     - ``lrc_regs`` and ``lrc_matrix_builder``
   * - south-east
     - ``lrc_elimination``

The placer does not keep the plan's two stacks of five slices either side of
a spine. The syndrome slices take the stripe-word bus from the sequencer, so
they wrap around the bank columns in the west and south. The reconstruction
slices sit in the north-east beside the drain and the output buffers, which
take their result bus. Syndrome slice k and reconstruction slice k are
therefore not placed together, and the syndrome bus runs from the south-west
half of the block to the north-east. Placed timing at SS with the chains
stitched has a worst slack of +41.3 ps.

Stripe buffer
~~~~~~~~~~~~~

The western 45% of the core holds a 5% ingest strip along the west edge, the
four bank columns (16.72 um wide each) and the two channels. Each channel is
therefore::

    (0.40 x 204.606 - 4 x 16.72) / 2 = 7.48 um

wide. The floorplan script stops with an error if this comes out under 6 um.
Columns 1 and 2 form half 0 and face channel A with their pins. Columns 3 and
4 form half 1 and face channel B. Columns 2 and 3 stand back to back and abut,
so no short row is left between them. Each column is three banks with two
rows between them, 127 um high, against the north edge of the core (y 32.2 to
159.2 um).

.. list-table::
   :header-rows: 1

   * - Banks
     - Column
     - x (um)
     - Orientation
     - Pins face
   * - B0, B1, B2 (north to south)
     - 1
     - 12.26
     - MY
     - east, channel A
   * - B3, B4, B5
     - 2
     - 36.45
     - R0
     - west, channel A
   * - B6, B7, B8
     - 3
     - 53.17
     - MY
     - east, channel B
   * - B9, B10, B11
     - 4
     - 77.33
     - R0
     - west, channel B

Column 1 starts at the east edge of the ingest strip, and each later column
follows at one bank width, plus one channel width where a channel lies
between, each rounded down to a site. A channel holds its half's address,
write and read registers, the 6:1 read mux and the SRAM hold buffers. At its
busiest point it carries the read bits of the two outer banks on their way to
the mux (128 wires) and the write data and addresses of the banks that it
passes (about 150). Its vertical layers M3, M5 and M7 give about 64 tracks per
um, so 7.48 um gives about 480 tracks for the roughly 300 wires. Rows keep
1.5 um from every macro, which leaves about 4.5 um of rows in each channel.

Output buffers
~~~~~~~~~~~~~~

The two output buffers stand against the east edge of the core at x 189.9 um,
one above the other about the middle of its height (y 59.1 to 102.9 um), in
orientation R0 with their pins facing west to the drain. The ``m_axis`` pins
are on the east edge just south of them.

Pins
~~~~

Every pin region is derived from the die size by the pin script, which finds
the ports of each interface by name. Within its region an interface's pins
are placed in order about 0.1 um apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Region (um)
   * - south, at the west corner
     - ``core_clk``, ``ctrl_clk``
     - M5
     - x 2 to 4
   * - south
     - ``core_rst_n``, ``ctrl_rst_n``
     - M5
     - x 4 to 6
   * - south
     - ``s_axil_*`` (98 pins), ``irq``
     - M5
     - x 6 to 39.1
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - x 39.1 to 52.2
   * - west
     - ``s_axis_*`` (68 pins)
     - M4
     - y 65.7 to 95.7, 15 um either side of the middle
   * - east
     - ``m_axis_*`` (68 pins)
     - M4
     - y 29.1 to 57.1, below the output buffers
   * - north
     - none
     -
     -
   * - top
     - VDD, VSS
     - M8, M9
     - mesh over the whole block

The south regions end at a quarter of the die width (52.2 um), of which
AXI4-Lite takes the first three quarters. Each port has its register within a
few microns of its pin.

Spare cells
~~~~~~~~~~~

From release 1.1 on, the core carries spare gates, so that a later fix can be
made in the metal layers alone. They stand in 40 clusters, one at the centre
of each field of a regular grid of 8 columns by 5 rows over the core, which
puts the clusters about 204.606 / 8 = 25.6 um apart across and
157.140 / 5 = 31.4 um apart up. A cluster whose grid point falls on a macro
moves to the nearest free rows. Each cluster holds 20 LVT gates and five tie
cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - INVx2
     - 4
     - inverter, and the select inverter of a multiplexer
   * - NAND2x1
     - 4
     -
   * - NOR2x1
     - 4
     -
   * - XOR2x1
     - 2
     -
   * - AOI21x1
     - 2
     -
   * - AOI22x1
     - 2
     -
   * - AO22x1
     - 2
     - 2:1 multiplexer, with a spare inverter on its select
   * - TIELOx1
     - 4
     - each ties the inputs of five spare gates low, to keep its load small
   * - TIEHIx1
     - 1
     - left free for a later fix

The 800 gates and 200 tie cells are about 1.3% of the 79,008 placed cells of
release 1.0. The
kit's libraries have no multiplexer cell, so an AO22x1 and an inverter stand
in for one.

The plan has no spare flops. A spare flop would need a clock from its nearest
leaf and a place in a scan chain of its clock to pass the clock tree, scan,
constrained and equivalence checks. A later fix that needs a register is
therefore not a metal-only fix.

In release 1.1 the spare cells were placed in the change on the routed layout.
Release 1.2 places the same clusters before global placement. Each cluster is
laid out a few cells to a row on the free rows nearest its grid point, and its
cells are fixed and marked don't-touch, so that the placer puts the logic
around them and no repair step sizes, moves or removes them. On the release
1.2 layout the 1,000 cells stand in 40 clusters, from (14.4, 17.8) um in the
south-west to (193.4, 143.4) um in the north-east.

Clock tree
----------

Both clocks enter at the south-west corner, where the controller's clock spine
ends. Block-wide insertion must stay at or below 380 ps and skew at or below
60 ps, across both clocks. A script of the flow measures both figures from the
first tree on. It fails above the insertion cap, and it fails a spread within
10 ps of the skew cap, so the spread is held to 50 ps.

Structure
~~~~~~~~~

The core clock is split at a tap 4 um inside the core from its port, at
(7.9, 6.2) um, so the tap moves with the port when the outline changes. A tap
stage there drives the trunk to the slice array and a feed stage beside it,
and the feed stage drives the roots of the west branch and of the SRAM
branch. Every stage of the branches, the trunk and the SRAM groups is placed
as a BUFx16f SLVT buffer, and padding resizes a few of them.

.. list-table:: Core clock branches and SRAM groups on the release 1.2 layout
   :header-rows: 1

   * - Branch or group
     - Fed from
     - Clock pins
   * - west
     - feed stage at the tap
     - 1,349: ``lrc_ingest``, the rest of ``lrc_stripe_buffer`` and the
       reset registers at the pins
   * - array
     - end of the trunk
     - 5,772: the slices, builder, elimination unit, sequencer and the rest
       of the drain
   * - SRAM group 0, channel A
     - SRAM branch at the tap
     - banks 0 to 5 and the 79 registers of channel A that write them (write
       data, address, bank enables and write)
   * - SRAM group 1, channel B
     - SRAM branch at the tap
     - banks 6 to 11 and the 79 registers of channel B
   * - SRAM group 2, output buffers
     - end of the trunk
     - both output buffers and the 82 drain registers that write them (data,
       address, enable and write)

The west branch serves the registers that lie near the corner. Fed from the
array's root instead, their clock would run the length of the trunk and back
west again, and balancing would lift every other register to their arrival.

The trunk runs from the tap east along the south edge of the core, where no
macro stands, and then north to the centroid of the placed syndrome and
reconstruction slice registers. It has a repeater every 50 um, so its stage
count is its Manhattan length over 50 um, rounded up. On the release 1.2
layout the centroid of the 11,161 slice registers lies at (98.9, 69.0) um,
and the trunk is::

    (98.9 - 7.9) + (69.0 - 6.2) = 154 um

long in four stages. The centroid is found from the placed registers, so the
trunk follows the slices wherever the placer puts them.

Every set of SRAMs that share their writing registers forms an SRAM group.
The clock stage finds the groups from the SRAM input pins back through
buffers to the registers, and stops with an error unless it finds the three
that the settings expect (``CLOCK_SRAM_GROUPS``). From release 1.3 each SRAM
is clocked through its own gate, and no SRAM clock pin sits on ``core_clk``.
The stage then finds each SRAM from its gate's output and takes the gate's
clock pin into that SRAM's group, so the groups hold 6, 6 and 2 gates,
fourteen in all, and no SRAM gate falls onto the west or array branch. A run
of repeaters, again one every 50 um, ends in the group root at the centroid
of the group's SRAM side and registers. The root drives two stages side by
side, one for the SRAM side and one for the registers
(``core_clk_sram<N>_pins`` and ``core_clk_sram<N>_registers``). In release
1.3 the SRAM stage drives the group's gates, and each gate drives one SRAM
clock pin. The clock paths of an SRAM input therefore share everything down
to the group root, and the derate falls only on the short stages below it.
On the release 1.2 layout the channel groups run from the SRAM branch over
110 and 125 um in three stages each, and the output buffers, which stand at
the east edge, run from the end of the trunk over 96 um in two stages. In
the release 1.3 clock-stage trial the runs are 153 and 167 um in four stages
and 120 um in three.

A path between branches loses the 5% derate on the clock path below the last
stage that its two ends share. The builder's ``stripe`` register loads the
stripe context that ingest writes, with no logic between, which is a crossing
from the west branch to the array branch. The west branch and the trunk share
the tap stage, so this crossing and the scan links between the two lose the
derate only below the tap. The channel registers
take their data from ingest through the shared feed stage, and the drain's
output-buffer registers take theirs from the slices at the end of the trunk.

.. image:: img/clock_tree.png
   :alt: Clock nets, buffers and gates of the two-lane block

The tree builder builds each branch and each group stage from its own root
with a skew bound of 20 ps, SLVT buffers and clock wires priced on M5. With
LVT tree buffers the plan estimated about 390 ps of insertion, over the cap.
Its own delaying of a tree for hold into a later one is off, because the
clock stage pads the tree afterwards, and the builder had delayed the drain
group's registers by 152 ps.

The tree builder does not balance gated branches against free ones. Before
the tree is built, every clock gate is therefore copied until each copy
drives at most 12 registers within 8 um. A gate then loads its pin as a leaf
buffer does, and gated and ungated registers are balanced alike. The 90 gates
of the RTL get 1,499 copies on the release 1.2 layout, and the 107 gates of
release 1.3 get 1,696. The register gates are
SLVT ICGx4 (``CLOCK_GATE_CELL``).

An SRAM gate is sized ICGx8DC_ASAP7_75t_SL (``CLOCK_SRAM_GATE_CELL``) and
placed at its SRAM's clock pin, and the swap of every other gate to the one
ICGx4 size passes it over. Its delay comes out of the SRAM lead (see `SRAM
lead`_), and the ICGx8DC is the kit's fastest gate into one SRAM pin, about
30 ps at SS into the 25 fF pin against about 48 ps for the ICGx4.

The tree is then padded at SS with placement parasitics. A BUFx4 SLVT delay
buffer ahead of a stage adds about 22 ps there. Padding runs in three phases,
and each phase ends by sizing one stage per gap to take up what the 22 ps
steps leave:

1. Each group's SRAM clock pins are set to lead its registers by
   ``SRAM_CLOCK_ADVANCE`` (14 ps in release 1.3, 28 ps in release 1.2),
   with buffers on the register stage or on the SRAM stage, never on both.
   The two stages are then sized.
2. The earlier of the west and array branches is padded to the later one. The
   west branch's buffers go ahead of the feed stage, which delays the channel
   groups with it, as long as those groups can take them, and ahead of the
   west root after that.
3. Each group's registers are padded by buffers ahead of the first stage of
   its run, aimed ``CLOCK_GROUP_EARLY`` ahead of the later branch (0 ps in
   release 1.3, 10 ps in release 1.2). A group takes a buffer already at a
   quarter step, because its SRAM side holds the earliest pins of the tree
   and an early group widens the spread. The sizing step keeps the same aim.

Release 1.3 adds a fourth phase, which sizes each group's lead stage and SRAM
stage until the lead is no more than the spread allows (see `SRAM lead`_).

Release 1.2 aimed the groups early because the placement estimate puts the
array's deep tree about 17 ps later than extraction after routing, and the
groups' repeater runs only 3 to 11 ps later. Groups aimed at the branches'
mean ended as the latest registers of the tree and took the spread at SS
over its bound. In release 1.3 the earliest pins are the SRAM gates' clock
pins, so the groups are aimed at the mean and the fourth phase cuts the
lead instead.
On the release 1.2 layout the clock stage ends with::

    Clock tree: mean arrival of the west branch 288.2 ps, array branch 296.3 ps,
      SRAM group 0 264.2 ps with a lead of 24.9 ps, SRAM group 1 264.9 ps with a lead of 24.3 ps,
      SRAM group 2 254.8 ps with a lead of 29.9 ps, spread 47.7 ps

The figure per group is the mean arrival of its SRAM clock pins. The sizing
step left the registers of the three groups 2.8, 2.8 and 1.7 ps from their
aim. The early SRAM clock gives the SRAM inputs hold time, and the read path
gains the same. In release 1.3 the stage also prints the mean arrival of
each group's gates, and the fourth phase prints each group's gate delay, the
distance of its registers from the latest pin, its lead and the lead allowed.

The control clock has a small tree at the south-west corner. It gets delay
buffers at its port until its registers' mean arrival is within half a delay
buffer (11 ps) of the core clock's.

After the tree is built, the scan chains are stitched again from it (see
`Modes and scan`_). Hold is repaired only after routing (see `Hold repair`_).

SRAM lead
~~~~~~~~~

Each group's SRAM clock pins lead the group's registers, which gives the SRAM
inputs hold time. The lead is the mean arrival of the group's registers less
the mean arrival of its SRAM clock pins. The spread limits it. The clock tree
check measures the spread over registers, gate clock pins and SRAM clock pins
and fails within 10 ps of the 60 ps cap, so the spread limit is 50 ps at
every corner.

In release 1.2 the SRAM clock pins hung on the group's SRAM stage. The bank
gates' clock pins already led their registers by about 27 ps at SS, so SRAM
clock pins about that far ahead widened the spread little, and 28 ps was the
largest lead that kept the spread under 50 ps. At 30 ps the spread at SS came
to 51.8 ps at the clock stage.

In release 1.3 a gate stands ahead of each SRAM clock pin, and the gate's
clock pin leads the SRAM pin by the gate's own delay. The gate pins are then
the earliest pins of the tree, and the lead that the spread allows is::

    lead = spread limit - gate delay - (latest clock pin - group registers)

where the group registers stand for their mean arrival. With release 1.2's
lead and an ICGx4 at each SRAM (about 47 to 50 ps at SS into the SRAM pin),
output buffer 0's gate would have stood near 197 ps against the latest pin
at 287.1 ps, about 90 ps of spread, and a 50 ps spread would have left a lead
of about 3 ps. The ICGx8DC leaves about 7 to 20 ps at SS.

The clock stage works on the placement estimate, and the spread has moved by
up to 6 ps between the estimate and extraction after routing. Its fourth
phase therefore aims at ``CLOCK_SPREAD_AIM`` (44 ps) in place of the limit.
It cuts each group's lead to the aim less the gate's delay less the distance
from the group's registers to the latest pin, and to no more than
``SRAM_CLOCK_ADVANCE`` (14 ps).

After routing, ``make clock-groups`` reads the clock tree check's arrivals
at SS, TT and FF. For each group it gives the gates, the SRAM pins and the
registers, the gate delay, the lead and the lead that a 50 ps spread allows.
It fails unless every SRAM clock pin sits behind a gate of a group and every
group has gates, SRAM pins and registers.

On the release 1.3 layout the groups hold 6, 6 and 2 gates and 79, 79 and
82 registers. The figures come from ``make clock-groups`` and the clock tree
check in the release 1.3 sign-off run and own checks.

.. list-table:: SRAM groups on the release 1.3 layout, after routing
   :header-rows: 1

   * - Group
     - Corner
     - Gate delay
     - Lead
     - Lead allowed by a 50 ps spread
   * - channel A
     - SS
     - 29.2 ps
     - 10.8 ps
     - 12.4 ps
   * -
     - TT
     - 21.1 ps
     - 9.8 ps
     - 19.3 ps
   * -
     - FF
     - 16.5 ps
     - 9.3 ps
     - 23.0 ps
   * - channel B
     - SS
     - 30.3 ps
     - 6.7 ps
     - 14.0 ps
   * -
     - TT
     - 22.0 ps
     - 5.9 ps
     - 22.1 ps
   * -
     - FF
     - 17.2 ps
     - 5.3 ps
     - 26.8 ps
   * - output buffers
     - SS
     - 30.1 ps
     - 8.6 ps
     - 13.4 ps
   * -
     - TT
     - 21.8 ps
     - 6.8 ps
     - 21.8 ps
   * -
     - FF
     - 17.1 ps
     - 6.1 ps
     - 26.9 ps

Every lead is under the lead allowed, at SS by 1.6, 7.3 and 4.8 ps. The
spread is 49.6 ps at SS, 41.9 ps at TT and 37.8 ps at FF, against the 50 ps
bound. At SS the register tree itself sets the spread. Its earliest pin is a
register gate copy
(``u_reconstruction_array.g_slice[3].u_slice.g_join.u_join_gate.u_icg_copy2``,
262.3 ps) and its latest is channel B's write-data register
``u_stripe_buffer.write_data_q[103]`` (311.1 ps), 48.8 ps apart. Channel A's
gates at 261.5 ps widen it by only 0.8 ps, so a smaller lead would gain
almost nothing there.

The clock-stage trial with the SRAM gates alone, built with a lead of 12 ps
and without the fourth phase, gave leads of 12.4 to 15.0 ps at SS and a
spread of 49.5 ps at SS. Both ends of the trial's spread were group pins,
output buffer 1's gate and channel B's write-data registers.

As built
~~~~~~~~

The clock tree check measures every clock pin of both clocks on the final
layout, with extracted parasitics. The spread covers registers, clock gates
and SRAM clock pins. The release 1.3 figures come from the release 1.3
sign-off run and own checks, and shift mode gives the same figures as
functional mode.

.. list-table:: Clock pins of both clocks on the release 1.3 layout, functional mode
   :header-rows: 1

   * - Corner
     - Insertion
     - Spread
     - Earliest clock pin
     - Latest clock pin
   * - SS
     - 311.1 ps
     - 49.6 ps
     - channel A, SRAM gate of half 0 bank 3 (261.5 ps)
     - channel B ``write_data_q[103]`` (311.1 ps)
   * - TT
     - 244.5 ps
     - 41.9 ps
     - the same gate (202.6 ps)
     - the same register (244.5 ps)
   * - FF
     - 209.4 ps
     - 37.8 ps
     - the same gate (171.7 ps)
     - the same register (209.4 ps)

Insertion keeps 68.9 ps below the cap of 380 ps. The spread keeps 0.4 ps
below the 50 ps bound at SS, 8.1 ps at TT and 12.2 ps at FF. At SS the
earliest register gate copy (262.3 ps) and channel B's latest write-data
register are 48.8 ps apart, so the register tree alone nearly fills the
bound (see `SRAM lead`_).

The rest of this section gives the release 1.2 layout.

.. list-table:: Clock pins of both clocks on the release 1.2 layout, functional mode
   :header-rows: 1

   * - Corner
     - Insertion
     - Spread
     - Earliest clock pin
     - Latest clock pin
   * - SS
     - 287.1 ps
     - 43.3 ps
     - output buffer 0, SRAM clock (243.8 ps)
     - channel A ``write_data_q[30]`` (287.1 ps)
   * - TT
     - 226.3 ps
     - 34.6 ps
     - clock gate of reconstruction slice 6's accumulator (191.7 ps)
     - syndrome slice 8 ``next_matrix[36]`` (226.3 ps)
   * - FF
     - 195.7 ps
     - 32.7 ps
     - the same gate (163.0 ps)
     - syndrome slice 0 ``hold[10]`` (195.7 ps)

Insertion keeps 92.9 ps below the cap of 380 ps. The spread keeps 6.7 ps
below the 50 ps bound at SS, and 15.4 ps or more at TT and FF.

The lead of each group is the mean arrival of its registers less the mean
arrival of its SRAM clock pins:

.. list-table:: SRAM lead on the release 1.2 layout
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - channel A
     - 25.8 ps
     - 20.6 ps
     - 17.6 ps
   * - channel B
     - 27.2 ps
     - 21.2 ps
     - 17.7 ps
   * - output buffers
     - 29.8 ps
     - 23.0 ps
     - 19.3 ps

The lead falls by about a third from SS to FF, because the SRAM stage drives
the SRAM clock pins, about 25 fF each, and its delay scales less than that
of the register stage.

Only at SS do the groups set the spread. Both of its ends are group pins
there: the output buffers' SRAM clock pins 1.6 ps ahead of the earliest clock
gate, and channel A's write-data registers 0.9 ps after the array's latest
register (syndrome slice 0, 286.2 ps). Without the groups' clock pins the
spread at SS would be 40.8 ps, so the groups cost 2.5 ps of it. At TT and FF
the spread runs between the slice array's pins, and the groups lie inside it.

The table gives the mean arrival of each group's registers less the mean
arrival of all 17,392 core clock registers:

.. list-table:: SRAM group registers against the core clock registers on the release 1.2 layout
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - channel A
     - +6.8 ps
     - +2.6 ps
     - -0.4 ps
   * - channel B
     - +2.5 ps
     - +0.5 ps
     - -1.3 ps
   * - output buffers
     - -5.2 ps
     - -4.0 ps
     - -4.0 ps

The clock stage aims on the placement estimate. At SS the array branch's
registers arrive 17.1 ps earlier after routing than the estimate gave, and
the groups' registers only 3.3 ps (channel A), 7.8 ps (channel B) and
10.9 ps (output buffers) earlier. The channel groups therefore end after the
mean of the core registers at SS, and channel A's registers are the latest of
the tree there, while the output buffers' registers keep about half of their
aim.

The control clock's registers arrive 5.4 ps after the core clock's at SS on
average. Each port register must be clocked within 5% of its clock's period
of that clock's mean arrival, because the port budgets count from that mean.
The registers wired to a port through buffers alone lie within 7.8 ps of the
mean on ``core_clk`` (limit 34.5 ps) and within 1.9 ps on ``ctrl_clk``
(limit 69 ps) at SS.

Hold repair
~~~~~~~~~~~

Hold is repaired once, after routing, in the engineering change stage. The
clock tree and global routing stages repair setup alone. The change stage
extracts the routed wires, removes the fillers and repairs hold at SS and FF
in the room that the fillers leave. It then upsizes the buffers over the
kit's 320 ps slew limit at SS, less 5%, legalizes the changed cells alone, fills again,
routes the changed nets again and extracts once more. The estimates before
routing overstate the hold misses, and a delay cell after routing gives more
delay than a buffer before it.

The kit's delay cells HB1xp67 to HB4xp67 are allowed for this repair alone.
They stay barred for synthesis and setup repair, and a pin that needed a
chain of buffers takes one of them. Repair aims at a margin of 2 ps, which
keeps the +3 ps of final hold that the release needs with about half the
delay cells of a 5 ps margin. Sign-off times the release 1.2 layout at
+3.6 ps of hold at FF, 1.6 ps above the repair margin, and the release 1.3
layout at +4.4 ps. The SRAM clock pins carry 18 ps of hold
uncertainty in repair, against 8 ps elsewhere, because the SRAM views are
typical only.

On the release 1.2 layout the routed hold of -54.3 ps at SS and -41.2 ps at
FF became +13.9 and +2.4 ps on the layout's own extraction. Repair added 807
delay cells and no buffer, against the limit of 1,600 that ``make
hold-buffers`` checks. Release 1.1 had 2,530 buffers. On the release 1.3
layout repair added 1,040 delay cells and no buffer.

.. list-table:: Hold repair cells by class
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.1
     - Release 1.3
   * - stripe-buffer SRAM write data
     - 69
     - 683
     - 258
   * - output-buffer SRAM write data
     - 44
     - 296
     - 73
   * - SRAM address and control, stripe and output buffers
     - 33
     -
     - 76
   * - elimination ring
     - 208
     -
     - 85
   * - matrix builder ``local_base``
     - 96
     -
     - 39
   * - ingest ``skid_data_q``
     - 86
     -
     - 63
   * - matrix builder ``stripe``
     - 83
     - 278
     - 20
   * - syndrome slice ``active_matrix``
     - 48
     -
     - 71
   * - stripe buffer ``write_data_q``, from ingest
     - 12
     -
     - 83
   * - ingest ``held_global_base_q`` and ``held_local_base_q``
     - among the other classes
     -
     - 0
   * - drain ``sram_data``
     - among the other classes
     -
     - 83
   * - input port
     - 35
     - 151
     - 66
   * - scan path
     - 22
     - 275
     - 9
   * - other classes (18 in release 1.2, each under 20, and 30
       in release 1.3, each under 25)
     - 71
     - 847
     - 114
   * - total
     - 807
     - 2,530
     - 1,040

Release 1.1 counts the smaller classes among its other classes. On the first
layout with repair after routing every elimination ring cell sat on a link
between ring registers whose clock leaves have different parents, so that
class comes from the tree's clustering.

The release 1.3 column comes from ``make hold-buffers`` in the release 1.3
sign-off run and own checks. Its 1,040 cells keep within the limit of 1,600.
The SRAM write data take 331 cells at leads of 6.7 to 10.8 ps at SS,
against 113 at release 1.2's lead of 26 to 30 ps. The clock-stage trial with
the SRAM gates alone took 1,409 cells, of which 295 sat on the ingest's held
bases, which take the configuration from the control clock. That class is
empty on the release 1.3 layout.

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
about 7.7 uA/um². The two-lane block draws 112.5 mW on the sustained workload
over a die of 0.0337 mm², which is 3.3 W/mm².

Sign-off counts each SRAM at its model's power on the workload plus the
requirement's figure. The model gives every SRAM 4.03 mW, almost all of it
the clock pin's energy on every edge, and sign-off adds 2.0 mW to each 256x64
and 1.2 mW to each 128x64. The fourteen SRAMs thus count 82.9 mW of the
112.5 mW, and the standard cells 29.6 mW (clock network 15.2, registers 11.7,
logic and repair cells 2.8 mW). The plan's 26.4 mW for the SRAMs is only the
added part, and the drop is computed at the whole 112.5 mW.

From release 1.3 each SRAM's clock is gated by its chip enable, so the model
charges its clock energy only in the cycles whose chip enable is high. On the
release 1.3 layout the fourteen SRAM models draw 7.45 mW against 56.5 mW in
release 1.2 (see `Release 1.3`_), and the added 26.4 mW stays.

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

The drop is measured from the M9 pins. A chip grid above adds its drop, so
the 2% is shared between the block and the levels above it (Ilminster-LRC
integration notes, section Power).

The layout's grid is sparser than the plan's pitches on M5 and M6, which
leaves more of those layers to signals, and has more M7.

.. list-table:: Grid as built
   :header-rows: 1

   * - Layer
     - Use
     - Pitch per VDD and VSS pair
   * - M1, M2
     - rails on each row, joined along the row
     - 0.54 um
   * - M5
     - vertical straps, 0.12 um wide, each pair centred on an M9 stripe,
       and over the SRAMs at 1.35 um
     - 5.4 um, and 2.7 um in the two channels between SRAM columns
   * - M6
     - horizontal straps, 0.288 um wide, each pair centred on an M8 stripe
     - 5.4 um
   * - M7
     - vertical straps, 0.288 um wide, each pair centred on an M9 stripe
     - 5.4 um
   * - M8, M9
     - mesh, 1.6 um wide, alternating VSS and VDD, the block's supply pins on
       both
     - 10.8 um

Signals start on M2, so the straps reach the rails through the M2 rails.
Because every strap pair is centred on a mesh stripe, each rail meets its own
mesh stripe through a straight via stack from M5 to M9, and both rails see
the same strap lengths. In release 1.1 the M7 straps lay 10.8 um apart per
rail and the M6 pairs off the M8 centres, so every M6 strap reached the mesh
along a thin M7 strap, 0.30 um on VDD and 0.69 um on VSS for the nearer
straps, and VSS dropped 1.79% against 0.95% on VDD. The channel straps were
added because a channel row reached one regular strap pair up to 4 um away,
and the hold and SRAM clock buffers there drew the worst drop. The SRAM
straps are dense because each SRAM draws 6 to 9 mA through its own supply
stripes. The SRAMs' power comes from their typical views, so the drop
figures are estimates.

.. image:: img/power_grid.png
   :alt: Power straps and mesh on M5 to M9, with the macros outlined

Threshold voltages
------------------

Standard cells are LVT. SLVT is used for the clock tree buffers and only where
a path needs it. The cap is 35% of cells. The plan expects about 1% for the
tree and little more, since the tightest path, the multiply-accumulate, has
about 80 ps of slack in LVT. A script counts the SLVT share after each stage
that changes cells and fails above 35%. The two-lane layout has 3.69% SLVT
cells.

Plan figures
------------

The plan was made for four lanes. The table sets its figures against those
measured on the two-lane layout (commit e63b3c0) and its sign-off. The release
1.2 column gives the figures of the project's own checks on the release 1.2
layout, and its SRAM hold cells count the write data alone, as the two-lane
figure does. The release 1.4 column gives the figures of the release 1.4
layout at 588 ps: setup, hold, cells, area, power and drop from its sign-off
run (build inputs of commit 856fa3e), and the loops, the clock tree, the
utilization, the SLVT share and the hold cells from the own checks of the
same layout. Its SRAM hold cells count the write data alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan, four lanes
     - Measured, two lanes
     - Release 1.2
     - Release 1.4 (588 ps)
   * - synthesized cells
     - 77,000
     - 70,928
     -
     - 71,203
   * - placed cells, with hold, tree and repair
     - 87,000
     - 79,008
     -
     - 78,765
   * - standard-cell area
     - 12,400 um²
     - 13,266 um²
     -
     - 13,440 um²
   * - macro area
     - 9,149 um²
     - 9,149 um²
     - 9,149 um²
     - 9,149 um²
   * - core
     - 213 x 164 um
     - 204.6 x 157.1 um
     - 204.6 x 157.1 um
     - 204.6 x 157.1 um
   * - utilization
     - 62%
     - 62% at the floorplan, 70.2% final
     -
     - 70.74% final
   * - multiply-accumulate loop slack at SS
     - about 80 ps
     - +57.5 ps (slice 6, lane 1)
     - +55.0 ps (slice 9, lane 1)
     - +54.3 ps (slice 1, lane 0)
   * - Horner loop slack at SS
     - about 220 ps
     - +68.4 ps (slice 3, lane 1)
     - +87.5 ps (slice 6, lane 0)
     - +68.0 ps (slice 9, lane 1)
   * - setup slack at SS, whole block
     -
     - +45.5 ps
     -
     - +32.9 ps
   * - hold slack, whole block
     -
     - +9.0 ps at FF
     -
     - +5.2 ps at FF
   * - clock insertion at SS
     - 340 ps (cap 380 ps)
     - 281.9 ps
     - 287.1 ps
     - 303.9 ps
   * - clock skew at SS
     - 60 ps at most
     - 41.3 ps spread
     - 43.3 ps spread (bound 50 ps)
     - 46.8 ps spread (bound 50 ps)
   * - SLVT share
     - about 1% (cap 35%)
     - 3.69%
     -
     - 10.97%
   * - SRAM hold buffers
     - about 1,000 (estimate)
     - 979
     - 113 delay cells
     - 229 delay cells
   * - hold repair cells, all classes
     -
     - 2,532
     - 807 (limit 1,600)
     - 539 (limit 1,600)
   * - power, typical
     - 130 mW
     - 112.5 mW
     -
     - 70.3 mW at 1.7 GHz (limit 72 mW)
   * - static drop per rail
     - 0.65% (cap 2%)
     - 0.95% VDD, 1.79% VSS
     -
     - 0.66% VDD, 0.74% VSS
   * - cycles per 192-sector slice
     - 1,536
     - 3,072 (limit 3,072 at two lanes)
     -
     - 3,072 (1.81 us)

The loop slacks are measured with extracted parasitics, propagated clocks and
the 5% derate, and include the skew inside each loop (see `Timing budgets`_).

Release 1.3 sets its own power target and keeps every other target of
release 1.2. The table gives each target beside the release 1.2 figure and
the release 1.3 figure from the release 1.3 sign-off run and own checks.

.. list-table:: Release 1.3 targets
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 target
     - Release 1.3
   * - power on the sustained workload at TT
     - 112.3 mW
     - at most 70 mW, designed for about 63 mW
     - 59.2 mW (predicted 58.8 mW)
   * - SRAM models
     - 56.5 mW, of which 54.6 mW clock
     - clock about 6 mW at the measured chip enable duty
     - 7.45 mW in all (predicted 7.46 mW), clock share not reported
   * - SRAM power that sign-off adds
     - 26.4 mW
     - 26.4 mW
     - 26.4 mW
   * - static drop per rail
     - 0.58% VDD, 0.60% VSS
     - at most 1.0%
     - 0.53% VDD, 0.46% VSS
   * - setup slack at SS
     - +56.3 ps
     - at least +40 ps, every accumulator loop met with OCV
     - +72.6 ps, all 40 loops met (multiply-accumulate +67.3 ps, Horner
       +95.3 ps)
   * - hold slack at SS, TT and FF, both modes
     - +14.4, +9.7 and +3.6 ps
     - at least +3 ps, with 18 ps of SRAM hold margin and no hold exception
     - +16.2, +10.9 and +4.4 ps
   * - hold repair cells
     - 807
     - at most 1,600
     - 1,040
   * - clock insertion at SS
     - 287.1 ps
     - at most 380 ps
     - 311.1 ps
   * - spread at SS, TT and FF (registers, gates and SRAM pins)
     - 43.3, 34.6 and 32.7 ps
     - at most 50 ps
     - 49.6, 41.9 and 37.8 ps
   * - SRAM lead at SS
     - 25.8 to 29.8 ps
     - the spread limit less the gate's delay less the registers' distance
       to the latest pin, at most 14 ps
     - 6.7 to 10.8 ps, against 12.4 to 14.0 ps allowed
   * - SRAM gate enable setup slack at SS
     -
     - reported, on a budget of the period less the lead and the gate's
       delay
     - +391.5 ps
   * - SLVT share
     - 6.28%
     - at most 35%
     - 5.52% (4,268 of 77,326 cells)
   * - placed cells
     - 77,788
     - within 1% of release 1.2 plus the added gates
     - 77,326 (70,077 from synthesis)
   * - cycles per 192-sector slice
     - 3,072
     - at most 3,072
     - 3,072

The release 1.1 spare-cell plan stays. The power prediction starts from
sign-off's power run on the release 1.2 layout and changes only the SRAM
model clocks, the SRAM gates' own power and the gated register groups. It
leaves out glitch power and the new layout's clock tree. The power of the
release 1.3 layout by class is given in `Release 1.3`_.

Release 1.4 keeps every bound of release 1.3 but the period and the SRAM
power that sign-off adds, and sets its own setup, power and area targets.
The release 1.4 figures come from the sign-off run of the release 1.4 layout
(build inputs of commit 856fa3e) and the own checks of the same layout, as
the last column names them.

.. list-table:: Release 1.4 targets
   :header-rows: 1

   * - Figure
     - Release 1.3 at 690 ps
     - Release 1.4 target at 588 ps
     - Release 1.4
     - Run
   * - setup slack at SS, functional mode
     - +72.6 ps
     - at least +10 ps (sign-off's bar is 0)
     - +32.9 ps (``s_axis_tdata[2]`` into ingest's ``main_data_q[2]``), no
       failing endpoint
     - sign-off slack
   * - accumulator loops at SS with OCV
     - 40 met, multiply-accumulate +67.3 ps, Horner +95.3 ps
     - all 40 met, reported with their clock latency
     - 40 met, multiply-accumulate +54.3 ps (288.8 ps launch, 246.1 ps
       capture), Horner +68.0 ps (290.5 ps, 246.6 ps)
     - own loop check
   * - port paths at SS
     - +77.1 ps worst
     - met against the port budgets in picoseconds
     - inputs +32.9 ps, outputs +91.4 ps
     - sign-off slack
   * - SRAM and register gate enables at SS
     - +391.5 ps (SRAM gates)
     - met
     - SRAM gates +250.4 ps (hold +106.7 ps), every other gate enable
       above +102 ps
     - ``make gate-enables``, class report on the final layout
   * - crossings between ``core_clk`` and ``ctrl_clk`` at SS
     - not reported
     - timed at 588 and 1,176 ps
     - none under +102 ps; +232.8 ps at 690 ps
     - class report on the final layout, ``make slower-grade``
   * - hold slack at SS, TT and FF, both modes
     - +16.2, +10.9 and +4.4 ps
     - at least +3 ps, with 18 ps of SRAM hold margin and no hold exception
     - +19.7, +14.0 and +5.2 ps
     - sign-off slack
   * - hold repair cells
     - 1,040
     - at most 1,600
     - 539 (538 delay cells and one buffer)
     - own hold repair cell check
   * - clock insertion at SS, TT and FF
     - 311.1, 244.5 and 209.4 ps
     - at most 380 ps
     - 303.9, 238.8 and 204.7 ps
     - own clock tree check
   * - spread at SS, TT and FF (registers, gates and SRAM pins)
     - 49.6, 41.9 and 37.8 ps
     - at most 50 ps
     - 46.8, 37.7 and 33.0 ps
     - own clock tree check
   * - power on the sustained workload at TT
     - 59.2 mW at 1.45 GHz
     - at most 72 mW, designed for about 70 mW
     - 70.3 mW (SRAM models 8.44 mW, added by sign-off 31.02 mW)
     - sign-off power
   * - static drop per rail
     - 0.53% VDD, 0.46% VSS
     - at most 1.0%
     - 0.66% VDD, 0.74% VSS
     - sign-off ir (estimate)
   * - SLVT share
     - 5.52%
     - at most 35%, design aim 20%
     - 10.97% (8,642 of 78,765 cells)
     - own threshold check
   * - standard-cell area
     - 13,162 um²
     - at most 3% over release 1.3
     - 13,440 um² (2.1% over)
     - sign-off placement
   * - utilization of the final layout
     - 69.88%
     - inside the own check's 71.3%
     - 70.74%
     - own utilization check
   * - placed cells
     - 77,326
     - reported
     - 78,765 (71,203 from synthesis)
     - sign-off placement and size
   * - cycles per 192-sector slice
     - 3,072 (2.12 us)
     - 3,072 (1.81 us)
     - 3,072
     - sign-off goals, bench run ``test=workload``

Sign-off's worst setup path is a stream input. The class report of the
final layout (``make path-classes``) gives the arithmetic cones +52.7 ps at
their worst (elimination ``factor`` into ``ring``), the SRAM reads +87.6 ps,
the control logic +59.1 ps and the port outputs +89.9 ps, and no crossing
or gate enable under +102 ps.

Release 1.1
-----------

Release 1.1 changes two registers. CAPABILITY carries a revision field in bits
31:28, which reads 1 (0 in release 1.0). Both STRIPES fields stop at 0xFFFF
instead of wrapping, and a read of STRIPES samples and clears both fields in
one core cycle, so no status beat is lost or counted twice between reads.
Writes to STRIPES are still ignored. The Ilminster-LRC interface, sections
Registers and Reading STRIPES, gives the read timing and the outcome wherever
a read meets a status beat or a reset.

The counters stay in ``lrc_drain`` on ``core_clk``. When ``lrc_regs`` decodes
a read of STRIPES, it sets a request register for the next control cycle
instead of loading the read data, and loads the counters at the end of that
cycle. The request crosses to the drain as a timed path, and the drain clears
in the request's second core cycle (see `Clocks`_). A read of STRIPES
therefore returns its data one control cycle later than other reads. The
staged control reset gates the request, so a read that a control reset cuts
short before its sample edge clears nothing. A control reset after that edge,
while the read data wait for ``s_axil_rready``, drops the data of counts that
are already cleared. The change adds two registers, the request in
``lrc_regs`` and its one-cycle copy in ``lrc_drain``. It changes the D cones of
both counters, of the read data register and of the registers that drive
``s_axil_arready`` and ``s_axil_rvalid``.

Build
~~~~~

Release 1.1 is built as a functional change on the routed layout of release
1.0, so that the outline, the pins, the placement and the clock tree that chip
integration holds stay as they are.

- The outline and the pins are fixed at the coordinates of release 1.0 (die
  208.706 x 161.419 um) and are no longer derived from a synthesis.
- The starting database is the release 1.0 layout, rebuilt from the checkout.
  The release 1.0 RTL for that rebuild comes from a committed patch that
  reverses the change, applied to a copy of the RTL. The build fails unless
  the rebuilt layout's final DEF and netlist match checksums recorded from
  release 1.0.
- The release 1.1 RTL is synthesized, and the logic that differs is copied
  into the routed database. Every release 1.0 register keeps its cell, name,
  place and scan chain link, and only its D cone is rewired.
- Each new register is a scan flop placed beside an existing leaf of its own
  clock and stitched into a chain of that clock. The request register sits
  inside the register block on a ``ctrl_clk`` leaf, so only data wires cross
  the block to the drain.
- New gates are placed in free sites near their loads, and every other cell
  stays where it was. Only the nets whose pins changed are routed again, and
  hold and slew repair touch only the new logic and its neighbours.
- The spare cells (see `Spare cells`_) are placed in the same change.

Sign-off of the change compares the final layout with its start. Ports, pins,
pin order, outline and placement must be kept, and every removed or moved
cell is listed with its reason. The final netlist is proved equal to the
release 1.1 RTL.

As built, the change stage found 66 endpoints whose logic differs and two new
registers, and copied 382 cells of the new synthesis into the routed start.
It swept the 353 cells of old logic that then drove nothing, moved no start
cell, placed 1,000 spare cells and routed 999 nets again. Gates on new-logic
paths with less than 40 ps of setup slack took their SLVT twin of the same
footprint (42 new gates and 13 start gates), and no hold buffer was needed.
The run record is in the project's runs, release 1.1 change stage.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 RTL, built from synthesis
inside the same outline and with the same pins and pin order, so the abstract
that chip integration holds does not change. The RTL and the testbench are
those of release 1.1. It recovers the grid and hold margins that release 1.1
left short:

- Both supply rails are built alike, with every strap pair centred on a mesh
  stripe (see `Power grid`_).
- The SRAMs and the registers that write them are clocked from SRAM groups,
  the west branch and the trunk share the tap stage, the scan chains are
  stitched from the built tree, and hold is repaired after routing with delay
  cells (see `Clock tree`_ and `Modes and scan`_). This takes the hold repair
  cells from 2,530 to 807.
- The spare cells of the release 1.1 plan are placed before global placement
  instead of in a change on the routed layout (see `Spare cells`_).

Releases 1.0 and 1.1 still rebuild from copies of their own build inputs, and
each must match the checksums recorded from it.

Release 1.3
-----------

Release 1.3 changes the release 1.2 RTL to save power and lays it out again
from synthesis inside the same outline, with the same pins and pin order, so
the abstract that chip integration holds does not change. Release 1.2 draws
112.3 mW on the sustained workload at TT, and half of that is the fourteen
SRAM clocks. Each SRAM model charges 1.345 pJ on every clock edge whatever
its chip enable, 3.90 mW per SRAM, while the chip enables are high on 10.1 to
12.9% of cycles in the stripe-buffer banks and on 2.2 and 2.7% in the output
buffers. The 26.4 mW that sign-off adds for the SRAMs does not move. The
power breakdown of release 1.2 by unit and by class, and each SRAM's chip
enable duty, are in the run record Power by unit and by class, section
Release 1.2.

- Each SRAM's clock is gated by the chip enable that the SRAM samples on the
  same edge (see `Modes and scan`_). This is predicted to take the power
  from 112.3 to 63.4 mW.
- Each register group that would save at least 1 mW on the workload gets a
  gate whose enable is the union of its registers' load conditions: the
  ingest's stripe context (1.35 mW), the matrix builder's build registers
  (1.61 mW) and the drain's holding registers (1.62 mW). This is predicted to
  take the power to 58.8 mW, and the release 1.3 layout draws 59.2 mW (see
  `Release 1.3 as built`_). The elimination rows (0.84 mW), the sequencer's
  stripe context (0.73 mW) and the register block (0.27 mW in all) stay
  ungated, because each saves less than 1 mW.
- The clock stage finds the SRAM groups through the gates, sizes the SRAM
  gates for speed, and cuts each group's lead to what the spread allows once
  the gate's delay is counted (see `Clock tree`_ and `SRAM lead`_). The gate
  enables get a setup budget of their own (see `Timing budgets`_).

The ports, the registers and the function do not change, and CAPABILITY
still reads revision 1. The locked testbench passes unchanged, the gate
checks of `Modes and scan`_ run beside it, and the release 1.3 netlist must
be proved equal to its RTL. The targets are given in `Plan figures`_.

Releases 1.0, 1.1 and 1.2 rebuild from copies of their own build inputs, and
each must match the checksums recorded from it (release 1.2: final DEF
e31f59b1f253fd81151507df6b1084e6, netlist 5e6a0e49fe48b6c3197fe983c724023a).
Sign-off's frozen comparison takes the rebuilt release 1.2 layout as its
start and requires the same ports, pins, pin order and outline. ``make
signoff`` rebuilds release 1.2 for it, and ``make releases`` rebuilds all
three older releases.

Release 1.3 as built
~~~~~~~~~~~~~~~~~~~~

A full sign-off run of the release 1.3 layout passed every check but the
record check, which passes once the run is recorded. The netlist is proved
equal to the RTL with ``scan_en`` at 0, and the frozen comparison with the
rebuilt release 1.2 layout finds the same ports, pins, pin order and
outline. The figures here and in `Plan figures`_ come from the release 1.3
sign-off run and own checks.

Sign-off's power run gives 59.2 mW on the sustained workload at TT, against
the target of at most 70 mW, the design point of about 63 mW and the
prediction of 58.8 mW. The SRAM models come to the predicted figure, and the
standard cells draw 0.4 mW more than predicted.

.. list-table:: Power by class on the sustained workload at TT
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - SRAM models
     - 56.46 mW
     - 7.45 mW
   * - SRAM power that sign-off adds
     - 26.40 mW
     - 26.40 mW
   * - clock network
     - 15.20 mW
     - 14.39 mW
   * - registers
     - 11.69 mW
     - 8.50 mW
   * - combinational logic and repair cells
     - 2.58 mW
     - 2.46 mW
   * - total
     - 112.33 mW
     - 59.21 mW

Leakage is counted within the classes and comes to 2.04 mW in release 1.3.

Release 1.4
-----------

Release 1.4 is the 1.7 GHz speed grade of the same block. ``core_clk`` runs
at 588 ps (1.70 GHz) at SS, 0.63 V and 100 C, and ``ctrl_clk`` at 1,176 ps
(850 MHz), still divided by two from the same source and phase-aligned, so
the crossings stay timed paths. The release 1.3 RTL is laid out again from
synthesis to GDS inside the same outline, with the same pins and pin order,
so the abstract that chip integration holds does not change. The register
map, the ports and the function are those of release 1.3, and CAPABILITY
still reads revision 1.

A layout closed at 588 ps also serves the 1.45 GHz part, because every other
bound is the same and the period is longer. From release 1.4 on, both grades
are built from the release 1.4 layout, and later changes are made to it.
Release 1.3 stays buildable byte for byte and signed off at its own commit
(45aba9c) under the 690 ps limits, and it is not changed again.

Period
~~~~~~

The period is set in two places only: the design description (0.588 and
1.176 ns) and the functional constraints (588 and 1,176 ps). A test in
``make test`` holds each clock of the constraints to the period of the same
port in the design description. Every bench and gate check run of ``make
test`` takes the period from the design description, and so do the release
port comparison and the reset check. The global routing stage stops below a slack of 5% of
the core period, -29.4 ps. The locked bench scripts still default to
0.690 ns, and ``make test`` overrides that default. Release 1.3 keeps its own
constraints and design description through its manifest and patches.

What does not move with the clock:

- The uncertainties: 21 ps of core setup, 41 ps of control setup and 8 ps of
  hold, since jitter does not shrink with the period.
- The port budgets, in picoseconds: 300 ps on the stream input, 310 ps on
  the stream output, 700 ps on AXI4-Lite and scan, and 300 ps on the
  resets. The neighbours' delays do not shrink with this block's clock, so
  the stream input leaves 288 ps of the period and AXI4-Lite 476 ps.
- Scan shift at 100 MHz, insertion at most 380 ps, spread at most 50 ps at
  every corner, SLVT at most 35%, static drop at most 1.0% per rail and hold
  repair cells at most 1,600.
- The one-cycle accumulator loops, elimination within 500 cycles, and
  3,072 cycles per 192-sector slice, which now take 1.81 us against
  2.12 us.

The SRAM power that sign-off adds moves with the clock. The requirements
give 2.0 mW per 256x64 and 1.2 mW per 128x64 SRAM at 1.45 GHz, and release
1.4 counts 2.35 and 1.41 mW, 31.0 mW for the fourteen. The power budget is
the release 1.3 energy per cycle plus 3%, 72 mW on the sustained workload
at TT, and the release is designed for about 70 mW.

Closure levers and the trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at 588 ps, the release 1.3 layout would fail by up to 29.4 ps on 300
endpoints: 273 in the arithmetic cones of elimination and the arrays, and 27
port paths, which lose the whole 102 ps because their budgets stay in
picoseconds. The plan ranks its levers in this order:

#. SLVT on the XOR and full-adder cones of the failing classes, a swap that
   keeps the footprint, up to a design aim of 20% of cells, with synthesis
   mapped to the 588 ps clock.
#. The loads of an operand register that drives a whole multiplier split by
   a buffer, or by a copy of the register chosen in synthesis. A scan flop
   is never resized in the layout.
#. For the port paths, each port register at its pin and clocked at or just
   after the mean arrival, and the ``m_axis_tready`` fanout buffered as a
   tree. Where that could not close, the handshake decode would move behind
   a register (a registered ready with a skid entry).
#. Compact placement of the elimination rows, the inverter and each
   reconstruction slice, with the release 1.3 clock structure, groups and
   gates.
#. Any other RTL change, only with a timing report after placement at
   588 ps as its reason. The accumulator loops cannot be pipelined.

Before any RTL change, a trial placed the release 1.3 RTL with the release
1.3 flow at 588 ps, up to the clock tree stage (run record Release 1.4
trial). Every class closed there: the port inputs at +24.2 ps, the
arithmetic cones at +46.0 ps, the multiply-accumulate loops at +46.0 ps and
the Horner loops at +72.1 ps by the own loop check, with 12.0% SLVT from the
swaps of timing repair, 70.64% utilization against the bound of 71.3% and
about 69.5 mW estimated. The trial therefore decided that release 1.4 is
the release 1.3 RTL with the release 1.3 flow at 588 ps: no RTL change, no
register copy, no registered ready and no new register gate, since the
power estimate lay under the design point of 70 mW.

Change stage
~~~~~~~~~~~~

The change stage after routing has three new steps at 588 ps:

- It sizes the clock stage's delay pads again on the routed wires. The
  clock stage balances the branches on placement estimates, which put the
  array trunk about 15 ps later than its wires do, so the west branch and
  the SRAM groups at the tap became the latest pins of the tree. The
  release layout measured a spread of 54.9 ps at SS on its routed wires, and
  one pad at the west feed sized up (``core_clk_west_feed_delay0``, to
  BUFx16f) brought it to 46.5 ps by the stage's own measure.
- It repairs hold to a margin of 6 ps carried as added hold uncertainty on
  the clocks and their crossings, with the repair aimed just under zero, so
  that an end that already meets the margin is not padded. A delay cell
  must leave 30 ps of setup, because the stream inputs' setup and hold
  share one path. The SRAM clock pins keep their own hold uncertainty of
  18 ps. Sign-off has timed port inputs up to 2.2 ps below the repair's
  estimate at FF, and the 6 ps margin covers that with the +3 ps of final
  hold left.
- It repairs again where the rerouted wires take an end back under the
  margin, in up to three rounds. On the release layout the first round
  placed 487 delay cells and one buffer and the second 51 more delay
  cells. In the third every end met the margin, the worst by 0.3 ps, and
  no cell was added.

Release 1.4 as built
~~~~~~~~~~~~~~~~~~~~

The sign-off run of the release 1.4 layout (build inputs of commit 856fa3e,
laid out at 8 threads) passed every check, with the record check not
applicable because the run was not compared with a recorded one. The
frozen comparison with the rebuilt release 1.3 layout finds the same ports,
pins, pin order and outline, and the netlist is proved equal to the RTL
with ``scan_en`` at 0. The figures are given in `Plan figures`_.

Setup at SS is +32.9 ps, against the target of +10 ps, and the worst path is
now a stream input (``s_axis_tdata[2]`` into ingest's ``main_data_q[2]``).
The change stage measured +31.5 ps on its own extraction. The 40
accumulator loops meet setup by the own loop check, at +54.3 ps for the
worst multiply-accumulate and +68.0 ps for the worst Horner loop. Hold is
+5.2 ps at FF, on a stripe-buffer write data register, with 539 hold repair
cells against 1,040 in release 1.3. The spread at SS is 46.8 ps, 3.2 ps
inside its bound.

Sign-off's power run gives 70.3 mW on the sustained workload at TT with the
bench at 0.588 ns, 0.3 mW above the design point and inside the 72 mW
budget. The power by class and unit against release 1.3 is in the run
record Power by unit and by class, section Release 1.4.

.. list-table:: Power by class on the sustained workload at TT
   :header-rows: 1

   * - Class
     - Release 1.3 at 690 ps
     - Release 1.4 at 588 ps
   * - SRAM models
     - 7.45 mW
     - 8.44 mW
   * - SRAM power that sign-off adds
     - 26.40 mW
     - 31.02 mW
   * - clock network
     - 14.39 mW
     - 17.85 mW
   * - registers
     - 8.50 mW
     - 9.92 mW
   * - combinational logic and repair cells
     - 2.46 mW
     - 3.07 mW
   * - total
     - 59.21 mW
     - 70.30 mW

Leakage is counted within the classes and comes to 2.10 mW, of which the
SRAM models draw 1.81 mW, the SLVT cells 0.19 mW and the LVT cells
0.11 mW.

Release 1.5
-----------

Release 1.5 changes the register block's responses. An access to a word
that selects no register is answered SLVERR, CAPABILITY reads revision 2,
and each response is held at zero while its valid is low (Ilminster-LRC
interface, Registers and Accesses). Everything else is release 1.4, cycle
for cycle. The change is made as an engineering change in the metal layers
alone: every cell of the release 1.4 layout keeps its master, threshold
voltage, place and orientation, taps, fill and decaps included, and only
wires and vias on M1 to M5 and V1 to V4 change. A part whose base layers and
M6 to M9 were made from release 1.4 takes the change with new masks for M1
to M5 and V1 to V4.

Build
~~~~~

``rtl/``, ``tb/``, the constraints and the flow stay those of release 1.4,
and ``make`` still builds the release 1.4 layout and checks its final DEF
and netlist against the released checksums (``eco/release_1_4.md5``).
``make change`` copies the sources, applies the RTL patch
(``eco/release_1_5_rtl.patch``) and the testbench patch
(``eco/release_1_5_tb.patch``) to the copy, synthesizes it with the
settings of release 1.4, finds the patch and wires it into the release 1.4
routed layout, all in ``build/change``. The change has a sign-off
configuration of its own, ``signoff/ilminster_lrc_1_5.toml``, with the same
locked limits, the copy's design description and bench, and a frozen
comparison with the release 1.4 final layout. ``make signoff`` runs both
configurations.

The RTL change
~~~~~~~~~~~~~~

The decode reads the held word addresses, ``aw_addr_q`` and ``ar_addr_q``,
which cannot change while a response is pending because the block takes no
address of the same kind until the response is taken. A word is unmapped
when it lies above 10 and below 16, or above 25. Each response bit 1 is
that decode ANDed with the valid register, so no register without a reset
reaches a port. The revision moves from bit 28 to bit 29 of CAPABILITY on
the read value that the read data register loads when a read goes ahead.
The register holds its value while a read waits behind a write, so a
change at its input would raise bit 29 a cycle early after a CONTROL read.

Finding the patch
~~~~~~~~~~~~~~~~~

The patch is found by comparison, as in release 1.1. Every endpoint of the
change's synthesized netlist, 36,873 register inputs and ports, is
simulated against its twin in release 1.4's synthesized netlist, and four
differ: the D inputs of ``rdata_q[28]`` and ``rdata_q[29]`` and bit 1 of
both responses. No register is added or removed, so the change needs no
spare flop.

A read data register keeps its old input net, and the patch applies the
difference to it: ``rdata_q[28]`` takes the old value AND NOT the
difference, ``rdata_q[29]`` the old value OR it. The difference is the
CAPABILITY load, a read that goes ahead at word 0. It is found as the AND
of layout nets that lie within 50 um and depend on nothing but the cones'
14 inputs, by their full truth tables over those inputs, so a match is an
equality and not a sample. Four nets make it at ``rdata_q[28]`` and three
at ``rdata_q[29]``. A first version matched on random patterns alone, and
sign-off's equivalence check then found both registers different from the
change's synthesis.

Each response is taken from the change's own cone, from the address and
valid registers, since the layout's decode nets drive eight loads through
an x1 inverter that the 700 ps port budget cannot spare. The cones are
mapped onto the spare kinds by synthesis for speed, behind a spare INVx2
at each response pin, and each mapped gate takes a spare of the cluster
nearest its endpoint. Where that cluster has no spare of the gate's kind,
a spare that makes the same function with inputs joined stands in (an
AOI22 for an AOI21, a NAND2 for an inverter) before a farther cluster is
used.

.. list-table:: Spare gates used by the change
   :header-rows: 1

   * - Cluster (x, y)
     - Used
     - For
   * - 0_0 (14.6, 17.8 um)
     - AOI21x1 2, AOI22x1 2
     - ``s_axil_rresp[1]``
   * - 1_0 (40.2, 17.8 um)
     - AOI21x1 2, AOI22x1 2, NAND2x1 2, INVx2 2
     - both responses, with the port inverters
   * - 2_0 (65.8, 17.8 um)
     - AOI21x1 1, INVx2 3, NAND2x1 3, NOR2x1 2
     - ``rdata_q[28]`` and ``rdata_q[29]``

The change uses 21 of the 800 spare gates, and 779 are left: 80 AO22x1,
75 AOI21x1, 76 AOI22x1, 155 INVx2, 155 NAND2x1, 158 NOR2x1 and 80 XOR2x1.

Wiring in metal alone
~~~~~~~~~~~~~~~~~~~~~

The release 1.1 change stage cannot make a metal-only change: it destroys
and reroutes whole nets with the block's router, which also moves
neighbours and clock trunks, and it replaces fill, makes tie cells and
resizes and buffers. The metal-only stage reads the release 1.4 DEF into a
scratch session, applies the netlist edits and holds every net that does
not change as special wires, 79,000 of them. The router then routes the
changed nets with M5 as its top layer, and the result is spliced into the
release 1.4 DEF.

A net that the patch taps keeps every wire it had and gains a branch. The
branch is routed as a scratch net that ends on a pin laid over a piece of
the tapped net's own wire, at least 0.25 um long on M2 to M5, and is then
joined to it. A net that loses a pin is routed again whole, which the stage
allows only for nets with no wire above M5. The spare inputs that the
patch leaves unused stay on their cluster's tie cells, and the two tie cells
that drove the response pins stay placed, each tied to a net of its own.

.. list-table:: Nets that the change touches
   :header-rows: 1

   * - Class
     - Nets
     - Wire
   * - new, between spares and to the read data registers
     - 19, 0.1 to 27.9 um
     - M1 to M5
   * - new, the freed tie cells' outputs
     - 2, no wire
     -
   * - routed again: the two response ports, the two old D nets, nine
       spare tie nets
     - 13
     - M1 to M5
   * - tapped: the address, valid and decode nets, with a branch each
     - 20, branches of 12 to 74 um
     - M1 to M5, old wires kept

No shape on M6 to M9 or V5 to V8 changes, and the routing rules hold on
the whole changed layout. Sign-off's frozen comparison with the release 1.4
final layout keeps the base layers, the ports, pins, pin order, outline
and the held layers, with no cell added, removed, resized or moved and 54
nets rerouted, the patch's own list.


Release 1.5 as built
~~~~~~~~~~~~~~~~~~~~

The sign-off run of the change's configuration (run ``release_1_5_record``,
build inputs of commit 46eee69) passed every check. The frozen comparison
with the rebuilt release 1.4 layout finds no change of base layers, ports,
pins, pin order, outline or of M6 to M9 and V5 to V8, and the changed
netlist is proved equal to the change's synthesis and RTL with ``scan_en``
at 0.

Setup at SS is +32.6 ps, 0.35 ps below release 1.4's, on the same stream
input, and hold at FF is +5.2 ps. The new wires add capacitance to some
neighbours in the extraction, which accounts for the difference; no path of
the change is near it. The responses meet their 700 ps budget with +199.8
ps (``s_axil_bresp[1]``) and +123.5 ps (``s_axil_rresp[1]``) at SS, and
the read data registers take their new inputs with +196.4 and +136.7 ps
(own class report on the changed layout). The power on the sustained
workload at TT is 70.30 mW and the drop 0.74% on VSS, as in release 1.4,
and the clock tree's insertion and spread lie within 0.05 ps of release
1.4's at every corner.


Release 1.6
-----------

Release 1.6 mends five faults at the ports of release 1.5 and is laid out
again from synthesis to GDS inside the outline and pins of release 1.3, at
588 ps. None of the faults corrupted, lost or doubled rebuilt data or a
status beat. CAPABILITY still reads revision 2, and the register map and
the responses are those of release 1.5.

.. list-table::
   :header-rows: 1

   * - Fault in release 1.5
     - Rule
     - Mend
   * - A ready or valid output is still high at the first edge at which a
       reset acts, so a beat or an address is taken there and lost
     - no port accepts a transfer while the logic behind it is in reset
     - a port reset register in each domain, beside the reset pipeline,
       clears ``s_axis_tready``, ``m_axis_tvalid`` and the AXI4-Lite
       readies and valids one edge ahead of the logic behind them, and
       drops a STRIPES request from that edge
   * - DISCARD is set when the stray beat reaches the head register in HUNT,
       up to 8 cycles late, and without bound while a ``tlast`` beat waits
       for a free half
     - an IRQ_STATUS bit is set within two control clock cycles of its
       event
     - the event is taken where the beat is accepted outside a stripe
       without ``s_axis_tuser``
   * - The input stalls for five cycles after every header while CHECK
       waits for the map walk and the flags
     - one beat a cycle until both halves are full; PN cycles a slice from
       N = 64
     - a whole header goes on to DATA at once; the first surviving sector
       comes from map beat 1 (bits 0 to 10), and the data are placed while
       the check is pending; no sector end or last beat is taken before the
       check completes, and a discarded stripe then pushes its status token
       and drops the rest
   * - B's first pass starts up to 16 cycles later than
       max(0, e_A + 16 - N_B)
     - `Stripe boundaries`_
     - the inverse load's go is counted from A's final read, and B's first
       pass is held five cycles after it rather than until
       ``inv_load_done``
   * - At four lanes later slices of stripes with N = 2 to 4 take up to 24
       cycles against P max(N, 2e)
     - the Cycles per slice table
     - the drain releases an output buffer at its last result once the
       rest of its readout has credits, with an eight-entry spill queue

Each mend has a testbench run that fails on release 1.5's RTL and passes on
release 1.6's: ``test=port_resets``, ``test=discard_timing``,
``test=header_stall``, ``test=turnaround`` and ``test=small_slices``, at two
lanes and at four. The order of each syndrome against its own inverse no
longer rests on ``rec_idle``, so a check bound into the block by the
testbench (``tb/lrc_inverse_order.sv``) fails when a syndrome arrives before
its stripe's inverse is loaded or after the next load has started, and the
drain asserts that no released buffer is written before its readout ends.

``make`` builds release 1.6 from ``rtl/``. The release 1.5 metal-only change
and its rules run at commit d6d592f, and its patches, scripts and sign-off
configuration stay in the tree outside the build.
