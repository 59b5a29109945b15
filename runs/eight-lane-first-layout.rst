Eight-lane derivative: first layouts of both levels
==================================================

The eight-lane derivative (``mci_lane8`` and ``mci_top8``) was laid out from
its own synthesis with the rules of ``eight.mk``, at commits ``120281c`` to
``afbeafe``. The lane closes and its whole sign-off passes (``SIGNOFF PASS``).
The top's first two layouts missed setup at SS by 35 to 37 ps. The third,
with the lane-facing registers clocked early and spare hold buffers taken
out of the input paths, closes in sign-off's slack check and in flat
timing (section "Closing the top").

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

Closing the top
---------------

Two measures explain the misses. Sign-off times the top by the lanes'
views and counts its port budgets from the mean clock arrival of the top's
own registers, while flat timing counts them from all registers, which the
lanes' dominate. In ``top8-2`` the lanes stood 6 to 19 ps after the top's
registers, so the two readings of every port path differed by that much.
The views also carry no on-chip variation on the lanes' own delays, so flat
timing reads the paths from the loader into the lanes up to 30 ps worse. A
probe of ``top8-2`` showed the rest: the pass-through inputs of the west
lanes held with 49 ps at FF in the views, and some carried six hold
buffers from the clock tree stage.

The trials below ran in the working tree before commit ``5773f83``, each
from the clock tree stage, and are runs ``top8-t1`` to ``top8-t6`` of the
run table, in the order of the table. The views column is the worst setup at
SS with the constraints read after extraction, as sign-off reads them. A
trial between the fourth and the fifth, which weighed FF less in the balance
and trimmed hold buffers in the ECO with a setup limit of 60 ps, read
-17.8 ps, because the ECO's hold repair put buffers back before the balance
moved the top's registers (run ``top8-t4b``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Views, setup at SS
     - Flat, worst
     - What it showed
   * - loader and distributor registers one tree level earlier, no Vt trim
       in the balance
     - -13.9 ps (``u_lane3`` to ``pt_out``)
     - -12.5 ps (``pt_in`` to ``u_lane4``)
     - flat hold at FF passes; the west lanes' inputs keep six hold buffers
   * - one pad may be added to the top's chain, hold buffers trimmed in
       the ECO
     - -19.0 ps (``ld_err`` to ``u_lane4``)
     - -27.4 ps
     - 17 leaves moved onto one buffer slowed its slew, so the registers
       came 20 ps later, not earlier
   * - whole branches moved past the gated tree's first buffer
     - -38.7 ps
     - not run
     - the clock gate then drove four branches at 195 ps of slew
   * - leaf copies for shared leaves, SLVT clock cells where a branch
       clocks only named registers
     - -14.3 ps
     - -26.4 ps (``pt_in`` to ``u_lane4``)
     - the ECO's trim found no input path under its setup limit before the
       balance moved the top's registers
   * - hold buffer trim in the balance stage, after its pad
     - -8.5 ps
     - -12.4 ps, FF hold -0.4 ps
     - 507 buffers taken out; a former hold buffer drove the long wire to
       ``u_lane4``
   * - setup repair after the trim (15 ps in hand), 16 ps of output hold
       kept for flat timing
     - -0.2 ps
     - +6.9 ps, FF hold +0.3 ps
     - closes

The last trial is run ``top8-3`` (commit ``afbeafe``, which only renames the
leaf copy's net so that sign-off's netlist reader takes it). Its settings
are in ``flow/eight/mci_top.tcl``. The six-lane block does not set them, and
its four final DEFs, rebuilt with these scripts, equal release 1.3's
(``make six-defs-check``). Sign-off's slack check on ``top8-3``
(``signoff run signoff/mci_top8.toml --only slack``) passed every item:

.. code-block:: text

   pass setup/func/SS 0.009558 ns (at least 0), pt_in[447] to u_lane4/ptw_in[151]
   pass output_setup/func/SS 0.076631 ns (at least 0), g_eight.u_lane7/pte_out[36] to pt_out[406]
   pass hold/func/FF 0.000648 ns (at least 0), pt_in[54] to u_lane0/ptw_in[54]
   pass output_hold/func/FF 0.057059 ns (at least 0), u_loader.ar_head[31]$_DFF_P_/QN to axi_araddr[31]

Flat timing of ``top8-3`` (``make PRODUCT=eight flat-timing``):

.. code-block:: text

   FLAT TIMING PASS: func SS, setup WNS 6.9 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 98.0 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 140.6 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift SS, setup WNS 5785.3 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: shift FF, setup WNS 6643.4 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps, 0 unannotated

The lanes' mean clock arrivals stand 1.0 to 7.9 ps before the top's at SS
and 8.1 to 15.3 ps after it at FF. Hold is thin at FF in both readings
(0.6 ps in sign-off, 0.3 ps flat), since the trim keeps 3 ps in the views.

What is open
------------

* The top's global route ends with an overflow of 3,847 tracks in
  ``top8-3`` (4,212 in ``top8-1`` and ``top8-2``, 943 in the six-lane top).
  Detailed routing ends with no violation.
* The plan's 25 ps for the top at the west row entry of the pass-through and
  the band heights are not derived again (design review D1 and D3); the
  layout closes with the measures above instead.
* The read port's 78% use that the throughput goal names is not set by the
  bench. The ``workload`` run reads 4.000 cycles per pair at the bench's own
  read-port use of 59%.
