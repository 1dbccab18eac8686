Routing at the SRAM pins
========================

Global routing stopped before it began, with DRT-0073 on the two output
buffers::

    [ERROR DRT-0073] No access point for u_drain.u_buffer1.u_macro/rd_out[0] (fakeram7_128x64).
    276 pins have none ... 276 pins of blocks lie on no track of their layer

The macro script places the output buffers at a row boundary with an exact
position. Their M4 pins then sit 30 nm off the M4 tracks (pitch 48 nm, offset
12 nm). The banks happen to land on the tracks.

With the output buffers placed without ``-exact``, which snaps their pins to
the tracks, the design routed with no overflow. Detailed routing then left 9
metal spacing markers on M4, all at pins where two banks (or the two output
buffers) abut, as at ``u_stripe_buffer.g_half[0].g_bank[2]`` at y 87.36 um.
A gap of two rows (0.54 um) between stacked macros cleared them.

.. list-table::
   :header-rows: 1

   * - Macro placement
     - Global routing
     - Router markers
   * - as committed
     - stops, 276 pins without access
     - not reached
   * - output buffers snapped to tracks
     - 0 overflow
     - 9, M4 spacing at abutting macros
   * - and 0.54 um between stacked macros
     - 0 overflow
     - 0

Both changes are now in the floorplan's macro script. The runs above were
made from a copy of that script passed to the flow, before it was changed.
The floorplan check still passes with the gaps, since the top bank stays
against the north edge.
