Top: clock trunk, extraction and the third sign-off
===================================================

Runs ``top-16`` to ``top-19`` in the run table rebuilt the top from its clock
tree stage with ``make top-final``, and ``flat-7`` to ``flat-11`` are the flat
timing of each result (``make flat-timing``). ``top-18`` is the layout of
commit a64c771, whose sign-off run ``top-18s`` was stopped after its timing
checks when the ECO stage's setup margin changed. ``top-19`` is the layout of
commit c7bb390, and ``top-19s`` its whole sign-off run. ``top-16`` and
``top-17`` were built from the working tree over commit 2ed89a4 while the
clock stage was written, and the run table marks them ``2ed89a4+``. Flow figures are at SS
for setup and over SS and FF for hold.

Extraction
----------

Sign-off read the top's worst path of run ``top-15s`` (the drop of
``u_loader.ld_data[347]`` to ``u_lane5``) 27 ps worse than the flow. Timed in
one session with one set of constraints, the flow's SPEF and sign-off's SPEF
of the same layout gave these slacks on the 103 worst setup endpoints at SS
(``scripts/correlate_timing.tcl``, now ``make top-correlation``):

.. list-table::
   :header-rows: 1

   * - SPEF against sign-off's
     - Mean (ps)
     - Least (ps)
     - Most (ps)
   * - the place-and-route tool's own extraction (``top-15``)
     - +1.1
     - -27.2
     - +29.8
   * - the same with obstructions over the lanes taken as metal
     - +0.7
     - -30.3
     - +29.8
   * - OpenROAD's extractor without cut resistances
     - -1.5
     - -24.8
     - +4.1
   * - OpenROAD's extractor with the platform's cut resistances (``top-18``)
     - 0.0
     - 0.0
     - 0.0

Two effects add up. The tool's own extraction gives the M7 drops over the
lanes about 5% less capacitance (35.7 against 38.1 fF on the drop of
``u_lane5/ld_data[347]``, and a median of 0.95 over the 9,943 nets above
5 fF), and the technology LEF gives the cuts no resistance, which the drops'
via stacks down to the south lanes' pins feel most (-24.8 ps on
``u_lane5/vin_data[48]``). OpenROAD's extractor with the cut resistances of
the platform's ``setRC.tcl`` writes sign-off's SPEF line for line, so the
top's ECO and final stages now time from it (``flow/extract.tcl``). The ECO
repairs therefore see what sign-off sees. The lane keeps the tool's own
extraction, since its sign-off passed on the layout it builds and its views
serve both the flow and sign-off of the top alike.

With the same SPEF, the flow and sign-off still differ by 3 ps on the worst
path (``axi_rvalid`` to the enable of ``u_loader.g_buffer[3].u_gate``, +18.0
against +15.0 ps). That path was not traced further.

Clock trunk
-----------

The stock tree took each lane's ``clk`` pin as a sink and balanced the
lane's latest register (the view's ``max_clock_tree_path``, 184 to 193 ps at
FF) against the top's registers. The lane's mean register arrives at 181 ps at
FF, so the lanes' registers ran 17 ps ahead of the top's, and flat timing of
``top-15`` (run ``flat-5``) missed hold at FF by 6.1 ps on 303 top inputs.

The new clock stage takes the lanes off the clock net, lets the tree builder
balance the top's registers, builds a trunk to the lanes' pins, and pads each
branch until the lanes' mean register arrival (pin plus the mean insertion
that the lane's views now write) meets the top's mean. The floorplan document
describes it in its section on clock trees. Three versions were built:

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk and pads
     - Flat mean, lanes and top, SS / FF (ps)
     - Flat setup SS, hold FF (ps)
     - Flow setup, hold (ps)
   * - ``top-16``, ``flat-7``
     - root at the port, 15 pads at the port ahead of the top's tree, balance
       at SS only
     - 588.5, 588.2 / 347.1, 336.1
     - +3.3, -2.2
     - +10.3, +6.1
   * - ``top-17``, ``flat-8``
     - as ``top-16``, both corners balanced by pads of two thresholds
     - 587.1, 595.9 / 345.6, 351.5
     - +16.3, +2.9
     - +16.7, +6.2
   * - ``top-18``, ``flat-9``
     - root between the channels, a driver a branch, the trunk on the tree's
       non-default rule, the top's tree on the east node, 7 + 18 pads
     - 570.3, 577.1 / 333.6, 336.9
     - +17.3, +6.2
     - +18.0, +6.2
   * - ``top-19``, ``flat-11``
     - as ``top-18``, with 30 ps of setup in hand in the ECO stage
     - 570.3, 577.2 / 333.6, 336.9
     - +23.8, +6.2
     - +25.2, +6.2

In ``top-16`` the pads were all LVT ``BUFx2`` (19 ps at SS, 9 ps at FF),
while the trunk is mostly wire, so the lanes came 11 ps late at FF against
the top. The hold repair then put 371 buffers on the ``ptw_in`` pins of the
west lanes, and flat setup from ``pt_in`` fell to +3.3 ps. A review of
``top-16`` against the requirements (rows R13 to R17 of the design review)
also found that the top's tree and the lanes shared no clock path, that the
trunk nets had no routing rule and ran up to 350 um from one driver with
158 ps of slew at a node, and that the balance was taken on placement
estimates alone. ``top-18`` answers all but the last: the lanes share the
root and a node with the top's tree, no trunk wire runs much over 100 um from
its driver, and flat timing, on the routed and extracted layouts, is what
judges the balance.

.. code-block:: text

   [20:30:02] before pads: top registers 432.5 ps at SS and 223.0 ps at FF, latest lane 577.8 and 296.6 ps
   [20:30:02] 7 pads at the root of the top's tree, its registers at 592.5 ps at SS and 300.3 ps at FF
   [20:30:02] lane u_lane3: -1.4 ps late at SS, +2.9 ps early at FF against the top's registers
   [20:30:02] 25 pads in the lane trunk

(The log's wording then was "late" and "early" for the lane's offset from
the top's registers, lane minus top, at SS with late derates and at FF with
early ones; it now reads "registers ... from the top's".)

Sign-off of top-19
------------------

``top-19s`` (``signoff run signoff/mci_top.toml --record -j 12``, 56 minutes,
beside the ECO top's run and a CI run) passed 27 checks and failed two, for
reasons outside the layout:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 3372 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row mci_top:drc:rule/V6.S.1-2-3: remove the row
           fail pending/rule/M6.W.2: nothing fails under the pending row mci_top:drc:rule/M6.W.2: remove the row
           fail pending/rule/M7.W.2: nothing fails under the pending row mci_top:drc:rule/M7.W.2: remove the row
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
           note: 153551 markers lie in 13 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail mci_lane: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.023061 hold_slack_ns=0.006184 ...

The design-rule check ran to its end for the first time at the top, and none
of the three via-stack rules fails any more, so their pending rows went. The
lane's GDS had been streamed again when the lane was rebuilt at the start of
this work (its DEF is byte for byte that of ``lane-8``, but a GDS carries its
date), so no lane run had judged that file. Both are settled by the release
run, which judges every level from one checkout.

The ECO top's run of the same layout (``top-eco-2``) was stopped inside its
design-rule check, after 191 of 415 windows, once ``top-19s`` had shown what
was left, since the whole sign-off from a clean checkout was to judge both
builds again.

The slowest checks of ``top-19s``, as the report gives their seconds:

.. list-table::
   :header-rows: 1

   * - Check
     - Seconds
   * - drc
     - 3,373
   * - lvs
     - 1,322
   * - mutants
     - 1,279
   * - ir
     - 1,229
   * - sdc, constrained, clocks, exceptions
     - 1,053 to 1,066
   * - routing
     - 904
   * - power
     - 737

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-15`` (f4a67e9)
     - ``top-18`` (a64c771)
     - ``top-19`` (c7bb390)
   * - setup at SS, sign-off
     - +1.1 ps (``top-15s``)
     - +15.0 ps (``top-18s``)
     - +23.1 ps (``top-19s``)
   * - hold at FF, sign-off
     - +3.0 ps (``top-15s``)
     - +6.2 ps (``top-18s``)
     - +6.2 ps (``top-19s``)
   * - setup at SS, flow
     - +28.1 ps
     - +18.0 ps
     - +25.2 ps
   * - flat timing, setup at SS and hold at FF
     - +23.8 ps, -6.1 ps (``flat-5``)
     - +17.3 ps, +6.2 ps (``flat-9``)
     - +23.8 ps, +6.2 ps (``flat-11``)
   * - flat timing of the ECO build
     - -13.3 ps hold
     - +16.9 ps, +6.2 ps
     - +16.9 ps, +6.2 ps (``eco-flat-3``)
   * - IR drop at the top, VDD and VSS
     - 1.73%, 1.64% (``top-15s``, log)
     - not run
     - 1.02%, 0.66% (``top-19s``)
   * - drc
     - cut off after 67 of 415 windows
     - not run
     - none of the three via-stack rules (``top-19s``)
   * - M7 global-route overflow
     - 785 tracks
     - 752 tracks, 748 gcell edges
     - 752 tracks, 748 gcell edges
   * - detailed-route violations
     - 0
     - 0
     - 0

The flow's setup figure first fell from +28.1 to +18.0 ps because the flow
now reads sign-off's parasitics, and sign-off's rose from +1.1 to +15.0 ps.
The drops into the south lanes are no longer among the worst paths, and the
worst path is a port budget into a clock gate's enable (``axi_rvalid`` to
``u_loader.g_buffer[3].u_gate``). The ECO stage's hold repair took about 9 ps
from such paths, so ``top-19`` keeps 30 ps of setup in hand there instead of
10 ps, which brought sign-off to +23.1 ps, near the lane's +29.4 ps.

M7 overflow
-----------

Global routing still ends with 752 tracks of overflow on 748 M7 gcell edges,
nearly all between y = 161.9 and 163 um, just inside the north lanes' south
edge, where the drops of ``ld_data`` and ``vin_data`` to the south lanes
(``drop_u_lane3_*``) go down from M7 between the lanes' grid via stacks. The
routed database shows no cost from it: detailed routing ended with no
violation, and the timing above is read from the extraction of that routed
database. It was not removed.

Not checked
-----------

The pads are chosen on placement estimates. The routed layout is judged by
flat timing alone, which puts the top's registers 6.8 ps after the lanes' at
SS and 3.3 ps after at FF. The lane's insertion is taken with an ideal edge
at its ``clk`` port, while the taps drive the pins with about 45 ps of slew
at SS, which makes the true insertion up to about 14 ps longer at SS and 5 ps
at FF; flat timing, which reads the lanes' own netlists, includes it. TT is
not balanced on its own. Supply noise on the pad chains was not analysed.
