Eight-lane derivative: first layouts of both levels
==================================================

The eight-lane derivative (``mci_lane8`` and ``mci_top8``) was laid out from
its own synthesis with the rules of ``eight.mk``, at commits ``120281c`` to
``7aab3dc``. The lane closes and its whole sign-off passes (``SIGNOFF PASS``). The top routes with
no design-rule violation but misses setup at SS by 35 to 37 ps, so it has no
sign-off run yet, and release 1.4 is not made.

Lane
----

The lane synthesizes to 34,730 cells, against 34,513 for the six-lane lane
and 35,288 for the lane with the late change. The derivative carries the
late change in its logic, and the lane with ``LANES`` = 8 registers three of
the four pass-through groups. Placement puts the registers of group 0 3 um
from their west pins and those of group 2 3 um from their east pins, since
those two groups give their time to the feed.

.. code-block:: text

   [11:21:02] 3_place: wns 7.9 ps, tns 0.0 ps
   [11:21:19] 4_cts: wns -0.3 ps, tns -0.3 ps
   [11:21:33] 5_1_grt: wns -9.0 ps, tns -9.0 ps
   [11:21:40] final: wns 6.0 ps, hold 3.9 ps, 0 antenna violations

These lines are from a trial with a 30 ps earlier hold for groups 1 and 2.
It moved the top's worst path from -35 to -41 ps, because the lane's hold
buffers on those inputs slowed the same paths at SS, and was taken back. The
lane that stands (run ``lane8-1``) ends at 9.9 ps of setup and 5.2 ps of
hold in the flow.

The whole sign-off of that lane, ``signoff run signoff/mci_lane8.toml
--record -j 6`` at commit ``7aab3dc``, is run ``lane8-1``. It passed, with
16.4 ps of setup at SS and 8.4 ps of hold at FF, and wrote its figures to
``runs/signoff.csv``. The longest checks took 22 minutes (mutants) on six
cores beside the top's layouts.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 231 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 1312 s
   figures: bench_cycles_per_pair=4 synth_cells=34722 die_area_um2=23813 ... setup_slack_ns=0.016371 hold_slack_ns=0.008426
   SIGNOFF PASS mci_lane8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off counts 34,722 synthesized cells where the flow's own count reads
34,730.

Top
---

The top holds the eight lanes in two rows of four, 16,388 cells of its own
(6,914 registers), inside the locked outline of 791.478 x 332.1 um. The south
band is 27.27 um and the north band 30.51 um, the same sum as the released
top's 17.28 and 40.50 um, because the steering of eight links needs more
horizontal tracks than 17 um give. The middle channel carries a soft
blockage and the clock trunk takes the two outer channels.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top8-1`` (hold reserve 12 ps, balance adds or removes pads)
     - ``top8-2`` (no hold reserve, balance only removes pads)
   * - placement, setup WNS
     - +47.6 ps
     - +47.6 ps
   * - clock tree
     - -4.0 ps
     - -4.0 ps
   * - global route
     - -27.8 ps, overflow 4,212 tracks after the last pass
     - the same
   * - ECO
     - -11.7 ps, TNS -90.1 ps
     - -11.7 ps, TNS -39.4 ps
   * - balance and final, setup at SS
     - -35.2 ps, TNS -5,580 ps
     - -37.4 ps, TNS -808 ps
   * - final, hold at FF
     - -0.5 ps
     - +4.4 ps
   * - detailed route
     - 0 violations
     - 0 violations

In ``top8-1`` the balance added a pad to the top's chain, which moved the
top's registers 16 ps later at SS and took that time from every port path
that starts at them. ``top8-2`` keeps the chain, but the balance's threshold
voltage swaps on the lanes' pads (12 pads) still took the worst path from
-11.7 to -37.4 ps. The worst paths of both runs are the same:

.. code-block:: text

   Startpoint: pt_in[161] (input port clocked by clk)
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
    460.00 1179.57 ^ input external delay
     25.65 1206.71 ^ hold36145/Y (BUFx2_ASAP7_75t_R)
     32.51 1239.21 ^ hold36146/Y (BUFx4_ASAP7_75t_R)
     52.87 1292.08 ^ input7261/Y (BUFx2_ASAP7_75t_L)
            -35.22   slack (VIOLATED)

The pass-through bits of group 2 enter the west lanes from ``pt_in``, and
their registers stand at the lane's east edge, so the lane's own crossing
takes about 190 ps at SS. The top then has 25 ps from its port to the lane
pin, and the clock tree stage puts two hold buffers (58 ps at SS) on each of
these inputs.

Flat timing
-----------

``make PRODUCT=eight flat-timing`` on ``top8-1`` and on ``top8-2``, both
netlists with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - ``top8-1``
     - ``top8-2``
   * - func SS, setup
     - -28.3 ps (pt_in to lane -20.4, loader and distributor to lanes -28.3)
     - -30.5 ps (pt_in to lane -23.1, loader and distributor to lanes -30.5)
   * - func TT
     - PASS, setup +98.7 ps, hold +9.4 ps
     - PASS, setup +95.8 ps, hold +9.5 ps
   * - func FF, hold
     - -0.1 ps at one top output
     - see ``build/eight/checks/flat``
   * - shift SS
     - PASS
     - see ``build/eight/checks/flat``

In flat timing the pass-through inputs hold with 30 to 41 ps to spare at SS
and FF, so the hold buffers that the top's own timing asks for are about one
buffer more than the assembled design needs. The loader's paths into
``u_lane0`` lose about 87 ps to clock skew: the loader's launching register
is clocked 40 ps after the top's mean and the lane's capturing register
50 ps before the lane's mean. The lanes' mean clock arrivals stand 1 to 10 ps
before the top's at SS and 2 to 9 ps after it at FF.

What is open
------------

* ``mci_top8`` misses setup at SS by 35.2 ps (``top8-1``) and 37.4 ps
  (``top8-2``), and flat timing misses by 28.3 and 30.5 ps. Two attempts are
  recorded here. The next is to keep the hold buffers off the pass-through
  inputs where flat timing shows the slack, and to clock the loader's
  registers that feed the lanes earlier.
* The top's global route ends with an overflow of 4,212 tracks (943 in the
  six-lane top). Detailed routing ends with no violation.
* No sign-off of ``mci_top8``, no hand-off and no release 1.4 yet.
* The read port's 78% use that the throughput goal names is not set by the
  bench. The ``workload`` run reads 4.000 cycles per pair at the bench's own
  read-port use of 59%.
