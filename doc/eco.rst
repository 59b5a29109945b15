Whimbrel-MCI late change
========================

After sign-off the occlusion rule changes for uncovered pairs. Instead of
taking frame B of the background candidate alone, the lane mixes the frame B
interpolants of both candidates, weighted by the primary candidate's key at 4
bits. Covered and normal pairs are unchanged. The change is delivered as a
metal-only ECO on the signed-off lane's spare cells, with its cells, fill,
outline and pins unchanged, and the top is reassembled from all six lane
instances. The frozen RTL, bench, scripts
and databases stay as they are, so that make still rebuilds the signed-off
design. This document changes section "Occlusion" of *Whimbrel-MCI
specification* and is otherwise read together with it.

Specification change
--------------------

An uncovered pair is classified exactly as before. Its key level ``k4`` is
bits 10:7 of ``kB``, the sum of the primary candidate's two frame B keys
(the pair's mean key at 4 bits, 0 to 15):

.. code-block:: text

   k4  = kB >> 7                                 kB = K0(B) + K1(B)
   out = (P k4 + Q (16 - k4) + 8) >> 4

for each of the six samples (``Y0``, ``Y1``, ``Cb``, ``Cr``, ``K0`` and
``K1``), where ``P`` is the primary candidate's frame B interpolant and ``Q``
the background candidate's. The edge flags are those of the primary
candidate's frame B interpolant when ``k4`` is 1 or more, and those of the
background candidate's frame B interpolant when ``k4`` is 0. ``OCC`` is set
and ``ERR`` is the OR of the error flags of all four interpolants, as before.

The class table of the specification becomes:

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Class
     - Samples
     - Weight
     - Edge flags Ei
   * - normal
     - blend of the primary's frames A and B
     - ``ph``
     - ``Ei(A) | Ei(B)`` of the primary
   * - covered
     - the background's frame A
     - 0
     - ``Ei(A)`` of the background
   * - uncovered
     - mix of both candidates' frame B
     - ``k4`` for the primary, ``16 - k4`` for the background, in 1/16
     - ``Ei(B)`` of the primary if ``k4`` > 0, else of the background

Implementation
--------------

The change lies in ``mci_occlusion`` alone. For an uncovered pair the unit
hands the blend the primary candidate's frame B interpolant as its frame A
input, the background candidate's frame B interpolant as its frame B input,
and the weight ``w = 64 - 4 k4``. The unchanged blend then gives

.. code-block:: text

   (P 4 k4 + Q (64 - 4 k4) + 32) >> 6  =  (P k4 + Q (16 - k4) + 8) >> 4

because the numerator on the left is exactly four times the one on the
right. The blend takes its edge flags by the class that it decodes from the
weight and ``OCC``: with ``w`` = 64 (``k4`` = 0) the pair counts as uncovered
and takes the flags of its frame B input, the background's; with ``OCC`` set
and ``w`` < 64 it counts as covered and takes those of its frame A input, the
primary's frame B. That is the flag rule above.

Two registers of ``u_occlusion`` change their next state, and no register is
added:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Next state for an uncovered pair
   * - ``background_a``
     - the primary candidate's frame B interpolant (``primary_b``), in place
       of the background candidate's frame A interpolant
   * - ``class_weight``
     - ``64 - 4 k4``, with ``k4`` formed from ``primary_b`` in the cycle that
       the background candidate arrives

Because no flop is added, the scan chains, the clock tree and the lane's
pins stay as signed off.

The patches are ``eco/rtl.patch`` (against ``rtl/mci_occlusion.sv``) and
``eco/tb.patch`` (against the reference model, the bench package, the bench
and the occlusion unit bench). ``make eco-src`` applies them to copies in
``build/eco/src``, which ``designs/mci_lane_eco.json`` and
``designs/mci_top_eco.json`` name.

Verification
------------

The model computes the mix from the specification above, not through the
blend. The ``occlusion`` run gains a fifth channel whose frame A key is 0
and whose frame B key is ``64 (L mod 16) + 8`` on line ``L``, with both
thresholds at 0, so that uncovered pairs occur at every key level. The run
fails unless it reaches uncovered pairs at all 16 levels, and prints their
count for each level. The occlusion unit bench checks the new selection and
weight on random interpolants.

``make eco-bench`` runs the patched bench's ``occlusion`` run on the frozen
RTL, where it must fail, and then every run on the patched RTL, where each
must pass.

Layout ECO
----------

The late change is made in metal on the frozen lane's spare cells (see
section "Spare cells" of *Whimbrel-MCI floorplan*): no cell is added, moved,
removed or resized, the fill stays as it is, and only the wiring of the
changed nets and of the spares' ties is routed again. Since no tool computes
a functional patch, the change is written by hand against the frozen lane's
own signals in ``eco/occlusion_patch.sv``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Patch port
     - Frozen signal
   * - ``uncovered``
     - the net at the D pin of ``class_weight[6]``, whose old next state is
       the uncovered flag itself
   * - ``primary_b_n``
     - the QN outputs of the 62 ``primary_b`` registers
   * - ``background_a_old``, ``class_weight_old``
     - the nets at the D pins of the 62 ``background_a`` and 7
       ``class_weight`` registers, their old next states
   * - ``background_a_next``, ``class_weight_next``
     - the new next states, which take those D pins

The patch forms the key level and the weight from ``primary_b`` and places a
2:1 multiplexer, with ``uncovered`` as select, in front of each of the 69
registers. The old next-state logic stays in place and feeds the
multiplexers' other inputs, so the next state of every pair that is not
uncovered is unchanged. ``eco/occlusion_patch.map`` ties each port to its
register and pin.

Synthesis maps the patch onto the spare types alone, every other
combinational cell barred (``scripts/spare_dont_use.py``), with the virtual
clock of ``constraints/mci_occlusion_patch_func.sdc``. It takes 165 cells.
The ECO stage (``flow/mci_lane/eco_metal.tcl``) then works on the frozen
lane's final database:

#. Each patch port is tied to its frozen net, and each patch cell is given a
   place: the mean of the points of its nets, relaxed over the patch, where
   a frozen net counts at its driver and an output at its register.
#. Each patch cell takes the nearest free spare of its type, the rarest
   types first. A spare is free while its inputs sit on tie nets and its
   output is open. A register of the patch takes a spare flop, which is free
   while its D is tied and which keeps its own clock, scan enable and chain,
   so the patch's clock port is mapped to nothing (role ``clock``).
#. The chosen spares' pins move from their ties to the patch's nets, and the
   69 D pins move to the patch's outputs.
#. Every net with more than 12 loads among the patch's cells is split over
   spare ``BUFx4`` buffers, one for each group of nearby loads.
#. Every net whose pins changed loses its wires and is routed again, by
   incremental global routing and the detailed router, with every cell and
   all fill left as they stand. The layout is extracted and timed in both
   modes.

The frozen lane's final stage and view script then write the database, DEF,
netlists, SPEF, GDS and the three Liberty views under ``build/eco/mci_lane``.
The LEF must equal the frozen one, and the target fails otherwise. The top
keeps its own netlist and layout. It is timed again with the ECO lane's views
and its GDS is merged with the ECO lane's GDS under ``build/eco/mci_top``.
The top's spares stay unused, since the ECO top meets timing without a fix.

``scripts/mask_layers.py`` lists the GDS layers that differ between the
frozen and the ECO build of each level, the masks that the change touches.
It compares cell definitions and placements first, and XORs the flattened
shapes only where they can differ. It fails when a base layer (well, fin,
gate, diffusion, implants, threshold layers, local interconnect) differs,
and passes a change on metal and via layers alone. ``make mask-layers-case``
shows that it passes the frozen lane against itself, fails a copy with one
inverter moved by one placement site, and refuses a GDS without the named
top cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it builds
   * - ``make eco-src``
     - the patched copies of the RTL and bench
   * - ``make eco-bench``
     - the bench check on the frozen and the patched RTL
   * - ``make eco-patch-synth``
     - the patch on the spare types
   * - ``make eco-lane``
     - the ECO lane with its GDS and views
   * - ``make eco-top``
     - the top with the ECO lane
   * - ``make eco-flat-timing``
     - flat timing of the top with the ECO lane, by the frozen build's script
   * - ``make eco-lane-scan``, ``make eco-xcheck``
     - the scan shift check of the ECO lane's netlist and the four-state
       reset check of the patched RTL
   * - ``make mask-layers``
     - the list of the masks that differ at each level
   * - ``make eco-flop-case``
     - a case patch with two registers, wired into the frozen lane in a
       folder of its own, which must take two spare flops and add no cell
   * - ``make eco-signoff``
     - sign-off of ``signoff/mci_lane_eco.toml``, then
       ``signoff/mci_top_eco.toml``

The ECO targets read the frozen databases and never rebuild them. Build the
frozen design first with ``make lane-final top-final``. The sign-off
configurations hold the same locked limits as the frozen ones, and their
``[frozen]`` tables compare each level with the frozen build. The lane keeps
its ports, pins, pin order, outline, clock tree, placement and base layers
against the frozen lane's final DEF, so sign-off itself shows that the change
is metal-only. The top keeps its ports, netlist, logic and clock tree against
the frozen netlist. Sign-off refuses a start equal to the final layout, and
the ECO top's own DEF equals the frozen one byte for byte, which make
checks, so the top's base layers are held by that check and by the mask
list rather than by sign-off.

In release 1.3 (commit 818ac4e, run record *Release 1.3: spare cells and the
metal-only late change, from a clean checkout*), the ECO stage took 165 spares
for the patch and 16 spare buffers in each lane, rerouted 358 nets (sign-off
counts 362 rerouted) and added no cell. The patched registers' 69 D pins keep
111.0 ps of setup at SS and 30.4 ps of hold at FF in the flow's timing.
Sign-off of the ECO lane (``lane-eco-8``) passed with setup +21.4 ps at SS and
hold +10.3 ps at FF, its ``frozen`` check passing all seven items, and of the
ECO top (``top-eco-9``) with +13.5 ps and +6.1 ps. Flat timing of the ECO
build (``eco-flat-10``) meets setup by +9.0 ps at SS and hold by +6.0 ps at
FF, and the mask list (``masks-1``) gives M2 to M6 and V1 to V5 at both
levels. The block with the late change takes 293.1 mW at TT, 0.3 mW more than
the frozen one (``power-3``).

Changes per lane
----------------

The lanes are hardened, so each lane instance of the top (``u_lane0`` to
``u_lane5``) is an instance of ``mci_lane``, and the assembled netlist of a
build is the top's final netlist with one lane netlist for each lane
instance. ``make eco-by-lane`` runs ``scripts/eco_by_lane.py``, which compares
the assembled netlists of the frozen and the ECO build instance by instance
and writes ``build/eco/by_lane.rst`` and ``build/eco/by_lane.txt``. The late
change is a metal-only ECO on the spare cells, so no instance should be added,
removed or resized, and the change should show only as spares used and
connections changed.

A spare is an instance whose name begins with ``spare_`` (for example
``spare_occ_NAND2x1_12``). The tie cells that hold the spares' inputs
(``TIELOx1`` or ``TIEHIx1``, or any name that begins with ``spare_tie``) are
not counted as spares. For each lane instance, and for the top's own cells
outside the lanes, the report gives these counts, with a total row:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Count
     - Instances
   * - Spares
     - spares in the frozen netlist
   * - Spares used
     - spares with the same master in both builds, one of whose pins is on
       another net in the ECO netlist, or whose output net drives other pins
   * - Added
     - in the ECO netlist only
   * - Removed
     - in the frozen netlist only
   * - Resized
     - same name and connections, another drive or threshold flavour of the
       same function (``SDFHx4`` LVT to SLVT, for example)
   * - Changed
     - every other instance with the same name and another function or other
       connections

A second table gives the spares used by master for each lane instance and
for the top. A spare whose master changed counts as resized or changed like
any other cell. Only the loads of a spare's output pin are compared, and the
kit's pin names (``Y``, ``QN`` and so on) identify that pin. The loads of its
input nets are not compared, because a spare flop is stitched into a scan
chain, and its scan input shares a net with the register ahead of it, which
the ECO can give new loads.

The ECO keeps the net names of the frozen build, so a net that the frozen
netlist holds is matched by name. A net that the frozen netlist lacks is new
(``eco_late_*``). Its name can differ between two runs of the ECO, so a new
net is matched by the set of pins that it connects. Two lane instances whose
new nets connect the same pins therefore have the same changes, whatever the
nets are called. The netlists hold no placement, so the report cannot show a
moved cell.

You give every lane instance its own netlist on the command line, once for
each build (``--frozen-lane u_lane3=FILE`` and ``--eco-lane u_lane3=FILE``),
and the script reads each of them, even where all six name the same file. A
lane instance whose netlist differs from the others therefore gets its own
counts. The report says which lane instances differ from ``u_lane0``, and how
many changes each one has that ``u_lane0`` lacks. It also states whether the
lane instances' pins at the top changed. The lane's module is taken from the
file that is given for the instance, even when the top netlist holds one as
well. The report starts with the inputs and their SHA-256 checksums (the
first 16 digits).

``--list`` writes one line for every differing instance, with the owner, the
kind, the instance and its master (``u_lane0 spare_used
spare_occ_NAND2x1_12 NAND2x1_ASAP7_75t_R``, or ``FROZEN -> ECO`` for a
resized or changed one). After each used spare and changed instance, one
``connection`` line names every pin that moved, with its frozen and its ECO
net. A missing or unparsable netlist, a lane instance of the top without a
netlist, or a netlist that lacks the instance's module makes the script exit
with status 1.

``make eco-checks-cases`` runs the script on altered netlists. It fails
unless the report tells apart a lane instance with one changed cell, one added
cell, another spare in use, or the same spares wired in another order. It
also fails unless the report gives the same changes to a lane instance whose
new nets have other names, and unless it rejects a netlist that is cut short
or missing. For the spare cases, ``tests/cases/eco_by_lane/spare_island.py``
adds an island of eleven spares and a tie cell to the frozen lane and top
netlists, and rewires it as a metal-only ECO.

``make eco-by-lane`` writes the report of the current build. In release 1.3
(run ``lane-eco-8``) every lane instance has exactly the changes of
``u_lane0``:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Instance
     - Spares
     - Spares used
     - Added
     - Removed
     - Resized
     - Changed
   * - each of ``u_lane0`` to ``u_lane5``
     - 636
     - 181
     - 0
     - 0
     - 0
     - 69
   * - ``mci_top`` outside the lanes
     - 230
     - 0
     - 0
     - 0
     - 0
     - 0

The 181 spares used in each lane are 77 ``AO22x1``, 67 ``INVx2``, 16
``BUFx4``, 8 ``NOR2x1``, 6 ``NAND2x1``, 4 ``XNOR2x1`` and 3 ``OAI22x1``
(all LVT), and the 69 changed instances are the registers whose D pin moved
to the patch (62 bits of ``background_a`` and 7 of ``class_weight``). None
of the lane instances' pins at the top changes.
