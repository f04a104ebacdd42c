Vitebsk-CSM interface specification
===================================

Vitebsk-CSM merges four DSC 1.2b links into one 32-bit stream for the timing
controller's decoder. Each link carries two 480-pixel slices of a 3840x720
panel. The block stores each lane's slice chunks, aligns the lanes on their
line numbers, rewrites lane 0's picture parameter set (PPS) and sends the
chunks in a fixed order, paced so that no slice's decoder rate buffer
underflows.

This document fixes everything that can be seen at the ports and registers.
Times are in core clock cycles unless a unit is given. It describes revision
1.2 of the block, which adds the ``ERROR.word_drop`` flag and reads a new
``ID``. Revision 1.1 differs only there (see Revision 1.1).

The block comes in two speed grades, with the core clock at 86.4 MHz or at
100 MHz. The core clock is half the panel's pixel clock, so a 2,000-cycle line
lasts 23.15 us in the first grade and 20.0 us in the second, and the lanes
must deliver a line in that time. Everything in core cycles holds in both
grades. Figures that follow from the 75 MHz lane clock grow in core cycles by
100/86.4 in the faster grade: a lane line sent as a burst takes about 641
cycles instead of 555, and the elastic buffer delivers a word every 2.67
cycles instead of 2.3. A panel with longer lines at 100 MHz can set
``LINE_TOTAL`` up to 4,095, which no testbench run covers.

Ports
-----

The link layer and the output serializer abut the north edge, so the lane,
output and AHB-Lite ports sit there, west to east in the order of the table.
The core and test ports enter from the south. The derivative in the square
slot places the same ports on other edges (see Derivative in a square slot),
and the deep-store derivative keeps this placement (see Deep-store
derivative).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``laneN_clk`` (N = 0..3)
     - in
     - 1
     -
     - Recovered lane clock, 75 MHz ±300 ppm, forwarded with the data
   * - ``laneN_data``
     - in
     - 16
     - ``laneN_clk``
     - Lane half-word
   * - ``laneN_ctrl``
     - in
     - 2
     - ``laneN_clk``
     - Kind of the half-word (see Lane stream)
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - Half-word present in this cycle
   * - ``out_data``
     - out
     - 32
     - ``core_clk``
     - Merged stream word
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - Word present
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - Decoder takes the word
   * - ``out_sof``
     - out
     - 1
     - ``core_clk``
     - First word of a frame (first PPS word)
   * - ``out_eol``
     - out
     - 1
     - ``core_clk``
     - Last word of the PPS and last word of every merged line
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 86.4 MHz, or 100 MHz in the faster grade
   * - ``rst_n``
     - in
     - 1
     -
     - Block reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     -
     - Selects ``scan_clk`` for every domain and bypasses the reset
       synchronizers. Held low in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable. Held low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``scan_clk``
     - Scan chains 0 to 7

Derivative in a square slot
---------------------------

``vitebsk_csm_sq`` is the same block, with the same ports, registers and
function, laid out for a square slot of a second chip at the 100 MHz grade
only. The link PHYs sit on the west side of the slot and the timing
controller on its east side, so the pins change edge. Each group keeps the
order of the table above.

The outline is 2,160.00 x 2,160.00 um with the origin at the south-west
corner, and the core is 2,139.76 x 2,138.24 um inside a margin of 10.12 um
west and east and 10.88 um south and north. Pins on the west and east edges
are 0.30 x 1.00 um on met3, and those on the north and south edges 0.28 x
1.00 um on met2, each at the die edge. The hand-off's abstract gives every
pin's exact place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Place
   * - West
     - ``lane0_*`` to ``lane3_*``, north to south, each group as ``laneN_clk``,
       ``laneN_data[0]`` to ``[15]``, ``laneN_ctrl[0]`` and ``[1]``,
       ``laneN_valid``
     - lane 0 within y = 1,905 to 2,149 um at a 10.0 um pitch, lanes 1 and 2
       within y = 1,081 to 1,222 um and 940 to 1,081 um at 5.3 um, lane 3
       within y = 11 to 256 um at 10.0 um
   * - East
     - ``out_data[0]`` to ``[31]``, ``out_valid``, ``out_ready``, ``out_sof``,
       ``out_eol``, north to south
     - centred on y = 1,081 um at a 6.9 um pitch
   * - North
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata``, west to east, each bus from bit 0
     - centred on x = 824 um at a 5.0 um pitch
   * - South
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, west to east
     - centred on x = 1,080 um at a 10.0 um pitch

The port timing, clock periods and limits of the 100 MHz grade hold as
stated above.

Deep-store derivative
---------------------

``vitebsk_csm_deep`` is the block built with ``DESC_ENTRIES`` of 12 instead of
8, which deepens each lane's store and widens the deskew window. It has the
same ports in the same order as the block, the same registers and the same
function apart from the figures below, and runs at the 86.4 MHz grade only
(``core_clk`` period 11.574 ns). It is laid out on a 1.6:1 outline of its own,
whose size is fixed when the layout is frozen. The port timing, clock periods
and limits of the 86.4 MHz grade hold as stated above, and so do the bounds of
Throughput and latency (at most 10 cycles of latency and 2,000 cycles per
merged line).

A lane's store needs 12 x 120 + 2 x 32 = 1,504 words for its chunk slots and
the PPS of two frames, more than the 1,024 words of the block's two SRAMs a
lane. Each lane of the derivative therefore has three 512x32 SRAMs (1,536
words), and the derivative has twelve sky130_sram_2kbyte_1rw1r_32x512_8
macros where the block has eight. This is a departure from the block's memory count (Vitebsk-CSM
implementation plan, Memories).

The deskew rules of Line order and deskew apply with W = 4 lines. A lane held
back by exactly 4 line times is never dropped. When a compared lane's depth
reaches 6, every compared lane whose depth is 6 or more below it is dropped.
A lane that keeps sending while it is late by between about 4.67 and 5.0
line times, with its lines spread over the line time, never lets the depth
difference reach 6, and the on-time lanes' stores fill first, so the
full-store rule drops on-time lanes and can keep the late one. The block
has the same band between about 2.67 and 3.0 line times.

No register field depends on the entry count, because no field holds a depth,
a slot count or a store address. The following items do.

.. list-table::
   :header-rows: 1

   * - Item
     - Block (8 entries)
     - Derivative (12 entries)
   * - Deskew window W
     - 2 lines
     - 4 lines
   * - Drop threshold W + 2
     - 4 lines
     - 6 lines
   * - Lead of another lane at which a stopped lane is dropped
     - 4 lines
     - 6 lines
   * - Store capacity of a lane
     - 8 chunks (4 lines) and the PPS of two frames
     - 12 chunks (6 lines) and the PPS of two frames
   * - SRAMs a lane, macros in all
     - 2, 8
     - 3, 12
   * - Depth of a lane, in lines
     - at most 4
     - at most 6

Lane stream
-----------

A lane transfers one half-word on each rising edge of ``laneN_clk`` on which
``laneN_valid`` is high. There is no backpressure toward a lane. The control
bits give the kind of the half-word.

.. list-table::
   :header-rows: 1

   * - ``laneN_ctrl``
     - Kind
     - ``laneN_data``
   * - 0
     - Slice A chunk
     - Two bytes of slice A, first byte in bits 15:8
   * - 1
     - Slice B chunk
     - Two bytes of slice B, first byte in bits 15:8
   * - 2
     - PPS
     - Two bytes of the PPS, first byte in bits 15:8
   * - 3
     - Marker
     - Bit 15 set: frame start (bits 14:0 are not used). Bit 15 clear: line
       start, line number in bits 11:0 (bits 14:12 are not used)

A frame on one lane is a frame-start marker, the 128-byte PPS (64 half-words),
and then, for each line, a line-start marker with the line number, slice A's
chunk (240 half-words) and slice B's chunk (240 half-words). Lines are
numbered from 0 within the frame. Idle cycles (``laneN_valid`` low) may fall
anywhere, so a lane can send its line in one burst or spread it over the line
time.

The receiver packs two half-words of the same kind into one 32-bit word, the
first half-word in bits 31:16. A half-word of another kind, or a marker, ends
the pairing: an unpaired half-word is kept as a word with zeros in bits 15:0.
A chunk is therefore 120 words and a PPS 32 words. A packed word enters the
elastic buffer on the edge of ``laneN_clk`` that takes its last half-word, so
a lane clock that stops right after a word keeps every word already sent. A
half-word waiting for its pair stays in the receiver until the lane's next
half-word or marker arrives, however long that takes. It is lost only when the
lane clock stops for good or the lane is reset first.

Each elastic buffer holds 8 words, and the core reads one word per cycle from
it. A lane within its clock range therefore never fills it. It fills only
while the core reads more slowly than the lane writes, for example while
``core_clk`` is stopped or when a lane clock runs far above its range.

- A word that arrives while the buffer is full is lost, and is not counted in
  ``DROP_COUNT``. While ``core_clk`` is stopped, the first 8 words that enter
  the empty buffer are kept and every later word is lost. With the core
  running, the lane end sees the core's reads two lane edges late, so which
  words are lost depends on the phase of the two clocks.
- The next word that enters the buffer carries the loss, and the lane's
  ``ERROR.overflow`` bit is set when the core reads it.
- The lane is not dropped. Its chunks go on with the words that were kept,
  and a chunk that misses words is closed early by the next half-word of
  another kind or marker, as below.

Chunk length
~~~~~~~~~~~~

Every stored chunk is exactly 120 words long.

- A chunk ends early when a marker arrives after its first word, or when
  the lane is reset. A half-word of another kind ends the chunk when it
  leaves the receiver as a word, with its pair or with the next marker. The
  missing words are sent as pad words (``32'h0000_0000``), the chunk is
  counted as bad in ``BAD_COUNT`` and ``ERROR.bad_chunk`` is set.
- A line ends early when no word arrives from the lane for ``LINE_TOTAL``
  core cycles while its slice B chunk is not complete. Its open chunk is
  closed as above, and a missing slice B chunk is made of pad. A half-word
  that was waiting for its pair leaves the receiver with the lane's next
  half-word or marker, as a word of the ended line.
- Words past the 120th are dropped and counted in ``DROP_COUNT``.
- A line that ends without one of its two chunks (for example a line-start
  marker right after slice A) gets the missing chunk as 120 pad words,
  counted as bad. A slice B chunk that arrives before any slice A chunk of its
  line makes an all-pad slice A chunk first.
- PPS words past the 32nd are dropped and counted in ``DROP_COUNT``. A PPS
  shorter than 32 words is completed with zero words.
- Words that fit no place in the stream (a PPS word inside a line, a chunk
  word before the first line-start marker, a slice A word after slice B in
  the same line, a chunk word after its chunk has closed early, a word of a
  line that has ended by the time-out) are
  dropped and counted in ``DROP_COUNT``. Such a word still ends an open
  chunk of another kind.
- A lane reset that cuts an open chunk counts it as bad, and
  ``CTRL.core_reset`` is a reset of every lane here. A slice A chunk is open
  from its line-start marker and a slice B chunk from its first word, until
  it closes. A drop or a disable discards the store without counting bad
  chunks.

Every chunk that the store counts as bad, closed early or made of pad, also
sets the lane's ``ERROR.bad_chunk`` bit. Pad chunks of a skipped line (see Line
order and deskew) count in ``BAD_COUNT`` only, when they are granted, and
only while the lane is live.

Merged stream
-------------

The merged stream is a sequence of frames. A frame is the PPS (32 words) and
then ``FRAME_LINES`` merged lines of 960 words. A merged line is the eight
chunks of one line number in slice order.

.. list-table::
   :header-rows: 1

   * - Slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Chunk
     - lane 0 A
     - lane 0 B
     - lane 1 A
     - lane 1 B
     - lane 2 A
     - lane 2 B
     - lane 3 A
     - lane 3 B

``out_sof`` is high on the first PPS word only. ``out_eol`` is high on the
32nd PPS word and on the last word of every merged line. A word is taken when
``out_valid`` and ``out_ready`` are both high at a rising edge of
``core_clk``. While ``out_valid`` is high and the word has not been taken,
``out_data``, ``out_sof`` and ``out_eol`` do not change. ``out_valid`` never
falls before its word is taken, except when the core is reset.

PPS rewrite
~~~~~~~~~~~

The PPS sent is lane 0's, with three fields replaced from registers. Word k
of the PPS holds bytes 4k to 4k+3, byte 4k in bits 31:24.

.. list-table::
   :header-rows: 1

   * - Field
     - PPS bytes
     - Word, bits
     - Replaced by
   * - pic_width
     - 8, 9
     - 2, 31:16
     - ``PIC_WIDTH[15:0]``
   * - initial_xmit_delay
     - 16, 17
     - 4, 31:16
     - ``{6'b0, XMIT_DELAY[9:0]}``
   * - initial_dec_delay
     - 18, 19
     - 4, 15:0
     - ``DEC_DELAY[15:0]``

The original PPS words of lanes 1 to 3 are compared with lane 0's original
words. Any difference sets that lane's ``ERROR.pps_mismatch`` bit on the
fourth rising edge of ``core_clk`` after the read of the first differing word.
A PPS word is read on the edge that takes its store address, and the reads
wait while the output is held, so a held output delays the bit. The merge
goes on with lane 0's PPS. A lane that is not live at the frame start is not
compared. When lane 0 is not live at the frame start, the PPS is sent as
zero words with the three fields replaced, and no lane is compared. If lane
0 is reset or dropped while the PPS is read, the rest of it is sent as zero
words with the three fields replaced, and no lane is compared from then on.
A lane 1 to 3 that is reset or dropped while the PPS is read is not compared
from then on.

Merge rules
-----------

Lane states
~~~~~~~~~~~

Each lane is in one of three states, seen in ``STATUS``.

- Waiting: after a reset of the lane, after it is dropped, and while
  ``CTRL.lane_enable`` is clear, the lane's words are discarded until its next
  frame-start marker. Its store is empty. A disabled lane discards
  frame-start markers too, and takes the first one after it is enabled.
- Stored: the lane has seen a frame-start marker and stores its PPS and
  chunks.
- Live: the lane is part of the merged frame in progress. A lane becomes live
  at a merged frame start.

A lane that is not live while a frame is merged (waiting, dropped, disabled,
or ended, see below) has each of its chunks sent as 120 pad words. These
chunks are not counted as bad.

Frame start
~~~~~~~~~~~

With ``CTRL.enable`` set and no frame in progress, a merged frame starts as
soon as every enabled lane either has its complete PPS and a first line
stored (the frame-start marker was followed by the PPS and at least one
line-start marker) or is dropped, and at least one enabled lane has. The
first PPS word is read on the fifth rising edge of ``core_clk`` after the
edge that reads, from its elastic buffer, the line-start marker that
completes the rule, and no earlier than the fourth edge after the edge on
which ``STATUS.frame_active`` falls. Lanes with a stored frame become live. A lane whose first
line completes in between is not live in that frame. Chunks left over from an earlier frame ahead
of the frame start are discarded. A lane that takes a second frame-start
marker before a merged frame has used the first keeps the later frame, and
what it stored before that marker is discarded at the frame start.

A lane dropped by the deskew window counts as dropped until its next
frame-start marker, also through a lane reset. A lane dropped by the
full-store rule is waited for.

Line order and deskew
~~~~~~~~~~~~~~~~~~~~~

The merge sends line L (from 0 to ``FRAME_LINES`` - 1) when every live lane
has its slice A chunk of line L complete. For each live lane, the oldest
stored line decides:

- its number is L: the lane's chunks are sent;
- its number is larger than L (the lane skipped line L): pad chunks are sent,
  counted as bad, and the stored line waits for its turn;
- its number is smaller than L: the line is discarded;
- it belongs to the lane's next frame (a frame-start marker came before line
  ``FRAME_LINES`` - 1): the lane has ended, and pad chunks are sent for the rest
  of the merged frame. A live lane ends, and leaves ``STATUS.live``, once its
  oldest stored item belongs to its next frame.

The deskew window is W = floor((``DESC_ENTRIES`` - 3) / 2) lines, which is 2
for the built ``DESC_ENTRIES`` of 8. The depth of a lane is the number of
lines it holds that have not been sent (a line counts from its line-start
marker until its slice B chunk has been read). A waiting lane has depth 0.
The rule is checked in every cycle except the first after a frame ends. The lanes compared are the live lanes
while a frame is in progress, and every enabled lane while none is. When a
compared lane's depth reaches W + 2, every compared lane whose depth is
W + 2 or more below it is dropped: its ``ERROR.skew`` bit is set, its store
and PPS are discarded, and it waits for its next frame-start marker.

- A lane held back by exactly W line times is never dropped.
- A lane that stops sending is dropped once another lane has gone W + 2 lines
  ahead of it. With 8 descriptors the other lanes reach that depth before
  their stores fill, provided the output is not held back for several line
  times meanwhile.
- A lane that missed its frame-start marker (for example because its reset
  ended between the lanes' markers) is dropped in the same way before the
  frame starts, so the frame is merged without it and the lane joins at the
  next frame.
- A lane whose store is full when a chunk or a frame starts is dropped,
  and its ``ERROR.skew`` bit is set. The marker or word that finds the store
  full is discarded with it. A slice B word counts in ``DROP_COUNT``, a marker
  does not. A marker finds the store full when no slot is free for the
  chunks it opens (the pad of a missing slice B and, for a line start, the
  new slice A). It then ends nothing and counts nothing.
- While ``CTRL.enable`` is clear no frame starts, so stored lanes fill their
  stores and are dropped by these rules. Software that enables the merge
  should therefore clear ``ERROR.skew`` after the first merged frame has
  started.

After line ``FRAME_LINES`` - 1 the frame ends. ``STATUS.frame_active`` falls and
the next frame starts by the frame start rule.

Grant and pacing
~~~~~~~~~~~~~~~~

The rate pacer models the rate buffer of each slice's decoder with a fullness
in bits (20 bits wide, unsigned).

- Fill: each word sent for the slice, pad words of a lane that is not live
  included, adds 32. The fullness is cleared only by a reset of the core,
  not at a frame start.
- Drain: a line timer starts ``PACE_START`` cycles after the cycle in which
  the first PPS word of the frame is read. It counts ``LINE_TOTAL`` cycles per
  line for ``FRAME_LINES`` lines and then stops until the next frame. In the
  first ``LINE_ACTIVE`` cycles of each line every slice's fullness falls by
  ``DRAIN_BITS``. The first PPS read of the next frame stops a timer that
  still runs, and the drain cycles it had left are not taken. A frame's
  first PPS read must therefore come at least ``PACE_START`` +
  ``FRAME_LINES`` x ``LINE_TOTAL`` cycles after the previous frame's. The
  lanes must leave at least about ``PACE_START`` cycles between frames, and
  more by the lag of the latest lane and by a start that a held output
  delays, or the drain cycles cut off stay in ``FULLNESS``.
- Underflow: a slice whose fullness is below ``DRAIN_BITS`` in a drain cycle
  sets its ``ERROR.underflow`` bit, and its fullness becomes 0.

The next chunk in the slice order is granted in a cycle in which its slice's
fullness plus 3840 is at most ``RB_SIZE`` and either

- the chunk is complete, or
- it is a slice B chunk (cut-through), its slice's fullness is below
  ``LOW_WATERMARK`` and at most 3 of its words have been stored.

While a merged line is sent, each of its chunks is granted within 8 cycles
once the chunk before it has been read and these conditions hold. With
``out_ready`` high, the first PPS word of a frame and the first word of a
granted chunk reach ``out_data`` at most 10 cycles after they are read or
granted, unless an earlier word is still waiting. A testbench that times a
grant from the ports therefore allows 10 cycles either way.

A granted chunk is read one word per cycle while the output has room. Under a
cut-through grant a word is read only after it has been stored, so the read
follows the lane, and a chunk is granted cut-through only once its first
word is stored. A granted chunk always finishes: if its lane is reset or
dropped, its words already stored are sent and the rest are pad words. Its
slot is not written again until its read has ended, so the lane's new chunks
after the reset or drop are written behind it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``out_ready`` held high the following hold for the merged lines of a
frame whose lanes are within the deskew window, at the reset register values.

- A merged line takes at most 2,000 cycles from its first output word to its
  last, whether each lane sends its line in one burst or spreads it evenly
  over the line time. A lane that bursts its slice A chunk and then spreads
  its slice B chunk over the rest of the line can stretch a merged line to
  at most 2,560 cycles.
- A chunk word whose slice holds the grant reaches ``out_data`` with
  ``out_valid`` at most 10 cycles after it is read from its lane's elastic
  buffer.
- A packed word is read from its lane's elastic buffer no earlier than 2 core
  cycles after the rising edge of ``laneN_clk`` that takes its last half-word.
  A testbench that sees only the ports measures the latency above from that
  edge and subtracts these 2 cycles, which can only overstate it.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:2]`` as a word address. A transfer is
taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. ``hburst`` and
``hprot`` are not used, so a burst is a sequence of single transfers, and
``htrans[0]`` is not used either. Writes honour ``hsize`` and ``haddr[1:0]``
with byte lanes. No writable field lies above bit 23, so ``hwdata[31:24]`` is
not used. Reads return the whole word. ``hresp`` is always OKAY.

The registers live in the core clock domain. Each transfer crosses to the core
through a four-phase handshake, so the data phase of every transfer is
extended by wait states (``hreadyout`` low) until the core has acknowledged
it. A transfer after another waits until the previous handshake has returned
to idle. Unmapped addresses read as zero and ignore writes.

The core carries out a transfer on the third to fifth rising edge of
``core_clk`` after the first rising edge of ``hclk`` that follows the edge
ending its address phase (the edge that samples ``hwdata``), as the request
synchronizer resolves. The handshake is idle again on the second rising edge
of ``hclk`` after the edge that completes a transfer (the edge that samples
``hreadyout`` high), at both grades. A transfer that waits for it starts its
handshake on the next ``hclk`` edge, the third, and is carried out on the
third to fifth rising edge of ``core_clk`` after that edge. A write takes
effect on the edge that carries it out, and a read returns the values held just
before it. Counters marked saturating stop at 0xFFFF and hold there until they
are cleared. Any write to a counter's address clears it, whatever its size
and byte lanes.

A drop or bad chunk that a lane word causes is counted on the third rising edge
of ``core_clk`` after the edge that reads the word from its elastic buffer, and
the second of two bad chunks that one word closes on the fourth. The
core reads a word on the second to fourth rising edge of ``core_clk`` after the
edge of ``laneN_clk`` on which the word enters the buffer, as the write pointer
synchronizer resolves, and never on the same edge as the word before it. With
the buffer empty, a drop is therefore counted on the fifth to seventh core edge
after the word enters. While earlier words wait in the buffer, the core reads
one word per cycle. After a stop of ``core_clk``, the k-th word that entered
during the stop is counted on the (k + 4)-th to (k + 6)-th core edge after the
clock runs again. A marker that ends a pairing, or that follows such a marker
on the next lane edge, enters the buffer one lane edge after the edge that
takes it. The second bad chunk of one word and the first of the next can be
counted on the same edge, so ``BAD_COUNT`` can rise by more than one on one
edge. A drop whose count is in flight when its lane is reset or disabled is neither counted nor flagged.

Every word drop that ``DROP_COUNT[N]`` counts also sets ``ERROR.word_drop`` on
the same edge. A drop sets it as well while the counter is saturated, or when
a write clears the counter in the same cycle and the drop is not counted. Like
every ``ERROR`` bit, ``word_drop`` is cleared by writing 1 to it, is reset by
``rst_n`` and is left by ``CTRL.core_reset``.

Bits outside the fields read as 0 and ignore writes. Fields marked F in the
table are copied into the datapath at each merged frame start and at once
while no frame is in progress, so a change during a frame takes effect at the
next frame. The line timer keeps the ``LINE_TOTAL``, ``LINE_ACTIVE``,
``DRAIN_BITS`` and ``FRAME_LINES`` of its frame from the frame's first PPS
read until it stops, also after the frame has ended.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x4353_4D32
     - Block identifier, revision 1.2
   * - 0x004
     - ``CTRL``
     - 0
     - RW, F
     - 0
     - ``enable``: merge frames
   * -
     -
     - 7:4
     - RW, F
     - 0xF
     - ``lane_enable[3:0]``: a disabled lane is padded
   * -
     -
     - 11:8
     - RW
     - 0
     - ``lane_reset[3:0]``: holds the lane in reset while set
   * -
     -
     - 12
     - RW
     - 0
     - ``core_reset``: holds the core datapath in reset while set
   * - 0x008
     - ``STATUS``
     - 3:0
     - RO
     -
     - ``live[3:0]``: lane is live in the merged frame
   * -
     -
     - 7:4
     - RO
     -
     - ``stored[3:0]``: lane has taken a frame-start marker since it last
       waited, live lanes included
   * -
     -
     - 8
     - RO
     -
     - ``frame_active``
   * -
     -
     - 27:16
     - RO
     -
     - ``line``: merged line being sent
   * - 0x00C
     - ``ERROR``
     - 3:0
     - W1C
     - 0
     - ``skew[3:0]``: lane dropped by the deskew window
   * -
     -
     - 4
     - W1C
     - 0
     - ``word_drop``: a lane dropped a word that ``DROP_COUNT`` counts
   * -
     -
     - 7:5
     - W1C
     - 0
     - ``pps_mismatch[3:1]``: PPS of lane 1 to 3 differs from lane 0's
   * -
     -
     - 15:8
     - W1C
     - 0
     - ``underflow[7:0]``: slice rate buffer underflow
   * -
     -
     - 19:16
     - W1C
     - 0
     - ``bad_chunk[3:0]``: lane closed a chunk early or made one of pad
   * -
     -
     - 23:20
     - W1C
     - 0
     - ``overflow[3:0]``: lane elastic buffer was full and lost a word
   * - 0x010
     - ``PIC_WIDTH``
     - 15:0
     - RW, F
     - 3840
     - pic_width for the PPS
   * - 0x014
     - ``XMIT_DELAY``
     - 9:0
     - RW, F
     - 512
     - initial_xmit_delay for the PPS
   * - 0x018
     - ``DEC_DELAY``
     - 15:0
     - RW, F
     - 1024
     - initial_dec_delay for the PPS
   * - 0x01C
     - ``PACE_START``
     - 15:0
     - RW, F
     - 4096
     - Cycles from the first PPS read to the first drain cycle
   * - 0x020
     - ``LINE_TOTAL``
     - 11:0
     - RW, F
     - 2000
     - Cycles per line
   * - 0x024
     - ``LINE_ACTIVE``
     - 11:0
     - RW, F
     - 1920
     - Drain cycles per line
   * - 0x028
     - ``DRAIN_BITS``
     - 3:0
     - RW, F
     - 2
     - Bits drained per slice per drain cycle
   * - 0x02C
     - ``RB_SIZE``
     - 19:0
     - RW, F
     - 32768
     - Modeled rate buffer size in bits
   * - 0x030
     - ``LOW_WATERMARK``
     - 19:0
     - RW, F
     - 4096
     - Cut-through is allowed below this fullness
   * - 0x034
     - ``FRAME_LINES``
     - 11:0
     - RW, F
     - 720
     - Lines per frame, 1 to 4,095; 0 is not allowed
   * - 0x040
     - ``FRAME_COUNT``
     - 15:0
     - RO, clear on write
     - 0
     - Merged frames started, saturating
   * - 0x050 + 4N
     - ``DROP_COUNT[N]``
     - 15:0
     - RO, clear on write
     - 0
     - Lane N words dropped (long chunk, long PPS, no free slot), saturating
   * - 0x060 + 4N
     - ``BAD_COUNT[N]``
     - 15:0
     - RO, clear on write
     - 0
     - Lane N chunks closed early or made of pad, saturating
   * - 0x080 + 4S
     - ``FULLNESS[S]``
     - 19:0
     - RO
     - 0
     - Modeled rate buffer fullness of slice S

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 of the block reads ``ID`` as 0x4353_4D31 and has no
``word_drop`` flag. ``ERROR`` bit 4 reads as 0 there and ignores writes, and
a word drop shows only in ``DROP_COUNT[N]``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves
   * - ``rst_n``
     - Every lane receiver, store, the merge, the pacer, the framer and every
       register. Each domain has its own reset synchronizer, released two
       edges of its own clock after ``rst_n`` rises
     - The AHB-Lite bridge, which stays on ``hresetn``
   * - ``hresetn``
     - The AHB-Lite bridge (address phase, response, handshake request)
     - Every register and the datapath
   * - ``CTRL.lane_reset[N]``
     - Lane N's receiver (its elastic buffer as a unit) and store. Lane N is
       padded in a frame in progress and rejoins at a later frame start
     - Other lanes, registers
   * - ``CTRL.core_reset``
     - The merge, pacer, framer, every store and the core end of every
       elastic buffer (so every lane receiver as a unit)
     - Registers, the AHB-Lite bridge

The following hold for every reset.

- No port takes a transfer while the logic behind it is in reset. Lane
  half-words are ignored while the lane's receiver is in reset, and after the
  reset the lane waits for a frame-start marker. ``out_valid`` is low while the
  core is in reset.
- An elastic buffer is reset as a unit. A reset of either end resets both, and
  the lane end is released only after it has seen the core end's release.
- The AHB-Lite bridge is reset by ``hresetn`` alone. The access in the first
  ``hclk`` cycle after ``hresetn`` rises is taken.
- A transfer in its data phase when ``rst_n`` falls goes on in the bridge. If
  the core has not yet carried it out, it is held with ``hreadyout`` low and
  carried out after the release. If the core has carried it out, it completes
  on the bus, even while ``rst_n`` is low, and the reset then clears what it
  wrote. A read after the release therefore returns the reset value, and a
  read that completes this way returns the value from before the reset. The
  access in the first ``hclk`` cycle after ``rst_n`` rises is taken and held
  until the core has left its reset.
- The acknowledge reaches the bridge on the first rising edge of ``hclk``
  after the ``core_clk`` edge that carries the transfer out. If ``rst_n`` falls
  between these two edges, the reset clears the acknowledge, the bridge keeps
  its request and the core carries the transfer out again after the release.
  The reset has undone the first attempt, so at the ports the transfer looks
  held. The core carries a transfer out on the third to fifth ``core_clk``
  edge (see Registers). The transfer is therefore held when ``rst_n`` falls
  before the first ``hclk`` edge that follows the third of these edges, and
  it completes when ``rst_n`` falls after the first ``hclk`` edge that follows
  the fifth. In between, either outcome is allowed. No other outcome occurs.
  A transfer does not complete twice or write only some of its bytes, and a
  read returns data of its own register.
- ``rst_n`` is held low for at least two ``hclk`` cycles. After a shorter
  pulse the core can take a completed transfer a second time, and its late
  acknowledge can end the next transfer with wrong read data.
- A write whose handshake is cut by ``hresetn`` happens completely or not at
  all, depending on whether the core has taken the request. The held address,
  strobes and data are not reset and are loaded only while the request and
  the acknowledge are both low, and the bridge starts its first request after
  the reset only once the acknowledge is low.
- ``hreadyout`` is high and ``hresp`` is OKAY while ``hresetn`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - W1C write to ``ERROR`` and a new error event on the same bit
     - The bit stays set
   * - W1C write to ``ERROR.word_drop`` and a word drop of any lane
     - The bit stays set
   * - Write to a counter and an event that counts in it
     - The counter is cleared and that event is not counted. A word drop
       still sets ``ERROR.word_drop``
   * - Write to an F field during a frame
     - Taken at the next frame start
   * - Two AHB-Lite transfers back to back
     - The second is held with wait states until the first has completed
   * - Read of a counter or ``STATUS`` while it changes
     - The value at the core cycle in which the core takes the request
   * - Store read and write of the same word
     - Never in one cycle: a word is read only after its write is counted
   * - Grant and skew drop of the same lane
     - The granted chunk finishes: stored words, then pad words
   * - ``CTRL.lane_reset`` and a frame start
     - The lane is not live in that frame
   * - ``out_ready`` low while the framer has a word
     - The word and its flags are held; nothing is lost or repeated

The edge on which the core takes a transfer depends on the phase of ``hclk``
to ``core_clk`` (see Registers). The outcome of a transfer that meets a
changing value is therefore fixed at the ports only to within that window.
A testbench accepts every outcome that the window allows for a count read
while events arrive, for the events that a clear meets, for a write that
``hresetn`` cuts and for a transfer that ``rst_n`` cuts (see Resets).

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) every register of the
block is on one of eight chains clocked by ``scan_clk``. Chains 0 to 3 hold
the registers of lane domains 0 to 3, chain 4 those of ``hclk`` and chains 5 to
7 those of ``core_clk``. ``scan_in[k]`` enters chain k and ``scan_out[k]``
leaves it. The SRAM chip selects are inactive while ``scan_en`` is high.
