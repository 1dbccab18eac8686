Clock tree and clock gates
==========================

The first trees were built on the stitched placement with SLVT buffers and
clock wires priced on M5, and measured by the project's clock tree script with
placement parasitics. The registers of both clocks came within 20 ps of each
other at SS (263 to 283 ps), but the 80 clock gate pins arrived 60 to 130 ps
ahead of them, and the script counts those pins in the spread.

Two causes added up. Each RTL gate drives 64 to 320 registers, so the tree
builder put buffers below every gate, and a gate's clock pin then ran two
stages ahead of its registers. Where the registers of one gate were scattered
(the hold registers of syndrome slice 7 span 66 x 77 um), a gate of 16
registers still took 70 to 93 ps.

The fix copies every gate in the clock tree step, before the tree is built,
until each copy drives at most 12 registers within 8 um, and gives the copies
the SLVT threshold at the same size (ICGx4). The trees are built from the two
clock ports only, so no buffer goes below a gate, and the tree builder's skew
bound is 20 ps. The control clock is then balanced to the core clock's mean
arrival by buffers at its root, where the builder leaves it early.

.. list-table:: Clock tree at SS, placement parasitics
   :header-rows: 1

   * - Tree
     - Gates
     - Insertion (ps)
     - Spread (ps)
   * - stock tree, RTL gates
     - 80
     - 283
     - 130
   * - copies of at most 24 registers, LVT
     - 1,038
     - 273
     - 76
   * - copies of at most 16 within 10 um, SLVT, skew bound 20 ps
     - 1,372
     - 281
     - 49
   * - copies of at most 12 within 8 um, SLVT, skew bound 20 ps
     - 1,810
     - 270
     - 37

The last setting was kept, for its margin against routing. Some lines of the
script on that tree, after the SRAM clock pins were hung on it::

    clock_tree: slow           296.81        46.59         none PASS
    clock_tree: fast           194.74        32.53         none PASS
    clock_tree: typical        229.65        36.79         none PASS

Hanging each SRAM clock pin (25 fF) on a buffer fed from the branch ahead of
the nearest leaf was tried to clock the SRAMs about 20 ps early. Its wire
loaded those branches and made the registers under them 15 ps late, so the
SRAMs take the place of a leaf instead and are clocked with their registers.
Their input hold is met by buffers (3,536 at the tree, 1,394 more at global
routing). The copies add about 1,800 cells and 550 um2.
