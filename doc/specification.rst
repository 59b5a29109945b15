Whimbrel-MCI specification
==========================

Whimbrel-MCI is the frame-rate converter's interpolator for six UHD key and
fill channels, or eight in the derivative built with ``LANES`` = 8. For every
output frame it builds each channel at a temporal phase between two source
frames, frame A (earlier) and frame B (later). It fetches shaped 4:2:2:4
10-bit key and fill from both frames with the same motion vectors, so that
fill stays consistent with its key, interpolates at 1/16 pixel, resolves
occluded areas from one frame, and blends the two frames. An identical lane
partition serves each channel. The top fetches source lines over one 512-bit
AXI4 read port, distributes vectors and configuration, and steers the lanes'
outputs onto one link for each channel. Everything runs on one clock,
``clk``, at 1.188 GHz, which is four times the pixel-pair rate of a UHD
channel.

The ports and word formats are in *Whimbrel-MCI interface*. This document
gives the function that the bench and the reference model check, the lane's
window and pipeline, and the main sizes. The floorplan, the power grid and the
partition budgets are in *Whimbrel-MCI floorplan* and *Whimbrel-MCI partition
budgets*.

Terms
-----

A pair is two horizontally adjacent pixels, even and odd, with one chroma
sample pair. A pair-column is a column of pairs. A frame that is ``Wt`` tiles
wide and ``Hs`` strips high has ``Wp = 16 Wt`` pair-columns, ``2 Wp`` pixels
and ``H = 16 Hs`` lines. Vectors are in quarter pixels horizontally and
quarter lines vertically. Positions inside the lane are in 1/16 pixel and 1/16
line.

Pixel arithmetic
----------------

All divisions below are floor divisions (arithmetic shifts), and every
intermediate value is exact.

Vector scaling
~~~~~~~~~~~~~~

For each block the lane clamps the candidate offsets ``dx`` to -60 ... 60 and
``dy`` to -28 ... 28. The candidate vector is the base plus the clamped
offset, ``v = (base_x + dx, base_y + dy)``. With ``ph`` the phase (0 to 63),
the offsets of the two source positions from the output position, in 1/16
units, are:

.. code-block:: text

   oA = (-(v * ph) + 8) >> 4            frame A, for each of x and y
   oB = (v * (64 - ph) + 8) >> 4        frame B

The candidate disagreement of a block is
``D = |prim_dx - back_dx| + |prim_dy - back_dy|``, from the clamped offsets
(0 to 176).

Source position and edges
~~~~~~~~~~~~~~~~~~~~~~~~~

The output pair at pair-column ``X`` and line ``Y`` reads, in each frame, from
the positions

.. code-block:: text

   P0 = clamp(32 X + o_x,  0, 16 (2 Wp - 1))      even pixel
   P1 = clamp(32 X + 16 + o_x,  0, 16 (2 Wp - 1)) odd pixel
   Q  = clamp(16 Y + o_y,  0, 16 (H - 1))         line

where ``o`` is ``oA`` or ``oB``. From these, ``c = P0 >> 5`` is the left
pair-column, ``x0 = P0 - 32 c`` (0 to 31) and ``x1 = P1 - 32 c`` (0 to 47)
are the two pixels' positions from the even pixel of pair-column ``c``,
``r = Q >> 4`` is the upper line and ``fy = Q & 15`` the vertical fraction.

Each fetch reads the 2x2 pair neighbourhood of pair-columns ``c`` and ``c'``
and lines ``r`` and ``r'``, where ``c' = c + 1`` except at the last
pair-column (``c' = c`` when ``c = Wp - 1``), and ``r' = r + 1`` except at the
last line (``r' = r`` when ``r = H - 1``). The substituted neighbour always has
zero weight for luma and key. Every fetch of a frame reads only lines and
pair-columns inside the frame.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

Along each of lines ``r`` and ``r'`` the neighbourhood holds four pixels,
``S0`` and ``S1`` (the even and odd pixels of pair-column ``c``) and ``S2``
and ``S3`` (those of ``c'``). For pixel ``i`` (0 even, 1 odd), with
``k = xi >> 4`` and ``f = xi & 15``, luma and key are

.. code-block:: text

   Yi = ( (16-f)(16-fy) S[k](r)  + f (16-fy) S[k+1](r)
        + (16-f) fy     S[k](r') + f fy      S[k+1](r') + 128 ) >> 8

with ``S`` the luma samples for ``Yi`` and the key samples for ``Ki``. Chroma
is sited at even pixels, so it is interpolated between the two pair-columns
with ``fc = x0`` in 1/32 of a pair:

.. code-block:: text

   C = ( (32-fc)(16-fy) C(c, r)  + fc (16-fy) C(c', r)
       + (32-fc) fy     C(c, r') + fc fy      C(c', r') + 256 ) >> 9

for each of ``Cb`` and ``Cr``. The interpolated key-edge flag ``Ei`` is the OR
of the edge flags of those of pixel ``i``'s four source pixels whose weight is
not zero: ``S[k](r)`` always, ``S[k+1](r)`` if ``f`` > 0, ``S[k](r')`` if
``fy`` > 0, and ``S[k+1](r')`` if both are. The interpolant's error flag is the
OR of the error marks of the four words read.

Occlusion
~~~~~~~~~

Each output pair has four interpolants: frames A and B of the primary and of
the background candidate. The pair's class comes from the primary candidate's
two interpolants:

.. code-block:: text

   edge = E0(A) | E1(A) | E0(B) | E1(B)
   kA   = K0(A) + K1(A)            kB = K0(B) + K1(B)
   if D > T_dis and edge:
       covered    if kA > kB + T_key
       uncovered  if kB > kA + T_key
       normal     otherwise
   else normal

A covered pair is background that frame B no longer shows, and an uncovered
pair is background that frame A did not show yet. Both are taken from the
background candidate, from one frame alone.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Class
     - Candidate
     - Weight w
     - Edge flags Ei
   * - normal
     - primary
     - ``ph``
     - ``Ei(A) | Ei(B)``
   * - covered
     - background
     - 0
     - ``Ei(A)``
   * - uncovered
     - background
     - 64
     - ``Ei(B)``

Temporal blend
~~~~~~~~~~~~~~

Each of the six samples of the chosen candidate is blended as

.. code-block:: text

   out = (A (64 - w) + B w + 32) >> 6

``OCC`` is set for covered and uncovered pairs. ``ERR`` is the OR of the error
flags of all four interpolants, since the pair read all sixteen words.

Lane operation
--------------

Control
~~~~~~~

The lane control takes words from the lane's vector queue. A configuration
word updates the lane's pending configuration, and a tile header with its
eight block words becomes a tile, which keeps a copy of the configuration
current at its header. The lane holds the tile that it outputs and the next
one, which is enough for the window to load ahead.

The lane steps through the tile's 16 pair-columns, and within each down the
tile's 16 lines, one output pair every four cycles. The four cycles are fixed
slots: slot 0 reads frames A and B for the primary candidate, slot 1 for the
background candidate, and slots 2 and 3 write load data into the banks.

Window
~~~~~~

Each frame's window is 32 pair-columns by 32 lines in four banks of 256 words.
Source pair-column ``x`` lives in slot ``x mod 32`` and source line ``y`` in
row ``y mod 32``. Bank ``{row[0], slot[0]}`` holds the word at address
``{row[4:1], slot[4:1]}``, so the four words of a 2x2 neighbourhood always lie
in four different banks and are read in one cycle. Bit 62 of a stored word is
its error mark, written from ``ld_err``; bit 63 is written as zero.

The window is loaded in groups of eight slots, one source group of eight
pair-columns (``8g`` to ``8g + 7``) at a time, one beat per line. For each
group and frame the lane keeps the range of lines that the group holds. The
lines that a tile needs in a frame follow from its base vector, the phase and
the candidate bounds:

.. code-block:: text

   first line  clip(16 Ys + (omin_y >> 4))
   last line   min(clip(16 Ys + 15 + (omax_y >> 4)) + 1, H - 1)

where ``clip`` limits a line to the frame, and ``omin`` and ``omax`` are the
smaller and the larger of the offsets ``oA`` (or ``oB``) of the extreme
candidates ``base - 28`` and ``base + 28``. The last line is found after the
clip because the lower neighbour ``r'`` is read even where ``Q`` is clamped
to line 0. Output pair-column ``X`` likewise needs pair-columns
``clip(X + (omin_x >> 5))`` to ``min(clip(X + (omax_x >> 5)) + 1, Wp - 1)``,
with the extreme candidates ``base - 60`` and ``base + 60``. A group is loaded with the
union of the line ranges of the tiles that read it. A change of base vector
or of phase therefore loads only the lines and pair-columns that are not yet
resident, into rows and slots that no pending fetch needs. The lane treats
the window as empty for a tile at (0, 0), which starts a new frame, and for
the first tile after a ``BASE_A``, ``BASE_B`` or ``GEOMETRY`` word, so each
frame reads its lines again. A group's slots are
refilled with the next group only after the output has moved past every
pair-column that reads the old one. A fetch never reads a group whose resident
range does not cover it: the lane holds the fetch until its lines have landed.

The window stalls the lane only when a tile's range and the ranges still
needed by the tiles before it do not fit 32 lines or 32 pair-columns. The lane
then finishes the earlier tile before it loads the new range. The gap on the
lane's output between the last word of the earlier tile and the first word of
the next is then, with one lane loading, at most ``1,024 + L`` cycles for a
memory read latency ``L`` of up to 160 cycles, and at most
``1,024 + L + 7 (L - 160)`` cycles at a longer latency. Up to 160 cycles the
lane's 32 outstanding loads, issued at most one every five cycles, never
hold a read. At a longer latency each read waits for the landing of the one
32 places before it, so each run of 32 reads takes ``L`` instead of 160
cycles, and a reload of the whole window, 256 beats, has seven such waits.
The gap then grows by up to eight cycles for each cycle of latency.

Frame A needs at most ``17 + 2 ceil(7 ph / 64)`` lines of a strip and frame B
at most ``17 + 2 ceil(7 (64 - ph) / 64)``, both within 32. So with a steady
base vector each group is loaded once per strip, at most 50 beats for both
frames.

Loads
~~~~~

Each beat carries one line of one group of one frame. Its address is
``base + line x stride + 64 g``. Each frame store has a landing entry for
each line parity, so the lane buffers up to four beats, and the beats are
written in slots 2 and 3. A beat fills four words in each of the two banks of
its line's parity, one word per bank in each write slot. Beats of opposite
parity or of different frames are therefore written together, one every four
cycles, and two of the same frame and parity take eight. With the landing
register and ``ld_ready`` itself, a lane takes at most one beat every two
cycles, and the next beat for the same landing entry at least ten cycles after
the previous one. The lane requests lines of each frame in alternating parity
where it can. ``ld_ready`` is high while the entry that the next beat needs is
free, and low for one cycle after each beat.

Output
~~~~~~

Finished pairs enter the output buffer (eight words), which drives
``lo_data``. The lane issues a fetch only when the buffer has room for every
pair in flight, so a held-off link stops the lane without loss.

Top operation
-------------

Tile loader
~~~~~~~~~~~

The loader grants the lanes' load requests as *Whimbrel-MCI interface*,
"Where requests meet", gives for the read port, and issues them as
single-beat AXI4 reads, all with one ID. It keeps the lane of each
outstanding read in a queue of 128. Read data are registered at the north
edge into a return buffer of eight beats and fanned out to the lanes; each
beat goes to the lane at the head of the queue once that lane's landing
buffer has room.

Vector distributor
~~~~~~~~~~~~~~~~~~

The distributor takes one vector word per cycle when the word's lane can take
it, and passes it to that lane in order. It keeps the ``STEER`` map and gives
it to the output steering. It also keeps each channel's frame size as the
channel's lane does, and marks each tile header that a lane takes as its
frame's last tile or not.

A word whose lane queue is full holds the stream for every lane, and this
bounds how far one channel may run ahead of the others (*Whimbrel-MCI
interface*, "Where requests meet"). A lane holds the tile that it outputs and
the next one, and its queue of 32 words holds three more tiles and part of a
fourth when no configuration words wait between them. A channel that runs
ahead fills its queue, and from then on the stream moves on only when that
lane takes a tile, once every 1,024 cycles as it finishes one. Every other
lane must have a tile in its queue by the time it finishes the tile two before
it, so that the window can load the tile while the lane outputs the one
between. With a lead of three tiles, the leading queue fills while every other
lane holds two tiles besides the one that it outputs, so each tile reaches its
lane one tile time (1,024 cycles) before it is needed. A lead of four leaves
no margin, and with a lead of five each tile arrives a tile time late.

Configuration words that wait in the leading queue take room from its tiles.
The tile whose header waits at the head of the queue takes nine words, since
the configuration words in front of it were taken as they reached the head.
Every further tile takes nine words and the ``c`` configuration words in
front of it, counting only those with an index of 4 or less, which enter the
queue. A lead of ``L`` tiles keeps the margin of one tile time while those
tiles fit the queue, ``9 + (L - 1) (9 + c) <= 32``. That allows a lead of
three tiles with at most two configuration words in front of each tile, two
tiles with at most 14, and one tile with any number.

Output steering
~~~~~~~~~~~~~~~

Each link has a registered skid buffer of two words. The steering unit keeps
the distributor's marks of the tiles that each lane took, in order in a ring
of 16, and counts the words that each lane hands to its link, 256 a tile, so
it knows when a lane has handed the last word of its frame. A lane holds at
most eight tiles between taking a header and handing the tile's last word,
so the ring has twice the room it needs. Each lane is mapped to a link as
*Whimbrel-MCI interface*, section "Output steering", describes.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``rst_n`` passes through a two-stage synchronizer and then a registered tree
of two stages. The first stage has one register for each row of lanes, and the
second has one register for each lane and one for each of the top's north and
south bands, so the lanes and the top's own logic leave reset on the same
edge. The raw ``rst_n`` forces ``axi_arvalid`` and ``axi_rready`` low.

Pass-through crossing
~~~~~~~~~~~~~~~~~~~~~

The capture block's write bus crosses the die from west to east in exactly
three cycles. Bits 295:0 cross the north row and bits 591:296 the south row,
296 bits through each lane in four groups of 74. With eight lanes each lane
registers three groups and passes the fourth through, and between lanes the
top moves group ``g`` of one lane to group ``g + 1`` (mod 4) of the next. A
bit therefore passes unregistered through exactly one lane of its row and is
registered in the other three. The top maps ``pt_in`` and ``pt_out`` so that
every bit keeps its position. With six lanes each lane registers all four
groups and the top does not rotate.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - output rate of a lane
     - one pair per 4 cycles, 297 Mpairs/s
   * - active rate of a 2160p59.94 channel
     - 1920 x 2160 x 59.94 = 248.6 Mpairs/s, one pair per 4.78 cycles
   * - window of one frame
     - 32 pair-columns x 32 lines, 1,024 words in four 256x64 banks
   * - beats per lane per 8 output pair-columns, steady base
     - at most 50 in 512 cycles
   * - read port use, eight lanes at full rate
     - 400 of 512 beats, 78%
   * - beats a lane can write
     - one per 4 cycles on average with alternating parity
