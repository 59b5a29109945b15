Whimbrel-MCI design review
==========================

The architecture plan was reviewed before any design work by readers who had
no part in it. Each worked concrete cases through the plan and reported only
faults that it could show. A second reading of the plan and the requirements
added cases S1 to S5. A reading of the top's first designed clock trunk (run
``top-16``) against the requirements added R13 to R17, and a reading of the
first top pin plan against the requirements, before it was signed off, added
P1 to P5. A reading of the spare-cell plan against the requirements and the
late change, with its first layout, added E1 to E8. A reading of the
eight-lane derivative's plan against the requirements, after the first
layouts of both its levels, added D1 to D5. Every finding below
changed the plan, the specification or the layout, except where the fix
column says otherwise. The last column
names the bench run (see *Whimbrel-MCI verification*) or the layout run that
covers the finding, and says whether it has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loader served one lane's group at a time with an ID per lane, so
       read data came back in runs for one lane, which writes at most one beat
       per 4 cycles, and the port moved 128 of the 400 beats needed per 512
       cycles.
     - high
     - One AXI ID for all reads, a queue of the lane of each outstanding read,
       lanes interleaved and spaced, two-beat landing buffer, writes running
       while reads stall.
     - ``workload`` run (all lanes, bunched returns, throughput figure)
   * - R2
     - ``axi_rready`` held low from the offered beat left a port-to-port path
       of 57 ps.
     - high
     - ``axi_rready`` is a register and never depends on the offered beat.
     - setup on the AXI ports in the top's early and full sign-off
   * - R3
     - A base vector that changes at every tile forced a full window reload,
       156% of the port for eight lanes.
     - high
     - Circular lines and columns, a resident line range per group, loads of
       missing lines only, a stall only when the union does not fit.
     - ``workload`` (new base at every tile), ``jump`` (stall bound)
   * - R4
     - Frame addresses and steering switched at the distributor while the
       lane still had tiles of the old frame to load.
     - high
     - Configuration words travel in order through the lane's own queue; the
       lane computes each line's address; steering changes only between two
       frames of the lane.
     - ``config`` (frame change with tiles in flight, steering change)
   * - R5
     - The occlusion unit saw only two-frame blends, so a covered pixel at
       phase 0.5 gave 502 in place of 940.
     - high
     - Occlusion ahead of the blend, holding the four single-frame
       interpolants and keys.
     - ``occlusion``
   * - R6
     - Output at the last pair-column and line read pixel 3840 and line 2160:
       either a deadlock or a read past the frame.
     - high
     - No load outside the frame; the alignment muxes substitute the edge
       column or line; such fetches count as resident.
     - ``edges``
   * - R7
     - With six lanes an identical lane gave 9 register stages, not 12; with
       rotation, resetting fixed positions missed control bits.
     - medium
     - Registered groups set from the lane count; no reset on the
       pass-through registers.
     - every run checks ``pt_out`` against ``pt_in``, ``reset`` through a
       reset; flat timing of the crossing (run ``flat-5``: lane to lane
       meets with +75.6 ps of hold at FF)
   * - R8
     - After ``rst_n`` fell, port valids stayed high for two or three edges,
       and a fabric not reset with the block matched stale beats to new
       requests.
     - medium
     - ``rst_n`` is the read port's ARESETn; ``axi_arvalid`` and
       ``axi_rready`` are forced low by the raw reset under a bounded timing
       exception.
     - ``reset``
   * - R9
     - A phase change within a strip with a zero base vector triggered no
       reload, and the fetch waited for ever.
     - medium
     - Residency is judged by line ranges, not by a change of the scaled
       base.
     - ``config`` (phase change within a strip)
   * - R10
     - The SRAM obstruction covers M1 to M4, so the pass-through cannot cross
       the macros on M4.
     - medium
     - M6 alone over the macros; feed-through cells in the rows beside them.
     - lane routing (run ``lane-8``: routed clean with the bus on M4 in the
       middle gap and M6 over the macros); floorplan check of the
       feed-through layers
   * - R11
     - One held-off output link stops the vector stream for every lane.
     - medium
     - Specified as part of the link contract, with the queue depth.
     - ``backpressure``
   * - R12
     - A 60 ps SRAM clock lead built at SS shrinks to 33 ps at FF, against a
       50 ps input hold.
     - medium
     - Lead sized at FF, SRAM setup then checked at SS.
     - lane sign-off (run ``lane-8``): lead of 94 to 96 ps at FF, hold and
       setup met
   * - R13
     - The trunk was balanced at SS alone. Its pads are cells, which slow twice
       from FF to SS, and the trunk is mostly wire, so at FF the west lanes came
       up to 27 ps after the top's registers and flat timing missed hold by
       2.2 ps on a top output.
     - high
     - Balance late at SS and early at FF, with pads of two thresholds in the
       counts that meet both.
     - flat timing ``flat-9``: top and lanes within 6.8 ps at SS and 3.3 ps at
       FF, hold +6.2 ps
   * - R14
     - The lanes' late arrival at FF drew 371 hold buffers onto the west lanes'
       ``ptw_in`` pins, which took flat setup from ``pt_in`` to +3.3 ps.
     - high
     - Follows from R13.
     - flat timing ``flat-9``: ``pt_in`` to lane +40.4 ps setup
   * - R15
     - The top's tree and the lanes split at the ``clk`` port, with about
       300 ps of pads and trunk on each side, so no common path offset the
       on-chip variation on paths between the top and a lane.
     - medium
     - The top's tree hangs on the east node at the depth of a north lane's
       pin, sharing the root and that node with lanes 1, 2, 4 and 5.
     - run ``top-18``; the west lanes share only the root
   * - R16
     - Trunk nets had no routing rule and ran up to 350 um from one driver,
       with 158 ps of slew at a node at SS.
     - medium
     - A driver for each branch, no wire much over 100 um, the tree's
       non-default rule on every trunk net.
     - run ``top-18``, sign-off clock checks of ``top-18s``
   * - R17
     - The balance is taken on placement estimates and an ideal edge at the
       lane's ``clk`` port, so after routing the lanes spread by up to 25 ps.
     - medium
     - From release 1.2 a balance stage after the top's ECO measures both
       levels flat on the routed layout and trims the trunk's pads
       (*Whimbrel-MCI floorplan*, section "Clock trees").
     - flat timing of release 1.2 at SS, TT and FF (run record *Top pin plan
       and release 1.2*)
   * - P1
     - ``rst_n`` on the west edge, in the channel between the lane rows, was
       about 567 um from the gates that force ``axi_arvalid`` and
       ``axi_rready`` low. At 0.34 to 0.45 ps a micron that wire would take
       the raw reset's path, 243 ps inside its bound in release 1.1, to between
       +53 and -11 ps. It also left the read port's ``ARESETn`` apart from the
       port and contradicted the port table of *Whimbrel-MCI interface*.
     - high
     - ``rst_n`` stands on the north edge at the east end of the read address
       channel, beside ``axi_arvalid`` and ``axi_rready``.
     - sign-off timing of the top in release 1.2 (the ``rst_n`` max-delay
       group)
   * - P2
     - ``axi_rvalid`` at the east end of read data that spanned 301.5 to
       384.3 um stood 93 to 104 um from the return buffer's clock gates
       (297 to 304 um in release 1.1), on the path class that was the top's
       worst in release 1.0 (+23.1 ps).
     - medium
     - The read data is centred on the die (272.99 to 328.19 um), which puts
       ``axi_rvalid`` at 328.09 um.
     - sign-off timing of the top in release 1.2
   * - P3
     - The read data and the vector stream sat east of the lane pins they
       feed: the read data's centre 42 um east of the middle lanes' load
       pins, the longest run to the west column's drop buffers 317.8 um
       against 283.8 um, and the vector pins 33 to 49 um east of the middle
       lanes' ``vin_*`` pins. A trial layout of that plan placed the read-data
       registers 50 um further east and its worst path at placement, from a
       read-data register into lane 3, had 3.1 ps against 26.8 ps for release
       1.1's layout at the same stage.
     - medium
     - Read data centred on the die at every second M5 track, the vector
       stream just west of it (264.20 to 271.02 um), and ``clk`` between
       them with the trunk's root below it and a centre driver midway between
       the channels, so the trunk's branches stay equal.
     - placement and sign-off timing of the top in release 1.2 (run record
       *Top pin plan and release 1.2*)
   * - P4
     - The integration guide and the floorplan document still gave the old
       pin spans, ``rst_n`` and layers, and said that the pin order files are
       written from the routed layouts, so an integrator would hold two pin
       sets.
     - medium
     - The integration guide's section "Outline and pins" and the floorplan
       document's sections "Top pins" and "Pin order files" are written from
       the plan.
     - this release's documents
   * - P5
     - The floorplan reads ``pins/mci_top.pins``, not the plan, so a plan
       changed without ``make pins`` would leave a stale file in the build.
       The document also gave the channels' midpoint as 300.56 and 300.6 um
       (it is 300.576 um) and the lane's ``lo_*`` pins as 60 um wide at the
       centre (they span 67.74 to 102.59 um).
     - low
     - ``make pins-plan-check`` generates the file again from the plan and
       fails on any difference; the figures are corrected.
     - ``make ci``
   * - S1
     - Only lane 0 requests; the fabric returns its four spaced reads back to
       back. With a fixed two-beat landing buffer and no ready, beats are lost.
     - high
     - An eight-beat return buffer behind the port, ``axi_rready`` lowered
       before it fills, and ``ld_ready`` from each lane. The loader grants a
       lane at most one read every five cycles, the rate at which it lands
       the lines of one frame, so a run of one lane's beats cannot hold the
       in-order return buffer for the others.
     - ``lanebunch``, ``edgephase``
   * - S2
     - Lanes 0 and 1 exchange links while channel 1 is mid-frame: either two
       lanes drive one link or the shared stream deadlocks.
     - high
     - The ``STEER`` word may come only where the moved channels are between
       frames; a lane gives up its link once it has no frame under way, and a
       lane that waits for the link takes it as soon as the holder has sent
       the last word of its frame, not at the holder's next ``SOF``.
     - ``config`` (exchange of two links), ``sharedlink`` (two lanes on one
       link, and the stream stopped behind a waiting lane), ``latesteer``
       (a ``STEER`` word at the hand-over of an ``SOF`` word), ``linkswap``
       and ``idleswap`` (an exchange whose holder's next frame comes late or
       never)
   * - S3
     - Groups of 17 + 2n lines are odd, so two successive lines of one
       parity arrive four cycles apart and overflow the landing buffer.
     - high
     - ``ld_ready`` holds a beat in the top's return buffer until the lane
       has room.
     - ``lanebunch``, ``workload``
   * - S4
     - The raw reset drops ``vec_ready`` and ``out_valid`` asynchronously
       inside the setup window of a running estimator or keyer.
     - medium
     - ``vec_ready`` and ``out_valid`` are cleared by the synchronized reset
       in their port registers; only the AXI outputs, whose partner is reset
       too, keep the raw gating.
     - ``reset``
   * - S5
     - The ``pt_out`` budget of 357 ps was charged with the whole clock
       latency of the last lane's registers.
     - medium
     - No change: port budgets count from the mean clock arrival at the
       registers, and the top's tree balances the lanes' registers with its
       own. The lane's pass-through budgets are derived in *Whimbrel-MCI
       partition budgets*.
     - flat timing of the assembled top (run ``flat-5``: last lane of a row
       to ``pt_out`` meets at SS)
   * - E1
     - The spares and the reserve change the frozen build of both levels after
       release 1.2 was signed off, and the reserve and the near spares are
       shaped by the known late change.
     - high
     - Accepted as the plan: the frozen build is laid out again with its
       spares and signs off again at every level as release 1.3. The RTL and
       the constraints are unchanged, and the floorplan document states where
       the reserve and the sizing come from.
     - the sign-off of the frozen build with spares (run record *Spare cells
       and the metal-only late change*)
   * - E2
     - ``make eco-lane`` no longer built the patched lane's own synthesis,
       which ``signoff/mci_lane_eco.toml`` reads as ``files.synth``, so
       sign-off from a clean checkout could not prove the ECO lane.
     - high
     - ``eco-lane`` builds that netlist again. The hand-written patch is
       proved against it by sign-off's equivalence check of the ECO lane.
     - ``equiv`` of ``mci_lane_eco`` in the whole sign-off
   * - E3
     - The reserve's ``set_max_delay`` stayed in force after each repair, so
       hold repair and the stage reports timed the late change's registers
       against 541.75 ps. Its size rested on an RVT trial, and the patch's
       constraints put every input at 420 ps.
     - medium
     - The exception is removed when the repair ends, the size is derived
       from the path after ``uncovered``, the patch's constraints time
       ``primary_b_n`` early and the other inputs at the reserve, and the ECO
       stage prints the worst slack at the 69 changed registers.
     - ECO stage log of the lane
   * - E4
     - The ECO stage could not use a spare flop, synthesis could map a patch
       register onto another flop, the documented hold multiplexer lacked an
       inverter for ``QN``, no spare flop stood near the occlusion region, and
       the placed lane's own equivalence check failed on the spare flops,
       which have no partner.
     - medium
     - The ECO stage takes a spare flop for a patch register and keeps its
       clock and chain, synthesis of the patch bars every flop but the spare
       flop's twin, the document names two inverters, each island beside the
       region holds two ``SDFHx1``, and the equivalence check stands a tie
       cell in for every unused spare flop.
     - ``make lane-equiv``
   * - E5
     - The occlusion region ends at about 52% density after hold repair,
       while the document said below 50%.
     - medium
     - The limit is stated and judged at placement, and the document says
       that hold buffers add to it. The targets check of the final lane
       still judged it and failed at 51.4% in the whole sign-off of commit
       17c16e4, so it now notes the final figure.
     - ``make lane-check``, ``make targets`` (run ``targets-2``)
   * - E6
     - Four of the top's six north islands and two of its four south islands
       stood 64 to 250 um from the loader, the distributor and the steering.
     - medium
     - The north islands stand over the loader from x = 215 to 390 um and the
       south ones over the steering from x = 250 to 340 um.
     - top layout of the frozen build
   * - E7
     - The lane's north-band islands stood in 80 to 88% local density, one
       under the ``ld_*`` pins.
     - low
     - They move to y = 114 um between the SRAMs. The ECO also reroutes a few
       nets whose pins did not change, so flat timing runs on the ECO build.
     - ``make eco-flat-timing``
   * - E8
     - The late change document still described the copied cones, the old
       ECO scripts were left in place, the spare types named a ``TIEHIx1``
       that the lane lacks, and the middle-gap trial had no run record.
     - low
     - The document describes the patch on spares, the old scripts are
       removed, ``TIEHIx1`` is dropped, and the run record *Spare cells and
       the metal-only late change* gives every trial.
     - none
   * - D1
     - The pass-through budget closes the path from ``pt_in`` into the first
       lane of a row at 460 + 25 + 331.75 = 816.75 ps, so the top has 25 ps
       from its port to the lane pin. In run ``top8-2`` the top's part was a
       52.9 ps port buffer and two hold buffers of 25.7 and 32.5 ps, and
       setup at SS missed by 37.4 ps.
     - high
     - The lane's budgets stand, since the lane is signed off against them.
       The top's balance stage takes out the hold buffers on input paths
       with less than 60 ps of setup, down to 3 ps of hold at FF in both
       modes, and repairs setup again (507 buffers in run ``top8-3``). The
       plan's 25 ps at the row entry is not derived again, which the
       derivative's budgets section records as open.
     - sign-off slack of ``mci_top8``, ``make PRODUCT=eight flat-timing``
       (pass-through, pt_in to lane)
   * - D2
     - The budget of the loader's and distributor's paths into the lanes had
       no line for clock skew. The loader's launching register stood 40 ps
       after the top's mean and the lane's capturing register 50 ps before
       the lane's, and flat timing missed by 28.3 and 30.5 ps.
     - high
     - The registers that launch these paths are clocked early, by a leaf
       of their own one level up or by SLVT clock cells where a branch
       clocks them alone, and the balance aligns the lanes with the top at
       SS first. No register stage is added.
     - ``make PRODUCT=eight flat-timing`` (loader and distributor to lanes)
   * - D3
     - A 17.28 um south band has about 451 horizontal tracks on M4 and M6
       against 528 lane-output bits through the steering of eight links,
       and the 30.51 um north band that the layout leaves runs at about 97%
       beside the loader. Global route overflows by 4,212 tracks.
     - high
     - The layout keeps the split of 27.27 and 30.51 um, and detailed routing
       ends with no violation. The overflow stays, and the bands are not
       derived again from their demand in the plan.
     - top layout (global route overflow, detailed route), sign-off
       ``routing`` and ``drc``
   * - D4
     - The pin order file takes the lane rows from the layout's bands, but
       centres the 37 scan pins (150.97 to 157.88 um) on the plan's row
       channel, which the layout puts at 159.29 to 169.54 um.
     - low
     - Not changed. The scan pins face the south row's west edge, up to
       8.3 um below the channel, and the floorplan document says so.
     - ``make eight-pins-check``, sign-off ``placement``
   * - D5
     - The rotated hop from one lane's group to the next lane's group runs up
       to 46 um in the channel with two layer changes, not the 10 um behind
       the budget's 5 ps and 4 fF.
     - low
     - Not changed in the budget. Flat timing covers the hop.
     - ``make PRODUCT=eight flat-timing`` (pass-through, lane to lane)
