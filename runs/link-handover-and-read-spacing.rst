Link hand-over at the end of a frame, and reads spaced five cycles apart
========================================================================

Two faults were seen at the top's ports at commit ``441bfa8``, in both
products, and both were mended in the top's RTL. The lane partition is
unchanged, and so are its layouts: the six-lane lane's and ECO lane's final
DEFs still equal release 1.3's. A third item, a comment in
``constraints/mci_lane8_func.sdc`` that was false for the entry lane of each
row, changed in the comment alone (``c96ae9d``).

Two lanes that exchange links stopped the block
-----------------------------------------------

A lane gave up its link only at an ``SOF`` word of its own, and the owner of
a link kept it until then. When lanes 4 and 5 exchanged links and lane 4's
next frames came before lane 5's, lane 4 stopped at its next ``SOF`` word,
took tiles until its queue was full and then held the vector stream, so lane
5's next frame could never arrive. With a ``STEER`` word that gave lane 0 the
link of an idle lane 4, lane 0 waited for an ``SOF`` word of lane 4 that
never came.

The distributor now keeps each channel's frame size (as the lane does, from
its ``GEOMETRY`` words) and tells the steering unit of every tile header that
a lane takes, marked as the frame's last tile or not. The steering unit keeps
these marks, 16 a lane, and counts the words that each lane hands to its
link, so it knows when a lane has handed the last word of its frame. A lane
whose entry names another link gives up its link as soon as it has no frame
under way, from reset or after the last word of its frame (``b7d8352``).

Lanes fell below one pair every four cycles away from phase 32
--------------------------------------------------------------

A lane lands the lines of one frame at most every five cycles (one landing
entry for each line parity, ten cycles each), but the loader granted a lane a
read every four cycles while others waited, and every cycle while it alone
waited. The return buffer hands beats out in order, so a run of one lane's
reads held every lane's beats behind it, and up to 128 reads stayed
outstanding. The loader first spaced a lane's reads five cycles apart while
others waited (``b7d8352``), which the new ``edgephase`` run still failed
(4.056 cycles a pair with six lanes, 4.013 to 4.161 over seeds 1 to 12), and
now never grants a lane twice within five cycles (``a994e3c``).

.. code-block:: text

   441bfa8  test=linkswap   FAIL  linkswap: stopped, 121 vector words and 1280 output words left after 20000 cycles
   441bfa8  test=idleswap   FAIL  idleswap, after a frame: link 4 carried frames of lanes [4], expected [4 0 0]
   441bfa8  test=edgephase  FAIL  4.080 cycles per pair (link 3, phase 58); eight lanes 4.062
   640c595  test=linkswap   PASS
   640c595  test=idleswap   PASS
   640c595  test=edgephase  PASS  FIGURE edge_cycles_per_pair 4.000 FIGURE read_port_use 0.467

Every one of the twenty bench runs and the nineteen unit bench runs passes at
``640c595``, with six lanes. ``make eight-bench`` at the same commit passes
all twenty top runs, the fourteen lane runs and the nineteen unit bench runs
with eight lanes, with ``edgephase`` at 4.000 cycles a pair and 61.8% of the
read port (72.0% in the middle strips). The unit benches of the loader, the distributor
and the steering unit were each seen to fail on the old RTL or on a mutant of
the new one (*Whimbrel-MCI verification*, "Unit benches").

Layout
------

The mends add about 300 registers to the top (frame sizes in the
distributor, marks and word counts in the steering unit). The six-lane top
closed with each version of the RTL. The eight-lane top did not, and its
trials are listed here by the flow's final stage, which read -0.2 ps for the
rebuild of release 1.4 (``afbeafe``, sign-off +9.6 ps) in this session. The
six-lane column gives runs ``top-m1`` to ``top-m5`` of the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 12 22

   * - Run
     - RTL and flow
     - six-lane top
     - eight-lane top
     - eight-lane note
   * - ``top8-r14``
     - release 1.4 rebuilt
     -
     - -0.2 ps
     - overflow 3,847 tracks
   * - ``top8-m1``
     - ``b7d8352``, marks in the steering unit
     - +13.0 ps
     - -26.1 ps
     - marks placed in the channel between the rows
   * - ``top8-m2``
     - ``80b7751``, marks in the distributor
     - +15.2 ps
     - -43.5 ps
     - ``vin_data`` clocked 48 ps late
   * - ``top8-m3``
     - ``4833970``, distributor's flags off ``vin_data``'s gated clock
     - +15.1 ps
     - -73.3 ps
     -
   * - ``top8-m4``
     - ``a994e3c``, no lane granted twice within five cycles
     - +18.1 ps
     - -72.7 ps
     - overflow 6,156 tracks, most of it new in the north band
   * - ``top8-m5``
     - marks back in the steering unit, channel between the rows blocked for
       placement (the content of ``b66b4c8``, built before it was committed)
     - +16.6 ps
     - -14.9 ps
     - overflow 9,724 tracks
   * - ``top8-m6``
     - as ``top8-m5``, clock gates' DC variants barred from repair
     -
     - stopped
     - -139.8 ps after the tree, route overflow 17,815
   * - ``top8-m7``
     - as ``top8-m5``, the loader's return buffer among the registers that
       are clocked early
     -
     - stopped
     - -152.6 ps at global route, -76.3 ps after the ECO
   * - ``top8-m8``
     - as ``top8-m5``, the ECO swaps the loader's DC clock gates for plain
       ``ICGx5`` gates after its hold repair
     -
     - -3.4 ps
     - hold -3.9 ps on shift paths between the return buffer's branches
   * - ``top8-m9``
     - as ``top8-m8``, with the swap ahead of the hold repair
     -
     - -2.2 ps
     - hold 0.0 ps; overflow 9,724 tracks as in ``top8-m5``

Hold at FF in the flow was +5.9 to +6.1 ps for the six-lane top and -1.0 to
+1.8 ps for the eight-lane top. In ``top8-m5`` the worst paths are the
loader's clock gate enables, from ``axi_rvalid`` (-14.9 ps) and from
``u_lane0/ld_ready`` (-8.3 ps), then ``ld_data`` into ``u_lane4`` (-5.5 ps).
The ``top8-m6`` idea (the DC gates take 20 to 30 ps more enable setup at SS)
made the tree stage balance the lanes with fewer pads and was stopped in
global routing. In ``top8-m5`` the loader's clock gates stand 35 ps earlier
than in the rebuild of release 1.4 (523 against 558 ps at SS) and their
registers 14 ps earlier, so the gates' enables lose about 20 ps. ``top8-m7``
tried to clock the return buffer's registers early, which moves the input
budget of ``axi_rvalid`` with them, and made global routing far worse. Neither
setting is kept.

The DC gates came from the tree's own sizing, so ``top8-m8`` and ``top8-m9``
leave the tree as it is and swap only the loader's gates in the ECO stage
(setting ``plain_gates`` in ``flow/eight/mci_top.tcl``), where the routed
layout's timing shows what the swap gains. Done after the hold repair, the
swap moved the gated branches' clocks and left hold misses on the scan paths
between them. Done ahead of it, the worst paths are the enable from
``axi_rvalid`` into one of the return buffer's gates (-2.2 ps) and
``u_lane3`` to ``pt_out`` (-2.0 ps), with 0.0 ps of hold from
``g_eight.u_lane6`` into the loader's request slots. ``top8-m9`` is the
state of the eight-lane top at the end of this work. Rebuilt at commit
``7a8f33f`` it gave the same figures, and sign-off's slack check alone
(``signoff run signoff/mci_top8.toml --only slack``, run ``top8-m9-slack``)
failed it:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 238 s
           fail setup/func/SS: -0.003546 ns (at least 0), axi_rvalid to u_loader.g_buffer[0].u_gate.u_icg/ENA; 2 of 21013 endpoints miss, by 0.003883 ns in all
   figures: period_ns=0.84175 setup_slack_ns=-0.003546 hold_slack_ns=6.3e-05

The whole sign-off of the derivative was not run. Rebuilt again at commit
``1b89ece`` it gave the same -2.2 ps and 0.0 ps. Its picture was later
replaced by that of ``top8-s10`` (below).
``signoff/pending`` held the miss as ``mci_top8:slack`` until ``top8-s3``.
Its swap is the one committed after release 1.5, which the six-lane top does
not use.

Straightened gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~

The positions of the cells on the worst path of each of the return buffer's
eight gates in ``top8-m9`` (read from the final database) show the cause of
the miss. ``axi_rvalid``'s input buffer stands at x = 423.6 um and the gates
at 344.8 to 415.0 um, but the logic that ANDs the port with the write
pointer's decode for six of the gates stood at 490 to 500 um, next to the
decode. Those enables ran about 75 um out and 100 um back: the last net of
``g_buffer[0]`` carried 27.5 fF with 109 ps of slew at the gate, which also
raises the gate's setup time. The two gates whose logic stood at 411 to
414 um had +70 and +79 ps of enable setup in the flow. The other input of
each moved cell comes from registers, with 78 to 238 ps of setup.

The ECO stage therefore moves the cells of each return buffer gate's worst
enable path that has less than 30 ps onto the straight line from its first
driver (here ``axi_rvalid``'s input buffer) to the gate, spaced evenly, where
each of the cell's other inputs keeps at least a set slack, and leaves the
legalizing and routing to the stage's own placement and routing
(``flow/mci_top/straighten.tcl``, settings ``straighten_gates``,
``straighten_enables`` and ``straighten_side_slack`` in
``flow/eight/mci_top.tcl``; the six-lane top sets none of them).

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Run
     - Change
     - Setup at the final stage
     - Result
   * - ``top8-s1``
     - straightening of every plain gate, the loader's ``u_ld_gate`` too
     - stopped
     - that gate's enable comes from ``g_eight.u_lane7/ld_ready`` through
       eight cells, and six buffers moved over the lanes' macros; the ECO
       ended at -17.9 ps and the run was stopped in the balance stage
   * - ``top8-s2``
     - the return buffer's gates only, other inputs with at least 100 ps
     - -2.2 ps
     - ten cells moved 52 to 97 um; gates 0, 1 and 4 rose to +47 to +53 ps,
       but the AND gate shared by gates 5 to 7 stayed (its other input has
       78 ps), and those kept +0.9 to +9.0 ps
   * - ``top8-s3``
     - as ``top8-s2``, other inputs with at least 50 ps
     - -2.0 ps
     - eleven cells moved; every return buffer gate has +50.3 to +87.5 ps of
       enable setup; the flow's worst path is ``u_lane3`` to ``pt_out``
       (-2.0 ps), which sign-off reads at +66 ps or better; hold +0.1 ps;
       overflow 9,535 tracks

Sign-off's slack check alone on ``top8-s3`` (run ``top8-s3-slack``) passes
every item and fails only because the pending row no longer covers a miss,
so the row was taken out:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 119 s
           fail pending/*: nothing fails under the pending row mci_top8:slack: remove the row
   figures: period_ns=0.84175 setup_slack_ns=0.006472 hold_slack_ns=0.000111

Its worst setup is ``u_loader.ld_data[407]`` to ``u_lane4/ld_data[407]``
(+6.5 ps at SS) and its worst hold ``g_eight.u_lane6/lreq_addr[32]`` into the
loader's request slots (+0.1 ps at FF).

Flat timing
~~~~~~~~~~~

Flat timing of ``top8-s3`` with the lane in the working tree (``make
PRODUCT=eight flat-timing``, run ``flat8-s3``) failed: -14.0 ps of setup at
SS at the top's output ``axi_rready``, -2.0 ps on the loader's data into
``u_lane4`` and -0.6 ps from the steering unit into ``u_lane3``, and -4.3 ps
of hold at FF from ``g_eight.u_lane6/lreq_addr`` into the loader's request
slots. Flat timing counts the port budgets from the mean clock arrival over
all registers, which the lanes' registers dominate, and its reference
register stood in ``u_lane4``, behind a clock path that shares only the
trunk's first two buffers with the top's registers, so the on-chip variation
of about 600 ps of unshared clock path falls on the top's outputs and on the
paths into the lanes. Sign-off, which counts from the top's registers, read
``axi_rready`` at +66.8 ps. The clean sign-off of ``6c35bc7`` was stopped in
its builds when this was seen; ``make six-defs-check`` in that checkout had
passed (``six-defs-6c35bc7``).

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Run
     - Change
     - Flat timing, setup at SS and hold at FF
     - Result
   * - ``top8-s4``
     - the balance adds no pad to the top's chain (``balance_pad_counts``
       ``{1 2}``; it had added one, 15.5 ps at SS)
     - -12.8 ps, +0.3 ps
     - the pad's VT swaps still moved the top's registers 7.3 ps later;
       ``axi_rready`` -12.8 ps, the loader's data into ``u_lane4`` -1.7 ps
   * - ``top8-s5``
     - the ECO's setup repair holds the 577 outputs that the top's registers
       launch 60 ps tighter (``output_setup_reserve``), and the balance aims
       the lanes 7 ps after the top at SS and 3 ps at FF
     - -7.3 ps, +1.4 ps
     - outputs +4.3 ps; the loader's data into the lanes -7.3 ps on 16
       endpoints. The ECO's setup repair read -538.7 ps at a return buffer
       gate's enable, since the cells moved by the straightening were timed
       by the parasitics of their old routes, and gave up after 15 cells
       (``top8-s3`` had done the same)
   * - ``top8-s6``
     - as ``top8-s5``, the straightening after the repairs
     - -6.9 ps
     - the repair's worst is now ``pt_out[110]`` (-9.3 ps in the flow, a
       lane's output); the loader's data into the lanes -6.9 ps on 15
       endpoints. The balance's aim is dropped again
   * - ``top8-s7``
     - as ``top8-s6`` without the balance's aim, the lanes' inputs held 15 ps
       tighter in the same repair (``lane_input_reserve``, as clock
       uncertainty at the lanes' clock pins)
     - -1.8 ps, +0.3 ps
     - three endpoints of ``ld_data[402]`` and ``ld_data[407]`` into
       ``u_lane4``, whose 780 um from the loader run through BUFx3 buffers
       that the repair left; set to BUFx6f on the same wires in a probe,
       those paths gained 43 and 97 ps
   * - ``top8-s8``
     - the ECO sets the buffers of every path into the lanes below 30 ps to
       BUFx6f (``lane_input_upsize``; 983 buffers)
     - -0.9 ps, +0.3 ps
     - one endpoint, ``ld_data[144]`` into ``g_eight.u_lane7``; BUFx12f
       gave that path 15 ps more in a probe
   * - ``top8-s9``
     - the buffers of the paths still below 15 ps go on from BUFx6f to
       BUFx12f (10 buffers)
     - +3.5 ps, +0.3 ps
     - flat timing passes at SS, TT and FF in both modes (``flat8-s9``);
       the flow's final stage reads -0.9 ps at a lane's pass-through output
       and +1.9 ps of hold

``top8-s7`` both dropped the balance's aim and added the lane-input reserve, so
what the reserve gains alone was not measured; it stays in the settings.

Sign-off's slack check alone on ``top8-s9`` (run ``top8-s9-slack``) passes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 119 s
   figures: period_ns=0.84175 setup_slack_ns=0.010367 hold_slack_ns=0.0014

Its worst setup is ``pt_in[161]`` into ``u_lane0`` (+10.4 ps at SS) and its
worst hold ``pt_in[11]`` into ``u_lane0`` (+1.4 ps at FF). ``top8-s9`` is
the layout of commit ``35e58f9``.

Whole sign-off of ``35e58f9`` and the slew repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``35e58f9`` was cloned into an empty folder, with ``build/`` linked to
an empty folder, and ``make eight-signoff THREADS=8 SIGNOFF_JOBS=12`` ran
there with an empty environment from 12:31 to about 13:45. Both levels were
built from synthesis, and the top's final DEF equals that of ``top8-s9`` in
the working tree (MD5 ``f33e3aed489bb1f325096b944c8d0a8b``). The lane passed
(``lane8-3``), and the top failed one check (``top8-5``):

.. code-block:: text

   SIGNOFF PASS mci_lane8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 147 s
           fail slew/func/SS: 6 pins over; worst remap30114/B 0.3706 ns (at most 0.32), _22050_/B 0.3705 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst remap30114/B 0.3706 ns (at most 0.32), _22050_/B 0.3705 ns (at most 0.32)
   SIGNOFF FAIL mci_top8 (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check of the derivative passed in the same run: four-state reset,
scan shift of both levels, flat timing (``flat8-5``: +3.5 ps of setup at SS,
+0.3 ps of hold at FF, as ``flat8-s9``), the SLVT share, the floorplan and
scan checks and the layout targets, and the power report gave the block
401.1 mW. ``make six-defs-check THREADS=8`` in the same checkout found the
six-lane block's four final DEFs equal to release 1.5's
(``six-defs-35e58f9``). Since the top failed, no release run followed.

The six pins are the other inputs of cells that the straightening moved:
their drivers, which stayed next to the write pointer's decode, now drive
wires of about 100 um, and the straightening came after the ECO's repairs.
The ECO now repairs the drivers' slew on the placement's estimates after the
moves (three buffers and three resized cells, ``top8-s10``). On that layout
sign-off's electrical and slack checks pass (``top8-s10-check``; +10.1 ps of
setup at SS, +1.7 ps of hold at FF), and flat timing passes at every corner
and mode (``flat8-s10``: +3.6 ps at SS, +0.4 ps of hold at FF):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 119 s
   PASS  slack        36 of 36 items passed, 120 s
   figures: period_ns=0.84175 setup_slack_ns=0.010072 hold_slack_ns=0.001723

The whole sign-off, the release runs and the hand-off of that layout ran
later from a clean checkout of ``4132f01`` and passed, and that commit is
release 1.6 (*Release 1.6*). Its routed top is drawn in
``doc/layout/eight_mci_top.png``, which equals the trial picture that
``make PRODUCT=eight pictures PICTURE_PREFIX=eight_trial_`` drew of
``top8-s10``. A later commit writes the two reserves of the ECO's setup repair from one
written copy of the constraints, and the top rebuilt with it has the same final
DEF (``top8-s11``).

The six-lane block's layout of ``b66b4c8`` (``top-m5``; ``640c595`` adds
documents only) read +16.6 ps of setup and +5.9 ps
of hold at its final stage, and flat timing in the working tree gave
+16.7 ps of setup at SS and +5.0 ps of hold at FF (``flat-m5``). It is the layout of
release 1.5 (*Release 1.5*). The eight-lane derivative's top with the mends
is that of release 1.6.

Not done
--------

* ``edgephase`` reaches 46.7% of the read port with six lanes and about 62%
  with eight, not the 78% that the specification's sizes give for eight lanes.
* The mark check, which bounds the open tiles of a lane to the 16 marks, runs
  only in ``tb/run_bench.sh``: sign-off's bench may not reach inside the
  design.
