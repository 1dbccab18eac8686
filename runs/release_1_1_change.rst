Release 1.1 change stage
========================

Release 1.1 changes the register map (CAPABILITY revision 1, STRIPES fields
that saturate and clear on a read) and is built as a functional change on the
routed layout of release 1.0. ``make start`` rebuilds that layout in
``build/start/`` and checks it against the release 1.0 checksums
(``runs/release_1_0_start.rst``). ``make change`` then synthesizes the RTL of
the checkout in ``build/synth/`` and runs two scripts on the start's routed
database (after its engineering change stage) in ``build/change/``.
The figures below come from the build of commit e147ed3, whose change stage
inputs are those of the release commit.

The patch
---------

``flow/change_patch.py`` reads the start's synthesized netlist, the new one
and the start's layout netlist. It gives every net of each netlist a value
from the same 12,288 patterns on the register outputs, ports and macro
outputs (uniform, biased to ones and biased to zeros, so that the corners of
counters and decoders are reached), and compares the 36,822 endpoints of the
new netlist with their twins in the start::

    change patch: 36822 endpoints: 66 changed, 4 new, 0 gone

The 66 changed endpoints are the D pins of the 32 STRIPES counter bits in the
drain and of the register block's 32 read data bits, read-valid and
address-ready flops. The four new ones are the D and clock pins of the two new
registers, ``u_regs.stripes_read_q`` and ``u_drain.stripes_read_seen``. The
patch holds the new netlist's cones of those endpoints, 382 cells. A cone
stops at a net of the start's layout that carries the same values and lies no
deeper in gates, so that unchanged logic (the read multiplexer of the other
registers, for instance) is taken from the layout as it is. The layout's own
netlist is simulated for this, because repair in release 1.0 remapped and
rewired gates that kept their names. A first version matched nets of the
start's synthesized netlist and took them by name in the layout. The
equivalence proof failed on 49 compare points of the counters
(the checker's counterexample gave the leaves), and the same mismatch showed
in the script's own simulation of the changed netlist, which found a taken
net whose driver repair had rewired and led to the fix.

A match rests on the patterns alone. The equivalence proof of the changed
netlist against the new synthesis and sign-off's ``equiv`` and ``rtl`` checks
back it.

The layout change
-----------------

``flow/change.tcl`` starts the incremental global router before any edit and
then:

1. makes the 382 cells, named after their unit (``u_drain.change_*``,
   ``u_regs.change_*``), and connects them. A reference to a port loads the
   port's input buffer.
2. reconnects the 66 endpoints to the new logic, and sweeps the old logic that
   then drives nothing: 353 cells, of which 88 in the drain, 211 in the
   register block, 52 repair buffers and 2 hold buffers.
3. makes the two new registers as scan flops (SDFHx1) beside a register of
   their unit and clock that takes new logic. Each takes that register's clock
   leaf and scan enable and goes into its chain just ahead of it:

   .. list-table::
      :header-rows: 1

      * - Register
        - Clock leaf
        - Chain, ahead of
      * - ``u_drain.stripes_read_seen``
        - ``clknet_leaf_421_core_clk_array``
        - 7, ``u_drain.stripes_count[6]``
      * - ``u_regs.stripes_read_q``
        - ``clknet_leaf_3_ctrl_clk``
        - 15, ``u_regs.rdata_q[8]``

4. places each new cell at the mean of the cells that it connects to, and the
   spare cells in 40 clusters (specification, Spare cells). Every start cell
   is locked while the new cells alone are legalized, so no start cell moves.
5. routes the 999 nets whose pins changed and extracts the result.
6. takes the gates on paths into the new logic that have less than 40 ps of
   setup slack to the SLVT cell of the same footprint, which moves no cell and
   changes no wire. The 40 ps is the start's own worst slack on this
   extraction (39 ps), so the change leaves the worst path where it was.
   55 gates were swapped, 42 new ones and 13 of the start's release 1.0
   incrementer that the new counter logic reuses (counted as resized).
7. delays new endpoints with less than 10 ps of hold slack by a buffer, in
   rounds with routing each time. None was needed in the final version. A
   version that loaded the port ``s_axil_rready`` directly instead of its
   input buffer missed hold on ``u_regs.rvalid_q`` by 1.2 ps and took one
   buffer.

In the development runs on the release 1.0 layout, the new counter logic in
LVT missed setup at SS by 62 ps on the layout's extraction, since synthesis
gives the saturating increment as a chain of about fourteen gates. Swapping
only new gates left 12 ps missing on paths that run through the start's
incrementer into the new logic, so the start's gates on such paths were
allowed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Start cells moved
     - 0
   * - Start cells removed
     - 353
   * - Start cells resized (LVT to SLVT)
     - 13
   * - Cells added: patch / new registers / spare gates and ties
     - 382 / 2 / 1,000
   * - Nets routed again by the change stage
     - 999
   * - Setup at SS / hold, layout extraction
     - +36.9 ps / +2.6 ps (start: +39.0 / +2.6)
   * - Router markers
     - 0

The stage takes 2 minutes at 8 threads. Sign-off's own figures for the
change (``frozen``) are in ``runs/release_1_1.rst``.

Checks on the changed layout
----------------------------

The own checks of ``make checks`` passed on the final layout of that build:
clock tree at SS / FF / TT, insertion 282.3 / 186.2 / 220.1 ps and spread
41.2 / 29.2 / 33.6 ps (release 1.0: 281.9 / 185.7 / 219.6 and
41.3 / 28.9 / 33.3), so at least 18.8 ps of the 60 ps cap is left; the scan
shift check through all 16 chains, 17,689 flops (chain 7 now 1,161 and
chain 15 297); accumulator loops, SLVT share, utilization and both reset
checks. ``make check`` passed on the final DEF with the fixed outline and
pin table, and ``make equivalence`` proved the change stage's netlist equal
to the RTL (through the new synthesis).

Not done: the change stage has no setup repair beyond the threshold swap, and
no upsizing. A later change whose new logic misses setup with every gate in
SLVT would need one.
