Spare cells and the metal-only late change
==========================================

Release 1.2 had no spare cells, so the late change added 267 cells, removed 8
and resized 1 in each lane, which needs new base layers. Both levels now
carry spare islands (*Whimbrel-MCI floorplan*, section "Spare cells"), and
the late change is wired from the lane's spares in metal alone
(*Whimbrel-MCI late change*, section "Layout ECO"). The lane was laid out
again rather than keeping release 1.2's placement, because the spares must
stand inside the occlusion region, which grows by 1.9 um, and beside it,
where release 1.2 had placed the blend and the output buffer, and because
the reserve ahead of the late change's registers changes every repair.
These are runs ``spare-1`` to ``spare-6``, ``lane-13``, ``lane-eco-5``,
``top-30``, ``top-eco-6``, ``flat-23`` and ``eco-flat-7`` of the run table,
and the whole sign-off of commit 17c16e4 (``lane-14``, ``top-31``,
``lane-eco-6``, ``top-eco-7``, ``flat-24``, ``eco-flat-8``, ``power-2``,
``targets-1``) with the release runs beside it.

Building the change from spares
-------------------------------

Two attempts missed setup at SS by a wide margin before the third met it.
Each changed one cause that the path reports showed. Run ``spare-2`` ran the
patch on islands still sized for the copied cones, before they were resized
to the patch as the plan requires, so it is listed but not counted as an
attempt.

.. list-table::
   :header-rows: 1
   :widths: 12 50 18 20

   * - Run
     - Change
     - ECO setup at SS
     - Worst path
   * - ``spare-1``
     - the old method's cones of the changed registers, taken from a
       synthesis of the whole patched lane on RVT spare types, 248 cells
     - -387.0 ps
     - 19 spare cells from ``u_bilinear_a.core_side[0]`` through the copied
       comparator
   * - ``spare-2``
     - the change written against the frozen lane's signals (the patch), 178
       RVT cells, islands still sized for the cones
     - -673.4 ps
     - the key adder, on spares up to 74.7 um away in general islands
   * - ``spare-3``
     - islands sized for the patch
     - -168.5 ps
     - ``uncovered`` at 640 ps, then a buffer, an inverter, a buffer, a NOR
       and the multiplexer
   * - ``spare-4``
     - LVT spares, and a 300 ps reserve ahead of the 69 registers in the
       frozen lane's repair
     - +27.1 ps
     - not in the change, the lane's own worst path

The copied cones failed because synthesis on the weak spare types alone
builds the comparator that the frozen lane already has in 19 levels, and the
copy stands apart from its sources. Writing the change against the frozen
signals leaves that comparator where it is, and reuses its output, the old
next state of ``class_weight[6]``. What remained was the depth after that
flag, which the reserve and the faster spares cover:

.. code-block:: text

   spare-3:  1013.99 ^ _41002_/Y (AND3x1_ASAP7_75t_R)        uncovered
             1109.72 ^ spare_blw_BUFx4_7/Y (BUFx4_ASAP7_75t_R)
             1307.35 ^ spare_blw_AO22x1_15/Y (AO22x1_ASAP7_75t_R)
             -168.52   slack (VIOLATED)
   lane-eco-5: eco: 69 changed registers, worst setup 111.0 ps, worst hold 30.4 ps at their D pins

Islands in the middle gap
-------------------------

The first general plan put three islands in the lane's middle gap. The lane
met its own budgets, but the top missed setup by 6.1 ps on ``pt_out[157]``
of ``u_lane2``, because the pass-through registers' wires to the east pins
grew (``spare-5``). Without those islands, the worst ``pte_out`` arrival of
the lane fell from 637.4 to 624.9 ps (release 1.2: 611.3 ps) and the top's
flow ended at +13.7 ps (``spare-6``).

Review
------

A reading of the plan and its first layout against the requirements and the
late change gave findings E1 to E8 of *Whimbrel-MCI design review*. The
fixes moved the lane's north-band islands to y = 114 um, put two spare flops
beside the occlusion region, moved the top's islands over the loader and the
steering, made the ECO stage able to take a spare flop, removed the reserve's
exception after each repair, and rebuilt the patched lane's synthesis that
sign-off proves the ECO lane against.

Clock balance and flat hold
---------------------------

With the spares, the top's clock stage placed only two pads at the root of
its tree, and the lanes' registers ended 21.4 ps (SS) and 21.9 ps (FF) before
the top's. The balance stage read the last pad, which drives the wire to the
tree, as a 68.6 ps pad and kept the chain, and only threshold swaps were
left, which move SS far more than FF. Flat timing then missed hold at FF by
6.4 ps on 192 input ports into the loader, since its port budgets count from
the mean clock arrival of all registers, lanes included. The stage now
measures a chain of two at its first pad and may take out all but one pad,
and the top's ECO keeps 12 ps of hold in hand at the input ports:

.. list-table::
   :header-rows: 1

   * - Step
     - Lanes from the top at FF
     - Flat hold at FF
   * - balance with the chain kept
     - -15.3 to -18.1 ps
     - -6.4 ps, 192 ends
   * - one pad taken out
     - -10.2 to -13.0 ps
     - -2.2 ps, 36 ends
   * - with 12 ps in hand at the inputs
     - -10.2 to -13.0 ps
     - +5.5 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold
     - Figures
   * - ``lane-13``
     - +16.7 ps
     - +10.3 ps
     - 636 spares and 107 tie cells, utilization 54.7%
   * - ``lane-eco-5``
     - +16.9 ps
     - +10.3 ps
     - 0 cells added, 181 spares used, 358 nets rerouted
   * - ``top-30``
     - +13.8 ps
     - +6.1 ps
     - 230 spares and 40 tie cells
   * - ``flat-23``
     - +16.7 ps
     - +5.5 ps at FF
     - TT +118.7 and +11.1 ps
   * - ``eco-flat-7``
     - +9.0 ps
     - +6.0 ps at FF
     -

The mask list gives metal and via only at both levels, M2 to M6 and V1 to V5:

.. code-block:: text

   MASKS mci_lane: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   MASKS mci_top: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

The figures above are the flow's own timing. Sign-off of a first spare build
(``signoff-trial-1``, not the final layout) passed ``frozen`` for
``mci_lane_eco`` with all seven items, base layers and placement among them,
and passed ``equiv``, ``lvs``, ``electrical``, ``parasitics`` and ``slack``
at both lane levels. An earlier build failed ``equiv``, ``rtl``, ``power``
and ``gatesim`` there because each tie cell and its net had the same name,
which the netlist reader refuses; the nets are now ``spare_ISLAND_low_N``. A
sign-off of the top's layout and timing groups on a build with the first
island plan passed all 21 checks that it ran, but the top was laid out again
while it ran, so it is not counted.

Whole sign-off of commit 17c16e4
--------------------------------

Commit 17c16e4 was cloned into an empty folder, with ``build/`` linked to an
empty folder, and ``make signoff`` (``SIGNOFF_JOBS`` 12, ``THREADS`` 8) ran
there with an empty environment (``env -i`` with only ``PATH`` and a private
``HOME``) from 20:32 to 22:27, 115 minutes on 15 cores. It built every level
of both builds, whose final DEFs equal those of runs ``lane-13``, ``top-30``,
``lane-eco-5`` and ``top-eco-6`` byte for byte, and signed off all four:

.. code-block:: text

   SIGNOFF PASS mci_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ECO lane's ``frozen`` check passed all seven items (ports, pins, pin
order, outline, clock tree, placement and base layers, each with 0 changes),
with 0 cells added, removed, resized or moved and 362 nets rerouted. Every
own check passed but the floorplan targets of the final lane:

.. code-block:: text

   FAIL: occlusion region density 51.4% below 50%
   TARGETS FAIL
   FLAT TIMING PASS: func SS, setup WNS 16.7 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func TT, setup WNS 118.7 ps TNS 0.0 ps, hold WNS 11.1 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS: func FF, setup WNS 169.2 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps, 0 unannotated
   FLAT TIMING PASS (ECO build): func SS, setup WNS 9.0 ps, hold WNS 13.6 ps; func FF, hold WNS 6.0 ps
   VT SHARE PASS (assembled 6.0%, lane 4.8%, the top's own cells 15.4%)
   SCAN PASS (mci_lane, mci_top, and the ECO lane), XCHECK PASS
   MASKS mci_lane: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   MASKS mci_top: metal and via only: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   power summary: frozen: block 292.762 mW, lane 45.580 mW, top's own cells 19.285 mW
   power summary: ECO: block 293.065 mW, lane 45.630 mW, top's own cells 19.283 mW

The targets check held the final lane to the region's 50% limit, which the
floorplan document sets at placement, where the lane's check passes it at
45%. Hold repair adds buffers in the region after placement, beside its
spares, as finding E5 of the review had said, but only the document had
been changed for it. Commit c0eb06e judges the limit at placement and notes
the final figure. Run on the same build, the targets check then passed,
with the IR drop at 0.365% in the lane and 1.727% in the top on VDD, 2.092%
over both levels (1.958% on VSS), against 2.5%. Because that own check
failed, commit 17c16e4 is not a release.

.. list-table:: Check durations in seconds, as sign-off reports them
   :header-rows: 1

   * - Check
     - ``lane-14`` (12 cores)
     - ``top-31`` (6 cores)
     - ``lane-eco-6`` (6 cores)
     - ``top-eco-7`` (6 cores)
   * - bench, coverage
     - 149, 173
     - 547, 610
     - 636, 526
     - 321, 545
   * - mutants
     - 620
     - 1,858
     - 1,171
     - 2,385
   * - gatesim, rtl, equiv
     - 557, 587, 114
     - 865, 342, 153
     - 1,028, 685, 121
     - 1,027, 304, 306
   * - frozen
     - n/a
     - n/a
     - 112
     - 50
   * - power, ir
     - 624, 680
     - 681, 953
     - 830, 987
     - 579, 1,047
   * - drc, lvs
     - 547, 194
     - 4,108, 642
     - 1,013, 200
     - 4,116, 733
   * - timing (sdc, clocks, constrained, exceptions)
     - 600
     - 833
     - 1,020
     - 828

The design-rule deck ran on 54 of the lane's 266 windows and 415 of the
top's 2,074 in each run, with no violation in any of them.

.. code-block:: text

   mci_lane timing/func/SS/setup.rpt, worst path
   Startpoint: u_bilinear_a.stage3_fy[1]$_DFF_P_
   Endpoint: u_bilinear_a.core_result[49]$_DFF_P_
                                           0.0215   slack (MET)

   mci_top timing/func/SS/setup.rpt, worst path
   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loader.u_ld_gate.u_icg
                                           0.0135   slack (MET)

   mci_top timing/func/FF/hold.rpt, worst path
   Startpoint: u_out_steer.g_skid[4].head_word[42]$_DFF_P_
   Endpoint: u_out_steer.g_skid[2].spare_word[56]$_DFF_P_
                                           0.0061   slack (MET)

The top's worst setup path now runs from a lane into the loader's clock
gate, 7.8 ps below release 1.2's +21.3 ps, after the balance stage took a
pad out of the top's chain and moved its registers earlier against the
lanes.

``make release`` ran in the same checkout from 21:24 to 23:24 (120 minutes),
with ``SIGNOFF_JOBS`` 8, beside the sign-off: the lanes first, then the tops,
whose runs started before the ECO top's record was written and compared
their figures with the record at their end. All four passed under the
release bars, the record check with every item:

.. code-block:: text

   SIGNOFF PASS mci_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 4887 s    (mci_top)
   PASS  record       16 of 16 items passed, 0 s     (mci_top)

``make handoff`` ran in the same checkout after the sign-off and wrote and
read back all 40 views of both builds in one minute; its manifest names
commit 17c16e4 with the tree marked dirty, because the sign-off record had
rewritten ``runs/signoff.csv``.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit c0eb06e with an empty environment ran
``make ci`` in 14 minutes and passed (run ``ci-6``), with the lane placed with
its spares, its floorplan and pin checks and their failing cases, and its
equivalence with the synthesized netlist. It passed again from a clean clone
of commit 1d1729a, after the spare flop case, in 14 minutes (run ``ci-7``),
and from a clean clone of commit f384be9, after the shared procedures, in 13
minutes (run ``ci-9``).

Not run
-------

No commit has yet run ``make signoff``, ``make release`` and ``make handoff``
with every check passing, so release 1.3 is not made: commit 17c16e4 passed
all three but for the targets check of its ``make signoff``, whose fix in
c0eb06e changes a script and no layout. The design-rule deck
ran only on the windows that sign-off draws, and no run drew others with
``--seed``. The late change needs no register, so its ECO uses no spare flop.
``make eco-flop-case`` wires a case patch with two registers into the frozen
lane of this build and passes, with two spare ``SDFHx1`` used and no cell
added; with the ECO stage of commit 0d22215, which lacked the patch's clock
port, the case failed (``clk is an input of the patch and an clock in the
port map``). That case was not signed off. The top's spares are unused.
