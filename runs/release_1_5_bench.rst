Release 1.5 testbench
=====================

Release 1.5 answers an access to an unmapped register word with SLVERR and
reports revision 2 in CAPABILITY. The locked release 1.4 benches in ``tb/``
expect OKAY everywhere and revision 1, so the release 1.5 checks are a patch,
``eco/release_1_5_tb.patch``, which you apply to a copy after the RTL patch.
The checks were written from the Ports, Registers and Accesses sections of
the Ilminster-LRC interface specification, not from the RTL patch. The runs
below were made on the patch of commit 967d399 (commit 66c9b42 changed only
a comment, and ``test=axil``, ``test=resets`` and the unit bench passed again
on it) and the RTL patch of commit b664160, while other builds shared the machine, so the times are a guide.

What the patch checks
---------------------

The top-level bench (``tb/lrc_tb.sv``) and the front-end unit bench
(``tb/unit/lrc_front_tb.sv``) both check the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Response and data of all 64 words for reads and writes, at byte
       offsets 0 to 3: OKAY for 0x00 to 0x28 and 0x40 to 0x64, SLVERR for
       0x2C to 0x3C and 0x68 to 0xFC, read data zero and writes ignored
     - ``test=axil``, unit bench
   * - CAPABILITY 0x2818_0A02, and 0x2818_0A04 at four lanes
     - every run, unit bench
   * - Each response zero while its valid is low, and held with its valid
       while the ready is low, at every control edge of the run
     - response monitor in both benches
   * - ``s_axil_rdata`` changes only at an edge at which ``s_axil_rvalid``
       rises
     - response monitor in both benches
   * - Ready held low for 1 to 4 cycles on mapped and unmapped words
     - ``test=axil``, unit bench
   * - Mapped and unmapped writes and reads back to back, each address
       presented as soon as the one before it is taken
     - ``test=axil``, unit bench
   * - An unmapped write with a read in the same cycle, and a mapped write
       with an unmapped read
     - ``test=axil``, unit bench
   * - A read of CONTROL, then a CAPABILITY read taken at the edge A at
       which a write completes: ``s_axil_rvalid`` rises at A + 2 and the
       read data keep the CONTROL value until then (design review, case 34)
     - ``test=axil``, unit bench
   * - A control reset while a write and a read wait with SLVERR: both
       valids and both responses drop, and the next accesses are answered
     - ``test=axil``, unit bench
   * - STRIPES read answers OKAY with its counts, and a write to it OKAY
     - ``test=axil``, ``test=resets``, unit bench

The master of the top-level bench takes the ready hold as an argument of
each access. A setting written to a shared variable and written back after a
loop of accesses was dropped by the Verilator build (the first assignment was
removed as dead), so no hold took place until the value travelled with the
request.

To build the copy and run it::

    git archive HEAD design.json rtl tb tests/cases model tools/simulate.sh | tar -x -C build/copy
    cd build/copy
    patch -p1 < $PWD/../../eco/release_1_5_rtl.patch
    patch -p1 < $PWD/../../eco/release_1_5_tb.patch
    tb/unit/run.sh lrc_front_tb
    PERIOD_NS=0.588 tb/run.sh verilator
    PERIOD_NS=0.588 BENCH_LANES=4 tb/run.sh verilator test=axil
    PERIOD_NS=0.588 tb/run.sh simulator

``tools/simulate.sh`` must be in the copy for ``tb/run.sh simulator``.

Results on the release 1.5 RTL
------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``tb/unit/run.sh lrc_front_tb``
     - pass, 7,773 checks
     - 34 s with the build
   * - ``PERIOD_NS=0.588 tb/run.sh verilator``
     - 12 of 12 pass, 3,072 cycles per slice
     - build 38 s, runs 12.5 s wall, 24.7 s CPU together
   * - ``PERIOD_NS=0.588 BENCH_LANES=4 tb/run.sh verilator test=axil``
     - pass
     - build 67 s, run 0.3 s
   * - ``PERIOD_NS=0.588 tb/run.sh simulator test=axil``
     - pass
     - 1 s
   * - ``PERIOD_NS=0.588 tb/run.sh simulator``
     - 12 of 12 pass
     - 6.9 s
   * - ``signoff run build/try15.toml --only bench,mutants``
     - bench 16 of 16, mutants 27 of 30 and 18 of 20
     - 62 s and 339 s
   * - ``signoff run build/try15.toml --only mutants --seed 2``
     - mutants 27 of 30 and 18 of 20
     - 363 s
   * - ``python3 -m pytest -q tests``
     - 68 passed
     - 5.4 s

The release 1.4 bench's twelve runs took 18.9 s of CPU together on the same
machine, and ``test=axil`` grew from 0.15 s to 0.24 s. The run of
``test=axil`` ends with::

    512 SLVERR responses, 171 control cycles with a response held under back-pressure
    110 STRIPES reads cleared s_axil_rdata before s_axil_rvalid rose
    BENCH PASS

The configuration ``build/try15.toml`` is ``signoff/ilminster_lrc.toml``
with ``design`` pointing at a description of the patched copy. The draw with
the default seed put four mutants in the register block and the draw with
seed 2 put seven there (among them the read data load condition and
``rvalid_q``), and every one was caught. Neither draw hit the new response
decode, which the planted faults below cover. The survivors lie outside the
register block:

.. list-table::
   :header-rows: 1

   * - Seed
     - Mutant
     - Place
   * - 1
     - 13
     - ``lrc_gf_inverter.sv:80``, ``ready`` stuck at 1
   * - 1
     - 14
     - ``lrc_scan_out.sv:13``, a clock gate's ``scan_en`` stuck at 1
   * - 1
     - 25
     - ``u_sequencer.line_control``, bit 11 of a constant in a memory write
   * - 1
     - 90
     - ``lrc_reconstruction_slice.sv:83``, a reset constant inverted
   * - 1
     - 94
     - ``lrc_syndrome_array.sv:86``, a reset constant inverted
   * - 2
     - 10
     - ``lrc_reconstruction_array.sv:140``, ``rec_idle`` term stuck at 0
   * - 2
     - 16
     - ``lrc_scan_out.sv:13``, a clock gate's ``scan_en`` stuck at 1
   * - 2
     - 26
     - ``lrc_matrix_builder.sv:323``, a constant bit in ``mat_wr_col``
   * - 2
     - 96
     - ``lrc_matrix_builder.sv:221``, the ``SETUP`` case match stuck at 1
   * - 2
     - 105
     - ``lrc_matrix_builder.sv:479``, ``state == FINALIZE`` inverted

Release 1.4 RTL under the patched bench
---------------------------------------

On a copy without the RTL patch, every top-level run fails at its first
CAPABILITY read, and ``test=axil`` then fails at the first unmapped word::

    ERROR cycle 21: CAPABILITY reads 18180a02, revision 1 where 2 is expected
    ERROR cycle 29: register 00 reads 18180a02, expected 28180a02 (mask ffffffff)
    ERROR cycle 118: s_axil_rresp is 00 for a read of 2c, expected 10

The unit bench fails 307 checks, first ``CAPABILITY: read 0x18180a04 at
0x00, expected 0x28180a04`` and then ``write to 0x30 answered 00, expected
10``.

Planted faults
--------------

Each fault below was planted in a scratch copy of the patched register block
and run with ``test=axil`` and the unit bench. Both fail on every one.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure in ``test=axil``
   * - ``s_axil_bresp`` not qualified by ``bvalid``
     - ``s_axil_bresp is 10 while s_axil_bvalid is low``
   * - Decode one word short (0x2C mapped)
     - ``s_axil_rresp is 00 for a read of 2c, expected 10``
   * - Bit 29 set at the read data register's input while a CAPABILITY read
       waits
     - ``s_axil_rdata is 20000001 before s_axil_rvalid rises``
   * - Read data loaded while the read waits behind a write
     - ``s_axil_rdata changed from 00002c19 to 00000000 at an edge at which
       s_axil_rvalid did not rise``
   * - ``s_axil_bresp`` decoded from the address port instead of the held
       address
     - ``s_axil_bresp is 00 for write 4 of a burst, to fc, expected 10``

The last fault shows only in the bursts, where the next address stands on
the port while a response waits.

Open
----

A read of STRIPES clears ``s_axil_rdata`` at A + 1 and loads the counts at
A + 2, where ``s_axil_rvalid`` rises. The interface specification (Accesses)
allows the read data to change only at the edge at which ``s_axil_rvalid``
rises, and release 1.4 behaves the same way, so either the specification
gains this exception or the register block stops loading the read value for
a STRIPES read. Until that is decided, both benches accept exactly this
change (to zero, before ``s_axil_rvalid`` rises, while a read of STRIPES is
open), count it and print the count. Any other change fails.

Not run: the gate-level runs of sign-off, coverage, the other eleven runs at
four lanes, and the other three unit benches.
