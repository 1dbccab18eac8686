Ilminster-LRC integration notes
===============================

Ilminster-LRC is one rebuild engine of the storage array controller, and the
controller carries four of them. Each is a hard ASAP7 block, ``ilminster_lrc``,
with a 64-bit AXI4-Stream input on its west edge, a 64-bit AXI4-Stream output
on its east edge, and AXI4-Lite, resets and scan at the western end of its
south edge. Both clocks enter at the south-west corner. The block is
213 x 164 um in the plan, and its outline is fixed at RTL freeze.

These notes tell you what the block needs from the chip around it. The
Ilminster-LRC interface gives the ports, the stream formats and the
registers. The Ilminster-LRC specification gives the floorplan, the clock tree
and the power grid. Figures marked as plan figures are the specification's
until the run records in ``runs/`` replace them.

Placement
---------

Place each instance so that its south-west corner meets the end of the
controller's clock spine. The DMA engine sits against the west edge, and the
write-path crossbar lies east of the block beyond a routing channel.

The block routes its signals on M1 to M7 and uses M8 and M9 for its power
mesh. No chip signal can cross the block, so route around it. The signal pins
are on M4 on the west and east edges and on M5 on the south edge. The north
edge has no pins.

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
uncertainty.

Inside the block, the insertion delay from either clock pin to any register or
SRAM clock pin is at most 380 ps, and the skew is at most 60 ps across both
clocks. The plan is about 340 ps. The Liberty views carry the measured
latency, which you need to balance your registers against the block's.

In scan shift both clocks run at 10 ns (100 MHz).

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

Each reset is timed as a data input of its own clock (see `Port budgets`_), so
drive it from a register on that clock. You may assert and release the two
resets in any order and at any time. The Ilminster-LRC interface, section
Resets, gives what each reset does alone.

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
block is clocked within 30 ps of the mean arrival.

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

The block has 16 scan chains, and each chain holds flops of one clock only.
In the plan 15 chains are on ``core_clk`` and one is on ``ctrl_clk``. Chain
n shifts from ``scan_in[n]`` to ``scan_out[n]``, and the chain lengths are
given in the run records once the chains are stitched. ``scan_en`` also
drives the SE pins of the clock gates, so all gated clocks run in shift.

Hold ``scan_en`` at 0 in functional mode. All ``scan_out`` bits then read 0.
``scan_in`` is not timed for setup in functional mode, but its hold check
stays, so drive it from a register or hold it constant.

Power
-----

The block's supply pins are the VDD and VSS stripes of its M8 and M9 mesh,
which covers the whole block. Connect your grid on M9, where the sign-off drop
check also feeds the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power, typical corner (plan estimate)
     - about 130 mW per instance
   * - of which SRAMs
     - 26.4 mW (twelve at 2.0 mW, two at 1.2 mW)
   * - power density
     - about 3.7 W/mm²
   * - static drop limit, each rail
     - 2% of the supply from the M9 pins (14 mV at 0.7 V)
   * - static drop, plan estimate
     - about 0.65%
   * - power on the sustained workload, typical corner (sign-off)
     - 118.7 mW, with the SRAMs at their Liberty power
   * - static drop on that workload (sign-off)
     - 1.03% on VDD, 1.42% on VSS

Drops add up through the levels of the hierarchy, so the block's 2% is its
own share. Your grid's drop up to the block's M9 pins comes on top, and your
chip-level limit must leave the 2% free for each of the four instances. The
densest load is the slice array, east of centre, at about 7.7 uA/um²
(estimate).

Hand-off views
--------------

``make views`` builds all views from the routed layout into ``build/views/``.
``make signoff`` first rebuilds the block from a clean checkout and runs
sign-off. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Notes
   * - layout
     - ``ilminster_lrc.gds``
     - merged with the standard cells. The kit has no layout for the SRAM
       macros, so they are empty cells of their LEF size
   * - abstract
     - ``ilminster_lrc.lef``
     - signal pins on M4 and M5, supply pins on M8 and M9, obstruction on
       M1 to M7 over the whole block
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
     - routed, with scan stitched
   * - parasitics
     - ``ilminster_lrc.spef``
     - ASAP7 has one extraction corner
   * - constraints
     - ``ilminster_lrc_func.sdc``, ``ilminster_lrc_shift.sdc``
     - the block's constraints by mode

The block is one level, placed and routed flat, so no timing across a
hierarchy inside it is needed. Your top-level timing reads the Liberty views,
or the netlist with its parasitics.

Each Liberty view is written in a session with that corner alone, from
constraints without the port driving cells. Its arcs therefore contain no
driver delay, and you add your drivers in your constraints. The Liberty
views time the SRAMs from their typical views with a 10% derate, so each
figure that passes through an SRAM is an estimate. The reference model in
``model/`` comes with the views.

Neighbours
----------

DMA engine (west)
~~~~~~~~~~~~~~~~~

The DMA engine is the AXI4-Stream master of ``s_axis``. Drive its outputs
from registers on ``core_clk`` within the 300 ps budget, and take
``s_axis_tready`` into a register. Send each stripe as the interface gives it
(Ilminster-LRC interface, section Stream in), with ``s_axis_tuser`` on the
first header beat and ``s_axis_tlast`` on the last beat. Expect back
pressure. The block takes one beat a cycle until a stripe-buffer half is full,
and then paces the data at 8N cycles per slice. Send stripes back to back to
reach that rate.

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
first. ``irq`` is a level, active high.
