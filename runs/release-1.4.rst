Release 1.4: the eight-lane derivative, from a clean checkout
=============================================================

Commit ``afbeafe`` was cloned into an empty folder, with ``build/`` linked to
an empty folder, and built, signed off, released and handed off there with an
empty environment (``env -i`` with only ``PATH`` and a private ``HOME``). It
adds the eight-lane derivative (``mci_lane8`` and ``mci_top8``) beside the
six-lane block of release 1.3, whose sources, configurations and layouts it
leaves as they were. The runs are ``lane8-2`` and ``top8-4`` (whole
sign-off), ``flat8-4``, ``power8-1`` and ``clock8-1`` (own checks),
``rel14-lane8`` and ``rel14-top8`` (release runs), ``handoff-release14`` and
``six-defs-release14`` in the run table. How the top was closed is in the run
record *Eight-lane derivative: first layouts of both levels*.

Whole sign-off
--------------

``make eight-signoff THREADS=8 SIGNOFF_JOBS=12`` ran from 17:40:22 to
18:54:10, 74 minutes, and ended with status 0: 8 minutes of builds of both
levels from synthesis, the lane's sign-off to 18:09, the top's to 18:53, and
the derivative's own checks:

.. code-block:: text

   SIGNOFF PASS mci_lane8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS (mci_lane, mci_top)
   FLAT TIMING PASS: func SS, setup WNS 6.9 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 98.0 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 140.6 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 5785.3 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6643.4 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps, 0 unannotated
   VT SHARE PASS (assembled 7.7%, lane 6.3%, the top's own cells 20.7%)
   CHECK PASS: floorplan and scan of mci_lane
   CHECK PASS: floorplan and scan of mci_top
   TARGETS PASS
   power summary: eight-lane: block 399.705 mW, lane 46.275 mW, top's own cells 29.507 mW

The targets check found the top's channels between the lanes at 9.96 to
10.01 um and the channel between the rows at 10.24 um, within 12 um, signals on M7 and below, M8 and
M9 with supply straps alone, and the IR drop at 0.383% (VDD) and 0.422%
(VSS) in the lane, 1.753% and 1.696% in the top, and 2.136% and 2.118% over
both levels, against 0.5%, 2.0% and 2.5%. The die area is 262,850 um2 against
the limit of 262,855 um2, and the lane counts 34,722 synthesized cells
(the six-lane lane 34,513). The whole design counts 293,505 cells over both
levels by sign-off's count, against about 221,000 for the six-lane block.

Sign-off wrote its figures to ``runs/signoff.csv``. The lane's rows came out
equal to those of ``lane8-1`` (commit ``7aab3dc``), and the top's rows are new,
so the hand-off's manifest names the tree as dirty in that one file.

Memory and time
---------------

Sampled every 20 seconds, the memory in use on the machine peaked at 36.0 GB
at 18:15, while the top's sign-off ran beside the lane's release run, within
the 47 GB of the machine.

``make eight-release THREADS=8 SIGNOFF_JOBS=8`` started at 18:09:15, once the
lane's record was written and while the top's sign-off still ran, which the
README advises against since release 1.3's first attempt ran out of memory
with four runs side by side. Here two ran side by side. The lane's release
run ended at about 18:30, and the top's started after it and ended at
19:32:10, both with ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS mci_lane8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   build/release/mci_top8
   PASS  drc          3 of 3 items passed, 3690 s
           note: the deck ran on 544 of the die's 2720 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s

Durations
~~~~~~~~~

Each check's time in seconds as the sign-off command reports it, made by
``scripts/durations_table.py`` from the four runs' ``report.json``. The
sign-off runs had 12 jobs, the release runs 8, and the runs overlapped as
given above, so the times overlap too. The wall time runs from the oldest file
of the run's folder to its report.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check
     - ``lane8-2``
     - ``top8-4``
     - ``rel14-lane8``
     - ``rel14-top8``
   * - design
     - 57
     - 91
     - 78
     - 96
   * - bench
     - 156
     - 88
     - 388
     - 415
   * - coverage
     - 180
     - 97
     - 731
     - 418
   * - mutants
     - 798
     - 1,003
     - 1,272
     - 1,950
   * - gatesim
     - 718
     - 393
     - 1,147
     - 823
   * - size
     - 32
     - 31
     - 34
     - 26
   * - equiv
     - 143
     - 87
     - 319
     - 375
   * - rtl
     - 602
     - 134
     - 1,147
     - 231
   * - structure
     - 36
     - 42
     - 38
     - 35
   * - crossings
     - 134
     - 85
     - 135
     - 73
   * - placement
     - 22
     - 39
     - 26
     - 57
   * - macros
     - 81
     - 384
     - 70
     - 415
   * - grid
     - 39
     - 215
     - 32
     - 253
   * - routing
     - 471
     - 664
     - 889
     - 753
   * - power
     - 742
     - 530
     - 979
     - 528
   * - ir
     - 806
     - 850
     - 1,129
     - 969
   * - drc
     - 606
     - 2,877
     - 1,090
     - 3,690
   * - lvs
     - 216
     - 978
     - 160
     - 966
   * - corners
     - 166
     - 156
     - 164
     - 179
   * - parasitics
     - 160
     - 150
     - 162
     - 178
   * - slack
     - 168
     - 156
     - 166
     - 179
   * - clocks
     - 693
     - 799
     - 903
     - 1,004
   * - electrical
     - 160
     - 151
     - 161
     - 178
   * - sdc
     - 694
     - 811
     - 904
     - 1,013
   * - constrained
     - 693
     - 799
     - 903
     - 1,005
   * - exceptions
     - 693
     - 799
     - 902
     - 1,004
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
     - 13 minutes
     - 48 minutes
     - 21 minutes
     - 62 minutes

Design-rule windows
-------------------

The deck ran on the windows that sign-off draws: 54 of the lane's 266 and 544
of the top's 2,720, with no violation in any of them, in the sign-off and
again in each release run. No further draw ran.

Six-lane block
--------------

``make six-defs-check THREADS=8`` in the same checkout, from 18:40:57 to
18:53:27 beside the sign-off, rebuilt the six-lane block's four final DEFs and
found each equal to release 1.3's (``runs/release-1.3-defs.md5``):

.. code-block:: text

   build/eco/mci_lane/final/mci_lane.def: OK
   build/eco/mci_top/final/mci_top.def: OK
   pass: the six-lane block's four final DEFs equal release 1.3's

So the six-lane block's whole sign-off was not run again, and release 1.3
stands for it.

Hand-off views
--------------

``make eight-handoff THREADS=2`` in the same checkout, from 19:00 to 19:01:25,
wrote the 20 views of both levels to ``build/eight/handoff/eight/``, every
read-back passed, and the manifest names commit ``afbeafe`` with the tree
dirty in ``runs/signoff.csv`` (run ``handoff-release14``). ``make
eight-clock-insertion`` then gave the top's insertion at each corner (run
``clock8-1``):

.. code-block:: text

   CLOCK INSERTION SS: top registers 662.4 ps, lanes' registers 648.1 to 654.4 ps, all 94630 registers 653.0 ps
   CLOCK INSERTION TT: top registers 484.8 ps, lanes' registers 488.4 to 493.5 ps, all 94630 registers 490.1 ps
   CLOCK INSERTION FF: top registers 385.4 ps, lanes' registers 392.8 to 400.7 ps, all 94630 registers 395.9 ps

Both release runs passed, so commit ``afbeafe`` is release 1.4.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit ``efcd855``, which adds to
``afbeafe`` only the record and the documents, with an empty environment,
ran ``make ci`` from 20:15:50 to 20:31:13, 15 minutes, and passed (run
``ci-11``), with the derivative's pin plan check, lane placement and its
floorplan and scan check.

Not run or open
---------------

* The hand-off carries no pin order file, for either product. The files stand
  in ``pins/`` of the release commit. Commit ``a021646``, after the release,
  adds them to both products' hand-offs.
* Hold at FF is 0.6 ps at the top in sign-off and 0.3 ps in flat timing, at
  the pass-through inputs, where the balance stage keeps 3 ps in the views.
* The top's global route overflows by 3,847 tracks; detailed routing and the
  design-rule windows are clean.
* ``workload`` runs the read port at about 59% of its beats, not at the 78%
  that the throughput goal names.
* The lock folder is not beside the checkout, so the locked limits were
  compared in the working tree (``signoff run --only lock`` of the top,
  ``LOCK PASS``), not here.
* The design-rule deck never ran on a whole die.
