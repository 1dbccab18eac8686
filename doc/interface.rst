Ilminster-LRC interface
=======================

Ilminster-LRC rebuilds the erased sectors of a storage stripe. You send it a
stripe header and the surviving sectors over a 64-bit AXI4-Stream, and it sends
back the rebuilt sectors and one status beat per stripe over a second 64-bit
AXI4-Stream. Firmware sets the parity check bases over AXI4-Lite. This page
gives everything that is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.45 GHz
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, active low, synchronous
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - Control reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - Stream in data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Stream in valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - Stream in ready
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a stripe
   * - ``s_axis_tuser``
     - in
     - 1
     - ``core_clk``
     - First beat of a stripe header
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - Stream out data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Stream out valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Stream out ready
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of a stripe (the status beat)
   * - ``m_axis_tuser``
     - out
     - 1
     - ``core_clk``
     - Status beat
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``ctrl_clk``
     - Write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``ctrl_clk``
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - Write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``ctrl_clk``
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - Write response: OKAY (0), or SLVERR (2) for an unmapped word
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``ctrl_clk``
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``ctrl_clk``
     - Read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``ctrl_clk``
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - Read response: OKAY (0), or SLVERR (2) for an unmapped word
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``ctrl_clk``
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, 0 while ``scan_en`` is 0

Every output is driven from a register, apart from ``scan_out`` (the register
through an AND gate with ``scan_en``), ``irq``, and bit 1 of ``s_axil_bresp``
and ``s_axil_rresp`` (the held word address decoded and qualified by the
valid register). No output depends combinationally on an input.

Arithmetic
----------

Symbols are elements of GF(2^16) with the polynomial
x^16 + x^12 + x^3 + x + 1 (0x1100B). A 16-bit value holds the coefficient of
x^i in bit i. Addition is XOR. For any base b, b^0 is 1, also for b = 0.

A stripe has D drives (1 to 24) and R rows (1 to 8), so N = R x D sectors.
Sector j = r x D + d sits in row r on drive d. Each sector is S slices of 64
bytes, and each slice of a sector is eight 64-bit words (w = 0 to 7). Each
word holds four independent 16-bit symbols, symbol l in bits 16l+15 to 16l.

The checks are weighted sums that are zero over a valid stripe.

- Global check g (0 to 9) has base GLOBAL_BASEg and weights sector j by
  GLOBAL_BASEg^j over the whole stripe.
- Local check l (0 to 2) of row r has base LOCAL_BASEl and weights the sector on
  drive d by LOCAL_BASEl^d over row r alone. Every row has its own local checks,
  with the same bases.

Check selection and decoding
----------------------------

The erased sectors, e of them, are numbered i = 0 to e-1 in ascending sector
index j_i. The block selects exactly e checks, numbered k = 0 to e-1:

1. Rows are taken in ascending order. A row with t erasures takes its local
   checks 0 to min(t, L)-1, in that order.
2. The remaining erasures take global checks 0, 1, 2 and so on.

The residual matrix has R[k][i] equal to the weight of check k on sector j_i
(zero for a local check of another row). For each word position and symbol, the
syndrome S_k is the weighted sum of the surviving sectors under check k, and
the rebuilt symbols are x = R^-1 S. When the stripe is a valid codeword under
the selected checks, x equals the erased data.

Stream in
---------

A stripe is a header of four beats followed by its data. The first header beat
has ``s_axis_tuser`` set, and the stripe's last beat has ``s_axis_tlast`` set.

.. list-table:: Header
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 4:0
     - D, drives (1 to 24)
   * - 0
     - 11:8
     - R, rows (1 to 8)
   * - 0
     - 31:16
     - S, slices per sector (1 to 65,535)
   * - 0
     - 63:32
     - Tag, returned in the status beat
   * - 1
     - 63:0
     - Erasure map, sectors 63 to 0 (bit j set means sector j is erased)
   * - 2
     - 63:0
     - Erasure map, sectors 127 to 64
   * - 3
     - 63:0
     - Erasure map, sectors 191 to 128

Other header bits are ignored. The data follows slice by slice. Within a
slice, the surviving sectors come in ascending sector index, each as its eight
words in order w = 0 to 7. A good stripe therefore has 4 + 8 x (N - e) x S
beats, and ``s_axis_tlast`` is set on the last of them.

The block checks the header when its last beat arrives. A stripe fails the
header check, and is flagged, when

- e is more than 10 (flag ERASURES),
- an erasure bit is set at j >= N, with N = R x D from the header, also when
  D or R is out of range (flag MAP),
- D, R or S is out of range, or e equals N (flag GEOMETRY).

The data beats of a stripe flagged ERASURES, MAP or GEOMETRY, and of a stripe
with no erasures, are read and discarded up to ``s_axis_tlast``, and only its
header's length is checked. CHECKS and SINGULAR are found after the header, so
the length of such a stripe is checked and LENGTH can be set with either.

Framing
~~~~~~~

After a core reset, and after every ``s_axis_tlast``, the block waits for a
header. While it waits, it accepts and discards every beat that does not have
``s_axis_tuser`` set, and sets IRQ_STATUS.DISCARD. A beat with
``s_axis_tuser`` set starts a header only while CONTROL.CONFIG_VALID is 1.
Until then that beat waits inside the block and ``s_axis_tready`` is low.

At most three stripes are in flight, counted from the acceptance of a stripe's
first header beat to the transfer of its status beat on ``m_axis``. While
three are in flight, ``s_axis_tready`` is low between stripes, so the next beat
(a header, or a beat that would be discarded) waits at the port. It is accepted
three cycles or more after the status beat of the oldest stripe is
transferred. A slow or held ``m_axis`` stops the input inside a stripe once
both stripe-buffer halves are full, and at a stripe boundary while three
stripes are in flight.

``s_axis_tuser`` is ignored on every other beat. If ``s_axis_tlast`` comes
before the expected last beat, the stripe ends there with flag LENGTH. A
header cut short this way gives flag LENGTH alone, with e reported as zero. If
the expected last beat comes without ``s_axis_tlast``, the stripe gets flag
LENGTH, produces all S slices, and later beats are discarded up to and
including the next ``s_axis_tlast``.
A stripe that ends early still produces the data of the slices that arrived
whole, and the partial slice is dropped.

Stripe context
~~~~~~~~~~~~~~

When the first header beat is accepted, the block copies LOCAL_BASE0 to 2,
GLOBAL_BASE0 to 9, CHECKS.LOCALS and CHECKS.GLOBALS into the stripe's context.
A first header beat that arrives while CONFIG_VALID is 0 is held inside the
block, and such a header copies the values in force when CONFIG_VALID is set.
The stripe uses those values to its end, whatever is written to the registers
later and whether or not the control domain is reset. To change the bases
safely, clear CONTROL.CONFIG_VALID, write the registers and set it again.

Stream out
----------

Every stripe whose first header beat was accepted produces its output in order
of arrival. For each slice in turn, the rebuilt sectors come in ascending
sector index, each as eight words in order w = 0 to 7, with ``m_axis_tuser``
and ``m_axis_tlast`` low. A status beat follows with both set.

A flagged stripe, apart from flag LENGTH, and a stripe with no erasures produce
the status beat alone. The status beat of a stripe whose data is discarded
leaves once its header is checked. It can leave before the stripe's last beat
arrives. A stripe with flag LENGTH may have produced data beats
before its status beat, and you should discard them.

.. list-table:: Status beat
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ERASURES: more than ten erased sectors
   * - 1
     - MAP: erasure bit at a sector index of N or more
   * - 2
     - GEOMETRY: D, R or S out of range, or e equal to N
   * - 3
     - CHECKS: more global checks needed than CHECKS.GLOBALS
   * - 4
     - SINGULAR: residual matrix not invertible
   * - 5
     - LENGTH: ``s_axis_tlast`` early or missing
   * - 7:6
     - Zero
   * - 15:8
     - e, the number of erasure bits set in the map (up to 192)
   * - 31:16
     - S from the header
   * - 63:32
     - Tag from the header

Bits 7:0 form the status code. A code of zero means the stripe was rebuilt. When
flag ERASURES, MAP or GEOMETRY is set, flags CHECKS and SINGULAR are not
evaluated and read zero. When CHECKS is set, SINGULAR is not evaluated and
reads zero.

Throughput
----------

The block is built at two symbol lanes, and can be built at four (CAPABILITY
reports the value). At four lanes each word pass reads a whole stripe word,
one a cycle, and a slice takes eight passes. At two lanes each word is read
twice, and a slice takes sixteen passes. A pass over an N-sector stripe takes
max(N, 2e) core cycles with neither stream stalled.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cycles per slice
     - At N = 192
   * - 4
     - 8 x max(N, 2e)
     - 1,536
   * - 2
     - 16 x max(N, 2e)
     - 3,072

Between two stripes A and B, the reconstruction array needs about e_A + 16
cycles to finish stripe A and load the inverse of stripe B, so the first word
pass of B waits when N_B is smaller than that. From N = 64 upwards
back-to-back stripes run without a gap. At two lanes the stream in takes a
slice at up to a word a cycle but then waits while both halves of the stripe
buffer are full, so its average rate is about half that of four lanes.

Registers
---------

Registers are 32 bits wide and are accessed on ``ctrl_clk``. Writes honour
``s_axil_wstrb``. Address bits 1:0 are not read, so the word address (bits 7:2)
selects the register. Bits outside the listed fields read zero and ignore
writes. Every register apart from CAPABILITY resets to zero, under the reset
of its own clock.

The mapped words are 0x00 to 0x28 and 0x40 to 0x64, as the table lists them.
An access to any other word (0x2C to 0x3C and 0x68 to 0xFC) is unmapped: a
read of it returns zero data and a write to it is ignored. In revision 2 an
unmapped access is answered SLVERR (``2'b10``) and a mapped one OKAY
(``2'b00``). Revisions 0 and 1 answer OKAY to every access.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CAPABILITY
     - RO
     - [3:0] lanes (2, or 4 in a four-lane build), [11:8] most erasures (10), [20:16] most drives (24),
       [27:24] most rows (8), [31:28] revision (2). Reads 0x2818_0A02, or 0x2818_0A04 in a four-lane
       build.
   * - 0x04
     - CONTROL
     - RW
     - [0] CONFIG_VALID
   * - 0x08
     - CHECKS
     - RW
     - [1:0] LOCALS (L), [11:8] GLOBALS (G). Values of G above 10 read back as written and act as 10.
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - [0] DONE, [1] FLAGGED, [2] DISCARD
   * - 0x10
     - IRQ_STATUS
     - RW1C
     - [0] DONE: a status beat was sent. [1] FLAGGED: a status beat with a
       nonzero code was sent. [2] DISCARD: a beat was discarded while waiting
       for a header.
   * - 0x14
     - STRIPES
     - RC
     - [15:0] status beats sent, [31:16] of them with a nonzero code, both
       counted since the previous read of STRIPES. Both stop at 0xFFFF.
   * - 0x18
     - LAST_STATUS
     - RO
     - Bits 31:0 of the last status beat sent
   * - 0x1C
     - LAST_TAG
     - RO
     - Tag of the last status beat sent
   * - 0x20, 0x24, 0x28
     - LOCAL_BASE0 to 2
     - RW
     - [15:0] base
   * - 0x40 to 0x64
     - GLOBAL_BASE0 to 9
     - RW
     - [15:0] base, at 0x40 + 4g

A read of an RC register returns its value and clears it. ``irq`` is high
while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Read the revision in CAPABILITY to learn how the block behaves. The other
fields of CAPABILITY and every other register are the same in all revisions.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Releases
     - What it tells firmware
   * - 0
     - 1.0
     - STRIPES keeps counting and wraps, and a read does not clear it. Every
       access is answered OKAY.
   * - 1
     - 1.1 to 1.4
     - STRIPES clears on read and each field stops at 0xFFFF. Every access
       is answered OKAY.
   * - 2
     - 1.5
     - As revision 1, and an access to an unmapped word is answered SLVERR.

Releases 1.2 to 1.4 behave as release 1.1 at the ports and registers, cycle
for cycle, and release 1.5 differs from them only in the responses and in
CAPABILITY.

STRIPES, LAST_STATUS and LAST_TAG are kept on ``core_clk``, are updated for
every status beat in order however close together they come, and are cleared
by ``core_rst_n``. A read of STRIPES also clears it (see `Reading STRIPES`_).
Every other register is on ``ctrl_clk`` and is cleared by ``ctrl_rst_n``. An IRQ_STATUS bit is set within two control clock cycles of its event, the
transfer of the status beat on ``m_axis`` or of the discarded beat on
``s_axis``. An event seen at the edge that completes a write of 1 to its
IRQ_STATUS bit, or at the edge that applies it, leaves the bit set.

Accesses
~~~~~~~~

The block accepts one write (address and data, in either order or together)
and one read at a time, and gives each its response before it takes another of
the same kind. A write takes effect at the control edge after the one at which
its address and data are complete. When a read and a write of the same
register are accepted in the same cycle, the write is applied first and the
read returns the new value.

Count the control clock edges of a read from edge A, at which
``s_axil_arvalid`` and ``s_axil_arready`` are both high. ``s_axil_rvalid``
rises at the edge given below and stays high until ``s_axil_rready`` is high
at an edge. ``s_axil_arready`` rises at that edge, so the next read address
is taken one edge later at the earliest.

.. list-table:: Read latency
   :header-rows: 1

   * - Register
     - ``s_axil_rvalid`` rises at
   * - STRIPES
     - A + 2
   * - every other address
     - A + 1

A write whose address and data are complete at edge A is applied first, and
``s_axil_rvalid`` then rises one edge later than the table gives.

``s_axil_bresp`` and ``s_axil_rresp`` are decoded from the word address of
the access that they answer, which the block holds until the response is
taken. Each response keeps its value while its valid is high and the
manager holds ready low, and reads ``2'b00`` while its valid is low. A
control reset during a response drops the valid and the response with it.
A read of STRIPES is mapped and answers OKAY, as does a write to it, which
is ignored.

``s_axil_rdata`` changes only at an edge at which ``s_axil_rvalid`` rises, and
keeps the data of the last read until then, also while a read waits behind a
write. A read of STRIPES is the one exception: ``s_axil_rdata`` reads zero
from the edge before ``s_axil_rvalid`` rises, and the counts arrive with
``s_axil_rvalid``.

Reading STRIPES
~~~~~~~~~~~~~~~

A read of STRIPES returns both fields and clears them, so each read gives the
status beats sent since the previous read, or since the core reset for the
first read. Writes to STRIPES are ignored and get an OKAY response. Each field
stops at 0xFFFF, so 0xFFFF means 65,535 beats or more. If you need exact
counts, read STRIPES at least once every 65,535 status beats.

Both fields are sampled for the read and cleared at one ``core_clk`` edge, the
sample edge S. It is the control edge A + 2 at which ``s_axil_rvalid`` rises,
four core edges after A. The register block decodes the address in the
control cycle after A and holds a request to the core domain for the control
cycle after that, whose two core cycles end at S - 1 and S. The counters are
cleared in the second of them, and the register block takes them into the
read data at S.

A status beat is counted at the core edge after the one at which it is
transferred on ``m_axis``, as in release 1.0. A core reset clears both
fields at every edge at which it acts (see `Resets`_), and a beat that would
be counted at such an edge is not counted. The table gives the
outcome wherever a read of STRIPES meets a status beat or a reset. In it,
S - 2 and S - 1 count core edges from S, and A + 3 and A + 4 count control
edges from A, as in the latency table.

.. list-table:: Outcomes of a STRIPES read
   :header-rows: 1

   * - Event
     - When
     - Outcome
   * - status beat
     - counted at S - 1 or earlier (transferred at S - 2 or earlier)
     - returned by this read
   * - status beat
     - counted at S (transferred at S - 1)
     - counted after the clear, so the next read returns the beat
   * - status beat
     - counted after S
     - returned by the next read
   * - status beat
     - counted while its field reads 0xFFFF
     - the field stays at 0xFFFF. A beat counted at S sets it to 1, as above.
   * - core reset
     - last acts before S
     - the read returns the beats counted after the reset, and clears them
   * - core reset
     - acts at S
     - the read returns the fields as they stood before S, which are zero if
       the reset also acted at S - 1, and the reset clears them at S
   * - core reset
     - first acts after S
     - the read returns its sample, and the reset clears the beats counted
       since S
   * - control reset
     - acts at a control edge from A to A + 3
     - the read ends without data and the request to the core domain is
       dropped, so nothing is cleared and the next read returns the beats
   * - control reset
     - first acts at a control edge from A + 4 on, with ``s_axil_rvalid``
       high and ``s_axil_rready`` low at the edge before it
     - the read data are dropped, and the beats of the sample, which were
       cleared at S, are lost
   * - write to STRIPES
     - any time
     - ignored, and both fields keep their counts
   * - write to any register
     - address and data complete at A
     - applied first, so the read and S come one control cycle (two core
       edges) later
   * - next read of STRIPES
     - address taken at A + 4 or later, because ``s_axil_arready`` stays low
       until the read data are taken
     - has a sample edge of its own, at least four control cycles after S

When ``s_axil_rready`` is high at A + 3, the read data are taken at that edge
and no control reset can lose them. Every beat counted since the last core
reset is then returned by exactly one read, until a field saturates.

Resets
------

Each reset is registered at its pin and passes one more register stage to its
loads, so its effect starts two cycles of its own clock after the pin goes low
and ends two cycles after it goes high. If the pin is first sampled low at
edge P and stays low for L cycles, the reset acts at edges P + 2 to P + L + 1
of its clock, which means that its loads are cleared at those edges. The
ready and valid outputs of the ports clear one edge earlier, at P + 1, so
that they are low at every edge at which the reset acts and no transfer is
taken there. Hold each reset low for at least four cycles of its own clock. You may assert and
release the two resets in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
   * - ``core_rst_n``
     - Every stripe in flight is lost, with no status beat. ``s_axis_tready``
       and ``m_axis_tvalid`` are low during reset. Afterwards the block waits
       for a header. STRIPES, LAST_STATUS and LAST_TAG clear. The control
       registers keep their values.
   * - ``ctrl_rst_n``
     - Every register on ``ctrl_clk`` returns to zero, so CONFIG_VALID is 0 and no new header
       is accepted. The AXI4-Lite ready and valid outputs are low during reset,
       and a transfer in progress is dropped. Stripes already accepted finish
       with the context that they copied. Their status beats still update
       STRIPES, LAST_STATUS and LAST_TAG, but IRQ_STATUS misses the events
       that come while the control domain is in reset. A read of STRIPES
       that the reset ends before its sample edge clears nothing.

Scan
----

``scan_en`` selects shift for all 16 chains. Chains are stitched after
placement, and each chain holds flops of one clock only. While ``scan_en`` is
high every clock gate of the block is open, the SRAM clock gates of release
1.3 included, so every flop and every SRAM is clocked on every edge. In
functional mode ``scan_en`` must be 0, and ``scan_out`` then reads 0.
