Release 1.5: the six-lane block with the link hand-over and read spacing mends
==============================================================================

Commit ``640c595`` was cloned into an empty folder, with ``build/`` linked to
an empty folder, and built, signed off, released and handed off there with an
empty environment (``env -i`` with only ``PATH`` and a private ``HOME``). It
carries the mends of the top described in the run record *Link hand-over at
the end of a frame, and reads spaced five cycles apart*: a lane gives up its
link once it has no frame under way, and the loader grants a lane at most one
read every five cycles. The top was laid out again. The lane, its late change
and the ECO lane are release 1.3's. The runs are ``lane-17``, ``top-34``,
``lane-eco-9`` and ``top-eco-10`` (whole sign-off), ``flat-27``,
``eco-flat-11``, ``power-4``, ``masks-2`` and ``clock-4`` (own checks),
``rel15-lane``, ``rel15-lane-eco``, ``rel15-top`` and ``rel15-top-eco``
(release runs) and ``handoff-release15`` in the run table. The eight-lane
derivative is not part of this release; its latest release stays 1.4.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran from 05:46:22 to 07:41:53,
116 minutes, and ended with status 0: the builds of every level of both
builds from synthesis, the lane's sign-off to about 06:11, the top beside the
ECO chain (ECO lane, then ECO top) to about 07:35, and the own checks.

.. code-block:: text

   SIGNOFF PASS mci_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS
   FLAT TIMING PASS: func SS, setup WNS 16.7 ps TNS 0.0 ps, hold WNS 21.1 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 124.6 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 170.2 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 6291.3 ps TNS 0.0 ps, hold WNS 21.1 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6875.5 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps, 0 unannotated
   PASS: assembled, 6 lanes and top    306248 cells, RVT 248367, LVT  40185, SLVT  17696 (5.8%, at most 28%)
   TARGETS PASS
   FLAT TIMING PASS (ECO build): func SS, setup WNS 16.9 ps, hold WNS 21.1 ps; func FF, hold WNS 5.0 ps
   MASKS mci_lane: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   MASKS mci_top: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   power summary: frozen: block 292.478 mW, lane 45.581 mW, top's own cells 18.990 mW
   power summary: ECO: block 292.781 mW, lane 45.632 mW, top's own cells 18.989 mW

The top has +19.5 ps of setup at SS and +5.9 ps of hold at FF (release 1.3:
+13.5 and +6.1 ps), the lane +21.5 and +10.3 ps as in release 1.3. The
targets check found the IR drop at 0.365% (VDD) and 0.318% (VSS) in the lane,
1.727% and 1.640% in the top, and 2.092% and 1.958% over both levels, the
channels at 9.96 to 10.24 um, and the start utilization at 53.4%. The top's
global route overflows by 1,164 tracks (943 at release 1.3), and detailed
routing ends with no violation. The design-rule deck ran on 54 of the lane's
266 windows and 415 of the top's 2,074, with no violation. The own checks'
cases that must fail (the ECO report on a cut-short or missing netlist, the
mask list on a moved cell or a wrong top cell) failed as they must.

The lane's and the ECO lane's final DEFs equal release 1.3's byte for byte
(``runs/release-1.3-defs.md5``), and the ECO top's equals the top's. The top's
final DEF (MD5 ``b87ab41295f047a5b68ac2af934dbf9e``) also equals that of the
working tree's layout ``top-m5``. ``make six-defs-check`` therefore fails from
this release on, at the two tops, and is not part of it.

Sign-off wrote its figures to ``runs/signoff.csv``. The lanes' timing rows
equal release 1.3's; their power rows moved by 0.002 mW, and the top's rows
are new.

``make clock-insertion`` in the same checkout (run ``clock-4``) gave the
top's mean register insertion, from which the port budgets count:

.. code-block:: text

   CLOCK INSERTION SS: top registers 578.4 ps, lanes' registers 570.2 to 574.4 ps, all 73059 registers 573.3 ps
   CLOCK INSERTION TT: top registers 425.6 ps, lanes' registers 422.4 to 425.1 ps, all 73059 registers 424.0 ps
   CLOCK INSERTION FF: top registers 340.6 ps, lanes' registers 336.4 to 340.3 ps, all 73059 registers 339.1 ps

Release 1.3 gave 618.2, 461.6 and 375.5 ps. The integration guide's timing
views and budgets follow the new figures.

Release runs and hand-off
-------------------------

``make release THREADS=8 SIGNOFF_JOBS=12`` ran from 07:47:03, once ``make
signoff`` had ended, to 09:03:29, 76 minutes, with the two lanes side by side
and then the two tops, and ended with status 0:

.. code-block:: text

   SIGNOFF PASS mci_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

   build/release/mci_top
   PASS  drc          3 of 3 items passed, 3439 s
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s

Each release run's record check compared its figures with the rows that
``make signoff`` wrote, and passed.

``make handoff THREADS=8`` ran from 07:47:06 to 07:48:00 beside the release
runs and ended with status 0. It wrote and read back all 44 views of both
builds, the pin order files of both levels among them, the first release
hand-off to carry them. Its manifest names commit ``640c595`` and the tree as
dirty in three paths: ``runs/signoff.csv``, which the sign-off had rewritten,
and the top's two layout pictures, which ``make pictures`` redrew in the same
checkout while the hand-off ran. No view is made from those files.

Memory and time
---------------

Sampled every 20 seconds, the memory in use on the machine peaked at 30.1 GB
at 06:13 during the sign-off, when the top's and the ECO lane's runs had
started, and at 31.4 GB at 08:16 during the release, while the two tops'
release runs ran beside a layout trial of the eight-lane top. Layout trials
of the eight-lane top (``top8-m6`` to ``top8-m9``) and a rebuild of the
six-lane top's ECO stage ran at the lowest priority beside the sign-off until
06:11 and beside the release runs from 08:15 to 08:48, and ``make
clock-insertion``, ``make pictures spare-pictures`` and ``make handoff`` ran
beside the release runs. The times below include that load.

Durations
~~~~~~~~~

Each check's time in seconds as the sign-off command reports it, made by
``scripts/durations_table.py`` from the lane's and the top's ``report.json``
of the sign-off and the release runs. The lane's sign-off run had 12 jobs,
the top's and the ECO chain's 6 each, and the release runs 6 each, and the
runs overlapped as given above. The wall time runs from the oldest file of the
run's folder to its report.



.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check
     - ``lane-17``
     - ``top-34``
     - ``rel15-lane``
     - ``rel15-top``
   * - design
     - 62
     - 51
     - 30
     - 58
   * - bench
     - 161
     - 612
     - 749
     - 612
   * - coverage
     - 180
     - 418
     - 608
     - 653
   * - mutants
     - 818
     - 2,044
     - 1,122
     - 1,888
   * - gatesim
     - 753
     - 929
     - 1,002
     - 883
   * - size
     - 34
     - 38
     - 29
     - 26
   * - equiv
     - 116
     - 77
     - 413
     - 67
   * - rtl
     - 632
     - 410
     - 1,038
     - 577
   * - structure
     - 41
     - 44
     - 32
     - 32
   * - crossings
     - 108
     - 372
     - 114
     - 154
   * - placement
     - 23
     - 49
     - 20
     - 32
   * - macros
     - 126
     - 375
     - 193
     - 465
   * - grid
     - 36
     - 218
     - 32
     - 205
   * - routing
     - 330
     - 926
     - 466
     - 536
   * - power
     - 807
     - 664
     - 892
     - 574
   * - ir
     - 880
     - 946
     - 960
     - 849
   * - drc
     - 764
     - 3,936
     - 953
     - 3,439
   * - lvs
     - 208
     - 753
     - 122
     - 663
   * - corners
     - 154
     - 365
     - 202
     - 341
   * - parasitics
     - 144
     - 338
     - 200
     - 335
   * - slack
     - 150
     - 366
     - 202
     - 339
   * - clocks
     - 828
     - 847
     - 683
     - 844
   * - electrical
     - 144
     - 360
     - 201
     - 337
   * - sdc
     - 829
     - 850
     - 684
     - 847
   * - constrained
     - 828
     - 848
     - 683
     - 845
   * - exceptions
     - 827
     - 848
     - 682
     - 844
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
   * - record
     - n/a
     - n/a
     - 0
     - 0
   * - wall time
     - 15 minutes
     - 66 minutes
     - 19 minutes
     - 57 minutes

Not done
--------

* The design-rule deck ran on the windows that sign-off draws, not on a whole
  die, and no further seed was drawn for the new top.
* The eight-lane derivative was not built or signed off in this checkout; its
  top with the mends misses setup in the flow (*Link hand-over at the end of a
  frame, and reads spaced five cycles apart*).
