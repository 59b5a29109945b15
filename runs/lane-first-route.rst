Lane: first route to GDS and sign-off
=====================================

Runs ``lane-4`` to ``lane-8`` in the run table took the six-lane lane (every
pass-through bit registered) from placement to GDS with ``make lane-final``,
and ``lane-6`` to ``lane-8`` through a whole sign-off run. Timing below is
at SS for setup and over SS and FF for hold, from the SPEF read back, unless
it is marked as sign-off's.

SRAM clock lead
---------------

The first tree took the registers from LVT buffers and hung each frame's
SRAMs on their own buffers behind the clock port. The SRAMs then led the
earliest register by only 55 ps at FF, under the 60 ps that their 50 ps input
hold needs, and the clock tree stage failed as it should:

.. code-block:: text

   [15:19:56] SRAM clock lead at least 38.4 ps at FF
   FLOW FAIL: the SRAM clock lead is under 60 ps at FF

The SRAM branch is mostly wire, which is no faster at FF, while the register
tree is mostly buffers, which are about twice as fast there. The register
tree now uses RVT buffers and the SRAM branch SLVT ones, which gives a lead of
94 to 96 ps at FF and about 200 ps at SS. Setup into the SRAMs at SS still
passes in sign-off (the worst setup path of the lane is elsewhere).

Pass-through pins
-----------------

The first detailed route left 1,094 violations, all on the pass-through pins:

.. code-block:: text

   violation type: Width Table   srcs: net:ptw_in[0]   on Layer M6
   violation type: Rect Only     srcs: net:pte_out[294] on Layer M6
   [WARNING DRT-9910] 1094 violations are left after 14 rounds

The pins were 0.048 um squares, half outside the die. M4 and M6 allow only
the widths of their width tables, and only rectangles, so a wire of the layer's
width joined to a wider pin made an L shape. Each pin is now 0.096 um long, as
wide as its layer's wires and wholly inside the die, and detailed routing ends
with no violation.

Congestion
----------

Global routing overflowed by 92 tracks against its 25% reserve, in the middle
gap at the west edge of frame B's SRAMs (108 to 123 um, 67 to 80 um), where
the logic of the centre column reaches frame B's channel. The gap is the only
passage there below M5, and the pass-through pins took every second M6 track
in it. They now sit on M4 in the gap and on M6 over the macro rows, and the
overflow fell to 7 edges of one track each (1 after repair), with every edge
still short of its physical tracks.

Extraction in the flow
----------------------

The final stage first timed the lane right after ``extract_parasitics`` and
reported hold -35.5 ps, with clock insertion far shorter than estimated. Read
back from the SPEF that the same session wrote, the same layout gave +10.5 ps,
and sign-off's own extraction gave +10.2 ps. The final stage now reads the
SPEF back before it reports, and the lane's views were always written from it.

Sign-off
--------

``lane-6`` (commit cf6958e) failed on six checks:

.. code-block:: text

   FAIL  structure    unread_input: 19 unread inputs ... ld_data[126], ld_data[127] ...
   FAIL  electrical   slew/func/SS: 48 pins over; worst u_store_b.g_entry[1].u_gate.u_icg/SE 0.3569 ns (at most 0.32)
   FAIL  equiv        4 of 410 outputs differ ... scan_out[0] ... 11022 registers' next states differ
   FAIL  rtl          (the same, and 236 registers of newer RTL without a partner)
   FAIL  mutants      83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for mci_lane

The unread inputs are bits 63:62 of each source word and the vector word's
channel field, which the interface document leaves unused; they are listed
under ``[[allow]]``. The layout's scan is listed under ``[[inserted]]``. The
slew misses were all on the ``scan_en`` tree, which repair leaves alone while
case analysis holds it constant, so repair now runs with ``scan_en`` live
(``repair_drivers``). The mutant score belongs to the bench and stands in
``signoff/pending``. The run is recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - ``lane-4``
     - first route, square pass-through pins
     - +42.9
     - -35.5 (in-session extraction)
     - 92
     - 1,094
   * - ``lane-5``
     - pins to layer widths, SPEF read back, M6 pins over the macros
     - +14.1
     - +10.3
     - 14
     - 0
   * - ``lane-6``
     - sign-off run, figures from sign-off
     - +24.7
     - +8.7
     - 7
     - 0

``lane-7`` (commit e86eca8, the same layout as the flow at a33a452) passed
every check but one; the bench had meanwhile reached the mutant bar, so the
pending row for it was stale:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      fail pending/all: nothing fails under the pending row mci_lane:mutants:all: remove the row
   SIGNOFF FAIL mci_lane (not signed off): 26 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``lane-6``
     - ``lane-7``
   * - setup slack, SS (ps)
     - +24.7
     - +29.4
   * - hold slack, FF (ps)
     - +8.7
     - +9.4
   * - slew misses on ``scan_en``
     - 48
     - 0
   * - placed cells
     - 44,968
     - 44,993
   * - IR drop (limit 0.5%)
     - 0.40%
     - 0.38%
   * - power (mW)
     - 45.8
     - 45.6
   * - mutants caught
     - 83.3%
     - 86.7%

With the row removed, ``lane-8`` (commit a33a452, a rebuild that gave the
same DEF, byte for byte) signed the lane off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 245 s
   PASS  drc          3 of 3 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 836 s
   SIGNOFF PASS mci_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off's figures for ``lane-6``: 44,968 placed cells, 7,490 um2 of cells,
57.2% utilization, IR drop 0.40% against the lane's 0.5%, 45.8 mW, clock skew
22 ps, port skew 13 ps, no router or DRC violation beyond the 22,300 markers
of rules that stock blocks break too, LVS clean with the SRAMs as black boxes.
Bench, gate simulation, coverage, crossings, power and the decks passed.
