Release 1.2 layout: the parts put together
==========================================

The grid, the SRAM clock groups, the scan order from the tree, the spare
cells at placement and hold repair after routing were each judged on layouts
of their own (``runs/grid_rails.rst``, ``runs/hold_classes.rst``,
``runs/hold_after_route.rst``). These runs put them together in one flow at
8 threads, from synthesis of the release 1.1 RTL to GDS, and decided four
more changes.

Runs
----

Run 1 (commit d521c57) met setup but not the hold cell target, 1,712 delay
cells against 1,600, and its SRAM clock pin stages had no parasitics in
sign-off::

    ECO: hold repair cells after the repair: buffers 0 delay 1712
    fail SS: 3 of 78826 loaded nets have no or partial parasitics (unrouted or open?):
        core_clk_sram0_pins, core_clk_sram1_pins, core_clk_sram2_pins

Each group's SRAM pin stage buffer carried the same name as the net that it
drives, so the parasitics written for that net were read back for the
instance. The buffers are now named ``<group>_pin_buffer``, and sign-off's
parasitics check passes 3 of 3.

The engineering change stage repaired hold to a 5 ps margin. The same routed
database repaired to 2 ps took 885 cells instead of 1,712, and sign-off timed
it at +6.5 ps of hold at FF, against +9.2 ps with the 5 ps margin. Sign-off's
extraction gives about 4.5 ps more hold than the margin on the worst end, so
the stage now repairs to 2 ps and keeps the +3 ps that the release asks for.

Run 2 (2 ps margin) failed the clock tree check at SS with a spread of
51.7 ps, 1.7 ps over its 50 ps bound. The latest pins were the channel
groups' write registers (298.5 ps) and the earliest the clock gates
(246.8 ps). The groups had been padded to the branches' mean arrival with
placement parasitics, and after routing the array's deep tree came out
about 16 ps earlier than that estimate while the groups' repeater runs came
out only 5 to 11 ps earlier. The groups are now aimed 10 ps ahead of the
branches' mean (``CLOCK_GROUP_EARLY``).

Run 3 passed the check at 48.6 ps, but only the output-buffer group had
moved: the sizing step that ends the group phase still aimed at the mean, and
undid the early aim of both channel groups. Run 4 aims the sizing at the same
point.

.. list-table:: Layouts at 8 threads, own checks and the change stage's report
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - Hold repair cells
     - 1,712
     - 885
     - 1,145
     - 807
   * - Clock spread at SS / FF / TT
     - 60.5 ps at SS (SRAM pin stages without parasitics)
     - 51.7 / 36.4 / 41.5 ps
     - 48.6 / 33.9 / 36.3 ps
     - 43.3 / 32.7 / 34.6 ps
   * - Clock insertion at SS
     - 298.6 ps
     - 298.5 ps
     - 291.4 ps
     - 287.1 ps
   * - Setup at SS, change stage
     - +48.5 ps
     - +48.5 ps
     - +43.3 ps
     - +50.1 ps
   * - Hold at FF, change stage
     - +6.1 ps
     - +6.8 ps
     - +7.6 ps
     - +2.4 ps
   * - Router markers
     - 0
     - 0
     - 0
     - 0

Run 4 is the release 1.2 layout (commit 1d9facf). Its own checks all pass:
clock tree in both modes, 40 accumulator loops (worst multiply-accumulate
+55.0 ps, Horner +87.5 ps), SLVT 6.28%, utilization 69.72%, scan shift
through 16 chains, reset, hold repair cells, floorplan and equivalence.

Not checked on runs 1 to 3: the drop, the scan shift and the equivalence
proof. The elimination ring class (208 cells on run 4) was not changed; its
cells sit on links between ring registers whose clock leaves have different
parents.
