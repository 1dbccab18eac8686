Register clock gate checks
==========================

Release 1.3 clocks three register groups through gates of their own, each an
``lrc_clock_gate`` whose latch takes the enable while the core clock is low.
The gated registers keep their if-conditions, so a register loads only when
its condition holds and its gated clock rises at the edge that ends that
cycle. The ingest and drain gates are built inside ``g_context_gate`` and
``g_holding_gate`` when the top sets ``CLOCK_GATES``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Gated clock
     - Enable
   * - ``u_ingest.g_context_gate.u_context_gate``
     - ``u_ingest.context_clk``
     - ``context_load``
   * - ``u_matrix_builder.u_build_gate``
     - ``u_matrix_builder.build_clk``
     - ``build_load``
   * - ``u_drain.g_holding_gate.u_holding_gate``
     - ``u_drain.holding_clk``
     - ``holding_load``

The property
------------

``tb/lrc_register_gate_checks.sv`` is bound into ``lrc_ingest``,
``lrc_matrix_builder`` and ``lrc_drain``. For each gate it forms the load
condition of every register group from the unit's registers, rather than
reading the enable, so that an enable that misses a condition fails. At each
falling edge of the core clock it samples the conditions, ``rst`` and
``scan_en``, and it counts the gated clock's rising edges up to the next
falling edge. A cycle outside reset and shift in which any condition holds
needs at least one gated edge, a cycle in shift needs one too, and no cycle
may have two. A cycle whose conditions are unknown is counted apart and not
judged.

.. list-table::
   :header-rows: 1

   * - Gate
     - Condition (name in the report)
     - Registers loaded
   * - context
     - ``state_q[HUNT] && main_valid_q && main_user_q && !ctx_valid_q`` (``ctx_capture``)
     - ``ctx_q``, ``header_*_q``
   * - context
     - ``state_q[HEADER] && main_valid_q`` (``header_take``)
     - ``ctx_q.erased``, ``header_*_q``
   * - context
     - ``state_q[HEADER] || state_q[CHECK]`` (``header_or_check``)
     - ``sectors_full_q``, ``ctx_q.sectors``
   * - context
     - ``beat_count_valid_q``
     - ``ctx_q.erasures``
   * - context
     - ``state_q[CHECK] && flags_ready && token_space`` (``decide``)
     - ``ctx_q.erasures``, ``ctx_q.erased``, ``ctx_q.flags``
   * - context
     - ``check_pending_q && flags_ready && token_space`` (``check_done``)
     - ``ctx_q.flags``, for a header check that completes in DATA
   * - build
     - ``state == IDLE && ctx_valid`` (``idle_ctx_valid``)
     - ``stripe``, ``locals``, ``globals``, ``local_base``, slots
   * - build
     - ``state == FINALIZE && globals_needed > global_limit`` (``finalize_checks``)
     - ``stripe.flags[FLAG_CHECKS]``
   * - build
     - ``state == SOLVE && solve_done && solve_singular`` (``solve_singular``)
     - ``stripe.flags[FLAG_SINGULAR]``
   * - build
     - ``state == SETUP`` (``setup``)
     - ``boundary``, ``last_drive``
   * - build
     - ``SETUP``, ``FINALIZE``, ``SELECT && scanning`` or ``WALK`` (``chunk``)
     - ``chunk``, ``chunk_next``
   * - build
     - ``state == SELECT`` (``select``)
     - ``position``, ``erased_row``
   * - build
     - ``state == SELECT && row_valid`` (``select_row``)
     - ``last_row``
   * - build
     - ``state == FINALIZE`` (``finalize``)
     - slots
   * - build
     - ``state == SELECT && row_valid && take_local`` (``select_local``)
     - ``slot_base``, ``slot_local``, ``slot_row``
   * - build
     - ``mat_wr_en``
     - ``slot_base``
   * - holding
     - ``desc_valid & desc_ready`` (``queue_push``)
     - ``queue[queue_tail]``
   * - holding
     - ``desc_valid & ~desc[64]`` (``slice_desc``)
     - ``size[desc[4]]``
   * - holding
     - ``head_valid & head_status & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~status_waiting & credit_ok`` (``status_issue``)
     - ``status_copy``
   * - holding
     - ``stage2_valid``
     - ``stage3_data``
   * - holding
     - ``stage3_valid | status_issue`` (``in_valid``)
     - ``spill[spill_tail[1:0]]``

At the end of a run each gate prints its loading cycles and, per condition,
the cycles in which it held and those in which it held alone::

    REGISTER GATE lrc_tb.dut.u_drain.u_holding_gate_checks.u_check: 744 loading cycles checked in 29460 cycles, 732 active, 5 in reset, 0 in shift, 0 unknown, 0 missing, 0 extra
    REGISTER LOADS lrc_tb.dut.u_drain.u_holding_gate_checks.u_check: queue_push 12/3 slice_desc 9/0 status_issue 3/0 stage2_valid 720/9 in_valid 723/9

A gate fails the run when its unit was active (an input beat held in the
ingest, a context offered or a state other than IDLE in the builder, a
descriptor or a result in the drain) and no loading cycle was checked.

Running the checks
------------------

``tb/gate_checks.sh`` builds the SRAM and register gate checks together and
now runs the twelve runs of ``tb/run.sh``, so that every condition of the
table holds in at least one run (``flags`` brings ``finalize_checks`` and
``solve_singular``). Each ``PASS`` line gives the loading cycles per gate,
and the runner ends with each gate's sums over all runs. A run passes when
the bench passes, the three ``REGISTER GATE`` lines are present and none
counts a missing or extra edge, and the runner fails where a gate loaded in
no run. ``make test`` runs it in Verilator and in the simulator.

Results on the release 1.3 RTL
------------------------------

Both runners ran on commit 8f0da83 (RTL of 2296f02). All twelve runs pass
in both simulators with the same loading cycles. The four-state simulator
ends one cycle earlier and leaves one cycle unknown before the first reset
edge. The whole runner took 49 s in Verilator (36 s of it the build, three
threads) and 21 s in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles (Verilator)
     - Context
     - Build
     - Holding
   * - ``workload``
     - 29,460
     - 27
     - 681
     - 744
   * - ``random``, seed 1
     - 231,492
     - 2,141
     - 13,075
     - 13,058
   * - ``random``, seed 2
     - 238,984
     - 2,061
     - 12,971
     - 13,430
   * - ``random``, seed 3
     - 236,078
     - 2,060
     - 13,010
     - 11,956
   * - ``flags``
     - 465,344
     - 393,651
     - 131,605
     - 131,466
   * - ``review``
     - 65,004
     - 441
     - 4,867
     - 4,137
   * - ``in_flight``
     - 17,246
     - 108
     - 1,004
     - 880
   * - ``config``
     - 41,372
     - 1,088
     - 1,363
     - 1,300
   * - ``framing``
     - 87,234
     - 539
     - 7,211
     - 4,039
   * - ``resets``
     - 17,246
     - 645
     - 641
     - 415
   * - ``axil``
     - 7,676
     - 1,116
     - 339
     - 328
   * - ``vectors``
     - 11,074
     - 54
     - 288
     - 202
   * - All runs
     -
     - 403,931
     - 187,055
     - 181,955

In ``flags`` the ingest sits in CHECK for most of the run while it waits for
token space, and every such cycle loads ``sectors_full_q``. Cycles per
condition over the twelve runs, as held / held alone:

.. list-table::
   :header-rows: 1

   * - Gate
     - Conditions
   * - context
     - ``ctx_capture`` 67,516 / 67,516, ``header_take`` 2,765 / 0, ``header_or_check`` 336,415 / 265,162, ``beat_count_valid_q`` 2,765 / 0, ``decide`` 66,603 / 0
   * - build
     - ``idle_ctx_valid`` 66,603 / 66,603, ``finalize_checks`` 45 / 0, ``solve_singular`` 29 / 29, ``setup`` 66,603 / 0, ``chunk`` 109,529 / 37,671, ``select`` 5,926 / 123, ``select_row`` 3,842 / 0, ``finalize`` 671 / 0, ``select_local`` 2,530 / 0, ``mat_wr_en`` 9,552 / 9,552
   * - holding
     - ``queue_push`` 67,513 / 66,589, ``slice_desc`` 911 / 0, ``status_issue`` 66,601 / 0, ``stage2_valid`` 37,738 / 10,123, ``in_valid`` 104,338 / 10,129

A condition that never holds alone is always covered by another, so an
enable without that term alone still opens the gate in every loading cycle.

Planted faults
--------------

``tests/faults/late_gate_enable.py`` finds the gate instance by name, also
inside a generate block, and places the delay register beside it in the
block. ``tests/faults/drop_gate_term.py`` takes one term out of the
assignment of an enable (``--module``, ``--enable``, ``--term``) and runs
the gate check runner on the copy. Both pass only when a run fails on the
register gate property (``--expect "Register gate checks"`` for the first).
Each fault ran with the twelve runs in each simulator, for example::

    python3 tests/faults/late_gate_enable.py --module lrc_ingest --instance u_context_gate \
        --expect "Register gate checks" simulator
    python3 tests/faults/drop_gate_term.py --module lrc_drain --enable holding_load \
        --term "(desc_valid & ~desc[64])" verilator

.. list-table::
   :header-rows: 1

   * - Fault
     - Verilator, 12 runs
     - Simulator, 12 runs
     - Wall time, Verilator / simulator
   * - ``context_load`` one cycle late
     - 12 fail on the property
     - 12 fail on the property
     - 38 s / 8 s
   * - ``build_load`` one cycle late
     - 12 fail on the property
     - 12 fail on the property
     - 41 s / 9 s
   * - ``holding_load`` one cycle late
     - 12 fail on the property
     - 12 fail on the property
     - 43 s / 5 s
   * - ``build_load`` without ``mat_wr_en``
     - 12 fail on the property
     - 12 fail on the property
     - 38 s / 8 s
   * - ``context_load`` without ``beat_count_valid_q``
     - 12 pass (missed)
     - 12 pass (missed)
     - 53 s / 19 s
   * - ``holding_load`` without ``desc_valid & ~desc[64]``
     - 12 pass (missed)
     - 12 pass (missed)
     - 55 s / 19 s

First failing lines of ``test=workload`` in Verilator::

    context late:  [115000] %Error: ... u_ingest.u_context_gate_checks.u_check: no gated clock edge in cycle 165, loads 00001
    build late:    [121000] %Error: ... u_matrix_builder.u_build_gate_checks.u_check: no gated clock edge in cycle 174, loads 0000000001
    holding late:  [1127000] %Error: ... u_drain.u_holding_gate_checks.u_check: no gated clock edge in cycle 1633, loads 00011
    mat_wr_en:     [433000] %Error: ... u_matrix_builder.u_build_gate_checks.u_check: no gated clock edge in cycle 627, loads 1000000000

The loads are printed with the last condition of the table first. The
bench also fails these runs later on its data. In the simulator, which
runs on after the property fails, ``test=workload`` with ``mat_wr_en`` taken
out stops at the bench's error limit with 16 missing edges in the builder.

Results on the release 1.6 RTL
------------------------------

Release 1.6 moves a whole header on to DATA at once and completes its check
there, and each port register takes a port reset one edge ahead of the
staged reset. The table above is that of the locked
``tb/lrc_register_gate_checks.sv`` that follows it: the ``decide`` row takes
the header check's own condition and the ``check_done`` row the loads of a
check that completes in DATA. The copy before it had ``decide`` as
``state_q[CHECK] && next_ready && token_space`` and no ``check_done`` row.

Both runners ran on the release 1.6 RTL (that of commit 8ae552b) with
``test=resets`` holding the STRIPES read whose control reset pin is first
sampled low at its sample edge. All twelve runs pass in both simulators
(``GATE_BUILD=build/gc39 tb/gate_checks.sh`` and the same with
``simulator``), with the same sums over the twelve runs::

    u_ingest: 336342, ctx_capture 67516/67516, header_take 2768/0, header_or_check 266441/197560, beat_count_valid_q 2768/1534, decide 65755/0, check_done 851/851
    u_matrix_builder: 187061, idle_ctx_valid 66606/66606, finalize_checks 45/0, solve_singular 29/29, setup 66606/0, chunk 109532/37671, select 5926/123, select_row 3842/0, finalize 671/0, select_local 2530/0, mat_wr_en 9552/9552
    u_drain: 179337, queue_push 67516/66596, slice_desc 911/0, status_issue 66604/0, stage2_valid 37738/7503, in_valid 104341/7502

Every ``check_done`` cycle is one in which no other row loads, so the
enable's ``check_pending_q`` term is the only one that opens the gate
there. With that term taken out::

    python3 tests/faults/drop_gate_term.py --module lrc_ingest --enable context_load \
        --term check_pending_q verilator

the copy fails all twelve runs on the property in Verilator (48 s) and in
the simulator (24 s), ``test=random,seed=1`` first with::

    u_ingest.u_context_gate_checks.u_check: no gated clock edge in cycle 183, loads 100000

With the copy before it, the same RTL without the term passed
``test=random,seed=1`` in Verilator with ``decide 0/0`` and no row for
those cycles.

``beat_count_valid_q`` now holds alone in 1,534 cycles, those of a map
count that lands while a header check is pending in DATA. The enable's
``check_pending_q`` term opens the gate in them, and
``tests/formal/context_beat_count.py`` proves that the count never holds
outside HEADER, CHECK and a pending check. Taking the
``beat_count_valid_q`` term out of the enable (``drop_gate_term.py ...
--term beat_count_valid_q``) still passes all twelve runs in both
simulators (61 s and 25 s, ``FAULT MISSED``), as the next section gives.

The two terms that the bench misses
-----------------------------------

Neither term is caught by the property, because in no run does its
condition hold in a cycle that no other term of the enable covers (``beat_count_valid_q``
2,765 / 0 and ``slice_desc`` 911 / 0 above, and 0 alone as well over
``random`` seeds 4 to 12). The gate therefore opens in every cycle that the
two groups load, with or without the term, and no check on the gated clock
can tell the difference on this traffic.

For the ingest the term is redundant in every state reachable from reset.
``tests/formal/context_beat_count.py`` copies the ingest, adds three
assertions (``state_q`` one-hot, ``group_valid_q`` only in HEADER or in
CHECK before ``walk_start_q`` is set, ``beat_count_valid_q`` only in HEADER
or CHECK) and proves them by k-induction from a reset in the first cycle
(2 s, ``successful proof by k-induction``). A map beat is counted two
cycles after it is taken in HEADER, and the walk needs three cycles after
CHECK is entered before ``decide``, so CHECK always covers the count. With
``--weaken`` the last assertion leaves out CHECK and fails at step 6, as it
must. The term can be taken out of ``context_load`` without loss.

For the drain, ``desc_valid & ~desc[64]`` alone means a slice descriptor
offered while ``desc_ready`` is low, that is while the descriptor queue is
full, with no beat entering the output stage and no read in stage 2. No run
reached that state. Whether the sequencer can offer a slice descriptor to a
full queue was not decided, so it is open whether this term is needed. If
it can, ``size`` would load only at the push, after ``busy`` has already
claimed the buffer.

Not checked
-----------

- The bench never raises ``scan_en``, so the shift rule ran in no cycle.
- The checks run on the RTL only, not on the gate-level netlist, and the
  layout's gate copies (``u_icg_copyN``) are not seen by them.
- The rule that fails an active unit with no loading cycle, and the
  runner's rule for a gate that loaded in no run, were each seen to fail
  once, in a scratch copy whose ingest conditions were tied to zero
  (``the unit was active in 24429 cycles and no loading cycle was checked``
  and ``no loading cycle checked in any run: u_ingest``, simulator,
  ``test=workload``).
- ``make test`` was not run whole. Its two gate check steps were run as
  above. The formal proof is not part of ``make test``.
