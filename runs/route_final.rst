Routed block and sign-off timing
================================

The flow ran from synthesis to GDS in one make call (about 5 minutes on 8
threads, of which detailed routing took 30 to 90 seconds), on the floorplan
with the macro changes of the record on routing at the SRAM pins. Global
routing ended with no overflow, and the router left no marker. The sign-off
command was run with ``--only slack,electrical,clocks`` on each routed DEF.

First routed DEF
----------------

Timing repair after the tree and after global routing kept 5 ps of hold
margin. Sign-off passed slack in both modes and corners (setup +27.3 ps, hold
+0.5 ps) and the clock checks, and failed one electrical item::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

The scan output gates drive their ports directly. The flow's port buffering
passes them by, because their outputs are constant under the functional
mode's case analysis. The scan stitch now puts a buffer between each gate and
its port.

Hold margin
-----------

With the stage report reading extracted parasitics, hold at FF missed after
detailed routing by up to 4.8 ps with the 5 ps margin, and by 1.8 ps with
10 ps, on SRAM inputs in the stripe buffer channels and on one scan input
path. Sign-off then found one SRAM data input 2.1 ps short in both modes::

    fail hold/func/FF: -0.002133 ns (at least 0), u_stripe_buffer.write_data_q[96]$_DFF_P_/QN
      to u_stripe_buffer.g_half[1].g_bank[0].u_bank.u_macro/wd_in[32]; 1 of 41650 endpoints miss

The channel wires to the SRAM pins change most between the global routing
estimate and extraction. Rather than raise the margin everywhere (5 ps more
cost about 1,500 buffers), the flow holds the SRAM clock pins to an 18 ps hold
uncertainty during repair, 10 ps above the constraints' 8 ps.

.. list-table:: After detailed routing, extracted, flow report
   :header-rows: 1

   * - Hold margin
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - 5 ps
     - +19.9
     - -4.8
     - not recorded
   * - 10 ps
     - +41.9
     - -2.0
     - 4,930
   * - 10 ps, 18 ps at SRAM clock pins
     - +39.6
     - +2.3
     - 5,259

The setup figures differ also because the RTL changed between these runs.
