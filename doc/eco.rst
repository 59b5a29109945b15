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
   while its D is tied and which keeps its own clock, scan enable and chain.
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

Changes per lane
----------------

The lanes are hardened, so each lane instance of the top (``u_lane0`` to
``u_lane5``) is an instance of ``mci_lane``, and the assembled netlist of a
build is the top's final netlist with one lane netlist for each lane
instance. ``scripts/eco_by_lane.py`` compares the assembled netlists of the
frozen and the ECO build instance by instance. For each lane instance, and
for the top's own cells outside the lanes, it counts the instances that are
added, removed, resized and changed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Count
     - Instances
   * - Added
     - in the ECO netlist only
   * - Removed
     - in the frozen netlist only
   * - Resized
     - same name and connections, another drive or threshold flavour of the
       same function (``SDFHx4`` LVT to SLVT, for example)
   * - Changed
     - same name, another function or other connections

You give every lane instance its own netlist on the command line, once for
each build (``--frozen-lane u_lane3=FILE`` and ``--eco-lane u_lane3=FILE``),
and the script reads each of them, even where all six name the same file. A
lane instance whose netlist differs from the others therefore gets its own
counts, and the report says which lane instances differ from ``u_lane0``.
The lane's module is taken from the file that is given for the instance,
even when the top netlist holds one as well. The script also states whether
the lane instances' pins at the top changed. The report starts with the
inputs and their SHA-256 checksums (the first 16 digits), and ``--list``
writes every differing instance, one a line. A missing or unparsable
netlist, a lane instance of the top without a netlist, or a netlist that
lacks the instance's module makes the script exit with status 1.

The report below was made at commit ``c7bb390`` (top run ``top-19``) with:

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

The 267 added instances are the copied cones (``eco_late_*``) and the 8
removed ones the old weight logic. The one resized instance is
``u_bilinear_a.core_side[0]``, and the 69 changed ones are the registers
whose D pin moved to a new cone (62 bits of ``background_a`` and 7 of
``class_weight``). The top's own netlist is the frozen one, so none of its
instances and none of the lane instances' pins at the top change. The run
record *ECO of the late change* gives the cells behind these counts.
