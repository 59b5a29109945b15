Whimbrel-MCI hand-off views
===========================

The hand-off carries both levels of Whimbrel-MCI, the hardened lane
``mci_lane`` and the top ``mci_top`` with its six lane instances, for two
builds: the frozen design, and the ECO build with the
late change to the occlusion rule (*Whimbrel-MCI late change*). Every file is
taken from, or written from, the final database of its level, so the views
of one build agree with each other and with its GDS.

Building it
-----------

You build the hand-off with::

   make handoff

It reads the final files of both builds, which ``make lane-final top-final
eco-lane eco-top`` write, and never starts a layout run itself. When a level
is built again, the next ``make handoff`` takes its new files and writes the
views that follow from them. The result lies in ``build/handoff/``. The
manifest is written last, once every read-back has passed and every copied
file still equals its source, and only if each level's final stage has ended
(its GDS is newer than its database, and the lane's views newer than its
GDS). Because the ECO keeps the lane's LEF and the top's own layout, the
manifest is also refused while the ECO build's top DEF or lane LEF differs
from the frozen build's. After a new frozen build, run ``make eco-lane
eco-top`` before ``make handoff``.

The eight-lane derivative (``mci_lane8`` and ``mci_top8``) has one build.
``make eight-handoff`` writes its views in the same way to
``build/eight/handoff/eight/``, from the final files that ``make
eight-lane-final eight-top-final`` write. The manifest's checks are those of
the frozen build, without the comparison with an ECO build. Its top's pin
order file is ``pins/mci_top8.pins``. The hand-offs of releases 1.5 and
1.6 carry the pin order files. Those of releases 1.3 and 1.4 carry none;
take them from ``pins/`` at the release's commit.

Contents
--------

Each build has a folder (``frozen/``, ``eco/``) with one folder per level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, with the cells' and the lane's drawn layouts merged
   * - ``LEVEL.lef``
     - abstract: outline, pins, and every used layer blocked over the area
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the functional mode at one corner
   * - ``LEVEL.v``
     - netlist without supply pins, for timing
   * - ``LEVEL_power.v``
     - netlist with ``VDD`` and ``VSS``, for LVS and power
   * - ``LEVEL.spef``
     - parasitics of the routed layout, for every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``LEVEL.pins``
     - the pin order file that placed the level's pins, as committed in
       ``pins/``

Beside them stand ``manifest.tsv``, ``readback.txt`` (what each read-back
found) and this guide as ``README.rst``.

The manifest gives, for each file, its size in bytes, its SHA-256, the
corner and mode it serves and its content. Its first two lines name the
commit from which the hand-off was assembled and say whether the checkout
had changes that no commit holds (``dirty``). The layouts themselves may have
been built at an earlier commit; the run table records those.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells' Liberty
     - Voltage
     - Temperature
   * - SS
     - ``*_SS_nldm``
     - 0.63 V
     - 100 C
   * - TT
     - ``*_TT_nldm``
     - 0.70 V
     - 25 C
   * - FF
     - ``*_FF_nldm``
     - 0.77 V
     - 0 C

Sign-off times setup at SS and hold at FF. The TT models are written the
same way, but no sign-off check reads them.

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays, which would hide hold misses. The constraints used
for the models leave out ``set_driving_cell``, since a driving cell on
``clk`` would be counted into every arc. The top's models are written with
the lane's model of the same corner loaded. The lane's models and LEF are the
ones the top was built with.

The platform has one set of extraction rules, with no corner of its own. The
SPEF of a level is therefore one extraction, and the same file serves SS, TT
and FF. Wire resistance and capacitance do not change between the corners in
any view of this hand-off.

Constraints
-----------

The SDC files are written by the place-and-route tool from the constraints
in ``constraints/`` on the final database, the functional one by the final
stage and the shift one by the hand-off. The port budgets are then plain
numbers, referred to the clock pin of a register at the mean clock arrival
(``-reference_pin``), so the files need nothing beyond SDC. They keep the
driving cells and loads of the level's own sign-off. Times are in ps and
capacitances in fF.

Notes on the layout
-------------------

The SRAMs (``fakeram_256x64``) are black boxes: the platform gives them a LEF
and a Liberty but no drawn layout, so their cell in the GDS is empty and must
be replaced by the memory's own layout.

The GDS also holds, as further top cells, the standard cells of the
platform's libraries that the design does not place. Take the level's top
cell by its name (``mci_lane`` or ``mci_top``).

Read-back
---------

Every view is read once by the tool that uses it, and each read-back fails on
a bad input, which ``make handoff-cases`` shows. A read-back that cannot run
fails as well.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Read-back and what fails it
   * - GDS
     - read by KLayout; fails unless the level's cell is a top cell whose
       extent equals the LEF outline, every block it places (the lane in the
       top) matches its own LEF, and only the SRAMs are empty
   * - LEF and Liberty
     - a wrapper module that instantiates the level once is linked, floorplanned
       with the level placed and its ports on the die's edge, and timed at SS,
       TT and FF through the models' arcs; fails if a file cannot be read or
       linked, a model's pins differ from the LEF's signal pins, a corner
       gives no setup, hold or output path, or the latest output does not
       fall from SS to TT to FF
   * - netlists
     - linked against the Liberty alone (the cells at SS, the SRAM and, at the
       top, the lane's model); fails on a cell that no Liberty file gives, or
       on supply ports in the netlist without them or their lack in the one
       with them
   * - SPEF
     - read onto the netlist; fails if any driver with a load has no
       parasitics or only some (the stated count is 0), or on any warning;
       outputs that drive nothing have no wire and are counted apart
   * - SDC
     - read onto the netlist with the SPEF; fails on any warning or error,
       such as an object that is not found, and reports the worst slack at SS

Two kinds of figure are listed rather than failed. Outputs that drive
nothing, such as unused adder carries and the SRAMs' unused read bits, have
no wire in the SPEF and no parasitics. The top's ``axi_araddr[5:0]`` are tied
low, since every read is aligned to a 64-byte beat, so its models give them no
arc and the wrapper leaves them untimed.

The read-back does not compare the timing models with flat timing of the
assembled top, and it runs no DRC or LVS on the GDS, which sign-off does.
