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

Eight-lane derivative
---------------------

The eight-lane top holds two rows of four lanes in the same bands, channels
and margins (*Whimbrel-MCI floorplan*, section "Eight-lane top"). Its lane,
``mci_lane8``, registers groups 0 to 2 of its 296 pass-through bits and
passes group 3 (bits 295:222) on buffers alone (``REG_GROUPS`` = 3 in
``mci_ptfeed``). The top connects group g of one lane to group g + 1 (mod 4)
of the next, and at the east end takes group g of ``pt_out`` from group
g + 3 (mod 4) of the last lane. A bit of group g enters the first lane of its
row in position g and is unregistered in the one lane where it holds
position 3, so it passes exactly one lane on buffers and three registers, and
leaves ``pt_out`` three cycles after it entered ``pt_in``.

Lane port budgets
~~~~~~~~~~~~~~~~~

These are the lane's constraints in the functional mode. The sign-off
configuration takes the same figures in ns.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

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
     - 650
     -
     - 166.75 ps from pin to register, setup included
   * - ``ptw_in[221:74]`` (groups 1 and 2)
     - 485
     -
     - 331.75 ps from pin to register
   * - ``ptw_in[295:222]`` (group 3, the feed)
     - 485
     -
     - with the feed's output delay, 160 ps from ``ptw_in`` to ``pte_out``
   * - ``pte_out[147:0]`` (groups 0 and 1)
     -
     - 485
     - 331.75 ps from clock to pin
   * - ``pte_out[221:148]`` (group 2)
     -
     - 650
     - 166.75 ps from clock to pin, clock-to-output included
   * - ``pte_out[295:222]`` (group 3, the feed)
     -
     - 171.75
     - with the feed's input delay, 160 ps from ``ptw_in`` to ``pte_out``

Minimum delays stay 0 ps except at ``ptw_in[73:0]``, which takes 40 ps in
both modes, because group 0 arrives through the previous lane's feed, and the
feed alone takes more than 40 ps at FF. Without it, the lane's hold repair
put two or three buffers of 25 to 80 ps each at SS on group 0's inputs, where
the budget is tight. Loads of 10 fF and 4 fF on ``pte_out``, the driving cell
``BUFx4_ASAP7_75t_R`` and the shift mode's 3,000 ps each way stay as for the
six-lane lane.

Pass-through
~~~~~~~~~~~~

In a row of four lanes these paths arise:

* between lanes, from a register of group 0 or 1 across one channel to a
  register of group 1 or 2 of the next lane;
* in the middle of a row, from a group 2 register through the channel, the
  next lane's feed and the next channel to a group 0 register of the lane
  after it;
* at the west end, from ``pt_in`` to a register of groups 0 to 2 of the first
  lane, and from ``pt_in`` through the first lane's feed to a group 0
  register of the second;
* at the east end, from a register of groups 0 to 2 of the last lane to
  ``pt_out``, and from a group 2 register of the third lane through the last
  lane's feed to ``pt_out``.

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
     - feed through a lane, ``ptw_in`` to ``pte_out``, 180 um on M4 and M6
     - 160
   * - R\ :sub:`in`
     - from a group 0 pin to its register, setup included
     - 166.75
   * - R\ :sub:`out`
     - from the clock to a group 2 pin, clock-to-output included
     - 166.75

The row ends bind, because the top's ports take 460 ps each and the feed
lies on the path. The west end needs 460 + W + F + C + R\ :sub:`in` =
816.75 ps and the east end R\ :sub:`out` + C + F + W + 460 = 816.75 ps,
which is the period less the uncertainty. So F + R\ :sub:`in` and
R\ :sub:`out` + F are each 326.75 ps. F takes 160 ps. In the lane's own
layout the feed's cells and wires take about 100 ps at SS, and a path between
two ports also pays about 45 ps of on-chip variation, since its start counts
from the reference register's late clock and its end from the same register's
early clock. The split may move, as long as both sums stay at 326.75 ps. The
lane's budgets follow:

* group 0 arrives at 460 + W + F + C = 650 ps in the second lane, and at
  R\ :sub:`out` + C + F + C = 336.75 ps in the third and fourth;
* groups 1 to 3 arrive from ``pt_in`` at 460 + W = 485 ps, later than from a
  register of the previous lane (331.75 + C = 336.75 ps for groups 1 and 2,
  R\ :sub:`out` + C = 171.75 ps for group 3);
* group 2 must leave by 816.75 - 650 = 166.75 ps, since the next lane's feed
  and, in the third lane, ``pt_out`` follow it;
* groups 0 and 1 leave towards a register of groups 1 and 2 or towards
  ``pt_out`` (W + 460 = 485 ps);
* the feed's output reaches the next lane's group 0 register, so its output
  delay is C + R\ :sub:`in` = 171.75 ps, and the feed gets 816.75 - 485 -
  171.75 = 160 ps.

Timed alone, the lane holds only its own share of each path. The feed's input
and output delays are never both met in one instance (the first lane's feed
starts at ``pt_in`` and the last lane's ends at ``pt_out``), but their sum
bounds the feed to F, and the edge registers' budgets close each row end. In
the middle of a row the longest path takes R\ :sub:`out` + C + F + C +
R\ :sub:`in` = 503.5 ps, and a hop between groups 0 or 1 and groups 1 or 2
takes 331.75 + C + 331.75 = 668.5 ps, so only the row ends bind. These
budgets tie the group 0 registers to the lane's west edge and the group 2
registers to its east edge. Placed by timing alone, they settled about 30 um
in from their pins and missed by up to 95 ps, so the placement script puts
each of them 3 um from its pin, at the pin's height, before the second
placement. Group 1 registers may sit anywhere between their pins.

North and south edges
~~~~~~~~~~~~~~~~~~~~~

The longest wire of the eight-lane top runs from the read-data register in the
centre of the north band to a south lane of an outer column. A bit runs up to
357 um from its pin to the drop above column 0 or 3 (262 um in the six-lane
top) and then 157 um down on M7.

.. list-table::
   :header-rows: 1

   * - Part of the top's path
     - Six-lane top (ps)
     - Eight-lane top (ps)
   * - clock to output of the top register
     - 70
     - 70
   * - along the north band and 157 um down on M7 over the north row
     - 290 um, four buffered stages, 150
     - 385 um, five buffered stages, 175
   * - OCV, 5% of the above
     - 11
     - 12
   * - margin for the top's placement and congestion
     - 89
     - 63
   * - input delay of the lane
     - 320
     - 320

The outputs of a north lane in an outer column run up to 336 um along the
south band to their link pins, besides the 150 um over the south row, which
is shorter than the read data's path. The lane's 320 ps budgets on the north
and south edges therefore stay, and the lane keeps its 496.75 ps. The top
pays for the longer wires with 26 ps of its margin. In the six-lane top the
read data into the far lanes was among the top's tightest paths, so expect
the eight-lane top's worst setup paths on the outer columns' drops.

The top's side
~~~~~~~~~~~~~~

The top's port budgets are those of the six-lane top (``axi_*`` 380 ps,
``vec_*`` 340 ps, ``out_*`` 300 ps, ``pt_in`` and ``pt_out`` 460 ps, every
other port 460 ps). The lane budgets above hold only if the top meets its
part of each pass-through path:

* from ``pt_in`` to a lane pin of the first lane, and from a lane pin of the
  last lane to ``pt_out``, W = 25 ps, port buffer included;
* from one lane's ``pte_out`` to the next lane's ``ptw_in``, C = 5 ps, with no
  cell in the channel.

Hold buffers that the top adds belong on the hops between registered groups,
which have 148.25 ps in hand. A hop into or out of a feed has no room for
them and, with the feed on the path, needs none. Flat timing across both
levels of the eight-lane top, after routing, checks the sums.

In the layout (run ``top8-3``), the top's part from ``pt_in`` to a first
lane is a port buffer and up to two hold buffers, more than W, and the
west lanes' registered groups need those hold buffers at FF. The top
closes these paths by taking out the hold buffers that hold no longer
needs once the clocks are balanced, and sign-off then reads 9.6 ps of setup
at SS and 0.6 ps of hold at FF on them. W has not been derived again from
the port and hold buffers that the row entry carries (design review D1), so
the lane's budget for these inputs rests on the layout rather than on this
section. The budget of the loader's and distributor's paths into the lanes
likewise holds no line for clock skew (design review D2). The layout clocks
the registers that launch them early instead, and flat timing reads
9.2 ps of setup at SS on them.
