Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
added three cases on configuration, framing and the output stream. The change
from four lanes to two, made because the four-lane block placed 107,193 cells
against the requirements' 80,000, was reviewed in the same way and added the
last four rows. Each row
gives the failing case, its severity, the fix that the design carries, and the
test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 26 8 36 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One-slice 8 x 8 stripes with ten erasures back to back: the power walk,
       the elimination and the inverse load run in series and overrun the
       512 cycles of a stripe, so the array stalls after about 22 stripes.
     - High
     - The budget is stated as occupancy: walk at most N + 40 cycles,
       elimination at most 340 cycles at e = 10, load 10 cycles, so 454 of
       512 cycles back to back.
     - Bench run ``test=review``: 40 such stripes back to back and one after
       an idle gap, with stall cycles counted and required to be zero.
   * - Geometry and bases read live from the register block: a 24 x 8 stripe
       followed by a 12 x 6 stripe needs two values of D at once, and a base
       write or a control reset corrupts a stripe in flight.
     - High
     - D, R and the slice count travel in the header. At header acceptance
       the bases, L and G are copied into a stripe context that travels with
       the stripe.
     - Bench runs ``test=review`` (back-to-back geometries with register
       writes during each) and ``test=config`` (control reset in mid-stripe).
   * - More than ten erasures selected only local checks (24 x 8, L = 3,
       eleven erasures over eight rows), and an erasure bit at j >= N was
       unchecked.
     - High
     - Ingest counts the erasures and flags e > 10, a bit at j >= N and a
       geometry out of range. The stripe is consumed and gives only its status
       beat.
     - Bench run ``test=flags``: the e = 11 case, a bit at j = N, D = 0 and
       D = 25.
   * - A small stripe after one with more erasures: a 24 x 8 stripe with ten
       erasures followed by a 2 x 2 stripe overwrites the last rebuilt word,
       and N = 8 with e = 5 fails inside one stripe.
     - High
     - Every reconstruction slice keeps its result in a register of its own,
       which removes the condition inside a stripe. Across stripes the
       sequencer starts the next stripe only when the inverse can be loaded
       in time, and delays it by any shortfall.
     - Bench run ``test=review``: the 24 x 8 stripe followed by a 2 x 2 stripe,
       and an 8-sector stripe with five erasures.
   * - Scan port budgets in functional mode: the 700 ps scan budgets against
       the 690 ps core clock leave scan_out at about -140 ps of slack and
       scan_in missing setup on the unconditional SI arc.
     - High
     - The scan budgets apply in shift mode only. In functional mode scan_en
       is held at 0 by case analysis, scan_out is gated by scan_en, and
       scan_in carries a setup false path with its reason. Its hold checks
       stay.
     - Early sign-off in both modes, and the scan shift simulation through
       every chain.
   * - Clock insertion in LVT buffers comes to about 390 ps against a cap of
       380 ps.
     - Medium
     - Trunk and tree buffers are SLVT, about 340 ps for about 1% of the
       cells.
     - The insertion and skew script on every clock tree.
   * - Gated and ungated leaves differ by 45 to 90 ps, beyond the 60 ps skew
       cap, because the tree builder does not balance gated branches against
       free ones.
     - Medium
     - One clock gate size with one fixed load per gated bank, a matching
       buffer stage on every ungated leaf, and a skew script that fails above
       60 ps.
     - The insertion and skew script on every clock tree.
   * - Placed cells leave out hold and clock cells: 1,034 SRAM input pins need
       three to five hold buffers each, and shift-mode hold needs thousands
       more.
     - Medium
     - Hold and clock cells are budgeted per channel and chain, and the
       outline allows for them.
     - Cell counts per unit after synthesis, and after the clock tree and
       hold repair, in the run records.
   * - A header accepted between two base writes takes a mixture of old and
       new bases, and rebuilds wrong data without a flag. A control reset
       alone clears L and G while the core still accepts headers.
     - High
     - CONTROL.CONFIG_VALID, cleared by the control reset. A header waits
       while it is 0 with ``s_axis_tready`` low, so firmware clears it around
       a base update. A header that arrived while it was 1 keeps the settings
       of its arrival, a header cut short in its first beat included.
     - Bench run ``test=config``: updates with headers waiting, a control
       reset while a header waits, and clears behind headers that wait for a
       busy context.
   * - The end of a flagged or interrupted input stripe was undefined: a
       stray erasure bit at j = 100 of a 64-sector stripe made the block count
       496 beats where the source sent 504, and misframed every later stripe.
     - High
     - s_axis_tuser marks the first header beat and s_axis_tlast the stripe's
       last beat. Flagged stripes are discarded up to tlast, a length mismatch
       is flagged, and after a core reset beats are discarded until the next
       header mark.
     - Bench run ``test=framing``.
   * - The output stream did not say how a flagged stripe appears, so the
       write path could store the next stripe's sectors in place of the
       flagged one's.
     - High
     - Every accepted stripe ends with a status beat (tuser and tlast set)
       carrying its code, erasure count, slice count and tag. A flagged or
       erasure-free stripe gives the status beat alone.
     - Bench runs ``test=flags`` and ``test=framing``.
   * - Two lanes, one-slice 8 x 8 stripes Z, A, B and C with ten erasures,
       ``m_axis`` held after a few words of Z: C's header is accepted while Z
       drains, A waits in the other output buffer and B is summing, so four
       stripes are live and B needs the buffer that Z holds. The same
       happens without back pressure when A has four sectors and two
       erasures.
     - Medium
     - A header is accepted only while fewer than three stripes are in
       flight, counted from header acceptance to the status beat, so a
       stripe context and an output buffer are free for it. Otherwise
       ``s_axis_tready`` stays low at the header.
     - Bench run ``test=in_flight``: both sequences at two lanes, every
       output compared in order, and no beat taken at the bound. The front
       unit bench holds a fourth header behind a held drain.
   * - A tree fed only from the slice array's centroid puts about 466 um of
       clock wire between the root and the west-side flops and SRAM clock
       pins, over 380 ps, and balancing lifts every sink to that.
     - Medium
     - The core clock splits at a tap near the southwest corner into a west
       branch (ingest, channels, resets), an SRAM branch and a repeated
       trunk to the centroid of the slice registers, each padded to one
       insertion target.
     - ``make checks``, clock tree check: insertion and spread at every
       corner on the final layout, with at least 10 ps of the spread cap
       left.
   * - The matrix banks (256 and 160 flops behind one gate each) load their
       gates five to eight times more than an accumulator bank, and the
       buffer levels below them cost 20 to 60 ps of the skew cap.
     - Low
     - The clock tree stage copies every clock gate to groups of at most 12
       registers within 8 um, so each copy drives one leaf.
     - ``make checks``, clock tree check: the gated matrix registers are
       among its sinks and inside the spread.
   * - The limits followed four lanes: the two-lane workload prints 3,072
       cycles against 1,536, and the four-lane outline would leave a
       two-lane core below 62%.
     - Low
     - The workload limit is 3,072 cycles per 192-sector slice, and the die
       is bounded by the four-lane die (39,040 um²). The two-lane outline is
       derived inside it at 62%.
     - Sign-off goals (``bench_slice_cycles`` and ``die_area_um2``) and the
       own utilization check at two lanes.

Release 1.1
-----------

The release 1.1 change (the register change and its build on the routed
layout of release 1.0) was reviewed in the same way, from the requirements,
the plan's release 1.1 section and the release 1.0 design. The result column
gives the state of each covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 26 14

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - About 110 spare scan flops with their clock pins tied are registers
       with no clock and on no chain. The scan shift check, the constrained
       check of sign-off and the register pairing of the equivalence proof
       all fail on them.
     - High
     - The plan has no spare flops, because each would need a clock from its
       nearest leaf and a place in a chain of its clock to pass those checks.
       The spares are gates with their inputs tied low.
     - The scan shift check, and the constrained and equivalence checks of
       sign-off, on the changed layout.
     - passed: no spare flops placed; scan shift through 16 chains of
       17,689 flops, constrained 19 of 19 and equiv 6 of 6 on the layout of
       commit e147ed3
   * - The STRIPES request register, placed near its loads at the drain
       counters by the east edge, lies 60 to 100 um from the nearest
       ``ctrl_clk`` leaf. That clock stub adds 20 to 45 ps at SS against the
       18.7 ps left of the spread cap, and breaks the clock slew limit.
     - High
     - Each new register sits beside an existing leaf of its own clock. The
       request register is in ``lrc_regs`` on a ``ctrl_clk`` leaf, and only
       its data wire crosses the block to the drain.
     - ``make checks``, clock tree check at every corner on the changed
       layout, with at least 10 ps of the spread cap left.
     - passed: ``u_regs.stripes_read_q`` on ``clknet_leaf_3_ctrl_clk``;
       spread 41.2 / 29.2 / 33.6 ps at SS / FF / TT, 18.8 ps or more left
       (commit e147ed3)
   * - Synthesis gives plain flops, and the scan flops are swapped in after
       the floorplan. Copying the counters from a new synthesis replaces 32
       chained scan flops with plain ones, breaks their chain, and gives the
       new registers no scan.
     - Medium
     - Every release 1.0 register keeps its cell, name, place and chain link,
       and only its D cone is rewired. Each new register is a scan flop
       stitched into a chain of its clock.
     - The scan shift check through every chain on the changed layout, and
       the chain lengths against the integration notes.
     - passed: no start cell moved or removed apart from the swept old
       logic (sign-off frozen); chains 0 to 14 of 1,159 to 1,161 flops and
       chain 15 of 297 shifted (commit e147ed3)
   * - With saturating fields cleared by a write, every status beat counted
       between the firmware's read and its clearing write is lost on each
       poll. That gap is three control cycles or more, in practice hundreds
       of core cycles, and a read and a write together make no atomic
       read-and-clear.
     - Medium
     - A read of STRIPES samples and clears both fields at one core edge, a
       beat counted at that edge counts after the clear, and writes stay
       ignored.
     - Reference model tests of STRIPES (every one of 400 status beats
       returned once over random reads, saturation, ignored writes). A bench
       run with status beats at each core edge around a read, every beat
       accounted for across successive reads.
     - passed: model tests; bench run ``test=axil``, 95 reads back to back
       during 120 status beats with every beat returned once, and a beat
       swept a core cycle at a time across a read
   * - Nothing ties the starting database to the released layout. A start
       rebuilt from the new RTL, or with another tool release or thread
       count, passes the frozen-layout comparison without being the layout
       that chip integration holds.
     - Medium
     - The release 1.0 RTL comes from a committed patch that reverses the
       change, and the build fails unless the rebuilt start's final DEF and
       netlist match checksums recorded from release 1.0.
     - The rebuild of the start in CI and in the release run, and the
       checksum check seen to fail once on a changed start.
     - passed: rebuilt start equal to the release 1.0 checksums
       (``runs/release_1_0_start.rst``); a start with one cell moved fails
       the check (sign-off fault ``start_not_released``)

Release 1.2
-----------

Release 1.2, a new layout of the release 1.1 RTL inside the same outline and
pins, was reviewed from the requirements, the whole plan with its release
1.2 section, the release 1.1 records and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 26 14

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - A release 1.2 flow change breaks the release 1.0 and 1.1 rebuilds.
       The start copied the checkout's make files, settings, constraints,
       layout and tool scripts and restored only the RTL, so a lead of
       38 ps in place of 30 ps adds a pad buffer ahead of the SRAM root and
       the start fails its release 1.0 checksums.
     - High
     - The release 1.1 build inputs are listed with their checksums in
       ``eco/release_1_1_inputs.sha256``, and ``make releases`` rebuilds
       both older releases from a copy of them in which
       ``eco/release_1_1_inputs.patch`` and, for the tool files,
       ``tools/release_1_1.patch`` recreate every changed file whole.
       The build fails unless the copy matches the list and each rebuilt
       release matches its checksums (``eco/release_1_0.md5``,
       ``eco/release_1_1.md5``). Release 1.2 builds in the main tree. CI
       builds release 1.2, and ``make signoff`` rebuilds the older two.
     - A clean clone rebuilding both older releases, a planted release 1.2
       setting, a planted release 1.1 input, and ``.ci/run`` timed as a
       whole.
     - passed: both equal in a clean clone (549 s), and again with the lead
       at 38 ps and a new flow file; a changed ``flow/tapcell.tcl`` fails
       the manifest check; CI 25 min 31 s (``runs/release_1_2_builds.rst``)
   * - At most 1,500 hold cells is out of reach with the lead and the scan
       order alone. Neither touches the builder's 278 cells, the ports' 153
       or the other 845, which leaves 224 cells for 1,034 SRAM input pins,
       and a channel write-data pin at FF is 44.3 ps short under the flow's
       margins. The reports support about 2,100 to 2,400 cells.
     - High
     - The limit is 1,600 hold cells. Each channel's registers and SRAM
       clock pins share their clock path down to a group root, the west
       branch and the trunk share the tap stage, and hold is repaired after
       routing on extracted wires with the kit's delay cells, allowed for
       that repair alone, to a final hold of at least +3 ps at every corner.
     - The hold cell classes before and after (``make hold-buffers``, which
       fails above 1,600), and sign-off hold at SS, TT and FF in both modes.
     - passed: 807 delay cells against 2,530 buffers in
       release 1.1, SRAM write data 69 + 44 against 683 + 296. Sign-off
       hold +14.4 / +9.7 / +3.6 ps at SS / TT / FF in both modes
   * - Leaf-order stitching is already built. The clock stage has ordered
       each chain by leaf since release 1.0, and the 275 scan path cells
       that remain come from a leaf's flops split over chains and from hops
       between the west branch and the trunk, which lose about 17 ps to the
       derate.
     - Medium
     - The chains are stitched again from the built tree, depth first by
       branch, trunk stage, parent and leaf, later subtrees first, and cut
       into chains of equal length, so one branch goes to a chain where the
       lengths allow and a link between leaves of one parent runs from the
       later leaf to the earlier one.
     - The clock stage's counts of links between leaves and above the
       parent, the scan path class, shift hold at FF, the scan shift check
       and the chain lengths.
     - passed for the links and the class: links between leaves 10,265 to
       2,113, above the parent 3,073 to 116, to a later leaf 27; scan path
       class 261 on the release 1.1 flow to 22 on this layout; chains of
       1,159 or 1,160 flops and one of 297. Shift hold +3.6 ps at FF
   * - The SRAM lead is traded against a class that it cannot touch. The
       builder's stripe register loads the stripe context that ingest
       writes, a crossing from the west branch to the trunk, and every SRAM
       output reaches a channel register with more than 100 ps of hold slack
       at any lead that the spread allows.
     - Medium
     - The lead is set as large as the spread allows with 10 ps of the cap
       left at every corner (28 ps at SS). The builder's class is treated as
       a branch crossing and fixed at the tree, where the west branch and
       the trunk share the tap stage.
     - The hold cell classes at the old and the new lead, the builder's
       class unchanged by the lead and then falling with the crossing fix,
       and the clock tree check at every corner.
     - passed: builder's class 14 at leads of 30 and 44 ps and 2 with the
       shared tap stage at the clock stage, 83 on this layout against 278 in
       release 1.1; spread 43.3 / 34.6 / 32.7 ps at SS / TT / FF against
       50 ps, lead 25.8 to 29.8 ps at SS and 17.6 to 19.3 ps at FF
   * - A drop target of 1.0% per rail leaves no margin on VDD. VDD drops
       0.95% in release 1.1, and placement alone has moved one rail by about
       0.4 points between layouts of one grid, so building VSS like VDD
       gives about 0.95% on each rail with nothing left.
     - Medium
     - The difference between the rails is fixed at its cause, the M7 run
       from each M6 strap to its rail's M8 stripe, which was longer on VSS.
       Every M5, M6 and M7 pair is centred on a mesh stripe, each rail has an
       M7 strap every 5.4 um, and the SRAM straps lie every 1.35 um, for
       about 0.7% per rail or less.
     - Sign-off ir on both rails on the workload at TT, the drop maps before
       and after, and sign-off setup at SS.
     - passed on a trial layout of commit 8aca596: 0.52% on VDD and 0.55% on
       VSS (release 1.1 0.95% and 1.79%, the old grid on the same flow
       1.23% and 1.79%), setup +55.8 ps at SS. The release 1.2 layout of
       commit 1d9facf drops 0.58% on VDD and 0.60% on VSS, with setup
       +56.3 ps at SS

Release 1.3
-----------

Release 1.3, the SRAM and register clock gates of the release 1.2 RTL laid
out again inside the same outline and pins, was reviewed from the
requirements, the whole plan with its release 1.3 section, the release 1.2
clock tree scripts and check, the SRAM wrappers and models, the drain's read
path, the power breakdown and the kit's SRAM and gate Liberty. Results on
the release 1.3 layout come from the release 1.3 sign-off run and own
checks (``runs/release_1_3.rst``). Results marked as trial come from a
clock-stage trial after routing, with the SRAM gates but not yet the register
gates, a lead of 12 ps and no last phase (Ilminster-LRC specification,
section SRAM lead).

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 26 14

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - The gate's delay takes the SRAM lead away. The spread counts gate
       clock pins, and a gate ahead of an SRAM pin leads it by its own delay,
       about 47 to 50 ps at SS for the ICGx4 into the 25 fF SRAM pin.
       Release 1.2's lead puts output buffer 0's gate near 197 ps against
       the latest pin at 287.1 ps, about 90 ps of spread, and a 50 ps spread
       leaves a lead of about 3 ps, near release 1.1's -0.7 ps at FF that
       cost 979 SRAM input hold cells.
     - High
     - The lead is the spread limit less the gate's delay less the distance
       from the group's registers to the latest pin, and at most 14 ps. A
       last phase of the clock stage cuts it against a spread aim of 44 ps.
       The SRAM gates are ICGx8DC, about 30 ps at SS, placed at their SRAM
       pins and kept out of the one-size gate swap.
     - The lead at every corner and the hold cell classes, in the trial and
       on the release 1.3 layout, the clock tree check at every corner with
       10 ps of the cap left, and sign-off hold at FF.
     - passed: lead 6.7 to 10.8 ps at SS, 5.9 to 9.8 ps at TT and 5.3 to
       9.3 ps at FF, each under the lead allowed; 1,040 hold cells, SRAM
       write data 258 + 73 against 69 + 44 in release 1.2; spread 49.6 /
       41.9 / 37.8 ps at SS / TT / FF, with 10 ps of the cap left at every
       corner; sign-off hold +4.4 ps at FF (``runs/release_1_3.rst``). Trial: lead 12.4 to 15.0 ps at SS,
       1,409 hold cells
   * - The clock tree scripts lose the SRAM groups once the gates are in.
       The clock stage finds the groups from SRAM clock pins on
       ``core_clk``, finds none behind gates and stops at its group count
       check, and the gates' clock pins fall onto the west or array branch
       rather than the group roots.
     - Medium
     - The clock stage finds each SRAM from its gate's output and puts the
       gate's clock pin into the SRAM's group. Each group root drives its
       gates and its register stage side by side.
     - The clock stage's group report (three groups, fourteen gates), and
       ``make clock-groups``, the clock tree check's arrivals per group at
       SS, TT and FF.
     - passed: groups of 6, 6 and 2 gates with 79, 79 and 82 registers in
       the clock stage report and in ``make clock-groups`` at SS, TT and
       FF, every SRAM behind a gate of its group (``runs/release_1_3.rst``).
       The trial gave the same groups
   * - Two plan figures are wrong. The gate enable's setup budget is the
       period less the lead and the gate's delay, not the lead alone, and
       the register block draws 0.27 mW, under the plan's own 1 mW rule for
       a register gate.
     - Low
     - Both are corrected in the plan (Ilminster-LRC specification, sections
       Timing budgets and Release 1.3), and the register block stays
       ungated.
     - The gate enables' setup slack at SS from ``make gate-enables``.
     - passed: plan corrected; worst SRAM gate enable +391.5 ps of setup
       slack at SS on the release 1.3 layout (``runs/release_1_3.rst``),
       +343.6 ps in trial 3 of the trial record

Release 1.4
-----------

Release 1.4, the 1.7 GHz speed grade, lays the release 1.3 RTL out again at
588 ps inside the same outline and pins, and was reviewed twice, apart,
from the requirements, the whole plan with its release 1.4 section, the
locked limits and pending list, the release 1.3 records (sign-off, power
breakdown), the constraints, the design description, the ``Makefile`` and
flow settings, the benches' run scripts, the loop and utilization checks,
the release comparison script and the release 1.3 sign-off timing at 690 ps.
The six distinct faults are below. Results marked as trial come from the
release 1.3 RTL and flow placed at 588 ps to the clock tree stage (run
record Release 1.4 trial). Results on the release 1.4 layout come from its
sign-off run (build inputs of commit 856fa3e) and from the own checks of the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 26 14

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Port paths have no lever that reaches them. The port budgets stay in
       picoseconds, so the port paths lose the whole 102 ps: ``s_axis_tuser``
       into ingest's ``ready_q`` (+77.1 ps at 690 ps), ``s_axis_tlast`` into
       ``main_last_q`` (+82.7 ps) and ``m_axis_tready`` into the drain's
       registers (+82 to +100 ps) come to -25 to -2 ps at 588 ps, and SLVT on
       the multipliers or a stronger flop does not touch them.
     - High
     - Port paths are a class of their own in the trial and in the class
       report (``make path-classes``, port inputs and port outputs apart).
       The budgets stay. A registered ready with a skid entry was held in
       reserve for a port class that the trial could not close. The trial
       closed both, so the RTL is unchanged and the port registers, their
       clocks and the ``m_axis_tready`` fanout are left to placement and
       timing repair.
     - The trial's port classes, the class report on the final layout, and
       sign-off setup of each port path at SS.
     - passed: trial port inputs +24.2 ps (``s_axis_tvalid`` into
       ``ready_q``) and outputs +66.5 ps; final layout +36.9 and +60.5 ps
       by the class report; sign-off's worst path at SS is a port input,
       ``s_axis_tdata[2]`` into ``main_data_q[2]``, at +32.9 ps
   * - The old period is written in several files. The design description
       gives 0.69 and 1.38 ns, which sign-off passes to every bench run, so
       the power would be measured at 1.45 GHz activity, and the functional
       constraints, the loop check, the bench scripts' defaults and the
       release comparison script name it too. The routing stage's slack gate
       of -35 ps is 5% of 690 ps.
     - Medium
     - The period is set in the design description and the functional
       constraints alone, at 588 and 1,176 ps. ``make test`` passes it to
       every bench and gate check run, the global routing slack gate is 5%
       of it (-29.4 ps), and the release port comparison and the reset
       check read it from the design description. A test holds the
       constraints' periods to the design description. Release 1.3 keeps
       its own constraints and description through its manifest and
       patches.
     - Sign-off's power run at 588 ps, the workload's printed period, the
       period test seen to fail on a planted 1,380 ps, and a search of the
       project for the old period.
     - passed: sign-off ran at ``period_ns=0.588``; every run of ``make
       test`` at 0.588 ns, the port comparison printed "core clock
       0.588 ns, control clock 1.176 ns"; the test failed on ``ctrl_clk``
       at 1,380 ps; the search left only release 1.3's kept inputs, locked
       files, checksums and records (run record Release builds from
       release 1.4 on)
   * - The 1.45 GHz part loses its sign-off. One locked limits file moves to
       588 ps, and sign-off binds the period as the longest allowed, so the
       release 1.3 layout could no longer be signed off, nor a later fix
       of it.
     - Medium
     - Both grades are built from the release 1.4 layout, which closes at
       588 ps with every other bound the same, and later changes go to it.
       Release 1.3 stays buildable byte for byte and signed off at its own
       commit (45aba9c) under the 690 ps limits, and is not changed again.
       ``make slower-grade`` times the release 1.4 layout at 690 and
       1,380 ps and scales sign-off's power to 1.45 GHz.
     - The integration notes' figures for both grades, and ``make
       releases`` with release 1.4 settings planted.
     - passed: setup at 690 ps +138.9 ps worst by class (port inputs),
       power at 1.45 GHz 60.2 mW by the scaled instance table; release 1.3
       rebuilt equal to its checksums, all four older releases in 1,134 s
   * - The loops are judged by a harsher check than the plan quoted. The own
       loop check gives +67.3 ps for the worst multiply-accumulate and
       +95.3 ps for the worst Horner loop at 690 ps, -34.7 and -6.7 ps at
       588 ps. The 273 failing arithmetic endpoints start at SDFHx1 to
       SDFHx3 flops driving 13 to 18 loads, a stronger flop gains little,
       and the layout never resizes a scan flop.
     - Medium
     - Synthesis maps to 588 ps, and timing repair swaps the XOR and
       full-adder cones to SLVT, keeping the footprint. It splits an
       operand register's loads by a buffer where the register drives a
       whole multiplier. No register copy was needed. The loops close by
       cell choice and placement, and the trial reports them through the
       own loop check with the SLVT share and hold at FF by class.
     - The own loop check in the trial and on the release 1.4 layout, with
       each loop's clock latency.
     - passed: trial +46.0 ps (multiply-accumulate) and +72.1 ps (Horner)
       at 12.0% SLVT; release 1.4 layout 40 loops met, +54.3 ps (slice 1,
       lane 0, latency 288.8 ps launch and 246.1 ps capture) and +68.0 ps
       (slice 9, lane 1), at 10.97% SLVT
   * - The SRAM power stays at its 1.45 GHz value. Sign-off adds 2.0 mW per
       256x64 and 1.2 mW per 128x64 SRAM, 26.4 mW, while an SRAM's power
       scales with its clock to 31.0 mW at 588 ps, which puts the estimate
       at 69.2 mW before sizing and above the 70 mW budget.
     - Medium
     - The locked limits carry 2.35 and 1.41 mW per SRAM. The budget is the
       release 1.3 energy per cycle plus 3%, 72 mW, designed for about
       70 mW, and register groups that save at least 1 mW get gates only if
       the trial's estimate lies above 70 mW.
     - Sign-off power and ir at 588 ps with the scaled figures, and the
       breakdown by class and unit against release 1.3.
     - passed: trial estimate 69.5 mW, so no new gate; sign-off 70.30 mW
       with 31.02 mW added for the SRAMs, drop 0.66% on VDD and
       0.74% on VSS (run record Power by unit and by class, section
       Release 1.4)
   * - The fixed outline has about 450 um² left. The own utilization check
       bars 71.3% at the final layout and release 1.3 measures 69.88%, so
       3% more placed cells, before any upsizing, register copy, buffer or
       hold cell, would leave almost nothing.
     - High
     - The release budgets standard-cell area at most 3% over release 1.3's
       13,162 um², with the final utilization inside the own check. Threshold
       swaps come before upsizing, and the trial reports cell area and
       utilization against the placement and final bounds.
     - The own utilization check on the trial and on the release 1.4
       layout, and sign-off's placement figures.
     - passed: trial 13,400 um² and 70.64% at the clock tree stage; release
       1.4 layout 13,440 um² of cells (2.1% over release 1.3) and 70.74%
       against 71.3%, with 539 hold repair cells against 1,040

Release 1.5
-----------

Release 1.5, SLVERR on unmapped register words and CAPABILITY revision 2,
is made in the metal layers alone on the release 1.4 layout. The review
read the requirements, the whole plan with its release 1.5 section, the
register block, the top, the interface specification, the AXI4-Lite parts
of the testbench, the spare-cell and release 1.1 change scripts and record,
the sign-off configuration and locked limits, the pin table, both
constraint files and the routed DEF of release 1.3, and found five faults.
Results come from the sign-off run of the change's configuration that
recorded its figures (run ``release_1_5_record``), from the change's own
checks on the same layout and from the change's bench in the copy.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 26 14

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - The locked top-level bench fails any response other than OKAY and
       expects CAPABILITY revision 1, and its register test reads all 64
       words and writes the unmapped ones, so the new RTL fails it at
       CAPABILITY and at word 11. Changing ``tb/`` fails the lock.
     - High
     - The release 1.4 testbench stays in ``tb/`` and locked. The change's
       bench is a patch in ``eco/`` (``release_1_5_tb.patch``), written
       from the interface specification's new text, for the top-level and
       the front-end unit benches: every word's response and data at each
       byte offset, revision 2, responses held under back-pressure and zero
       while their valid is low, unmapped accesses back to back and with a
       read, a control reset during SLVERR responses and STRIPES reads.
     - The change's bench on its RTL, its gate-level runs on the changed
       netlist, its mutants, and the lock of the unchanged ``tb/``.
     - passed: bench 16 of 16, gate-level runs 24 of 24, mutants 90% and
       90% (no survivor in the register block), lock 2 of 2; the patched
       bench fails on the release 1.4 RTL at the first CAPABILITY read
   * - Rerouting the changed nets breaks the held masks. The decode taps
       the address registers' nets, some of which carry M6 and M7 wires,
       and the release 1.1 change stage destroys and reroutes every net
       whose pins change with the block's router, which also moves
       neighbours and clock trunks, replaces fill, makes tie cells, swaps
       thresholds and adds buffers.
     - High
     - A metal-only stage: the changed nets are routed in a scratch session
       from the release 1.4 DEF with every other net held as special wires
       and M5 as the top layer, and spliced in. A tapped net keeps every
       old wire and gains a branch that ends on its own wire, a net that
       loses a pin is routed again only if it has no wire above M5, the
       clusters' tie cells tie the unused inputs, and fill is left alone.
     - Sign-off's frozen layer items for M6 to M9 and V5 to V8, the nets
       rerouted against the patch's list, and the own clock tree check
       against release 1.4's figures.
     - passed: frozen 13 of 13, no cell added, removed, resized or moved,
       52 nets rerouted of the patch's 54 (two are the freed tie cells'
       nets, with no wire), M6 to M9 and V5 to V8 unchanged by the
       stage's own comparison; clock tree within 0.05 ps of release 1.4's
       at every corner
   * - The revision bits patched at the read data register's input are not
       the RTL. The register holds its value unless a read goes ahead, and
       a read waits a cycle when a write completes, so bit 29 would rise a
       cycle early after a CONTROL read when a CAPABILITY read waits behind
       a write.
     - Medium
     - The patch applies the CAPABILITY load, qualified as the RTL
       qualifies the load, to the read value that the register loads. The
       patch step finds it as the difference between the old and the new
       input of each register, made exactly from local nets by their full
       truth tables over the cones' inputs.
     - Sign-off's equiv and rtl checks, and a bench case for the trace.
     - passed: equiv and rtl; the bench's trace checks ``s_axil_rdata`` at
       every edge, and a planted register-input patch fails it. A first
       patch, matched on random patterns alone, failed equiv and rtl on
       ``rdata_q[28]`` and ``rdata_q[29]``
   * - The new outputs have no buffer at the port. A tie cell drives each
       response pin today, exempt as a constant, and under the first plan
       a NAND, NOR or AOI spare would drive the pin.
     - Medium
     - Each response path ends in a spare INVx2 of the cluster next to the
       pins (cluster 1_0), which the patch step places first, with the gate
       ahead of it giving the complement.
     - Sign-off's electrical port buffer item.
     - passed: electrical 13 of 13
   * - The change's build breaks the requirements' rule for engineering
       changes: the first plan put the new RTL in ``rtl/`` and moved the
       single configuration's frozen table, so release 1.4, whose base
       layers the part carries, would lose its sign-off.
     - Medium
     - ``rtl/``, ``tb/`` and the release 1.4 flow stay, and ``make`` checks
       release 1.4's final DEF and netlist against their checksums. The
       change's RTL and bench are patches in ``eco/`` that make applies to
       a copy, and a second sign-off configuration with the locked limits
       starts its frozen table from the release 1.4 final layout.
     - ``make signoff``, which runs both configurations.
     - passed: ``make signoff`` of a clean clone of 46eee69, SIGNOFF PASS
       on both configurations, release 1.4 rebuilt equal to its checksums
       (``runs/release_1_5.rst``)

Release 1.6
-----------

Release 1.6 mends five faults at the ports and lays the block out again. The
review read the RTL changes of the ingest, sequencer, drain, register block
and top, and the documents' changes, and worked concrete cases through them
in throwaway benches and in the project's bench: a whole header going on to
DATA with its check pending, the first surviving sector from map beat 1,
DISCARD at acceptance in every framing case, the port reset registers of
both domains and the STRIPES request against each row of its reset table, a
core reset in each new state, the inverse load's go and the hold of B's
first pass for e_A of 1, 2, 5 and 10 and N_B of 2 to 12 at both lane counts,
and the drain's early buffer release. It found no fault in the RTL and two
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 26 14

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Four lanes, L = 3, G = 10, A = 12 x 8 with S = 2 and e_A = 1, then
       B = 2 x 1 with one erasure: A's final read at cycle 2459,
       ``inv_load_go`` at 2471, 11 + e_A cycles later, where Stripe
       boundaries gave 10 + e_A. Followed step by step, the text gave a
       delay of e_A + 15 - N_B against its own bound of e_A + 16 - N_B.
     - Low
     - Stripe boundaries gives the go at 11 + e_A cycles after A's final
       read, and 10 + e_A as the syndrome's arrival that the sequencer
       counts.
     - ``test=turnaround`` at both lane counts; the review's sweep of e_A
       and N_B
     - passed: the delay equals max(0, e_A + 16 - N_B) in every case of the
       sweep
   * - Four lanes, A = 12 x 8 with S = 2 and e_A = 1, then B = 3 x 1 with
       e_B = 2: B's slice ends 45 cycles after A's against 38 from the
       Cycles per slice row for the first slice of B (54 against 47 at
       e_A = 10). The pass padding to max(N, 2e) applies to the first slice
       too. The row predates release 1.6.
     - Low
     - The row gives P max(N_B, 2e_B) plus the inverse load's bound.
     - the review's cases with N_B >= 2e_B, which matched the old row
       exactly, and the two cases above
     - the measured 45 and 54 cycles lie within the new row's 46 and 55
