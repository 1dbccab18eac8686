Accumulator loops
=================

``make checks`` times every Horner accumulator loop and every
multiply-accumulate loop of the final layout at SS, with the layout's
extracted parasitics, propagated clocks and a derate of 0.95 early and 1.05
late. A Horner loop runs from a lane's accumulator through the multiply by
the check's base back into the same accumulator. A multiply-accumulate loop
also starts at the slice's operand registers, which feed the multiplier. The
check finds the registers by name, expects ten slices of each kind with one
loop per lane, and fails on a negative slack, an unconstrained accumulator
input, or a loop that is missing or extra.

Four lanes
----------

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

Two lanes
---------

On the two-lane layout of commit e63b3c0, the one signed off, all 40 loops
meet setup. The worst is again a multiply-accumulate loop from its
coefficient operand register, and the clock arrives about 35 ps later than
at four lanes, because the trunk to the slice array now comes before the
array's own tree::

    worst horner loop: slice 3 lane 1, slack 68.4 ps, latency 273.8 ps launch, 231.7 ps capture
    worst multiply-accumulate loop: slice 6 lane 1, slack 57.5 ps, latency 269.2 ps launch, 235.1 ps capture

    unit            slice lane  slack ps   into ps  launch ps capture ps  launch flop              capture flop
    reconstruction      6    1      57.5      57.5      269.2      235.1  operand_coefficient[15]  accumulator[19]
    reconstruction      3    0      59.2      59.2      273.2      233.2  operand_coefficient[15]  accumulator[3]
    reconstruction      6    0      59.2      59.2      270.1      233.8  operand_syndrome[7]      accumulator[1]
    ...
    syndrome            3    1      68.4      68.4      273.8      231.7  accumulator[26]          accumulator[30]
    syndrome            5    0      81.3      81.3      269.3      236.5  accumulator[0]           accumulator[6]
    ...
    40 loops timed, 0 failures
