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

Release 1.5 (commit 640c595) is the latest release of the six-lane block.
Every level of both builds signs off in the whole sign-off of that commit from
a clean checkout (runs ``lane-17``, ``top-34``, ``lane-eco-9`` and
``top-eco-10``), and again under the release bars (``rel15-lane``,
``rel15-lane-eco``, ``rel15-top`` and ``rel15-top-eco``). Its hand-off
(``handoff-release15``) holds the views below and both levels' pin order
files. The top was laid out again for the mended link hand-over and
read spacing ("Changes from release 1.3"). The lane and the ECO lane are
release 1.3's: the final DEFs of ``lane-17`` and ``lane-eco-9`` equal those
of ``lane-16`` and ``lane-eco-8`` (commit 818ac4e) byte for byte.

Release 1.6 (commit ``4132f01``) is the latest release of the eight-lane
derivative, ``mci_top8``, for an eight-channel converter ("Eight-lane
derivative"). It carries the same mends. Both of its levels sign off in the
whole sign-off of that commit from a clean checkout (runs ``lane8-4`` and
``top8-6``), and again under the release bars (``rel16-lane8`` and
``rel16-top8``). Its hand-off (``handoff-release16``) holds the same views
and both levels' pin order files.

What remains open stands in "Open items" with its figure. Every figure here
names the run that made it, as the run table (``runs/runs.csv``) lists it.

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
and "Top outline". The top's signal pins follow the pin plan in that
document's section "Top pins", and the layout places every one of them from
the committed pin order file ``pins/mci_top.pins``, fixed, so they stay where
they are from build to build. Each bus is contiguous and in bit order along
its edge, bit 0 westmost on the north and south edges and southmost on the
west and east edges, with its valid and ready pins at its east end.

.. list-table:: Top pins, by interface, west to east or south to north
   :header-rows: 1
   :widths: 22 9 7 22 12 28

   * - Interface
     - Edge
     - Layer
     - Span along the edge (um)
     - Pitch (um)
     - Pins in order
   * - vector stream
     - north
     - M5
     - x = 264.204 to 271.020
     - 0.096
     - ``vec_data[0]`` to ``[63]``, ``vec_valid``, ``vec_ready``
   * - clock
     - north
     - M5
     - x = 271.980
     -
     - ``clk``
   * - AXI4 read data
     - north
     - M5
     - x = 272.988 to 328.188
     - 0.096
     - ``axi_rdata[0]`` to ``[511]``, ``axi_rresp[0]``, ``[1]``,
       ``axi_rvalid``, ``axi_rready``
   * - AXI4 read address
     - north
     - M5
     - x = 329.196 to 333.708
     - 0.096
     - ``axi_araddr[0]`` to ``[39]``, ``axi_arvalid``, ``axi_arready``
   * - reset
     - north
     - M5
     - x = 334.668
     -
     - ``rst_n``
   * - output links 0 to 5
     - south
     - M5
     - x = 276.012 to 323.100, link n from 276.012 + 8.016 n
     - 0.096
     - per link, ``out_data[66n]`` to ``[66n+65]``, ``out_valid[n]``,
       ``out_ready[n]``
   * - scan inputs, scan enable
     - west
     - M4
     - y = 151.644 to 157.020
     - 0.192
     - ``scan_in[0]`` to ``[27]``, ``scan_en``
   * - pass-through in
     - west
     - M4, M6
     - y = 67.600 to 115.152 (bits 296 to 591) and 209.872 to 257.424 (bits
       0 to 295)
     - lane's
     - level with each lane row's ``ptw_in`` pins
   * - scan outputs
     - east
     - M4
     - y = 151.644 to 156.828
     - 0.192
     - ``scan_out[0]`` to ``[27]``, level with ``scan_in``
   * - pass-through out
     - east
     - M4, M6
     - y = 67.600 to 115.152 (bits 296 to 591) and 209.872 to 257.424 (bits
       0 to 295)
     - lane's
     - level with each lane row's ``pte_out`` pins

North and south pins skip every M5 track within 0.2 um of the centre line of
one of the top's M5 straps, so a bus has a few gaps of about 0.6 um at a
5.4 um pitch. The file gives every pin's exact position. A pin on M5 is
0.024 um wide and runs 0.084 um in from the edge, and one on M4 or M6 is as
wide as the layer's wires and runs 0.096 um in. Bring each bus in on M5 from
the north or south, or on M4 and M6 from the west or east, and keep every
chip wire over the block off M1 to M9 (see "Layers and keep-outs").

The pin order files ``pins/mci_top.pins`` and ``pins/mci_lane.pins`` list
every signal pin with its edge, its order along the edge (clockwise from the
north-west corner), its layer and its position. Both are inputs of the
layout, not outputs of it. ``make pins`` generates the top's file from the
plan, and continuous integration fails when the committed file differs from
what the plan gives. The lane's file holds the lane's pins where its
signed-off layout placed them. Do not edit either by hand. The floorplan
check holds every placed and final layout to its file, each pin on its edge
and layer and within 1 nm of its position. The top has 2,275 signal pins. No
lane pin reaches the die edge, and you need the lane's file only to work
inside the block. The supply pins are the M9 straps, which the LEF gives (see
"Power").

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
reaches the top's mean register, which at SS is 578.4 ps after the edge at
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
included. Run ``flat-27`` (functional mode, layouts of ``top-34`` and
``lane-17``, release 1.5, whose lane is release 1.3's) gives at the ports:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - top inputs into registers and lanes
     - +27.7
     - +16.8
   * - registers and lanes to top outputs
     - +29.9
     - +25.0
   * - ``pt_in`` into the first lane of a row
     - +33.9
     - +17.5
   * - last lane of a row to ``pt_out``
     - +29.9
     - +25.0
   * - every path
     - +16.7
     - +5.0

The shift mode (run ``flat-27``) gives +6,291.3 ps of setup at SS and +5.0 ps
of hold at FF. The least hold at FF runs from the lanes into the loader and
the distributor. The hold figure at the inputs rests on the 12 ps that the
top's ECO keeps in hand at its input ports (see "Clock").

Clock
-----

``clk`` enters on the north edge, on M5 at x = 271.980 um. The top's clock is
built in two parts (*Whimbrel-MCI floorplan*, section "Clock trees"). The tree
builder balances the top's own 6,837 registers (10 of them spare flops) and 33
clock gates. A trunk of ``BUFx12`` cells then takes ``clk`` from a root
straight below the pin, through a centre driver midway between the two
channels of the lane rows (x = 300.58 um), to a node above each channel, down
each channel to the channel between the rows, and through a ``BUFx8`` tap to
each lane's ``clk`` pin. The top's tree hangs on the east node, so it shares
the root, the centre driver and a node with lanes 1, 2, 4 and 5. Pads ahead of
each tap and at the root of the top's tree balance the mean register arrival
of each lane against that of the top's registers, late at SS and early at FF.
After routing, a balance stage measures both levels flat and trims those pads,
so the balance holds on the extracted layout, not only on placement estimates.
Inside each lane the SRAMs are clocked ahead of the registers, which concerns
only the lane.

The insertion delays below were measured by ``make clock-insertion``
(``scripts/clock_insertion.tcl``, run ``clock-4``) on the final database of
the top's layout of run ``top-34``, the layout of release 1.5, with its SPEF,
in one session a corner, with that corner's cell libraries and the lane's
view of the same corner. They include the 5% OCV derates (late and early) and
the port's driving cell from the constraints. With that cell and the wire from
the port, the edge reaches the first cell behind the port at 14.3 ps at SS,
9.5 ps at TT and 7.3 ps at FF (late). The lanes' figures are the arrival at
each lane's ``clk`` pin plus the lane's own mean insertion from the view of
that corner (``build/flow/mci_lane/views/mci_lane_<corner>_clock.txt``,
written from the routed lane of release 1.3), which is 283.9 ps at SS,
206.5 ps at TT and 161.4 ps at FF, midway between early and late.

.. list-table:: Insertion from ``clk`` to the registers, run ``clock-4`` (ps)
   :header-rows: 1
   :widths: 10 20 18 18 18 16

   * - Corner
     - Top's registers, mean, midway (budget reference)
     - Top's registers, late and early mean
     - Top's registers, late, least to greatest
     - Lanes' registers, mean of each lane, midway, from the views
     - All 73,059 registers, mean, midway, from the views
   * - SS
     - 578.4
     - 616.6, 540.2
     - 604.6 to 648.4
     - 570.2 to 574.4
     - 573.3
   * - TT
     - 425.6
     - 453.4, 397.8
     - 440.4 to 483.6
     - 422.4 to 425.1
     - 424.0
   * - FF
     - 340.6
     - 362.7, 318.6
     - 348.9 to 391.4
     - 336.4 to 340.3
     - 339.1

The lane's view takes its insertion from an ideal edge at its ``clk`` pin,
while the taps drive the pins with a real slew, so the views read the lanes'
registers about 8 ps early at SS, 3 ps at TT and 1 ps at FF. Flat timing,
which reads the lanes' own netlists and parasitics, gives the real arrival,
and the balance stage works from it:

.. list-table:: Each lane, midway between early and late (ps)
   :header-rows: 1

   * - Lane
     - ``clk`` pin, SS
     - Registers, SS, flat
     - ``clk`` pin, TT
     - Registers, TT, flat
     - ``clk`` pin, FF
     - Registers, FF, flat
   * - ``u_lane0``
     - 289.2
     - 580.9
     - 217.6
     - 427.4
     - 177.9
     - 340.7
   * - ``u_lane1``
     - 290.4
     - 582.4
     - 218.6
     - 428.7
     - 178.8
     - 341.9
   * - ``u_lane2``
     - 289.2
     - 581.0
     - 217.3
     - 427.2
     - 177.5
     - 340.5
   * - ``u_lane3``
     - 289.4
     - 580.6
     - 218.2
     - 427.5
     - 178.1
     - 340.6
   * - ``u_lane4``
     - 286.3
     - 577.4
     - 216.5
     - 425.8
     - 177.8
     - 340.2
   * - ``u_lane5``
     - 288.2
     - 579.4
     - 215.9
     - 425.3
     - 174.9
     - 337.4

The pin figures come from ``clock-4`` and the register figures from flat
timing (run ``flat-27``), which puts the top's registers at 578.4 ps at SS,
425.6 ps at TT and 340.6 ps at FF. The lanes stand from 0.9 ps before to
4.0 ps after the top's registers at SS, from 0.4 ps before to 3.0 ps after
at TT, and from 3.3 ps before to 1.2 ps after at FF. In release 1.3 they
stood 10.2 to 12.9 ps before them at FF, because the balance stage trims pads
that slow more from FF to SS than the wires behind the offset ("Open items").
The top's ECO keeps 12 ps of hold in hand at its input ports for this, and
flat timing meets hold at FF by +5.0 ps.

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

Scan is full. Every flop is a scan flop (``SDFHx1`` to ``SDFHx4``), and the
block has 28 chains. Lane n has the four chains on ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]``, and the top's own four are on ``scan_in[27:24]`` and
``scan_out[27:24]``. The chain tables of the layouts
(``build/flow/mci_lane/reports/scan_chains.rpt`` of ``lane-17``, the lane
of release 1.3, and ``build/flow/mci_top/reports/scan_chains.rpt`` of
``top-34``) list every chain
in shift order, the spare flops included (15 in each lane, 10 in the top):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - At ``scan_out``
   * - ``4n``, ``4n+1`` and ``4n+2`` of lane n, n from 0 to 5
     - 2,759
     - inverted
   * - ``4n+3`` of lane n
     - 2,760
     - as shifted in
   * - 24, 25 and 26, the top's
     - 1,709
     - inverted
   * - 27, the top's
     - 1,710
     - as shifted in

The scan flop has only an inverted output, so data inverts at every stage
and a chain of an odd number of flops inverts.

``scan_en`` = 1 shifts every chain by one flop on each rising edge of
``clk``, which then runs at 100 MHz at most (10 ns in the shift mode's
constraints). A load of the longest chain takes 2,760 edges, 27.60 us at
100 MHz. ``scan_en`` is also the test enable of the clock gates, which
stay open while it is 1. Change ``scan_en`` only while ``clk`` is stopped,
because the functional mode holds it at 0 and the shift mode at 1, and
neither times it as a signal. It reaches every flop and clock gate through a
buffer tree from its pin on the west edge. The pass-through registers are
scan flops too. While ``scan_en`` is 1 they shift, and ``pt_out`` does not
follow ``pt_in``.

``make top-scan`` shifts a random pattern through all 28 chains of the top's
final netlist with the lane's, and passed on the netlists of ``top-34`` and
``lane-17`` (*Whimbrel-MCI verification*, section "Scan shift check"). Capture
is not simulated, and no test patterns come with the block.

Power
-----

The block draws 292.5 mW at TT (0.7 V, 25 C) with every lane busy, and 292.8 mW
with the late change. Sign-off measures each level on the final netlist with
its extracted parasitics, at ``clk`` = 1.188 GHz, with the activity of the
bench's ``workload`` run (14,701.7 ns, every lane delivering one pair every
four cycles and a new base vector at every tile). The top counts each of its
six lanes with the power of the lane's own sign-off run, so the top's figure
is the block's. The figures below come from runs ``lane-17`` and ``top-34``
(frozen build) and ``lane-eco-9`` and ``top-eco-10`` (late change) of release
1.5, whose lanes are release 1.3's, through ``make power-report`` (run
``power-4``), which writes them again
in ``build/checks/power/power.rst``. The clock group holds the cells that
drive a clock net, clock gates included; the sequential group the flops; the
macro group the SRAMs.

.. list-table:: Power at TT by level and group, frozen build (mW)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - one lane (``lane-17``)
     - 4.30
     - 8.79
     - 5.42
     - 27.08
     - 45.58
   * - six lanes
     - 25.79
     - 52.73
     - 32.50
     - 162.47
     - 273.49
   * - top's own cells (``top-34``)
     - 1.87
     - 3.42
     - 13.70
     - 0
     - 18.99
   * - block
     - 27.66
     - 56.15
     - 46.19
     - 162.47
     - 292.48

.. list-table:: Power at TT by level and group, with the late change (mW)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - one lane (``lane-eco-9``)
     - 4.30
     - 8.80
     - 5.46
     - 27.08
     - 45.63
   * - six lanes
     - 25.80
     - 52.77
     - 32.75
     - 162.47
     - 273.79
   * - top's own cells (``top-eco-10``)
     - 1.87
     - 3.42
     - 13.70
     - 0
     - 18.99
   * - block
     - 27.67
     - 56.19
     - 46.45
     - 162.47
     - 292.78

Of the block's 292.5 mW, 231.5 mW is internal power of the cells and SRAMs,
54.5 mW is switching of the nets and 6.5 mW is leakage (231.6, 54.7 and
6.5 mW with the late change). The SRAMs take 56% of the block, and the top's
own cells 6%. Against release 1.3 (292.8 mW) the block takes 0.3 mW less:
a lane takes the same 45.6 mW, and the top's own cells 19.0 mW against
19.3 mW.

Leakage at SS
~~~~~~~~~~~~~

At SS (0.63 V, 100 C), the corner of the setup sign-off, the block leaks
8.38 mW with the same activity. These figures come from ``make
power-report`` on the final netlists and SPEF of release 1.5 (run
``power-4``), since sign-off measures power at TT only.

.. list-table:: Leakage at SS by level and group, frozen build (mW)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - one lane
     - 0.037
     - 0.075
     - 0.168
     - 1.031
     - 1.311
   * - six lanes
     - 0.220
     - 0.451
     - 1.006
     - 6.187
     - 7.864
   * - top's own cells
     - 0.026
     - 0.077
     - 0.414
     - 0
     - 0.518
   * - block
     - 0.246
     - 0.528
     - 1.421
     - 6.187
     - 8.382

With the late change the block leaks 8.376 mW. The cells leak about seven
and a half times as much at SS as at TT (2.19 mW against 0.29 mW for the
whole block).
The SRAM model has one Liberty file, characterised at 0.7 V and 25 C, so the
SRAMs' 6.19 mW is their TT leakage at every corner and is an estimate. Take
the SRAMs' leakage at SS from the memory that replaces them.

SRAMs
~~~~~

The 48 ``fakeram_256x64`` SRAMs (eight in each lane) take 3.35 to 3.42 mW each
at TT, 3.39 mW on average, in both builds (run ``power-4``). Of this, 3.20 mW
is internal power, which the model charges at every clock edge whether the
SRAM is accessed or not, and 0.13 mW is leakage. The specification's IR-drop
limit of 2.5% assumes 3 mW per SRAM. Sign-off's static IR analysis takes every
SRAM at its simulated power instead, so the drops in "Supplies and IR drop"
rest on 0.35 to 0.42 mW more per SRAM than the limit assumes. The SRAM model
is the platform's stand-in with no drawn layout, so every SRAM figure here,
and each total that contains one, is an estimate. Check the IR drop again with
the memory that you place in its cell.

What the figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Glitches. The workload's activity comes from a simulation without cell
  delays.
* Differences between lanes. Each lane counts with the activity of lane 0
  in the workload, since the lane's run measures that instance.
* Part of the top's nets that the lanes drive. The lanes' runs count their
  output ports at 10 fF each (4 fF on ``pte_out``), and sign-off's top run
  puts those nets on no instance, while the static timer gives them 1.92 mW
  of switching at the top at TT (run ``power-4``).
* Dynamic power at SS and FF. Only the leakage is given at SS.

The static timer repeats sign-off's TT figures to within 0.001 mW for the
top's own cells. For the lane it gives 0.24 mW (0.5%) more, nearly all of it
switching, because it reads the flow's SPEF where sign-off extracts its own
(run ``power-4``).

Supplies and IR drop
--------------------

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
     - 0.37%
     - 0.32%
     - ``lane-17``, the lane of release 1.3
   * - top
     - 2.0%
     - 1.73%
     - 1.64%
     - ``top-34``
   * - both
     - 2.5%
     - 2.09%
     - 1.96%
     -

The worst drop of ``top-34`` is 12.1 mV on VDD, at ``u_lane0``, as in
``top-33``, ``top-29``, ``top-22``, ``top-20`` and ``top-15s`` on the same
grid.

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
     - signals on M4, M5 and M6, supplies on M9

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
``flat-27`` the entry into the first lane of a row meets setup at SS by
+33.9 ps and hold at FF by +17.5 ps, and the exit from the last lane by
+29.9 ps and +25.0 ps. Each lane's share of the crossing is derived in
*Whimbrel-MCI partition budgets*, section "Pass-through".

In-band configuration
---------------------

Configuration travels in the vector stream as words of kind 0, with the
register index in bits 57:54 and the value in bits 39:0 (*Whimbrel-MCI
interface*, section "Configuration words", which gives every field and reset
value). A word for channel 6 or 7, other than a ``STEER`` word, is taken and
dropped, since the block has six lanes.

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
from the next tile header of that channel. ``STEER`` is global, and the
distributor keeps it and ignores its channel field. From reset lane n holds
link n. A lane whose entry names another link finishes the frame that it has
under way on its old link, gives the link up after that frame's last word (or
at once if it has no frame under way), and sends its next frame on the new
link once no lane holds it, so a frame never splits. Send ``STEER`` only
where every lane that it moves is between frames, with all tiles of its
current frame before the word and no tile of its next frame. To move a given
frame, send the word after the lane has sent the ``SOF`` word of the frame
before it. *Whimbrel-MCI interface*, section "Output steering", gives the
rules in full, with the lane that takes a link that several wait for and a
lane whose entry names link 6 or 7.

Two lanes on one link
~~~~~~~~~~~~~~~~~~~~~

A map may name one link for two lanes. The link then carries whole frames of
one lane at a time, and no word is dropped, merged or sent twice. The lane
that holds the link keeps it while its own entry names it. The other lane
gives up its own link once it has no frame under way and waits with the
``SOF`` word of its next frame, and its old link stays idle unless another
lane takes it. The waiting lane takes the link once the holder has handed the
last word of its frame, or has none under way, with an entry that names
another link. Meanwhile it goes on taking vector words until its queue is
full, and the next word for its channel then holds the vector stream for
every lane. Only a reset ends that stop, because a ``STEER`` word behind the
held word cannot reach the distributor. To share a link without stopping the
block, send the waiting lane no more than two tiles with their configuration
words, counted from the first tile of its waiting frame, and then a
``STEER`` word that frees it. The bench run ``sharedlink`` holds these
outcomes (*Whimbrel-MCI interface*, section "Two lanes on one link").

``STEER`` outside the allowed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block does not detect a ``STEER`` word sent elsewhere. Such a word can
stop the block as above, and it can move a frame other than the one meant,
but it does not split a frame, because a lane gives up its link only when it
has no frame under way. A word that reaches the steering unit in the cycle in
which a moved lane hands the ``SOF`` word of its next frame to its old link
leaves that frame whole on the old link, and the lane moves at the frame after
it. The bench run ``latesteer`` holds this case at five
offsets around the hand-over (*Whimbrel-MCI verification*, section "Two
lanes on one link"). A ``STEER`` word between the tiles of a moved lane's
frame is not run. Keep ``STEER`` words to the allowed points, so that each
change moves the frame that you mean.

Eight-lane derivative
---------------------

``mci_top8`` is the same block with eight lanes (``mci_lane8``) in two rows
of four, 64 SRAMs and eight output links, one for each channel of an
eight-channel converter. Its lane is the released lane with ``LANES`` = 8 and
the late change synthesized into its logic, so the derivative has one build,
with no ECO pair. Release 1.6 (commit ``4132f01``) signs off both levels from
a clean checkout (runs ``lane8-4`` and ``top8-6``); its record is
``runs/release-1.6.rst``. The views and figures of this section are release
1.6's. You build it with the rules of ``eight.mk`` (``make eight-lane-final
eight-top-final``, ``make eight-signoff``, ``make eight-release``) and its
hand-off with ``make eight-handoff``, which writes the same views as the
six-lane block's to ``build/eight/handoff/eight/`` (*Whimbrel-MCI hand-off
views*), with the pin order files of both levels.

The derivative has the mends of release 1.5, so its link hand-over and read
spacing follow *Whimbrel-MCI interface* and the sections above. Release 1.4
(commit ``afbeafe``) lacks them: in it, two lanes that exchange links can
stop the block, and lanes can fall below one pair every four cycles at
phases near 0 and 64. Replace release 1.4's views with release 1.6's
("Changes from release 1.4" below).

How it differs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Six-lane block (release 1.5)
     - Eight-lane derivative (release 1.6)
   * - lanes, SRAMs, output links
     - 6, 48, 6
     - 8, 64, 8
   * - die
     - 601.128 x 332.1 um
     - 791.478 x 332.1 um (262,850 um2)
   * - pass-through registers in each lane
     - all four groups of 74 bits, 296 a lane
     - three of four groups; the top rotates the groups by one at each hop,
       so every bit still takes three cycles from ``pt_in`` to ``pt_out``
   * - scan chains
     - 28 (4 in each lane, 4 in the top)
     - 36 (4 in each lane, 4 in the top), ``scan_in[35:0]``
   * - bands of the top, south and north
     - 17.28 and 40.50 um
     - 27.27 and 30.51 um
   * - late change
     - metal-only ECO build on spares
     - in the logic of every lane; spares kept for a later change
   * - chain lengths (flops), lane and top
     - 2,759 or 2,760, and 1,709 or 1,710
     - 2,740 or 2,741, and 1,834 or 1,835
   * - top's ECO stage
     - timing and hold repair, balance
     - also plain clock gates in the loader, the return buffer's gate enable
       logic on straight lines from ``axi_rvalid``, wider buffers into the
       lanes, and the top's outputs repaired with 60 ps in hand
   * - clock
     - the top's registers on the tree
     - the loader's and distributor's registers that feed the lanes are
       clocked early (a leaf of their own one level up, or SLVT clock
       buffers)

The interfaces are those of the six-lane block, widened where they count
lanes: eight links (``out_data[527:0]``, ``out_valid[7:0]``,
``out_ready[7:0]``), lane numbers 0 to 7 in configuration and ``STEER``
words, and 36 scan chains. The pass-through bus keeps its 592 bits and its
three cycles. The port budgets are the six-lane block's ("Ports and
budgets"), counted from the mean clock arrival at the top's registers.

Pins
~~~~

The top has 2,427 signal pins, all on M5 (north and south) and M4 (west and
east), placed from ``pins/mci_top8.pins``: 626 on the north edge (AXI4 and
the vector stream), 544 on the south edge (eight links), 629 on the west
edge (``pt_in``, ``scan_en`` and ``scan_in``) and 628 on the east edge
(``pt_out`` and ``scan_out``). The pass-through pins stand at the heights of
the lane rows' own pass-through pins. *Whimbrel-MCI floorplan*, section
"Eight-lane top", gives the pin tables. The 37 scan pins stand up to 8.3 um
below the channel between the lane rows (design review D4).

Clock
~~~~~

``make eight-clock-insertion`` (run ``clock8-2``, the layout of release 1.6)
gives the insertion from ``clk`` in one session a corner, as "Clock" does
for the six-lane block, with the lane's view of the same corner:

.. list-table:: Insertion from ``clk`` to the registers, run ``clock8-2`` (ps)
   :header-rows: 1

   * - Corner
     - Top's registers, mean, midway (budget reference)
     - Top's registers, late and early mean
     - Lanes' registers, mean of each lane, midway, from the views
     - All 95,041 registers, mean, midway
   * - SS
     - 655.5
     - 697.5, 613.5
     - 639.4 to 649.8
     - 645.7
   * - TT
     - 479.9
     - 510.1, 449.6
     - 480.1 to 489.8
     - 483.3
   * - FF
     - 381.2
     - 404.8, 357.7
     - 385.0 to 397.0
     - 389.2

Flat timing of the same layout (run ``flat8-6``) puts the lanes' registers
9.7 ps before to 0.8 ps after the top's at SS and 4.4 to 15.8 ps after them
at FF. Clock the registers that talk to the block at the top's mean register
insertion of the corner you time, as for the six-lane block.

Timing
~~~~~~

.. list-table:: Sign-off of release 1.6 (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - ``mci_lane8`` (``lane8-4``)
     - +16.4
     - +8.4
     - inside the lane
   * - ``mci_top8`` (``top8-6``)
     - +10.1
     - +1.7
     - ``pt_in[161]`` to ``u_lane0/ptw_in[161]``
   * - flat, both levels (``flat8-6``)
     - +3.6
     - +0.4
     - loader and distributor into the lanes

Hold at FF is thin at the top's inputs, because the top's balance stage
takes out hold buffers on input paths down to 3 ps of hold in the views
(*Whimbrel-MCI floorplan*, section "Eight-lane top"). The worst hold in the
top is ``pt_in[11]`` to ``u_lane0/ptw_in[11]``, and in flat timing it is on
the paths from the lanes into the loader and distributor. Keep the minimum
delay of 0 ps on ``pt_in`` that the budgets give: a source that drives
``pt_in`` earlier than the top's mean register takes that from this hold.

Power
~~~~~

Sign-off of the top (run ``top8-6``, ``power-report-eight`` of the same
build, run ``power8-2``) gives the block 401.1 mW at TT on the workload,
370.1 mW of it in the eight lanes (46.27 mW each, 27.06 mW of that in the
lane's eight SRAMs).

.. list-table:: Power at TT by level and group (mW)
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
     - SRAM
     - Total
   * - one lane
     - 3.820
     - 8.749
     - 6.636
     - 27.064
     - 46.268
   * - top's own cells
     - 2.805
     - 4.493
     - 23.664
     - 0.000
     - 30.962
   * - block
     - 33.362
     - 74.482
     - 76.752
     - 216.509
     - 401.105

At SS (0.63 V, 100 C) the block leaks 12.14 mW: 1.394 mW in each lane, of
which 1.031 mW is the SRAMs' (from their only view, at 0.7 V and 25 C, so an
estimate), and 0.988 mW in the top's own cells.

IR drop
~~~~~~~

.. list-table:: Static IR drop of release 1.6, against the specification's shares
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``mci_lane8`` (``lane8-4``)
     - 0.383%
     - 0.422%
     - 0.5%
   * - ``mci_top8`` (``top8-6``)
     - 1.753% (12.3 mV at ``u_lane0``)
     - 1.696%
     - 2.0%
   * - both levels
     - 2.136%
     - 2.118%
     - 2.5%

Sign-off feeds the grid over its 75 VDD and 74 VSS pin shapes on M9. Connect
the supplies from above, as for the six-lane block ("Supplies and IR
drop").

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 brings the two mends of release 1.5 to the derivative ("Changes
from release 1.3"): a lane gives up a link that its ``STEER`` entry no longer
names as soon as it has no frame under way, and the loader grants a lane at
most one read every five cycles. The pins and the outline are unchanged.
The lane's RTL and constraints are release 1.4's but for a comment, and its
sign-off figures other than power (46.268 mW, 46.275 mW) equal release
1.4's. The top was synthesized and laid out again.

* Layout: the top's scan chains are 1,834 or 1,835 flops long (1,731 or
  1,732), and its netlist, Liberty views, SPEF and GDS are new. Time the
  block with the new views: the insertion at the top's mean register, from
  which the port budgets count, is 655.5 ps at SS, 479.9 ps at TT and
  381.2 ps at FF (release 1.4: 662.4, 484.8 and 385.4 ps). The top's global
  route overflows by 9,535 tracks (3,847), see "Open items".
* Timing: setup at SS +10.1 ps in the top and hold at FF +1.7 ps (release
  1.4: +9.6 and +0.6 ps). Flat timing gives +3.6 ps at SS and +0.4 ps of
  hold at FF (+6.9 and +0.3 ps).
* Power: 401.1 mW at TT on the workload (399.7 mW).
* Hand-off: ``make eight-handoff`` now also writes the pin order files of
  both levels.

Changes from release 1.3
------------------------

Release 1.5 (commit 640c595) mends two faults of the top's RTL that
releases 1.3 and 1.4 share. Only the top was synthesized and laid out again,
and the lane's and the ECO lane's layouts are those of release 1.3. The run
record *Link hand-over at the end of a frame, and reads spaced five cycles
apart* gives the causes and the bench runs before and after.

* Link hand-over: a lane whose ``STEER`` entry names another link gives up
  its link as soon as it has no frame under way, from reset or once it has
  handed the last word of its frame, instead of at its next ``SOF`` word
  (*Whimbrel-MCI interface*, section "Output steering"). The top now keeps
  each channel's frame size and marks the last tile of every frame, so the
  steering unit knows where a frame ends. For the estimator, two lanes that
  exchange links no longer hold the vector stream, and a lane moved to the
  link of an idle lane that the same word moves away no longer waits for an
  ``SOF`` word of that lane. Where to send ``STEER`` words is unchanged
  ("In-band configuration").
* Read spacing: the loader never grants a lane a read within four cycles of
  its last grant, so a lane gets at most one read every five cycles, whether
  or not other lanes wait (*Whimbrel-MCI interface*, section "Where requests
  meet"). Release 1.3 granted a lane a read every four cycles while others
  waited and every cycle while it alone waited, so a run of one lane's beats
  held the other lanes' beats behind it, and lanes fell below one pair every
  four cycles at phases near 0 and 64 (4.080 cycles a pair in the bench run
  ``edgephase``). Every lane now keeps one pair every four cycles in
  ``edgephase`` (phases 1 to 10 and 57 to 63, 4.000) and in ``workload``
  (phases 30 to 34).
* Layout: the top's pins and outline are unchanged, and the lane's and the
  ECO lane's final DEFs equal release 1.3's byte for byte. The top has 6,837
  registers against 6,528, for the frame sizes, the marks and the word
  counts, and its scan chains are 1,709 or 1,710 flops long (1,632). Its
  netlist, Liberty views, SPEF and GDS are new. Time the block with the new
  views: the insertion at the top's mean register, from which the port
  budgets count, is now 578.4 ps at SS, 425.6 ps at TT and 340.6 ps at FF
  (release 1.3: 618.2, 461.6 and 375.5 ps), see "Clock". The top's global
  route overflows by 1,164 tracks (943), see "Open items". The late change
  touches the same masks as before, M2 to M6 and V1 to V5 at both levels
  (run ``masks-2``).
* Timing: setup at SS +19.5 ps in the top and hold at FF +5.9 ps, the same
  with the late change (release 1.3: +13.5 and +6.1 ps); the lane is
  unchanged at +21.5 and +10.3 ps. Flat timing gives +16.7 ps at SS and
  +5.0 ps hold at FF, +16.9 ps and +5.0 ps with the late change
  (``flat-27``, ``eco-flat-11``; release 1.3: +16.7 and +5.5 ps, +9.0 and
  +6.0 ps). The lanes now stand within 4.0 ps of the top's registers at
  every corner (release 1.3: 10.2 to 12.9 ps before them at FF).
* Power: the block takes 292.5 mW at TT (release 1.3: 292.8 mW) and leaks
  8.38 mW at SS, 0.63 V, 100 C (8.48 mW), see "Power".

Changes from release 1.2
------------------------

Release 1.3 (commit 818ac4e) adds spare cells to both levels and makes the
late change a metal-only ECO on them. The RTL, the constraints, the pins, the
outlines and the lane's LEF are those of release 1.2. Both levels were laid
out again around their spares, so every timing view, netlist, SPEF and GDS is
new.

* Spares: the lane holds 636 spare cells and 107 tie cells, the top 230 and
  40, all LVT, placed in islands, dont_touch, with their inputs tied low
  (*Whimbrel-MCI floorplan*, section "Spare cells"). The spare flops
  (``SDFHx1``, 15 in each lane and 10 in the top) are clocked from the
  ungated ``clk`` and stitched into the scan chains: a lane's chains are now
  2,759 or 2,760 flops long (2,755 or 2,756 in release 1.2) and the top's
  1,632 (1,629 or 1,630), and the longest load takes 2,760 edges ("Scan").
  The chain reports of the hand-off give the order.
* Timing views: the Liberty views of both levels come from the new layouts,
  each corner written in a session of its own from constraints without
  driving cells. The lane's LEF is equal to release 1.2's byte for byte, and
  the top's abstract keeps every pin where ``pins/mci_top.pins`` puts it. The
  lane's reserve ahead of the late change's registers lives in the flow only;
  the views are timed with the specification's constraints. Time the block
  with the new views: the insertion at the top's mean register, from which
  the port budgets count, is now 618.2 ps at SS, 461.6 ps at TT and 375.5 ps
  at FF (release 1.2: 585.8, 433.3 and 347.1 ps), see "Clock".
* The late change: release 1.2 made it in the base layers (267 cells added,
  8 removed and 1 resized in each lane). Release 1.3 makes it from 181 of
  each lane's spares, and the ECO build differs from the frozen one in metal
  and vias alone: no cell is added, moved, removed or resized in any lane,
  and the top's own layout is the frozen one (*Whimbrel-MCI late change*,
  section "Layout ECO"). ``make mask-layers`` lists the masks that the change
  touches, the same at both levels (run ``masks-1``):

  .. list-table::
     :header-rows: 1

     * - Level
       - Masks that differ
       - Masks that do not
     * - ``mci_lane``
       - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
       - every base layer, M1, V0, and M7 and up
     * - ``mci_top``
       - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5, all inside the lanes
       - every base layer, M1, V0, M7, M8, M9 and V6 up

  A chip that carries the frozen build takes the late change with new masks
  for M2 to M6 and V1 to V5, and no other.

* Timing: setup at SS +21.5 ps in the lane and +13.5 ps in the top, hold at
  FF +10.3 ps and +6.1 ps, the same with the late change (release 1.2: lane
  +29.4 and +9.4 ps, top +21.3 and +6.1 ps); flat timing +16.7 ps at SS and
  +5.5 ps hold at FF, +9.0 ps and +6.0 ps with the late change (``flat-26``,
  ``eco-flat-10``; release 1.2: +23.8 and +6.1 ps, +16.9 and +5.7 ps).
* Power: the block takes 292.8 mW at TT (release 1.2: 291.2 mW) and leaks
  8.48 mW at SS, 0.63 V, 100 C (8.38 mW), see "Power".

Changes from release 1.1
------------------------

Release 1.2 (commit f0f4835) holds the pins and balances the clock on the
routed layout. The RTL, the lane's layout and the late change are those of
release 1.1; the top was laid out again.

* Pins: the top's pins follow the pin plan ("Outline and pins"). 1,090 of
  the 2,275 signal pins moved along their edge and 442 changed layer; none
  changed edge, and no pass-through pin moved. ``clk`` moved from M7 at
  x = 325.1 um to M5 at 271.980 um. ``doc/pin_moves_release_1.2.csv``
  (``make pin-moves``) lists every moved pin with its old and new edge,
  layer and position. The lane's pins did not move.

  .. list-table:: Moved pins by interface
     :header-rows: 1

     * - Interface
       - Pins
       - Moved
       - Changed layer
       - Longest move (um)
     * - vector stream
       - 66
       - 66
       - 28
       - 19.8
     * - clock
       - 1
       - 1
       - 1
       - 53.1
     * - AXI4 read data
       - 516
       - 516
       - 204
       - 79.1
     * - AXI4 read address
       - 42
       - 42
       - 20
       - 270.8
     * - reset
       - 1
       - 1
       - 0
       - 12.2
     * - output links 0 to 5
       - 408
       - 407
       - 164
       - 54.9
     * - scan inputs and scan enable
       - 29
       - 29
       - 13
       - 137.5
     * - scan outputs
       - 28
       - 28
       - 12
       - 6.9
     * - pass-through in and out
       - 1,184
       - 0
       - 0
       - 0

* From now on a new synthesis or layout of the top does not move a pin: the
  layout places every pin from the committed file, and the floorplan check
  fails a layout with any pin off it by more than 1 nm.
* Timing: setup at SS +21.3 ps and hold at FF +6.1 ps in sign-off (release
  1.1: +26.2 ps and +6.1 ps); flat timing +23.8 ps and +6.1 ps (release 1.1:
  +18.5 ps and +6.1 ps), and now also at TT (+125.1 ps, +12.6 ps).
* Clock: the root of the trunk stands below ``clk`` with a centre driver
  midway between the channels, and the lanes stand within 3.9 ps of the top's
  registers at SS, TT and FF in flat timing (release 1.1: the top 3.1 ps
  after the lanes at SS and 2.4 ps at FF, the south lanes about 10 ps ahead
  of the north ones, TT not measured). The insertion tables above replace
  release 1.1's.

Changes from release 1.0
------------------------

Release 1.1 (commit b1e3e7c) changes one term of the top's steering unit, so
that a ``STEER`` word at the hand-over of an ``SOF`` word no longer splits a
frame (see "``STEER`` outside the allowed points"). The lane partition, its
views and the ECO lane are unchanged. The top was synthesized and laid out
again: 1,034 of the 2,275 signal pins moved along their edge, setup at SS
came to +26.2 ps and hold at FF to +6.1 ps in sign-off (release 1.0:
+23.1 ps and +6.2 ps), and the insertion at the top's registers stayed within
3 ps of release 1.0's.

Open items
----------

The pending list (``signoff/pending``) is empty, and the run records note
the open items below. None of them fails a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Run
   * - M7 over the north lanes
     - global routing overflows by 1,164 tracks, 1,048 of them on M7
       (release 1.3: 943 and 863), where the drops to the south lanes cross
       the north ones; detailed routing ends with no violation, and sign-off
       passes on the routed layout
     - ``top-34``
   * - clock balance at the corners
     - the balance stage trims pads, which slow about twice as much from FF
       to SS as the wires behind the offset; in this layout the lanes stand
       within 4.0 ps of the top's registers at SS, TT and FF (release 1.3:
       10.2 to 12.9 ps before them at FF), and the top's ECO still keeps
       12 ps of hold in hand at its input ports, where flat timing meets
       hold at FF by +16.8 ps
     - ``flat-27``
   * - design-rule windows
     - the deck runs on the windows that sign-off draws, 54 of the lane's
       266 and 415 of the top's 2,074, with no violation in any of them,
       nor in three further draws of the lane, whose layout is release
       1.3's; the further draw of the top (``top-seed-2``) ran on release
       1.3's top, and no further draw of release 1.5's top was run
     - ``lane-17``, ``top-34``, ``lane-eco-9``, ``top-eco-10``,
       ``lane-seed-2`` to ``lane-seed-4``
   * - base layers of the ECO top
     - sign-off refuses a frozen start equal to the final layout, and the
       ECO top's own DEF equals the frozen one, so its base layers are held
       by make's byte-for-byte check of the DEF and by the mask list, not by
       sign-off's ``frozen`` check
     - ``top-eco-10``, ``masks-2``
   * - eight-lane top, routing
     - global routing overflows by 9,535 tracks (release 1.4: 3,847), most
       of them on M6, M4 and M2; detailed routing ends with no violation,
       and the design-rule deck found none in its windows
     - ``top8-6``
   * - eight-lane top, hold at FF
     - 1.7 ps in sign-off at the top's inputs and 0.4 ps in flat timing on
       the paths from the lanes into the loader and distributor
     - ``top8-6``, ``flat8-6``
   * - eight-lane budgets
     - the top's 25 ps at the pass-through's row entry and a clock line in the
       budget of the loader's paths into the lanes are not derived again
       (design review D1 and D2); the layout meets them by its clock and
       hold buffer measures
     - ``top8-6``
   * - eight-lane throughput
     - ``workload`` gives 4.000 cycles per pair at about 59% read-port use,
       and ``edgephase`` at 61.8%, not at the 78% that the goal names
     - ``lane8-4``, ``top8-6``
   * - eight-lane mutants
     - two survivors of the draws in the window manager (``first_low`` in
       the lane's draw, ``slot_low`` in the top's) load again lines that the
       design loads once; the bench run ``rangeback`` catches both in
       sign-off's mutant check, but a release run counts only the design
       file's twelve runs and finds them alive, above the bars
     - ``lane8-4``, ``top8-6``, ``mut8-lane-1``, ``mut8-top-1``

Flat timing of the build with the late change (``eco-flat-11``) meets setup
by +16.9 ps at SS and hold by +5.0 ps at FF.
