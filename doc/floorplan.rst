Floorplan
=========

The die holds two rows of three lanes, all in orientation R0, with a north
band for the tile loader, the vector distributor and the read-data fan-out, a
south band for the output steering, and margins at the west and east edges
for the pass-through and scan ports. The lane is laid out once and placed
six times. Its floorplan follows the data flow: load data enters at the north
centre, each frame store sits in its own half around a channel that holds its
alignment muxes and interpolator, the pass-through crosses the middle, and the
occlusion unit, blend and output buffer lie towards the south edge.

You build and check the layouts through placement, and then carry them to
GDS, with:

.. code-block:: sh

   make lane-place lane-check lane-equiv lane-early
   make top-place top-check top-early
   make lane-final top-final pins pictures
   make signoff

The scripts are in ``flow/`` (``common.tcl``, ``scan.tcl`` and ``final.tcl``
for both levels, and ``setup``, ``floorplan``, ``pdn``, ``place``, ``cts``,
``route`` and ``final`` for each level, with ``views`` for the lane).
``scripts/check_floorplan.tcl`` holds a placed DEF and the level's settings to
the targets below. Each stage saves its database and DEF in
``build/flow/LEVEL``, and make reruns a stage only when the contents of its
inputs change.

Lane outline
------------

The height comes from the macro stack and the width from the netlist's area.
Each column of the stack holds two SRAMs (42 um each), a middle gap for the
pass-through and bands at the north and south edges:

.. list-table::
   :header-rows: 1

   * - Row, from the south edge
     - Height (um)
     - Holds
   * - south band
     - 24.03
     - occlusion unit, blend, output buffer, ``lo_*`` pins
   * - lower SRAM row
     - 42.00
     - banks 2 and 3 of each frame
   * - middle gap
     - 13.77 and more
     - pass-through on M4 and M6, its buffers and registers
   * - upper SRAM row
     - 42.00
     - banks 0 and 1 of each frame
   * - north band
     - the rest, about 8
     - load data register, vector queue, port registers

The core is 129.87 um (481 rows) high. The floorplan script sums the area of
the synthesized cells, counting each flop as the scan flop that replaces it,
and the eight SRAMs, and divides by 53% and by the height. It rounds the width
up to a multiple of the 5.4 um strap pitch, so small changes of the netlist
keep the outline. With 35,310 cells this gives:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells with scan flops, and SRAMs
     - 12,114 um2 (of which SRAMs 5,618 um2)
   * - core area at 53%
     - 22,857 um2
   * - core width, 22,857 / 129.87, rounded up to 5.4 um
     - 178.2 um
   * - lane outline with a 1.08 um margin
     - 180.36 x 132.03 um
   * - start utilization, taps included
     - 52.6%

The plan expected 26,000 cells and an outline of 140 x 130 um. The lane has
about 36% more cells, so it is 40 um wider.

Lane macros and channels
------------------------

The SRAM pins lie on the left edge, on M4, and the SRAMs block M1 to M4. Each
frame's four banks form two mirrored pairs: the west SRAM of a pair is turned
MY so that its pins face the east one's across a shared 28 um channel, which
gives the 139 pins of each SRAM room for their wires and the cells that drive
and read them. The frame stores are found by instance name (``u_store_a.*``
and ``u_store_b.*``), and the banks of each frame in name order.

.. list-table::
   :header-rows: 1

   * - Bank
     - Frame A (west half)
     - Frame B (east half)
   * - 0, upper row, west
     - MY
     - MY
   * - 1, upper row, east
     - R0
     - R0
   * - 2, lower row, west
     - MY
     - MY
   * - 3, lower row, east
     - R0
     - R0

A 10 um column runs along the west and east edges, and the rest of the width
forms a column between the frames. No fence holds the other units: the placer
puts them by connectivity and timing. In the placed lane the frame stores'
registers gather towards the centre with the control, below the load data
pins, and the interpolators, blend and output buffer lie in the south band.
The pass-through registers may sit anywhere between their pins, since every
bit has a third of the cycle on each side of its register. Rows stop 1 um short of every SRAM.

The occlusion unit (``u_occlusion*``) is fenced in an exclusive region at the
south centre, sized from its own cell area for 45% density, so that the late
change to its rule has room.

Lane pins
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``ld_*``
     - north
     - M5
     - 45.28 to 135.13 um
   * - ``clk``
     - north
     - M5
     - 91.16 um
   * - ``vin_*``, ``rst_n``, ``scan_en``, ``scan_in[*]``
     - north
     - M5
     - 2.08 to 45.18 um, west of the load data
   * - ``lreq_*``, ``scan_out[*]``
     - north
     - M5
     - 135.23 to 142.72 um, east of the load data
   * - ``lo_*``
     - south
     - M5
     - 67.74 to 102.59 um
   * - ``ptw_in[*]``
     - west
     - M4, M6
     - middle, level with ``pte_out``
   * - ``pte_out[*]``
     - east
     - M4, M6
     - middle, level with ``ptw_in``

The north and south pins were placed by the pin placer in the first signed-off
layout (``lane-10``), at least two M5 tracks apart within the regions above, and
``pins/mci_lane.pins`` now holds them there: the floorplan places every lane
pin from that file, so a new synthesis of the lane cannot move one.

Bit i of ``ptw_in`` and of ``pte_out`` stand at the same height on the same
layer, so a registered bit runs straight across the lane and the channel to
the next lane's pin. The pins fill the middle gap on M4 (every third track)
and M6 (every second track, clear of the supply straps), then spread over the
SRAMs on M6 alone, bit 0 lowest. Each pin is 0.096 um long and as wide as
its layer's wires (0.024 um on M4, 0.032 um on M6), since both layers allow
only a few widths and rectangular shapes, and it lies wholly inside the die.

Lane power and layers
---------------------

The grid has M1 and M2 rails, M5 straps 0.12 um wide and M6 straps 0.288 um
wide, both at a 5.4 um pitch. The M6 straps are the supply pins. Each SRAM's
M4 supply pins join the M5 straps. Signals route on M2 to M6.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (um)
   * - lane, from its abstract
     - 180.36 x 132.03
   * - channel between lanes and between rows
     - 10
   * - west and east margins
     - 20
   * - north band
     - 40.50
   * - south band
     - 17.28
   * - die width, 2 x 20 + 3 x 180.36 + 2 x 10
     - 601.13
   * - die height, 17.28 + 2 x 132.03 + 10 + 40.50, on the row grid
     - 332.10

The plan's die was about 630 x 320 um for eight narrower lanes. With six lanes
of 180 um it is 601 um wide. The north band holds the loader's 5,400
registers, the column buffers of the shared nets and the AXI and vector ports;
at 30.24 um its routing slowed the loader's clock, so it is 40.5 um. The die
is sized from the lane's abstract, so it follows the lane. Lanes 0 to 2 form
the north row and lanes 3 to 5 the south row, west to east, on the row and
site grid. The top places its own cells in the bands, margins and channels,
and the placed utilization, lanes included, is about 75%.

Top pins
--------

The top's pin plan follows the data flow through the north and south bands.
The pin order file ``pins/mci_top.pins`` is generated from the two tables
below by ``scripts/pin_plan.tcl`` (``make pins``), and the floorplan places
every pin from that file, fixed, so a new synthesis of the top cannot move
one. The pin placer is not used.

North edge, west to east: the vector stream, ``clk``, the AXI read data, the
read address channel and ``rst_n``. The tile loader registers the read data
in the north band and hands every bit to a drop buffer above each column of
lanes, so the read data is centred on the die (272.99 to 328.19 um, centre
300.59 um), where the longest run to a column's drops is shortest. The
vector stream ends just west of it, near the middle lanes' ``vin_*`` pins
(about 250 um), where the distributor sits. ``clk`` stands between the two,
and the clock stage puts the trunk's root buffer straight below it. The read
address channel follows the read data, and ``rst_n`` ends the row beside
``axi_arvalid`` and ``axi_rready``, which the raw reset forces low and whose
channel it also resets as ``ARESETn``. Each bus runs in bit order, bit 0
westmost, with its valid and ready pins at its east end.

South edge, west to east: the six output links in link order, each with its
66 data bits in bit order and then its valid and ready pins, 8.016 um apart.
The links sit together under the middle of the south band (276.01 to
323.10 um), where the output steering gathers the six lanes' ``lo_*`` wires,
so the steering's crossbar stays about 50 um wide.

West and east edges: the pass-through ports stay level with the lane pins
that they feed or leave, on the lane pin's layer. The scan pins stand in the
10 um channel between the lane rows, ``scan_in`` by chain index from the
south on the west edge, then ``scan_en``, and ``scan_out`` by chain index
from the south on the east edge, so chain n enters and leaves at the same
height.

Every north and south pin is on M5, which reaches the north band's registers
without crossing the M7 tracks that the drops to the south row need. West and
east pins are on M4, or on the lane pin's layer for the pass-through. A pin
on M5 is 0.024 um wide and 0.084 um long, and a pin on M4 or M6 0.096 um long
and as wide as the layer's wires, the shapes of the lane's own pins.

.. list-table:: Top pin grid
   :header-rows: 1

   * - Quantity
     - Value (um)
   * - die width and height
     - 601.128 332.100
   * - M4 tracks, offset and pitch
     - 0.012 0.048
   * - M5 tracks, offset and pitch
     - 0.012 0.048
   * - M6 tracks, offset and pitch
     - 0.016 0.064
   * - M5 straps, first centre lines and pitch
     - 2.280 2.472 5.400
   * - least distance of a pin from a strap centre line
     - 0.200
   * - least distance between pins on one layer
     - 0.096
   * - lane rows, origin height
     - 159.552 17.280

North and south pins take every second M5 track (0.096 um), the pitch of
the lane's own north pins, starting at the interface's first pin. A track
less than 0.2 um from the centre line of a top M5 strap is passed over, so no
pin stands at the end of a strap or at the via stacks that join the M5
straps to the M8 straps; about one place in nine is lost that way. The
scan pins take every fourth M4 track (0.192 um). The die has 12,523 M5
tracks along the north edge and the north pins span 1,468 of them, from
264.20 to 334.67 um, so each bus can grow or move along the edge without
crowding. The south pins span 981 tracks.

.. list-table:: Top pin plan
   :header-rows: 1
   :widths: 18 7 6 33 12 12 12

   * - Interface
     - Edge
     - Layer
     - Pins, in order along the edge
     - First pin (um)
     - Pitch (um)
     - Span (um)
   * - vector stream
     - north
     - M5
     - ``vec_data[0:63]``, ``vec_valid``, ``vec_ready``
     - 264.204
     - 0.096
     - 264.204 to 271.020
   * - clock
     - north
     - M5
     - ``clk``
     - 271.980
     - -
     - 271.980 to 271.980
   * - AXI read data
     - north
     - M5
     - ``axi_rdata[0:511]``, ``axi_rresp[0:1]``, ``axi_rvalid``,
       ``axi_rready``
     - 272.988
     - 0.096
     - 272.988 to 328.188
   * - AXI read address
     - north
     - M5
     - ``axi_araddr[0:39]``, ``axi_arvalid``, ``axi_arready``
     - 329.196
     - 0.096
     - 329.196 to 333.708
   * - reset
     - north
     - M5
     - ``rst_n``
     - 334.668
     - -
     - 334.668 to 334.668
   * - output link 0
     - south
     - M5
     - ``out_data[0:65]``, ``out_valid[0]``, ``out_ready[0]``
     - 276.012
     - 0.096
     - 276.012 to 283.596
   * - output link 1
     - south
     - M5
     - ``out_data[66:131]``, ``out_valid[1]``, ``out_ready[1]``
     - 284.028
     - 0.096
     - 284.028 to 291.036
   * - output link 2
     - south
     - M5
     - ``out_data[132:197]``, ``out_valid[2]``, ``out_ready[2]``
     - 292.044
     - 0.096
     - 292.044 to 299.052
   * - output link 3
     - south
     - M5
     - ``out_data[198:263]``, ``out_valid[3]``, ``out_ready[3]``
     - 300.060
     - 0.096
     - 300.060 to 307.068
   * - output link 4
     - south
     - M5
     - ``out_data[264:329]``, ``out_valid[4]``, ``out_ready[4]``
     - 308.076
     - 0.096
     - 308.076 to 315.084
   * - output link 5
     - south
     - M5
     - ``out_data[330:395]``, ``out_valid[5]``, ``out_ready[5]``
     - 316.092
     - 0.096
     - 316.092 to 323.100
   * - scan inputs
     - west
     - M4
     - ``scan_in[0:27]``
     - 151.644
     - 0.192
     - 151.644 to 156.828
   * - scan enable
     - west
     - M4
     - ``scan_en``
     - 157.020
     - -
     - 157.020 to 157.020
   * - pass-through in, north row
     - west
     - lane
     - ``pt_in[0:295]``
     - north row
     - level with ``ptw_in[0:295]``
     - 209.872 to 257.424
   * - pass-through in, south row
     - west
     - lane
     - ``pt_in[296:591]``
     - south row
     - level with ``ptw_in[0:295]``
     - 67.600 to 115.152
   * - scan outputs
     - east
     - M4
     - ``scan_out[0:27]``
     - 151.644
     - 0.192
     - 151.644 to 156.828
   * - pass-through out, north row
     - east
     - lane
     - ``pt_out[0:295]``
     - north row
     - level with ``pte_out[0:295]``
     - 209.872 to 257.424
   * - pass-through out, south row
     - east
     - lane
     - ``pt_out[296:591]``
     - south row
     - level with ``pte_out[0:295]``
     - 67.600 to 115.152

A pass-through row's pins are spread over the lane's middle gap and the SRAM
rows beside it (see "Lane pins"), so their span is not a plain walk at one
pitch. The generator fails when a pin falls off its layer's tracks, off the
edge, within 0.2 um of a strap's centre line, or within 0.096 um of another
pin on its layer, and when a span differs from the one the pins take.

Top power and layers
--------------------

The top's grid has M1 and M2 rails and M5 straps in its own rows, and M8 and
M9 straps 1.6 um wide at a 10.8 um pitch over the whole die, since at 21.6 um
the lanes' M6 straps met the M9 straps too seldom and the top dropped 2.7%.
The M9 straps are the supply pins. Stacked vias join the M9 straps to each
lane's M6 straps through M7 and M8, and the top's M5 straps to the M8 straps
through M6 and M7. The deck allows V6 cuts no closer than 45 nm and M6 or M7
pads no wider than 0.64 um across their layer's direction, and a free-standing
pad may not be an even multiple of 32 nm wide. The flow therefore bounds both
kinds of stack:

.. list-table::
   :header-rows: 1

   * - Stack
     - Cuts
     - Cut pitch (um)
     - M6 and M7 pads (um)
   * - lane M6 to M9
     - two columns of V6 bars, four rows
     - 0.34 x 0.08
     - M7 0.628 x 0.272
   * - top M5 to M8
     - one column, four rows
     - 0.08 x 0.08
     - M6 0.054 x 0.272, M7 0.032 x 0.294

Each stack pad over a lane blocks M7, the only signal layer that crosses a
lane, so a shared net's drop to the south lane cannot step around it. The
narrow pads leave most of the M7 tracks at each strap free. Signals route on
M2 to M7.

Read-data fan-out
-----------------

The read data (``ld_data``, ``ld_err``) and the vector words (``vin_data``)
reach every lane on one net a bit, and ``scan_en`` reaches every lane too.
Before placement, the floorplan script gives each column of lanes its own
copy of every such net, from a buffer (``BUFx12f``) in the north band straight
above the column's pins. The north lane's pin is then a short drop and the
south lane's branch runs down over the north lane on M7, so no shared net
runs along the 10 um channel between the rows, whose horizontal tracks cannot
carry 578 nets. The buffers are fixed and kept from repair, in rows filled
upwards from the north row's edge, each within 1 um of its pins' x.

Clock trees
-----------

Each level has one tree, built after placement with ``set_wire_rc -clock
-layer M5``, and the constraints are read again once it stands, so the port
budgets count from the mean arrival of the built tree.

In the lane the SRAMs' clock pins are taken off the clock net before the
tree is built. The register tree is built from RVT buffers (BUFx4 to BUFx12)
with a 30 ps skew target. Each frame's four SRAMs are then clocked from the
clock port through an SLVT ``BUFx12`` at the centre of their pins and an SLVT
``BUFx8`` beside each SRAM's pin, in the channel that the pin edge faces. The
SRAMs therefore run ahead of every register:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM lead over the earliest register (ps)
     - Requirement
   * - FF
     - 94 to 96
     - at least 60, for the SRAM's 50 ps input hold
   * - SS
     - about 200
     - the SRAM input setup, which sign-off meets

The clock tree stage fails when the lead at FF drops under 60 ps
(``sram_clock_lead``), and writes each SRAM's lead to
``reports/sram_clock.rpt``. A register tree of LVT buffers gave only 55 ps at
FF, because the SRAM branch's wires do not speed up from SS to FF while the
tree's buffers do.

The top's clock is built in two parts by ``flow/mci_top/cts.tcl``, which
finds every object by query: the lanes and their ``clk`` pins, the two lane
rows, the channels between the lanes and the ``clk`` port.

First the lanes' ``clk`` pins are taken off the clock net, and the tree
builder balances the top's own 6,518 registers and 33 clock gates from LVT
buffers (about 310 ps at SS, 20 ps skew). Then a trunk of LVT ``BUFx12``
cells is placed:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Drives
   * - root
     - north band, straight below ``clk`` (271.98 um)
     - the centre driver
   * - centre driver
     - north band, midway between the two channels (300.58 um)
     - one branch driver at each channel node
   * - node branch drivers
     - north band, above each channel (205.4 and 395.75 um)
     - the tap of a north lane, the drop, and on the east node the top's tree
   * - drop
     - each channel, halfway down the north row
     - the row node's branch drivers
   * - row branch drivers
     - row channel, below each channel
     - the tap of a south lane
   * - taps (``BUFx8``)
     - beside each lane's ``clk`` pin, in the north band or the row channel
     - the lane's ``clk`` pin

Each column of lanes hangs on the nearer channel, the middle column on the
west one. The centre driver keeps the two node branches equal in length
although ``clk`` stands 28.6 um west of the middle, beside the read data.
Every branch has a driver of its own, so no trunk wire runs much over
100 um, and the trunk nets take the tree's non-default rule
(``CTS_NDR_0``, double spacing). The top's tree hangs on the east node at the
depth of a north lane's pin, so the top's registers share the root and the
east node with lanes 1, 2, 4 and 5.

Pads then balance the mean clock arrival of each lane's registers (its pin
plus the mean insertion that its views give) against the mean of the top's
registers, late at SS and early at FF. The top's tree first gets pads until it
meets the latest lane (a south one, a node deeper), then each lane gets pads
ahead of its tap. A chain mixes ``BUFx2`` pads of two thresholds, since an
SLVT pad slows less from FF to SS than an RVT one, in the counts that meet
both corners, and its last pad is sized to the remainder. The stage fails if a
lane stays more than one pad (20 ps) off.

These pads are chosen on placement estimates, which read the top's tree
about 30 ps faster at SS (20 ps at FF) than its extraction does, while the
lanes' views take their insertion from an ideal edge at ``clk`` and read it
about 17 ps short at SS (8 ps at FF). On the layout of the new pin plan the
two errors left the top's registers about 9 ps after the lanes' at both
corners, and flat timing missed hold at FF on the top's input ports by
1.6 ps. The top therefore has a clock balance stage after its ECO
(``flow/mci_top/balance.tcl``, ``make top-balance``):

#. Flat timing of the routed top and the routed lane measures the mean
   register arrival of the top and of each lane, late at SS and early at FF,
   one corner a session (``flow/mci_top/balance_measure.tcl``).
#. For the offset that all lanes share, pads are taken out of the middle of
   the top's chain, or added there, at the count that best meets both
   corners, and at least one pad stays. The pad's delay is measured on a
   pad that drives the next one, since the last pad drives the wire to the
   tree (a chain of two is measured at its first pad). The changed nets are
   routed again and the layout is extracted again.
#. For what is left, lane by lane, pads change threshold voltage (SLVT, LVT
   or RVT at the same size), which keeps their footprint, pins and wiring.
   The effect of each choice is measured at the chain's end on the extracted
   layout, and the assignment that best meets both corners is kept, the top's
   chain first and then each lane's.

A pad slows about twice as much from FF to SS as the wires behind the offset
do, so the stage cannot meet both corners exactly. It weighs a miss at FF,
where the top's hold lies, twice as much as one at SS, as the clock stage
does. Flat timing then judges the result at SS, TT and FF; its figures for
each build are in the run records. With the spares, the top's clock stage
placed only two pads and the lanes' registers ended 10 to 13 ps before the
top's at FF after the balance. Flat timing counts the lanes' registers in
the mean clock arrival that the port budgets start from, so the top's ECO
repairs hold at the input ports with 12 ps in hand (``input_hold_reserve``).

The top's clock nets route on M4 to M7. On M2 to M7 they took 6.8 mm of M2
and M3. Of two layouts that differed only in this setting, the one on M4 to
M7 had a global-route overflow on M7 of 707 tracks against 970, and put the
top's registers 9.7 ps after the lanes at SS against 7.4 ps, which the
balance stage then closes.

Repair and routing
------------------

After the tree, setup is repaired at SS and hold at SS and FF together (both
corners are loaded), in the functional mode and then in the shift mode, whose
chains run from ``QN`` straight into ``SI``. The hold margin is 10 ps in the
lane and 3 ps at the top. Slew, load and fanout are repaired with ``scan_en``
live and 15% in hand, because repair leaves alone the nets that case analysis
holds constant, and the functional mode holds the whole ``scan_en`` tree.
Global routing reserves 25% of every layer (``layer_adjustment``) and writes
its congestion report. Repair runs again on the global routes, the changed
nets are rerouted, every row is filled with decap and filler cells, and then
detailed routing runs. Fill goes in before detailed routing, because fill
placed after it can break spacing to wires.

At the top, hold is not repaired on the global routes, which put the loader's
clock about 70 ps later at FF than both the placement and the extracted
layout. The ECO stage (``flow/mci_top/eco.tcl``) instead times the routed
database from its extraction, takes the fill out, repairs hold in both modes
and then setup, refills and routes the changed nets.

The top's ECO and final stages take their SPEF from the extractor that
sign-off uses, run on the routed DEF with the platform's cut resistances
(``flow/extract.tcl``), because the place-and-route tool's own extraction
read the long drops over the lanes up to 30 ps apart from sign-off's in
either direction. The lane keeps the tool's own extraction.

The final stage writes the database, DEF, netlists (with and without supply
pins, taps and fill left out), the SPEF and the constraints as read, and
reports timing at both corners from the SPEF read back. The GDS is streamed
by KLayout with the platform's layer map, with the cells' drawn layouts merged
in (``scripts/stream_gds.py``). The platform's SRAM has no drawn layout and
stays a black box.

Lane views
----------

The top uses the lane's LEF abstract and its Liberty at SS, TT and FF, all
written from the routed lane and its SPEF. Each Liberty file is written in a
session of its own with one corner loaded, from the constraints without
``set_driving_cell`` (``MCI_VIEW_SDC``), since a driving cell on ``clk`` is
counted into every arc of the view and a session with several corners gives
every view the slow clock-to-output. Each session also writes the mean, least
and greatest clock arrival at the lane's registers from ``clk``
(``views/mci_lane_<corner>_clock.txt``), late and early, which the top's clock
stage balances against.

Pin order files
---------------

The pin order files are inputs of the floorplans. Each lists the signal pins
edge by edge, clockwise from the north-west corner, with layer and position
along the edge, and the floorplan script places every pin from it, fixed
(``place_pins_from_file`` in ``flow/common.tcl``). The script fails on a port
that the file leaves out, a name that the netlist lacks, and a pin within
spacing of a supply shape on its layer.

``pins/mci_top.pins`` is generated from the tables "Top pin grid" and "Top
pin plan" by ``make pins`` (``scripts/pin_plan.tcl``), which reads the lane's
file for the pass-through heights. Continuous integration generates it again
and fails when it differs from the committed file. ``pins/mci_lane.pins``
holds the lane's pins where the signed-off layout ``lane-10`` had them, so a
new synthesis of the lane cannot move a pin, as the late change requires.

The floorplan check holds each placed and each final DEF to its level's file:
every signal pin on the file's edge and layer, at its position within 1 nm
(one database unit), and no pin more or less than the file lists.
``make pins-check-case`` shows the check rejecting a lane whose ``clk`` pin
moved by one track and a pin order file without ``lo_valid``
(``tests/cases/pin_order``).

Scan
----

Every flop is swapped for its scan twin (``SDFHx1`` to ``SDFHx3``) after the
floorplan, and the chains are stitched by location after a first global
placement. Each lane has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``,
and the top has four of its own on ``scan_in[27:24]`` and ``scan_out[27:24]``.
The flops are cut into four strips by x, and each strip is walked down its
west half and back up its east half, so a chain starts and ends near the
north edge. A chain never ends on a synchronizer's first stage. ``scan_en``
reaches every scan flop and clock gate through the buffers that repair adds.
Since ``SDFH`` flops have only an inverted output, data inverts at every
stage; the chain report lists the order.

Spare cells
-----------

Both levels carry spare cells, so that a change after tape-out can be made
on the metal and via masks alone. A spare is a kit cell that the floorplan
places in an island, fixed and dont_touch, before global placement, so the
placer and the router work around it and the route stage fills around it.
Its inputs are tied low and its output is left open. Each ``TIELOx1`` tie
cell of an island holds at most 16 spare inputs, so no tie net has a long
route or a large fanout, and an ECO that uses a spare moves its inputs from
the tie net to the change's nets in metal. Spares are named
``spare_ISLAND_TYPE_N``, tie cells ``spare_ISLAND_tie_N`` and their nets
``spare_ISLAND_low_N``.

Every spare is LVT. The logic types have the lowest drive that the design
allows (the ``xp`` cells are barred from both levels), with ``INVx2`` and
``BUFx4`` for polarity and fanout:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Type
     - Use in a change
   * - ``INVx2``, ``BUFx4``
     - polarity, and the split of a net with many loads
   * - ``NAND2x1``, ``NOR2x1``
     - gates, decoders, a carry chain
   * - ``AO22x1``, ``AOI22x1``, ``OAI22x1``
     - 2:1 multiplexers and and-or terms
   * - ``XNOR2x1``
     - adders and comparators
   * - ``SDFHx1``
     - a new register

The spare flops stand on the clock tree and on the scan chains. Each is
clocked from the level's ungated ``clk`` net, which the clock tree reaches
like any other sink, and the chains stitch it by location with the other
flops, so its ``QN`` drives the next flop's scan input and its ``D`` is tied
low. A change that uses one wires ``D`` and takes its loads from ``QN`` in
metal, and the chain stays as it is. The flop is never clock gated, so a
register that needs an enable takes a hold multiplexer ahead of ``D`` from
spares (an ``AO22x1`` and two ``INVx2``, one for the enable and one for
``QN``). An unused spare flop has no partner in the synthesized netlist, so
the equivalence check of the placed lane (``make lane-equiv``) stands a tie
cell in for each spare flop whose ``D`` is still tied, which scan_en at 0
makes exact. Sign-off's own checks take the spare flops as they are.

Sizing from the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares near the occlusion unit are sized from the late change of
*Whimbrel-MCI late change*. Written against the frozen lane's own signals,
the change is a 4-bit key level from ``primary_b``, a 7-bit weight from it,
and a 2:1 multiplexer in front of each of the 62 ``background_a`` and 7
``class_weight`` registers, with the ``uncovered`` flag as select (see
section "Layout ECO" of that document). Synthesized on the spare types
alone, with every other cell barred, it takes 165 cells. The ECO then splits
each net with more than 12 loads over spare buffers, which takes 16
``BUFx4``. The lane holds at least twice that need of every type within
10 um of the occlusion region: once inside the region and once more in two
islands beside it, on the side of the blend.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Type
     - Need
     - Occlusion region
     - West of it
     - East of it
     - Held near
     - General islands
   * - ``AO22x1``
     - 77
     - 80
     - 40
     - 40
     - 160
     - 22
   * - ``INVx2``
     - 67
     - 68
     - 34
     - 34
     - 136
     - 44
   * - ``BUFx4``
     - 16
     - 16
     - 8
     - 8
     - 32
     - 22
   * - ``NOR2x1``
     - 8
     - 10
     - 5
     - 5
     - 20
     - 44
   * - ``NAND2x1``
     - 6
     - 6
     - 3
     - 3
     - 12
     - 44
   * - ``XNOR2x1``
     - 4
     - 4
     - 2
     - 2
     - 8
     - 22
   * - ``OAI22x1``
     - 3
     - 3
     - 2
     - 2
     - 7
     - 22
   * - ``AOI22x1``
     - 0
     - 2
     - 1
     - 1
     - 4
     - 22
   * - ``SDFHx1``
     - 0
     - 0
     - 2
     - 2
     - 4
     - 11

Placement
~~~~~~~~~

The occlusion region is sized from the unit's cells and its spares together
for 45% density at placement, so it grows from 10.7 to 12.6 um wide, and its
spares join the region's group. Hold repair later adds buffers inside it, so
the routed region can end above 50%. The two islands beside it are 8.1 um
wide and span the region's height, 1.08 um clear of it. In each island the
cells are spread evenly over evenly spaced rows, with the types interleaved,
so every part of an island holds every type.

Eleven general islands of 6.48 x 4.05 um carry a mix of 27 cells (four
``INVx2``, ``NAND2x1`` and ``NOR2x1``, two of each other logic type, one
``SDFHx1`` and four tie cells). They stand in the three columns between the
SRAM pairs (x = 41.8, 90.2 and 138.6 um) at y = 12 um (south band, except
the centre, which the occlusion region takes), and at 46, 102 and 114 um
between the SRAMs. None stands in the middle gap, which the pass-through
crosses: a first plan with three islands there lengthened the pass-through's
wires to the east pins, and the worst ``pte_out`` arrival rose by 12 ps.
None stands in the north band either, whose load-data logic under the
``ld_*`` pins already stands at 80% density.

In all the lane holds 636 spares and 107 tie cells, 74 um2 of cells, and
its placed utilization rises from 54.3% to 54.7%. The outline is sized from
the synthesized netlist before the spares are placed, so it stays that of
``pins/mci_lane.pins``.

The top holds ten islands of the same general mix where its own logic is:
six in the north band at y = 311 um, from x = 215 to 390 um in steps of
35 um, over the loader (x = 214 to 398 um) and the vector distributor, and
four in the south band at y = 9 um, from x = 250 to 340 um, over the output
steering (x = 259 to 332 um). They hold 230 spares and 40 tie cells, 29 um2
of cells.

Timing reserve
~~~~~~~~~~~~~~

A change built from spares is slower than synthesis would make it, because
the cells have low drive and stand where the islands are. After the
``uncovered`` flag, the late change passes a buffer, an inverter, a second
buffer and the multiplexer, about 250 ps at SS with their wires. In the
frozen lane the flow therefore gives the D pins of ``class_weight`` and
``background_a`` a reserve of 300 ps: each repair of setup times them against
the period less the reserve (``set_max_delay``), and the exception is removed
again when the repair ends. The reserve lives in the flow settings only
(``eco_reserve``), and the sign-off constraints are the specification's.
Without it, the ``uncovered`` flag arrived 640 ps after the clock in the
re-laid-out lane, and the change built from RVT spares missed setup by 168 ps
at SS (see the run record *Spare cells and the metal-only late change*).

Checks
------

``scripts/check_floorplan.tcl`` fails the placed layout unless:

* the utilization (cells, taps and SRAMs or lanes over the core) lies within
  the level's window, 50% to 60% for the lane and 70% to 85% for the top;
* frame A's SRAMs lie in the west half and frame B's in the east, each pair
  MY and R0 around its channel, and every macro is fixed; at the top, the lanes
  stand R0 in two rows of three with 10 um channels;
* no cell lies within 0.9 um of a macro, and the occlusion region's density
  is below 50% at placement;
* every port is on its edge, and each pass-through bit keeps its height and
  layer across the lane (at the top, lies within its row);
* signals stay on the level's layers and supplies on theirs, with supply pins
  on M6 (lane) or M9 (top);
* every chain runs from its scan input to its scan output, covers every flop,
  and ends on no synchronizer's first stage, the scan inputs feed only scan
  inputs, and ``scan_en`` reaches every enable pin.

``make lane-check-case`` shows that the check rejects a lane whose first
mirrored SRAM is turned back to R0 (``tests/cases/check_floorplan``).

Eight-lane top
--------------

The eight-lane derivative is a second product built from the same sources.
Its top holds eight lanes in two rows of four, ``u_lane0`` to ``u_lane3`` in
the north row and ``u_lane4`` to ``u_lane7`` in the south row, west to east,
with the released top's bands, channels and margins. Its lane, ``mci_lane8``,
is the released lane with ``LANES`` = 8 and the late change in its logic:
three of the four pass-through groups are registered, and the top rotates the
groups by one at each hop (*Whimbrel-MCI partition budgets*, section
"Eight-lane derivative"). The block has 64 SRAMs, eight output links and 36
scan chains, and is built once, with no ECO pair.

Layout against this plan
~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of the derivative (run record *Eight-lane derivative: first
layouts of both levels*, the top from run ``top8-3``) depart from the plan
below at these points:

.. list-table::
   :header-rows: 1

   * - Point
     - Plan below
     - Layout (``flow/eight/mci_top.tcl``)
   * - bands
     - south 17.28 um, north 40.50 um
     - south 27.27 um, north 30.51 um, the same die height, because the
       steering of eight links needs more horizontal tracks than 17 um give
   * - middle channel
     - empty of trunk
     - a soft blockage keeps the placer's cells out of it
   * - drops to the south lanes
     - one copy of each shared net per column
     - a side buffer per column pair drives the two columns' drops
   * - top's tree
     - hangs on the centre driver
     - the same (``tree_node centre``)
   * - lane registers
     - placed by the placer
     - group 0 registers 3 um from their west pins, group 2 registers 3 um
       from their east pins
   * - global route overflow
     - about 1,260 tracks
     - 3,847 tracks after the last pass in ``top8-3`` (4,212 in the first
       two layouts), detailed routing clean
   * - loader and distributor registers that feed the lanes
     - on the top's tree
     - a leaf of their own one level up where they share a leaf, and SLVT
       clock buffers where a branch clocks them alone
   * - clock balance
     - pads of the top's chain taken out or added, threshold voltage trim
       weighted to FF
     - one pad added to the top's chain, the trim weighted to SS
   * - hold buffers on the inputs
     - as the clock tree stage leaves them
     - the balance stage takes out those on input paths with less than 60 ps
       of setup, down to 3 ps of hold at FF (507 in ``top8-3``)
   * - scan pins
     - centred on the row channel
     - centred on the plan's row channel, which stands 1.4 to 8.3 um below
       the layout's, so the pins face the south row's west edge

The pin order file, the spares and the outline are as planned. The IR drop
and sign-off figures below are the plan's estimates; the measured ones are in
the integration guide.

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make eight-src`` copies ``rtl/`` and ``tb/`` to ``build/eight/src``, applies
``eco/rtl.patch`` and ``eco/tb.patch`` and sets ``LANES`` = 8 in the copy of
the package. ``designs/mci_lane8.json`` and ``designs/mci_top8.json`` list
those copies. The layout scripts are a generated copy of ``flow/`` in
``build/eight/flow-scripts``, in which each level's ``setup.tcl`` is the
released one followed by the derivative's own settings from ``flow/eight/``
(``lanes_per_row`` 4, the spare centres below, ``scan_first_port`` 32). You
run the usual stage rules with ``PRODUCT=eight``, which point them at that
copy and at ``build/eight/flow``. No file of the six-lane block changes for
the derivative. To show that, the six-lane final layouts are rebuilt in the
release checkout and compared byte for byte with release 1.3.

The lane keeps everything that the released lane's layout holds: its
outline, floorplan, macro placement, pin order file ``pins/mci_lane.pins``,
spare islands and the occlusion region at 45% density. The outline is fixed
by the limits, so this room costs nothing. The late change that the region
and its spares were sized for is now synthesized into the logic, so the
region's first use is that logic, and its room and the 636 spares are kept
for a later metal-only change of the same unit.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - lane, from its abstract
     - 180.36 x 132.03 um
   * - die width, 2 x 20 + 4 x 180.36 + 3 x 10, on the 0.054 um site grid
     - 791.44, so 791.478 um
   * - die height, 17.28 + 2 x 132.03 + 10 + 40.50, on the 0.27 um row grid
     - 331.84, so 332.10 um
   * - die area
     - 262,850 um2, limit 262,855 um2
   * - lanes' share of the die, 8 x 23,813 um2
     - 72.5% (six-lane top 71.6%)

The floorplan script derives the die from ``lanes_per_row`` and the lane's
abstract exactly as in the six-lane top. The placed utilization, lanes
included, should come to about 76%, inside the check's window of 70% to 85%.

Lane placement
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - x of the lanes (um)
     - North row, y = 159.57 um
     - South row, y = 17.28 um
   * - 0
     - 20.034
     - ``u_lane0``
     - ``u_lane4``
   * - 1
     - 210.384
     - ``u_lane1``
     - ``u_lane5``
   * - 2
     - 400.734
     - ``u_lane2``
     - ``g_eight.u_lane6``
   * - 3
     - 591.084
     - ``u_lane3``
     - ``g_eight.u_lane7``

Columns 0 to 2 stand where the six-lane top's three columns stand, and column
3 is added to the east. The channels between the columns are 9.99 um wide,
centred at 205.389, 395.739 and 586.089 um, and the middle one lies on the
die's centre line. The RTL instantiates lanes 6 and 7 in the generate block
``g_eight`` of ``rtl/mci_top.sv``, so the netlist names them
``g_eight.u_lane6`` and ``g_eight.u_lane7`` (checked on a synthesis of the top
with eight lanes). The floorplan and clock scripts find the lanes by their
master, and the floorplan reads each lane's index from ``u_lane(\d+)``
anywhere in the name, so both place these two correctly. A script that takes
the lanes to be the names that begin with ``u_lane``, or that builds them as
``u_lane0`` to ``u_lane7``, misses these two, and a sum over the top's
registers then counts theirs as the top's.

Read-data fan-out
~~~~~~~~~~~~~~~~~

The shared nets are those of the six-lane top: 512 ``ld_data``, ``ld_err``,
64 ``vin_data`` and ``scan_en``, 578 in all. The floorplan gives each column
its own ``BUFx12f`` copy of every one, so the north band holds 2,312 drop
buffers (1,734 in the six-lane top). They fill 13 rows above the north lanes,
from y = 292.68 to 295.92 um, each within 1 um of its pins. The demand per
column is that of the six-lane top: 578 buffers above the column and 578
drops over each north lane to its south lane.

What grows is the run along the band to the outer columns. The read data
enters at the centre of the die, and a bit runs 224 to 357 um from its pin to
its drop above column 0 or 3 (128 to 262 um to the six-lane top's outer
columns), then 157 um down on M7 to the south lane, as before. *Whimbrel-MCI
partition budgets*, section "Eight-lane derivative", holds this against the
lanes' 320 ps port budgets.

Clock trunk
~~~~~~~~~~~

The six-lane trunk, as ``flow/mci_top/cts.tcl`` builds it in release 1.3,
assumes three columns. It fails unless the north row has exactly two
channels (``found 3 channels in the north row, not 2``), puts the centre
driver midway between them, hangs each column on the nearer of the two with
a 5 um bias to the west, drops down both channels and hangs the top's tree
on the east node. With four columns the trunk takes the outer two of the
three channels:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (x in um)
     - Drives
   * - root
     - north band, straight below ``clk`` (367.116)
     - the centre driver
   * - centre driver
     - north band, over the middle channel (395.739)
     - a repeater towards each node, and the branch of the top's tree
   * - repeaters
     - north band, halfway to each node (300.564 and 490.914)
     - the node branch drivers
   * - node branch drivers
     - north band, over the outer channels (205.389 and 586.089)
     - the taps of the two north lanes beside the channel, and the drop
   * - drop
     - each outer channel, halfway down the north row
     - the row node's branch drivers
   * - row branch drivers
     - row channel, below each outer channel
     - the taps of the two south lanes beside it
   * - taps (``BUFx8``)
     - beside each lane's ``clk`` pin (111.198, 301.548, 491.898, 682.248)
     - the lane's ``clk`` pin

Each node serves the two columns beside its channel, whose ``clk`` pins lie
94.2 and 96.2 um from it, as the middle column of the six-lane top hangs on
the west node. The north lanes then hang at one depth and the south lanes a
drop deeper, as in the six-lane top. The nodes lie 190.35 um from the
centre, so each branch has a repeater halfway, and no trunk wire runs much
over 100 um. The middle channel carries no trunk. ``clk`` stands 28.6 um
west of the centre, as in the six-lane top, and the root reaches the centre
driver over the same distance. The top's registers (the loader, the
distributor and the steering) sit about the die's centre line, so the top's
tree hangs on its own branch of the centre driver, at the depth of a
repeater. Every lane then shares the root and the centre driver with the
top's registers, and no lane shares more. The pads that balance each lane
against the top's registers are chosen as in the six-lane top.

M7 over the north lanes
~~~~~~~~~~~~~~~~~~~~~~~

The M7 demand over each north lane is the six-lane top's, because each column
has its own copy of every shared net and every south lane's drops cross only
the north lane above it. The six-lane top's first global route overflows by
943 tracks, 863 of them on M7 over its three north lanes. With four north
lanes, expect about 4/3 of that, 1,260 tracks with about 1,150 on M7. This
is an estimate, and the derivative's first global route, which reports the
overflow per layer, replaces it. The gate stays that of the released top:
detailed routing must end with no violation, and sign-off's design-rule check
must pass.

Spare cells
~~~~~~~~~~~

The lane's spares are the released lane's: 636 spares and 107 tie cells in
the same islands.

The top holds twelve islands of the released top's mix (27 cells each, four
of them tie cells), moved east by half the added width, 95.2 um, and
widened from four to six islands in the south band for the steering of
eight links:

.. list-table::
   :header-rows: 1

   * - Band
     - Centres x (um)
     - y (um)
     - Over
   * - north
     - 310.2, 345.2, 380.2, 415.2, 450.2, 485.2
     - 311.0
     - the loader and the vector distributor
   * - south
     - 320.2, 350.2, 380.2, 410.2, 440.2, 470.2
     - 9.0
     - the output steering

The top then holds 276 spares and 48 tie cells, about 35 um2 of cells. The
floorplan stage, run on a synthesis of the eight-lane top with the released
lane's abstract, placed all twelve islands clear of the drop buffers.

IR drop
~~~~~~~

Each lane draws about what the released lane draws, and the M8 and M9
straps keep their 10.8 um pitch, so the drop per lane stays as it was.
Sign-off holds every M9 strap at the ideal supply along its whole length, so
the drop follows the current under each strap and not the width of the die.
The six-lane top's worst drop, 12.1 mV on VDD (1.73%), lies at lane 0's
pins, which 16 VDD straps cross. Lanes in columns 0 to 2 stand where the
six-lane top's stood, and 16 VDD straps cross column 3 (x = 600.88 to
762.88 um), as they cross column 0. The estimate is therefore the six-lane
figure:

.. list-table::
   :header-rows: 1

   * - Figure, at TT
     - Release 1.3 (measured)
     - Eight-lane top (estimate)
   * - lanes
     - 6 x 45.58 = 273.5 mW
     - 8 x 45.63 = 365.0 mW
   * - of which SRAMs, 3.39 mW each at their simulated power
     - 48, 162.5 mW
     - 64, 217.0 mW
   * - top's own cells
     - 19.3 mW
     - about 24.5 mW
   * - block
     - 292.8 mW, 418 mA at 0.7 V
     - about 389 mW, 556 mA
   * - IR drop, top, VDD
     - 1.73% (limit 2.0%)
     - about 1.73%
   * - IR drop, both levels, VDD
     - 2.09% (limit 2.5%)
     - about 2.10%

The lane's figure is that of the ECO lane, whose logic the derivative's lane
carries. The top's own cells grow by a third in the drop buffers and the
band wiring that dominate their combinational 14.5 mW, and by 6% in
registers (6,914 against 6,518). Those cells sit at the die's centre, away
from the outer lanes' pins, where the worst drop lies. The SRAM is the
platform's stand-in, so every figure here is an estimate. The chip's grid
above the M9 straps carries a third more current, which the block's figure
leaves out.

Pin plan
~~~~~~~~

The pin order file ``pins/mci_top8.pins`` is generated from the tables
"Eight-lane top pin grid" and "Eight-lane top pin plan" below by
``tclsh scripts/pin_plan.tcl doc/floorplan.rst pins/mci_lane.pins
pins/mci_top8.pins "Eight-lane top pin"``. The rules are those of the
six-lane pin plan, on the wider die:

* North edge, west to east: the vector stream, ``clk``, the AXI read data,
  the read address channel and ``rst_n``, with the gaps of the six-lane
  plan. The read data spans 368.124 to 423.900 um, centred 0.27 um east of
  the die's centre line, and ``clk`` stands 28.6 um west of it. The north
  pins take 1,480 of the edge's 16,489 M5 tracks.
* South edge: the eight links in link order, 8.016 um apart, from 363.852 to
  426.972 um, centred 0.33 um west of the centre line, under the steering.
* West and east edges: ``scan_in[0:35]`` by chain index from the south and
  then ``scan_en`` on the west edge, and ``scan_out[0:35]`` at the same
  heights on the east edge, every fourth M4 track from 150.972 um, centred
  in the 10 um channel between the rows. Lane n has chains 4n to 4n + 3 and
  the top's own four chains are 32 to 35.
* Pass-through: ``pt_in`` stands level with the ``ptw_in`` pins of lanes 0
  and 4. At the east end each group leaves the last lane of its row from the
  position that the rotation gives it, group g from lane group (g + 3) mod 4,
  so ``pt_out[0:73]`` stands level with ``pte_out[222:295]`` and the other
  groups follow. Every ``pt_out`` pin is level with the ``pte_out`` pin that
  it leaves, and no pass-through wire turns in the east margin.

The file holds 2,427 pins (north 626, east 628, south 544, west 629), one for
every port of the eight-lane top, and the same floorplan run placed every pin
from it, none near a supply shape.

North and south pins take every second M5 track and pass over the tracks
near a top M5 strap, the scan pins take every fourth M4 track, and a
pass-through pin takes the lane pin's layer, as in the six-lane plan.

.. list-table:: Eight-lane top pin grid
   :header-rows: 1

   * - Quantity
     - Value (um)
   * - die width and height
     - 791.478 332.100
   * - M4 tracks, offset and pitch
     - 0.012 0.048
   * - M5 tracks, offset and pitch
     - 0.012 0.048
   * - M6 tracks, offset and pitch
     - 0.016 0.064
   * - M5 straps, first centre lines and pitch
     - 2.280 2.472 5.400
   * - least distance of a pin from a strap centre line
     - 0.200
   * - least distance between pins on one layer
     - 0.096
   * - lane rows, origin height
     - 169.536 27.264

.. list-table:: Eight-lane top pin plan
   :header-rows: 1
   :widths: 18 7 6 33 12 12 12

   * - Interface
     - Edge
     - Layer
     - Pins, in order along the edge
     - First pin (um)
     - Pitch (um)
     - Span (um)
   * - vector stream
     - north
     - M5
     - ``vec_data[0:63]``, ``vec_valid``, ``vec_ready``
     - 359.340
     - 0.096
     - 359.340 to 366.156
   * - clock
     - north
     - M5
     - ``clk``
     - 367.116
     - -
     - 367.116 to 367.116
   * - AXI read data
     - north
     - M5
     - ``axi_rdata[0:511]``, ``axi_rresp[0:1]``, ``axi_rvalid``,
       ``axi_rready``
     - 368.124
     - 0.096
     - 368.124 to 423.900
   * - AXI read address
     - north
     - M5
     - ``axi_araddr[0:39]``, ``axi_arvalid``, ``axi_arready``
     - 424.908
     - 0.096
     - 424.908 to 429.420
   * - reset
     - north
     - M5
     - ``rst_n``
     - 430.380
     - -
     - 430.380 to 430.380
   * - output link 0
     - south
     - M5
     - ``out_data[0:65]``, ``out_valid[0]``, ``out_ready[0]``
     - 363.852
     - 0.096
     - 363.852 to 371.436
   * - output link 1
     - south
     - M5
     - ``out_data[66:131]``, ``out_valid[1]``, ``out_ready[1]``
     - 371.868
     - 0.096
     - 371.868 to 378.876
   * - output link 2
     - south
     - M5
     - ``out_data[132:197]``, ``out_valid[2]``, ``out_ready[2]``
     - 379.884
     - 0.096
     - 379.884 to 387.468
   * - output link 3
     - south
     - M5
     - ``out_data[198:263]``, ``out_valid[3]``, ``out_ready[3]``
     - 387.900
     - 0.096
     - 387.900 to 394.908
   * - output link 4
     - south
     - M5
     - ``out_data[264:329]``, ``out_valid[4]``, ``out_ready[4]``
     - 395.916
     - 0.096
     - 395.916 to 403.500
   * - output link 5
     - south
     - M5
     - ``out_data[330:395]``, ``out_valid[5]``, ``out_ready[5]``
     - 403.932
     - 0.096
     - 403.932 to 410.940
   * - output link 6
     - south
     - M5
     - ``out_data[396:461]``, ``out_valid[6]``, ``out_ready[6]``
     - 411.948
     - 0.096
     - 411.948 to 419.532
   * - output link 7
     - south
     - M5
     - ``out_data[462:527]``, ``out_valid[7]``, ``out_ready[7]``
     - 419.964
     - 0.096
     - 419.964 to 426.972
   * - scan inputs
     - west
     - M4
     - ``scan_in[0:35]``
     - 150.972
     - 0.192
     - 150.972 to 157.692
   * - scan enable
     - west
     - M4
     - ``scan_en``
     - 157.884
     - -
     - 157.884 to 157.884
   * - pass-through in, north row
     - west
     - lane
     - ``pt_in[0:295]``
     - north row
     - level with ``ptw_in[0:295]``
     - 219.856 to 267.408
   * - pass-through in, south row
     - west
     - lane
     - ``pt_in[296:591]``
     - south row
     - level with ``ptw_in[0:295]``
     - 77.584 to 125.136
   * - scan outputs
     - east
     - M4
     - ``scan_out[0:35]``
     - 150.972
     - 0.192
     - 150.972 to 157.692
   * - pass-through out, north row, group 0
     - east
     - lane
     - ``pt_out[0:73]``
     - north row
     - level with ``pte_out[222:295]``
     - 255.760 to 267.408
   * - pass-through out, north row, group 1
     - east
     - lane
     - ``pt_out[74:147]``
     - north row
     - level with ``pte_out[0:73]``
     - 219.856 to 231.376
   * - pass-through out, north row, group 2
     - east
     - lane
     - ``pt_out[148:221]``
     - north row
     - level with ``pte_out[74:147]``
     - 231.504 to 243.468
   * - pass-through out, north row, group 3
     - east
     - lane
     - ``pt_out[222:295]``
     - north row
     - level with ``pte_out[148:221]``
     - 243.612 to 255.632
   * - pass-through out, south row, group 0
     - east
     - lane
     - ``pt_out[296:369]``
     - south row
     - level with ``pte_out[222:295]``
     - 113.488 to 125.136
   * - pass-through out, south row, group 1
     - east
     - lane
     - ``pt_out[370:443]``
     - south row
     - level with ``pte_out[0:73]``
     - 77.584 to 89.104
   * - pass-through out, south row, group 2
     - east
     - lane
     - ``pt_out[444:517]``
     - south row
     - level with ``pte_out[74:147]``
     - 89.232 to 101.196
   * - pass-through out, south row, group 3
     - east
     - lane
     - ``pt_out[518:591]``
     - south row
     - level with ``pte_out[148:221]``
     - 101.340 to 113.360

Sign-off time and memory
~~~~~~~~~~~~~~~~~~~~~~~~

Run the lane's sign-off first, then the top's alone on 12 cores, and start
the release runs only after both have their verdicts. The estimates below
rest on the durations and memory of release 1.3 (run record *Release 1.3:
spare cells and the metal-only late change, from a clean checkout*):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3
     - Eight-lane estimate
   * - lane, 12 cores
     - 12 minutes (``lane-16``)
     - about 12 minutes
   * - top's design-rule check
     - 3,571 s on 415 of 2,074 windows (6 cores)
     - about 4,700 s on 544 of 2,720 windows
   * - top, whole run
     - 60 minutes on 6 cores, beside the ECO chain
     - about 80 minutes alone on 12 cores
   * - memory in use at the peak
     - 34.6 GB, the top and the ECO lane side by side with three design-rule
       draws of the lane
     - about 25 to 30 GB, the top alone

The top's run is as long as its design-rule check, which takes about 8.6 s a
window whatever the cores: 3,263 to 3,625 s for the top's 415 windows on 6 or
7 cores, and 470 to 602 s for the lane's 54 windows on 12 and on 3 cores.
Sign-off checks a fifth of the die's 10 um windows, which are 80 x 34 on
the wider die. With 12 cores the other checks, which grow by about a third
with the bench's eight lanes (the top's mutants took 1,844 s and its netlist
simulation 891 s on 6 cores), end within the design-rule check. The whole
``make signoff`` of the derivative therefore takes its builds, 12 minutes,
about 80 minutes and its own checks.

The memory estimate starts from the six-lane top's sign-off process, which
held 12 GB resident in the records of releases 1.0 and 1.3, and from the
34.6 GB peak of the top and the ECO lane together. It scales that by the
die and the cell count, both about a third larger, and adds the checks that
12 jobs run side by side. Sample the memory on the first run, as release 1.3
did, and replace these figures with the measured ones.
