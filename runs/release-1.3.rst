Release 1.3: spare cells and the metal-only late change, from a clean checkout
==============================================================================

Commit 818ac4e was cloned into an empty folder, with ``build/`` linked to an
empty folder, and built, signed off, released and handed off there with an
empty environment (``env -i`` with only ``PATH`` and a private ``HOME``). It
carries the spare cells of both levels and the late change as a metal-only
ECO on them (run record *Spare cells and the metal-only late change*); no
commit after 17c16e4 changes a layout, and every final DEF of this build
equals that of ``lane-14``, ``top-31``, ``lane-eco-6`` and ``top-eco-7``
(commit 17c16e4) byte for byte. The runs are ``lane-16``, ``top-33``,
``lane-eco-8`` and ``top-eco-9`` in the run table, with the project's own
checks (``flat-26``, ``eco-flat-10``, ``power-3``, ``masks-1``), the
clock insertion of the layout (``clock-3``), the four release runs
(``rel13-lane``, ``rel13-lane-eco``, ``rel13-top``, ``rel13-top-eco``) and
the hand-off (``handoff-release13``).

First attempt, stopped by memory
--------------------------------

A first clean checkout of the same commit ran ``make signoff`` from 00:12:27
(``SIGNOFF_JOBS`` 12, ``THREADS`` 8). Once the lane and the ECO lane had
written their records, ``make release`` (``SIGNOFF_JOBS`` 8) was started
beside it at 00:49:51, as in the sign-off of 17c16e4. With two lane release
runs beside the two tops' sign-off runs, the machine (47 GB, no swap) ran out
of memory at about 01:04, and the kernel killed the sign-off process of the
ECO top (12 GB resident). ``make signoff`` ended at 01:40:15 with status 2:
the lane, the top and the ECO lane had passed (runs ``lane-15``, ``top-32``
and ``lane-eco-7``), the ECO top had no verdict (``top-eco-8``), and the
power report failed for want of its report. The two lane release runs had
passed; the tops' release runs were stopped. That attempt is not a release.

The second checkout ran ``make signoff`` alone, and ``make release`` only
after both tops had their verdicts. Sampled every 20 seconds, the memory in
use peaked at 34.6 GB at 02:06, while the top's and the ECO lane's sign-off
runs overlapped, with the lane's further design-rule draws (below) beside
them. The README now says to start ``make release`` after ``make signoff``.

Whole sign-off
--------------

``make signoff`` (``SIGNOFF_JOBS`` 12, ``THREADS`` 8) ran from 01:40:50 to
03:25:24, 105 minutes on 15 cores, and ended with status 0: 8 minutes of
builds of every level of both builds, the lane's sign-off to 02:00:39, the
top beside the ECO chain (ECO lane, then ECO top) to 03:19:25, and 6 minutes
of own checks.

.. code-block:: text

   SIGNOFF PASS mci_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS (mci_lane, mci_top, and the ECO lane)
   FLAT TIMING PASS: func SS, setup WNS 16.7 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 118.7 ps TNS 0.0 ps, hold WNS 11.1 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 169.2 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 6302.7 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6887.2 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps, 0 unannotated
   VT SHARE PASS (assembled 6.0%, lane 4.8%, the top's own cells 15.4%)
   CHECK PASS: floorplan and scan of mci_lane
   CHECK PASS: floorplan and scan of mci_top
   TARGETS PASS
   FLAT TIMING PASS (ECO build): func SS, setup WNS 9.0 ps, hold WNS 13.6 ps; func FF, hold WNS 6.0 ps
   pass: the lane report told u_lane3 with a changed cell apart
   pass: the ECO stage built the patch's two registers from spare flops and added no cell
   MASKS mci_lane: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   MASKS mci_top: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   pass: the moved cell was rejected
   power summary: frozen: block 292.762 mW, lane 45.580 mW, top's own cells 19.285 mW
   power summary: ECO: block 293.065 mW, lane 45.630 mW, top's own cells 19.283 mW

The ECO lane's ``frozen`` check passed all seven items (ports, pins, pin
order, outline, clock tree, placement and base layers, each with 0 changes),
with 0 cells added, removed, resized or moved and 362 nets rerouted; the ECO
top's passed its four (ports, netlist, logic, clock tree). The targets check
held the occlusion region's density at placement and noted the final figure,
and gave the IR drop as 0.365% in the lane and 1.727% in the top on VDD,
2.092% over both levels (1.958% on VSS), against 2.5%. The per-lane report
gives every lane 636 spares, 181 of them used, 0 instances added, removed or
resized and 69 changed, with no lane pin changed at the top.

Sign-off wrote its figures to ``runs/signoff.csv``, which came out equal to
the committed file byte for byte, since the layouts are those of 17c16e4.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - lane setup at SS, hold at FF
     - +21.5, +10.3 ps
     - +29.4, +9.4 ps
   * - top setup at SS, hold at FF
     - +13.5, +6.1 ps
     - +21.3, +6.1 ps
   * - ECO lane setup at SS, hold at FF
     - +21.4, +10.3 ps
     - +29.9, +9.4 ps
   * - ECO top setup at SS, hold at FF
     - +13.5, +6.1 ps
     - +20.5, +6.1 ps
   * - flat timing, setup at SS, hold at FF
     - +16.7, +5.5 ps
     - +23.8, +6.1 ps
   * - flat timing of the ECO build
     - +9.0, +6.0 ps
     - +16.9, +5.7 ps
   * - late change in each lane
     - 181 spares used, 0 added, removed or resized; masks M2 to M6 and V1
       to V5
     - 267 added, 8 removed, 1 resized
   * - spares, lane and top
     - 636 and 230
     - none
   * - top's mean register insertion at SS, FF
     - 618.2, 375.5 ps
     - 585.8, 347.1 ps
   * - top's wire length
     - 906,350 um
     - 910,961 um
   * - block power at TT, leakage at SS
     - 292.8 mW, 8.48 mW
     - 291.2 mW, 8.38 mW
   * - IR drop, top on VDD
     - 1.727%
     - 1.727%
   * - mutants caught, all and control
     - top 93.3% and 100%, lane 90% and 90%
     - top 93.3% and 100%, lane 90% and 90%

Setup fell by 7.9 ps in the lane and 7.8 ps in the top. The lane was laid out
again around its spares and keeps a 300 ps reserve ahead of the late
change's 69 registers in the flow, and the top's worst path now runs from a
lane into the loader's clock gate after the balance stage took a pad out of
the top's chain. The top's registers are clocked 32.4 ps later at SS than in
release 1.2, and the integration guide's insertion tables are those of run
``clock-3``.

Worst paths
-----------

.. code-block:: text

   mci_lane timing/func/SS/setup.rpt, worst path
   Startpoint: u_bilinear_a.stage3_fy[1]$_DFF_P_
   Endpoint: u_bilinear_a.core_result[49]$_DFF_P_
                                           0.0215   slack (MET)

   mci_lane timing/func/FF/hold.rpt, worst path
   Startpoint: u_store_a.g_entry[0].data[140]$_DFF_P_
   Endpoint: u_store_a.g_entry[0].data[12]$_DFF_P_
                                           0.0103   slack (MET)

   mci_top timing/func/SS/setup.rpt, worst path of the clk group
   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loader.u_ld_gate.u_icg
                                           0.0135   slack (MET)

   mci_top timing/func/FF/hold.rpt, worst path
   Startpoint: u_out_steer.g_skid[4].head_word[42]$_DFF_P_
   Endpoint: u_out_steer.g_skid[2].spare_word[56]$_DFF_P_
                                           0.0061   slack (MET)

   mci_lane_eco timing/func/SS/setup.rpt, worst path
   Startpoint: u_vec_scale.stage1_phase_y[3]$_DFF_P_
   Endpoint: u_vec_scale.stage2_product_y[18]$_DFF_P_
                                           0.0214   slack (MET)

The ECO top's worst paths are those of the top.

Durations
---------

Each check's time in seconds as the sign-off command reports it, from the
four runs of ``make signoff``, made by ``scripts/durations_table.py`` from
their ``report.json``. The lane ran on 12 cores, the others on 6 each, side
by side. Checks run side by side within a run, so the times overlap; the
wall time runs from the oldest file of the run's folder to its report.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check
     - ``lane-16``
     - ``top-33``
     - ``lane-eco-8``
     - ``top-eco-9``
   * - design
     - 35
     - 61
     - 154
     - 71
   * - bench
     - 126
     - 336
     - 358
     - 518
   * - coverage
     - 332
     - 685
     - 687
     - 635
   * - mutants
     - 604
     - 1,844
     - 1,215
     - 1,984
   * - gatesim
     - 514
     - 891
     - 1,061
     - 945
   * - size
     - 29
     - 34
     - 54
     - 36
   * - equiv
     - 85
     - 127
     - 190
     - 100
   * - rtl
     - 617
     - 387
     - 869
     - 229
   * - structure
     - 34
     - 40
     - 64
     - 43
   * - crossings
     - 100
     - 379
     - 179
     - 137
   * - frozen
     - n/a
     - n/a
     - 164
     - 59
   * - placement
     - 20
     - 47
     - 33
     - 43
   * - macros
     - 124
     - 400
     - 190
     - 432
   * - grid
     - 32
     - 169
     - 42
     - 182
   * - routing
     - 290
     - 610
     - 441
     - 667
   * - power
     - 655
     - 601
     - 998
     - 502
   * - ir
     - 720
     - 865
     - 1,093
     - 741
   * - drc
     - 470
     - 3,571
     - 1,106
     - 3,497
   * - lvs
     - 152
     - 703
     - 242
     - 731
   * - corners
     - 114
     - 415
     - 289
     - 371
   * - parasitics
     - 114
     - 412
     - 287
     - 348
   * - slack
     - 115
     - 416
     - 289
     - 370
   * - clocks
     - 626
     - 933
     - 873
     - 914
   * - electrical
     - 113
     - 411
     - 287
     - 369
   * - sdc
     - 626
     - 935
     - 874
     - 916
   * - constrained
     - 626
     - 934
     - 873
     - 915
   * - exceptions
     - 625
     - 933
     - 872
     - 914
   * - levels
     - n/a
     - 0
     - n/a
     - 0
   * - goals
     - 0
     - 0
     - 0
     - 0
   * - wall time
     - 12 minutes
     - 60 minutes
     - 20 minutes
     - 58 minutes

``lock``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` had nothing to
judge in these runs (``frozen`` and ``levels`` where the table gives n/a).
The checkout has no lock folder beside it, so the locked limits were compared
in the working tree (``signoff lock``: ``LOCK PASS``) and by CI, not here.

Design-rule windows
-------------------

The deck ran on the windows that sign-off draws, not on the whole die: 54 of
the lane's 266 windows in the lane and in the ECO lane, and 415 of the top's
2,074 in the top and in the ECO top, with no violation in any of them, and
the same draw again in each release run. Three further draws of the lane
(``signoff run signoff/mci_lane.toml --only drc --seed N``, N = 2, 3 and 4,
3 cores each) ran on the lane of the first attempt, whose DEF is the
release's, in 525 to 602 seconds each, with no violation in 54 windows each.
A further draw of the top (``--seed 2``, 6 cores, run ``top-seed-2``) ran
on the release build's GDS from 04:48 to 05:44, beside CI, in 3,263 seconds,
with no violation in its 415 windows. How far the draws overlap was not
counted.

Release runs
------------

``make release`` (``SIGNOFF_JOBS`` 12, so 6 cores a run) started at
03:19:30, once both tops of ``make signoff`` had their verdicts and six
minutes before its own checks ended, and ran the four configurations under
the release bars, each in a folder of its own (``build/release/NAME``): the
lane and the ECO lane side by side to 03:40:21, then the top and the ECO top
side by side to 04:41:10. It ended with status 0 at 04:41:15, 82 minutes in
all, and every record item passed:

.. code-block:: text

   SIGNOFF PASS mci_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

   build/release/mci_top
   PASS  drc          3 of 3 items passed, 3625 s
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s

The runs are ``rel13-lane``, ``rel13-lane-eco``, ``rel13-top`` and
``rel13-top-eco``. All four passed, so commit 818ac4e is release 1.3.

Hand-off views
--------------

``make handoff THREADS=2`` in the same checkout, from 04:42:04 to 04:43:08,
wrote the 40 views of both levels and builds, every read-back passed, and the
manifest names commit 818ac4e with the tree clean (run
``handoff-release13``). The frozen and the ECO build's LEFs are equal byte for
byte at each level. The lane's abstract has 1,294 signal pins and the top's
2,275, and each level's three Liberty views have the same pins as its LEF.
The targets check of the sign-off found every pin of both final layouts
where its pin order file puts it (``1294 of 1294 pins where mci_lane.pins
puts them``, ``2275 of 2275 pins where mci_top.pins puts them``).

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit 14bbf5c, which adds to 818ac4e only
the record, the documents and the durations script, with an empty
environment, ran ``make ci`` from 04:49:34 to 05:05:29, 16 minutes, and
passed (run ``ci-10``), beside a further design-rule draw of the top.

Not run
-------

* One further design-rule draw of the top ran, and three of the lane, on
  the first attempt's GDS; how far the draws overlap was not counted, and
  the deck never ran on a whole die.
* The locked limits were not compared in this checkout, which has no lock
  folder beside it; they were compared in the working tree.
* The bench's new runs were not run with eight lanes, and the mutant figures
  above the release bar rest on runs that sign-off counts as extra benches.
