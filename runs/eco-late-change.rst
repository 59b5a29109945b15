ECO of the late change
======================

Runs ``lane-eco-1`` and ``top-eco-1`` in the run table carried the new
occlusion rule for uncovered pairs (*Whimbrel-MCI late change*) into the
signed-off lane as an ECO, and reassembled the top from six copies of the ECO
lane. Each was built with ``make eco-lane eco-top`` and judged by a whole
sign-off run of ``signoff/mci_lane_eco.toml`` and
``signoff/mci_top_eco.toml``. Timing is at SS for setup and over SS and FF
for hold, from the layout's own extraction, unless it is marked as
sign-off's.

Bench
-----

The patched bench fails on the frozen RTL at the first uncovered pair of the
``occlusion`` run and passes every run on the patched RTL:

.. code-block:: text

   patched bench on the frozen RTL, which must fail
   ERROR at cycle 440: link 3 lane 3 frame 1 tile (0, 0) pair-column 0 line 4: got 04481207d5b3761d8, expected 079ee9a98edeba273
   0 passed, 1 failed
   patched bench on the patched RTL, which must pass
   12 passed, 0 failed
   model: uncovered pairs by key level 0 to 15: 142 42 50 76 79 122 176 243 306 339 1289 255 189 95 65 47

The check on the key levels was seen to fail on a copy whose stimulus kept
only the ramp channel with its ramp cut to half the levels (``run did not
reach its case: uncovered pairs at key level 9``). The occlusion unit bench
likewise fails on the frozen RTL and passes on the patched one.

Sign-off's function checks of the top's ECO configuration passed on the
patched sources: bench (15 of 15 items), coverage (3 of 3) and mutants (2 of
2, four survivors in the vector scaling, the window, the distributor's
spare word and the control's configuration decode, none in the occlusion
unit, where the one mutant drawn was caught). The design check passed once
this configuration's specification file was in place.

Cones and first route
---------------------

The patched RTL synthesized to 35,288 cells. Walking back from the D pins of
the 69 changed registers (``class_weight`` and 62 bits of ``background_a``)
gave 267 cells and 208 source nets. The first copy held 270 cells, since a
full adder was reached through both of its outputs and copied twice, and
sign-off's structure check found the six nets that the copies drove twice:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 80 s
           fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_late_net_2, eco_late_net_45, ...

The cone script now copies a cell once. After legalization, with every
other cell locked, and the reroute of the touched nets, the extracted layout
missed setup by 59 ps:

.. code-block:: text

   Startpoint: u_bilinear_a.core_side[0]$_DFF_P_
   Endpoint: u_occlusion.class_weight[2]$_DFF_P_
            -59.34   slack (VIOLATED)
   [WARNING DPL-9537] On the routed layout 105 cell(s) moved over 12 rows, eco_late_6 by 9.0 um, since no place was free nearer.

Synthesis had mapped the new comparators mostly to RVT cells (235 of the 267
are RVT), and the legalizer moved them up to 9 um from their neighbours'
mean. The repair round swapped 10 cells to a faster threshold voltage, nine
of them new and one the disagreement's source flop
(``u_bilinear_a.core_side[0]``, SDFHx4 LVT to SLVT), and the lane met setup
by 16.9 ps. No hold repair was needed, since the new paths start at the
holding registers and end behind the same clock gate as before.

Changes per lane
----------------

Every lane is the same master, so each of the six instances at the top
carries the same change. The figures are those of sign-off's frozen check
against the frozen final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Per lane
     - What they are
   * - cells_added
     - 267
     - the copied cones: 126 inverters of register outputs, 74 AO32 and 22
       OAI22 that select the primary's frame B, 3 full adders of the key sum,
       the key-level weight and the copied class comparators
   * - cells_removed
     - 8
     - the old weight logic: six OAI22 and two OR2
   * - cells_resized
     - 1
     - ``u_bilinear_a.core_side[0]``, to SLVT
   * - cells_moved
     - 0
     -
   * - nets_rerouted
     - 580
     - the new nets and the source nets that gained loads

The assembled netlists of both builds were then compared lane instance by
lane instance, each from the netlist given for it, at commit
``c7bb390`` (top run ``top-19``) with:

.. code-block:: text

   python3 scripts/eco_by_lane.py \
       --frozen-top build/flow/mci_top/final/mci_top.v --eco-top build/eco/mci_top/final/mci_top.v \
       $(for lane in 0 1 2 3 4 5; do echo --frozen-lane u_lane$lane=build/flow/mci_lane/final/mci_lane.v \
       --eco-lane u_lane$lane=build/eco/mci_lane/final/mci_lane.v; done) \
       --out build/ecoreport/eco_by_lane.rst --list build/ecoreport/eco_by_lane.txt

The frozen build reads the top from ``build/flow/mci_top/final/mci_top.v``
(sha256 ``d05cd7ec9fdca520``) and ``u_lane0``, ``u_lane1``, ``u_lane2``,
``u_lane3``, ``u_lane4``, ``u_lane5`` from
``build/flow/mci_lane/final/mci_lane.v`` (sha256 ``dda2b1fc377625f7``).
Every lane instance of the frozen build reads the same netlist file.

The ECO build reads the top from ``build/eco/mci_top/final/mci_top.v``
(sha256 ``d05cd7ec9fdca520``) and ``u_lane0``, ``u_lane1``, ``u_lane2``,
``u_lane3``, ``u_lane4``, ``u_lane5`` from
``build/eco/mci_lane/final/mci_lane.v`` (sha256 ``3a522175d5764276``). Every
lane instance of the ECO build reads the same netlist file.

Every lane instance has exactly the changes of u_lane0, instance by
instance.

All six lane instances read the same netlist file in each build, since one
master serves every lane, and the table shows this one change six times.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 10 10 20

   * - Instance
     - Frozen instances
     - ECO instances
     - Added
     - Removed
     - Resized
     - Changed
     - Pins at the top
   * - ``u_lane0``
     - 45,001
     - 45,260
     - 267
     - 8
     - 1
     - 69
     - unchanged
   * - ``u_lane1``
     - 45,001
     - 45,260
     - 267
     - 8
     - 1
     - 69
     - unchanged
   * - ``u_lane2``
     - 45,001
     - 45,260
     - 267
     - 8
     - 1
     - 69
     - unchanged
   * - ``u_lane3``
     - 45,001
     - 45,260
     - 267
     - 8
     - 1
     - 69
     - unchanged
   * - ``u_lane4``
     - 45,001
     - 45,260
     - 267
     - 8
     - 1
     - 69
     - unchanged
   * - ``u_lane5``
     - 45,001
     - 45,260
     - 267
     - 8
     - 1
     - 69
     - unchanged
   * - ``mci_top`` outside the lanes
     - 30,790
     - 30,790
     - 0
     - 0
     - 0
     - 0
     -

The netlist counts agree with sign-off's. The added cells hold 128 of the
inverter function (126 INVx1, one INVx3 and one INVx4), 74 AO32, 22 OAI22,
10 OA332, four each of OA331, OA222, OA22, NOR2 and AO21, three FA, three
AO221, two each of OR2 and AND2, and one each of XNOR2, OA21 and AND3. Of
them 235 are RVT, 27 LVT and 5 SLVT. The 69 changed instances are the
registers whose D pin moved: 62 bits of ``u_occlusion.background_a`` and 7
of ``u_occlusion.class_weight``, each with its cell unchanged. The ECO
lane's netlist was written before the frozen design was last rebuilt, and
it differs from the rebuilt frozen lane in these instances alone.

The script was seen to tell a differing lane apart and to fail on bad
netlists. The inputs below are in ``build/ecoreport``, each given to one lane
instance in place of the ECO lane:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - ``u_lane3``: the first ``INVx1_ASAP7_75t_L`` turned into
       ``BUFx2_ASAP7_75t_L`` on the same nets
     - exit 0, ``u_lane3`` with 70 changed, "The changes in u_lane3
       differ from those in u_lane0"
   * - ``u_lane1``: one ``NAND2x1`` (``_39254_``) removed
     - exit 0, ``u_lane1`` with 9 removed and 45,259 instances
   * - ``u_lane5``: ``endmodule`` dropped
     - exit 1, ``no_endmodule.v:225986: unexpected end of file``
   * - ``u_lane2``: a file that does not exist
     - exit 1, ``No such file or directory``
   * - ``u_lane4`` left off the command line
     - exit 1, ``no lane netlist given for u_lane4 of the frozen build``
   * - ECO top with one ``BUFx2`` resized and the clock of ``u_lane2``
       moved to another net
     - exit 0, the top with 1 resized, ``u_lane2`` with its pins changed
       and named as differing from ``u_lane0``
   * - frozen top file that also holds the frozen ``mci_lane``, and
       ``u_lane2`` turned as ``u_lane3`` above
     - exit 0, ``u_lane2`` with 70 changed, read from its own file

The first and the third case are kept under ``tests/cases/eco_by_lane``.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level and figure
     - Frozen
     - ECO, flow
     - ECO, sign-off
   * - lane setup at SS
     - +29.4 ps (sign-off)
     - +16.9 ps
     - +29.9 ps
   * - lane hold at FF
     - +9.4 ps (sign-off)
     - +9.2 ps
     - +9.4 ps
   * - top setup at SS
     - +28.2 ps (flow)
     - +28.2 ps
     - +1.1 ps
   * - top hold at FF
     - +6.2 ps (flow)
     - +6.2 ps
     - +3.0 ps

The ECO's worst new path in the flow (16.9 ps) is not the lane's worst path
in sign-off, whose extraction reads it with more margin. The lane's LEF is
byte for byte the frozen one, and so is the top's own DEF, which make
checks. The top was only timed again with the new lane views and merged with
the new lane GDS, so its flow figures equal the frozen top's. The top's
sign-off times the lane by its Liberty view and leaves out paths inside it.
The frozen column of the top is the frozen top's flow at the time of the ECO
run, since its own sign-off was being rerun then.

The ECO top's sign-off setup was first recorded as +253.5 ps. That is the
first path of ``timing/func/SS/setup.rpt``, the ``rst_n`` to ``axi_rready``
path of the max-delay group, and not the worst one. Both the ECO top's run
(``top-eco-1``) and the frozen top's (``top-15s``) time the same paths into
the lanes' inputs, and the worst of the ``clk`` group is the same in both,
``u_loader.ld_data[347]`` to ``u_lane5``, at +1.1 ps:

.. code-block:: text

   Startpoint: u_loader.ld_data[347]$_DFF_P_
   Endpoint: u_lane5 (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
                                           0.0011   slack (MET)

The run table's row of ``top-eco-1`` now holds +1.1 ps.

Open and unchecked
------------------

Flat timing of the ECO build (``make eco-flat-timing``) meets setup in both
modes (+11.8 ps in the functional mode at SS) and fails hold at FF on the
top's inputs, by 13.3 ps over 1,985 endpoints. The frozen build with the same
top reads 14.9 ps over 2,502 endpoints there, so the fault lies in the top's
input paths and not in the change, and it stays with the top.

The scan shift check passes on the ECO lane's netlist with the frozen chain
table (``make eco-lane-scan``), and so does the four-state reset check on the
patched RTL (``make eco-xcheck``). ``make signoff`` still judges only the
frozen levels, so the ECO levels need ``make eco-signoff`` of their own.
The top's ``[frozen]`` table compares only its netlist, since sign-off refuses
a start equal to the final layout. The layout identity is checked by make
instead.

The lane's sign-off run ended in SIGNOFF PASS (28 checks passed, antenna,
rebuilt, levels, goals, faults and record not applicable). When this record
was written, the top's run had passed 25 checks (among them frozen, equiv,
rtl, slack, clocks, crossings, routing, lvs, gatesim, power and ir) and was
still running mutants, drc, levels and record, so the top is not yet shown
to be signed off. Its function checks (bench, coverage, mutants) had passed
in the earlier run above.
