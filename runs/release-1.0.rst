Release 1.0: whole sign-off from a clean checkout
=================================================

Commit db35e1e was cloned into an empty folder, with no ``build/`` and a
private ``HOME``, and built and signed off there. The runs are ``lane-9``,
``top-20``, ``lane-eco-2`` and ``top-eco-3`` in the run table, with the
project's own checks of both builds (``flat-13``, ``flat-14``,
``eco-flat-4``), and the four release runs after them (``release-lane``,
``release-lane-eco``, ``release-top-eco``, ``release-top``).

Sequence
--------

The first command was ``make release`` of that commit, which then ran the
whole sign-off with ``--release --record`` (``release-0`` in the run table). It built every level of both
builds from the RTL (15 minutes), and each sign-off run then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command writes the record in one run and compares with it in
another. ``make release`` now runs only the release runs, each in a folder of
its own (commit 2a4937f), and ``make signoff`` writes the record. In the same
checkout, with the levels already built, ``make signoff SIGNOFF_JOBS=14
THREADS=8`` ran from 22:04 to 00:09: the lane alone on 14 cores, then the
frozen top beside the ECO lane and the ECO top, on 7 cores each, then the
project's own checks. It ended with status 0:

.. code-block:: text

   SIGNOFF PASS mci_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS (mci_lane, mci_top, and the ECO lane)
   FLAT TIMING PASS: func SS, setup WNS 23.8 ps TNS 0.0 ps, hold WNS 19.0 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 175.9 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps, 0 unannotated
   VT SHARE PASS
   TARGETS PASS
   FLAT TIMING PASS (ECO build): func SS, setup WNS 16.9 ps, hold WNS 19.0 ps; func FF, hold WNS 6.2 ps
   pass: the lane report told u_lane3 with a changed cell apart

The checkout held no copy of the locked limits outside the project, so the
lock check had nothing to compare there (N/A). In the working checkout, where
the locked files are, the lock check of run ``top-19s`` passed on the same
limit files.
The top's final DEF of this checkout equals that of run ``top-19`` byte for
byte, and so does the lane's that of ``lane-8``.

``runs/signoff.csv`` is the record that this run wrote.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``mci_lane``
     - ``mci_top``
     - ``mci_lane_eco``
     - ``mci_top_eco``
   * - setup at SS (ps)
     - +29.4
     - +23.1
     - +29.9
     - +23.1
   * - hold at FF (ps)
     - +9.4
     - +6.2
     - +9.4
     - +6.2
   * - IR drop (worst rail)
     - 0.38%
     - 1.73%
     - 0.38%
     - 1.73%
   * - drc violations (markers in stock rules)
     - 0 (22,615)
     - 0 (153,551)
     - 0 (23,068)
     - 0 (154,336)
   * - mutants killed, all and control
     - 86.7%, 80.0%
     - 90.0%, 95.0%
     - 86.7%, 85.0%
     - 90.0%, 95.0%
   * - coverage, lines and branches
     - 99.5%, 98.9%
     - 99.6%, 99.2%
     - 99.5%, 98.9%
     - 99.6%, 99.2%
   * - synthesized and placed cells
     - 34,505 and 44,993
     - 14,246 and 30,790
     - 35,280 and 45,252
     - 14,246 and 30,790
   * - die area (um2)
     - 23,813
     - 199,635
     - 23,813
     - 199,635
   * - cells added, removed, resized by the late change
     -
     -
     - 267, 8, 1
     - 0, 0, 0

The IR drop shares sum to 2.11% on VDD and 1.95% on VSS over both levels,
against 2.5%. The SLVT share is 5.3% of the assembled design (lane 4.3%, top
14.5%), against 28%.

Durations
---------

Each run's slowest checks, in the seconds that its report gives. The
design-rule check of a top takes most of its run, and the timing checks
(``sdc``, ``constrained``, ``clocks``, ``exceptions``) end together.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Slowest checks (s)
   * - ``lane-9`` (14 cores)
     - 17 minutes
     - sdc 1,014, clocks 1,012, ir 965, power 871
   * - ``top-20`` (7 cores)
     - 77 minutes
     - drc 4,630, mutants 2,236, sdc 1,223
   * - ``lane-eco-2`` (7 cores)
     - 27 minutes
     - mutants 1,602, sdc 1,484, drc 1,428
   * - ``top-eco-3`` (7 cores)
     - 77 minutes
     - drc 4,606, mutants 2,342, ir 1,260

A release therefore needs about two and a half hours on 15 cores: 15
minutes of builds, the lane's run, the longer of the two top chains (about
1 hour 45 minutes), and 5 minutes of own checks.

Hand-off views
--------------

``make handoff THREADS=2`` in the same checkout wrote the 40 views of both
levels and builds in 93 seconds, every read-back passed, and the manifest
names commit db35e1e with the tree marked dirty, because the sign-off record
had rewritten ``runs/signoff.csv``.

Release runs
------------

The release runs of commit db35e1e ran in the same checkout after ``make
signoff``, each under the release bars and in a folder of its own, with the
command lines of ``make release`` (``signoff run signoff/NAME.toml --release
-j N --out build/release/NAME``): the lanes on 4 cores each from 23:44, the
tops on 7 from 00:08.

.. code-block:: text

   SIGNOFF PASS mci_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS mci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The frozen top's first release run (``release-top-0``) was killed by the kernel for want of
memory at 00:28, while both tops, both lanes' release runs and a CI run went
on together (its sign-off process held 12 GB). It was run again alone beside
the ECO top, on 9 cores, from 00:49. Every figure of the release runs equals
that of the record. The lanes' release runs took 54 minutes each, the ECO
top's 89 and the frozen top's second one 60 minutes.

From the frozen top's release run (``build/release/mci_top``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3573 s
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
           note: 153551 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

   timing/func/SS/setup.rpt, worst path of the clk group
   Startpoint: axi_rvalid (input port clocked by clk)
   Endpoint: u_loader.g_buffer[7].u_gate.u_icg
                                           0.0231   slack (MET)

   timing/func/FF/hold.rpt, worst path
   Startpoint: u_loader.ld_data[309]$_DFF_P_
   Endpoint: u_loader.g_buffer[2].data[129]$_DFF_P_
                                           0.0062   slack (MET)

Release 1.0 is commit db35e1e: every level of both builds passed under the
release bars.

