Top: grid via stacks, drop congestion and second sign-off
=========================================================

Run ``top-15`` in the run table rebuilt the top from its floorplan with
``make top-final`` after the grid change of commit f4a67e9, and ``top-15s``
is its whole sign-off run. Flow timing is at SS for setup and over SS and FF
for hold, from the SPEF read back.

Via stacks
----------

The design-rule check of ``top-13`` found V6 cuts 34 nm apart and M6 and M7
pads over 0.64 um wide, all in the grid's stacked vias. You can list the vias
that pdngen makes by reading ``2_floorplan.odb``, running ``pdngen -ripup`` and
the grid script again, and printing each block via's parameters:

.. code-block:: text

   via6_7_1600_288_4_5_322_66  cut V6 rows 4 cols 5 space 0.034 0.034 cut 0.288x0.032   M7:1.576x0.23
   via6_7_120_1600_24_2_66_66  cut V6 rows 24 cols 2 space 0.034 0.034 cut 0.032x0.032  M6:0.12x1.55

The first is the stack from a lane's M6 strap to an M9 strap. Its M7 pad
spans the whole 1.6 um strap, and its V6 bars stand 34 nm apart. The second is
the top's own stack from an M5 strap to an M8 strap, whose M6 pad runs 1.55 um
along the M8 strap. The lanes' stacks now take two columns of V6 bars at a
0.34 um by 0.08 um cut pitch, which gives a 0.628 um M7 pad. The top's stacks
take one column of four cuts at 0.08 um, which gives 0.272 um M6 pads and
0.294 um M7 pads. Three or seven rows would make a free-standing M6 pad an
even multiple of 32 nm tall, which breaks M6.W.3.

The deck ran on six windows of 11 to 22 um, clipped from the floorplan's GDS
with the lane's layout merged in. They cover a lane's interior and north edge,
the north band, the die's west and east edges and the cut-down M9 strap at
x = 208 um. Markers of the three rules, before and after the change:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - V6.S.1-2-3
     - M6.W.2
     - M7.W.2
   * - 280-302, 280-300
     - 796 / 0
     - 8 / 0
     - 8 / 0
   * - 390-410, 300-320
     - 844 / 0
     - 12 / 0
     - 0 / 0
   * - 200-216, 300-316
     - 423 / 0
     - 6 / 0
     - 0 / 0
   * - 130-150, 200-220
     - 496 / 0
     - 0 / 0
     - 16 / 0
   * - 590-601, 150-170
     - 518 / 0
     - 8 / 0
     - 0 / 0
   * - 0-12, 295-310
     - 482 / 0
     - 8 / 0
     - 0 / 0

The other markers in the windows are those that stock blocks also have, or
lie on the clip edges.

M7 over the north lanes
-----------------------

Global routing of ``top-14`` overflowed by 1,899 tracks on M7. Every
overflowing edge lay in a column under an M9 strap, and in rows at a lane's M6
straps, over the three north lanes:

.. code-block:: text

   capacity:3 usage:4   x - 4.0 mod 10.8 within 0 to 4.3 um (the VDD and VSS straps)
   y - 159.3 mod 5.4 within 2.3 to 3.6 um (the lanes' straps at 2.94 and 3.32 um)

The south lanes' copies of the shared nets drop over the north lanes on M7,
which is the only signal layer above a lane. A drop cannot step sideways
around a stack pad over a lane, since no horizontal layer is free there, so
each pad row limits its whole column. Halving the strap pitch in ``top-14``
doubled these columns, and the overflow went from 1,156 to 2,096 tracks.
Global routing of the same database without the lanes' stacks found no M7
overflow at all. The narrower pads bring the first global route down to 781
M7 tracks (785 in all), and 397 after the repairs on the global routes.

Narrowing further did not help. On the same database, one column of cuts gave
1,141 tracks, cuts on the M7 tracks 1,089, and the M7 reserve cut from 25% to
5% still 892. No overflow needs fewer M9 straps over the lanes, which is the
IR drop's fix of ``top-14``, so it stays. Every overflowing edge still has free
tracks, and detailed routing ends with no violation.

Timing and the grid
-------------------

The top's M5 stacks change the blockages that global placement sees, and the
whole placement and clock tree move with them. The rows of the M5 stacks gave
these results from the same netlist:

.. list-table::
   :header-rows: 1

   * - M5 to M8 stack
     - Overflow, first route
     - After repair
     - WNS after ECO (ps)
     - Hold (ps)
   * - unbounded (``top-14``)
     - 2,096
     - 1,800
     - +27.7
     - +6.1
   * - 6 rows
     - 1,404
     - 916
     - -35.4
     - 
   * - 5 rows
     - 598
     - 250
     - -16.0
     - 
   * - 4 rows (``top-15``)
     - 785
     - 397
     - +28.1
     - +6.2
   * - 8 rows
     - 1,089
     - 424
     - +27.8
     - 

With 6 rows, a trunk buffer of the clock tree stood in the channel between
lanes 1 and 2 and drove 352 um of wire. The routed tree then clocked the
loader's registers at about 666 ps at SS, 65 ps later than in ``top-14``, and
the pass-through inputs into lane 0 missed by 46 ps. Four rows is the
committed setting. The routed top tree stays this sensitive to placement until
its trunk is kept out of the channels.

Sign-off
--------

The whole sign-off run of ``top-15`` (``signoff run signoff/mci_top.toml -j 4
--record``) passed structure, crossings, equivalence, bench, gate
simulation, coverage, electrical, grid, macros, power, routing, clocks,
constraints and LVS. Setup and IR drop now pass, so their pending rows went,
and the run's only failures were those rows:

.. code-block:: text

   FAIL  slack  fail pending/setup/func/SS: nothing fails under the pending row mci_top:slack:setup/func/SS: remove the row
   FAIL  ir     fail pending/drop/VDD: nothing fails under the pending row mci_top:ir:drop/VDD: remove the row
                fail pending/drop/VSS: nothing fails under the pending row mci_top:ir:drop/VSS: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-13``
     - ``top-15``
   * - setup, functional mode, SS (ps)
     - -29.0
     - +1.1
   * - hold, functional mode, FF (ps)
     - +0.9
     - +3.0
   * - setup and hold, shift mode (ps)
     - 
     - +6,374.9 at SS, +3.0 at FF
   * - IR drop, VDD and VSS
     - 2.66%, 2.70%
     - 1.73%, 1.64%
   * - SLVT, top's own cells and assembled
     - 
     - 15.6%, 5.5%
   * - M7 overflow, first global route (tracks)
     - 1,156
     - 785

The worst setup path is still a shared net's drop, from
``u_loader.ld_data[347]`` to ``u_lane5/ld_data[347]``, now driven by a
``BUFx12f``. Sign-off's worst setup is 27 ps below the flow's (+28.1 ps).
The worst drop sits at lane 0's pins (12.1 mV on VDD), where each lane now
meets an M9 strap every 10.8 um.

The design-rule check had finished 55 of its 415 windows when this record
was written, and its pending rows stay until it ends. None of those windows
holds a V6.S.1-2-3, M6.W.2 or M7.W.2 marker. Two hold an M6.W.5 marker, each
on a 31 nm M6 patch of the router at the window's west edge. In the streamed
GDS the patch joins its net's M6 wire and vias, but the window's clip holds
the patch alone:

.. code-block:: text

   final/mci_top.gds   M6 (314.677,0.192;314.723,0.224) (314.715,0.192;314.746,0.224), M5 (314.688,0.196;314.712,1.56)
   drc/window49.gds    M6 (314.715,0.192;314.746,0.224)

Whether sign-off counts these edge markers is not known until the run ends.
