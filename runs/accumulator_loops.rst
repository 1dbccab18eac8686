Accumulator loops at four lanes
===============================

``make checks`` times every Horner accumulator loop and every
multiply-accumulate loop of the final layout at SS, with the layout's
extracted parasitics, propagated clocks and a derate of 0.95 early and 1.05
late. A Horner loop runs from a lane's accumulator through the multiply by
the check's base back into the same accumulator. A multiply-accumulate loop
also starts at the slice's operand registers, which feed the multiplier. The
check finds the registers by name, expects ten slices of each kind with one
loop per lane, and fails on a negative slack, an unconstrained accumulator
input, or a loop that is missing or extra.

The layout is the four-lane final layout built from commit aec3375, whose
layout scripts and constraints are the same as those of commit b48d4de,
which added the check. All 80 loops meet setup. The multiply-accumulate
loops are the tighter kind, limited by the coefficient operand register,
which drives all four lanes' multipliers::

    worst horner loop: slice 6 lane 1, slack 79.4 ps, latency 228.3 ps launch, 188.7 ps capture
    worst multiply-accumulate loop: slice 1 lane 3, slack 50.0 ps, latency 221.2 ps launch, 188.3 ps capture

    unit            slice lane  slack ps   into ps  launch ps capture ps  launch flop              capture flop
    reconstruction      1    3      50.0      50.0      221.2      188.3  operand_coefficient[12]  accumulator[52]
    reconstruction      5    2      53.4      53.4      219.1      189.7  operand_coefficient[15]  accumulator[36]
    reconstruction      2    2      55.4      55.4      220.7      189.6  operand_coefficient[15]  accumulator[36]
    ...
    syndrome            6    1      79.4      79.4      228.3      188.7  accumulator[26]          accumulator[19]
    syndrome            2    3      79.6      79.6      232.6      196.4  accumulator[57]          accumulator[56]
    ...
    80 loops timed, 0 failures

Over all loops the clock arrives at the launch flops between 218.5 and
234.8 ps (late) and at the capture flops between 185.3 and 201.4 ps (early).

The check was run four times on altered inputs, and it failed each time.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The same layout
     - pass, 80 loops, worst slack +50.0 ps
   * - Core clock period cut from 690 to 560 ps in a copy of the final SDC
     - fail, 75 loops negative, worst -80.0 ps
   * - A false path to one Horner accumulator bit added to that SDC
     - fail, ``syndrome slice 3 lane 0 ... accumulator[5]$_DFF_P_/D is unconstrained``
   * - Reconstruction slice 4, lane 2 renamed in a copy of the database
     - fail, ``reconstruction has 39 multiply-accumulate loops, not 40``
   * - Five lanes expected of the four-lane layout
     - fail, 40 loops of each kind found, 50 expected

The check has not yet run on a two-lane layout.
