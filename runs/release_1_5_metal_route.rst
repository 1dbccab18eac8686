Release 1.5: routing the metal-only change
==========================================

Run
---

The figures below come from the stage's first version, a make fragment that
the ``Makefile`` has since taken over as the stages of ``make change``, and
from the change's first netlist edits. The release's own figures are in the
release record (``runs/release_1_5.rst``).

The metal-only stage (``flow/metal.mk``, commit 3ac3b03) was run on the
release 1.4 final DEF (6a99ad512edd79f27aab43efa13d3d63) with two sets of
netlist edits: the small set in ``tests/cases/metal_edits.txt`` and the
change's own set of 21 new nets written by the patch step. Each run took
about 3 minutes on 8 threads, most of it in the stock flow's final report
and GDS merge:

.. code-block:: text

   make -f Makefile -f flow/metal.mk metal METAL=build/metal \
       METAL_START=<release 1.4 build>/final/ilminster_lrc \
       METAL_EDITS=<change build>/change/patch/edits.txt

The scratch session reads the DEF, applies the edits and sorts the changed
nets. A net that only gains pins is tapped, a net that loses a pin is
rerouted whole, and every other net is held as special wires, all 79,000 of
them, in about 9 s. A net that loses a pin and has wire above M5 stops the stage
(``tests/cases/metal_edits_held.txt`` takes the D pin of
``u_regs.irq_event_q[0]`` off a net on M7, and the stage stops there).

Tapped nets
-----------

The first runs left tapped nets as ordinary nets with their wires, so that
the router would add only the missing connection. With the small set, both
tapped nets kept all of their wires. With the change's set it moved 413 of
the old shapes of the 18 tapped nets, and rerouted outright those with wire
on M6 or M7, because they lie above the top layer of the change:

.. code-block:: text

   Metal route: tapped net3546 keeps 0 of 37 shapes and has 232 now
   Metal route: tapped net3548 keeps 15 of 111 shapes and has 330 now
   Error: metal_route.tcl, 225 the router moved 413 shapes of tapped nets

A tapped net is now held whole like any other net, and its new pins go onto
a branch net that ends on a pin laid over the piece of the tapped net's
wire nearest to them, from M2 to M5 and at least 0.25 um long. Shorter
pieces (via landings) left the router no access point (DRT-0073). Cutting
the piece out of the held wire made new line ends there, and these broke
end-of-line spacing to a clock net, so the piece stays in the held wire. The
router counts the overlap of a branch pin with its own tapped net as a
short (84 such violations with the change's set, 6 with the small one).
These are set aside in the scratch session, and every other violation
stops it. The merged layout is then checked whole against the routing
rules before it is finished, with no violation in either run. The splice
writes each tapped net as its old entry with the branch's pins and wires
appended, so the old routing lines stay byte-identical.

Results
-------

.. list-table:: Change's edits, finished layout against release 1.4
   :header-rows: 1

   * - Item
     - Result
   * - New nets routed
     - 21 (9.1 um to ``rdata_q[28]``, 15.7 um to ``rdata_q[29]``, four of 26 to 27 um between clusters 0_0 and 1_0)
   * - Nets rerouted
     - 14: both response port nets, ``u_regs._0924_``, ``u_regs._1043_`` and 10 spare tie nets
   * - Tapped nets
     - 18, every old routing line kept, branches of 10 to 38 um
   * - Spares used
     - 23 (cluster 0_0: 6, 1_0: 10, 2_0: 7)
   * - Router violations, merged layout
     - 0
   * - DEF sections other than NETS
     - unchanged
   * - Other nets
     - 81,166 entries byte-identical
   * - Shapes on M6 to M9 and V5 to V8 (DEF and GDS)
     - unchanged
   * - GDS layers that differ
     - M2 to M5 and V1 to V4 only
   * - Final report setup at SS, release 1.4 / change
     - +31.4 / -121.4 ps (``s_axil_bresp[1]``)

The flow's final report at SS places the change's worst path from
``u_regs.aw_addr_q[0]`` to ``s_axil_bresp[1]``. It goes through the existing
decode (``u_regs._1200_``, an INVx1 with eight loads, 77 ps) and eight
spare gates, two of them in cluster 0_0 and reached over wires of about
26 um, and arrives 121 ps late. The same timing, with the final constraints
and parasitics loaded at one corner, gives ``s_axil_rresp[1]`` +96.0 ps,
``rdata_q[28]`` +92.1 ps and ``rdata_q[29]`` +69.5 ps at SS, and all four
met at FF (without the driving cells, whose library is the slow one).

Not checked
-----------

The sign-off command was not run on the changed layout, and neither were
the own checks. The response path misses setup at SS and needs the patch
mapped with fewer levels or repeaters before the release. A pin taken off a
net that has wire above M5 stops the stage; trimming the stub to that pin
is not written.
