Two lanes
=========

The four-lane block signed off, but it placed 107,193 cells against the
requirements' 80,000, 34% over. The lane count is the block's sizing
parameter and is set to the value whose placed count comes nearest 80,000,
so the datapath was built at two lanes as well (Ilminster-LRC architecture,
Lane count after the first layouts) and measured through synthesis,
placement and the whole flow. All runs below used 8 threads, except the
synthesis of the first row, which used 3.

Cells by unit
-------------

.. list-table:: Synthesized cells (``build/synth/cells_by_unit.txt``)
   :header-rows: 1

   * - Unit
     - Four lanes, 8210e51
     - Two lanes, e63b3c0
   * - Syndrome array
     - 34,765
     - 22,968
   * - Reconstruction array
     - 29,748
     - 17,357
   * - Elimination
     - 15,118
     - 15,137
   * - Ingest
     - 4,463
     - 4,503
   * - Drain
     - 3,446
     - 3,482
   * - Matrix builder
     - 3,246
     - 3,190
   * - Sequencer
     - 1,938
     - 1,861
   * - Register block
     - 1,395
     - 1,398
   * - Stripe buffer
     - 1,013
     - 1,004
   * - Top
     - 28
     - 28
   * - Total
     - 95,160
     - 70,928
   * - Placed at the end, without tap, fill and decap
     - 107,193
     - 79,008

The slice arrays lose 24,188 cells, about half of their lane logic, and the
other units stay where they were. The new RTL synthesized with ``LANES``
overridden to 4 gives 94,693 cells, so the two-lane support costs nothing at
four lanes. 79,008 placed cells lie 1,000 from 80,000, against 27,193 at four
lanes, so ``LANES = 2`` is the top's default from db58fe9, which also freezes
the RTL again.

Outline
-------

The flow derives the outline from the synthesized cell area at 62% and
1.3 to 1::

    (10,830 + 9,149) / 0.62 = 32,225 um²
    core 204.606 x 157.140 um (32,152 um² on whole sites and rows)
    die  208.706 x 161.419 um (33,689 um², bound 39,040 um²)

The stripe-buffer channels follow from the core width,
(0.40 x 204.606 - 4 x 16.72) / 2 = 7.48 um each, against at least 6 um.

Runs
----

The first two-lane layout kept the single tree of the four-lane block. It
placed at +41.3 ps at SS and reached GDS with every own check passing once
the scan shift check followed ``scan_en`` through an inverter pair that
timing repair had put into its tree::

    scan_shift: chain 0: after ...next_matrix[177]$_DFFE_PP_ (position 1159) the chain reaches nothing
    ...
    scan_shift: 0 of 16 chains traced, 16 problems

The second layout carries the plan's clock structure (``runs/clock_structure.rst``)
and is the one signed off::

    ECO: 0 buffers resized
    ECO: setup 39.0 ps at slow, hold 2.6 ps
    SIGNOFF PASS ilminster_lrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Final layouts
   :header-rows: 1

   * - Figure
     - Four lanes, 8210e51
     - Two lanes, single tree
     - Two lanes, branches, e63b3c0
   * - Insertion SS / TT / FF (ps)
     - 247.3 / 190.9 / 162.4
     - 252.5 / 194.8 / 166.3
     - 281.9 / 219.6 / 185.7
   * - Spread SS / TT / FF (ps)
     - 54.2 / 39.4 / 33.0
     - 46.6 / 38.1 / 36.0
     - 41.3 / 33.3 / 28.9
   * - Setup WNS at SS, change stage (ps)
     - +41.0
     - +40.4
     - +39.0
   * - Sign-off setup SS / TT / FF (ps)
     - +43.8 / +135.2 / +184.4
     - not run
     - +45.5 / +149.7 / +196.7
   * - Sign-off hold SS / TT / FF (ps)
     - +19.8 / +10.8 / +6.1
     - not run
     - +27.4 / +15.4 / +9.0
   * - Hold buffers
     - 5,300
     - not counted
     - 2,532
   * - Static drop VDD / VSS
     - 1.03% / 1.42%
     - not run
     - 0.95% / 1.79%
   * - Utilization, SLVT share
     - 70.4%, 2.9%
     - 70.5%, 3.4%
     - 70.2%, 3.7%

The hold buffers of the two-lane layout fall into these classes
(``make hold-buffers``): stripe-buffer SRAM write data 683, output-buffer SRAM
write data 296, the builder's stripe register 278, scan path 275, input
ports 153, and fewer than 105 in every other class. The SRAM inputs lead.
Their model's 50 ps hold time, the 18 ps SRAM hold uncertainty and the 10 ps
repair margin outweigh a flop's clock-to-output, and the SRAM clock lead that
would cover them is held to 30 ps by the 60 ps spread cap, since the SRAM
clock pins count in the spread. They were left as they are.

Not run on the single-tree layout: sign-off and the hold buffer count. The
four-lane setup at the change stage comes from its flow log.
