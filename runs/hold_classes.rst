Hold repair cells by class, and the SRAM clock groups
=====================================================

Hold repair in release 1.1 inserted 2,530 cells. This record finds the cause
of each large class on the release 1.1 flow, measures what the SRAM lead does
to each class, and then judges the release 1.2 clock structure at the clock
tree stage. Every layout here was run from synthesis of the release 1.1 RTL
with 4 threads (``make cts FINAL_FROM=eco THREADS=4``), so each has the same
placement. The clock stage writes its database just before repair
(``4_cts_unrepaired.odb`` in the flow's results), and ``checks/hold_paths.tcl``
reports the hold paths of that database by class at one corner, with the
flow's 18 ps SRAM hold uncertainty and 10 ps repair margin. The repair cells
are counted with ``checks/hold_buffers.tcl``, the classing of ``make
hold-buffers``, on the clock stage database. Insertion and spread come from
``checks/clock_tree.tcl`` on that database's DEF with placement parasitics.

Release 1.1 classes
-------------------

``make hold-buffers`` on the release 1.1 final layout, and the same script on
the stage databases of its start:

.. list-table:: Hold repair cells of release 1.1
   :header-rows: 1

   * - Class
     - Start, clock tree
     - Start, global routing
     - Final
   * - stripe-buffer SRAM write data
     - 456
     - 683
     - 683
   * - output-buffer SRAM write data
     - 296
     - 296
     - 296
   * - matrix builder ``stripe``
     - 272
     - 278
     - 278
   * - scan path
     - 178
     - 275
     - 275
   * - input port
     - 63
     - 153
     - 151
   * - other classes, each under 105
     - 530
     - 847
     - 847
   * - total
     - 1,795
     - 2,532
     - 2,530

Causes
------

The worst path of each large class before repair at FF, on the rebuilt
release 1.1 flow (lead 30 ps):

.. list-table:: Before repair at FF, release 1.1 flow
   :header-rows: 1

   * - Class
     - Endpoints under 10 ps
     - Worst slack (ps)
     - Worst path
   * - stripe-buffer SRAM write data
     - 338
     - -27.5
     - ``u_stripe_buffer.write_data_q[22]`` to bank 0 ``wd_in[22]``
   * - output-buffer SRAM write data
     - 128
     - -23.2
     - ``u_drain.sram_data[51]`` to ``u_buffer0`` ``wd_in[51]``
   * - input port
     - 126
     - -39.0
     - ``scan_in[1]`` to ``next_matrix[3]`` SI of slice 8
   * - scan path
     - 145
     - -14.3
     - slice 1 ``next_scope[4]`` to ``u_ingest.held_globals_q[1]`` SI
   * - matrix builder ``stripe``
     - 0 (265 under 40 ps)
     - +10.1
     - ``u_ingest.ctx_q`` to ``u_matrix_builder.stripe``

SRAM inputs. The SRAM branch shares only the clock port with the channel
registers. The 30 ps lead is set at SS against the later branch's mean, not
against the registers that write the SRAMs, and at FF it is gone. Against
the channel registers the SRAM clock pins lead by 9.7 ps at SS and lag by
0.7 ps at FF. The 5% derate then falls on both whole clock paths below the
port, about 17 ps at FF, and the SRAM's 50 ps hold time and 18 ps
uncertainty exceed the register's clock-to-output and wire::

    168.8 ^ u_stripe_buffer.write_data_q[22]$_DFF_P_/CLK   (west branch, early)
    226.1 v ...g_bank[0].u_bank.u_macro/wd_in[22]          data arrival
    185.6 ^ ...g_bank[0].u_bank.u_macro/clk                (SRAM branch, late)
     18.0     clock uncertainty, 0.0 clock reconvergence pessimism
     50.0     library hold time
    -27.5     slack (VIOLATED)

The output buffers are the same case, with the drain's registers on the
array branch.

Input ports. A port's hold is timed from the registers' mean clock arrival
with no minimum input delay, and the capturing flop sits on a late leaf
behind a clock gate, 29 ps after the mean with the derate.

Scan path. Chains still hop between the west branch and the array branch,
which share only the port, so the derate on both branches exceeds a flop's
clock-to-output.

Matrix builder. The builder's ``stripe`` register loads the stripe context
that the ingest writes (``stripe <= ctx``, no logic), a crossing from the
west branch to the array branch. The SRAM lead does not touch it (table
below). What sets it is the balance of the two branches: in the rebuild
their means ended 0.5 ps apart (297.2 and 296.7 ps at SS), and the 265
paths stayed just above the margin, 14 cells. In the release 1.1 start the
means ended 13.1 ps apart (283.4 and 296.5 ps), because the pad that would
have closed the gap widened the spread and was taken out, and the same
paths took 272 cells at the clock tree stage.

Lead and classes
----------------

The release 1.1 flow at its 30 ps lead and at 44 ps (one SRAM pad fewer),
repair cells at the clock tree stage:

.. list-table:: SRAM lead on the release 1.1 structure
   :header-rows: 1

   * - Class
     - Lead 30 ps
     - Lead 44 ps
   * - stripe-buffer SRAM write data
     - 386
     - 197
   * - output-buffer SRAM write data
     - 313
     - 207
   * - output-buffer SRAM address
     - 82
     - 43
   * - stripe-buffer SRAM control (ce) and address
     - 92
     - 58
   * - matrix builder ``stripe``
     - 14
     - 14
   * - matrix builder ``local_base``
     - 46
     - 46
   * - scan path
     - 173
     - 173
   * - input port
     - 120
     - 112
   * - total
     - 1,411
     - 1,039
   * - spread SS / TT / FF (ps)
     - 39.7 / 35.2 / 34.2
     - 44.0 / 36.5 / 35.1

Only the SRAM classes move with the lead. The builder's class, the scan
path and the ports stay where they were.

Release 1.2 clock structure
---------------------------

Every set of SRAMs that share their writing registers forms an SRAM group,
found by query from the SRAM input pins back through buffers to the
registers: channel A (6 banks, 79 registers), channel B (6 banks,
79 registers) and the two output buffers with the drain's write registers
(82). A run of repeaters ends in the group root at the centroid of the
group's SRAM clock pins and registers. The root drives two stages side by
side, one for the SRAM clock pins and one for the registers, each built by
the tree builder, so the clock paths of an SRAM input share everything down
to the group root. The two channel groups are fed from the SRAM branch at the
tap, the output-buffer group from the end of the trunk.

Every branch starts from one stage at the tap, and the west and SRAM branches
from a second stage of their own there, which takes the west branch's delay
buffers as long as the SRAM groups can take them. The clock stage then pads
in three phases at SS: each group's lead (register stage against SRAM
stage), the west and array branches to each other, and each group's
registers to the later of the two. Each phase ends by sizing one stage per
gap (the last delay buffer, or the group stage) to take up what the 22 ps
steps leave. The tree builder's own waiting for hold into a later tree is
off (``CTS_TREE_WAIT = 0``), because it delayed the drain group's registers
by 152 ps.

Settings: ``SRAM_CLOCK_ADVANCE`` is now the lead of a group's registers over
its SRAM clock pins at SS, ``CLOCK_SRAM_GROUPS = 3``,
``CLOCK_TRUNK_SRAM_UNITS = u_drain``, ``CLOCK_DELAY_STEP = 22`` (the delay
buffer's measured step) and ``CLOCK_TRIM_BUFFERS``.

The lead is set at SS on the stage's placement estimates and then checked at
every corner. At 30 ps the spread at SS was 51.8 ps, over the 50 ps bound. At
25 ps it was 42.5 ps, and at 28 ps, the setting, the clock stage ends with::

    Clock tree: mean arrival of the west branch 301.5 ps, array branch 304.3 ps,
      SRAM group 0 277.1 ps with a lead of 24.6 ps, SRAM group 1 282.9 ps with a lead of 29.2 ps,
      SRAM group 2 270.9 ps with a lead of 28.8 ps, spread 45.4 ps

.. list-table:: Lead, insertion and spread at the clock tree stage, ``SRAM_CLOCK_ADVANCE = 28``
   :header-rows: 1

   * - Corner
     - Lead, stripe buffer (ps)
     - Lead, output buffers (ps)
     - Insertion (ps)
     - Spread (ps)
     - Release 1.1 flow, insertion / spread (ps)
   * - SS
     - 23.0
     - 28.6
     - 332.5
     - 45.6
     - 323.3 / 39.7
   * - TT
     - 16.8
     - 20.1
     - 264.6
     - 39.3
     - 257.7 / 35.2
   * - FF
     - 13.1
     - 15.7
     - 230.4
     - 39.3
     - 224.3 / 34.2

The lead here is the mean arrival of a group's writing registers less that of
its SRAM clock pins, from the check's arrival tables. The spread is set by the
array's latest registers (the elimination ring, about 27 ps after the array's
mean at SS) and the earliest SRAM clock pins, so every picosecond of lead
costs one of spread, and 28 ps leaves 4.4 ps of the bound at SS. The lead
falls to about half from SS to FF because the SRAM stage drives the 25 fF
SRAM clock pins and its delay scales less than the register stage's.

Against the rebuilt release 1.1 flow (same placement), before repair at FF:

.. list-table:: Before repair at FF
   :header-rows: 1

   * - Class
     - Release 1.1 flow: endpoints under 10 ps, worst (ps)
     - Release 1.2 clock: endpoints under 10 ps, worst (ps)
   * - stripe-buffer SRAM write data
     - 338, -27.5
     - 120, -4.7
   * - output-buffer SRAM write data
     - 128, -23.2
     - 56, -0.6
   * - output-buffer SRAM address
     - 14, -29.6
     - 14, -9.3
   * - stripe-buffer SRAM control (ce)
     - 12, -37.1
     - 9, -13.8
   * - matrix builder ``stripe`` (under 40 ps)
     - 265, +10.1
     - 260, +15.5

The worst stripe-buffer SRAM input now gets 16.1 ps of the derate back as
clock reconvergence pessimism, where it got none before::

    171.5 ^ u_stripe_buffer.write_data_q[14]$_DFF_P_/CLK
    229.0 v ...g_half[0].g_bank[0].u_bank.u_macro/wd_in[14]   data arrival
    181.8 ^ ...g_half[0].g_bank[0].u_bank.u_macro/clk
     18.0     clock uncertainty
    -16.1     clock reconvergence pessimism
     50.0     library hold time
     -4.7     slack (VIOLATED)

Repair cells by class at the clock tree stage:

.. list-table:: Repair cells at the clock tree stage
   :header-rows: 1

   * - Class
     - Release 1.1 flow, lead 30 ps
     - Release 1.2 clock, lead 28 ps
   * - SRAM inputs, all pins
     - 901
     - 311
   * - of which stripe-buffer write data
     - 386
     - 120
   * - of which output-buffer write data
     - 313
     - 122
   * - matrix builder ``stripe``
     - 14
     - 2
   * - scan path
     - 173
     - 157
   * - input port
     - 120
     - 63
   * - stripe buffer ``write_data_q`` (ingest to channel)
     - 0
     - 60
   * - drain ``sram_data`` (slices to drain)
     - 0
     - 39
   * - elimination ring
     - 37
     - 117
   * - ingest ``skid_data_q``, ``main_data_q``, ``held_global_base_q``, ``held_local_base_q``
     - 45
     - 268
   * - other classes
     - 121
     - 129
   * - total
     - 1,411
     - 1,146

At a 25 ps lead the total was 1,147 (SRAM inputs 346, ingest to channel 36).
The SRAM classes fell from 901 to 311. The builder's class was unchanged by
the lead (14 at 30 ps and at 44 ps) and fell to 2 with the shared tap stage
and the pair brought within 2.8 ps at SS by the last pad's size. Its worst
path before repair rose from +10.1 to +15.5 ps, and the shortfall of its
paths against 40 ps fell from 4,540 to 2,947 ps, so a 13 ps imbalance such
as release 1.1's no longer pushes the class under the margin.

Moving the writing registers onto the groups makes two new crossings, ingest
to the channel registers (60) and the slices to the drain's data register
(39). The elimination ring and four ingest registers rose by 303 cells
together, and this is the largest open item of the structure:

- ``held_global_base_q`` and ``held_local_base_q`` (112) take the
  configuration from the control clock's registers. The control clock is
  still balanced to the core registers' mean at SS, where it ends 1.7 ps
  early, but at FF it arrives 9.8 ps before these registers (208.9 against
  218.7 ps), where it arrived with them before (210.2 against 209.9 ps). Its
  nine delay buffers at the port scale more from SS to FF than the core's
  branches now do. Their worst path before repair fell from +16.3 to
  +10.1 ps at FF, and repair then pushed them under the margin.
- The elimination ring had 77 endpoints under the margin before repair at FF
  against 37 (worst +1.6 against +3.6 ps). It lies inside the array tree,
  which the tree builder built again without the drain's registers.
- ``skid_data_q`` and ``main_data_q`` (156 against 43) load the stream
  input through a multiplexer, so these cells belong with the input ports
  (63 against 120). Together the two rose from 163 to 219.

None of these was traced to its end.

.. list-table:: Timing at the clock tree stage (placement parasitics)
   :header-rows: 1

   * - Figure
     - Release 1.1 flow
     - Release 1.2 clock
   * - setup WNS at SS (ps)
     - +36.1
     - +50.2
   * - hold WNS at SS / FF (ps)
     - +24.3 / +10.0
     - +18.6 / +9.9
   * - worst multiply-accumulate / Horner loop at SS (ps)
     - +43.4 / +88.0
     - +60.9 / +95.3
   * - accumulator loops met
     - 40 of 40
     - 40 of 40
   * - standard cells
     - 77,316
     - 76,934

The loops were timed by ``checks/accumulator_loops.tcl`` on a SPEF written
from the stage's placement estimates.

After global routing
--------------------

Both layouts were taken on through global routing, where the flow repairs
setup and hold again on global-route parasitics (``make grt``):

.. list-table:: Repair cells after global routing
   :header-rows: 1

   * - Class
     - Release 1.1 flow, lead 30 ps
     - Release 1.2 clock, lead 28 ps
   * - SRAM inputs, all pins
     - 1,032
     - 442
   * - matrix builder ``stripe``
     - 14
     - 2
   * - scan path
     - 261
     - 226
   * - input port
     - 199
     - 101
   * - ingest to channel, slices to drain
     - 4
     - 188
   * - elimination ring
     - 95
     - 271
   * - syndrome slice ``active_matrix``
     - 101
     - 164
   * - ingest ``skid_data_q``, ``main_data_q``, ``held_global_base_q``, ``held_local_base_q``
     - 181
     - 307
   * - total
     - 2,084
     - 1,865
   * - setup WNS at SS (ps)
     - +38.8
     - +43.1

The SRAM, builder, scan and port classes keep their gains. The classes
inside the array tree (elimination ring and the slices' matrix registers)
grow more than before, which points at the array tree as built beside the
new groups, and this was not traced.

Clock tree check
----------------

``checks/clock_tree.tcl`` now fails a spread within 10 ps of the 60 ps cap
(``CLOCK_TREE_SPREAD_MARGIN``, default 10). On the release 1.1 final layout
with the first array leaf's parasitics scaled by 8 (``tests/faults/slow_nets.py
--first --factor 8``), it fails at SS where the cap alone passed::

    clock_tree: slow: spread 55.46 ps, from 241.15 to 296.61 ps (limit 50.00, the cap 60.00 less 10.00 of margin)
    clock_tree: slow: spread 55.46 ps leaves 4.54 ps under the 60.00 ps cap, less than 10.00
    clock_tree: slow           296.61        55.46         none FAIL

With a factor of 6 the spread is 49.00 ps and the check passes.

Not checked
-----------

Apart from the global routing table, everything here is at the clock tree
stage on placement parasitics. The layout was not routed in detail, so the
lead, spread and classes after routing and after the post-route hold repair
are not known, nor sign-off hold and setup.
The clock tree check in shift mode gives the same insertion and spread, but
shift hold was not timed. The release 1.0 and 1.1 rebuilds were not run
with these scripts, which change their clock structure.
