Top pin plan and the routed clock balance
=========================================

In release 1.1 the pin placer spread the top's AXI, vector and output-link
pins by the netlist, so the order along each edge was scrambled and moved
with every synthesis, and ``pins/mci_top.pins`` was written from the layout
afterwards. The pin order files are now inputs of the build. The top's file
is generated from the pin plan in *Whimbrel-MCI floorplan*, section "Top
pins", and the lane's holds the positions of its signed-off layout
``lane-10``. Both floorplans place every pin from their file, fixed, and the
pin placer places none. All runs below were made in the working build folder
with ``THREADS=8``, and their rows stand in ``runs/runs.csv``. Three of them
ran on working changes that were never committed in that form, and the table
marks them uncommitted: ``top-24`` (the first plan), ``top-26`` (the centre
driver with the clocks on M2 to M7) and ``top-27`` (before the balance
stage).

Lane
----

Placed from ``pins/mci_lane.pins``, the lane's floorplan DEF differs from
that of the pin placer only in the status of its 702 north and south pins
(``FIXED`` for ``PLACED``): every shape and position is the same. Placement
is equal byte for byte in its COMPONENTS section, and the final DEF differs
in those 702 status words alone (run ``lane-11``, final setup +23.7 ps and
hold +9.2 ps in the flow, as before).

Plans and layouts of the top
----------------------------

``top-23`` is the flow of release 1.1 built again from commit 6225f4d in this
folder, the reference for the figures after it. Its final DEF carries the
same figures as ``top-21``.

The first plan (``top-24``) put every north and south pin on every third M5
track, the vector stream west of ``clk``, and ``clk`` at the die's centre,
above the trunk's root, so the read data ran east of it from 301.5 to
384.3 um. The placer followed the pins: the median read-data register moved
from x = 297.6 to 347.5 um, and the worst path at placement ran from
``u_loader.ld_data[294]`` at x = 362 um through six small buffers to the drop
buffer of lane 3 at x = 80 um:

.. code-block:: text

   Startpoint: u_loader.ld_data[294]$_DFF_P_
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
    158.78  717.90 ^ load_slew10307/Y (BUFx2_ASAP7_75t_R)
     67.55  785.45 ^ drop_u_lane3_ld_data_294_/Y (BUFx12f_ASAP7_75t_L)
              3.13   slack (MET)

Global routing overflowed by 1,471 tracks, 1,089 on M7 and the rest on M4
and M6 in the north band, where the read data now ran west towards the west
column's drops. A reading of this plan against the requirements found the
same fault (finding P3 in *Whimbrel-MCI design review*) and four more, among
them ``rst_n`` on the west edge, 567 um from the gates that it forces (P1).

The second plan (``top-25``) centres the read data on the die at every
second M5 track (272.99 to 328.19 um), puts the vector stream just west of it
near the middle lanes' ``vin_*`` pins, ``clk`` between the two at 271.98 um,
and ``rst_n`` back on the north edge beside ``axi_arvalid`` and
``axi_rready``. The read-data registers came back to a median of 291.9 um
and placement met by +38.0 ps. The clock stage put the trunk's root below
``clk``, which left the east node 124 um from the root against 66 um for the
west one. The routed layout then read the top's registers 8 ps after the
lanes' at SS and 12 ps at FF, where the clock stage had them balanced on
placement, and flat timing missed hold at FF on 23 of the top's input ports
by up to 2.7 ps (run ``flat-18``):

.. code-block:: text

   FLAT TIMING FAIL: func FF, setup WNS 168.0 ps TNS 0.0 ps, hold WNS -2.7 ps TNS -29.2 ps, 0 unannotated
   Startpoint: vec_data[12] (input port clocked by clk)
   Endpoint: u_vec_dist.head_word[12]$_DFF_P_
             -2.71   slack (VIOLATED)

The input budgets count from the mean register arrival of the whole design,
which the lanes' 66,180 registers set, so the top's late registers take the
offset off every input's hold.

A centre driver midway between the channels (``top-26``) made the trunk's
branches equal again. Flat timing still put the top's registers 7.4 ps after
the lanes' at SS and 7.3 ps at FF, with hold at FF missed by 0.3 ps on one
input (``flat-19``). Routing the top's clock on M4 to M7 instead of M2 to M7
(``top-27``) moved 6.8 mm of clock wire off M2 and M3 and lowered the M7
overflow from 970 to 707 tracks, but left the top 9.7 ps late at SS and
9.3 ps at FF (``flat-20``, hold at FF -1.6 ps).

Why the balance moved
---------------------

A flat session of ``top-27`` at each corner compared the real arrival with
what the clock stage had estimated on placement:

.. list-table:: Mean register arrival, late at SS and early at FF (ps)
   :header-rows: 1

   * - Quantity
     - Clock stage, on placement
     - Flat, routed and extracted
   * - top's registers, SS
     - 603.4
     - 634.2
   * - lanes' registers, SS
     - 604.8 to 606.2
     - 620.7 to 630.1
   * - lane insertion behind the ``clk`` pin, SS
     - 316.1 (view)
     - 332.7 to 334.2
   * - top's registers, FF
     - 310.9
     - 331.1
   * - lane insertion behind the ``clk`` pin, FF
     - 156.0 (view)
     - 163.0 to 164.0

The placement estimate reads the top's tree about 31 ps faster at SS and 20 ps
at FF than its extraction, and the lane's views, taken from an ideal edge at
``clk``, read the lane's insertion about 17 ps short at SS and 8 ps at FF. The
two errors nearly cancelled in release 1.1 and do not with the new pins. They
add up to about 10 ps at both corners, as a wire's delay does, while a pad
slows about twice from FF to SS.

Balance stage
-------------

The top now has a stage after its ECO, ``make top-balance``, which measures
both levels flat on the routed and extracted layout, one corner a session,
takes pads out of the top's chain (or adds them) for the offset that every
lane shares, reroutes the changed nets and extracts again, and then swaps pad
thresholds for each lane's remainder, which keeps every footprint and wire.
On ``top-27`` it took one pad out (the top's registers moved -15.5 ps at SS
and -8.3 ps at FF) and swapped the threshold of 7 pads (run ``top-28``):

.. code-block:: text

   before: lanes 9.1 ps at SS and 9.4 ps at FF before the top's registers on average
   1 pads taken out of the top's chain, the top's registers moved -15.5 ps at SS and -8.3 ps at FF
   top's pads move its registers +6.2 ps at SS and +1.6 ps at FF
   lane u_lane4: +4.3 and +5.9 ps wanted, pads move it +4.6 and +1.5 ps, -0.3 and +4.4 ps left
   7 pads set to another threshold voltage

The stage as released (f0f4835) printed 22 in the last line: for a chain that
no other assignment improved it had no cells to keep, so it counted the
three north lanes' 15 pads as swapped and gave them an empty cell name, which
left them as they were. A later commit keeps the present cells in that case
and tries at most ten pads of a chain; run again on ``top-27``, it prints 7
and writes a final DEF equal byte for byte to that of ``top-28``.

Flat timing of ``top-28`` (run ``flat-21``), the lanes' mean register arrival
from the top's, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - ``u_lane4``
     - ``u_lane5``
     - Setup, hold
   * - SS
     - +0.5
     - +3.4
     - +3.8
     - +0.1
     - -0.9
     - +1.1
     - +23.8, +19.8 ps
   * - TT
     - -1.1
     - +1.3
     - +2.0
     - -1.7
     - -2.7
     - -0.3
     - +125.1, +12.6 ps
   * - FF
     - -1.8
     - +0.3
     - +1.1
     - -2.8
     - -3.9
     - -1.5
     - +173.1, +6.1 ps

In release 1.1 the top's registers stood 3.1 ps after the lanes' at SS and
2.4 ps at FF, the south lanes about 10 ps ahead of the north ones, and TT was
not measured. The flow's own final timing of the top reads setup +18.5 ps,
against +25.7 ps before the stage, because the top's registers now launch
about 8 ps earlier into the lanes' paths. ``signoff run signoff/mci_top.toml
--only slack,electrical`` on this layout read +21.3 ps of setup and +6.1 ps
of hold (run ``top-28s``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-23`` (release 1.1's flow)
     - ``top-24`` (first plan)
     - ``top-25`` (second plan)
     - ``top-28`` (second plan, centre driver, M4 to M7, balance)
   * - setup at placement
     - +26.8 ps
     - +3.1 ps
     - +38.0 ps
     - +38.0 ps
   * - setup on global routes
     - -10.4 ps
     - -34.1 ps
     - -33.3 ps
     - -34.8 ps
   * - flow's final setup, hold
     - +18.1, +6.1 ps
     - +28.1, +6.1 ps
     - +26.6, +6.1 ps
     - +18.5, +6.1 ps
   * - global-route overflow on M7
     - 744 tracks
     - 1,089 tracks
     - 1,175 tracks
     - 707 tracks
   * - global-route overflow, all layers
     - 745 tracks
     - 1,471 tracks
     - 1,281 tracks
     - 710 tracks
   * - flat hold at FF
     - (release 1.1: +6.1 ps)
     - not run
     - -2.7 ps
     - +6.1 ps

Detailed routing ended with no violation in every run. The overflow sits
where it sat in release 1.1: vertical M7 edges over the north lanes, most over
``u_lane0`` at x = 100 to 150 um, where the drops of lane 3's read data and
vector words cross it. The detailed routes of ``top-23`` and ``top-28`` both
cross that lane with exactly 578 M7 wires at y = 225 um (512 ``ld_data``, 64
``vin_data``, ``ld_err`` and ``scan_en`` drops), so the figure moves with the
global router's estimate, not with the wires that cross.

Placed port timing
------------------

Read from the placed database of ``top-28`` by a session that loads it with
the flow's estimates (the same script reads ``top-23``, whose own stage
report gave its worst lane-to-loader path 36 ps better, since that run used
the earlier lane views):

.. list-table:: Worst setup at placement, SS (ps)
   :header-rows: 1

   * - Paths
     - ``top-28``
     - ``top-23``
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid`` to registers
     - +92.0
     - +71.1
   * - ``axi_arready`` to registers
     - +77.5
     - +87.0
   * - registers to ``axi_araddr``, ``axi_arvalid``, ``axi_rready``
     - +108.6
     - +110.2
   * - ``vec_data``, ``vec_valid`` to registers
     - +222.5
     - +273.2
   * - registers to ``vec_ready``
     - +215.9
     - +261.3
   * - loader to lanes (``ld_*``)
     - +66.2
     - +31.3
   * - distributor to lanes (``vin_*``)
     - +138.1
     - +96.8
   * - lanes to loader (``lreq_*``, ``ld_ready``)
     - +81.1
     - -9.4
   * - registers to ``out_data``, ``out_valid``
     - +254.8
     - +311.5
   * - ``out_ready`` to registers
     - +304.6
     - +316.9

Pins held across builds
-----------------------

A scratch checkout of commit ee56c03 built the lane and placed the top
twice: once as committed (14,248 cells) and once with the synthesis effort
lowered from medium to low (14,285 cells, 71,337 netlist lines changed,
placement setup +56.0 ps against +38.0 ps). Both runs of ``make top-check``
passed with ``2275 of 2275 pins where mci_top.pins puts them``, and the PINS
sections of the two floorplan DEFs are equal byte for byte (run
``pins-held-1``). Only placement was built. That run also found that the
synthesis stamp did not see the Makefile's effort setting, so the changed
setting first left the old netlist in place; since commit f0f4835 the stamp
takes the synthesis settings too.

The frozen and the ECO top share one layout (``make eco-top`` fails unless
the ECO top's DEF equals the frozen one), so their LEFs hold the same pins;
the hand-off of release 1.2 compares them (run record *Release 1.2*).

Checks seen to fail
-------------------

* ``make pins-check-case``: the floorplan check rejects the lane's placed DEF
  with ``clk`` moved one track east (``FAIL: 1293 of 1294 pins where
  mci_lane.pins puts them clk (north M5 91.212, file north M5 91.164)``), and
  the placed DEF against a pin order file without ``lo_valid`` (``FAIL: 1 pins
  that missing_pin.pins leaves out lo_valid``).
* ``scripts/pin_plan.tcl`` failed while the plan was written, on a span that
  the table gave wrongly and on link starts off the M5 tracks (``FAIL:
  out_data[66] at 284.012 um is off the M5 tracks``).
* ``scripts/pin_changes.py`` fails on a new file without ``rst_n`` (``FAIL:
  the files hold different pins: ['rst_n']``).
* The balance stage stopped twice on pads marked do-not-touch before it
  cleared and restored the mark around each change.

Not checked
-----------

The balance stage was run on one layout. Its threshold swaps meet SS and FF
only in the weighted sense above, so a layout whose offsets differ more
between the corners can keep a few picoseconds at FF. The second plan with
the clocks on M2 to M7 and the balance stage was not built, so the M7
overflow's fall from 970 to 707 tracks rests on one pair of runs. The placed
port timing of ``top-23`` is read with the lane views of this session.
