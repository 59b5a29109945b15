Hand-off views, first run
=========================

``make handoff`` (rules in ``handoff.mk``, guide in *Whimbrel-MCI hand-off
views*) ran on the final databases in ``build/`` at commit ``2ed89a4``, with
uncommitted work in the tree: the frozen lane, the frozen top as rebuilt with
its new clock tree, and the ECO lane and top in ``build/eco``. It copied 28
files, wrote the top's LEF and its Liberty at SS, TT and FF (one session a
corner) and the shift-mode SDC of each level, and ran 20 read-backs. From an
empty folder this took 65 s on four threads, with at most 0.9 GB. The top was
rebuilt while the rules were tried, and the next run redid only the frozen
top's files and read-backs, in 30 s. A run with nothing changed takes 3 s.

Read-back
---------

Every read-back passed. The setup slack that the hand-off netlist, SPEF and
functional SDC give at SS equals the final stage's own figure for each level.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Read-back
     - frozen lane
     - frozen top
     - ECO lane
     - ECO top
   * - extent of the GDS top cell, equal to the LEF outline (um)
     - 180.36 x 132.03
     - 601.128 x 332.1, six lanes as their LEF
     - 180.36 x 132.03
     - 601.128 x 332.1, six lanes as their LEF
   * - other top cells in the GDS, placed nowhere
     - 418
     - 392
     - 417
     - 395
   * - LEF signal pins, pins of each model
     - 1,294
     - 2,275
     - 1,294
     - 2,275
   * - latest output of the wrapper at SS, TT, FF (ps)
     - 610.7, 425.8, 318.4
     - 1,702.1, 1,181.5, 899.6
     - 610.8, 425.9, 318.4
     - 1,697.5, 1,168.7, 883.3
   * - wrapper ports without an arc
     - 0
     - 6
     - 0
     - 6
   * - netlist cells, linked
     - 45,001
     - 31,871
     - 45,260
     - 33,072
   * - drivers without parasitics (with a load)
     - 73 (0)
     - 37 (0)
     - 73 (0)
     - 37 (0)
   * - setup at SS in func mode, read-back and final stage (ps)
     - 23.7, 23.7
     - 10.3, 10.3
     - 16.9, 16.9
     - 28.2, 28.2
   * - setup at SS in shift mode (ps)
     - 6,514.8
     - 6,232.6
     - 6,514.2
     - 6,223.7

The six ports without an arc are ``axi_araddr[5:0]``, which are tied low.
The drivers without parasitics drive nothing (unused adder carries and SRAM
read bits). Both netlists with supply pins linked with ``VDD`` and ``VSS`` as
ports, and neither netlist without them has any. No SDC gave a warning.

``make handoff-cases`` showed each read-back failing on a bad copy of one of
the frozen lane's files, in 5 s:

.. code-block:: text

   pass: a truncated Liberty rejected: mci_lane_ss.lib cannot be read: STA-0164
   pass: the slow model as the fast one rejected: latest outputs do not fall from SS to FF: 610.68, 425.77, 610.68 ps
   pass: a LEF outline wider than the GDS rejected: mci_lane spans (0,0;180.36,132.03), the LEF outline is (0,0;190.08,132.03)
   pass: a netlist with an unknown cell rejected: unknown_cell.v has cells that no Liberty file gives
   pass: a SPEF without a thousand nets rejected: 1000 drivers with loads lack parasitics (limit 0), 0 in part: ...
   pass: an SDC that names a missing port rejected: reading unknown_port.sdc gives 6 warnings: [WARNING STA-0366] port 'lo_grant' not found. ...

A read-back that cannot run fails as well. With KLayout's Python set to a
missing program, and with the timer replaced by a missing command, the GDS
and the netlist read-backs stopped with ``FAIL: read-back ...`` and wrote no
record. A log left from an earlier pass is deleted before each read-back, so
it cannot stand in for a new one.

Open items
----------

The manifest was not written. The ECO top in ``build/eco`` was reassembled
from the top before its rebuild, so its own DEF differs from the frozen top's
(33,072 cells against 31,871), and the hand-off refuses to pair them:

.. code-block:: text

   FAIL: /work/main/build/eco/mci_top/final/mci_top.def differs from /work/main/build/flow/mci_top/final/mci_top.def,
   so the ECO build is older than the frozen one; run make eco-lane eco-top

The ECO lane's LEF equals the frozen lane's. Run ``make eco-lane eco-top``
and then ``make handoff``. With this one check left out, in a scratch folder,
the manifest listed the 40 files, the guide and the record at commit
``2ed89a4`` with a dirty tree.

Every GDS holds, beside its level, about 400 further top cells: the
platform's standard cells that the design does not place, which the GDS
merge leaves in the file. The read-back lists them and fails only if a block
stands among them. The guide tells the reader to take the top cell by name.

Not checked by the hand-off: DRC and LVS of the GDS (sign-off runs them), pin
shapes of the GDS against the LEF, and the timing models against flat timing
of the assembled top. The wrapper times the models with no external delay,
so its negative hold slacks at the inputs only show that the hold arcs exist.
No sign-off check reads the TT models. The SPEF is one extraction that serves
every corner, since the platform has one set of extraction rules.
