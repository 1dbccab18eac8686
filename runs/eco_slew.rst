Slew change on the routed layout
================================

The second whole sign-off run (commit c67ff2e) failed only the electrical
check, on two hold buffers::

    fail slew/func/SS: 2 pins over; worst hold10565/Y 0.3317 ns (at most 0.32), hold10570/Y 0.3215 ns (at most 0.32)

Both are BUFx2 cells that hold repair put on stripe-buffer write-data nets,
each of which runs along a column to six SRAM pins. Repair at global routing
comes before hold repair, so nothing fixed their slew afterwards, and the
global-route report already showed 14 such buffers over 320 ps.

The ``eco`` stage reads the routed database, extracts it, and upsizes each
buffer whose slew at SS is within 5% of the kit's 320 ps limit, one drive
step at a time. It legalizes the resized cells alone, routes the nets of every
cell that moved again, and fails if a slew is still over, hold is negative or
the router leaves a marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers resized
     - Nets routed again
     - Setup SS (ps)
     - Hold (ps)
     - Result
   * - limit 320 ps (the stage as committed)
     - 6, BUFx2 to BUFx3
     - 12
     - +41.0
     - +5.8
     - pass, 0 router markers, 25 s
   * - limit 60 ps (a bad setting, to see the stage fail)
     - 1,493
     - 2,570
     - +42.9
     - -2.2
     - FAIL, cells other than buffers left over

Sign-off then passed on the layout (``runs/signoff_excerpt.txt``). Setup and
hold are the stage's own figures on its extraction.
