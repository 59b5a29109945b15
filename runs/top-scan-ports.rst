Top: scan ports in the functional mode
======================================

Runs ``top-1`` to ``top-4`` in the run table, ``make top-place`` with the
lane as a hardened block. The lane's views came from the placed lane, with
ideal clocks, so every top figure is an estimate.

``top-1`` missed by 604 ps, all on ``scan_en``:

.. code-block:: text

   scan_en (input port) -> u_lane3 (scan enable of its registers)   -604.06

In the functional mode the enable was timed at full speed from the west
margin through the top's tree into each lane's tree of 10,000 enable pins.
It never changes there. The functional constraints of both levels now hold
``scan_en`` at 0 by case analysis, and the shift mode holds it at 1.

``top-2`` then missed by 331 ps on the scan data ports:

.. code-block:: text

   scan_in[15]           -> u_lane3/scan_in[3]   -330.89
   u_lane0/scan_out[1]   -> scan_out[1]          -319.82

These paths cross the die from the west and east margins to the lanes' north
edges. With ``scan_en`` at 0 no register takes a scan input and nothing reads
``scan_out``. A false path left their endpoints unconstrained, which the flow
rejects, so the functional mode bounds them by the shift period instead
(``set_max_delay 10000``). The floorplan check confirms that the scan inputs
reach only scan inputs of registers and lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - ``top-1``
     - first placement
     - -604.1
     - -1,491,124
   * - ``top-2``
     - ``scan_en`` held at 0
     - -330.9
     - -7,873
   * - ``top-3``
     - scan data ports bounded by the shift period
     - +30.8
     - 0
   * - ``top-4``
     - lane at 178.2 um, top RTL complete
     - +13.8
     - 0

``top-4`` passes the floorplan and scan check. The early sign-off run passed
on the synthesized top. The top's tree, hold repair, routing and flat timing
across the levels were not run.
