Release 1.5: the metal-only change
==================================

Release 1.5 answers unmapped register words with SLVERR and reads CAPABILITY
revision 2. It is made on the release 1.4 routed layout in the metal layers
alone, with the spare gates that release 1.2 placed for it. This record
gives the runs that made and signed it off, the patch as built, and the
figures against the release's targets.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``release_1_5_try``
     - sign-off of the change's configuration on the first changed layout
       (19 spares, the read data registers' difference matched on random
       patterns)
     - SIGNOFF FAIL: equiv and rtl (``rdata_q[28]`` and ``rdata_q[29]``),
       parasitics (five tapped nets partly unjoined), goals
       (``cells_removed`` 2), record (no row yet); every other check passed
   * - ``release_1_5_record``
     - ``signoff run signoff/ilminster_lrc_1_5.toml --record`` on the
       changed layout of the build inputs of commit 46eee69
     - SIGNOFF PASS, 30 passed, faults 12 of 12, goals 7 of 7, 13 figures
       written to ``runs/signoff.csv``
   * - own checks
     - ``make change-checks``, ``change-check``, ``change-equivalence``,
       ``change-clock-compare``, ``change-path-classes``, ``change-views``,
       ``change-slower-grade``, ``change-test`` on the same layout
     - every check passed
   * - ``release_1_5_make_signoff``
     - ``make signoff`` of a clean clone of 46eee69 with an empty build
       folder and HOME: release 1.3 and release 1.4 rebuilt, the change
       built with its views, the own checks, floorplan checks and
       equivalence of both layouts, the change's clock tree against release
       1.4's, then both configurations
     - release 1.3 and release 1.4 equal to their checksums; the change's
       final DEF and netlist equal to the record build's; every own check
       passed; ``ilminster_lrc`` SIGNOFF PASS, 31 passed, faults 13 of 13,
       record 15 of 15; ``ilminster_lrc_1_5`` SIGNOFF PASS, 31 passed,
       faults 12 of 12, goals 7 of 7, record 15 of 15; exit 0 after
       7,384 s, beside CI and a release run
   * - ``release_1_5_release``
     - ``signoff run --release`` of each configuration with its own
       ``--out``
     - ``ilminster_lrc`` on the clean clone's build: SIGNOFF PASS, 31
       passed, faults 17 of 17, 3,052 s; ``ilminster_lrc_1_5`` on the
       record build, whose changed layout is byte for byte the clean
       clone's: SIGNOFF PASS, 31 passed, faults 16 of 16, 2,164 s
   * - ``make releases``
     - in the clean clone after its sign-off
     - the release 1.0 start and releases 1.1, 1.2 and 1.3 equal to their
       checksums, 616 s
   * - ``release_1_5_ci``
     - ``.ci/run`` in a clean clone of 0d67cbe with an empty HOME, beside
       ``make signoff``
     - passed in 2,015 s (33.6 min); release 1.4's final DEF and the
       change's final DEF equal to the release builds

The try run's three faults had one cause each. The random patterns that
match layout nets to a difference do not reach every state of fourteen
inputs, so a four-net AND matched the CAPABILITY load on 12,288 patterns
and was still not equal to it. The patch step now takes the difference and
the candidate nets by their full truth tables over the cones' inputs, and
only nets whose cones lie within those inputs. The branches that the splice
appended to five tapped nets started at a point inside an old wire, which a
DEF reader does not join to the net, so extraction saw those nets open. The
splice now orders a branch so that each path starts at a point already
drawn. The two tie cells that drove the response pins were left with no
connection, which the frozen comparison counts as removed cells, and each
is now tied to a net of its own with no load.

Patch
-----

The comparison of 36,873 endpoints of the change's synthesized netlist with
release 1.4's found four that differ. The patch step (``make change-patch``)
wrote each one's new logic over nets of the release 1.4 layout:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - New logic
     - Layout nets taken
   * - ``rdata_q[28]`` D
     - old value AND NOT the CAPABILITY load
     - ``u_regs._1043_`` (old D), ``u_regs._0561_``, ``net3767``,
       ``net1762``, ``net1047``
   * - ``rdata_q[29]`` D
     - old value OR the CAPABILITY load
     - ``u_regs._0924_`` (old D), ``u_regs._0574_``, ``net1762``,
       ``net1046``
   * - ``s_axil_bresp[1]``
     - the change's cone, 9 cells, from the write address and valid
       registers
     - seven register outputs
   * - ``s_axil_rresp[1]``
     - the change's cone, 10 cells, from the read address and valid
       registers
     - seven register outputs

Each difference was found among 51 and 63 layout nets within 50 um whose
cones lie within the 14 inputs of the old and new cones. Synthesis mapped
the patch onto the spare kinds in 21 gates, and the mapped gates equal the
cones on 16,384 patterns. Sign-off's equiv and rtl checks prove the result.

.. list-table:: Spares used and left, by cluster and kind
   :header-rows: 1

   * - Cluster
     - AO22x1
     - AOI21x1
     - AOI22x1
     - INVx2
     - NAND2x1
     - NOR2x1
     - XOR2x1
   * - 0_0 (14.6, 17.8 um)
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
   * - 1_0 (40.2, 17.8 um)
     - 0
     - 2
     - 2
     - 2
     - 2
     - 0
     - 0
   * - 2_0 (65.8, 17.8 um)
     - 0
     - 1
     - 0
     - 3
     - 3
     - 2
     - 0
   * - used
     - 0
     - 5
     - 4
     - 5
     - 5
     - 2
     - 0
   * - left of 800
     - 80
     - 75
     - 76
     - 155
     - 155
     - 158
     - 80

Two of the AOI22x1 stand in for AOI21x1 with their B inputs joined, since
cluster 1_0 had no AOI21x1 left. The port inverters are
``spare_1_0_INVx2_0`` (``s_axil_bresp[1]``) and ``spare_1_0_INVx2_1``
(``s_axil_rresp[1]``).

Wiring
------

The metal-only stage (``make change``) routed 54 nets with every other net
held (the stage's record, ``build/change/route/record.txt``):

.. list-table::
   :header-rows: 1

   * - Nets
     - Class
     - New wire, um
   * - ``metal_01`` to ``metal_17``
     - new, between spares
     - 0.13 to 1.96, and 26.33 and 27.86 between clusters 0_0 and 1_0
   * - ``metal_out_0``, ``metal_out_1``
     - new, to the D pins of ``rdata_q[28]`` and ``rdata_q[29]``
     - 8.99 and 16.13
   * - ``metal_tie_out_2``, ``metal_tie_out_3``
     - new, the freed tie cells' outputs
     - none
   * - ``s_axil_bresp[1]``, ``s_axil_rresp[1]``
     - routed again, from the port inverters
     - 26.59 and 23.09
   * - ``u_regs._1043_``, ``u_regs._0924_``
     - routed again, the old D nets
     - 9.66 and 16.99
   * - nine ``spare_*_tie_lo*_net``
     - routed again, after the spare inputs left them
     - 0.56 to 2.70
   * - fourteen address and valid register outputs
     - tapped, old wires kept
     - branches of 12.28 to 42.87
   * - ``net1046``, ``net1047``, ``net1762``, ``net3767``,
       ``u_regs._0561_``, ``u_regs._0574_``
     - tapped, old wires kept
     - branches of 17.09 to 73.56

Every new wire lies on M1 to M5 and V1 to V4. The stage's comparison of the
finished DEF with release 1.4's by layer:

.. code-block:: text

   layer       start      final   removed     added
   M1         254790     254807        69        86
   M2         882826     882968       173       315
   M3         712155     712476        39       360
   M4         292199     292760         9       570
   M5         154653     155014         4       365
   M6          52824      52824         0         0  held
   ...
   V4          75352      75590         2       240
   V5          23608      23608         0         0  held
   Held layers changed: none

The masks that change are M1, M2, M3, M4, M5, V1, V2, V3 and V4.

Sign-off, run ``release_1_5_record``
------------------------------------

.. code-block:: text

   PASS  frozen       13 of 13 items passed
         base_layers, ports, pins, pin_order, outline: 0 changes
         layer/M6 ... layer/M9, layer/V5 ... layer/V8: 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52
   PASS  equiv        6 of 6 items passed
         registers: 17703 of 17703 registers' next states proved equal to the synthesised netlist
         outputs: 110 of 110 outputs proved equal to the synthesised netlist
   PASS  slack        36 of 36 items passed
         setup/func/SS  0.032597 ns, s_axis_tdata[2] to u_ingest.main_data_q[2]$_DFFE_PP_/D
         hold/func/FF   0.005166 ns, u_ingest.buf_wr_data_q[20]$_DFFE_PP_/QN to u_stripe_buffer.write_data_q[20]$_DFF_P_/D
   PASS  goals        7 of 7 items passed
         nets_rerouted  52 (at most 54)
   SIGNOFF PASS ilminster_lrc_1_5: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check counts 52 nets rerouted, two fewer than the patch's 54,
since the two freed tie cells' nets carry no wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.5
     - Release 1.4
   * - base layers, held masks M6 to M9 and V5 to V8
     - unchanged
     - unchanged (sign-off frozen)
     -
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0 (sign-off frozen)
     -
   * - setup at SS, func, 588 ps
     - at least +10 ps
     - +32.6 ps (TT +98.5, FF +128.0) (sign-off slack)
     - +32.9 ps
   * - response outputs at SS and FF, 700 ps budget at 1,176 ps
     - met
     - setup ``s_axil_bresp[1]`` +199.8 / +314.8 ps, ``s_axil_rresp[1]``
       +123.5 / +274.1 ps; hold at FF +59.8 / +70.7 ps (own class report)
     - constant outputs
   * - read data inputs ``rdata_q[28]``, ``rdata_q[29]`` at SS and FF
     - met
     - setup +196.4 / +346.9 and +136.7 / +320.0 ps; hold at FF +55.0 and
       +58.1 ps (own class report)
     -
   * - accumulator loops at SS with OCV
     - all 40 met
     - 40 met, multiply-accumulate +54.3 ps, Horner +67.7 ps (own loop
       check)
     - +54.3 / +68.0 ps
   * - hold SS / TT / FF, func and shift
     - at least +3 ps
     - +19.5 / +14.0 / +5.2 ps (sign-off slack)
     - +19.7 / +14.0 / +5.2 ps
   * - insertion / spread at SS, TT, FF
     - release 1.4's
     - 303.97/46.80, 238.85/37.66, 204.77/32.96 ps, within 0.05 ps of
       release 1.4's (own clock tree check, both modes)
     - 303.92/46.83, 238.81/37.66, 204.74/32.96 ps
   * - power at TT / static drop per rail
     - at most 72 mW / 1.0%
     - 70.30 mW / 0.66% VDD, 0.74% VSS (sign-off power and ir)
     - 70.30 mW / 0.66%, 0.74%
   * - SLVT share, placed cells, utilization
     - unchanged
     - 10.97%, 78,765, 70.74% (own checks, sign-off size)
     - 10.97%, 78,765, 70.74%
   * - hold repair cells
     - at most 1,600
     - 539 (own check)
     - 539
   * - cycles per 192-sector slice
     - 3,072
     - 3,072 (sign-off bench)
     - 3,072

The setup slack at SS moved by 0.35 ps and the loops by up to 0.3 ps,
because the new wires add capacitance to 53 clock nets and some data nets
in the extraction. The own class report (``make change-path-classes``)
times the output budgets as sign-off does since the output-port trace
(``runs/output_port_classes.rst``). The plan's estimate for the write
response, +35 ps with the address registers 75 um from the pin, does not
apply to release 1.4, whose address and valid registers lie within 10 um
of both response pins.

The 1.45 GHz grade from the changed layout (``make change-slower-grade``):
setup at SS at 690 ps +134.4 ps (stream inputs), arithmetic +154.7 ps,
outputs +191.7 ps, and 60.18 mW from sign-off's instance table scaled by
588/690 with the SRAMs at 2.0 and 1.2 mW.

Equivalence
-----------

``make change-equivalence`` proves the changed layout's netlist against the
change's synthesized netlist and RTL. The layout job with the clock gate
copies gave no answer, and the job with paired registers and clock gates
as enables proved every point, so the step's claim is paired registers
with clock gates as enables (``tools/README.rst``, Equivalence).
