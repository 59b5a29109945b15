Release 1.2: the top pin plan, from a clean checkout
====================================================

Commit f0f4835 was cloned into an empty folder, with ``build/`` linked to an
empty folder, and built, signed off and handed off there with an empty
environment (``env -i`` with only ``PATH`` and a private ``HOME``). The runs
are ``lane-12``, ``top-29``, ``lane-eco-4`` and ``top-eco-5`` in the run
table, with the project's own checks of both builds (``flat-22``,
``eco-flat-6``), and the four release runs after them
(``release12-lane``, ``release12-lane-eco``, ``release12-top``,
``release12-top-eco``). The commit carries the pin plan, the pins placed from
the pin order files, the trunk with its centre driver and the balance stage
(run record *Top pin plan and the routed clock balance*).

Whole sign-off
--------------

``make signoff`` (``SIGNOFF_JOBS`` 12, ``THREADS`` 8) ran from 14:05:29 to
16:31:33, 146 minutes on 15 cores, and ended with status 0. It built every
level of both builds in about 12 minutes, and the final DEF of each level
equals that of the working build folder (runs ``lane-11`` and ``top-28``)
byte for byte. The lane ran alone on 12 cores, then the frozen top beside the
ECO lane and the ECO top on 6 cores each, then the project's own checks. The
release runs of the lanes ran beside it on 3 cores each from 14:38 and 15:15,
and that of the frozen top on 6 from 16:00, so the machine carried up to
about 18 runnable jobs.

.. code-block:: text

   SIGNOFF PASS mci_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS (mci_lane, mci_top, and the ECO lane)
   FLAT TIMING PASS: func SS, setup WNS 23.8 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 125.1 ps TNS 0.0 ps, hold WNS 12.6 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 173.1 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 6254.6 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6879.0 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, 0 unannotated
   VT SHARE PASS
   TARGETS PASS
   FLAT TIMING PASS (ECO build): func SS, setup WNS 16.9 ps, hold WNS 19.8 ps; func FF, hold WNS 5.7 ps
   pass: the lane report told u_lane3 with a changed cell apart
   pass: the lane report rejected the netlist cut short
   pass: the lane report rejected a missing lane netlist

Flat timing read each lane's mean register arrival within 3.9 ps of the
top's at every corner (SS -0.9 to +3.8 ps, TT -2.7 to +2.0 ps, FF -3.9 to
+1.1 ps). The targets check held both final layouts to their pin order
files (``1294 of 1294 pins where mci_lane.pins puts them``, ``2275 of 2275
pins where mci_top.pins puts them``). The SLVT share is 5.5% of the
assembled design (lane 4.3%, the top's own cells 15.8%). The IR drop is
0.381% in the lane and 1.727% in the top on VDD, 2.109% over both levels
(1.946% on VSS), against 2.5%. The per-lane report gives every lane 267 added,
8 removed, 1 resized and 69 changed instances, the same as release 1.1.

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - lane setup at SS, hold at FF
     - +29.4, +9.4 ps
     - +29.4, +9.4 ps
   * - top setup at SS, hold at FF
     - +21.3, +6.1 ps
     - +26.2, +6.1 ps
   * - ECO top setup at SS, hold at FF
     - +20.5, +6.1 ps
     - +26.2, +6.1 ps
   * - flat timing, setup at SS, hold at FF
     - +23.8, +6.1 ps
     - +18.5, +6.1 ps
   * - top's wire length
     - 910,961 um
     - 875,667 um
   * - top's power (workload run)
     - 291.2 mW
     - 290.6 mW
   * - IR drop, top on VDD
     - 1.727%
     - 1.73%
   * - top's design-rule violations (markers in stock rules)
     - 0 (157,850)
     - 0 (155,103)
   * - mutants caught, all and control
     - top 93.3% and 100%, lane 90% and 90%
     - top 90% and 95%, lane 86.7% and 80%

The top's setup fell by 4.9 ps because the balance stage moved the top's
registers about 8 ps earlier against the lanes' (run record *Top pin plan and
the routed clock balance*). The mutant figures include the runs that the bench
gained after release 1.1. By the design's own bench alone, which binds at a
release, they are top 90% and 95% and lane 90% and 85%.

Durations
---------

Each check's time in seconds as the sign-off command reports it, from the
four runs of ``make signoff``. Checks run side by side, so the times overlap,
and the timing checks (``sdc``, ``constrained``, ``clocks``, ``exceptions``)
end together.

.. list-table::
   :header-rows: 1

   * - Check
     - ``lane-12`` (12 cores)
     - ``top-29`` (6 cores)
     - ``lane-eco-4`` (6 cores)
     - ``top-eco-5`` (6 cores)
   * - design
     - 55
     - 64
     - 122
     - 85
   * - bench
     - 172
     - 599
     - 702
     - 603
   * - coverage
     - 214
     - 736
     - 815
     - 562
   * - mutants
     - 840
     - 2,652
     - 1,722
     - 2,641
   * - gatesim
     - 741
     - 1,271
     - 1,552
     - 959
   * - size
     - 48
     - 46
     - 58
     - 44
   * - equiv
     - 129
     - 182
     - 402
     - 99
   * - rtl
     - 703
     - 522
     - 904
     - 666
   * - structure
     - 53
     - 52
     - 64
     - 54
   * - crossings
     - 201
     - 458
     - 253
     - 245
   * - frozen
     - n/a
     - n/a
     - 152
     - 72
   * - placement
     - 36
     - 51
     - 39
     - 49
   * - macros
     - 128
     - 473
     - 219
     - 564
   * - grid
     - 52
     - 300
     - 52
     - 251
   * - routing
     - 442
     - 849
     - 482
     - 776
   * - power
     - 883
     - 615
     - 1,048
     - 838
   * - ir
     - 972
     - 1,163
     - 1,434
     - 1,319
   * - drc
     - 705
     - 5,121
     - 1,538
     - 5,120
   * - lvs
     - 222
     - 1,011
     - 248
     - 1,159
   * - corners
     - 182
     - 495
     - 422
     - 688
   * - parasitics
     - 176
     - 488
     - 417
     - 686
   * - slack
     - 184
     - 496
     - 423
     - 689
   * - clocks
     - 877
     - 1,172
     - 1,483
     - 1,465
   * - electrical
     - 178
     - 487
     - 409
     - 686
   * - sdc
     - 878
     - 1,176
     - 1,486
     - 1,469
   * - constrained
     - 877
     - 1,173
     - 1,483
     - 1,466
   * - exceptions
     - 876
     - 1,172
     - 1,481
     - 1,465
   * - levels, goals
     - n/a, 0
     - 0, 0
     - n/a, 0
     - 0, 0
   * - wall time
     - 16 minutes
     - 85 minutes
     - 29 minutes
     - 85 minutes

``lock``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` had nothing to
judge in these runs. The checkout has no lock folder beside it, so the locked
limits were compared by CI, not here. The tops' design-rule checks take most
of their runs, and the whole ``make signoff`` took 12 minutes of builds, the
lane's 16 minutes, the ECO chain's 114 minutes and 3 minutes of own checks.

Design-rule windows
-------------------

The deck runs on the windows that sign-off draws, not on the whole die: 54 of
the lane's 266 windows in the lane and in the ECO lane, and 415 of the top's
2,074 windows in the top and in the ECO top, in each run of ``make signoff``
and again in each release run. ``--seed`` draws others. No window that ran
held a violation.

Hand-off views
--------------

``make handoff THREADS=2`` in the same checkout, from 16:35:47 to 16:37:17,
wrote the 40 views of both levels and builds, every read-back passed, and the
manifest names commit f0f4835 with the tree marked dirty, because the
sign-off record had rewritten ``runs/signoff.csv``. The frozen and the ECO
top's LEFs are equal byte for byte, and every one of their 2,275 signal pins
stands on the layer and within 1 nm of the position that
``pins/mci_top.pins`` gives. The lane's two LEFs are equal too.

Release runs
------------

The release runs of commit f0f4835 ran in the same checkout, each under the
release bars and in a folder of its own, with the command lines of ``make
release`` (``signoff run signoff/NAME.toml --release -j N --out
build/release/NAME``), started one at a time as each record was written: the
lane on 3 cores from 14:38:58 (58 minutes), the ECO lane on 3 from 15:15:18
(58 minutes), the top on 6 from 16:00:29 (79 minutes) and the ECO top on 7
from 16:35:42 (68 minutes). All four passed, so commit f0f4835 is release
1.2.

.. code-block:: text

   SIGNOFF PASS mci_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every figure of these release runs equals that of the record within its
rounding. From the frozen top's release run (``build/release/mci_top``, 79
minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4711 s
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s

   timing/func/SS/setup.rpt, worst path of the clk group
   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_out_steer.g_skid[0].head_word[19]$_DFF_P_
                                           0.0213   slack (MET)

   timing/func/FF/hold.rpt, worst path
   Startpoint: u_loader.ld_data[66]$_DFF_P_
   Endpoint: u_loader.g_buffer[4].data[80]$_DFF_P_
                                           0.0061   slack (MET)

The worst setup path now runs from a lane into the output steering, which the
balance stage's earlier top registers shortened by about 8 ps; in release 1.1
it ran into a lane at +26.2 ps.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit 73c4ba1, which adds only the record
and documents to f0f4835, with an empty environment, ran ``make ci`` in 18
minutes and passed (run ``ci-4``), the pin checks of both placed levels and
their failing cases included.

Not run
-------

The release runs draw the same design-rule windows as ``make signoff``; no
run drew others with ``--seed``. ``make release`` itself was not called: its
four runs were started by hand with its command lines, as each record was
written, so that they overlapped the sign-off.
