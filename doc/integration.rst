Whimbrel-MCI integration
========================

Whimbrel-MCI is the motion-compensated key and fill interpolator of a UHD
standards converter. You receive it as one hard block, ``mci_top``, in ASAP7,
on one clock, ``clk``, at 1.188 GHz (841.75 ps). Six identical lane
partitions (``mci_lane``) each build one key and fill channel at a temporal
phase between two source frames. The top reads source lines over a 512-bit
AXI4 read port, takes motion vectors and configuration on a 64-bit vector
stream, and sends each channel on one of six 66-bit output links. The
capture block's 592-bit frame-store write bus crosses the block from west to
east in three cycles. The function and the word formats are given in
*Whimbrel-MCI specification* and *Whimbrel-MCI interface*. This guide covers
what you need to place, clock, power, reset and test the block in the chip.

Every level of both builds signs off in the whole sign-off of commit
b1e3e7c from a clean checkout (runs ``lane-10``, ``top-22``, ``lane-eco-3``
and ``top-eco-4``), release 1.1. What remains open stands in "Open items" with
its figure, and what changed since release 1.0 in "Changes from release 1.0".
Every figure here names the run that made it, as the run table
(``runs/runs.csv``) lists it. The top's layout is that of run ``top-22``,
equal to that of ``top-21``, and the lane's that of ``lane-10``, equal to
that of ``lane-8``.

Views and corners
-----------------

You build the hand-off with ``make handoff``. It reads the final files of
both builds and writes them to ``build/handoff/frozen/``, the design as
frozen, and ``build/handoff/eco/``, the design with the late change to the
occlusion rule (*Whimbrel-MCI late change*). Each build has one folder per
level. The hand-off starts no layout run, reads every view back, and writes
its manifest only when every read-back has passed. *Whimbrel-MCI hand-off
views* describes the files, the read-backs and the manifest in its sections
"Contents" and "Read-back".

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Files of each level
     - Use
   * - GDS
     - ``LEVEL.gds``
     - layout with the cells' and the lane's layouts merged in, whose top
       cell you take by the level's name
   * - LEF
     - ``LEVEL.lef``
     - abstract with outline, pins and every used layer blocked
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the functional mode, one corner each
   * - netlist
     - ``LEVEL.v``, ``LEVEL_power.v``
     - without supply pins for timing, with ``VDD`` and ``VSS`` for LVS
       and power
   * - SPEF
     - ``LEVEL.spef``
     - one extraction of the routed level, for every corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode

The corners are SS, TT and FF, as given in *Whimbrel-MCI hand-off views*,
section "Corners". Sign-off times setup at SS and hold at FF, with 5% OCV.
No sign-off check reads the TT models. The platform's SRAM
(``fakeram_256x64``) has no drawn layout, so its cell in the GDS is empty and
must be replaced by the memory's own layout.

The ECO build keeps the lane's outline and pins and the top's own layout, so
both builds have the same abstract. Their netlists, timing models, SPEF and
GDS differ inside the lanes.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed
   * - ``mci_top``
     - 601.128 x 332.1
     - once, in the chip
   * - ``mci_lane``
     - 180.36 x 132.03
     - six times inside the top, all R0, in two rows of three

*Whimbrel-MCI floorplan* derives both outlines in its sections "Lane outline"
and "Top outline". The signal pins of the top stand on all four edges:

.. list-table::
   :header-rows: 1
   :widths: 12 42 14 32

   * - Edge
     - Ports
     - Layers
     - Span along the edge (um)
   * - north
     - ``clk``, ``rst_n``, AXI4 read port, vector stream
     - M5, M7
     - x = 250.1 to 363.7, with ``axi_araddr`` out to 600.1
   * - south
     - output links
     - M5, M7
     - x = 267.5 to 321.9
   * - west
     - ``pt_in``, ``scan_en``, ``scan_in``
     - M4, M6
     - y = 19.4 to 257.4
   * - east
     - ``pt_out``, ``scan_out``
     - M4, M6
     - y = 67.6 to 257.4

The pin order files ``pins/mci_top.pins`` and ``pins/mci_lane.pins`` list
every signal pin with its edge, its order along the edge (clockwise from the
north-west corner), its layer and its position. ``make pins`` writes them
from the routed layouts, at present those of ``top-22`` and ``lane-10``. Do not
edit them. The top has 2,275 signal pins. No lane pin reaches the die
edge, and you need the lane's file only to work inside the block. The supply
pins are the M9 straps, which the LEF gives (see "Power").

Ports and budgets
-----------------

Every port runs on ``clk``. The budgets are the specification's, as input
and output delays in the functional mode (``constraints/mci_top_func.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 16 42 8 17 17

   * - Interface
     - Ports
     - Dir
     - Input delay (ps)
     - Output delay (ps)
   * - clock
     - ``clk``
     - in
     -
     -
   * - reset
     - ``rst_n``
     - in
     - asynchronous, see below
     -
   * - AXI4 read
     - ``axi_arready``, ``axi_rdata[511:0]``, ``axi_rresp[1:0]``,
       ``axi_rvalid``
     - in
     - 380
     -
   * - AXI4 read
     - ``axi_araddr[39:0]``, ``axi_arvalid``, ``axi_rready``
     - out
     -
     - 380
   * - vector stream
     - ``vec_data[63:0]``, ``vec_valid``
     - in
     - 340
     -
   * - vector stream
     - ``vec_ready``
     - out
     -
     - 340
   * - output links
     - ``out_ready[5:0]``
     - in
     - 300
     -
   * - output links
     - ``out_data[395:0]`` (link n in bits 66n+65:66n), ``out_valid[5:0]``
     - out
     -
     - 300
   * - pass-through
     - ``pt_in[591:0]``
     - in
     - 460
     -
   * - pass-through
     - ``pt_out[591:0]``
     - out
     -
     - 460
   * - scan
     - ``scan_en``, ``scan_in[27:0]``
     - in
     - 460
     -
   * - scan
     - ``scan_out[27:0]``
     - out
     -
     - 460

The minimum delay is 0 ps on every port. The constraints drive every input
from a ``BUFx4_ASAP7_75t_R``, load every output with 4 fF, and take 25 ps of
setup and 8 ps of hold uncertainty. In the functional mode ``scan_en`` is held
at 0 and the scan data ports are bounded by the 10 ns shift period, since no
register takes scan data there. The scan shift mode
(``constraints/mci_top_shift.sdc``) gives every port 2,500 ps each way.
``rst_n`` has no budget. Its paths are bounded to one period from the port
itself, with no hold check. ``axi_araddr[5:0]`` are tied low, because every
read is one aligned 64-byte beat.

Each budget counts from the mean clock arrival at the top's registers, taken
midway between their early and late arrival, and not from the edge at the
``clk`` port. The constraints hang the budgets on the register nearest that
mean (``-reference_pin``), and the hand-off SDC names it. An input with a 380
ps budget must therefore reach its pin no later than 380 ps after the edge
reaches the top's mean register, which at SS is 577.1 ps after the edge at
``clk`` (see "Clock"), and may change no earlier than that edge. Any skew
between your registers and that mean arrival adds to or takes from your side
of the budget.

Inside the block each lane is timed alone against budgets derived from the
top's floorplan, counted from the mean clock arrival at the lane's own
registers. They are given in *Whimbrel-MCI partition budgets*, section "Lane
port budgets", and you need them only to time a lane on its own. Flat timing
of the assembled block, with both levels' netlists and SPEF, is the check
that the two levels' budgets add up (same document, section "Checking the
budgets"). It counts the top's budgets from the mean of all registers, lanes
included. Run ``flat-16`` (functional mode, layouts of ``top-22`` and
``lane-10``) gives at the ports:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - top inputs into registers
     - +30.5
     - +7.9
   * - registers to top outputs
     - +29.4
     - +15.7
   * - ``pt_in`` into the first lane of a row
     - +36.3
     - +15.4
   * - last lane of a row to ``pt_out``
     - +29.4
     - +30.5
   * - every path
     - +18.5
     - +6.1

The shift mode (run ``flat-17``) gives +6,345.2 ps of setup at SS and +6.1 ps
of hold at FF.

Clock
-----

``clk`` enters on the north edge, on M7 at x = 325.1 um. The top's clock is
built in two parts (*Whimbrel-MCI floorplan*, section "Clock trees"). The
tree builder balances the top's own 6,518 registers and 33 clock gates. A
trunk of ``BUFx12`` cells then takes ``clk`` from a root in the north band
(x = 300.6 um) to a node above each of the two channels between the lanes,
down each channel to the channel between the rows, and through a ``BUFx8``
tap to each lane's ``clk`` pin. The top's tree hangs on the east node, so it
shares the root and a node with lanes 1, 2, 4 and 5. Pads ahead of each tap
and at the root of the top's tree balance the mean register arrival of each
lane (its pin plus the insertion that the lane's view gives) against that of
the top's registers, late at SS and early at FF. Inside each lane the SRAMs
are clocked ahead of the registers, which concerns only the lane.

The insertion delays below were measured by ``make clock-insertion``
(``scripts/clock_insertion.tcl``, run ``clock-1``) on the final database of
the top's layout of run ``top-22`` with its SPEF, in one session a corner,
with that corner's cell libraries and the lane's view of the same corner. They
include the 5% OCV derates (late and early) and the port's driving cell from
the constraints. With that cell and the wire from the port, the edge reaches
the first cell behind the port at 22.0 ps at SS, 14.9 ps at TT and 11.4 ps at
FF (late). The lanes' figures are the arrival at each lane's ``clk`` pin plus
the lane's own mean insertion from the view of that corner
(``build/flow/mci_lane/views/mci_lane_<corner>_clock.txt``, written from the
routed lane of ``lane-10``, equal to that of ``lane-8``), which is 293.6 ps at
SS, 214.4 ps at TT and 168.5 ps at FF, midway between early and late.

.. list-table:: Insertion from ``clk`` to the registers, run ``top-22`` (ps)
   :header-rows: 1
   :widths: 10 20 18 18 18 16

   * - Corner
     - Top's registers, mean, midway (budget reference)
     - Top's registers, late and early mean
     - Top's registers, late, least to greatest
     - Lanes' registers, mean of each lane, midway
     - All 72,650 registers, mean, midway
   * - SS
     - 574.7
     - 614.3, 535.1
     - 599.2 to 623.1
     - 558.3 to 569.3
     - 565.7
   * - TT
     - 421.9
     - 450.6, 393.3
     - 435.0 to 466.9
     - 413.5 to 421.1
     - 418.3
   * - FF
     - 337.6
     - 360.2, 315.0
     - 345.5 to 379.0
     - 331.2 to 337.4
     - 334.9

.. list-table:: Each lane, midway between early and late, run ``top-22`` (ps)
   :header-rows: 1

   * - Lane
     - ``clk`` pin, SS
     - Registers, SS
     - ``clk`` pin, TT
     - Registers, TT
     - ``clk`` pin, FF
     - Registers, FF
   * - ``u_lane0``
     - 275.6
     - 569.3
     - 206.8
     - 421.1
     - 168.9
     - 337.4
   * - ``u_lane1``
     - 274.9
     - 568.6
     - 206.1
     - 420.4
     - 168.1
     - 336.6
   * - ``u_lane2``
     - 274.7
     - 568.4
     - 205.8
     - 420.1
     - 167.8
     - 336.3
   * - ``u_lane3``
     - 264.7
     - 558.3
     - 199.1
     - 413.5
     - 162.7
     - 331.2
   * - ``u_lane4``
     - 265.2
     - 558.8
     - 199.5
     - 413.9
     - 163.0
     - 331.5
   * - ``u_lane5``
     - 272.1
     - 565.8
     - 204.6
     - 418.9
     - 166.5
     - 335.0

The lane's view takes its insertion from an ideal edge at its ``clk`` pin,
while the taps drive the pins with about 45 ps of slew at SS. The lanes'
registers therefore arrive up to about 14 ps later at SS and 5 ps later at
FF than the second table shows (run record *Top: clock trunk, extraction and
the third sign-off*, section "Not checked"). Flat timing, which reads the
lanes' own netlists, puts them at 571.6 ps at SS and 335.2 ps at FF on
average (run ``flat-16``), 3.1 ps and 2.4 ps ahead of the top's registers. The
south lanes (3 and 4) arrive about 10 ps ahead of the north ones at SS, since
the trunk's pads were chosen on placement estimates. TT is not balanced on its
own.

To meet the port budgets, clock the registers that talk to the block at the
time of the top's mean register, that is, treat the ``clk`` port as a sink
with the insertion of the first column at the corner you time. The figures
assume that ``clk`` is driven as a ``BUFx4_ASAP7_75t_R`` output drives it. A
slower edge lengthens them. In scan shift ``clk`` runs at 100 MHz at most.

Reset
-----

``rst_n`` is asynchronous and active low. It is also the read port's ARESETn,
so the memory fabric must be reset with the block, and no read is then
outstanding after a reset. It passes a two-stage synchronizer and a two-stage
register tree, which bring it to every register of the top and of every lane
at the same edge. ``clk`` must run during a reset, and ``rst_n`` must stay low
for at least two rising edges. Edges are counted from the first rising edge of
``clk`` at which the synchronizer takes the new level of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``axi_arvalid``, ``axi_rready``
     - low at once, forced by ``rst_n`` itself, and held low until the reset
       has passed the tree
     - ``axi_rready`` rises at the fifth edge. ``axi_arvalid`` stays low
       until a lane requests a line, which needs tiles on the vector stream
   * - ``vec_ready``
     - falls at the fifth edge. A word taken at an earlier edge is taken and
       then lost
     - rises at the fifth edge, and the first transfer can happen at the
       sixth
   * - ``out_valid[5:0]``
     - falls at the fifth edge. A word sent at an earlier edge is sent whole
     - stays low until a lane has finished a word
   * - ``axi_araddr``, ``out_data``
     - meaningful only while their valid is high
     - the same
   * - ``pt_out[591:0]``
     - keeps running, since the bus has no reset
     - ``pt_in`` of three cycles earlier, as always
   * - ``scan_out[27:0]``
     - no meaning outside scan shift
     - the same

A reset clears every queue, every outstanding load, the window of each lane,
every configuration register and the steering map. Words in the block are
lost, and no partial word is sent. The configuration registers return to the
values that *Whimbrel-MCI interface* gives in section "Configuration words",
so send each channel's configuration before its first tile. The estimator and
the keyer may keep running through a reset, because their handshakes see a
valid or ready that falls on a clock edge and stays low. The edge-by-edge rules
are in *Whimbrel-MCI interface*, section "Reset".

Scan
----

Scan is full. Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``), and the
block has 28 chains. Lane n has the four chains on ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]``, and the top's own four are on ``scan_in[27:24]`` and
``scan_out[27:24]``. The chain tables of the layouts
(``build/flow/mci_lane/reports/scan_chains.rpt`` of ``lane-10`` and
``build/flow/mci_top/reports/scan_chains.rpt`` of ``top-22``) list every chain
in shift order:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - At ``scan_out``
   * - ``4n`` and ``4n+2`` of lane n, n from 0 to 5
     - 2,755
     - inverted
   * - ``4n+1`` and ``4n+3`` of lane n
     - 2,756
     - as shifted in
   * - 24 and 26, the top's
     - 1,629
     - inverted
   * - 25 and 27, the top's
     - 1,630
     - as shifted in

The scan flop has only an inverted output, so data inverts at every stage
and a chain of an odd number of flops inverts.

``scan_en`` = 1 shifts every chain by one flop on each rising edge of
``clk``, which then runs at 100 MHz at most (10 ns in the shift mode's
constraints). A load of the longest chain takes 2,756 edges, 27.56 us at
100 MHz. ``scan_en`` is also the test enable of the clock gates, which
stay open while it is 1. Change ``scan_en`` only while ``clk`` is stopped,
because the functional mode holds it at 0 and the shift mode at 1, and
neither times it as a signal. It reaches every flop and clock gate through a
buffer tree from its pin on the west edge. The pass-through registers are
scan flops too. While ``scan_en`` is 1 they shift, and ``pt_out`` does not
follow ``pt_in``.

``make top-scan`` shifts a random pattern through all 28 chains of the top's
final netlist with the lane's, and passed on the netlists of ``top-22`` and
``lane-10`` (*Whimbrel-MCI verification*, section "Scan shift check"). Capture
is not simulated, and no test patterns come with the block.

Power
-----

The top's grid has M1 and M2 rails and M5 straps in its own rows, and M8 and
M9 straps 1.6 um wide at a 10.8 um pitch over the whole die. The M9 straps
run north to south and are the supply pins. VSS straps stand at
x = 4.28 + 10.8 k um and VDD straps at x = 6.88 + 10.8 k um, from y = 1.07 to
331.03 um. The LEF gives every shape, among them a narrower and shorter VDD
shape at x = 208.1 um. Stacked vias join the M9 straps to each lane's M6
straps, which are the lane's supply pins, through M7 and M8 (*Whimbrel-MCI
floorplan*, section "Top pins, power and layers").

You connect the supplies from above, with V9 onto the M9 straps. Sign-off's
static IR-drop analysis holds every M9 strap at the ideal supply along its
whole length and counts the drop below it. Connect every strap, because the
drop along the straps and in the chip's grid above them is not part of the
block's figures.

The specification allows 2.5% per rail, and the limit files
(``signoff/mci_lane.limits.toml`` and ``signoff/mci_top.limits.toml``) share
it between the levels, whose drops add. The block takes the whole 2.5%,
measured from its M9 straps:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - lane
     - 0.5%
     - 0.38%
     - 0.31%
     - ``lane-10``
   * - top
     - 2.0%
     - 1.73%
     - 1.64%
     - ``top-22``
   * - both
     - 2.5%
     - 2.11%
     - 1.95%
     -

The worst drop of ``top-22`` is 12.1 mV on VDD, as in ``top-20`` and
``top-15s`` on the same grid, where it lay at lane 0's pins.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supplies
     - Pins
   * - ``mci_lane``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
     - signals on M4, M5 and M6, supplies on M6
   * - ``mci_top``
     - M1 to M7
     - M1 and M2 rails, M5 straps, M8 and M9 straps
     - signals on M4 to M7, supplies on M9

M8 and M9 carry only power. The top's abstract blocks every layer from M1 to
M9 over the whole outline. Route nothing of the chip over the block. Reach
each signal pin from outside the outline on the pin's layer, and the supplies
from above on the M9 straps. Inside the block M7 is the only signal layer over
the lanes, and it carries the top's nets to the south lanes.

Pass-through crossing
---------------------

``pt_out[i]`` equals ``pt_in[i]`` three cycles earlier, for every bit and
every cycle. The bus has no reset and keeps running through a reset of the
block, so after power-up ``pt_out`` is known three cycles after ``pt_in`` is.
It stops with ``clk``, and it shifts scan data while ``scan_en`` is 1.

The bus runs through the lanes, not the channels between them. Bits 295:0
cross the north row (lanes 0, 1 and 2) and bits 591:296 the south row (lanes
3, 4 and 5). Each lane registers all 296 of its bits once, in four groups of
74, and with six lanes the top neither rotates the groups nor puts a cell of
its own on the bus. Each ``pt_in`` and ``pt_out`` pin stands at the height and
on the layer (M4 or M6) of the lane pin it feeds or leaves, and bit i enters
and leaves at the same height:

.. list-table::
   :header-rows: 1

   * - Bits
     - Row
     - Height on the west and east edges (um)
   * - ``pt_in[295:0]``, ``pt_out[295:0]``
     - north, lanes 0 to 2
     - 209.9 (bit 0) to 257.4 (bit 295)
   * - ``pt_in[591:296]``, ``pt_out[591:296]``
     - south, lanes 3 to 5
     - 67.6 (bit 296) to 115.2 (bit 591)

Both ends have 460 ps, counted from the top's mean register arrival. In run
``flat-16`` the entry into the first lane of a row meets setup at SS by
+36.3 ps and hold at FF by +15.4 ps, and the exit from the last lane by
+29.4 ps and +30.5 ps. Each lane's share of the crossing is derived in
*Whimbrel-MCI partition budgets*, section "Pass-through".

In-band configuration
---------------------

Configuration travels in the vector stream as words of kind 0, with the
register index in bits 57:54 and the value in bits 39:0 (*Whimbrel-MCI
interface*, section "Configuration words", which gives every field and reset
value). A word for channel 6 or 7 is taken and dropped, since the block has
six lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Index
     - Name
     - Sets
   * - 0
     - ``PHASE``
     - the output phase of the channel, in 1/64 of the frame interval
   * - 1
     - ``THRESH``
     - the occlusion thresholds of the channel
   * - 2, 3
     - ``BASE_A``, ``BASE_B``
     - the byte addresses of source frames A and B
   * - 4
     - ``GEOMETRY``
     - line stride, frame width in tiles and height in strips
   * - 5
     - ``STEER``
     - the output link of every lane, for the whole block

A word of index 0 to 4 travels in order with its channel's tiles and applies
from the next tile header of that channel. ``STEER`` is global. The
distributor keeps it, ignores its channel field, and each lane takes up its
entry at the first ``SOF`` word that it offers after the word has passed the
distributor. A lane that changes link stops at that ``SOF`` word, waits until
no lane holds its new link, and then sends the whole frame there, so a frame
never splits. Of several lanes that wait for one link, the lowest-numbered
takes it when it comes free. A lane whose entry names link 6 or 7 has no link
and holds its next ``SOF`` word. Send ``STEER`` only where every lane that it
moves is between frames, with all tiles of its current frame before the word
and no tile of its next frame. To move a given frame, send the word after the
lane has sent the ``SOF`` word of the frame before it.

Two lanes on one link
~~~~~~~~~~~~~~~~~~~~~

A map may name one link for two lanes. The link then carries whole frames of
one lane at a time, and no word is dropped, merged or sent twice. The lane
that holds the link keeps it while its own entry names it. The other lane
stops at its next ``SOF`` word, and its old link stays idle unless another
lane takes it. The stopped lane takes the link once the holder reaches an
``SOF`` word with an entry that names another link. Meanwhile it goes on
taking vector words until its queue of two tiles is full, and the next word
for its channel then holds the vector stream for every lane. Only a reset ends
that stop, because a ``STEER`` word behind the held word cannot reach the
distributor. To share a link without stopping the block, send the stopped lane
no more than two tiles with their configuration words, counted from the first
tile of its waiting frame, and then a ``STEER`` word that frees it. The bench
run ``sharedlink`` holds these outcomes (*Whimbrel-MCI interface*, section
"Two lanes on one link").

``STEER`` outside the allowed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block does not detect a ``STEER`` word sent elsewhere. Such a word can
stop the block as above, and it can move a frame other than the one meant,
but it does not split a frame: a lane decides a move only at an ``SOF`` word
that it has not yet handed to its link. A word that reaches the steering unit
in the cycle in which a moved lane hands the ``SOF`` word of its next frame to
its old link leaves that frame whole on the old link, and the lane moves at
the frame after it. The bench run ``latesteer`` holds this case at five
offsets around the hand-over (*Whimbrel-MCI verification*, section "Two
lanes on one link"). A ``STEER`` word between the tiles of a moved lane's
frame is not run. Keep ``STEER`` words to the allowed points, so that each
change moves the frame that you mean.

Changes from release 1.0
------------------------

Release 1.1 (commit b1e3e7c) changes one term of the top's steering unit, so
that a ``STEER`` word at the hand-over of an ``SOF`` word no longer splits a
frame (see "``STEER`` outside the allowed points"). The lane partition, its
views and the ECO lane are unchanged. The top was synthesized and laid out
again, and these views of ``mci_top`` differ from release 1.0:

* Pins: 1,034 of the 2,275 signal pins moved along their edge, by up to
  105 um, and 488 of them changed layer (``clk`` from x = 326.2 to 325.1 um,
  still on M7). Each pin stays on its edge, the pass-through pins keep their
  positions, and ``pins/mci_top.pins`` gives the new places. The pin placer spreads the AXI, vector and output pins by the
  netlist, so a new synthesis moves them.
* Timing: setup at SS +26.2 ps, hold at FF +6.1 ps in sign-off (release 1.0:
  +23.1 ps and +6.2 ps); the port figures above.
* Clock: the insertion tables above, within 3 ps of release 1.0's at the
  top's registers.

Open items
----------

The pending list (``signoff/pending``) is empty, and the run records note
three open items. None of them fails a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Run
   * - M7 over the north lanes
     - global routing overflows by 745 tracks (744 on M7); detailed routing
       ends with no violation, and sign-off passes on the routed layout
     - ``top-21``, ``top-22``
   * - clock balance of the lanes against the top's registers
     - chosen on placement estimates; flat timing of the routed layouts puts
       the top's registers 3.1 ps after the lanes' at SS and 2.4 ps after at
       FF, the south lanes about 10 ps ahead of the north ones at SS, and TT
       is not balanced on its own
     - ``flat-16``, ``make clock-insertion``
   * - top pin positions
     - placed by the pin placer from the netlist, not held to a committed
       placement; 1,034 pins moved between release 1.0 and 1.1
     - ``top-22``

Flat timing of the build with the late change (``eco-flat-5``) meets setup
by +16.9 ps at SS and hold by +6.1 ps at FF.
