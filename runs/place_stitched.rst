Placement with scan chains stitched
===================================

The CI flow at commit 52c168f took the full design from synthesis to a placed
database with all 16 scan chains stitched by location after global placement
(18,872 core flops over 15 chains, 296 control flops on one). Setup at SS with
placement parasitics, ideal clocks, OCV and uncertainty came to -48.0 ps WNS
and -145.8 ps TNS, against +26.7 ps and 0 ps for the trial placement at
6f9a2df, which had the scan flops swapped in but no chains.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst (ps)
     - Endpoints
   * - reconstruction ``operand_syndrome`` to ``accumulator``
     - -48.0
     - 71
   * - drain ``queue_head`` to ``desc_ready``
     - -14.0
     - 1
   * - syndrome ``accumulator`` to ``accumulator``
     - -4.1
     - 529

The worst path starts at one bit of the syndrome operand register of
reconstruction slice 0. The stitched SI connections load those flops and the
placer moved them away from the multiplier. Placed timing is outside the 5%
target (-35 ps). The next step is to read that path's placement and to
register the operand closer to the multiplier or to buffer the scan load,
then rerun placement. No clock tree, routing or sign-off run has been made.
