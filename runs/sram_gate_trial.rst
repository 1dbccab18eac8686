SRAM clock gates in the clock stage, trial runs
================================================

Each SRAM of release 1.3 is clocked through its own gate, and the clock tree
check counts the gate's clock pin with the registers and SRAM pins. The gate
leads its SRAM pin by its own delay, so that delay comes out of the SRAM lead.
These runs laid the gated RTL out from synthesis to the final layout at 8
threads, before the RTL was committed to the release, to measure the gate
delay, the lead that the spread leaves and the SRAM input hold class at that
lead. Arrivals come from the clock tree check on the final layout with its
extracted parasitics (``make clock-groups``, ``flow/clock_groups.py``), hold
repair cells from ``make check-hold-cells``, and the gate enables' slack from
``make gate-enables``.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Clock stage
   * - Trial 1
     - SRAM gates only (commit 1cb67fb)
     - groups found through the gates as in commit 78011d0, without its last
       phase; lead 12 ps, groups aimed at the branch mean
   * - Trial 2
     - the same
     - commit 78011d0 with the last phase sizing the gate stage alone, lead
       14 ps, spread aim 46 ps
   * - Trial 3
     - the same
     - commit 78011d0: the last phase sizes the register and gate stages,
       spread aim 44 ps
   * - Run 4
     - SRAM and register gates (commit 2296f02)
     - commit 78011d0

Gate and lead
-------------

The SRAM stage uses ICGx8DC_ASAP7_75t_SL, the fastest kit gate into one SRAM
clock pin. Its delay into the pin in trial 1 was 28.8 to 30.1 ps at SS, 20.8
to 21.8 ps at TT and 16.3 to 17.1 ps at FF, against about 48 ps at SS for the
ICGx4 of the register gates. The lead is the SRAM pins' mean arrival before
the group's registers' mean.

.. list-table:: Lead by group after routing, channel A / channel B / output buffers (ps)
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
     - Spread SS / TT / FF
   * - Release 1.2 (no gates)
     - 25.8 to 29.8
     -
     - 17.6 to 19.3
     - 43.3 / 34.6 / 32.7
   * - Trial 1
     - 13.5 / 15.0 / 12.4
     - 10.8 / 13.4 / 8.8
     - 9.2 / 12.3 / 6.5
     - 49.5 / 37.8 / 33.2
   * - Trial 2
     - 7.4 / 22.1 / 7.3
     - 6.9 / 16.9 / 5.7
     - 6.6 / 13.9 / 4.8
     - 53.9 / 41.2 / 34.4
   * - Trial 3
     - 10.4 / 16.5 / 6.0
     - 8.1 / 14.1 / 4.1
     - 6.5 / 12.5 / 2.8
     - 48.6 / 38.5 / 33.1
   * - Run 4
     - 10.8 / 6.7 / 8.6
     - 9.8 / 5.9 / 6.8
     - 9.3 / 5.3 / 6.1
     - 49.6 / 41.9 / 37.8

The lead that the spread allows is the spread bound less the gate's delay less
the distance from the group's registers to the latest clock pin. In trial 1
that was 17.6 / 19.6 / 13.0 ps at SS against the 50 ps bound, so the 25.8 to
29.8 ps of release 1.2 would have put the spread near 65 ps. At the placement
estimate the gate stage and the register stage of channel B moved apart by
5 to 7 ps more than the other groups after routing (trial 2: 16.3 ps of lead
at the estimate, 22.1 ps after routing), which is why the last phase sizes
both stages and aims 6 ps under the bound. In run 4 the spread at SS is set
by the register tree itself: the earliest register gate copies
(``u_reconstruction_array.g_slice[3].u_slice.g_join.u_join_gate.u_icg_copy2``,
262.3 ps) and channel B's latest write-data registers (311.1 ps) are
48.8 ps apart, with channel A's gates at 261.5 ps.

The gates' enables are launched by the group's register stage and captured at
a gate clock pin that leads it by the lead and the gate's delay, so their
setup budget is the period less both. Trial 3 gave +343.6 ps of setup at SS
(``u_stripe_buffer.g_half[1].g_bank[5]``) and +105.9 / +52.3 ps of hold at SS
/ FF on the enables. Hold at the SRAM inputs after repair was +57.5 ps at SS
and +7.4 ps at FF with the 18 ps SRAM hold uncertainty.

SRAM input hold
---------------

Hold is repaired after routing on extracted wires with a 2 ps margin, as in
release 1.2. The SRAM write data classes grow with the smaller lead, and the
groups' own registers take more cells since the groups are now aimed at the
branches' mean instead of 10 ps ahead of it.

.. list-table:: Hold repair cells by class
   :header-rows: 1

   * - Class
     - Release 1.2
     - Trial 1
     - Run 4
   * - stripe-buffer SRAM write data
     - 69
     - 250
     - 258
   * - output-buffer SRAM write data
     - 44
     - 65
     - 73
   * - stripe-buffer SRAM address and control
     - 13
     - 46
     - 47
   * - output-buffer SRAM address and control
     - 20
     - 20
     - 29
   * - register: stripe buffer write_data_q
     - 12
     - 88
     - 83
   * - register: drain sram_data
     - 0
     - 77
     - 83
   * - register: ingest held_global_base_q and held_local_base_q
     - 8
     - 295
     - 0
   * - register: elimination ring
     - 208
     - 146
     - 85
   * - total
     - 807
     - 1,409
     - 1,040

Trial 2 took 1,425 cells and trial 3 1,387. Every run stayed under the limit
of 1,600, so the gates went into the RTL with the lead that the spread allows.
Run 4, with the register gates, is the release 1.3 flow; its release figures
are in the release record.

Not measured: the ingest's ``held_global_base_q`` class of trial 1 (a
crossing from the control clock) was not traced to its cause, since it left
the list with the register gates.

Settings tried on run 4
-----------------------

Run 4 leaves the SS spread 0.4 ps inside its bound, so four changes of the
clock stage's settings were laid out from the same RTL at 8 threads in a
build folder of their own. None was kept.

.. list-table::
   :header-rows: 1

   * - Change
     - Leads at the estimate, A / B / output buffers (ps)
     - Result after routing
   * - Groups aimed 3 ps ahead of the branch mean
     - -5.8 / 8.1 / 7.5
     - the change stage stopped: a hold delay cell that had replaced
       ``rebuffer3685`` drove 323.0 ps against the 320 ps slew limit, which
       the stage cannot upsize; hold at FF +2.6 ps
   * - Lead setting 10 ps instead of 14 ps
     - 1.5 / 8.1 / 7.5
     - the change stage stopped the same way (``rebuffer3686``,
       324.4 ps)
   * - A 6 ps floor on the lead
     - 9.6 / 8.1 / 6.5
     - spread 51.4 ps at SS, over the bound; 1,030 hold cells
   * - Groups aimed 10 ps ahead, the allowed lead taking that aim into
       account, and the 6 ps floor
     - 9.6 / 8.1 / 6.5
     - spread 61.6 ps at SS: the groups stayed early after routing and
       their gates became the earliest pins

The first row shows that the last phase, with no floor, can cut a lead
below zero where a group's registers lie far ahead of the latest pin. The
last row shows that the groups of this layout do not move later after
routing, as they did in release 1.2.
