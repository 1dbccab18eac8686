Output ports in the class report against sign-off
=================================================

On the release 1.4 final layout the class report (``make path-classes
CLASS_STAGE=final``) gave the worst output port +60.5 ps of setup slack at SS,
and sign-off's slack check +91.4 ps. Both name the same path, the drain's
``m_axis_tdata[23]`` register through its inverter and ``output148`` to the
``m_axis_tdata[23]`` pin, against the 310 ps stream output budget. The class
report will time the two response outputs of release 1.5
(``s_axil_bresp[1]``, ``s_axil_rresp[1]``) against their 700 ps budget, so
the 31 ps was traced before that use.

Every figure below was measured on the release 1.4 final layout, whose
database and SPEF are byte-identical to those of the release build (final DEF
6a99ad512edd79f27aab43efa13d3d63). Sign-off's figures come from the timing
reports of the release 1.4 sign-off run (``timing/func/SS`` and
``timing/func/FF`` of its output folder: ``sta.tsv``, ``setup.rpt``,
``effective.sdc``, ``sta.tcl``).

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Class report (release 1.4)
     - Sign-off
   * - Endpoint and launch
     - ``m_axis_tdata[23]`` from ``u_drain.m_axis_tdata[23]``, data arrival
       457.3 ps
     - the same endpoint and register
   * - Output budget
     - 310 ps from the register nearest the mean clock arrival
     - the same ``constraints/func.sdc`` line and ``at_mean_arrival``
   * - Reference register
     - ``u_matrix_builder.erased_row[2]``
     - ``u_reconstruction_array.g_slice[1].u_slice.result[23]``
   * - Clock at the reference register
     - early arrival 244.1 ps, plus 16.7 ps of pessimism removed
     - late arrival 291.8 ps, no pessimism removed
   * - Parasitics
     - the layout flow's SPEF of the final layout
     - sign-off's own extraction of the same layout
   * - Derates, uncertainty
     - 0.95 / 1.05 on cells and nets, 21 ps setup
     - the same (``effective.sdc``)
   * - Libraries
     - LVT and SLVT at SS, SRAM views
     - the same, with RVT and sign-off's copies of the sequential libraries
   * - Loads and drivers
     - ``set_load`` 10 fF on the stream outputs, ``BUFx4`` driving the inputs
     - the same (``effective.sdc``)
   * - Clocks
     - ``clock_tree_built`` set, propagated clocks
     - the same

Cause
-----

Two differences account for the 31 ps. The larger one is the timer. The
port budgets count from a reference register (``-reference_pin``), and the
layout tool times that register's clock as a capture clock: for setup it
takes the early arrival and removes the pessimism of the clock path shared
with the launch, and for hold it takes the late arrival, again with that
pessimism removed. Sign-off's timer
takes the late arrival for setup and the early one for hold, with no
pessimism removed. The open timer, run on the same layout, parasitics and
constraints, gave +85.2 ps with ``erased_row[2]`` at its late arrival of
285.6 ps and no pessimism removal, where the layout tool gave +60.5 ps.

The smaller one is the order of the script. The class report read the
constraints before the parasitics, so ``at_mean_arrival``, which picks the
reference register, measured clock arrivals without wires and chose
``erased_row[2]``.
Sign-off reads its parasitics first. With the SPEF read first the class
report picks ``g_slice[7].u_slice.result[21]``, whose arrival equals that of
sign-off's ``g_slice[1].u_slice.result[23]`` to 0.3 ps.

.. list-table:: ``m_axis_tdata[23]``, setup at SS
   :header-rows: 1

   * - Run
     - Reference register
     - Clock at the reference register
     - Slack
   * - Class report of release 1.4
     - ``erased_row[2]``
     - 244.1 + 16.7 ps
     - +60.5 ps
   * - Parasitics read before the constraints
     - ``result[21]``, slice 7
     - 247.0 + 16.7 ps
     - +63.4 ps
   * - Late arrival, no pessimism removed (the fix)
     - ``result[21]``, slice 7
     - 290.2 ps
     - +89.9 ps
   * - The fix with sign-off's extraction, as a trace
     - ``result[21]``, slice 7
     - 291.6 ps
     - +91.2 ps
   * - Sign-off
     - ``result[23]``, slice 1
     - 291.8 ps
     - +91.4 ps

The arrival rule gives 26.5 ps, the reference register 2.9 ps, and sign-off's
own extraction 1.3 ps. The last 0.2 ps was not split further.

Fix
---

``flow/report_classes.tcl`` now reads the SPEF before the constraints. It
holds back every output delay that names a reference register while the
constraints are read, and then sets it again against the clock edge with the
register's late arrival taken off the budget for ``-max`` and its early
arrival for ``-min``. That is the rule of sign-off's timer, and the budgets
themselves stay in ``constraints/func.sdc``. At placement stages the report
still estimates the wires after the constraints, because the estimate needs
the clocks, so there the reference register is chosen from arrivals without
wires.

The fix was checked on all 106 output ports against sign-off's slack of each
port, setup at SS and hold at FF, with a scratch script that wrote every
port's slack with the same reading as the class report.

.. list-table:: Class report less sign-off, per output port
   :header-rows: 1

   * - Check
     - Before
     - After
     - After, with sign-off's extraction
   * - Setup at SS, all 106 ports
     - -47.7 to -0.7 ps
     - -5.9 to +1.8 ps
     - -0.2 to 0.0 ps
   * - Setup at SS, the 37 AXI4-Lite outputs
     - -14.2 to -0.7 ps
     - -3.5 to +1.8 ps
     - -0.1 to 0.0 ps
   * - Hold at FF, all 106 ports
     - -21.6 to +1.1 ps
     - -3.7 to +4.1 ps
     - not run
   * - Worst output, setup at SS
     - +60.5 ps
     - +89.9 ps
     - +91.2 ps (sign-off +91.4 ps)
   * - Worst output, hold at FF
     - +33.0 ps (``s_axis_tready``)
     - +44.5 ps (``s_axil_rvalid``)
     - not run (sign-off +44.4 ps, ``s_axil_rvalid``)

``make path-classes CLASS_STAGE=final THREADS=4`` at commit b526df2 then gave
the table below. The same script with the functional constraints at 690 and
1,380 ps, as the class report step of ``make slower-grade`` runs it, gave the
1.45 GHz column.

.. list-table:: Class report of the release 1.4 final layout, setup at SS
   :header-rows: 1

   * - Class
     - 588 ps, release 1.4
     - 588 ps, b526df2
     - 690 ps, b526df2
   * - port outputs
     - +60.5 ps
     - +89.9 ps
     - +191.9 ps
   * - port inputs
     - +36.9 ps
     - +32.3 ps
     - +134.3 ps
   * - arithmetic, control, SRAM reads
     - +52.7, +59.1, +87.6 ps
     - unchanged
     - +154.7, +161.1, +189.6 ps

The inputs move as well, because their reference register is now chosen with
the wires. Sign-off gives +32.9 ps for the worst input.

Not checked
-----------

- The two response outputs are driven by tie cells in release 1.4 and are
  not timed on this layout. The other AXI4-Lite outputs share their
  constraint line and clock, and the class report now times them within
  3.5 ps of sign-off, or 0.1 ps with sign-off's extraction.
- The class table lists only endpoints under its limit (102 ps at 588 ps)
  and the worst path of each class. The AXI4-Lite outputs have over 260 ps,
  so a run for the response outputs needs a higher ``CLASS_SETUP_LIMIT`` and
  a look at those two endpoints rather than at the class's worst.
- The class report keeps reading the layout flow's SPEF, which leaves the
  1.3 ps of extraction difference on the worst output.
- The hold class table lists endpoints under 2 ps only, so the hold figures
  above come from the scratch script, not from the table.
