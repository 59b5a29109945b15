Partition budgets
=================

The lane is timed alone against port budgets that stand for the top around
it. Each budget is an input or output delay on ``clk``, counted from the mean
clock arrival at the lane's registers, so it holds before and after the clock
tree. The top's own port budgets are the specification's and are not repeated
here. All figures are at SS, with the 5% OCV derates and 25 ps of setup
uncertainty, in a period of 841.75 ps.

The figures for wires come from the top floorplan (see the floorplan
document): the lanes stand in two rows of three, 10 um apart, with a north
band above them, a south band below and margins of 20 um at the west and east
edges.

Lane port budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Lane's share of the cycle
   * - north and south edges: ``rst_n``, ``lreq_*``, ``ld_*``, ``vin_*``,
       ``lo_*``, ``scan_*``
     - 320
     - 320
     - 496.75 ps from pin to register or from clock to pin
   * - ``ptw_in[295:0]``
     - 485
     -
     - 331.75 ps from pin to register, setup included
   * - ``pte_out[295:0]``
     -
     - 485
     - 331.75 ps from clock to pin, clock-to-output included

Minimum delays are 0 ps on every port. Outputs drive 10 fF, the wire to the
nearest top repeater, and ``pte_out`` drives 4 fF, the 10 um channel and the
next lane's pin. Inputs are driven by ``BUFx4_ASAP7_75t_R``. In scan shift
every port has 3,000 ps each way: the top's 2.5 ns scan budget and up to
0.5 ns of wire from the die edge to the lane's north pins.

North and south edges
---------------------

Each path across the north or south edge runs between a register of the lane
and a register of the top, with at most a few gates on the top's side (the
handshake terms of ``ld_valid``, ``vin_valid`` and ``lo_ready``). The longest
wire runs from the read-data register in the centre of the north band to the
far corner of a south-row lane.

.. list-table::
   :header-rows: 1

   * - Part of the top's path
     - Estimate (ps)
   * - clock to output of the top register
     - 70
   * - 290 um along the north band and 157 um down on M7, over the north row,
       in four buffered stages
     - 150
   * - OCV, 5% of the above
     - 11
   * - margin for the top's placement and congestion
     - 89
   * - input delay of the lane
     - 320

The same figure serves the outputs, whose longest path runs from a north-row
lane over the south row to the output steering in the south band. The top then
has 320 ps for the wire and the setup of its register, and the lane has
841.75 - 25 - 320 = 496.75 ps for its own side.

Pass-through
------------

The capture block's write bus crosses each row in exactly three cycles, and
with three lanes a row each lane registers all four groups of its 296 bits.
The top connects ``pte_out`` of one lane to ``ptw_in`` of the next, bit for
bit, with no rotation and no cell of its own. Every path of the bus therefore
runs from one register to the next across exactly one lane boundary, or
between a register and a top port at the end of a row:

* at the west end, from ``pt_in`` to a register of the first lane;
* between lanes, from a register of one lane through the 10 um channel to a
  register of the next;
* at the east end, from a register of the last lane to ``pt_out``.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value (ps)
   * - W
     - port buffer and margin wire between the die edge and a lane pin
     - 25
   * - C
     - 10 um channel between two lanes, unbuffered
     - 5
   * - R\ :sub:`in`
     - from a ``ptw_in`` pin to its register, setup included
     - 331.75
   * - R\ :sub:`out`
     - from the clock to a ``pte_out`` pin, clock-to-output included
     - 331.75

The row ends bind, because the top's own ports take 460 ps each. The west end
needs 460 + W + R\ :sub:`in` = 816.75 ps and the east end R\ :sub:`out` + W +
460 = 816.75 ps, which is the period less the uncertainty. So every
``ptw_in`` bit arrives at 460 + W = 485 ps and every ``pte_out`` bit must leave
by 841.75 - 25 - 485 = 331.75 ps, which is an output delay of 485 ps. Between
two lanes the same path takes R\ :sub:`out` + C + R\ :sub:`in` = 668.5 ps,
148.25 ps inside the cycle. The lane's registers may therefore sit anywhere
along the 180 um between its pins, and the floorplan leaves them to the
placer.

Checking the budgets
--------------------

The lane's sign-off configuration holds its constraints to these budgets, and
the top's holds the top ports to the specification's. The budgets add up only
if both levels meet them. Flat timing across the levels, after routing, is the
check that they do.
