Flat timing of the assembled top, first run
==========================================

Runs ``flat-1`` and ``flat-2`` in the run table, ``make flat-timing`` on the
final layouts of commit 93c06e4. Each session links the top's final netlist
over six copies of the routed lane's netlist, reads the top's SPEF and the
lane's SPEF into every lane instance, and applies the top's constraints of one
mode at one corner. The platform has one set of extraction rules, so the flow
writes one SPEF a level, and the SS and FF sessions both read it. Sign-off
does the same, so wire delays are the same at both corners and only the cells
change. The SRAM has a typical view alone, timed with 10% derates, so its
paths are estimates.

Every lane instance linked with its 45,001 cells, and every net with a load
carried parasitics (the 439 unannotated drivers are unused adder outputs).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Failing endpoints
   * - func, SS
     - -47.4
     - -47.4
     - -0.9
     - -1.0
     - 1 setup, 2 hold
   * - func, FF
     - +163.5
     - 0
     - -27.3
     - -42,287
     - 3,926 hold
   * - shift, SS
     - +6,256.9
     - 0
     - -0.9
     - -1.0
     - 2 hold
   * - shift, FF
     - +6,867.5
     - 0
     - -27.3
     - -42,287
     - 3,926 hold

Every path that crosses a lane boundary meets timing:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - pass-through, lane to lane
     - +301.0
     - +86.8
   * - pass-through, ``pt_in`` to the first lane of a row
     - +30.2
     - +4.8
   * - pass-through, last lane of a row to ``pt_out``
     - +42.6
     - +42.8
   * - loader and distributor to lanes
     - +4.4
     - +89.1
   * - lanes to loader and distributor
     - +31.1
     - +4.2
   * - lanes to output steering
     - +28.7
     - +25.1
   * - output steering to lanes
     - +24.1
     - +117.3

The tightest is the read data into the landing entries of the far lane:

.. code-block:: text

   Startpoint: u_loader.ld_data[498]$_DFF_P_
   Endpoint: u_lane5/u_store_a.g_entry[1].data[498]$_DFF_P_
              4.44   slack (MET)

Cause of the failures
---------------------

All failing paths run between a top port and a register of the top. The port
budgets count from the mean clock arrival at the registers, and in the
assembled design the lanes' registers outnumber the top's ten to one:

.. code-block:: text

   func SS: mean clock arrival, lanes 593.0 ps over 66180 registers, top 634.3 ps over 6518 registers
   func FF: mean clock arrival, lanes 348.3 ps over 66180 registers, top 384.6 ps over 6518 registers

The reference of every port budget therefore lies about 40 ps earlier than
in the top's own sign-off, which counts the top's registers alone. The
loader's port registers are later than the top's mean too (the
``axi_arvalid`` register at 677 ps at SS), so the output loses its margin and
the inputs at FF lose their hold padding:

.. code-block:: text

   Startpoint: u_loader.axi_arvalid$_DFFE_PP_
   Endpoint: axi_arvalid (output port clocked by clk)
            -47.36   slack (VIOLATED)

   Startpoint: axi_rdata[117] (input port clocked by clk)
   Endpoint: u_loader.g_buffer[4].data[117]$_DFF_P_
            -27.33   slack (VIOLATED)

The top's sign-off of the same layout, which counts the top's registers
alone, holds this output at +73.3 ps. The move of the mean arrival accounts
for about 40 ps of the difference, and the rest was not analysed. Either the
top's tree must bring its port registers to the lanes' arrival, or the port
budgets must be counted from the top's registers alone, which is a change of
the interface specification. Until then ``make flat-timing`` fails, and so
does ``make signoff``.

The same sign-off, which times each lane by its SS view, finds -29.0 ps on
``u_loader.ld_data[498]`` into ``u_lane5/ld_data[498]``, where the flat run
finds +4.4 ps through the lane's own netlist. The view is pessimistic by about
33 ps on this path, so this one of the top's 14 failing setup endpoints is
not a failure of the assembled design. The other 13 were not compared.

Second run, on the rebuilt top
------------------------------

Runs ``flat-3`` and ``flat-4`` repeat ``make flat-timing`` on the top of
commit f9a4a93 (column buffers of ``BUFx12f``, supply straps at a 10.8 um
pitch) with the same lane. Its registers arrive earlier and closer to the
lanes' (564.4 ps against 542.5 ps at SS, 341.7 ps against 318.7 ps at FF).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Failing endpoints
   * - func, SS
     - +23.1
     - +10.4
     - 0
     - none
   * - func, FF
     - +173.2
     - -14.9
     - -11,782
     - 2,502 hold, all from top inputs
   * - shift, SS
     - +6,328.7
     - +10.4
     - 0
     - none
   * - shift, FF
     - +6,916.9
     - -14.9
     - -11,782
     - 2,502 hold, all from top inputs

Every lane-boundary path still meets, at worst +24.9 ps setup at SS (last
lane of a row to ``pt_out``) and +4.7 ps hold at FF (lanes to loader and
distributor). Only the hold of the top's inputs at FF fails, for the cause
above.

SLVT share and targets
----------------------

``make vt-share`` counts the cells of the final DEFs without taps, fill and
decaps (68,036 in the lane, 186,138 in the top) and without the SRAMs and
lanes:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Share
   * - ``mci_lane``
     - 44,993
     - 1,926
     - 4.3%
   * - ``mci_top``, own cells
     - 32,725
     - 5,948
     - 18.2%
   * - six lanes and the top
     - 302,683
     - 17,504
     - 5.8%

``make targets`` passes the floorplan and scan check on both final layouts
without fill, a start utilization of 53.1% for the lane, channels of 9.96 um
to 10.01 um between lanes and 10.24 um between the rows, signal routes on M1
to M6 in the lane and M1 to M7 at the top, and only supply straps on M8 and
M9. It fails on the IR drop shares, as read from both levels' sign-off
reports:

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane (share 0.5%)
     - Top (share 2.0%)
     - Both (at most 2.5%)
   * - VDD
     - 0.381%
     - 2.663%
     - 3.045%
   * - VSS
     - 0.306%
     - 2.704%
     - 3.010%

The top's worst drops lie over ``u_lane1`` and ``u_lane2`` in the north row.

On the rebuilt top of f9a4a93 the SLVT share is 17.2% of the top's own
cells and 5.6% of the assembled design, and every layout target passes again,
but its sign-off report predates the layout, so ``make targets`` fails on the
top's IR drop until the top is signed off again.

Not checked
-----------

Crosstalk was not timed. The top's SPEF sees each lane as its abstract, so
coupling between the top's M7 wires and the lanes' own wires is left out. The
typical corner was not run.

Third run, on the top with bounded via stacks
---------------------------------------------

Runs ``flat-5`` and ``flat-6`` repeat ``make flat-timing`` on the top of
commit f4a67e9 (run ``top-15``). Setup meets in both modes and hold misses
only on the top's inputs at FF:

.. code-block:: text

   FLAT TIMING PASS: func SS, setup WNS 23.8 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING FAIL: func FF, setup WNS 175.1 ps TNS 0.0 ps, hold WNS -6.1 ps TNS -762.6 ps, 0 unannotated
   shift FF: mean clock arrival, lanes 329.3 ps over 66180 registers, top 346.1 ps over 6518 registers
   top inputs                          1209     7077.7      0       -6.1    303

The top's registers still arrive 17 ps after the lanes' at FF, which moves
the reference of the input budgets against them. Every path across a lane
boundary meets, at worst +4.7 ps of hold (``pt_in`` into the first lane of a
row). The miss stands in ``signoff/pending`` under ``flat_timing``; the fix
is a top tree balanced to the lanes' registers rather than to their clock
pins plus the views' insertion delay.
