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
     - builds the bench in Verilator under ``build/bench`` and runs every run
       listed in ``designs/mci_top.json``, with ``+period_ns=0.84175``
       appended; give run arguments (``+test=jump``) to run only those
   * - ``tools/bench_fourstate.sh``
     - the same runs in the four-state simulator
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
lane then owns the link. A lane that is moved therefore fails the check if it
sends its ``SOF`` word before the old owner has finished. The bench applies a
``STEER`` word to its map when the word is transferred, and sends ``STEER``
only where the interface allows it: after the moved lanes have sent the
``SOF`` word of their current frame and after all tiles of that frame, before
any tile of their next frame.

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
   * - pass-through
     - ``pt_out`` equals ``pt_in`` of three cycles earlier on every bit and
       every cycle, from the fourth cycle of the run, through resets;
       ``pt_in`` is random every cycle
   * - unknown values
     - after the first reset, ``out_valid``, ``vec_ready``, ``axi_arvalid``
       and ``axi_rready`` are never unknown
   * - reset, while ``rst_n`` is low
     - ``axi_arvalid`` and ``axi_rready`` are low at every edge and one eighth
       of a cycle after ``rst_n`` falls; ``out_valid`` and ``vec_ready`` are
       low from the third edge on (they fall at the second)
   * - reset, after ``rst_n`` rises
     - ``axi_rready`` is low at edges 1 to 3 and high at edge 4 (it rises on
       the third edge); ``vec_ready`` and ``out_valid`` are low at edges 1 to
       4, and ``vec_ready`` is high at edge 5 or 6
   * - words around a reset
     - words transferred at the first two edges after ``rst_n`` falls are
       checked against the model, which is then cleared together with the
       steering map

Edges are counted from the first rising edge after ``rst_n`` changes. The
bench changes ``rst_n`` on a falling edge of ``clk``.

Runs
----

The runs are given as ``+test=NAME``. The last column names the findings of
*Whimbrel-MCI design review* that the run covers.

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
       the slowest link after its first 256 words; four or more beats back
       to back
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
     - reset in mid-traffic with 16 or more reads outstanding, then new
       traffic offered during the reset without ``PHASE`` or ``THRESH`` words;
       then links exchanged by ``STEER``, link 0 held, and a second reset
       while read data return
     - the first vector word is taken at the edge where ``vec_ready`` is
       first high, the first read is answered in the next cycle, the reset
       values of the configuration and the steering map apply afterwards
     - R7, R8, S4
   * - ``config``
     - channel 0: zero base, ``PHASE`` 16 then 48 within a strip, ``THRESH``
       changed within the strip; channels 1 and 2: three frames back to back
       with new sizes, strides and frame addresses while tiles are in flight;
       lanes 3 and 4 exchange links between two frames and change back
       after the next
     - three frames on each exchanged lane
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
     - lane 0 alone, base moving by about a line per tile, bunches of 64
     - four or more beats back to back, two reads of one frame and line
       parity in a row, ``axi_rready`` falls
     - S1, S3
   * - ``stream``
     - ``STEER`` with a rotated map before any tile, 40 words of unused kinds
       and ignored registers, a tile for each channel that the build lacks, 30% of candidate offsets beyond their bounds,
       latency 300, gaps in ``vec_valid``
     - dropped words, clamped offsets; 128 reads outstanding
     -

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

Measured with six lanes (commit ``46699a2``), seed 1, in Verilator 5.046.
The ten runs take 5.5 s together, and the build about 25 s.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Run
     - Cycles
     - Time
     - Words checked
     - Result
   * - ``workload``
     - 17,402
     - 0.7 s
     - 24,576
     - all words match; cycles_per_pair 4.000 on every link
   * - ``backpressure``
     - 21,786
     - 1.0 s
     - 18,432
     - all words match; the stream stopped 6,893 cycles after the hold
   * - ``reset``
     - 10,303
     - 0.5 s
     - 10,321
     - fails on the reset timing (see below)
   * - ``config``
     - 11,698
     - 0.6 s
     - 12,288
     - all words match
   * - ``errors``
     - 7,638
     - 0.4 s
     - 6,144
     - all words match; 2,008 with ``ERR``
   * - ``edges``
     - 9,066
     - 0.4 s
     - 9,984
     - all words match
   * - ``jump``
     - 22,046
     - 1.0 s
     - 5,120
     - all words match; longest gap 324 cycles against a bound of 1,125
   * - ``occlusion``
     - 7,522
     - 0.3 s
     - 6,144
     - all words match; 628 pairs at the key tie
   * - ``lanebunch``
     - 9,066
     - 0.3 s
     - 2,048
     - all words match; 14 beats back to back
   * - ``stream``
     - 6,862
     - 0.3 s
     - 6,144
     - all words match; 128 reads outstanding

Every run fails on the reset checks, so the sign-off bench check fails as
well. The design differs from *Whimbrel-MCI interface*, section "Reset", as
follows:

* ``axi_rready`` rises on the fifth edge after ``rst_n`` rises, not on the
  third.
* ``out_valid`` falls at the third edge after ``rst_n`` falls, not at the
  second, so words are transferred at the third edge of a reset. From
  power-up, ``out_valid`` and ``vec_ready`` are unknown at edges 3 to 5 in
  the four-state run and known from edge 6.
* In the ``reset`` run, link 0 was held with a word waiting when ``rst_n``
  fell. ``out_valid[0]`` stayed high through all five edges of the reset, and
  the word (a ``SOF`` word of lane 1 under the exchanged map) was transferred
  at the fifth edge of the reset.

The words before and after each reset match the model.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off judges mutants and coverage only when every run passes, which the
reset timing above prevents. They were therefore measured on a scratch copy
of the repository in which the reset checks allowed the design's timing and
the ``reset`` run was left out, with eight lanes. That copy is not part of
the project, and its figures will change once the reset timing is settled.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - line and branch coverage
     - passed
     - 90%
   * - mutants over all modules
     - 27 of 30 caught
     - 26
   * - mutants in control logic
     - 19 of 20 caught
     - 14

The survivors were a steering-owner bit of the reset (which only the
``reset`` run reaches), one bit of a window slot's valid flags in lane 3,
one bit of a vector product in lane 4, and a configuration decode enable in
lane 3's control. The last three still need sharper tests.

Not checked
-----------

* Scan: ``scan_en`` is held at 0 and the chains are not shifted.
* ``axi_rready`` is not checked against the return buffer's fill, which the
  ports do not show; the bench only checks that it falls in the runs that
  should fill the buffer and that no beat is lost.
* The stall rule of the window is checked only through its bound on the
  output gap. The bench does not check that a tile which fits the window
  causes no stall, except through the throughput figure of ``workload``.
* Two lanes steered to one link, and ``STEER`` words where a moved lane is
  mid-frame, are not run, because the interface leaves their outcome open.
* The bench follows ``LANES`` of ``mci_pkg``. Its results above are for six
  lanes. The eight-lane build passed the same checks before the lane count
  changed, and is not run now.
