Lane: first full synthesis and placement
========================================

Runs ``lane-1`` to ``lane-3`` in the run table. Each ran ``make lane-place``
with synthesis at SS across RVT, LVT and SLVT, and placed timing at SS with
the 5% derates, 25 ps of setup uncertainty and ideal clocks. Nothing was
routed, so the overflow and DRC columns are empty, and hold is before any hold
repair.

Size
----

The first synthesis of the complete lane gave 34,655 cells (10,220
registers) and 11,090 um2, of which the eight SRAMs are 5,618 um2. The plan
had 26,000 cells and about 4,000 um2 of cells. Later RTL changes brought the
lane to 35,310 cells and 5,612 um2 of cells:

.. code-block:: text

   [FLOW-040] 35310 cells, 10562 of them registers, area 11229.7

Eight lanes and the top's own 16,331 cells come to about 299,000 cells,
against 220,000 in the requirements. With the plan's 140 um the lane would
start at 67% utilization. The floorplan now sizes the core from the netlist
(see the floorplan document), which gave 178.2 x 129.87 um at 53%.

Timing
------

``lane-1`` was placed from the first RTL that synthesized, on a core 172.8 um
wide, and missed by 74 ps:

.. code-block:: text

   u_bilinear_a.stage2_step[1][4]      -> u_bilinear_a.core_result[19]        -73.99
   u_vec_scale.stage2_product_x[3]     -> u_vec_scale.stage3_position_x[1][18] -66.47
   ptw_in[230]                         -> pte_out[230]                        -53.32

The bilinear and vector-scaling units were still being written; the committed
versions that followed met the clock at placement. The feed
path, seven cells over 175 um, took 203 ps against 150 ps, a budget that had
been set for a lane 140 um wide. The pass-through budgets were derived again
for the wider lane: the feed gets 200 ps, and the registers of groups 0 and 2
move to the west and east edges (see the partition budgets).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - ``lane-1``
     - 172.8 x 129.87
     - 34,655
     - -74.0
     - -4,382.5
   * - ``lane-2``
     - 172.8 x 129.87
     - 35,006
     - +0.1
     - 0
   * - ``lane-3``
     - 178.2 x 129.87
     - 35,310
     - +8.0
     - 0

``lane-3`` passes the floorplan and scan check, the equivalence check of the
placed netlist with the RTL and the early sign-off run. Its tightest paths
are in ``u_blend`` (8.0 ps) and ``u_bilinear_a`` (9.6 ps). The clock tree,
hold repair, routing and the fast corner were not run.
