Ilminster-LRC integration notes
===============================

Ilminster-LRC is one rebuild engine of the storage array controller, and the
controller carries four of them. Each is a hard ASAP7 block, ``ilminster_lrc``,
built at two symbol lanes. It takes stripes over a 64-bit AXI4-Stream input on
its west edge and returns rebuilt sectors over a 64-bit AXI4-Stream output on
its east edge. AXI4-Lite, resets and scan sit at the western end of its south
edge, and both clocks enter at the south-west corner. The die is
208.706 x 161.419 um (33,689 um²), and the outline is fixed at RTL freeze.

These notes give what the chip around the block needs, and what you cannot
read from the hand-off views. The Ilminster-LRC interface gives the ports, the
stream formats and the registers. The Ilminster-LRC specification gives the
floorplan, the clock tree and the power grid. Each measured figure below names
the run that gave it. Unless stated otherwise, that is the full sign-off of the
two-lane layout of commit e63b3c0, which passed.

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
     - 690 ps (1.45 GHz)
     - source
     - all units except the register block
   * - ``ctrl_clk``
     - 1,380 ps (725 MHz)
     - ``core_clk`` divided by two, rising edges aligned
     - the AXI4-Lite register block

Both clocks must come from one source and reach their pins phase-aligned. The
block has no synchronizer. Each path between the two clocks is timed as a
single-cycle path of 690 ps, and the block's sign-off assumes no offset
between the two pins. Any offset that your clock spine leaves between them
comes out of the margin of those paths, so carry it in your clock
uncertainty. In scan shift both clocks run at 10 ns (100 MHz).

Inside the block, the insertion delay from either clock pin to any register,
clock gate or SRAM clock pin is at most 380 ps, and the spread is at most
60 ps across both clocks. Balance your own registers that talk to the block
against its mean insertion at each corner:

.. list-table:: Block insertion, both clocks, clock tree check on the final layout
   :header-rows: 1

   * - Corner
     - Insertion
     - Spread
   * - SS
     - 281.9 ps
     - 41.3 ps
   * - TT
     - 219.6 ps
     - 33.3 ps
   * - FF
     - 185.7 ps
     - 28.9 ps

Shift mode gives the same figures. The clock tree is described in the
Ilminster-LRC specification, section Clock tree.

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
block is clocked within 5% of its clock's period of that mean. At SS the
``core_clk`` port registers lie within 8.4 ps of it and the ``ctrl_clk`` port
registers within 1.3 ps.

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
flops of one clock only. The 16 chains hold 17,687 flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``core_clk``
     - 1,159 or 1,160
   * - 15
     - ``ctrl_clk``
     - 296

A full load therefore takes 1,160 shift cycles, 11.6 us at 100 MHz. The scan
shift check of the final layout simulates a shift through every chain.
``scan_en`` also drives the SE pins of the clock gates, so all gated clocks
run in shift.

Hold ``scan_en`` at 0 in functional mode. All ``scan_out`` bits then read 0.
``scan_in`` is not timed for setup in functional mode, but its hold check
stays, so drive it from a register or hold it constant.

Power
-----

The block's supply pins are the VDD and VSS stripes of its M8 and M9 mesh,
which covers the whole block. Connect your grid on M9, where the sign-off drop
check also feeds the block.

.. list-table:: Power and static drop, sign-off on the sustained workload at TT
   :header-rows: 1

   * - Figure
     - Value
   * - power per instance
     - 112.5 mW
   * - power density over the die
     - 3.3 W/mm²
   * - static drop, VDD, from the M9 pins
     - 0.95% of the supply
   * - static drop, VSS, from the M9 pins
     - 1.79% of the supply

The SRAMs have typical-only views, so their share of the power, and the drop,
are estimates.

The requirement of at most 2% static drop per rail covers the whole path from
the chip's supply to the cells. Drops add up through the levels of the
hierarchy, so the limit is shared between the block and the levels above it.
The block uses 0.95% on VDD and 1.79% on VSS, which leaves your grid at most
1.05% on VDD and 0.21% on VSS up to each instance's M9 pins. Note that the
VSS share is small. If your
grid cannot meet it, the block's VSS drop must be brought down before
integration.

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
     - ``ilminster_lrc.gds``
     - the routed block merged with the standard cells and fill. The kit has
       no layout for the SRAM macros, so they are empty cells, and you must
       merge their layout at the chip level.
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
       hold and repair buffers in place. Taps, fill and decaps are left out.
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
device. The DRC deck runs in windows of the die. It found no judged marker in
the 72 of 357 windows that it ran, and 41,634 markers in 12 rules that stock
blocks also break, which it does not judge.

The reference model ``model/lrc_model.py`` comes with the views and stays in
the repository. It takes the stream-in beats, the resets and the register
accesses, and gives the stream-out beats, the register values and ``irq``
bit for bit. It keeps the order of beats but not their cycles, so its data
serve at any lane count. It models release 1.1, so its CAPABILITY reads
0x1818_0A02, as this block does, and its STRIPES clears on read and stops at
0xFFFF. ``LrcModel(lanes=4)`` gives the four-lane value of CAPABILITY.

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
stripe (3,072 at N = 192). At most three stripes are in flight, so a held
``m_axis`` stops the input at a stripe boundary. Send stripes back to back to
reach the full rate.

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
first. ``irq`` is a level, active high. CAPABILITY reads 0x1818_0A02 on this
build, which reports two lanes and revision 1. In revision 1 a read of
STRIPES clears it, so poll it from one place in your firmware and add up the
counts that each read returns (Ilminster-LRC interface, section Reading
STRIPES).
