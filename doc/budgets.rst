Partition budgets
=================

The lane is timed alone against port budgets that stand for the top around
it. Each budget is an input or output delay on ``clk``, counted from the mean
clock arrival at the lane's registers, so it holds before and after the clock
tree. The top's own port budgets are the specification's and are not repeated
here. All figures are at SS, with the 5% OCV derates and 25 ps of setup
uncertainty, in a period of 841.75 ps.

The figures for wires come from the top floorplan (see the floorplan
document): the lanes stand in two rows of four, 10 um apart, with a north band
above them, a south band below and margins of 20 um at the west and east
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
   * - ``ptw_in[73:0]`` (group 0)
     - 690
     -
     - 126.75 ps from pin to register, setup included
   * - ``ptw_in[295:74]`` (groups 1 to 3)
     - 485
     -
     - 331.75 ps from pin to register
   * - ``pte_out[147:0]`` (groups 0 and 1)
     -
     - 485
     - 331.75 ps from clock to pin
   * - ``pte_out[221:148]`` (group 2)
     -
     - 690
     - 126.75 ps from clock to pin, clock-to-output included
   * - ``pte_out[295:222]`` (group 3, the feed)
     -
     - 131.75
     - 200 ps from ``ptw_in`` to ``pte_out``, with the input delay of 485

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
   * - 385 um along the north band and 157 um down on M7, over the north row,
       in five buffered stages
     - 175
   * - OCV, 5% of the above
     - 12
   * - margin for the top's placement and congestion
     - 63
   * - input delay of the lane
     - 320

The same figure serves the outputs, whose longest path runs from a north-row
lane over the south row to the output steering in the south band. The top then
has 320 ps for the wire and the setup of its register, and the lane has
841.75 - 25 - 320 = 496.75 ps for its own side.

Pass-through
------------

The capture block's write bus crosses each row in exactly three cycles. Each
lane registers groups 0 to 2 of its 296 bits and passes group 3 on buffers,
and the top connects group g of one lane to group g + 1 (mod 4) of the next.
A bit is therefore unregistered in exactly one lane of its row. These paths
arise:

* in the middle of a row, from a group 2 register of one lane through the next
  lane's feed to a group 0 register of the lane after it;
* at the west end, from ``pt_in`` through the feed of the first lane to a
  group 0 register of the second;
* at the east end, from a group 2 register of the third lane through the feed
  of the last lane to ``pt_out``.

The row ends bind, because the top's own ports take 460 ps each. With these
figures:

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
   * - F
     - feed through a lane, ``ptw_in`` to ``pte_out``, 175 um on M4 and M6
     - 200
   * - R\ :sub:`in`
     - from a group 0 pin to its register, setup included
     - 126.75
   * - R\ :sub:`out`
     - from the clock to a group 2 pin, clock-to-output included
     - 126.75

the west end needs 460 + W + F + C + R\ :sub:`in` = 816.75 ps and the east end
R\ :sub:`out` + C + F + W + 460 = 816.75 ps, which is the period less the
uncertainty. The lane's budgets follow:

* group 0 arrives at 460 + W + F + C = 690 ps;
* groups 1 to 3 arrive from ``pt_in`` at 460 + W = 485 ps, later than from a
  register of the previous lane (R\ :sub:`out` + C = 131.75 ps);
* group 2 must leave by 841.75 - 25 - 690 = 126.75 ps, since the next lane's
  feed and the east port follow it;
* groups 0 and 1 leave towards a register or ``pt_out`` at 485 ps;
* the feed output must reach the next lane's group 0 register, so it has an
  output delay of C + R\ :sub:`in` = 131.75 ps, and the feed itself gets
  841.75 - 25 - 485 - 131.75 = 200 ps.

In the middle of a row the same path takes R\ :sub:`out` + C + F + C +
R\ :sub:`in` = 463.5 ps, so only the row ends bind. The lane's floorplan
follows from these budgets: group 0 registers sit at the west edge, group 2
registers at the east edge and group 1 registers anywhere between.

Checking the budgets
--------------------

The lane's sign-off configuration holds its constraints to these budgets, and
the top's holds the top ports to the specification's. The budgets add up only
if both levels meet them. Flat timing across the levels, after routing, is the
check that they do.
