Whimbrel-MCI verification
=========================

The top-level testbench ``mci_tb`` drives ``mci_top`` at its ports and checks
every output word against a reference model. The model and the bench were
written from *Whimbrel-MCI interface* and *Whimbrel-MCI specification* alone,
without reading the RTL, so that the bench is an independent check of both
documents' rules. The same bench tests the lane partition where it stands
(instance ``dut.u_lane0`` in the lane's design file).

Running the bench
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - What it does
   * - ``tb/run_bench.sh``
     - builds the bench in Verilator under ``build/bench``, with the mark
       check bound into the steering unit, and runs every run listed in
       ``designs/mci_top.json`` and the extra runs of the same bench in
       ``signoff/mci_top.toml``, with ``+period_ns=0.84175`` appended; give
       run arguments (``+test=jump``) to run only those
   * - ``tb/unit/run.sh``
     - builds and runs the unit benches under ``build/unit`` (see "Unit
       benches"); give bench names (``mci_tile_loader``) to run only those
   * - ``tools/bench_fourstate.sh``
     - the same runs in the four-state simulator
   * - ``make xcheck``
     - the four-state reset check of the top (see "Four-state reset check")
   * - ``make lane-scan``, ``make top-scan``
     - the scan shift check of a level's final netlist (see "Scan shift
       check"); give ``SCAN_NETLIST=build/flow/mci_lane/3_place.v`` to check
       an earlier netlist
   * - ``make proofs``
     - the rounding proof of the vector scaling and the proof of the window
       manager's last reader clamp, by ``tests/cases/prove.sh`` on the
       models in ``tests/cases/scale_rounding`` and
       ``tests/cases/reader_clamp``, each also at a value where it must find
       a counterexample (see "Mutants and coverage"); part of ``make ci``
   * - ``signoff run signoff/mci_top.toml --only design,bench``
     - the sign-off bench check
   * - model self-test
     - ``verilator --binary --timing --top-module mci_model_selftest
       rtl/mci_pkg.sv tb/mci_model_pkg.sv tb/mci_model_selftest.sv`` and run
       the binary

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints its progress
every 8,192 cycles. A run also fails when it does not reach the case it was
written for (the lines ``run did not reach its case``), so that a change of
stimulus cannot make a run pass without testing anything. Give ``+seed=N`` to
draw other stimulus. The default seed is 1.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Part
     - File
     - Job
   * - reference model
     - ``tb/mci_model_pkg.sv``
     - per channel, parses the vector words in order, keeps the pending
       configuration and gives each tile the configuration current at its
       header, and builds the tile's 256 output words with the specified
       arithmetic; splits the stream by channel and keeps the ``STEER`` map
   * - source frames
     - ``tb/mci_model_pkg.sv``
     - a hash of the byte address gives the 60 sample bits, and each edge flag
       is set with probability 1/4; no frame is stored. A run can mark address
       ranges whose beats answer with ``SLVERR``, and the occlusion run
       replaces the keys of whole frames
   * - stimulus
     - ``tb/mci_tb_pkg.sv``
     - builds each channel's frames (configuration words, then tiles in raster
       order with their eight block words) and interleaves the channels tile
       by tile into one stream. Every field that the interface marks as
       ignored carries random bits, and the phase is random (0 to 63) unless
       a run sets it
   * - scoreboard
     - ``tb/mci_tb_pkg.sv``
     - matches each link's words to the lane that owns the link (see below)
   * - AXI4 memory, links, checks
     - ``tb/mci_tb.sv``
     - drive and sample the ports on the rising edge, one task per interface
   * - mark check
     - ``tb/mci_mark_check.sv``
     - bound into the steering unit by ``tb/run_bench.sh``; counts each
       lane's tile headers taken against its tiles ended at the link

The bench drives every input with a non-blocking assignment on the rising
edge of ``clk`` and samples every output on the same edge, before the design's
registers change, so that what it sees is what the handshake sees.

Memory model
~~~~~~~~~~~~

The memory accepts a read when ``axi_arready`` is high. ``axi_arready`` is
drawn per cycle with the run's probability. It returns single beats in
request order. Each read becomes ready after the run's latency plus a random
jitter, rounded up to a multiple of the bunch size, and never before the read
ahead of it. Reads that become ready together come back on consecutive
cycles, so returns come in bunches after gaps. ``axi_rvalid`` and its data are
held while ``axi_rready`` is low. A reset drops every outstanding read, since
``rst_n`` is also the fabric's ARESETn.

.. list-table:: Memory settings
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Default
     - Runs that change it
   * - latency
     - 100 cycles
     - ``stream``: 300
   * - jitter
     - 0 to 8 cycles
     - ``jump``: 0
   * - bunch
     - 16 cycles
     - ``lanebunch``: 64, ``stream``: 32, ``jump``: 1
   * - ``axi_arready`` high
     - every cycle
     - ``errors``: 80% of cycles

Link scoreboard
~~~~~~~~~~~~~~~

The model keeps one queue of expected words per lane. A word on link n is
taken from the lane that owns link n while that lane is inside a frame. Once
the owner has sent the last word of its frame, the next word on link n may
be the ``SOF`` word of any lane whose ``STEER`` entry names link n, and that
lane then owns the link. While the owner's own entry still names link n, no
other lane may start a frame there. A lane that is moved therefore fails the
check if it sends its ``SOF`` word before the old owner has finished, and a
lane steered onto a link that another lane keeps fails it with its first
word. The bench applies a ``STEER`` word to its map when the word is
transferred, and sends ``STEER`` only where the interface allows it: after
the moved lanes have sent the ``SOF`` word of their current frame and after
all tiles of that frame, before any tile of their next frame. The
``latesteer`` run alone breaks this rule, and lets the next frame of lane 1
start on its old link too.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - output words
     - every word of every link equals the model's next word of the lane that
       owns the link, on all 66 bits
   * - end of run
     - the run waits until every expected word has come out, then 400 more
       cycles, in which any word is an error; no read may remain outstanding
   * - output protocol
     - ``out_valid`` stays high and ``out_data`` stable until ``out_ready``
   * - read address protocol
     - ``axi_arvalid`` stays high and ``axi_araddr`` stable until
       ``axi_arready``
   * - read addresses
     - 64-byte aligned, and inside a frame that an accepted tile header
       configured: line below the frame height, byte offset in the line below
       8 times the pair-columns. Each channel's frames lie in their own 256 MB
       and each line is followed by unused bytes, so a read past any edge
       falls outside every frame
   * - outstanding reads
     - never more than 128
   * - reads of a frame
     - in ``resetgeometry``, each frame of one tile is read exactly once for
       every line and group of the tile's ranges, as *Whimbrel-MCI
       specification*, section "Window", gives them
   * - output rate
     - in ``workload``, the slowest link needs at most 4.001 cycles per pair
       after its first 256 words, and in ``edgephase`` every strip of every
       link does
   * - frames on each link
     - in ``linkswap`` and ``idleswap``, every word arrives within a bounded
       time, the lanes whose frames each link carried follow the expected
       order, and no ``SOF`` word splits or cuts short a frame
   * - frame-end marks
     - no lane has more tiles taken and not yet ended at its link than the
       steering unit's 16 marks. The check runs only with ``tb/run_bench.sh``,
       not in sign-off's bench, because sign-off lets no bench reach inside
       the design
   * - pass-through
     - ``pt_out`` equals ``pt_in`` of three cycles earlier on every bit and
       every cycle, from the fourth cycle of the run, through resets;
       ``pt_in`` is random every cycle
   * - unknown values
     - from the sixth edge of the first reset on, ``out_valid``,
       ``vec_ready``, ``axi_arvalid`` and ``axi_rready`` are never unknown,
       whether ``rst_n`` is high or low
   * - read port through a reset
     - ``axi_arvalid`` and ``axi_rready`` are low at every edge from the fall
       of ``rst_n`` to edge 5 after its rise, and one eighth of a cycle after
       ``rst_n`` falls
   * - beat take rate
     - every beat is taken at the port within 4 cycles of the later of its
       offer and the lanes' predicted take of the beat eight places ahead
       (see below)
   * - ports held in reset
     - from edge 6 after ``rst_n`` falls to edge 5 after it rises,
       ``out_valid``, ``vec_ready``, ``axi_arvalid`` and ``axi_rready`` are
       low
   * - ports after reset
     - ``axi_rready`` and ``vec_ready`` are high at edge 6 after ``rst_n``
       rises
   * - words up to the fifth edge
     - a word held on a link at the fall stays valid and stable at edges 1 to
       5; words transferred at edges 1 to 5 are checked against the model
       like any other
   * - words after the fifth edge
     - after edge 5 the bench clears the model, the scoreboard, the steering
       map and the words not yet sent, so every later word on a link must be
       a word of the new traffic, from its first word on
   * - first transfers after reset
     - in the ``reset`` run, the first vector word is taken at edge 6 after
       the rise, where ``vec_ready`` is first high, and the first read's beat,
       offered in the cycle after the read, is taken at once

Edges are counted from the first rising edge of ``clk`` after ``rst_n``
changes, and the bench changes ``rst_n`` on a falling edge. The bench samples
a port at an edge before the design's registers change, so it sees at edge 6
what the design did at edge 5. When ``rst_n`` is low for fewer than five
edges, the block still runs at the first edges after the rise, and the ports
are held from edge 6 after the fall to edge 5 after the rise.

The take-rate bound follows the landing rules of *Whimbrel-MCI
specification*, section "Loads". The bench predicts when each lane takes each
beat: in port order, one beat a cycle at most, two cycles apart for one lane,
and no sooner than 10 cycles after the previous beat into the same landing
entry (frame and line parity). The 10 cycles are the 8 cycles of a beat's
write slots plus the landing register and the ``ld_ready`` register. The
return buffer holds eight beats, so a beat must find room once the lane has
taken the beat eight places ahead of it. Over the runs below, no beat was
taken more than one cycle after its bound. A lane that writes its beats at
half rate is late by 6 or more cycles within a few beats.

Runs
----

The runs are given as ``+test=NAME``. The last column names the findings of
*Whimbrel-MCI design review* that the run covers. Sign-off takes at most
twelve runs from the design file, so the later runs stand in the sign-off
configurations as extra benches of the same testbench: ``sharedlink``,
``latesteer``, ``stall``, ``resetgeometry``, ``lateline``, ``linkswap``,
``idleswap``, ``edgephase`` and ``rangeback`` in the top's (six-lane, ECO and
eight-lane), and ``resetgeometry``, ``lateline`` and ``rangeback`` in the
lane's. The sign-off bench check runs the design file's twelve, while the
coverage and mutant checks and ``tb/run_bench.sh`` run all twenty-one
(fifteen for the lane). Note that a release run of sign-off counts the
design file's runs alone.
``sharedlink``, ``latesteer``, ``linkswap`` and ``idleswap`` follow
*Whimbrel-MCI interface*, section "Output steering". ``stall``,
``resetgeometry``, ``lateline`` and ``rangeback`` were written for mutants
that the other runs left alive, and ``edgephase`` for the read port's rate at
phases near 0 and 64.

.. list-table::
   :header-rows: 1
   :widths: 13 47 28 12

   * - Run
     - Stimulus
     - Reached and checked besides the words
     - Findings
   * - ``workload``
     - every lane, two frames of 4 by 2 tiles each, a new base vector at
       every tile (zoom, tilt and jitter of a few quarter pixels), phase 30
       to 34, every link ready, latency 100 with bunches of 16
     - prints ``FIGURE cycles_per_pair``, the mean cycles between words on
       the slowest link after its first 256 words, which must not exceed
       4.001; four or more beats back to back
     - R1, R3, S3
   * - ``backpressure``
     - every lane, two frames of 3 by 2 tiles, ``out_ready`` high 60% of
       cycles, gaps in ``vec_valid``; each link held for 120 cycles in turn,
       so that every output buffer fills; then link 5 is held off until the
       stream stops, and released
     - every other lane finishes all the tiles it took, the stream stops at
       a word for lane 5, link 5 sends nothing while held, all words arrive
       after the release; ``axi_rready`` falls
     - R11
   * - ``reset``
     - reset of six edges in mid-traffic with 16 or more reads outstanding
       and a vector word offered, then new traffic offered from edge 6 of the
       reset without ``PHASE`` or ``THRESH`` words; then links exchanged by
       ``STEER``, link 0 held with a word waiting, and a reset of five edges
       while read data return, with link 0 released at edge 2
     - vector words taken at edges 1 to 5 of the first reset, the held word
       of link 0 sent at edges 1 to 5 of the second; after each reset the
       first vector word is taken at the edge where ``vec_ready`` is first
       high and the first read is answered in the next cycle; the reset
       values of the configuration and the steering map apply afterwards
     - R7, R8, S4
   * - ``config``
     - channel 0: zero base, ``PHASE`` 16 then 48 within a strip, ``THRESH``
       changed within the strip; channels 1 and 2: three frames back to back
       with new sizes, strides and frame addresses while tiles are in flight;
       lanes 3 and 4 exchange links between two frames and change back
       after the next; then the map is rotated by one to six places, with
       one tile per lane between the ``STEER`` words
     - three frames on each exchanged lane, every lane on every link
     - R4, R9, S2
   * - ``errors``
     - four channels, beats in error for two lines of one frame, for one
       group of every line, and for a whole frame; source bits 63:62
       random; ``axi_arready`` high 80% of cycles
     - words with and without ``ERR``
     -
   * - ``edges``
     - five cases, two frames per lane, so that every lane meets two of
       them: large base vectors past the left and right edges, past the top
       and bottom, diagonal at phase 0, random large vectors at phase 5, and
       a 1 by 1 frame with zero vectors at phase 63
     - clamped positions at all four edges, substitution of the last
       pair-column and of the last line
     - R6
   * - ``jump``
     - lane 2 alone, a base jump of 480 quarter pixels within an 8-tile strip
       and back, then a jump of 200 quarter lines within a strip; latency
       exactly 100
     - a tile whose base moves by more than half the window; no gap on the
       link exceeds 1,024 cycles plus the latency
     - R3
   * - ``occlusion``
     - four channels; channel 1 with flat keys of 600 (frame A) and 450
       (frame B), disagreement at and one above ``T_dis``, ``T_key`` at the
       tie (300) and then one below; channel 2 the same for uncovered
       pairs; channels 0 and 3 random keys with low thresholds
     - covered and uncovered pairs, key sums exactly at the threshold,
       disagreement at ``T_dis``, disagreement without a key edge
     - R5
   * - ``lanebunch``
     - each lane alone in turn (lane 0 with 4 by 2 tiles, the others with 2
       by 2), base moving by about a line per tile, bunches of 64
     - four or more beats back to back, two reads of one frame and line
       parity in a row, ``axi_rready`` falls, beats held back by the take
       rate of every lane
     - S1, S3
   * - ``stream``
     - ``STEER`` with a rotated map before any tile, 40 words of unused kinds
       and ignored registers, a tile for each channel that the build lacks, 30% of candidate offsets beyond their bounds,
       latency 300, gaps in ``vec_valid``
     - dropped words, clamped offsets; 128 reads outstanding
     -
   * - ``shortreset``
     - ``rst_n`` low for two edges, the shortest reset that *Whimbrel-MCI
       interface* allows, in mid-traffic with reads outstanding, after
       ``axi_arready`` has been held low until a read waited four cycles;
       new traffic from edge 6
     - vector words taken at edges 1 to 5, a read waiting when ``rst_n``
       falls
     - R8
   * - ``bounds``
     - every lane, two frames of 2 by 3 tiles, phases from 0, 1, 2, 3, 16,
       31, 48, 58, 60, 61, 62 and 63 spread over the lanes, base 40 quarter
       lines with up to 120 more or less at each tile, primary vertical
       offsets at 28 or beyond (up in the top row of blocks and down in the
       bottom row, four times in five), thresholds at their reset values
     - vertical offsets clamped to the bound, fetches of the first and last
       line of a tile's range
     -
   * - ``sharedlink``
     - frames of 2 by 1 tiles; lanes 2 and 3 steered onto link 1, which lane
       1 keeps for another two frames; then lane 1 moved to link 2, lane 3
       sent back to link 3 while it waits, and the map restored; then lane 4
       steered onto link 0 with three frames on every lane, and a reset of
       six edges
     - lanes 2 and 3 send nothing and links 2 and 3 stay idle while lane 1
       keeps link 1, link 1 passes to lane 2 (the lower waiting lane) and
       link 2 to lane 1, lane 3 then sends its held frame on link 3, the
       stream stops at a word for lane 4 after every other lane has
       finished its tiles, all words arrive after the reset
     - S2
   * - ``latesteer``
     - lanes 0 and 1, frames of 1 by 1 tile; link 1 held with the last two
       words of a frame of lane 1 in its buffer, then released with a
       ``STEER`` word that moves lane 1 onto link 0, which lane 0 keeps, sent
       from two cycles before to two cycles after the release; then links 0
       and 1 exchanged, and the map restored
     - every frame whole on one link, the next frame of lane 1 starting on
       link 1 at some offsets and waiting for link 0 at others
     - S2
   * - ``stall``
     - lanes 0 and 1, three frames of 4 by 2 tiles each; the other lanes
       frames of one tile without ``PHASE`` and ``THRESH`` words, whose
       frame addresses lie 128 or 192 bytes into their slot and whose
       stride is 384 bytes, so bit 7 is set in both; every word of lanes 0
       and 1 is followed in the stream by two words of the other lanes
     - words taken at an edge after which ``vec_ready`` is low, that is, as
       the stream stops at a full lane; among them a ``BASE_A``,
       ``BASE_B`` or ``GEOMETRY`` word with bit 7 set that the lane's next
       tile uses
     -
   * - ``resetgeometry``
     - every lane, a frame of 2 by 1 tiles and then a ``GEOMETRY`` word of
       four strips with no tile after it; a reset of six edges; then
       ``BASE_A`` and ``BASE_B`` and a frame of one tile at the reset
       geometry (stride 0), base 40 quarter lines down, vertical candidates
       at or beyond their bounds, phase 4n on lane n
     - positions clamped at the bottom of the new frames; the reads of each
       new frame counted against its ranges, since every line of a frame
       with a stride of 0 has the same address
     - R6, R8
   * - ``lateline``
     - every lane, a frame of 4 by 1 tiles at phase 0 whose base moves up by
       4 quarter lines (one line of frame B) at each tile, both candidates
       of every block at (60, -28), latency 1,500 with bunches of 512
     - every lane waits for loads inside its frame; a tile's only new line
       in a resident group is the first line that its first pair reads
     - R3
   * - ``linkswap``
     - frames of 2 by 1 tiles; the links of lanes 4 and 5 exchanged while
       every lane is in its first frame, then lane 4's next three frames
       sent ahead of lane 5's next one
     - lane 4 moves to link 5 once lane 5 has sent the last word of its
       frame, and lane 5 then takes link 4
     - S2
   * - ``idleswap``
     - lane 0 steered onto link 4 while lane 4 has no frame under way and
       gets no further frame, once after lane 4's frame and once as the
       first word after a reset that cuts a frame of lane 4
     - lane 0's two frames on link 4 both times
     - S2
   * - ``edgephase``
     - every lane, a frame of 8 by 3 tiles (stride 1,024 bytes), a steady
       base vector, random candidate offsets within the bounds and random
       thresholds; four passes: each lane at its own phase (even lanes from
       1 to 10 and odd lanes from 57 to 63, then the reverse), then all
       lanes at one phase near 0 and then at one near 64; tiles sent round
       robin, every beat returned 100 cycles after its read, every link
       ready
     - prints ``FIGURE edge_cycles_per_pair``, the slowest strip's cycles
       per pair, and the read port's beats per cycle over the same windows
       as ``FIGURE read_port_use`` (``read_port_use_middle`` for the middle
       strips)
     - R1
   * - ``rangeback``
     - every lane, two frames of 1 by 4 tiles without jitter or wild
       offsets. In the first (phase 0) the base vector keeps frame B's
       lines at 1 to 31 in the even strips and at 2 to 32 in the odd ones;
       the second (phase 63) does the same to frame A. The other frame of
       each moves down a strip at a time
     - tiles whose range moves back into resident lines while the group's
       lines fit 32; no line of a frame is read twice, and each frame's
       reads equal the lines of its groups (the union of its tiles' ranges)
     - R3, R9

Model self-test
---------------

``tb/mci_model_selftest.sv`` runs these hand-worked cases through the model.
Each tile is a 1 by 1 frame (16 pair-columns, 16 lines) with frame A at
``0x1000``, frame B at ``0x100000`` and a stride of 1,024 bytes.

Vector scaling, ``oA = (-(v ph) + 8) >> 4`` and ``oB = (v (64 - ph) + 8) >>
4``:

.. list-table::
   :header-rows: 1

   * - v
     - ph
     - oA
     - oB
   * - 13
     - 20
     - (-260 + 8) >> 4 = -16
     - (572 + 8) >> 4 = 36
   * - -7
     - 63
     - (441 + 8) >> 4 = 28
     - (-7 + 8) >> 4 = 0
   * - -1
     - 32
     - (32 + 8) >> 4 = 2
     - (-32 + 8) >> 4 = -2

Bilinear fetch and blend. Phase 16, primary vector (6, -5), frame B flat at
64, frame A zero except four words. For pair-column 2, line 3: ``oA`` is
(-6, 5), so ``P0`` = 58, ``P1`` = 74 and ``Q`` = 53, giving ``c`` = 1,
``x0`` = 26, ``x1`` = 42, ``r`` = 3 and ``fy`` = 5. The even pixel uses
``k`` = 1 and ``f`` = 10, the odd pixel ``k`` = 2 and ``f`` = 10.

.. list-table::
   :header-rows: 1

   * - Word (column, line)
     - Y0
     - Y1
     - Cb
     - E1
   * - (1, 3)
     - 100
     - 200
     - 64
     - 0
   * - (2, 3)
     - 300
     - 400
     - 320
     - 0
   * - (1, 4)
     - 500
     - 600
     - 128
     - 1
   * - (2, 4)
     - 700
     - 800
     - 512
     - 0

In frame A, Y0 = (66 x 200 + 110 x 300 + 30 x 600 + 50 x 700 + 128) >> 8 =
388, Y1 = (66 x 300 + 110 x 400 + 30 x 700 + 50 x 800 + 128) >> 8 = 488, and
Cb = (66 x 64 + 286 x 320 + 30 x 128 + 130 x 512 + 256) >> 9 = 325. Blended
with weight 16, the output is Y0 = (388 x 48 + 64 x 16 + 32) >> 6 = 307,
Y1 = 382, Cb = 260, and 16 for Cr, K0 and K1. E0 is 1 from the odd pixel of
word (1, 4), which has weight because ``fy`` > 0, and E1 is 0.

Occlusion at phase 32, frame A flat at 940 with both edge flags set, frame B
flat at 64, primary offset (0, 0), background (4, 0), so D = 4:

.. list-table::
   :header-rows: 1

   * - T_dis, T_key
     - Class
     - Output samples
     - OCC
   * - 0, 100
     - covered (1880 > 128 + 100)
     - 940, from frame A of the background
     - 1
   * - 0, 1752
     - normal (1880 = 128 + 1752)
     - (940 x 32 + 64 x 32 + 32) >> 6 = 502
     - 0
   * - 4, 100
     - normal (D is not above T_dis)
     - 502
     - 0

With the frames exchanged (A at 64, B at 940 with edges) and thresholds 0 and
100 the pair is uncovered and takes 940 from frame B, with OCC set.

Edges. At phase 0 with zero vectors, pair-column 15 and line 15 read word
(15, 15) alone: ``c'`` = ``c`` and ``r'`` = ``r`` are substituted with zero
weight, so the samples equal the source word, and the edge flags are the OR
of both frames' flags. At phase 63 with a primary offset of -60, pair-column 0
gives ``oB`` = (-60 + 8) >> 4 = -4, which is clamped to ``P0`` = 0.

The self-test prints ``14 passed, 0 failed``. With the blend's rounding
constant changed from 32 to 31 in a copy of the model, the ``edges`` run
fails at its first word (link 1, Y0 454 from the design against 453), which
shows that the word check catches a one-step rounding error.

Results
-------

Measured with six lanes at commit ``4e13cee``, seed 1, in Verilator 5.046,
by the sign-off bench check (``signoff run signoff/mci_top.toml --only
design,bench,mutants,coverage -j 3``). The twelve runs take 9.1 s together
there (5.7 s with ``tb/run_bench.sh``), and every run passes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Run
     - Cycles
     - Time
     - Words checked
     - Result
   * - ``workload``
     - 17,460
     - 1.1 s
     - 24,576
     - cycles_per_pair 4.000 on every link
   * - ``backpressure``
     - 19,782
     - 1.4 s
     - 18,432
     - the stream stopped 5,649 cycles after the hold
   * - ``reset``
     - 11,533
     - 0.7 s
     - 11,867
     - 5 vector words and 6 output words transferred at edges 1 to 5 of
       the first reset, 7 output words at those of the second; first vector
       word at edge 6 after each rise, first beat taken in the cycle after
       its read
   * - ``shortreset``
     - 7,051
     - 0.4 s
     - 7,828
     - a read waiting for 38 cycles at the fall, 5 vector words and 6
       output words transferred at edges 1 to 5
   * - ``config``
     - 20,172
     - 1.1 s
     - 21,504
     - every lane took every link
   * - ``errors``
     - 7,344
     - 0.5 s
     - 6,144
     - 2,044 words with ``ERR``
   * - ``edges``
     - 9,100
     - 0.4 s
     - 9,984
     - clamps at all four edges
   * - ``jump``
     - 22,064
     - 1.0 s
     - 5,120
     - longest gap 328 cycles against a bound of 1,125
   * - ``occlusion``
     - 7,332
     - 0.4 s
     - 6,144
     - 622 pairs at the key tie
   * - ``lanebunch``
     - 33,780
     - 1.2 s
     - 7,168
     - 14 beats back to back, beats held back by every lane's take rate
   * - ``stream``
     - 6,672
     - 0.4 s
     - 6,144
     - 128 reads outstanding
   * - ``bounds``
     - 15,336
     - 0.8 s
     - 18,432
     - 305 offsets clamped, 6,236 positions clamped at the top and 8,072
       at the bottom

The four-state simulator (``tools/bench_fourstate.sh``) passed the ten runs
of commit ``655c741``. It was not run on this bench.

Before these checks were aligned with *Whimbrel-MCI interface*, section
"Reset", a copy of the RTL with one more register stage in the reset tree
failed at edge 6 after the rise (``axi_rready`` and ``vec_ready`` still low),
a copy with one stage fewer failed at edge 5 after the rise (``vec_ready``
high while the block should be held), and a copy without the ``rst_n`` gate
on ``axi_rready`` failed at edge 3 of the reset. These copies stood in the
build folder only.

Two-edge reset
~~~~~~~~~~~~~~

At commit ``655c741`` the ``shortreset`` run failed. ``rst_n`` was low for
two edges, and the block took its reset at edge 5 after the fall, which is
edge 3 after the rise, so the loader still ran at edges 3 and 4 and the
fabric accepted a read. Its beat came back after the reset and answered the
first new read, and the first wrong word followed on link 0 (lane 0, tile
(0, 0), Y0 964 where the model gives 736). Since commit ``f7ac366`` the read
port stays low until the reset has passed the tree, and the run passes and is
in the sign-off list.

The mutant draw of ``f7ac366`` then showed that no check looked at the port
between the rise and edge 5 after it. With the synchronizer's output left out
of the port gate, ``axi_arvalid`` and ``axi_rready`` rose at edge 1 after the
rise. The read port check now covers every edge up to edge 5 after the rise,
and ``shortreset`` holds ``axi_arready`` low before the reset so that a read
waits when ``rst_n`` falls. With that mutant the run fails at edge 1 after
the rise (cycle 1,712).

Two lanes on one link
~~~~~~~~~~~~~~~~~~~~~

Measured with ``tb/run_bench.sh`` on the RTL of commit ``0e677f0``, seed 1.
``sharedlink`` passes in 24,031 cycles (0.9 s) with 18,688 words checked.
While lane 1 kept link 1, lanes 2 and 3 held frames of 512 words each, and
links 2 and 3 carried nothing after their first frame. Once lane 1 had moved,
link 1 passed to lane 2, and lane 3 waited until it was sent back to link 3.
With lane 4 steered onto link 0, the stream stopped at a word for lane 4,
6,804 cycles after the ``STEER`` word and after every other lane had finished
its tiles. All thirteen runs pass, in 9.3 s together.

Two copies of the steering unit, kept in the build folder only, show the
run's checks failing. In the first, a stopped lane could take a link that
another lane holds. Link 1 then carried the OR of the words of lanes 1 and 2,
and ``sharedlink`` failed at cycle 2,518 in the middle of a frame of lane 1
(``config`` and ``reset`` failed as well). In the second, a free link went to
the highest-numbered waiting lane. Only ``sharedlink`` failed, at cycle
11,100, because link 1 had passed to lane 3.

``latesteer`` repeats one case five times, with the ``STEER`` word sent from
two cycles before to two cycles after the edge that releases link 1. On the
RTL of the freeze (commit ``f7ac366``) it failed. Sent at that edge (cycle
19,996), the word reached the steering unit in the cycle in which lane 1
handed the ``SOF`` word of its next frame to link 1. That word went out on
link 1, and lane 1 stopped at the second word of the frame. When lane 0 left
link 0 at its next ``SOF`` word, lane 1 took link 0 and sent the rest of its
frame there without ``SOF``, after the last frame of lane 0. Lane 0 started
its frame on link 1 after the lone ``SOF`` word of lane 1:

.. code-block:: text

   ERROR at cycle 20678: link 0: unexpected word 003e8cdbe0866d58b (Y0 395 Y1 437 Cb 134 Cr 760 K0 205 K1 250 E 00 OCC 0 SOF 0 SOS 0 ERR 0)
   ERROR at cycle 20678: link 1 lane 1 frame 10 tile (0, 0) pair-column 0 line 1: got 1f2217de909ec0fc4, expected 003e8cdbe0866d58b

The steering unit decided that a lane moves from the ``SOF`` bit of the word
at the lane's output, also in the cycle in which ``lo_ready`` handed that
word to the old link. Two links then carried one frame, and one link the
words of two lanes, which harms the link, so the RTL changed after the
freeze: ``moving`` in ``mci_out_steer`` also needs ``lo_ready`` low (see the
run record of the steering change). With it, measured with
``tb/run_bench.sh`` on that RTL, ``latesteer`` passes in 39,008 cycles with
8,960 words checked. Three of its five frames started on link 1 and two
waited for link 0, so the five offsets span the hand-over. All fourteen runs
pass, in 9.9 s together.

Runs for surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured with ``tb/run_bench.sh`` on the RTL of commit ``e80b931``, seed 1.
All seventeen runs pass, in 13.7 s together. The fourteen earlier runs give
the same cycles, words and reads as before, and ``workload`` still gives
4.000 cycles per pair. The lane's fourteen pass on its design file, and the
ECO build's seventeen and fourteen pass on the patched RTL and bench
(``designs/mci_top_eco.json`` and ``designs/mci_lane_eco.json``). In the
four-state simulator (``tools/bench_fourstate.sh``) ``stall``,
``resetgeometry``, ``lateline`` and ``workload`` pass with the same counts.
The ECO configurations' mutant checks at ``e80b931`` catch 28 of 30 and 20
of 20 at the top, with the same two survivors as the frozen top, and 27 of 30
and 19 of 20 at the lane, where the occlusion unit's survivor is set aside.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Run
     - Cycles
     - Time
     - Words checked
     - Result
   * - ``stall``
     - 25,808
     - 1.3 s
     - 31,744
     - 74 words taken as the stream stopped, 13 of them frame addresses or
       strides with bit 7 set that a tile used (8, 12 and 8 at seeds 2 to 4)
   * - ``resetgeometry``
     - 5,107
     - 0.2 s
     - 4,608
     - 26 to 32 reads per frame after the reset, each equal to the lines
       times the groups of its tile's ranges
   * - ``lateline``
     - 21,976
     - 0.9 s
     - 6,144
     - longest gap 1,980 to 2,076 cycles on every link

Link exchanges and the read port at phase edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured with ``tb/run_bench.sh`` on the RTL of commit ``a994e3c``, seed 1.
All twenty runs pass, in 15.2 s together, and ``workload`` still gives
4.000 cycles per pair.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Run
     - Cycles
     - Time
     - Words checked
     - Result
   * - ``linkswap``
     - 9,000
     - 0.4 s
     - 7,168
     - link 4 carried frames of lanes 4 and 5, link 5 of lanes 5, 4, 4 and 4
   * - ``idleswap``
     - 13,015
     - 0.8 s
     - 5,377
     - link 4 carried frames of lanes 4, 0 and 0, and after the reset of
       lanes 0 and 0
   * - ``edgephase``
     - 103,292
     - 3.5 s
     - 147,456
     - 4.000 cycles per pair in the slowest strip, read port use 0.467
       (0.544 in the middle strips)

``linkswap`` and ``idleswap`` fail with the RTL of release 1.4's commit
``441bfa8``, where a lane gave up its link only at its next ``SOF`` word. The
block stops there with 1,280 and 1,024 words left. Both runs also pass in the
ECO build and in the eight-lane derivative.

``edgephase`` fails with the RTL of ``441bfa8`` (4.080 cycles per pair with
six lanes and 4.062 with eight lanes, at seed 1). With the loader's final
rule of ``a994e3c``, under which no lane is granted twice within five cycles,
it passes at 4.000 for seeds 1 to 12 with six and with eight lanes. The
eight-lane derivative uses about 62% of the read port at seed 1 (72% in the
middle strips). No setting of this run reached the 78% that *Whimbrel-MCI
specification*, section "Sizes", gives for eight lanes, because strips 0
and 2 are clipped by the frame's edges and the end of each strip has no
loads left.

The mark check found at most 7 tiles open in one lane over the twenty runs
(in ``config``, ``jump`` and ``lanebunch``). With its limit set to 2 in a
scratch build, ``linkswap`` fails at cycle 534.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's checks (``--only lock,design,bench,mutants,coverage -j 4``) at
commit ``b1e3e7c``, before the runs of "Runs for surviving mutants", and at
``e80b931``, after them (runs ``top-fn-1``, ``top-fn-2`` and ``lane-fn-2``
of the run table). The RTL is the same at both commits, so the draws are the
same. The lane's design is tested where it stands, in
``dut.u_lane0``, and has a draw of its own. No mutant that was caught at
``b1e3e7c`` survives at ``e80b931``.

.. list-table::
   :header-rows: 1

   * - Check
     - Top, ``b1e3e7c``
     - Top, ``e80b931``
     - Lane, ``b1e3e7c``
     - Lane, ``e80b931``
     - Bar
   * - line coverage
     - 99.6% (985 of 989)
     - 99.6% (985 of 989)
     - 99.5% (773 of 777)
     - 99.5% (773 of 777)
     - 90%
   * - branch coverage
     - 99.2% (354 of 357)
     - 99.2% (354 of 357)
     - 98.9% (279 of 282)
     - 98.9% (279 of 282)
     - 90%
   * - mutants over all modules
     - 27 of 30 caught (90%)
     - 28 of 30 caught (93.3%)
     - 26 of 30 caught (86.7%), 1 more proved equivalent
     - 27 of 30 caught (90%), 1 more proved equivalent
     - 85%
   * - mutants in control logic
     - 19 of 20 caught (95%)
     - 20 of 20 caught (100%)
     - 16 of 20 caught (80%)
     - 18 of 20 caught (90%)
     - 70%

A release run counts the design file's runs alone. By those, the top's
mutant figures at ``e80b931`` stay at 90% and 95%, since ``stall`` and
``resetgeometry`` are extra benches, and the lane's are 90% and 85%, since
``lateline`` is one too.

The whole sign-offs of release 1.2 (commit ``f0f4835``, runs ``top-29`` and
``lane-12``) and release 1.3 (commit ``818ac4e``, runs ``top-33`` and
``lane-16``), with the RTL and bench of ``e80b931``, gave the same figures:
top 28 of 30 and 20 of 20, lane 27 of 30 and 18 of 20, and the same coverage.

The code not reached is the ``default`` arm of the lane control's word
decode, since the distributor drops words of unused kinds before any lane,
the window manager's wait at a full checkpoint queue (four checkpoints
pending), and its clamp of a negative last reader. No exclusion is used.

Three survivors of the top's draw at ``f7ac366`` are now caught. Each new
check was seen to fail on its mutant before the runs were recorded:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Caught by
   * - synchronizer output stuck at 1 in the port gate (``reset_clear``)
     - the read port check in ``shortreset``, at edge 1 after the rise
   * - one write slot of lane 1's frame store A taken away (``>= 2'd2``
       becomes ``>= 2'd3``)
     - the beat take-rate bound, in ``lanebunch`` when lane 1 runs alone
       (9 cycles late) and in ``workload``
   * - bit 6 of ``scaled_y[1]`` inverted in the window manager (lane 1),
       which moves frame B's line range by a quarter line
     - ``bounds``: at tile (0, 1) of lane 1's second frame the last line of
       the range was not loaded, and line 31 of pair-column 0 read a stale
       word. Five seeds of six catch it.

The draws at ``b1e3e7c`` left four survivors at the top and eight at the
lane, the same as at ``4e13cee``. Each was worked to a failing input that
*Whimbrel-MCI interface* allows, or to the reason why none exists. Every new check was seen to fail
on a copy of the RTL with the mutant applied by hand to the instance that the
draw named (lane 3 or lane 4 of the top's draw, lane 0 of the lane's), run
with ``tb/run_bench.sh`` from the build folder. The copies stand in no
commit. Five are now caught:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Failing input and check
     - First failing line on the copy
   * - bit 7 of the distributor's spare word stuck at 0 (top)
     - ``stall``: a ``BASE_A`` word with bit 7 set, taken as the stream
       stops, reaches the lane without it, and the lane reads 128 bytes to
       the left of its frame
     - ``read address 0000002023000040 is outside every configured frame``,
       at cycle 7,721 (lane 2, frame 6, base at offset ``0xc0``)
   * - the configuration enable of ``config_height`` stuck at 1 (lane 3,
       control)
     - ``resetgeometry``: the head of the lane's queue still holds the
       ``GEOMETRY`` word of four strips after the reset, so the frame at the
       reset geometry is taken as 64 lines high and its lane loads lines
       below line 15
     - ``lane 3 frame B: 56 reads for a frame of one tile whose ranges hold
       26 lines and groups``, at cycle 5,143
   * - bit 12 of ``raw_last`` inverted where it gives ``group_last`` (lane
       0)
     - ``workload``: every tile loads its groups up to the frame's last and
       waits for slots that its own columns still hold
     - ``link 0: 5.763 cycles per pair, more than 4.001``, at cycle 23,984
   * - ``take_config`` inverted where it sets and clears ``config_moved``
       (lane 0, control)
     - ``workload``: ``config_moved`` is set by the first tile (0, 0) and
       never cleared, so every tile starts a new epoch and reloads the window
     - ``link 0: 5.855 cycles per pair, more than 4.001``, at cycle 24,340
   * - bit 0 of the constant in the ``mark_pop`` comparison inverted (lane
       0, frame B, control). The constant is one bit wide after synthesis,
       so the comparison becomes ``>= -1``, and a checkpoint is released
       when every beat but its last has landed
     - ``lateline``: read data arrive in bunches of 512 cycles, so the last
       beat of a checkpoint can come a bunch after the others. The first
       pairs of the next columns read its line, the top line of the tile,
       before it lands
     - ``link 0 lane 0 frame 1 tile (0, 0) pair-column 11 line 12: got
       00af9e0022869f239, expected 02af9e0022869f239``, at cycle 7,988.
       Only ``E1`` differs, since frame B has weight 0 at phase 0

These survive, and no allowed input shows them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run catches it
   * - bit 2 of the frame A product ``stage2_product_x`` stuck at 0
       (lane 4, vector scaling)
     - Equivalent. Both positions add the product to a value whose low four
       bits are 8, then shift right by four, so product bits 2 to 0 never
       reach the result. ``make proofs`` proves this by SAT in Yosys on a
       model of that sum and shows that the proof fails with bit 3 cut too.
   * - bit 1 of the window's ``slot_valid`` set at every slot take (lane 3,
       frame B)
     - ``slot_valid[1]`` then rises before slot 1 is first taken after a
       reset. It matters only while slot 1 is not stale, and the first tile
       after a reset always starts a new epoch, which marks every slot
       stale: without a ``BASE_A``, ``BASE_B`` or ``GEOMETRY`` word the
       frame has the reset geometry of one tile, so that tile is tile
       (0, 0), and any of those words starts an epoch itself. Taking slot 1
       clears its stale mark and sets ``slot_valid[1]`` in the design too.
   * - bit 0 of the constant in ``last_reader_raw < 0`` inverted (lane 0,
       frame B)
     - Equivalent. The constant is one bit wide after synthesis, so the
       clamp becomes ``< -1`` and differs only at a raw last reader of -1.
       A raw last reader below 0 needs the tile's first group to be clipped
       at the frame's right edge, and that group is the frame's last, which
       the clamp passes over. ``make proofs`` proves by SAT in Yosys, on a
       model of the clamp, that every group that the cursor visits gives the
       same column, and finds a counterexample once the groups before the
       tile's first count too.
   * - bit 0 of the checkpoint sequence stuck at 0 where ``ready_seq``
       takes it (lane 0, frame A)
     - The fetch gate then holds a column one checkpoint longer at odd
       sequence values. Only the time at which a fetch may start changes,
       never the data it reads or the order of words. The bench bounds the
       rate only in ``workload``, where the window loads a group ahead, and
       the copy still gave 4.000 cycles per pair there and passed ``jump``
       and ``lateline``.
   * - ``building`` set by reset (lane 0)
     - A lane then takes block words that arrive after a reset and before
       any tile header. The stream format has every block word follow its
       tile header in its channel, and a reset clears every queue, so no
       allowed stream sends such a word.
   * - the valid term of the occlusion unit's primary load stuck at 1 (lane
       0, control)
     - The primary registers then also load while ``in_cand`` is low with
       no valid pair. ``in_cand`` is low only with a valid primary
       candidate and from a reset to the first pair, and the registers are
       read only by the background candidate, one cycle after its own
       primary. Every read therefore sees the primary of its own pair, and
       only the clock gate's activity changes.
   * - the ``state == CHECK`` enable of ``below_end`` inverted (lane 0,
       frame A)
     - ``below_end`` then loads in every state but ``CHECK``. Its inputs,
       the tile's line range and the slot's first line, do not change
       between ``CHECK`` and ``DECIDE``, where a slot take reads it, so the
       value read is the same. The equivalence is sequential, and no short
       proof of it was written.

The mutant checks of the eight-lane derivative at commit ``4132f01`` left two
more survivors, both in the window manager and neither equivalent. Each
loads again some lines that the design loads once, and no earlier run counted
the reads of a frame of more than one tile. ``rangeback`` was written for
them. Each mutant was applied by hand to a copy of the
eight-lane RTL, in the instance and frame that the draw named, and the copy
was run with ``tb/run_bench.sh`` from the build folder. The copies stand in no
commit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Failing input and check
     - First failing line on the copy
   * - ``take_slot`` stuck at 1 as the condition of ``if (match)`` where it
       sets ``first_low`` (lane draw, lane 0, frame A). Both arms give
       ``tile_low``, so the two merge into one select on ``take_slot``, and
       the mutant holds it. ``first_low`` then takes ``tile_low`` in every
       cycle, also where the cursor moves the second interval into the
       first
     - ``rangeback``: in the frame that moves down a strip at a time, a tile
       that does not fit loads the lines above the slot's range from its
       own first line, which the tile before it loaded
     - ``lane 0 frame A: line 16 of group 0 read again in its frame
       (address 0000002000000c00)``, at cycle 1,515
   * - the value after ``if (fits)`` stuck at 1 where a slot take sets
       ``slot_low`` (top draw, lane 7, frame B). The later assignment of
       ``tile_low`` then wins at every take, also where the range fits and
       the slot should keep ``union_low``. A tile whose first line lies
       lower in the frame than the slot's makes the slot forget the
       resident lines above it
     - ``rangeback``: the tile of strip 1 moves frame B's lines from 1 to 31
       to 2 to 32, and the tile of strip 2, back at 1 to 31, loads line 1
       again
     - ``lane 7 frame B: line 1 of group 0 read again in its frame
       (address 0000002070400100)``, at cycle 2,031, and ``66 reads for 64
       lines in its groups`` at the end of the run

The second mutant can also judge a later tile to fit where the design waits
for the slot to be free. Whether its loads can then replace a line that an
earlier tile still reads was neither run nor proved.

With ``rangeback`` in the sign-off configurations, sign-off's mutant check
(``--only mutants -j 4``, runs ``mut8-lane-1`` and ``mut8-top-1``) catches
both, each by ``rangeback``, and gives
every other mutant of both draws the verdict it had before. The eight-lane
lane then catches 27 of 30 (90%) and 18 of 20 in control logic (90%), and
the eight-lane top 28 of 30 (93.3%) and 20 of 20 (100%). A release run counts
the design file's runs alone, so there both mutants survive, and the figures
over all modules stay at 86.7% for the lane and 90% for the top.

Measured with ``tb/run_bench.sh`` on the RTL of commit ``4132f01``, seed 1.
All twenty-one top runs pass in the six-lane build, in ``make eco-bench`` and
in ``make eight-bench``, and all fifteen lane runs pass on the six-lane and
eight-lane lane design files. The eight-lane top's twelve design file runs
give the same cycles, words and reads as in sign-off's bench check at
``4132f01``. In the four-state simulator (``tools/bench_fourstate.sh
+test=rangeback``) the run passes on the six-lane top with the same counts.

.. list-table::
   :header-rows: 1
   :widths: 22 13 12 14 39

   * - Build
     - Cycles
     - Time
     - Words checked
     - Result
   * - six lanes
     - 9,956
     - 0.3 s
     - 12,288
     - 2,304 reads, 128 for each frame that moves a strip at a time and
       64 for each that moves back
   * - eight lanes, top and lane
     - 10,256
     - 0.5 s
     - 16,384
     - 3,072 reads, the same per frame

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` runs ``tb/mci_xcheck_tb.sv`` in the four-state simulator.
Every input is unknown for four cycles, ``rst_n`` is then low for eight edges
with the control inputs at rest, and 3,000 cycles of traffic follow on every
lane, with random ``out_ready`` and ``axi_arready``, gaps in ``vec_valid`` and
unknown data wherever a valid is low. ``axi_arvalid``, ``axi_rready``,
``vec_ready`` and ``out_valid`` must be known from edge 6 after the fall, and
``lreq_valid``, ``ld_ready``, ``vin_ready`` and ``lo_valid`` of every lane from
the edge after the lane's own reset acts. ``axi_araddr`` and ``out_data``
must be known whenever their valid is high, and every link must carry 64
words or more. It passes at commit ``655c741`` with 3,000 and with 10,000
cycles. A copy of the RTL in which the output buffer's valid bits have no
reset failed at cycle 10 with ``lo_valid`` unknown on every lane, and exited
with 1.

Scan shift check
~~~~~~~~~~~~~~~~

``make lane-scan`` and ``make top-scan`` hold ``scan_en`` high and shift a
random pattern into every chain of the level's final netlist, with the kit's
cell models, for 6,000 cycles. The first known bit at ``scan_out`` gives the
chain's length and polarity, and every later bit must follow the pattern.
The length must equal the chain table of the layout.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
   * - lane, ``final/mci_lane.v``
     - 4 of 2,658 flops
     - pass, none inverted
   * - top, ``4_cts.v``, with the lane's ``final/mci_lane.v``
     - 24 lane chains of 2,658 flops, top chains of 1,626, 1,626, 1,626 and
       1,627 flops
     - pass, the last top chain inverted

The top's final netlist did not exist yet, so the top was checked at its
clock tree stage. A copy of the lane netlist with the scan input of one flop
tied to 0 failed: chain 2 shifted 1,777 flops against 2,658 in the table,
and the bits after did not follow the pattern.

Unit benches
------------

``tb/unit/run.sh`` builds each unit bench in Verilator with run-time models
of the kit's clock gate and the SRAM macro, runs it, and prints
``unit: PASS`` only when every run has printed ``PASS``. The benches are
``mci_vec_scale``, ``mci_bilinear``, ``mci_occlusion``, ``mci_blend``,
``mci_out_fifo``, ``mci_ptfeed``, ``mci_frame_store``, ``mci_lane``,
``mci_tile_loader``, ``mci_vec_dist``, ``mci_out_steer`` and ``mci_top``.
The lane's bench has eight runs and every other bench one.

The loader's bench predicts every grant from its own model of the request
slots, the spacing and the round robin, and compares the grant and
``lreq_ready`` with it in every cycle. Apart from the model, it fails on any
grant to a lane within four cycles of that lane's last grant. A lane alone
must get one read in every five cycles, two lanes two reads in every five
cycles, and all lanes together at least 0.9 reads a cycle, and the spacing
must have held lanes both while others waited and while they waited alone.

The distributor's bench keeps each channel's frame size from the
``GEOMETRY`` words it takes, 1 by 1 after reset, and checks that a header
handshake, and nothing else, is followed one cycle later by a pulse on
``tile_taken``, with ``tile_last`` set for the frame's last tile. It covers
headers before any ``GEOMETRY`` word and a reset in mid-stream.

The steering unit's bench drives frames of 256-word tiles with their header
pulses and last-tile marks, and compares ``lo_ready`` and every link's
output in every cycle with a model in which a lane gives up its link once it
has no frame under way and the lowest-numbered waiting lane takes a free
link. Its runs cover exchanges with a busy, a late and an idle holder, a
``STEER`` word at an ``SOF`` hand-over or while a lane waits, two and three
lanes on one link, entries 6 and 7, random maps and a reset in mid-traffic,
with six and with eight lanes.

At commit ``1377b87`` the loader's bench passes with six and with eight
lanes. The loader's bench gave 1,000 reads in 1,000 cycles
with every lane requesting, 160 reads in 400 cycles with two lanes and 80
with one. Two copies of the loader, kept in the build folder only, show its
checks failing. With the former exception restored, by which a lane that
alone waited was granted within its spacing, the bench failed at cycle 7,213
(``lane 0 granted 2 cycles after its last grant``, one lane getting 200
reads in 400 cycles). With a spacing of three cycles it failed at cycle
3,103 (``lane 0 granted 4 cycles after its last grant``).

Eight-lane derivative
---------------------

``make eight-bench`` runs the same bench and unit benches on the eight-lane
copies of the RTL and bench (``build/eight/src``), which carry the late
change's patches and ``LANES`` = 8. The bench needs two changes for eight
lanes, kept in ``eight/tb.patch`` so that the six-lane bench stays as
released:

* In ``backpressure`` the held link's word count is taken again at the edge
  after the hold starts, since ``out_ready`` for that edge was drawn before
  the hold. With eight lanes a word was transferred at that edge.
* ``shortreset`` needs a vector word taken in the first five edges of a
  reset, and whether one is taken depends on whether the lane at the head of
  the stream is full. The run resets again on more traffic, up to three
  times, and still fails if no attempt takes a word.
* The unit benches take their file lists from the repository's design files
  (``UNIT_DESIGNS``) with each file from the eight-lane copy.

Measured with ``make eight-bench`` at commit ``afbeafe``, seed 1. All 17 top
runs pass on ``designs/mci_top8.json`` and all 14 lane runs on
``designs/mci_lane8.json``, and the 19 unit bench runs pass. ``workload``
gives 4.000 cycles per pair at both levels, in 17,556 cycles with 32,768
words checked and 10,299 reads. ``shortreset`` takes no vector word at its
first reset (cycle 1,927) and passes at its second (cycle 3,984), with 100
and 96 reads outstanding. The pass-through check sees every bit leave three
cycles after it entered, through the rotation of the groups in each channel.
The runs and unit bench checks added after ``afbeafe`` give their eight-lane
results in "Link exchanges and the read port at phase edges" and "Unit
benches".

``make eight-bench-case`` runs ``occlusion`` on a copy with all four
pass-through groups registered in every lane, as six lanes have them. The
bits then take four cycles per row, and the run must fail at the
pass-through check, which it does.

Not checked
-----------

* The bench holds ``scan_en`` at 0. Scan shift is checked only on netlists,
  and capture is not simulated.
* ``axi_rready`` is not checked against the return buffer's fill, which the
  ports do not show. The take-rate bound only limits how late a beat is
  taken, and the bench checks that ``axi_rready`` falls in the runs that
  should fill the buffer and that no beat is lost.
* The number of reads is checked only in ``resetgeometry``, for frames of one
  tile, and in ``rangeback``, for frames one tile wide. Elsewhere a lane that
  loads lines it does not need passes, as long as they lie in the frame.
* The stall rule of the window is checked only through its bound on the
  output gap. The bench does not check that a tile which fits the window
  causes no stall, except through the rate bounds of ``workload`` and
  ``edgephase``. While a
  lane waits for loads (``lateline``, ``stream``) its rate is not bounded,
  so a fetch gate that opens later than it could passes.
* In ``backpressure`` the held link's word count is taken at the edge where
  the hold starts, after ``out_ready`` for the next edge may already have
  been driven high. A word transferred at that next edge then fails the run
  with ``the held link sent words``. The design passes at seed 1, but three
  copies of the RTL with a mutant that only changes the lanes' pace failed
  this way, so this message alone does not show a fault.
* ``STEER`` words outside the points that the interface allows are run only
  in ``latesteer``, at the ``SOF`` word of one lane. A ``STEER`` word between
  the tiles of a moved lane's frame is not run.
* The bench follows ``LANES`` of ``mci_pkg``. Its results above are for six
  lanes; the eight-lane derivative is covered in "Eight-lane derivative".
* The runs with a rate check (``workload``, ``edgephase``) send the
  channels' tiles in turn, so no run checks the rate at a lead of two or
  three tiles with configuration words in front of the tiles. The leads that
  the interface allows for a given number of configuration words ("Where
  requests meet") are derived in *Whimbrel-MCI specification*, section
  "Vector distributor", and not run.
* The gap after a stalled tile is bounded only in ``jump``, at a read
  latency of 100 cycles, so its bound at latencies above 160 cycles
  (*Whimbrel-MCI specification*, section "Window") is derived and not run.
* No run drives the read port at the 78% that *Whimbrel-MCI
  specification*, section "Sizes", gives for eight lanes. At eight lanes
  ``workload`` uses about 59% of the port's beats and ``edgephase`` about 62% (72%
  in the middle strips). Their 4.000 cycles per pair are therefore not
  measurements at that use.
