Whimbrel-MCI interface
======================

Whimbrel-MCI builds each output frame of six UHD key and fill channels, or
eight in the derivative built with ``LANES`` = 8 (``mci_top8``), at a temporal
phase between two source frames. This document describes what you see
at the ports of the top level (``mci_top``) and of the lane partition
(``mci_lane``): every port, every word format, the reset, and the outcome
wherever two requests can meet on one resource. The arithmetic that turns
fetched pixels into an output word is given in the specification
(*Whimbrel-MCI specification*, section "Pixel arithmetic"), and the bench and
the reference model are written from these two documents.

Every port runs on ``clk`` (841.75 ps, 1.188 GHz). All handshakes are
valid/ready: a transfer happens on a rising edge of ``clk`` where both valid
and ready are high. A valid, once raised, is held with its data until the
transfer, except through a reset.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Use
   * - ``clk``
     - in
     - north
     - the only clock
   * - ``rst_n``
     - in
     - north
     - asynchronous reset, active low; also the read port's ARESETn
   * - ``axi_araddr[39:0]``
     - out
     - north
     - AXI4 read address of one 64-byte beat, aligned to 64 bytes
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - north
     - AXI4 read address handshake
   * - ``axi_rdata[511:0]``
     - in
     - north
     - AXI4 read data, one beat
   * - ``axi_rresp[1:0]``
     - in
     - north
     - AXI4 read response; anything but OKAY (0) marks the beat in error
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - north
     - AXI4 read data handshake
   * - ``vec_data[63:0]``
     - in
     - north
     - vector stream word (see "Vector stream")
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - north
     - vector stream handshake
   * - ``out_data[66n+65:66n]``
     - out
     - south
     - output link n, one output word (see "Output word")
   * - ``out_valid[n]``, ``out_ready[n]``
     - out, in
     - south
     - output link n handshake
   * - ``pt_in[591:0]``
     - in
     - west
     - capture block's frame-store write bus, entry
   * - ``pt_out[591:0]``
     - out
     - east
     - the same bus, three cycles later
   * - ``scan_en``
     - in
     - west
     - scan shift enable; 0 in functional operation
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - west, east
     - scan chains: ``4n+3:4n`` are lane n's four chains, ``35:32`` the top's own

With ``LANES`` = 6 the output links and scan chains follow the lane count:
``out_data[395:0]``, ``out_valid[5:0]``, ``out_ready[5:0]`` and
``scan_in[27:0]``.

Each port's place along its edge, its layer and the bus order are set out in
*Whimbrel-MCI floorplan*, section "Top pins", and listed pin by pin in
``pins/mci_top.pins``.

AXI4 read port
~~~~~~~~~~~~~~

The block is an AXI4 read master that issues single-beat reads of the full bus
width. ARID, RID, ARLEN, ARSIZE and ARBURST are not ports and take their AXI4
defaults (ID 0, one beat, 64 bytes, INCR), so every read has the same ID and
the fabric returns data in the order of the requests. RLAST is not a port,
because every burst has one beat. ARPROT, ARCACHE and the other optional
signals are not used.

``axi_araddr`` always holds a beat inside a source frame, as given by the frame
base addresses and line stride of the channel (see "Configuration words"). The
block never reads outside the frame.

``axi_rready`` is a register, so it never depends on the beat offered in the
same cycle. The return buffer behind the port holds eight beats. Out of reset,
each edge sets ``axi_rready`` for the next cycle when the buffer has at least
two free entries after handing on its head beat at that edge, not counting a
beat taken at that same edge. The second free entry holds that beat. Each beat is passed to the lane that requested it once that
lane's landing buffer has room. A lane that cannot take a beat holds the
beats behind it in the buffer (the fabric returns in order), and
``axi_rready`` falls when the buffer fills. Any number of reads up to 128
may be outstanding; ``axi_arvalid`` stays low while 128 are.

A beat whose ``axi_rresp`` is not OKAY is written into the lane's window as
received. Every output word that reads a word of that beat has its error flag
set.

Vector stream
~~~~~~~~~~~~~

The estimator sends 64-bit words of three kinds on ``vec_data``. Bits 63:61
give the kind and bits 60:58 the channel, which is the lane that takes the
word. The distributor passes each word to its lane in order. A word for a
channel that does not exist (6 or 7 with six lanes), other than a ``STEER``
word, and a word of an unused kind are taken and dropped.

.. list-table:: Vector stream word, common fields
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - kind
     - 0 configuration, 1 tile header, 2 block word, 3 to 7 dropped
   * - 60:58
     - channel
     - lane number 0 to 7

Configuration words
^^^^^^^^^^^^^^^^^^^

Bits 57:54 select a configuration register and bits 39:0 carry its value.
Bits 53:40, and value bits outside a register's fields, are ignored. A
configuration word travels through its lane's queue in order with the tiles,
and takes effect at the first tile header that follows it in that channel.
Tiles already accepted keep the values that were current when their header
was accepted. The steering register (index 5) is the exception: it is global,
is kept by the distributor, and its channel field is ignored. No lane receives
a ``STEER`` word. Each lane takes up the new map as "Output steering"
describes.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 8 16 28 48

   * - Index
     - Name
     - Value bits
     - Meaning and value after reset
   * - 0
     - ``PHASE``
     - 5:0 phase
     - output phase in 1/64 of the frame interval, 0 to 63; 0 is frame A's
       instant. Reset 0
   * - 1
     - ``THRESH``
     - 7:0 disagreement, 18:8 key
     - occlusion thresholds ``T_dis`` (quarter pixels) and ``T_key`` (sum of
       two 10-bit keys). Reset 255 and 2047, which classify every pair as
       normal
   * - 2
     - ``BASE_A``
     - 39:6 (5:0 ignored)
     - byte address of line 0, pair-column 0 of source frame A. Reset 0
   * - 3
     - ``BASE_B``
     - 39:6 (5:0 ignored)
     - byte address of line 0, pair-column 0 of source frame B. Reset 0
   * - 4
     - ``GEOMETRY``
     - 19:6 stride, 27:20 width, 35:28 height
     - line stride in bytes (a multiple of 64), frame width in tiles of 32
       pixels (1 to 255), frame height in strips of 16 lines (1 to 255). Reset
       stride 0, width 1, height 1
   * - 5
     - ``STEER``
     - 23:0 map
     - bits 3n+2:3n name the output link of lane n (see "Output steering").
       Reset: entry n names link n, and lane n holds link n
   * - 6 to 15
     - none
     - none
     - ignored

A 2160p frame is 120 tiles wide and 135 strips high, with a stride of at least
15,360 bytes. Pair-column X of line L of a frame lies at byte address
``base + L x stride + 8 X``.

Tile header and block words
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A tile is 32 pixels (16 pair-columns) by 16 lines and holds eight 8x8 blocks.
Each tile header must be followed, in its channel, by exactly eight block words
before the next tile header: the blocks of the tile's top row from left to
right, then those of its bottom row. Configuration words may stand between
tiles, not between a header and its blocks. The tiles of a frame come in raster
order, strip by strip from the top and left to right within a strip, and cover
the frame exactly. A tile at (0, 0) starts a new frame.

.. list-table:: Tile header (kind 1)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 57:50
     - ``tile_x``
     - tile column, 0 to width - 1
   * - 49:42
     - ``tile_y``
     - strip, 0 to height - 1
   * - 41:29
     - ``base_x``
     - base vector, horizontal, signed, quarter pixels
   * - 28:17
     - ``base_y``
     - base vector, vertical, signed, quarter lines
   * - 16:0
     - none
     - ignored

.. list-table:: Block word (kind 2)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 57:51
     - ``prim_dx``
     - primary candidate, horizontal offset from the base, signed, quarter pixels
   * - 50:45
     - ``prim_dy``
     - primary candidate, vertical offset, signed, quarter lines
   * - 44:38
     - ``back_dx``
     - background candidate, horizontal offset, signed, quarter pixels
   * - 37:32
     - ``back_dy``
     - background candidate, vertical offset, signed, quarter lines
   * - 31:0
     - none
     - ignored

Candidates must lie within ±15 pixels (±60) and ±7 lines (±28) of the base.
The lane clamps larger offsets to these bounds.

Source word
~~~~~~~~~~~

A source frame stores one pixel pair in each 64-bit word, so a 64-byte beat
holds eight consecutive pair-columns of one line, pair-column ``8g + k`` in
bits ``64k+63:64k``.

.. list-table:: Source word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``Y0``
     - luma of the even pixel
   * - 19:10
     - ``Y1``
     - luma of the odd pixel
   * - 29:20
     - ``Cb``
     - blue chroma of the pair, sited at the even pixel
   * - 39:30
     - ``Cr``
     - red chroma of the pair, sited at the even pixel
   * - 49:40
     - ``K0``
     - key of the even pixel
   * - 59:50
     - ``K1``
     - key of the odd pixel
   * - 60
     - ``E0``
     - key-edge flag of the even pixel
   * - 61
     - ``E1``
     - key-edge flag of the odd pixel
   * - 63:62
     - none
     - zero; the lane ignores them

Fill is shaped (premultiplied by its key). The block treats all six samples
alike and never divides by the key.

Output word
~~~~~~~~~~~

Each link carries 66-bit words, one output pixel pair each.

.. list-table:: Output word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 59:0
     - pixel pair
     - ``Y0``, ``Y1``, ``Cb``, ``Cr``, ``K0``, ``K1`` as in the source word
   * - 60
     - ``E0``
     - interpolated key-edge flag of the even pixel
   * - 61
     - ``E1``
     - interpolated key-edge flag of the odd pixel
   * - 62
     - ``OCC``
     - the pair is covered or uncovered and came from one frame only
   * - 63
     - ``SOF``
     - first word of a frame (the first word of tile (0, 0))
   * - 64
     - ``SOS``
     - first word of a strip (the first word of a tile with ``tile_x`` = 0)
   * - 65
     - ``ERR``
     - a source word that the pair read came from a beat in error

A lane sends the words of a tile pair-column by pair-column from left to right,
and within a pair-column down its 16 lines. The frame's words follow the order
of its tiles.

Output steering
~~~~~~~~~~~~~~~

Each lane drives the link that its entry of the ``STEER`` map names. A lane
holds one link at a time, and from reset lane n holds link n. A lane has a
frame under way from the cycle in which it hands the ``SOF`` word of a frame
to its link until it has handed the frame's last word (the last word of tile
(width - 1, height - 1)). From reset no frame is under way.

A lane keeps its link for as long as its entry names that link. When the
entry names another link, the lane gives up its link as soon as it has no
frame under way, which is at once if it is between frames and otherwise after
the last word of its frame. The old link sends the words already in its
buffer and then keeps ``out_valid`` low until a lane takes it. The lane holds
the ``SOF`` word of its next frame, takes the link that its entry names as
soon as no lane holds it, and sends the held word and the rest of its frame
there. When several lanes wait for a link as it comes free, the
lowest-numbered one takes it. A change therefore never splits a frame. Two
lanes that exchange links each finish their frame on the old link, and each
starts its next frame on the new link once the other has handed the last word
of its own frame, or at once if the other has none under way. A lane passes
at most one word to its link every two cycles. With six lanes, a lane whose
entry names link 6 or 7 gives up its link in the same way and then holds the
``SOF`` word of its next frame, since no link 6 or 7 exists.

The steering unit takes up a ``STEER`` word as soon as the word has passed
the distributor. The output of a lane runs well behind its part of the
vector stream, so the frame that moves is the first one whose ``SOF`` word
the lane has not yet handed to its link at that point, and this can be a
frame whose tiles came before the ``STEER`` word. To move a given frame, send
the ``STEER`` word after the lane has sent the ``SOF`` word of the frame
before it. A lane that waits for a link follows its entry as the map
changes, so a ``STEER`` word can send a waiting lane to any free link, its
old one included.

The estimator must send a ``STEER`` word only at a point of the vector stream
where every lane that the change moves is between frames: all tiles of its
current frame are before the word, and no tile of its next frame.

Two lanes on one link
^^^^^^^^^^^^^^^^^^^^^

A map may name one link for two or more lanes. The link then carries whole
frames of one lane at a time, and no word is dropped, merged or sent twice.
The rules above decide which lane's words reach the link.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Lane
     - Outcome
   * - the lane that holds the link, while its entry names the link
     - keeps the link and sends every frame on it
   * - any other lane whose entry names the link
     - gives up its own link once it has no frame under way, and waits with
       the ``SOF`` word of its next frame. Its old link stays idle unless
       another lane takes it
   * - the lowest-numbered waiting lane, once the holder has no frame under
       way (it has handed the last word of its frame, or has none under way)
       and has an entry that names another link
     - takes the link and sends its held frame from the ``SOF`` word on
   * - the other waiting lanes
     - go on waiting

A waiting lane holds back its own traffic. Its output buffer fills, its
pipeline stops, and it goes on taking vector words until its queue is full.
The next vector word for its channel then holds the vector stream for every
lane, as a link that is held off does (see "Where requests meet"), and the
other lanes stop once they have finished the tiles that they took. A
``STEER`` word behind the held word cannot reach the distributor, so only a
reset ends this stop. To share a link without stopping the block, send a
waiting lane no more than two tiles with their configuration words, counted
from the first tile of the frame that waits, and then a ``STEER`` word that
frees it. That word either names a free link for the lane, or moves the holder
to another link, which the holder gives up as soon as it has no frame under
way.

``STEER`` outside the allowed points
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A ``STEER`` word elsewhere in the stream is not detected. It can stop the
block as above, and it can move a frame other than the one meant, but it
never splits a frame, because a lane gives up its link only when it has no
frame under way. If the word reaches the steering unit in the cycle in which
a moved lane hands the ``SOF`` word of its next frame to its old link, that
frame goes out whole on the old link, and the lane moves after the frame's
last word.

Pass-through bus
~~~~~~~~~~~~~~~~

``pt_out[i]`` equals ``pt_in[i]`` three cycles earlier, for every bit and every
cycle. The bus has no reset and keeps running through a reset of this block.
After power-up ``pt_out`` is known three cycles after ``pt_in`` is.

Scan
~~~~

``scan_en`` = 1 shifts every chain by one flip-flop on each edge of ``clk``,
which then runs at up to 100 MHz. Each chain's data arrive at ``scan_out``
inverted or not, as given in the chain table of the layout. In functional
operation ``scan_en`` is 0.

Lane partition ports
--------------------

The lane is one channel's interpolator. All its ports are on ``clk``, and its
reset ``rst_n`` is synchronous, active low. The lane is placed once for each
channel, six times in ``mci_top`` and eight in ``mci_top8``, all in
orientation R0.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Edge
     - Use
   * - ``clk``, ``rst_n``
     - in
     - north
     - clock and synchronous reset
   * - ``lreq_valid``, ``lreq_ready``
     - out, in
     - north
     - load request handshake
   * - ``lreq_addr[39:0]``
     - out
     - north
     - byte address of the beat to load
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - north
     - load data handshake
   * - ``ld_data[511:0]``, ``ld_err``
     - in
     - north
     - one beat and its error flag
   * - ``vin_data[63:0]``, ``vin_valid``, ``vin_ready``
     - in, in, out
     - north
     - the lane's vector stream words
   * - ``lo_data[65:0]``, ``lo_valid``, ``lo_ready``
     - out, out, in
     - south
     - output word handshake
   * - ``ptw_in[295:0]``
     - in
     - west
     - pass-through, four groups of 74 bits
   * - ``pte_out[295:0]``
     - out
     - east
     - pass-through, registered groups one cycle later
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - north
     - scan

Each load request asks for one beat: one line of one group of eight
pair-columns of frame A or frame B. The beats come back on ``ld_data`` in the
order of the lane's requests. ``ld_ready`` is a register. It is high while
the landing entry that the next beat needs is free (each frame store has one
for each line parity) and low for one cycle after each beat, so a lane takes
at most one beat every two cycles. A lane has at most 32 loads outstanding and
never requests more than it can consume.

The lane's pass-through registers group ``g`` (bits ``74g+73:74g``) for
``g`` below ``REG_GROUPS`` and passes the other groups through on buffers.
``REG_GROUPS`` is 3 with eight lanes and 4 with six.

The lane accepts vector words into a queue of 32 words, which holds two tiles
with their blocks and configuration words. ``vin_ready`` is a register. It
falls when the queue, counting a word that may be taken in the same cycle,
would hold 32 words, so it can be low for a cycle before the queue is full.
Configuration words with an index above 4 are taken and dropped without
entering the queue.

Reset
-----

``rst_n`` is asynchronous at the top and is also the read port's ARESETn, so
the memory fabric is reset with the block and no read is outstanding after a
reset. It passes through a two-stage synchronizer and then a two-stage
register tree, which brings it to every register of the top and of every lane
at the same edge. Edges are counted from the first rising edge of ``clk`` at
which the synchronizer takes the new level of ``rst_n``. A change close to an
edge may be taken one edge later. ``rst_n`` must stay low for at least two
rising edges. While ``rst_n`` is low:

* ``axi_arvalid`` and ``axi_rready`` are low at once, gated by ``rst_n``
  itself, as AXI4 requires of a master while ARESETn is low. They stay low
  until the reset has passed the tree, so a reset of two edges, which ends
  before the block takes it, leaves no read outstanding in the fabric;
* every register of the top and of every lane takes its reset value at the
  fifth edge and at every edge after it;
* ``vec_ready`` and ``out_valid`` fall at the fifth edge, cleared by the
  synchronized reset in their own port registers. A vector word or output
  word that is transferred at one of the first five edges is taken or sent
  normally and then lost with the rest of the state;
* the pass-through bus keeps running.

A reset clears every queue, every outstanding load, the window state of each
lane, every configuration register (to the reset values above) and the
steering map. Words that were in the block are lost; no partial word is ever
sent. After ``rst_n`` rises, the top and the lanes take their reset values for
the last time at the fourth edge and run from the fifth. ``axi_rready`` and
``vec_ready`` rise at the fifth edge, so the first transfer on either port can
happen at the sixth. No port accepts a transfer while the logic behind it is
in reset. The estimator and the keyer may keep running through a reset: their
handshakes see a valid or ready that falls on a clock edge and stays low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - read port, lanes' load requests
     - Round robin over the lanes that request, from the lane after the one
       granted last. A lane is never granted a read within four cycles of
       its last grant, whatever the other lanes do, so it gets at most one
       read every five cycles. A lane lands the lines of one frame at most
       every five cycles, and the return buffer hands beats out in order, so
       a faster run of one lane's beats would hold the other lanes' beats
       behind them. Each lane's reads go out in its own order.
   * - read data, lanes
     - Beats return in request order across all lanes. The head beat waits
       for its lane's landing buffer; the beats behind it wait too.
   * - frame store bank, reads and writes
     - Fixed slots of four cycles: slot 0 reads both frames for the primary
       candidate, slot 1 for the background candidate, slots 2 and 3 write
       load data. A read and a write never meet. Writes run while reads
       stall.
   * - window slot, old and new group
     - A group of eight slots is reloaded only after the output has moved
       past every pair-column that reads its old contents. A fetch waits
       until every line and pair-column that it reads is resident.
   * - vector stream, lanes
     - Words are passed in stream order. A word whose lane queue is full
       holds the stream for every lane. For every lane to keep one pair every
       four cycles, send the channels' tiles in turn, one tile of each
       channel, each with its configuration words in front of it. At no
       point of the stream may one channel have been sent more tiles than
       another by more than the lead that its configuration words allow:
       three tiles with at most two configuration words in front of each
       tile, two tiles with at most 14, and one tile with any number. Only
       configuration words with an index of 4 or less count
       (*Whimbrel-MCI specification*, "Vector distributor", derives the
       bound).
   * - output link, lanes
     - One lane at a time, as "Output steering" describes. A frame on a
       link holds the words of one lane only, wherever ``STEER`` words come
       in the stream.
   * - configuration register, tiles
     - A configuration word applies to every tile header after it in its
       channel and to none before it.
