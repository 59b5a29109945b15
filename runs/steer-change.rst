Steering change after the freeze, and release 1.1
=================================================

The bench run ``latesteer`` failed on the RTL of the freeze: a ``STEER`` word
that reached the steering unit in the cycle in which a moved lane handed the
``SOF`` word of its next frame to its old link sent that word on the old link
and the rest of the frame, without ``SOF``, on the new one after another
lane's frame (*Whimbrel-MCI verification*, section "Two lanes on one link").
Two links then carried one frame, and one link the words of two lanes, which
harms the link. The RTL therefore changed after the freeze, at commit
b1e3e7c, in the top's steering unit only:

.. code-block:: systemverilog

   assign moving[n] = lo_data[n][SOF] & ~lo_ready[n] & (map_link[n] != lane_link[n]);

A lane now decides a move only at an ``SOF`` word that it has not yet handed
to its link. In the hand-over cycle the word and its frame stay on the old
link, and the lane moves at the ``SOF`` word of the frame after it. The lane
partition is unchanged. ``latesteer`` joined the top's sign-off benches
(``[[extra_bench]]`` of ``signoff/mci_top.toml`` and
``signoff/mci_top_eco.toml``), and the pending list is empty.

Function
--------

On the changed RTL, before the commit and with the same content:

* ``tb/run_bench.sh``: all fourteen runs pass in 9.9 s. ``latesteer`` takes
  39,008 cycles with 8,960 words checked; three of its five frames started on
  the old link and two waited for the new one.
* ``tb/unit/run.sh``: every unit bench passes, ``mci_out_steer_tb`` included.
* ``signoff run signoff/mci_top.toml --only lock,design,bench,mutants,coverage
  -j 4`` (run ``top-fn-1``): lock 2 of 2, design 14 of 14, bench 15 of 15,
  coverage 99.6% of lines and 99.2% of branches, mutants 90.0% and 95.0% with
  the same four survivors as ``top-20``.

``latesteer`` failing on the RTL of the freeze, at cycle 20,678, is the check
seen to fail on the bad input.

Layout
------

Synthesis of the top gave 14,248 cells against 14,246, and every stage of the
top ran again from it in the working build folder (run ``top-21``, ``make
top-final THREADS=8``). The lane stages ran only their final step again,
because the GDS stream script had changed since that folder's last build, and
its DEF equals that of ``lane-9`` byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``top-21``
     - ``top-19`` (layout of release 1.0)
   * - placement, setup at SS
     - +26.8 ps
     -
   * - clock tree, setup at SS
     - +2.5 ps
     -
   * - global route, setup at SS
     - -10.4 ps
     -
   * - ECO stage, setup at SS (65 hold buffers)
     - +17.6 ps
     -
   * - final, setup at SS and hold at FF
     - +18.1 ps, +6.1 ps
     - +25.2 ps, +6.2 ps
   * - global-route overflow
     - 745 tracks (744 on M7)
     - 752 tracks on M7
   * - detailed-route violations
     - 0
     - 0

The trunk's pads put each lane's mean register arrival within 2.7 ps of the
top's at SS (late) and 1.6 ps at FF (early) on placement estimates. Flat
timing of the routed layouts (run ``flat-15``, ``make flat-timing`` in the
working build folder) reads the top's registers 3.1 ps after the lanes' at SS
(574.7 against 571.6 ps) and 2.4 ps after at FF (337.6 against 335.2 ps),
against 6.9 and 3.3 ps in ``flat-13``. Functional mode: setup +18.5 ps at SS,
hold +6.1 ps at FF; shift mode: hold +6.1 ps.

The flow's worst setup path at SS is a lane's pass-through output,
``u_lane2/pte_out[140]`` to ``pt_out[140]``, at +18.1 ps, timed through the
lane's view. Sign-off reads the top's worst setup path elsewhere, from
``u_vec_dist.vin_data[55]`` into ``u_lane5``, at +26.2 ps.

The ECO build followed: the ECO lane's DEF equals that of ``lane-eco-2``, and
the top with the ECO lane reads setup +18.0 ps and hold +6.1 ps in the flow.

Whole sign-off
--------------

Commit b1e3e7c was cloned into an empty folder, with ``build/`` linked to an
empty folder and a private ``HOME``, and ``make signoff SIGNOFF_JOBS=12`` ran
there from 02:24. It built every level of both builds (about 11 minutes), and
the final DEF of each level equals that of the working build folder byte for
byte. The runs are ``lane-10``, ``top-22``, ``lane-eco-3`` and ``top-eco-4``.

.. code-block:: text

   SIGNOFF PASS mci_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   XCHECK PASS (both builds)
   FLAT TIMING PASS: func SS, setup WNS 18.5 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 174.0 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 6345.2 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6899.0 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, 0 unannotated
   VT SHARE PASS (assembled 5.4%, lane 4.3%, top 15.0%)
   TARGETS PASS
   FLAT TIMING PASS (ECO build): func SS, setup WNS 16.9 ps, hold WNS 13.3 ps; func FF, hold WNS 6.1 ps
   pass: the lane report told u_lane3 with a changed cell apart

``make signoff`` nevertheless ended with status 2 (run ``scan-0``). The three scan shift
checks (``lane-scan``, ``top-scan``, ``eco-lane-scan``) stopped at once with
``tools/scan_shift.sh: line 15: FLOW_HOME: unbound variable``: the script
takes the platform from the environment, which this run had emptied, and the
Makefile did not export it. Release 1.0's run had the variable in its
environment. Commit 57730be exported ``PLATFORM_DIR`` from the Makefile; a
later commit passes it to the three scan rules instead, as the Makefile does
for every other check that reads the platform, and the three passed so in the
working checkout with an empty environment. In
the same checkout, with ``PLATFORM_DIR`` given in an otherwise empty
environment, ``make -k lane-scan top-scan eco-lane-scan`` passed: ``SCAN
PASS`` for the lane, the top with the lane (28 chains) and the ECO lane. In
the working checkout with the fixed Makefile and an empty environment, ``make
lane-scan top-scan`` passed too. Then, from a clean checkout of commit
3986de0 with an empty environment and an empty build folder, ``make
lane-final top-final eco-lane eco-top`` followed by ``make -k lane-scan
top-scan eco-lane-scan`` passed (run ``scan-1``): ``SCAN PASS`` three times,
status 0. The final DEFs of all four levels and the top's final netlist of
that checkout equal those of b1e3e7c byte for byte, so the commits after the
release change no layout.

The checkout holds no copy of the locked limits outside the project, so its
lock check had nothing to compare (N/A); in the working checkout the lock
check of ``top-fn-1`` passed.

From the top's report (``build/signoff/mci_top``):

.. code-block:: text

   timing/func/SS/setup.rpt, worst path
   Startpoint: u_vec_dist.vin_data[55]$_DFF_P_
   Endpoint: u_lane5 (rising edge-triggered flip-flop clocked by clk)
                                           0.0262   slack (MET)

   timing/func/FF/hold.rpt, worst path
   Startpoint: u_loader.ld_data[322]$_DFF_P_
   Endpoint: u_loader.g_buffer[3].data[109]$_DFF_P_
                                           0.0061   slack (MET)

   PASS  ir           2 of 2 items passed, 1099 s
   PASS  mutants      2 of 2 items passed, 3000 s
   PASS  drc          3 of 3 items passed, 5415 s

The lanes' figures in the record are unchanged, and the ECO top's follow the
top's (setup +26.2 ps, hold +6.1 ps, IR drop 1.73%, 0 drc violations with
155,888 markers in stock rules). The top's changed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``mci_top``
     - ``top-22``
     - ``top-20``
   * - setup at SS
     - +26.2 ps
     - +23.1 ps
   * - hold at FF
     - +6.1 ps
     - +6.2 ps
   * - synthesized cells (sign-off's count)
     - 14,242
     - 14,246
   * - placed cells
     - 30,431
     - 30,790
   * - cell area
     - 4,882 um2
     - 4,920 um2
   * - wire length
     - 875,667 um
     - 875,518 um
   * - IR drop, worst rail
     - 1.73% (12.1 mV)
     - 1.73%
   * - drc violations (markers in stock rules)
     - 0 (155,103)
     - 0 (153,551)

Durations
---------

Builds of every level took 11 minutes. The lane's sign-off ran alone on 12
cores for 18 minutes. The top (6 cores) then ran beside the ECO lane and the
ECO top (6 cores), and the two lanes' release runs (3 cores each) joined once
each lane's record was written, so the machine carried about 17 runnable
jobs on 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Slowest checks (s)
   * - ``lane-10`` (12 cores)
     - 18 minutes
     - sdc 1,014, clocks 1,013, ir 1,007, rtl 980
   * - ``top-22`` (6 cores)
     - 90 minutes
     - drc 5,415, mutants 3,000, gatesim 1,244, sdc 1,231
   * - ``lane-eco-3`` (6 cores)
     - 32 minutes
     - ir 1,927, mutants 1,884, power 1,836, drc 1,669
   * - ``top-eco-4`` (6 cores)
     - 85 minutes
     - drc 5,089, mutants 3,247, sdc 1,651

Hand-off views
--------------

``make handoff THREADS=2`` in the same checkout, with ``PLATFORM_DIR`` given,
wrote the 40 views of both levels and builds, every read-back passed, and the
manifest names commit b1e3e7c with the tree marked dirty, because the
sign-off record had rewritten ``runs/signoff.csv``.

Pins
----

``make pins`` on the new layout moved 1,034 of the top's 2,275 signal pins
along their edge, by up to 105 um, and changed the layer of 488. Every moved
pin is an AXI, vector, output-link, ``clk``, ``rst_n`` or ``scan_out`` pin,
which the pin placer places by the netlist; no pass-through pin moved, and no
pin changed edge. ``clk`` moved from x = 326.2 to 325.1 um on M7.
*Whimbrel-MCI integration*, section "Changes from release 1.0", tells the
integrator. The top's floorplan does not yet hold its pins to a committed
placement, so any new synthesis of the top can move them again.

A trial in a scratch checkout of 35e69ae (run ``pins-trial-1``) replaced the pin placer by ``place_pin``
commands written from this layout's DEF (every signal pin but the
pass-through ports, at its position and layer). Placement came out identical
(the COMPONENTS section of ``3_place.def`` equal byte for byte), but the pins
did not: ``place_pin`` makes each M7 pin 70 nm long where the placer made it
69 nm, and marks it fixed, also with the shape's size given. The layout would
then differ from the one signed off, so the trial was not taken into the
flow; holding the pins needs the next build of the top and its sign-off.

Release runs
------------

The release runs of commit b1e3e7c ran in the same checkout after the
record, each under the release bars and in a folder of its own, with the
command lines of ``make release`` (``signoff run signoff/NAME.toml --release
-j N --out build/release/NAME``), started one at a time as each record was
written: the lane on 3 cores from 03:03 (65 minutes), the ECO lane on 3 from
03:48 (52 minutes), the top on 6 from 04:30 (78 minutes) and the ECO top on 7
from 05:00 (69 minutes).

.. code-block:: text

   SIGNOFF PASS mci_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every figure of the release runs equals that of the record. From the top's
release run (``build/release/mci_top``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4694 s
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
           note: 155103 markers lie in 13 rules that stock blocks break too, and are not judged

Release 1.1 is commit b1e3e7c: every level of both builds passed under the
release bars. The bench's later runs (``stall``, ``resetgeometry``,
``lateline``) came after it and are not part of its release runs.
