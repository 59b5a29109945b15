Release 1.6: the eight-lane derivative with the link hand-over and read spacing mends
=====================================================================================

Commit ``4132f01`` was cloned into an empty folder, with ``build/`` linked to
an empty folder, and built, signed off, released and handed off there with an
empty environment (``env -i`` with only ``PATH`` and a private ``HOME``). It
brings the mends of release 1.5 to the eight-lane derivative (``mci_lane8``
and ``mci_top8``): a lane gives up its link once it has no frame under way,
and the loader grants a lane at most one read every five cycles. The top was
laid out again with the ECO measures of the run record *Link hand-over at the
end of a frame, and reads spaced five cycles apart* (layout ``top8-s10``).
The runs are ``lane8-4`` and ``top8-6`` (whole sign-off), ``flat8-6``,
``power8-2`` and ``clock8-2`` (own checks), ``rel16-lane8`` and
``rel16-top8`` (release runs), ``handoff-release16`` and
``six-defs-release16`` in the run table. The six-lane block is not part of
this release, and its latest release stays 1.5.

Whole sign-off
--------------

``make eight-signoff THREADS=8 SIGNOFF_JOBS=12`` ran from 18:42:19 to
19:54:01, 72 minutes, and ended with status 0: the builds of both levels from
synthesis, the lane's sign-off to 19:04:50, the top's to 19:51:26, and the
derivative's own checks:

.. code-block:: text

   SIGNOFF PASS mci_lane8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS (mci_lane, mci_top)
   FLAT TIMING PASS: func SS, setup WNS 3.6 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 91.5 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 135.8 ps TNS 0.0 ps, hold WNS 0.4 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 5785.6 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6656.1 ps TNS 0.0 ps, hold WNS 0.4 ps TNS 0.0 ps, 0 unannotated
   VT SHARE PASS (assembled 7.6%, lane 6.3%, the top's own cells 19.4%)
   CHECK PASS: floorplan and scan of mci_lane
   CHECK PASS: floorplan and scan of mci_top
   TARGETS PASS
   power summary: eight-lane: block 401.105 mW, lane 46.268 mW, top's own cells 30.962 mW

The top has +10.1 ps of setup at SS (``pt_in[161]`` to ``u_lane0``) and
+1.7 ps of hold at FF (``pt_in[11]`` to ``u_lane0``), against +9.6 and
+0.6 ps at release 1.4. The lane has +16.4 and +8.4 ps, as at release 1.4.
Flat timing's worst setup path runs from the loader and distributor into the
lanes (+3.6 ps at SS), and its worst hold from the lanes into the loader and
distributor (+0.4 ps at FF). The final DEF of the top (MD5
``cfdef03b0fa2f2958da324fe975b8124``) equals that of the trials ``top8-s10``
and ``top8-s11`` in the working tree.

The targets check found the channels between the lanes at 9.96 to 10.01 um
and the channel between the rows at 10.24 um, within 12 um, signals on M7 and
below, M8 and M9 with supply straps alone, the start utilization at 53.4%,
and the IR drop at 0.383% (VDD) and 0.422% (VSS) in the lane, 1.753% and
1.696% in the top, and 2.136% and 2.118% over both levels, against 0.5%, 2.0%
and 2.5%. The die area is 262,850 um2 against the limit of 262,855 um2. The
top synthesizes to 18,389 cells of its own (16,380 at release 1.4), and the
lane to 34,722.

The top's global route overflows by 9,535 tracks (3,847 at release 1.4), 2,997
on M6, 2,995 on M4, 2,016 on M2 and 1,526 on M7, with 0.5% of the die above
what detailed routing can fill. Detailed routing ends with no violation, and
sign-off's routing check finds no open, short or rule violation:

.. code-block:: text

   Total         14145216       2492510           17.62%             9 /  2 / 9535
   [INFO DRT-0199]   Number of violations = 0.
   PASS  routing      6 of 6 items passed, 665 s

Sign-off wrote its figures to ``runs/signoff.csv``. The lane's rows equal
those of release 1.4 but the power (46.268 mW, 46.275 mW at release 1.4), and
the top's rows are new, so the hand-off's manifest names the tree as dirty in
that one file.

Memory and time
---------------

Sampled every 20 seconds, the memory in use on the machine peaked at 28.6 GB
at 19:30:40, while the top's sign-off ran beside the lane's release run,
within the 47 GB of the machine.

``make eight-release THREADS=8 SIGNOFF_JOBS=8`` started at 19:27:04, once the
lane's record was written and while the top's sign-off still ran, and timed
so that the top's release run would start after the top's sign-off had ended.
The lane's release run ended at 19:51:24, two seconds before the top's
sign-off wrote its report, so the two top runs overlapped by those seconds.
The top's release run started then and ended at 20:46:32. Both release runs
ended with ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS mci_lane8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   build/release/mci_top8
   PASS  drc          3 of 3 items passed, 3294 s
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
     - ``lane8-4``
     - ``top8-6``
     - ``rel16-lane8``
     - ``rel16-top8``
   * - design
     - 80
     - 112
     - 64
     - 106
   * - bench
     - 135
     - 95
     - 772
     - 217
   * - coverage
     - 146
     - 112
     - 935
     - 404
   * - mutants
     - 725
     - 890
     - 1,459
     - 1,620
   * - gatesim
     - 647
     - 413
     - 1,289
     - 593
   * - size
     - 28
     - 32
     - 35
     - 35
   * - equiv
     - 124
     - 96
     - 211
     - 163
   * - rtl
     - 809
     - 125
     - 1,389
     - 386
   * - structure
     - 32
     - 42
     - 39
     - 43
   * - crossings
     - 89
     - 85
     - 179
     - 88
   * - placement
     - 22
     - 59
     - 25
     - 45
   * - macros
     - 133
     - 310
     - 163
     - 205
   * - grid
     - 31
     - 184
     - 40
     - 185
   * - routing
     - 328
     - 665
     - 593
     - 713
   * - power
     - 739
     - 436
     - 1,284
     - 553
   * - ir
     - 805
     - 686
     - 1,402
     - 812
   * - drc
     - 583
     - 2,788
     - 1,164
     - 3,294
   * - lvs
     - 167
     - 823
     - 200
     - 834
   * - corners
     - 133
     - 185
     - 177
     - 404
   * - parasitics
     - 123
     - 182
     - 172
     - 386
   * - slack
     - 129
     - 184
     - 177
     - 404
   * - clocks
     - 646
     - 740
     - 1,104
     - 928
   * - electrical
     - 124
     - 182
     - 171
     - 402
   * - sdc
     - 647
     - 746
     - 1,106
     - 930
   * - constrained
     - 646
     - 740
     - 1,104
     - 928
   * - exceptions
     - 645
     - 739
     - 1,103
     - 928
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
     - 46 minutes
     - 24 minutes
     - 55 minutes

Design-rule windows
-------------------

The deck ran on the windows that sign-off draws: 54 of the lane's 266 and 544
of the top's 2,720, with no violation in any of them, in the sign-off and
again in each release run. No further draw ran.

Six-lane block
--------------

``make six-defs-check THREADS=8`` in the same checkout, from 18:42 to
18:50:37 beside the sign-off, rebuilt the six-lane block's four final DEFs
and found each equal to release 1.5's (``runs/release-1.5-defs.md5``):

.. code-block:: text

   build/eco/mci_lane/final/mci_lane.def: OK
   build/eco/mci_top/final/mci_top.def: OK
   pass: the six-lane block's four final DEFs equal release 1.5's

So the six-lane block's whole sign-off was not run again, and release 1.5
stands for it.

Hand-off views
--------------

``make eight-handoff THREADS=2`` in the same checkout, from 20:10:39 to
20:11:18 while the top's release run went on, wrote the 22 files of both
levels to ``build/eight/handoff/eight/``, the pin order files
``mci_lane.pins`` and ``mci_top.pins`` among them, the first hand-off of the
derivative to carry them. Every read-back passed, and the manifest names
commit ``4132f01`` with the tree dirty in ``runs/signoff.csv`` (run
``handoff-release16``). ``make eight-clock-insertion`` then gave the top's
insertion at each corner (run ``clock8-2``):

.. code-block:: text

   CLOCK INSERTION SS: top registers 655.5 ps, lanes' registers 639.4 to 649.8 ps, all 95041 registers 645.7 ps
   CLOCK INSERTION TT: top registers 479.9 ps, lanes' registers 480.1 to 489.8 ps, all 95041 registers 483.3 ps
   CLOCK INSERTION FF: top registers 381.2 ps, lanes' registers 385.0 to 397.0 ps, all 95041 registers 389.2 ps

``make PRODUCT=eight pictures`` in the same checkout drew
``doc/layout/eight_mci_top.png`` and ``doc/layout/eight_mci_top_clock.png``
again. The lane's picture came out as release 1.4's, and the top's equals the
trial picture of ``top8-s10``, which the release's picture replaces.

Both release runs passed, so commit ``4132f01`` is release 1.6.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit ``1a9f296``, which adds to
``4132f01`` only this record, the documents and the pictures, with an empty
environment, ran ``make ci`` from 21:00:28 to 21:15:51, 15 minutes, and
passed (run ``ci-16``).

Locked limits
-------------

The lock folder is not beside the checkout, so the locked limits were
compared in the working tree at the same commit (``signoff run --only lock``
of both levels, 2 of 2 items of the top and 1 of 1 of the lane passed), not
here.

Not run or open
---------------

* The top's global route overflows by 9,535 tracks, most of them on M6, M4
  and M2. Detailed routing and the design-rule windows are clean.
* Hold at FF is 1.7 ps at the top in sign-off and 0.4 ps in flat timing.
* ``workload`` runs the read port at about 59% of its beats and
  ``edgephase`` at 61.8%, not at the 78% that the throughput goal names.
* The budgets' 25 ps at the pass-through's row entry and a clock line for the
  loader's paths into the lanes are not derived again (design review D1 and
  D2).
* Mutant draws of this run left survivors beyond those that *Whimbrel-MCI
  verification* explained at the release: lane mutant 30 (``take_slot``
  stuck at 1 as the condition of ``if (match)`` in the logic of
  ``first_low``) and top mutant 30 (``fits`` stuck at 1 in the logic of
  ``slot_low`` of lane 7, frame B). Both checks passed their bars (lane
  86.7% and 90%, top 90% and 100%). A bench run added after the release,
  ``rangeback``, catches both in sign-off's mutant check (*Whimbrel-MCI
  verification*, "Mutants and coverage"), as an extra run that a release
  run does not count.
* The design-rule deck never ran on a whole die.
