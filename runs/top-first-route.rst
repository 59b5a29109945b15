Top: first route to GDS
=======================

Runs ``top-5`` to ``top-14`` in the run table took the six-lane top from
placement to GDS with ``make top-final``, on the views of the routed lane,
and through its first sign-off runs.
Timing is at SS for setup and over SS and FF for hold, from the SPEF read back.

Shared nets along the channel
-----------------------------

``top-5`` stopped in global routing:

.. code-block:: text

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 145% near (233.7, 158.5) um
   [ERROR GRT-0116] Global routing finished with congestion.
   Total   10010756   1742759   17.41%   13 / 10 / 35480

The overflow lay in the 10 um channel between the rows, on M2, M4 and M6. The
read data (512 bits), ``ld_err`` and the vector words (64 bits) reach all six
lanes on one net a bit, and the router joined the three south lanes' pins of
each net along the channel, which holds about 470 horizontal tracks after the
reserve. The requirements cap the channels at 12 um, so the nets had to leave
the channel. The floorplan script now gives each column of lanes its own copy
of every shared net from a buffer in the north band straight above the pins,
and the south lane's branch drops over the north lane on M7. The step first
ran after the first global placement and found only 2 shared nets, because
timing-driven placement had already split the others with its own buffers, so
it runs in the floorplan stage. One buffer a lane (3,468) gave WNS -151 ps,
through chains of eleven buffers from the loader register; one a column
(1,734, ``BUFx6f``) halved the loads on the loader's nets.

Clock tree and hold
-------------------

The top's tree balances its registers against each lane's clock pin plus the
view's insertion delay, about 270 ps at SS. Built from RVT buffers it reached
the lanes in six levels and the top's registers in up to sixteen, 670 to 720
ps at SS; from LVT buffers the registers lie within 543 to 575 ps and the lane
pins at 270 to 280 ps, so the lanes' registers and the top's agree within the
32 ps spread of the top's own.

The remaining misses come from hold repair on global routes. With the global
routes in view, the loader's registers clock about 70 ps later at FF than on
the placement, while the lane pins do not move:

.. code-block:: text

   placement estimate:  u_loader.g_buffer[2].data[112]/CLK  376.81   pt_out[316] hold +30.08
   global-route estimate: u_loader.g_buffer[2].data[112]/CLK 446.10  pt_out[316] hold -42.97

Hold repair then padded the lanes' outputs and the ports, up to fourteen
buffers a path (about 500 ps at SS), which setup cannot afford:

.. code-block:: text

   u_lane5/pte_out[20] -> output8522 -> hold21566 ... hold30431 -> pt_out[316]   -326.08

The loader's clock nets run through the north band, which also holds the
loader's 5,400 registers, the column buffers and every shared net, and its
congestion slows them once routed. ``top-10`` makes the north band 40.5 um
high instead of 30.24 um, which took WNS from -326 ps to -87 ps and the
overflow from 3,194 to 1,156 tracks.

ECO on the routed database
--------------------------

``top-11`` moved hold repair off the global routes into an ECO stage on the
routed database, timed from its own extraction. Before the ECO the layout
missed setup by 9.2 ps and hold by 21.5 ps at 101 ends. Padding every end
below the 3 ps margin took 3,933 buffers and left -65.7 ps on the lanes'
pass-through outputs. ``top-12`` pads only the ends that miss hold: 119
buffers in the functional mode and 16 in the shift mode, then 178 for setup,
and detailed routing closes with no violation.

.. code-block:: text

   [16:24:47] 6_eco_before: wns -9.2 ps, tns -15.4 ps    (worst hold -21.45 ps)
   [16:26:49] 6_eco: wns 4.1 ps, tns 0.0 ps
   [16:27:04] final: wns 4.2 ps, hold 2.1 ps, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
   * - ``top-5``
     - first route
     - 
     - 
     - 
     - 35,480, stopped
   * - ``top-7``
     - a buffer a lane for shared nets
     - -151.1
     - -53.3
     - +5.0
     - 2,090
   * - ``top-8``
     - a buffer a column, LVT tree
     - -115.8
     - 
     - +5.3
     - 3,194
   * - ``top-9``
     - 15% slew margin, 3 ps hold margin
     - -326.1
     - -181.5
     - +7.5
     - 
   * - ``top-10``
     - north band 40.5 um, scan_en repaired live
     - -87.1
     - -5.1
     - +6.0
     - 1,156
   * - ``top-11``
     - hold repaired on the routed database, every end to 3 ps
     - -65.7
     - -2.1
     - +6.3
     - 1,156
   * - ``top-12``
     - hold repaired only where missed
     - +4.2
     - 0
     - +2.1
     - 1,156
   * - ``top-13``
     - ECO with 10 ps setup and 6 ps hold in hand
     - +2.6
     - 0
     - +6.1
     - 1,156

Sign-off
--------

The first sign-off run of ``top-12`` (stopped after the timing checks, to
start the next one sooner) passed bench, equivalence with the RTL, gate
simulation, electrical, grid and macros, and showed these misses:

.. code-block:: text

   FAIL  structure    constant_output: 6 constant outputs ... axi_araddr[0] ... axi_araddr[4] and 1 more
   FAIL  crossings    25 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.u_sync.stage1 (clk),
                      scan_in[23] (asynchronous) to u_lane5.scan_in[3] (clk)
   FAIL  slack        setup/func/SS: -0.003663 ns, u_loader.ld_data[271]$_DFF_P_/QN to u_lane5/ld_data[271]
                      hold/func/FF: -0.001467 ns, u_loader.g_buffer[5].data[469]$_DFF_P_/QN to u_loader.age[0]$_DFFE_PP_/SI

The read address's low six bits are zero by design and stand under
``[[allow]]``. The reset enters the reset tree's synchronizer, and the scan
data ports are asynchronous in the functional mode only because their bound
there is the shift period; both stand under ``[[crossing]]``. Sign-off read
setup 7.9 ps and hold 3.6 ps worse than the flow's own extraction, so the ECO
(``top-13``) keeps 10 ps of setup and 6 ps of hold in hand. It met hold with
6.1 ps, but setup only with 2.6 ps, on ``pt_in[474]`` into lane 3, where the
top has 25 ps between its port budget and the lane's.

The whole sign-off run of ``top-13`` (commit 93c06e4) passed structure,
crossings, equivalence, bench, gate simulation, mutants, coverage, electrical,
grid, macros, power, routing, clocks, constraints and LVS, and missed two
checks:

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.029045 ns (at least 0), u_loader.ld_data[498]$_DFF_P_/QN to u_lane5/ld_data[498];
                14 of 18247 endpoints miss, by 0.1338 ns in all
   FAIL  ir     drop/VDD: 2.6634 % (at most 2), 18.6 mV at u_lane1 (300.564, 225.116)
                drop/VSS: 2.7044 % (at most 2), 18.9 mV at u_lane2 (490.932, 224.732)

Its design-rule check, on 415 of the die's 2,074 windows, found three rules
broken in the via stacks that join the top's M9 straps to the lanes' M6
straps; the lanes' own cells and wires showed none:

.. code-block:: text

   FAIL  drc    rule/M6.W.2: 358 of 'Max. vertical width of M6 : 640nm' at (396.48, 307.48) in mci_top ...
                rule/M7.W.2: 302 of 'Max. horizontal width of M7 : 640nm' at (285.88, 286.83) in mci_top ...
                rule/V6.S.1-2-3: 31020 of 'Min. spacing between V6 : 45nm' at (402.04, 310.21) in mci_top ...
   SIGNOFF FAIL mci_top (not signed off): 26 passed; failed: ir, drc, slack

Sign-off's figures: 32,725 placed cells of the top's own (4,869 um2), 221,229
cells over both levels, 74.9% utilization, hold +0.9 ps, clock skew 54 ps,
port skew 20 ps, 290.6 mW, bench 4.0 cycles a pair.

The setup miss sits on the column buffer of a shared net: the ``BUFx6f``
drives 41 fF down the M7 drop over the north lane, and the south lane's pin
sees a 206 ps slew and 65 ps of wire, where the flow's own extraction had
+10.4 ps. The drop peaks over the lanes, whose M6 straps, the lanes' supply
pins, meet the top's vertical M9 straps only every 21.6 um; the lane alone,
fed along its whole straps, drops 0.38%. ``top-14`` makes the column buffers
``BUFx12f`` and halves the M8 and M9 strap pitch to 10.8 um. Both misses
stand in ``signoff/pending`` until a run shows the fix.

The overflow is counted against the 25% reserve of global routing; every edge
still has free tracks, and 1.1% of the die asks for more than detailed routing
can fill, at worst 115% near (326, 183) um in the north row's drop region.
Nearly all of it is on M7 over the north-west lane, where the south-west
lane's copies of the shared nets drop. Detailed routing ends with no
violation. The top's cells and the six lanes give 148,116 um2, 75% of the
core.
