Power grid, deck markers and scan-enable hold
=============================================

The first whole sign-off run read the routed layout of the clock tree and
routing record (commit b43681a). Timing, clocks, electrical rules, routing and
LVS passed. Three items failed on the layout::

    fail drop/VDD: 3.1761 % (at most 2), 22.2 mV at hold6817 (38.691, 75.87)
    fail drop/VSS: 4.4527 % (at most 2), 31.2 mV at clkbuf_leaf_139_core_clk (82.62, 171.18)
    fail rule/V0.M1.AUX.3: 10 of 'V0 must exactly be the same width as M1 ...'
    fail rule/V1.S.3: 93 of 'Min. corner-to-corner spacing between two V1 instances ...'

Static drop
-----------

The average drop was 1.2 mV, so the mesh above M5 was sound. The worst
points lay at the ends of the rows in the two channels between the SRAM
columns (x 31 to 39 um and 74 to 84 um). The grid had rails on M1 alone, and a
channel 10.7 um wide met only one M5 strap pair, so a rail ran up to 4 um from
its strap. The hold buffers and SRAM clock buffers in the channels draw the
most current there. M2 rails, joined to M1 along each row, more than halve
the rail resistance. Two M5 strap pairs between the regular ones in each
channel, placed by the grid script from the SRAM positions, halve the
distance.

Deck markers
------------

All ten V0.M1.AUX.3 markers sat in OR2x2 cells where the router had drawn M1
next to the cell's own M1. The V1.S.3 markers sat on the M1 to M5 via stacks
of the supply straps, beside signal vias. Signals now start on M2, as in the
kit's own flow, and the straps reach the rails through the M2 rails, so the
stacks start at V2.

Scan-enable hold
----------------

With the new grid, placement moved enough that shift mode missed hold from
``scan_en`` to the scan enables of nine registers, by up to 6.9 ps at SS::

    fail hold/shift/SS: -0.006892 ns (at least 0), scan_en to u_sequencer.stripe_tag[23]$_DFFE_PP_/SE

The flow repaired against the functional constraints, which hold ``scan_en``
at 0 and so never time these paths. The layout now reads its own constraints:
the functional ones with ``scan_en`` free, hold from it timed, and setup from
it and into the scan outputs left to shift mode. A first version left the
scan outputs timed at the functional period, which read -277 ps after the
clock tree, and global routing stopped it.

.. list-table:: Sign-off items, ``--only`` runs on each layout
   :header-rows: 1

   * - Layout
     - Drop VDD / VSS
     - Deck markers judged
     - Setup SS (ps)
     - Hold, worst mode and corner (ps)
   * - M1 rails, signals from M1 (b43681a)
     - 3.18% / 4.45%
     - 103
     - +47.7
     - +5.3
   * - M1 and M2 rails, signals from M2
     - pass / 2.12%
     - 0
     - +67.9
     - +2.8
   * - and channel straps
     - 1.41% / 1.42%
     - 0
     - +57.9
     - -6.9 (shift, SS)
