Vitebsk-CSM implementation plan
===============================

Vitebsk-CSM merges the four DSC 1.2b links of the display deserializer into
one 32-bit stream for the timing controller's decoder. Each link carries two
480-pixel slices of a 3840x720 panel, so a merged line is eight slice chunks
of 120 words. The block is one flat level, ``vitebsk_csm``, in sky130hd with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, and its datapath runs on the
86.4 MHz core clock. The behaviour at the ports and registers is fixed in the
Vitebsk-CSM interface specification. This plan is its companion and describes
how the block is built to meet it.

We build the block as one level. A partition would need its own timing views,
port budgets and a part of the IR limit, and the design is small enough that
it gains nothing from them.

Data flow
---------

Each lane sends a frame-start marker and its 128-byte picture parameter set
(PPS), then per line a line-start marker and the chunks of slice A and slice B
(Vitebsk-CSM interface specification, Lane stream). The receiver packs
half-words into tagged 32-bit words on the lane clock and passes them to the
core clock through an elastic buffer. Each lane's chunk store writes the
words into its two SRAMs and keeps a descriptor for every chunk. The deskew
unit decides which line is sent next and which lanes take part. The rate
pacer grants the chunks one by one in slice order, and the framer sends the
granted words through a small FIFO to the output register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - What it holds
   * - Lane receive (x4)
     - ``csm_lane_rx``
     - ``laneN_clk``, ``core_clk``
     - Marker detection and 16-to-32 packing from the pins, an 8-entry
       elastic buffer of tagged words with 4-bit Gray pointers, whose entries
       and half-word register capture at the pins,
       the lost-word flag, the buffer reset handshake
   * - Deskew
     - ``csm_deskew``
     - ``core_clk``
     - Lane states and depths, the window and drop rule, frame start, line
       order, live lanes, pad decisions
   * - Chunk store (x4)
     - ``csm_chunk_store``
     - ``core_clk``
     - Two ``csm_sram`` banks as one 1,024-word ring, the write register, the
       120-word chunk close with padding, a descriptor queue of
       ``DESC_ENTRIES``, per-bank read address registers and read capture
       registers
   * - Parameter rewrite
     - ``csm_param_rewrite``
     - ``core_clk``
     - Field substitution in lane 0's PPS and the word compare of lanes 1 to 3
   * - Rate pacer
     - ``csm_rate_pacer``
     - ``core_clk``
     - Eight 20-bit fullness registers, the line timer, registered thresholds,
       the underflow test and the grant
   * - Output framer
     - ``csm_out_framer``
     - ``core_clk``
     - The 8-to-1 word select with its pad source, the output FIFO with read
       credit, the output register and its flags
   * - Registers
     - ``csm_ahb_regs``
     - ``hclk``, ``core_clk``
     - The AHB-Lite bridge on ``hclk``, the register file and counters in the
       core domain, the four-phase handshake between them
   * - Wrappers
     - ``csm_sram``, ``csm_sync``, ``csm_reset_sync``, ``csm_clock_gate``,
       ``csm_clock_mux``
     - where used
     - One kit macro or kit cell each

The merged stream always has the same order, the frame's PPS followed by
slices 0 to 7 of each line (Vitebsk-CSM interface specification, Merged
stream). A slice A chunk is granted only when it is complete. A slice B chunk
may also be granted while it is still arriving (cut-through), when its
slice's fullness is below ``LOW_WATERMARK`` and at most 3 of its words are
stored. The read then follows the write word by word. A merged line starts
only when every live lane has its slice A chunk of that line complete
(Vitebsk-CSM interface specification, Grant and pacing).

A lane that is not live is padded with 120 pad words per chunk, so the fixed
order never waits for a lane that has been reset or dropped. Every stored
chunk is closed at exactly 120 words, so a granted read always finishes
(Vitebsk-CSM interface specification, Chunk length).

Latency pipeline
----------------

The specification bounds the delay from a word leaving its elastic buffer to
``out_data`` at 10 core cycles while its slice holds the grant. Because slice
A chunks are only granted complete, the bound matters for slice B words read
under a cut-through grant. The path takes 7 edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or event
     - Placed in
   * - 0
     - Word in the elastic buffer's read register (``word_valid``)
     - Band N, under the lane's pins
   * - 1
     - Tag decode and the PPS capture register
     - Band N
   * - 2
     - Store write register (data, address, enable)
     - Write channel
   * - 3
     - The SRAM takes the write, and the written-word count is registered
     - SRAM, write channel
   * - 4
     - The read control sees the count, read address register of the bank
     - Read channel
   * - 5
     - The SRAM takes the read address, and data is valid after the falling
       edge
     - SRAM
   * - 6
     - Read capture register beside the macro
     - Read channel
   * - 7
     - Bank and lane select into the output register, with the FIFO empty
     - Band N, at the output pins

Three cycles are left. The first use for one is a transport register at the
top of each read channel, because lane 0's words travel about 2.7 mm from ch0
to the framer at the north-east (see Floorplan). Words of bank 1 take the
same edges, since each bank has its own read address and capture registers.

The read address for a word is issued only after the registered count shows
the word written. A read and a write of the same SRAM word therefore never
fall in one cycle, which the dual-port macro does not define.

``out_ready`` drives the output register's load enable and the FIFO pop in
the same cycle. The store reads only against credit, so the FIFO needs at
least as many entries as words in flight between the read address register
and the output register, which is four words (edges 4 to 7). With four
entries the store can read every cycle while ``out_ready`` stays high.

Memories
--------

Lane n owns two macros, bank 0 and bank 1. Port 0 only writes and port 1 only
reads, and both run on ``core_clk``, so the block has 16 SRAM clock pins.
Together the two banks form a ring of 1,024 words with a 10-bit word address,
of which bit 9 selects the bank.

.. list-table::
   :header-rows: 1

   * - Words
     - Holds
   * - 120i to 120i + 119 (i = 0 to ``DESC_ENTRIES`` - 1)
     - Chunk slot i
   * - 960 to 991
     - PPS area 0
   * - 992 to 1023
     - PPS area 1

A chunk slot is taken when the chunk's first word arrives and is freed when
its read finishes. A frame's PPS stays in its area until its read ends.
When a lane goes live, its store keeps the area and the word count of that
frame's PPS for the read, and every later PPS of the lane goes to the other
area, where the newest is kept. An assertion in the store checks that no
PPS word is written into the live frame's area.

Each descriptor entry carries an ahead flag and an old flag. The store sets
a flag of its own at each frame-start marker, and the frame start clears it
unless a marker comes on the start decision's edge, since the lane goes live
with the frame before that marker. An entry takes the store's flag when it
is allocated, and the frame start clears the flag of every entry that it
keeps, the entry allocated on its edge included. A live lane's own entries
are thus clear, and every entry stored after a later frame-start marker is
flagged, however many markers came. A live lane has ended once its oldest
entry is flagged, or, while it holds no entry, once the store's own flag is
set, since a later frame's PPS takes no entry. An allocation still in flight
counts as an entry, because the pad of a missing slice B that a marker
allocates belongs to the frame in progress. The old flag is set on every
entry present at a frame-start marker, the pad of a missing slice B that the
marker allocates included, and an entry allocated after the marker starts
clear. The frame start discards the entries with the old flag, so nothing
stored ahead of the frame's own frame-start marker survives, however many
markers came between.

Descriptor entries and the deskew window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We derive the number of descriptor entries from the worst case for the
store, which is a lane k lines ahead of the latest lane while the latest lane
(lane 0) spreads its lines over the line time.

- The merged line L starts when lane 0's slice A chunk of line L is complete,
  about half a line time after its line-start marker. The early lane then
  holds lines L to L + k - 1 (2k chunks) and the two chunks of line L + k.
- Lane 0's slice B chunk of line L is complete only at the end of its line,
  and the early lane's line L chunks come later in the slice order. They are
  freed up to about 840 cycles after that.
- Meanwhile the early lane opens the slice A chunk of line L + k + 1.

The peak is therefore 2k + 3 chunks, and a window of W lines needs
2W + 3 entries, so W = floor((``DESC_ENTRIES`` - 3) / 2). The ring bounds the
entries from above, since 120 x ``DESC_ENTRIES`` + 2 x 32 words must fit
in 1,024.

.. list-table::
   :header-rows: 1

   * - ``DESC_ENTRIES``
     - W (lines)
     - Words used
     - Meets the 2-line skew and the ring
   * - 6
     - 1
     - 784
     - no
   * - 7
     - 2
     - 904
     - yes
   * - 8
     - 2
     - 1,024
     - yes
   * - 9
     - 3
     - 1,144
     - no

Of the accepted range of 6 to 12 entries, only 7 and 8 meet both limits. We
build 8, which uses all 1,024 words (8 x 120 + 2 x 32) and keeps one slot
beyond the 2W + 3 peak (see below).

The drop threshold sits at a depth difference of W + 2 (Vitebsk-CSM interface
specification, Line order and deskew). A lane held back by exactly W line
times has a depth W below the early lane. For part of each line the
difference is W + 1, either because the early lane's next line-start marker
arrives a little before the late lane's, or because the late lane's line is
read out before the early lane's, its slices coming first in the order. The
two cases fall in different parts of the line, so the difference never
reaches W + 2 and such a lane is never dropped. At a difference of W + 1 the
early lane holds at most 2W + 3 chunks, so the full-store rule does not fire
either. A lane that stops sending falls W + 2 behind within about W + 2 line
times and is dropped. The same rule drops a lane that missed its frame-start
marker before the frame starts.

The rule leaves some margin beyond W. By the same count, the difference
first reaches W + 2 when the lead exceeds W line times by about 760 cycles
with burst lanes, or about 1,160 cycles with spread lanes. A run that must
see the drop therefore uses a lead of at least W + 1 line times. Within that
margin the early lane can open its next slice B chunk before its oldest line
is freed, which takes 2W + 4 slots, and the eighth slot covers it.

Elastic buffer
~~~~~~~~~~~~~~

A lane delivers at most one packed word per two lane cycles, about one per
2.3 core cycles, and the core side reads one word per cycle without
backpressure. The buffer only has to cover the pointer round trip through the
two synchronizers, about three words. Eight entries leave margin and keep the
Gray pointers at 4 bits.

Rate pacer
----------

The pacer models each slice's decoder rate buffer (Vitebsk-CSM interface
specification, Grant and pacing). Each word read for a slice adds 32 bits,
so a chunk adds 120 x 32 = 3,840 bits. The decoder makes 2 pixels per core
cycle across the panel, which is a quarter pixel per slice per cycle, or
2 bits per cycle at 8 bits per pixel. It drains only in the 1,920 active
cycles of each 2,000-cycle line.

- Drain per line: ``DRAIN_BITS`` x ``LINE_ACTIVE`` = 2 x 1,920 = 3,840 bits.
- Fill per line: one chunk, 3,840 bits.

Fill and drain balance exactly, so the fullness at each line start repeats
from line to line and the model does not drift over a 720-line frame. The
first plan drained on all 2,000 cycles. That takes 4,000 bits per line, 160
more than a chunk brings, and a slice that starts at 4,096 bits crosses zero
in line 26 (4,096 / 160 = 25.6) and reports an underflow that the decoder
never has.

Fullness update, underflow test and grant close in one core cycle. To keep
that path short, every comparison runs on the registered fullness against
thresholds that are registered when the F fields are loaded
(``RB_SIZE`` - 3,840 and ``LOW_WATERMARK``). The line timer's own copies of
``LINE_TOTAL``, ``LINE_ACTIVE``, ``DRAIN_BITS`` and ``FRAME_LINES``, with
the drain terms made from ``DRAIN_BITS``, are loaded at the first PPS read
and held until the timer stops, and the underflow test takes ``DRAIN_BITS``
from them.

The first drain cycle comes ``PACE_START`` cycles after the first PPS word is
read, and by then every slice must have started to receive its line 0 chunk.
Lanes that send in bursts deliver line 0 within about 1,300 cycles of the
frame start. With lanes that spread their lines evenly, slice 7's line 0
chunk starts only about 2,720 cycles after the first PPS read (see Line
time), so a ``PACE_START`` below about 2,800 lets slices 2 to 7 underflow in
the first drain cycles of each frame. The reset value of 4,096 covers both
cases with about 1,300 cycles to spare.

Line time
---------

A line lasts ``LINE_TOTAL`` = 2,000 core cycles (23.15 us). In that time a
lane clock ticks about 1,736 times, and a lane line is 481 half-words (the
marker and 2 x 240), so a lane is busy for 28% of its line. Sent as a burst,
a lane line takes about 555 core cycles, and its slice A chunk is complete
about 278 cycles after the marker. Spread evenly, each chunk takes about
1,000 cycles.

The specification limits a merged line to 2,000 cycles from its first output
word to its last. The worst case with store-and-forward of A chunks and
cut-through of B chunks is lane 0 spreading its line. We count from the cycle
in which lane 0's slice A chunk is complete.

- Slice 0 goes out in cycles 0 to 120.
- At cycle 120, lane 0's slice B chunk holds about 14 words, more than the 3
  that cut-through allows. It is granted when complete, at about cycle 1,000,
  and goes out in 120 cycles.
- Slices 2 to 7 are complete by then and follow at 120 cycles each.

The last word leaves at about 1,000 + 7 x 120 = 1,840 cycles. If lane 1, 2 or
3 is the spreading lane instead, fewer chunks follow its slice B chunk, and
the line ends after about 1,600, 1,360 or 1,120 cycles. When cut-through is
granted for lane 0's slice B chunk, the read follows the lane to about cycle
1,000 and the line ends at about 1,720 cycles. Burst traffic gives about 960
cycles plus the gaps between grants.

The first plan allowed cut-through of slice 0 as well. Slices 0 and 1 then
followed lane 0 for about 2,000 cycles before the other six chunks could go,
and the line took about 2,720 cycles.

Note that the 1,840-cycle figure assumes each lane spreads its line evenly. A
lane that sends slice A in a burst and then spreads slice B over the rest of
its line time completes slice B about 1,720 cycles after the line starts, and
the merged line takes about 2,560 cycles (about 2,440 under cut-through).
This case is outside the 2,000-cycle bound and is not covered by a run.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Mode
     - Skew / insertion target
     - Reaches
   * - ``core_clk``
     - 11.574 ns (86.4 MHz), or 10.0 ns (100 MHz) in the faster grade
     - 0.348 / 0.05 ns, or 0.300 / 0.05 ns
     - ``func``
     - 0.6 / 3.5 ns
     - The whole die and the 16 SRAM clock pins
   * - ``lane0_clk`` to ``lane3_clk``
     - 13.329 ns (75 MHz + 300 ppm)
     - 0.400 / 0.05 ns
     - ``func``
     - 0.5 / 3.0 ns
     - The capture, packing and buffer write side under the lane's pins
   * - ``hclk``
     - 20.0 ns (50 MHz)
     - 0.600 / 0.05 ns
     - ``func``
     -
     - The AHB-Lite bridge at the north-east
   * - ``scan_clk``
     - 40.0 ns (25 MHz)
     - 1.200 / 0.05 ns
     - ``shift``
     -
     - Every domain

Setup uncertainty is 3% of each period. The lane period is 1 / (75 MHz x
1.0003) = 13.3293 ns, rounded down to 13.329 ns, which is the fastest lane
clock that +300 ppm allows.

Each domain's clock passes a ``csm_clock_mux`` at its root, which selects
``scan_clk`` while ``test_mode`` is high. In ``func``, ``test_mode`` and
``scan_en`` are 0 by case analysis. In ``shift`` both are 1 and only
``scan_clk`` is defined. Elastic buffer entries, descriptor entries and
register banks are written through ``csm_clock_gate`` cells, whose scan
enable comes from ``scan_en``.

The trees are built in ``func`` alone. Each clock gate drives a tree of its
own, which the tree builder makes beneath it, an inverter pair and a leaf
level, and balances against the ungated registers by counting the gate and
its tree. A gate is copied only where its registers span more than 600 um,
width and height added, and each copy stands at the middle of its share. In
the layout of release 1.3 the 93 gates of the RTL and 12 copies drive 2,301
of the 4,744 registers (1,065 of ``core_clk``, 288 of each lane clock and 84
of ``hclk``). The clock muxes stay at their pins while the trees are built,
so that each tree starts there. The builder would move the core mux toward
the die centre, and the tree then ran up from the south pin and down again
to the registers of the south.

A gated tree takes about 1.0 ns at ss from the gate's clock pin to its
registers, against 0.35 ns for an ungated leaf, so the builder delays the
ungated branches to match, and the core tree reaches about 3.2 ns of
insertion at ss where the copies of release 1.2 had 2.9 ns. A gate that
stands above its tree also sees its clock about 1.0 ns before its
registers, and its enable has that much less of the cycle. The worst enable
path at ss in ``func`` keeps over 3.5 ns of slack (Power and area recovery).
The gates are kept at ``sdlclkp_4`` and out of later repair, because the
builder balanced each tree against the gate's delay. With ``sdlclkp_2`` the
gated trees came 0.3 ns later and the core tree missed its target.

Each of the 16 SRAM clock pins stands behind its own clock gate from release
1.6 on (Clock gates on the SRAM clocks). The gates' clock pins join the core
tree after it is built, each by a branch of its own: a ``clkbuf_1`` (or a
``clkinv_1`` on a net of the falling edge) on a trunk net early enough for the
branch's length and the gate, a ``clkbuf_8`` beside it for the long wire and
a ``clkbuf_4`` beside the gate, and then delay cells at the gate's clock pin
until the SRAM pin lies within 0.05 ns of the registers' median arrival at
ss. The ECO stage repeats the padding on the extracted wires. Branches fed
from the nets above the leaves, as in release 1.2, loaded those nets, and
their registers and the far pins came up to 0.13 ns late and set the core
skew. Each SRAM pin keeps a diode beside it: a met3 branch of a leaf net
once reached ``clk0`` of an SRAM from the net's met4 alone and broke
sign-off's side-area antenna limit (462 against 400), which the flow's own
antenna check did not report.

``scan_clk`` gets a buffer at its pin and a chain of repeaters about 400 um
apart to each of the six muxes. Delay cells on the shorter branches then
bring the registers of every domain within 0.15 ns of the latest at ss.

We plan the lane insertion near 1.2 ns at ss, well under its 3.0 ns target,
because the lane inputs' 1.5 ns hold window sets it (see Port budgets). The
lane domain is kept under its own pins for that reason. The lane bands keep
every other cell out, so the tree cells that are placed in a band join it.
The lane trees then stand among their registers, not in the channel tops
below the band, up to 500 um away.

We build each tree to a skew target a tenth inside the specification's
limit, so that placement changes and routing do not take it over. The
targets are 0.54 ns for ``core_clk`` and 0.45 ns for each lane clock, at ss,
counted as the clock report counts them: the latest late arrival at a sink
less the earliest early one. The 5% derates make that count exceed the
spread of the tree by a tenth of its mean insertion, about 0.32 ns on
``core_clk`` with the gated trees and 0.17 ns on a lane clock, so a shorter
tree also has less skew. The clock tree stage stops when a tree misses its
target. With the gated trees the core tree has less room than before: in the
trial layouts it met its target at 0.47 to 0.53 ns, missed it at 0.55 to
0.72 ns before the SRAM branches were changed, and routing added up to
0.16 ns, which the padding on the extracted wires took back in part in
release 1.3 (run power-2).

Crossings
---------

Every crossing has a synchronizer or a qualified scheme. Each is bounded in
the constraints by ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns
with ``set_false_path -hold``, and each bound has its written reason. We use
no clock groups and no blanket false path.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - Elastic buffer write pointer (4 bits, one bus per lane)
     - ``laneN_clk``, ``core_clk``
     - Gray code through a two-flop ``csm_sync``
   * - Elastic buffer read pointer (4 bits, one bus per lane)
     - ``core_clk``, ``laneN_clk``
     - Gray code through a two-flop ``csm_sync``
   * - Elastic buffer entries (tagged word and lost-word flag)
     - ``laneN_clk``, ``core_clk``
     - Qualified by the synchronized write pointer. An entry holds still
       until the read pointer has passed it
   * - Receiver reset, lane end to core end
     - ``laneN_clk``, ``core_clk``
     - Asynchronous assertion, release through the core end's
       ``csm_reset_sync``
   * - Receiver reset, core end to lane end
     - ``core_clk``, ``laneN_clk``
     - Asynchronous assertion, release through the lane end's
       ``csm_reset_sync`` after the core end is released
   * - Register request
     - ``hclk``, ``core_clk``
     - Four-phase handshake, request through a two-flop ``csm_sync``
   * - Register acknowledge
     - ``core_clk``, ``hclk``
     - Four-phase handshake, acknowledge through a two-flop ``csm_sync``
   * - Held address, strobes, write flag and write data
     - ``hclk``, ``core_clk``
     - Qualified by the synchronized request, held while request or
       acknowledge is high
   * - Held read data
     - ``core_clk``, ``hclk``
     - Qualified by the synchronized acknowledge
   * - ``rst_n``
     - Port, each of the five reset synchronizers (core and lanes)
     - Asynchronous assertion, release two edges of the domain's own clock
       later

The lost-word flag of a full buffer travels in the next entry that the
buffer takes, so it needs no synchronizer of its own.

Each of the eight Gray pointer buses is also held to the limits below at both
corners. Both ends of each buffer sit together under the lane's pins, so we
expect these to be met with a wide margin.

- Each bit at most 8.0 ns from the launch flop to the first synchronizer flop.
- The arrival spread across the bits of one bus at most 1.5 ns.

Resets
------

The outcome of each reset is fixed in the Vitebsk-CSM interface
specification, Resets. It is built as follows.

- ``rst_n`` is asserted asynchronously and released in each domain by its own
  ``csm_reset_sync``, two edges of that domain's clock later. In
  ``test_mode`` the synchronizers pass ``rst_n`` straight through.
- ``hresetn`` resets the AHB-Lite bridge alone and is used without a
  synchronizer. AHB releases it in step with ``hclk``, so its recovery and
  removal are timed like any ``hclk`` input, and the access in the first
  ``hclk`` cycle after the release is taken. A two-flop synchronizer would
  hold the bridge in reset through that access.
- The bridge's held address, strobes, write flag and write data are not reset
  by ``hresetn``. They load only while request and acknowledge are both low,
  so a write cut by ``hresetn`` happens completely or not at all. After the
  reset the bridge starts a request only once the acknowledge is low.
- A transfer taken while ``rst_n`` holds the registers in reset keeps its
  request high and its data phase open with ``hreadyout`` low. The core's
  request synchronizer is held in reset, so the core takes the request
  after its release.
- An elastic buffer is reset as a unit. A reset of either end asserts both
  ends, the lane end is released after it has seen the core end's release,
  and the core end passes no word until the next frame-start marker.
- ``CTRL.lane_reset[N]`` and ``CTRL.core_reset`` act in the core domain. They
  reset the receivers through the buffer reset handshake above, and a lane
  that has been reset is padded until it rejoins at a frame start.

No port takes a transfer while the logic behind it is in reset. Lane
half-words are dropped, ``out_valid`` is low and AHB-Lite transfers wait.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, and
the lane inputs count from the lane clock at the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at ss
     - Derivation
     - What follows
   * - Merged output (``out_data``, ``out_valid``, ``out_sof``, ``out_eol``)
     - 6.03 ns
     - 11.574 - 0.348 - 5.2
     - The output registers sit at their pins
   * - ``out_ready``
     - 5.4 ns
     - 11.574 - 0.348 - 5.8
     - Drives the output register's load enable and the FIFO pop directly.
       +1.62 ns at ss into the credit count (run signoff-6), +1.29 ns in
       release 1.1 (run signoff-4)
   * - AHB-Lite inputs and outputs
     - 10.4 ns
     - 20 - 0.6 - 9.0
     - Registered at the pins
   * - Lane inputs, setup
     - 5.93 ns plus the lane insertion
     - 13.329 - 0.400 - 7.0
     - Buffer entries and the half-word register capture at the pins
   * - Lane inputs, hold
     - 0.25 ns plus the input path at 1.2 ns insertion
     - 1.5 - (1.2 + 0.05)
     - Lane insertion near 1.2 ns, and hold repair pads the rest
   * - SRAM read data to the capture register (estimate)
     - About 4.6 ns
     - 11.574 - 0.348 - 6.4, less the capture setup
     - Capture register beside the macro, a buffer at each data pin

``out_ready`` enters at 5.8 ns after the mean clock arrival and passes the
input buffer, four inverting stages and two full adders of the framer's
credit count into ``u_framer.credit_q``. In release 1.0 (run signoff-3) the
cone stood beside the pin and ended in ``u_framer.pending_q[1]`` with
+1.614 ns at ss. In release 1.1 placement drew the credit and pending
registers and their adders to about (2,094, 1,430) um in ch3, and in the
first layout of revision 1.2 to (2,210, 898) um, 1,500 um from the pin,
beside the read multiplexer that feeds the FIFO. The data path grew to
3.24 ns and the slack fell to +1.29 ns, and in that first layout to
+1.06 ns on the flow's extraction (run power-2, trial 1).

The cone's registers (the output registers, the FIFO pointers and the
pending and credit counts) now stand in a region of 150 x 150 um at the top
of ch4, the free corner nearest the output pins, with every gate that feeds
only them. Its data path takes 2.80 ns at ss and the path keeps +1.62 ns
(run signoff-6), back above release 1.0's +1.614 ns. In that layout the
worst setup path of ``func`` at ss is in the pacer, +1.598 ns. The full
adders alone take about 1.4 ns at ss. At 10.0 ns the path keeps +0.214 ns
on release 1.3's layout (run speed-1), so sizing serves the faster grade,
and moving the count off the ``out_ready`` path stays the fallback (Speed
grade of 100 MHz).

The lane hold check needs the capture clock's insertion plus 0.05 ns to stay
under 1.5 ns plus the input path, at each corner. At the 3.0 ns insertion
target every one of the 76 lane inputs would need an input path of about
1.55 ns or more, so we hold the lane insertion near 1.2 ns instead. The
routed lane trees came to 1.63 to 1.89 ns at ss (run clock-3), to 1.55 to
1.67 ns in release 1.1 (run signoff-4) and, with a tree beneath each buffer
entry's gate, to 1.79 to 1.90 ns in release 1.3 (run signoff-6), above that
plan, and hold repair pads the lane inputs for the difference.

The SRAM figures are estimates, because the macro has a typical timing view
only and is derated by 10% at every corner. Read data follows the falling
edge (5.787 ns) by 0.38 to 0.53 ns in that view, and we take about 6.4 ns
after the rising edge at ss. Each read data pin allows 27.5 fF, which a
buffer at the pin keeps.

The macro's address and mask pins carry a 0.04 ns slew limit that no
sky130hd cell meets at ss. Timed alone at ss, a buf_16 gives 61 ps at the
bare pin and an inv_16 behind an inv_6 gives 42 ps, and each 4 fF of wire
adds about 6 ps. Each of the 18 address pins of a macro therefore gets a
buf_2, an inv_6 and an inv_16 of its own, which the floorplan stage places on
the free sites nearest the pin outside the halo and fixes there. The buf_2
keeps the pair's figure whatever slew the address net brings. The inv_16
must stand within 50 um of its pin. The worst address pin then comes to
0.048 ns at ss and 0.024 ns at ff in the 1.6:1 layout as released, and to
0.047 and 0.024 ns in the derivatives (run release-11). A
transition limit can be set only on the design, its ports and its clocks,
so the constraints keep the design's 0.75 ns, the sign-off configuration
lists the address pins as macro pins held to it, and the flow's timing
report holds them to 0.055 ns, which the project's SRAM slew check judges
at ss and ff together with the drivers' distance. The wrapper ties the four
mask pins high (every write is a whole word). Each has a tie cell of its own
within 23 um, and they pass the macro's own limit at every corner. Each bank
gets its own copy of the read and write address registers.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle, long side north, sized at 46% utilization
counting cells, taps and macros. Its area is the sum of those areas divided
by 0.46, with width = sqrt(1.6 x area) and height = width / 1.6.

The eight macros take 8 x 683.1 x 416.54 = 2.276 mm². Alone they need
4.95 mm² at 46%, which is 2,814 x 1,759 um, so the macros set most of the
outline. At the planned size the outline is about 2,950 x 1,840 um. Every
10,000 um² of cells and taps adds about 21,700 um².

The frozen netlist has 205,910 um² of cells after the scan swap. The taps
fill a fixed share of every row outside the macro halos, so the floorplan
script solves for the core area in which cells, taps and macros come to 46%,
which gives 5,505,610 um². At 1.6:1, rounded to the 0.46 um site and the
2.72 um row, the core is 2,967.92 x 1,855.04 um. A margin of 10.12 um on the
east and west and 10.88 um on the north and south (10 um rounded up to a site
and a row) gives a die of 2,988.16 x 1,876.80 um, or 5,608,180 um².

From RTL freeze on the outline is fixed. The flow settings hold the die and
the core margins, the floorplan takes them as given and reports the
utilization that results, and the sign-off limits cap the die at
5,608,200 um². A later netlist change then moves the utilization, not the
die. The floorplan rules script holds the die, its 1.6:1 shape and the
margins.

Macros
~~~~~~

The macro has signal pins on all four edges.

.. list-table::
   :header-rows: 1

   * - Macro edge as drawn
     - Pins
     - After the quarter turn
   * - South (long)
     - ``din0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``, ``dout0`` (not
       used)
     - Write side, facing a write channel
   * - North (long)
     - ``dout1``, ``addr1[1:0]``, ``clk1``
     - Read side, facing a read channel
   * - West (short)
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
     - Write-control end, facing south
   * - East (short)
     - ``addr1[6:2]``, ``csb1``
     - Read-control end, facing north

Placed flush with the core edge, a macro's edge pins cannot be reached. Four
columns of unturned macros would take 4 x 683.1 = 2,732 um and leave five
channels of only 35 to 60 um. We turn the macros a quarter, so each is
416.5 um wide and 683.1 um tall and the four columns take 1,666 um. Columns 1
and 3 are mirrored about their vertical axis, so that write sides face write
sides and read sides face read sides across a channel. The floorplan script
takes the orientation from the LEF's pin edges, places the macros on the
manufacturing grid with halos, and finds them by master name.

Read address bits 7 and 8 sit on the write side, about 66 um from the
read-control end. Their drivers sit at the top of the write channel, beside
that end.

.. code-block:: text

   north  | lane 0 | lane 1 | lane 2 | lane 3 | output | AHB-Lite |
   band N   lane receivers under their pins, framer, FIFO and registers (NE),
            bank 0 read controls
            ch0    col 0   ch1     col 1   ch2     col 2   ch3     col 3   ch4
   row 1    read   L0B0    write   L1B0    read    L2B0    write   L3B0    read
   gap      bank 0 write controls, bank 1 read controls
   row 2    read   L0B1    write   L1B1    read    L2B1    write   L3B1    read
   band S   bank 1 write controls, core clock root, scan muxes, reset synchronizers
   south  | core_clk rst_n scan_clk test_mode scan_en scan_in scan_out |

Column n holds lane n's two banks, bank 0 in row 1 and bank 1 in row 2, below
lane n's pins.

.. list-table::
   :header-rows: 1

   * - Channel
     - Between
     - Holds
   * - ch0
     - West edge and column 0
     - Read control, capture registers and bank select of lane 0
   * - ch1
     - Columns 0 and 1
     - Write registers of lanes 0 and 1
   * - ch2
     - Columns 1 and 2
     - Read side of lanes 1 and 2, the rate pacer and the deskew unit
   * - ch3
     - Columns 2 and 3
     - Write registers of lanes 2 and 3
   * - ch4
     - Column 3 and east edge
     - Read side of lane 3, and at its top the framer's output registers,
       FIFO pointers and credit count in a region of 150 x 150 um beside
       the output pins

At the planned outline the five channels have about 1,284 um between them,
and the three bands about 474 um of height. The macros block met1 to met4, so
no signal crosses a macro. The captured words climb their read channel to
band N and run east to the framer. Soft blockages keep cells out of the
channel mouths.

Band N holds the capture registers, elastic buffers and synchronizers under
the lane pins, the framer with its FIFO and output registers and the register
block at the north-east, and the bank 0 read controls. The gap between the
rows holds the bank 0 write controls and the bank 1 read controls. Band S
holds the bank 1 write controls, the core clock root with the scan clock
muxes, and the reset synchronizers.

Pins
~~~~

The link layer and the output serializer abut the north edge with no channel,
so their interfaces sit there in those neighbours' port order. The floorplan
script writes the order from the port lists.

- North, west to east: lane 0, lane 1, lane 2, lane 3 (20 pins each, with the
  lane clock among its own signals), the merged output (36 pins), then
  AHB-Lite with ``hclk`` and ``hresetn`` (95 pins). That is 211 pins.
- South: ``core_clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
  ``scan_in[7:0]`` and ``scan_out[7:0]`` (21 pins). ``core_clk`` enters
  below ch2, so that its tree starts from the middle of the die's width.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on met1 to met4. The grid has met1 rails along the rows, met4
vertical straps in the channels and bands, and met5 horizontal straps across
the die, over the macros too.

After the quarter turn, the macro's met4 supply stripes run east-west along
its two short ends, parallel to met5. A met5 strap that crosses a macro
elsewhere touches no supply pin. Each macro therefore gets met5 ``vccd1``
and ``vssd1`` straps laid over the stripes at both ends. At each end the two
stripes are 1.74 um wide and 1.66 um apart, which fits a pair of met5 straps
at their minimum width of 1.6 um.

Nets into SRAM inputs other than the clocks are routed on met1 to met3, and
only the way into the pin uses met4. The antenna check weighs the met4 of
such a net against the 0.06 um² gate area of the one SRAM pin, so a long met4
run into a ``din0`` pin broke the limit of 400 more than tenfold.

The chip's grid meets the block only at the die edge, so sign-off feeds
``VDD`` and ``VSS`` at both ends of every met5 strap, on the west and east
edges. ``scripts/power_sources.py`` writes these points from the floorplan's
DEF.

Static IR drop is analyzed at ss, 1.60 V, where the 3% limit is 48 mV on
each rail. At that voltage, 6 mW per SRAM is 3.75 mA, or 30 mA for the eight
macros. The block has one level, so the 3% is not divided further.

Scan
----

Scan uses mux-D flops, swapped in after the floorplan and stitched by
location after a first global placement. There are eight chains, each inside
one domain, so no chain changes clock and no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
   * - 4
     - ``hclk``
   * - 5 to 7
     - ``core_clk``

A synchronizer's first stage is stitched straight into its own second stage,
so its output still reaches only that flop, and no chain ends on a first
stage. The SRAM chip selects are forced off while ``scan_en`` is high, so
shifting never writes the arrays. ``scan_en`` reaches every scan flop and
gets its own buffer tree.

Case analysis holds ``test_mode`` and ``scan_en`` in both modes, so the timer
gives their cones no slew. Sign-off still judges the slew of every net, and
the clock gates' test enables spread the leaves of the ``scan_en`` tree over
the units. Slew and load repair therefore runs with both ports free,
and the case analysis is set again for timing repair.

Hold repair
-----------

Hold is repaired at ss and ff of both modes at once, after the clock tree
and at global route, and a last time on the extracted wires of the ECO stage.
Each repair pads only the ends under its margin and keeps nothing in hand at
the others. Shift mode defines only
``scan_clk``, which clocks every domain. The scan flops' data pins keep
their hold checks while ``scan_en`` is high, because the kit's Liberty gives
those checks no condition. Shift mode therefore times every crossing of
``func`` as a path inside one clock, without the ``set_false_path -hold`` of
``func``, and sign-off's shift mode times the same paths. They are also real
paths in a capture cycle with every domain on ``scan_clk`` (``test_mode``
high, ``scan_en`` low), which the constraints do not time on their own.

No setup repair follows the ECO stage's hold repairs, which by default may
spend setup slack down to zero. In the 1.6:1 layout they keep the flow's
0.15 ns setup margin (``eco_hold_setup_margin``). Without it the first of
them put a hold cell on the ``out_ready`` net, ahead of the gate that feeds
both the merged output registers, which needed the delay for hold in
``shift`` at ff, and the FIFO count, whose path at 100 MHz then came to
-0.097 ns at ss in the hand-off timing report (run ports-1). With the
margin the cell stands on the output registers' branch.

The ECO stage ends with up to two more rounds on the routed extraction while
a scene misses setup, a pin is over its slew, capacitance or fanout limit, or
an SRAM clock pin lies more than its 0.08 ns goal off the registers' median:
the SRAM pins are padded again, the limits, setup and hold repaired, and the
changes routed. On the RTL of the ended lane a net that the global route led
round the full gap band came out 2.5 mm long, the second round buffered it
for slew, and with no setup repair after it the framer's output path ended
0.28 ns short at 100 MHz; one round took it to +0.21 ns (run ended-1).

The margins come from the measured gap between the flow's hold slack and
sign-off's at ff, end by end, on release 1.1's layout. Over the ends that the
flow saw within 0.1 ns of its margin on global routes, the flow read hold up
to 0.044 ns more optimistic than sign-off in ``func`` and 0.037 ns in
``shift``; on the flow's own extraction the gap was at most 0.023 and
0.037 ns on ordinary ends. With sign-off's aim of +0.05 ns and about 0.03 and
0.02 ns for the change between layouts, the margin is 0.12 ns on global
routes and 0.11 ns on the extraction. Over all ends the gap reached 0.135 ns
on global routes, where the flow prices wires with one set of values at both
corners, but those ends had more slack, and a margin set from them (0.23 ns)
would have padded 1,379 ends that sign-off passes. Output holds of ``hrdata``
in ``shift`` read about 0.16 ns worse in the flow than at sign-off, which
times them against the early arrival at the port's reference pin where the
flow takes the late one.

Sign-off's hold WNS of release 1.3 is +0.075 ns (``shift`` at ff). The hold
cells of its layout (run signoff-6) are accounted for below by the paths that
need them at the flow's 0.12 ns margin, timed at ff with sign-off's
parasitics and sign-off's way of timing output holds. A cell counts as needed
by a path when the path's hold slack without it falls below the margin.

.. list-table::
   :header-rows: 1

   * - Cells
     - Paths that need them
     - Added at
   * - 11
     - ``func`` paths
     - 4 at the clock tree, 7 on global routes
   * - 145
     - ``shift`` paths alone, most of them the crossings that ``shift``
       times as paths of one clock
     - 53 at the clock tree, 69 on global routes, 23 on the extraction
   * - 151
     - No path at the margin
     - 103 at the clock tree, 41 on global routes, 7 on the extraction

No hold cell stands on a path that no mode times. The 151 of the last row
were added where the flow's timing read an end under its margin and
sign-off's does not, two thirds of them by the repair after the clock tree,
on placement estimates. A trial without that repair (run power-2, trial 18)
had 253 hold cells and a sign-off hold WNS of +0.066 ns, but its routed core skew
rose to 0.593 ns against the 0.6 ns limit, and it was not taken.

Release 1.1's layout (run signoff-4) had 411 hold cells: 46 needed by
``func`` paths, 89 by ``shift`` paths alone and 276 by no path at its
0.15 ns margin, because the repair also padded ends that already met it
(run power-1).

Power and area recovery
-----------------------

Release 1.3 lays out revision 1.2 anew and recovers the power and area that
release 1.0 spent on clock gate copies and hold repair, at the same 86.4 MHz
and with no setup margin given away. Release 1.2's layout draws 106.67 mW at
ss with the workload and takes 295,601 um² of cells (run power-1). Of the
power, 86.33 mW is the SRAMs' (their Liberty clock-pin energy and the
specification's 6 mW each), 10.67 mW the clock network, 7.85 mW the
registers and 1.82 mW the other logic. The 93 gates and their 1,089 copies
take 26,620 um² and 2.26 mW, and the 411 hold cells 2,500 um². The goals are
at most 104.5 mW, 9.0 mW of clock power and 280,000 um², with setup at ss in
``func`` no worse than release 1.2's +1.290 ns and sign-off's hold WNS at
least +0.05 ns at every corner of both modes. They stand as goals in the
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Saving
     - Expected from run power-1
     - Cost
   * - Clock gates with a tree beneath each, copied only past a 600 um
       span (Clocks and modes)
     - About 1,080 fewer gate cells, 24,000 um² less gate area against
       about 6,000 um² of tree buffers beneath the gates, and 2 to 3 mW less
       clock power: the copies' 2.26 mW, and most of the 2.00 mW that the
       main tree's nets switched into 1,089 gate clock pins, since a gated
       tree switches only while its gate is enabled
     - The core tree 0.3 to 0.5 ns deeper at ss, about 0.03 to 0.05 ns more
       of the skew count from the derates, and skew targets met with less
       room. Each gate sees its clock about 1.0 ns before its registers, so
       its enable has that much less of the cycle. Deeper lane trees
       (1.6 to 1.8 ns) widen the lane inputs' hold padding
   * - Hold padded only under a margin derived from the measured gap to
       sign-off (Hold repair)
     - The 276 cells that served the 0.15 ns margin alone, about 1,200 um²
       and 0.01 mW
     - Sign-off's hold WNS falls from +0.118 ns towards the +0.05 ns goal,
       and the last repair moves to the ECO stage on extracted wires
   * - Setup repair that changes only the cells of failing paths on global
       routes, the slack beyond the margin given to area and power, and
       setup repaired to the margin on the extracted wires
     - Part of the 29,745 um² and 1.02 mW of cells of drive 4 and more off
       the clock tree, 2,088 of them timing repair buffers, which the
       repair sized on paths that met
     - None beyond the margin: every repair keeps 1.35 ns at ss in hand
   * - ``out_ready``'s cone at its pin (Port budgets)
     - No power or area; back towards release 1.0's +1.614 ns on that path
     - The framer's 46 output, FIFO pointer and count registers in the
       north-east corner, the farthest from the core clock's pin

Each idea was judged after the clock tree, by the tree stage's skew count
and sign-off's power check on the routed trial (run power-2). The flow's own
power report on the workload (``make flow-power``) came later. On the layout
of release 1.3 it reads 103.28 mW after the clock tree and 103.81 mW on
global routes, against sign-off's 103.84 mW (run signoff-6).

The result, from run signoff-6 against run signoff-5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power at ss, workload (mW)
     - 106.671
     - 103.844
   * - Clock power (mW)
     - 10.670
     - 7.815
   * - Cell area (um²)
     - 295,601
     - 277,828
   * - Clock gate cells (area, um²)
     - 1,182 (26,620)
     - 105 (2,365)
   * - Hold cells
     - 411
     - 307
   * - Setup WNS at ss in ``func`` (ns)
     - +1.290
     - +1.598
   * - Hold WNS, worst corner and mode (ns)
     - +0.118
     - +0.075 (``shift`` at ff)

The gates and their copies now draw 0.205 mW, and the trees beneath them
0.170 mW, since they toggle only while their gates are enabled. The core
tree above the gates draws 6.22 mW, against 6.41 mW in release 1.2, and the
far SRAM pins' branches 0.40 mW, against 0.18 mW for the pairs of release
1.2. Sign-off's hold WNS of +0.075 ns is in ``shift`` at ff, on a crossing
that shift mode times as a path of one clock. The worst clock-gate enable
path at ss in ``func`` runs from ``lane1_ctrl[0]``, 7.0 ns into the lane
cycle, into the gate of ``u_lane1_rx.g_entry[4]``, whose clock arrives at
0.82 ns, about 0.9 ns before the lane's registers, and keeps +2.045 ns. The
worst enable of a core gate, in store 2's descriptor queue, keeps +3.65 ns
on the flow's extraction.

The saving of area is the gates' (24,255 um²) less the trees beneath them
(6,414 um²); the repair's cells grew by 1,461 um² with the setup margin (run
signoff-6, the classes of run power-1 measured again). The oversized cells
that run power-1 found off the clock tree were not made smaller, class by
class:

- Timing repair buffers (4,969 in release 1.2, 5,115 now, 29,000 to
  31,000 um², 0.93 mW). Most are the placer's own slew repair on long nets
  across the channels, where a smaller buffer breaks the slew limit.
  Power recovery after repair took 612 um² on the global routes of trial 9
  (run power-2) and runs in the flow after each repair; a setup repair that
  sized every cell together, most of them on paths that met, is what the
  margin would have added, and the repair on global routes now changes only
  the cells of failing paths.
- Resized synthesis cells (1,153 and 9,057 um², now 1,198 and 10,057 um²).
  They grew with the setup margin of 1.35 ns, which this release keeps.
- Port buffers (0.39 mW). The port budgets count from the pins, and the
  buffers stay.
- Clock tree cells. The builder sizes them by load within its slew aim, and
  gates below ``sdlclkp_4`` made the gated trees 0.3 ns later.

Not taken: the SRAMs' clock pins draw 38.18 mW of internal power, 4.77 mW a
macro, because the view charges both clock pins on every edge whether the
macro is selected or not. Only the RTL can recover it, with a clock gate on
each macro's clocks enabled by its chip selects, which changes the SRAM
timing and the RTL and is left for a later release.

Speed grade of 100 MHz
----------------------

Release 1.4 adds a grade that runs ``core_clk`` at 10.0 ns (100 MHz) with
0.300 ns of setup uncertainty, 3% of the period. The lanes, ``hclk``, scan,
the port budgets outside the block and every other limit stay as they are.
One routed layout serves both grades. The flow closes it at 10.0 ns, and
sign-off judges it in two configurations, one for each period. At 11.574 ns
the layout must keep the +1.290 ns goal at ss in ``func``.

Budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~

Derived as in Port budgets, at ss:

.. list-table::
   :header-rows: 1

   * - Path
     - 86.4 MHz
     - 100 MHz
     - Derivation at 100 MHz
   * - Core register to register, for clock-to-output, logic and setup
     - 11.23 ns
     - 9.70 ns
     - 10.0 - 0.300
   * - Merged output
     - 6.03 ns
     - 4.50 ns
     - 10.0 - 0.300 - 5.2
   * - ``out_ready``
     - 5.43 ns
     - 3.90 ns
     - 10.0 - 0.300 - 5.8
   * - SRAM read data to the capture register (estimate)
     - About 4.6 ns
     - About 3.9 ns
     - 10.0 - 0.300 - 5.6, less the capture setup. Read data follows the
       falling edge, now at 5.0 ns
   * - AHB-Lite, lane inputs, Gray pointers and handshakes
     - As before
     - As before
     - Other clocks, or bounds in ns that do not follow the period

The mux-D registers take 0.45 to 0.66 ns of setup at ss, so a core path has
about 9.0 ns for its clock-to-output and logic when launch and capture
clocks arrive together. Latency, the line time and the pacer count core
cycles, so their budgets do not move. The core clock is half the panel's
pixel clock, so the grade serves a 200 MHz pixel clock, whose 2,000-cycle line
lasts 20.0 us. In that time a lane clock ticks about 1,500 times, and a lane
line of 481 half-words keeps a lane busy for 32% of it. A burst line takes
about 641 cycles instead of 555, and slice A is complete about 321 cycles
after the marker. The bench's cases for this grade are written by the model
at 10.0 ns, with lane lines every 20.0 us. A panel that keeps 23.15 us lines
at 100 MHz would need ``LINE_TOTAL`` at 2,315, or the pacer drains about 520
bits a line more than a chunk brings and reports a false underflow within
about ten lines. No run covers that setting, since the bench has no thirteenth
run.

Release 1.3 at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~

Timed at 10.0 ns by sign-off on release 1.3's routed layout (run speed-1),
``func`` keeps +0.072 ns at ss, +2.097 ns at tt and +2.814 ns at ff, and
hold is unchanged. Fifteen endpoints lie under +0.3 ns, all at ss. The worst
path of each class at ss:

.. list-table::
   :header-rows: 1

   * - Class
     - Under +0.3 ns
     - Worst slack
     - Depth
     - Cell / wire delay
     - Skew seen
   * - Pacer slice count into fullness, underflow and grant
     - 7
     - +0.072 ns
     - 21
     - 8.80 / 0.01 ns
     - -0.403 ns
   * - ``out_ready`` into the credit count and output enable
     - 1
     - +0.214 ns
     - 7
     - 2.65 / 0.12 ns
     - -0.260 ns
   * - SRAM read data into the capture registers (estimate, typical view)
     - 0
     - +1.994 ns
     - 4
     - 1.75 / 0.16 ns
     - -0.487 ns
   * - Store word select back to the framer
     - 1
     - +0.271 ns
     - 17
     - 8.49 / 0.26 ns
     - -0.369 ns
   * - Register file read mux
     - 0
     - +0.957 ns
     - 19
     - 7.88 / 0.17 ns
     - -0.413 ns
   * - Output ports
     - 0
     - +2.269 ns
     - 4
     - 2.27 / 0.03 ns
     - +0.065 ns
   * - Clock-gate enables
     - 0
     - +2.045 ns
     - 10
     - 4.18 / 0.23 ns
     - +0.821 ns
   * - The rest: the stores' bad-chunk count, the register file's error
       update, the stores' read pointers
     - 6
     - +0.104 ns
     - 19
     - 8.53 / 0.17 ns
     - -0.350 ns

Depth counts the cells after the launch register. The timer puts a wire's
load into its driver's delay, so wire delay here is only the delay along
the wires. The skew is the capture clock's network delay less the launch
clock's, and for ``out_ready`` the capture register's against the mean
arrival that the input delay counts from.

Every class under +0.3 ns launches late and captures early on the core
tree. Its worst paths start at registers reached at 3.35 to 3.45 ns and end
at registers reached at 2.98 to 3.12 ns, across a routed skew of 0.535 ns.
At zero skew every class would keep at least +0.45 ns (the stores' bad-chunk
count +0.454 ns, ``out_ready`` +0.474 ns, the pacer +0.475 ns), so no class
fails on logic depth. Release 1.3's flow repaired setup only to 1.35 ns at
11.574 ns, which is -0.176 ns at 10.0 ns by the flow's own count, and the
cones of these classes still hold many cells of the smallest drive.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Fix
     - Classes
     - Expected gain
     - Cost
   * - Synthesis and every setup repair at 10.0 ns, to 0.15 ns above zero
       (60 ps for the gap to sign-off, the rest for the change between
       stages)
     - Pacer, word select, the rest, ``out_ready``
     - About 0.33 ns more repair than release 1.3's flow asked for. The
       repair stops at its margin, so sign-off should read at least +0.09
       ns. Release 1.3's worst path read 0.25 ns above the flow's aim, which
       this does not count on
     - 2,000 to 5,000 um² of larger cells and about 0.5 mW, inside the
       288,000 um² goal
   * - The core tree kept at its 0.54 ns target, checked after every change
       of placement
     - All
     - None planned. Release 1.3's trials at lower targets missed them
     - None
   * - If repair falls short, the capture registers of the failing cones
       get their clocks later by a delay cell on their leaf nets after the
       tree
     - Pacer, stores' bad-chunk count, register file error update
     - Up to the 0.3 to 0.4 ns of skew the paths see
     - Hold on those registers' other inputs, the paths that those registers
       launch (a grant register 0.35 ns later takes word select from +0.271
       to about -0.08 ns), and port paths that must stay within sign-off's
       window
   * - If a class then fails on depth, the RTL: ``out_ready`` selecting at
       the credit register between next counts computed beforehand, and the
       pacer's fullness from terms for each slice with one-hot selects
     - ``out_ready``, pacer, and the stores' bad-chunk count by terms
       registered a cycle ahead where the latency bound allows
     - About 1.5 ns on ``out_ready`` (two adders off the path), 1 to 2 ns on
       the pacer
     - A new netlist, proofs and bench runs, and more registers and area

The grade's goals stand in its sign-off configuration: at most 123.0 mW and
10.4 mW of clock power at 100 MHz, 106.0 mW and 9.0 mW at 86.4 MHz, and
288,000 um² for both. Sign-off's power on release 1.3's layout with the
workload at 10.0 ns is 112.07 mW and 8.90 mW of clock power, and IR drop
1.24% (run speed-1). Power rises by 8.2 mW, less than 100/86.4 would give,
because 48 mW of it is the fixed 6 mW for each SRAM that sign-off's power
configuration sets. The SRAMs' clock pins, which follow the core clock, give
6.0 mW of the rise, and the lanes, ``hclk`` and leakage do not move. The
repair above is expected to add about 1 mW. The goals leave about 10 mW above
that, and 5,000 to 8,000 um² of area.

Result
~~~~~~

One layout took the first fix alone, and no RTL changed (runs signoff-7 and
speed-2). Synthesis at 10.0 ns gave the pacer's fullness update shallower
adders, and the repair at 10.0 ns sized the cones. The flow read +0.325 ns
at ss in ``func`` on its extraction, and sign-off +0.391 ns. The core tree
came to 0.547 ns of skew at ss (own report), 53 ps inside its limit, so the
later clocks on capture registers were not needed.

.. list-table::
   :header-rows: 1

   * - Class, worst path at ss at 10.0 ns
     - Release 1.3 (speed-1)
     - Release 1.4 (speed-2)
   * - Pacer
     - +0.072 ns, depth 21
     - +0.930 ns, depth 21
   * - ``out_ready``
     - +0.214 ns, depth 7
     - +0.391 ns, depth 11
   * - SRAM read data (estimate)
     - +1.994 ns
     - +1.815 ns
   * - Store word select
     - +0.271 ns
     - above +2.5 ns
   * - Register file read mux
     - +0.957 ns
     - +1.917 ns
   * - Output ports
     - +2.269 ns
     - +2.414 ns
   * - Clock-gate enables (lane clocks)
     - +2.045 ns
     - +1.451 ns
   * - The rest
     - +0.104 ns
     - +1.037 ns

``out_ready`` is now the worst path of the grade. Its credit register
arrives 0.22 ns before the mean that the input delay counts from, and
synthesis at the shorter period mapped its count with eleven cells instead of
seven, at about the same delay. The RTL change for it stays the fallback.

Spare cells
-----------

We keep islands of spare cells in the layout, so that a late functional fix
can be made in metal alone, without new base layers. A spare is a fixed cell
of the kit whose inputs are tied low and whose outputs are open. It carries
no function, so it changes neither the netlist's logic nor any timing path.

Mix
~~~

Every island holds the same 17 spares and one tie cell. A late fix in this
block is most likely a few gates and one or two registers in one unit, for
example a qualifying term on a counter enable, a changed comparison or one
more pipeline register, and one island covers such a fix.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Why it is there
   * - ``inv_2``
     - 2
     - Inversion, and a pair gives a buffer or a small delay
   * - ``buf_4``
     - 1
     - Repeats or strengthens a net, or drives a long branch
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - Any small function, and the most common fix gates
   * - ``and2_2``, ``or2_2``
     - 1 each
     - Enables and qualifying terms without an added inverter
   * - ``xor2_2``
     - 1
     - Compares, parity and counter next-state terms
   * - ``mux2_2``
     - 1
     - Select, load and hold terms of the datapath
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - And-or and or-and terms in one stage, as set and clear logic needs
   * - ``sdfrtp_1``
     - 2
     - Register with an asynchronous reset, the kind of 2,332 of the
       design's flops. It is a scan flop, so an added register can join a
       chain through its SCD and SCE pins
   * - ``sdfxtp_1``
     - 1
     - Register without a reset, as in the datapath (2,294 flops), also a
       scan flop
   * - ``sdlclkp_2``
     - 1
     - Clock gate with a test enable, of the design's own family, for an
       added register bank
   * - ``conb_1``
     - 1
     - Tie cell, whose low output ties every input of the island

The gates are of drive 2, because a spare must drive the wire back from its
island to the logic it joins (see Reach). An island takes 211.5 um² of cell
area.

Count
~~~~~

The count follows from the number of islands that the reach below needs,
not from the free area. The standard-cell area outside the macros and their
halos is about 3.0 mm², of which the cells take about a tenth, so area does
not limit the spares. We place 42 islands, which is 714 spares and 42 tie
cells, or 8,881 um². That is about 2.8% of the placed cells and 3% of the
cell area, and it moves the utilization at the floorplan from 46.01% to
46.17%. One island covers one fix of a few gates and one or two registers. A
fix that needs more, such as a register bank of eight flops or a 20-bit
comparison, needs the cells of several islands, and neighbouring islands in
a channel are about 340 um apart, so such a fix is not a metal-only change
within the reach.

Reach
~~~~~

A fix at distance d from its island adds about d of wire to each of two
nets, the branch from the existing driver to the spare's input and the wire
from the spare's output back to the logic. The wire is about 0.175 fF/um on
met2 and met3 (the mean of the flow's layer values, 0.215 fF/um on met3
alone), and its own resistance costs under 10 ps at these lengths, so the
cost is the cells driving it. The driver's slew on the branch also slows the
spare. At ss we find from the kit's Liberty, for a ``nand2_2`` spare fed by
a ``buf_2`` or by a ``nand2_1``:

.. list-table::
   :header-rows: 1

   * - d
     - Wire on each net
     - From a ``buf_2``: branch, spare, fix
     - Slew on the branch
     - From a ``nand2_1``: branch, spare, fix
     - Slew on the branch
   * - 160 um
     - 28 fF
     - +0.10, 0.35, 0.45 ns
     - 0.30 ns
     - +0.33, 0.50, 0.83 ns
     - 0.61 ns
   * - 300 um
     - 53 fF
     - +0.23, 0.58, 0.81 ns
     - 0.49 ns
     - +0.62, 0.82, 1.43 ns
     - 0.99 ns

We set the reach to 300 um, counted along x and y from a register to the
centre of its nearest island. The same reach holds for a tap, the point of an
existing net that a fix connects to a spare, counted from the tap's driver
to the island, since the branch costs the same there. The ECO of release 1.2
tapped lane 1's drop event 402 um from its ``inv_4``, past the reach, because
no point of that net lay nearer (Vitebsk-CSM design review, DR-23); such a
fix takes the net behind a repeater nearer the island, or its own ``buf_4``
relay. From a driver of drive 2 or more, a fix at that
distance costs about 0.8 ns at ss and keeps the slew of the new branch under
the 0.6 ns that the routing repair aims at (a fifth inside the 0.75 ns
limit). The table counts the branch alone. A tapped net that already drives
a long wire ends higher: three ``inv_2`` nets of the release 1.2 ECO reached
0.60 to 0.62 ns at 119 to 263 um, still inside the limit (Vitebsk-CSM design
review, DR-24). That fits in the worst setup slack of ``core_clk``
(+1.598 ns at ss in release 1.3, see Port budgets), and the lane domains have
over 2.5 ns.

Most of the design's gates are of drive 1, and a drive-1 driver breaks the
slew limit on a branch of 300 um. A fix that taps a net of a drive-1 driver
therefore lies within about 150 um of its island, or taps the net further
along, where a buffer or a stronger gate drives it. The first layout of the
release 1.2 ECO (run eco-1) tapped two drive-1 gates that already drove a
repeater, at about 90 and 130 um, and their slew reached 0.88 and 0.92 ns,
so a net of a drive-1 gate is best tapped behind its first repeater. The spare flops are of
drive 1 as well, and their output slew reaches 0.75 ns (``sdfrtp_1``) and
0.84 ns (``sdfxtp_1``) at ss on 300 um of wire, so a spare flop that drives
more than about 200 um drives it through the island's ``buf_4``. These limits
are those of the present mix. A mix with drive-2 flops was built in run
spare-2 and not released (see below).

Islands
~~~~~~~

The islands follow the data flow, and the floorplan script finds their
places from the macros and lane bands as placed.

.. list-table::
   :header-rows: 1

   * - Islands
     - Region
     - Place
   * - ``lane0w``, ``lane0e`` to ``lane3w``, ``lane3e``
     - Lane bands (receivers, elastic buffers)
     - A quarter and three quarters across each band, at its middle height,
       inside the band's region
   * - ``ne``
     - North-east (framer output side, AHB-Lite bridge and registers)
     - Between lane 3's band and the east core edge
   * - ``ch0r1s`` to ``ch4r2n``
     - Channels ch0 to ch4 (read control and capture, write registers,
       pacer and deskew in ch2)
     - Channel centre, a quarter and three quarters up each macro row
   * - ``ch3r1m``, in place of ``ch3r1n``
     - The register file's read mux and status registers (``ERROR``, the
       drop, bad-chunk and frame counters), which placement puts in ch3
       beside row 1
     - Channel centre, 0.6 of the way up row 1
   * - ``ch0gap`` to ``ch4gap``
     - Channel crossings of the gap band
     - Channel centre, middle of the gap
   * - ``gap0`` to ``gap3``
     - Gap band under each column (bank 0 write and bank 1 read controls)
     - Column centre, middle of the gap
   * - ``south0`` to ``south3``
     - Band S (bank 1 write controls, core clock root, reset synchronizers)
     - Column centre, middle of the band

The lane bands, the channels and the gap hold almost every register, and
the south islands and the ch0 and ch4 islands serve places with few
registers today, where a fix could still need cells. The ECO of release 1.2
took its 12 spares from ``ch3r1s`` and ``ch3gap`` beside the register file,
and ``ne`` served none of it (see ECO of revision 1.2). In release 1.3 the
register file's status registers lie about (2,150 to 2,280, 1,280 to
1,480) um, so ``ch3r1m`` at (2,180, 1,372) um stands among them in place of
``ch3r1n`` at the top of the channel, and ``ne`` stays for the AHB-Lite
bridge and the framer's output registers in the north-east. Every register
lies within 292.6 um of an island in the routed layout of release 1.9 (run
handoff-11), against the reach of 300 um. The farthest is
``u_store3.in_data[2]``, beside ``ch4r1s``. The picture
``doc/images/spares.png`` shows the islands.

.. image:: images/spares.png

Ties and exclusions
~~~~~~~~~~~~~~~~~~~

Each island's ``conb_1`` drives one net from its low output to every input
of the island, 43 pins within about 30 um. Its high output is open. A spare
flop has its clock, data, scan data, scan enable and reset low, so it is
held in reset with Q at 0, and the clock gate has its clock, enable and test
enable low. Every output is left open.

The spares are kept out of every later step as follows.

- The islands are added after the power grid and before global placement,
  with the database's fixed status, so the placer and every legalization
  place around them and move none. Each keeps a free site to every
  neighbour, which also gives the tie cell the space that the npc.2 rule
  needs. The islands in lane bands join the band's region.
- Cells and tie nets are marked do-not-touch, so slew, setup and hold
  repair and the tie fan-out repair neither size, buffer nor split them.
- No spare is reached from a clock mux, so the clock trees see none of them
  as a sink, and the clock gate copying passes over the spare gate by name.
- Scan stitching and the chain walk pass over the spare flops by name, and
  their scan enable is the tie net, not ``scan_en``. The floorplan rules
  script fails a spare flop whose scan enable is on ``scan_en``.
- The flow's set-up check takes the tied spare clock pins off its list of
  unclocked registers, and fails on any other. Sign-off's constrained check
  did not count them as unclocked (run signoff-4).
- Fill is placed around the islands after routing.

The spare-cell report (``make spare-report``, in ``make checks``) reads the
final DEF and netlist and holds them to all of the above.

Using a spare
~~~~~~~~~~~~~

A metal-only fix cuts a spare's inputs from the tie net and connects them
and its output on met1 to met4, with vias. Base layers, the cells and their
places, the pins and their order and the outline stay as they are. An added
register takes its clock from a leaf net of its domain's tree beside the
island, and joins its domain's scan chain by its SCD and SCE pins.

The spares and their tie nets are marked do-not-touch, and the database
refuses to disconnect a pin from such a net. The fix therefore clears the
mark on exactly the spares that it uses and on their island's tie net, and
nowhere else. The flow's set-up check, the scan stitching and chain walk,
the clock-tree report, the scan chain walk of the scan simulation and the
spare-cell report know a spare by its name alone. A used spare must count as
logic in them, so the fix names the spares that it uses, and those checks
must read that list before the fix signs off.

Limits of the mix
~~~~~~~~~~~~~~~~~

A second reading of this plan found the following, each with a case that
fails (Vitebsk-CSM design review, DR-18 to DR-22).

- No cell of an island gives hold delay. A register added on a path that
  shift mode times as a crossing, for example from the bridge's held write
  data into the core, needs about 0.3 ns at ff to meet the 0.15 ns margin,
  where an inverter pair gives about 0.06 ns and the ``buf_4`` about
  0.09 ns. Such a fix takes its data behind the existing delay cell of the
  path that it copies, or it is not a metal-only change.
- The spare flops are of drive 1 (see Reach).
- Only one island serves the north-east, where the AHB-Lite bridge and the
  register file sit, so a fix there that needs more than two reset flops is
  not a metal-only change within the reach.

We built a mix with ``sdfrtp_2`` and ``sdfxtp_2`` flops and two
``dlygate4sd3_1`` delay cells per island (19 spares, run spare-2). The
islands changed placement again, and that layout missed the Gray-bus spread
limit on one bus (1.604 ns against 1.5 ns) and, before a fix of the clock
gate legalization, the clock slew limit at one register (153 ps against
150 ps). Release 1.1 keeps the mix above, which signed off, and the drive-2
mix is left for a later release that may change base layers, with those two
faults to clear first.

ECO of revision 1.2
~~~~~~~~~~~~~~~~~~~

Revision 1.2 adds ``ERROR.word_drop`` and reads ``ID`` as 0x4353_4D32 (see
the interface specification). Release 1.2 made that change in metal alone
on the routed database of release 1.1, with 12 spares of two islands, and
its patch list named each spare, its function and the net of every pin
(``eco/patch_list.txt`` of release 1.2's commit). Release 1.3 has the change
in the RTL and lays it out anew, so every spare is free again, and the ECO
stage and the checks that read a patch list keep their bad cases in
``make checks-cases`` for the next metal-only fix.

We began with the north-east island, beside the AHB-Lite bridge, the access
registers and ``read_data``. It does not serve. The flag's inputs and the
read values are made where synthesis put the register file's read mux,
among the drop counters, the ``ERROR`` flags and the pacer's fullness
registers, about (2,100, 1,100) um. Only the final read value of each bit
runs north-east, on a chain of repeaters. From ``ne`` at (2,920, 1,760) um
the nearest drop event (store 3's, at (2,652, 936) um) lies about 1,100 um
away and the read value nodes about 1,500 um, beyond the reach, and a chain
of islands through ``ch3r1n`` and ``lane3w`` would need three ``buf_4``
relays for one bit. The two
islands beside the read mux serve every tap:

.. list-table::
   :header-rows: 1

   * - Island
     - Spares used
     - Function
   * - ``ch3r1s`` (2,178, 1,131)
     - ``nor2_2`` x2, ``nand2_2``, ``a21oi_2``, ``inv_2`` x2, ``mux2_2``,
       ``or2_2``, ``sdfrtp_1``
     - OR of the four drop events, the flag's next state and register,
       read value bits 4 and 0
   * - ``ch3gap`` (2,178, 900)
     - ``nand2_2`` x2, ``inv_2``
     - W1C clear, read value bit 1

The taps were found in the routed netlist. The drop events are the outputs
of the repeater chains from each ``u_storeN.event_drop_q`` to the drop
counters, counted for polarity. The write select of ``ERROR`` byte lane 0,
write data bit 4 and the decodes of word 0 (``ID``) and word 3 (``ERROR``)
were found by evaluating every net of the netlist on random register
states and matching it against the decode, and the patched placed netlist
was then proved equal to the patched RTL. ``ERROR`` reads bit 4 as 0 in
release 1.1, so a ``mux2_2`` on the word 3 decode gives it the flag, and
``ID`` bit 0 (1 in 1.1) and bit 1 (0 in 1.1) are forced by the word 0
decode. The read value gates are of drive 1, so bits 0 and 4 are taken after
their first repeater, inverted. The flag is an ``sdfrtp_1`` on the clock leaf
``clknet_leaf_258__00513_`` and the reset net ``fanout0_inverted_net_1_13``
of its neighbours ``error_q[8]`` to ``error_q[18]``, and joins chain 7
between ``error_q[10]`` and ``error_q[18]``, which share that leaf. Lane 1's
event is tapped 402 um from its ``inv_4``, past the reach, since no point of
its net lies nearer (DR-23).

Verification
------------

The interface specification and a Python reference model come before the
RTL. The testbench is self-checking and written from the specification by an
engineer other than the RTL's author.

.. list-table::
   :header-rows: 1

   * - Item
     - What it checks
     - Where it runs
   * - Reference model (``model/csm_model.py``)
     - Expected words and flags of the merged stream from generated lane
       streams. It writes the bench's inputs and expected files into
       ``tests/cases/``
     - Before the bench
   * - Testbench (``tb/``)
     - Every output word, flag, register and counter against the model, at
       most 12 runs under 40 s together. The workload run sends skewed,
       ±300 ppm lanes in bursts and spread, with some words under cut-through,
       and prints ``FIGURE line_cycles`` (goal at most 2,000) and
       ``FIGURE latency_cycles`` (goal at most 10). The other runs cover the
       design review's cases. The testbench is locked from release 1.3 on
     - CI, and sign-off on RTL and netlists
   * - Assertions in the register file (``rtl/csm_reg_file.sv``)
     - That an event sets its ``ERROR`` bit on the next edge, with or
       without a W1C clear in its cycle, and that a clear alone clears it.
       They stand in the RTL because sign-off's design check bars a bench
       from reaching inside the design, and they add no logic
     - Every bench run; sign-off's planted faults
   * - Full 720-line frame
     - No underflow and a steady pacer model over a whole frame
     - Outside CI
   * - Murphi model of the store messages (``formal/store_messages.m``)
     - Slot ownership, data, order and deadlock with two lanes, three
       descriptors and two-word chunks, with backpressure, skew, a short
       chunk and a lane reset
     - ``make model``, outside CI
   * - Murphi model of the store pipeline (``formal/store_pipeline.m``)
     - Cycle by cycle, that a read never passes its counted write, that the
       FIFO credit holds under ``out_ready`` stalls and that no word is lost
       or repeated
     - ``make model``, outside CI
   * - Scan shift simulation
     - A pattern through every chain on the netlist
     - ``make signoff``
   * - Four-state simulation
     - No control output is unknown after reset
     - ``make signoff``
   * - Clock skew and insertion
     - Each domain against its targets, SRAM clock pins included, and the
       sinks behind clock gates counted
     - ``make signoff``
   * - Power by stage and by class
     - The flow's power on the workload from a stage database
       (``make flow-power``), and sign-off's power and area of each cell by
       class, matched to sign-off's totals (``make power-classes``)
     - By hand, on a layout
   * - Gray-bus report
     - Every Gray pointer bit and spread on the routed design at both corners
     - ``make signoff``
   * - Floorplan and utilization check
     - Utilization, keep-outs, pin sides and north order, macro orientation,
       channels, chains and routing layers. It must be seen to fail on a
       bad input kept in ``tests/cases/``
     - CI

The sign-off command covers the rest, from the bench, coverage and mutants
to equivalence, crossings, timing in both modes at both corners, electrical
rules, the grid, IR drop, DRC and LVS. CI runs its lock, design and bench
groups, the flow through global placement with the early sign-off check on
that placement, and an equivalence proof of the placed netlist against the
RTL.

Results are recorded with the runs, each with the run that made it.

Store protocol models
---------------------

The message model passes with two rules that the first draft of the
interface specification did not state, and fails without each of them
(``make -C formal as-written``):

- A reset or a drop keeps a granted slot until its read ends, and the write
  ring restarts behind it. Without this rule a lane dropped by a full store
  while slot 0 was being read wrote its next pad chunk into slot 0 after
  eight steps.
- A live lane that has stopped is dropped. Without this rule the model, whose
  window is 0 lines at three descriptors, filled the other lane's store one
  line before the depth rule applied, and the merge stopped. With 8
  descriptors the depth rule applies first, unless the output is held back
  for several line times. The RTL also ends a line whose lane is silent for
  ``LINE_TOTAL`` cycles, which the model does not have.

Writing the models settled how the store keeps its state. A line stays in
its lane's depth until its slice B chunk has been read. A pad chunk for
a missing slice takes a descriptor entry like a stored chunk. A cut-through
grant waits for the chunk's first word. A slot is released when its last
read is issued, and an early close takes effect with the count of words
written. The models differ from the design in two points, and the interface
specification (Frame start, Line order and deskew) gives the design's rules.
In the models a drop counts for the frame start only while no frame is in
progress, and a live lane whose next frame-start marker has arrived is padded
at once, where the design still sends the lines stored before that marker.
formal/README.rst gives the sizes, run times and what the
models leave out (timing, pauses, resets in the pipeline model, the second
bank and the latency bound).

Size
----

The first synthesis decides the size. We planned about 37,000 placed cells,
while an estimate from the units comes to about 14,000 synthesized cells.
``DESC_ENTRIES`` moves the count by about 150 cells per entry and lane. If
the first synthesis confirms the lower figure, the planned size is corrected
and no logic is added to reach it. Because the macros set most of the
outline, the cell count changes the outline by little.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells
   * - Planned placed cells
     - About 37,000
   * - Estimate from the units
     - About 14,000
   * - Synthesized (first synthesis, run place-1)
     - 15,513, of which 4,819 registers
   * - Placed, before the clock tree (run place-1)
     - 22,456
   * - Synthesized at RTL freeze (run signoff-1), instances with the macros
     - 15,384, of which 4,743 registers and 8 SRAM macros
   * - Placed at RTL freeze, taps and fill aside (run signoff-1)
     - 24,597
   * - Placed in release 1.0, taps and fill aside (run signoff-3)
     - 24,444
   * - Placed in release 1.1, taps and fill aside (run signoff-4)
     - 25,215, of which 714 spares and 42 spare tie cells

The first synthesis confirms the lower figure. The stores and the pacer are
larger than estimated because of per-entry counts, incrementers and the
8:1 head selects, and the rest matches. ``DESC_ENTRIES`` is already 8, the
largest value the memories allow, so the planned size of 37,000 placed cells
is corrected to about 23,000 before the clock tree, and no logic is added.
The locked sign-off limits give 74,000 as the planned size, twice the
requirements' figure, and that entry only caps the synthesized count.

The counts differ by what they include. The synthesis report counts every
instance of the netlist, 15,384 with the eight SRAM macros. Sign-off's
``synth_cells`` counts the standard cells of the same netlist, 15,376, and
its ``logic_cells`` leaves out the 9 buffers and 2 tie cells among them,
15,365. Placed cells are sign-off's ``placed_cells``, the standard cells of
the final layout without taps and fill, and they include the clock trees,
repair buffers, scan buffers and, from release 1.1, the spare islands.

Derivative in a square slot
---------------------------

A second chip places the block in a square slot of 2,160.00 x 2,160.00 um
(4,665,600 um², 16.8% less than the 1.6:1 die), with the link PHYs on its
west side and the timing controller on its east side. The derivative is
``vitebsk_csm_sq``. It is release 1.4's RTL, netlist source, testbench and
function at the 100 MHz grade only (``core_clk`` 10.0 ns, 0.300 ns of setup
uncertainty), with the locked limits of that grade and the die goal of the
slot. Its layout has its own block settings, pins, regions and spare plan in
the flow, its own build folder and its own sign-off configuration
(``signoff/vitebsk_csm_sq.toml``). The 1.6:1 layout and its two grades stay
as released, and every other flow setting is shared.

Outline and macros
~~~~~~~~~~~~~~~~~~

The core starts at the 10 um margin of the 1.6:1 die, rounded up to a site
and a row (10.12 and 10.88 um). The slot is no whole number of sites and
rows, so the core holds 4,651 sites by 786 rows, 2,139.46 x 2,137.92 um, and
the margins are 10.42 um east and 11.20 um north. The floorplan rules script
holds the die at exactly 2,160.00 x 2,160.00 um, since the locked limits cap
only its area. Synthesis gives the same 15,434 instances as release 1.4, and
at the floorplan cells, taps, spares and macros fill 55.2% of the core,
against 46.2% in the 1.6:1 die.

The macros stay in four columns of two, turned a quarter, with store n in
column n, bank 0 in the north row and bank 1 in the south row. As in the
1.6:1 die the floorplan takes the orientation from the pin edges of the
macro. Each macro of columns 0 and 2 turns its write port east, each of
columns 1 and 3 west, so that the write ports face channels 1 and 3 and the
read ports face channels 0, 2 and 4. Each macro's ``clk0`` stands at its
write-control end, which faces south, and its ``clk1`` on the read side,
28.7 um below the macro's top edge, so the eight ``clk1`` pins stand at the
north ends of the read channels, about 1,030 um by route from their
``clk0``. The tree reaches all 16 pins (see Clocks). Four rows of
unturned macros, one row per lane, do not route here. A write channel would
carry bank 1's write bus of 43 nets beside bank 0, the written-word counts
to the read side and clock, reset and scan, about 110 nets along 1,366 um of
macro, against about 109 met3 tracks once the 10 um halos are taken off
(Vitebsk-CSM design review, R13).

The five channels share 2,139.76 - 4 x 416.54 = 473.6 um, 94.7 um each. The
bands share 2,138.24 - 2 x 683.10 = 772.0 um. The two rows stay a whole
number of met5 pitches apart (35 x 27.6 um), and each top edge stays 1.1 um
above a multiple of 6.9 um, so the gap is 282.9 um, the north band 243.6 um
and the south band 245.5 um.

Channels and bands
~~~~~~~~~~~~~~~~~~

The channels keep pin-local traffic only: each macro's write or read
registers, capture registers, pin drivers and the bank's address copy. The
captured words and the write buses leave the channels at the gap and run
along the gap and the bands. Every net between units on opposite sides of a
macro row must still pass that row in a channel, since the macros block met1
to met4. The count below takes, from the ports of the units in the RTL, the
nets that pass each channel beside each macro row and the busiest
cross-section of each band, against the tracks between the halos. The
channels run north to south on met2 (0.46 um pitch) and met4 (0.92 um, less
about three tracks for each met4 strap). The SRAM inputs keep off long met4
runs for the antenna limit (see Routing and power grid), so the write
streams count against met2 alone. The bands run west to east on met3 (0.68
um) and a quarter of met1 (0.34 um), since the cell rows take the rest of
met1.

The register file sits in the north band under the AHB-Lite pins. The pacer
trades 269 nets with it (97 configuration nets in, 160 fullness and 12 event
nets out) and only 33 with the stores and the deskew unit, so the pacer sits
beside it in the north band. The nets that must still cross macro row 1 are
those of the register file to the deskew unit (27), the parameter rewrite
(45), the lanes and the stores (about 40), and those of the pacer to the
stores and the deskew unit (33), about 145 in all, which share channels 1 to
3. Store 3 and lane 3 sit below macro row 2, and about 60 nets of theirs
cross it.

.. list-table::
   :header-rows: 1

   * - Channel beside a macro row
     - Tracks
     - Pin-local nets
     - Crossing nets
     - Share
   * - ch0, read side of column 0, row 1 or row 2
     - 267
     - 43
     - up to 20
     - 24%
   * - ch1 and ch3, write sides, row 1
     - 162 on met2, 235 in all
     - 86 (two write streams of 43)
     - about 50
     - 53% of met2, 58% in all
   * - ch2, read sides, row 1
     - 235
     - 86 (two captured words and read addresses)
     - about 50
     - 58%
   * - ch1 to ch3, row 2
     - 235
     - 86
     - about 20
     - 45%
   * - ch4, read side of column 3
     - 267
     - 43
     - up to 20
     - 24%

.. list-table::
   :header-rows: 1

   * - Band
     - Width between halos (um)
     - Tracks along it
     - Nets at the busiest section
     - Share
   * - North band
     - 233.6
     - 515
     - about 300 (the register file's 269 nets to the pacer, lane 0's write
       bus of 36)
     - 58%
   * - Gap
     - 262.9
     - 579
     - about 340 (the captured words of stores 0 to 2, 192 nets, lane 2's
       write bus of 36, the stores' status and grants of about 92, clock,
       reset and scan)
     - 59%
   * - South band
     - 235.5
     - 519
     - about 120 (lane 3's write bus, store 3's status, clock trunk, resets,
       scan)
     - 23%

A store's write stream is the word, tag and valid of its lane (36 nets)
and, at the macro, 32 data, 9 address and 2 enable nets. Its read side
returns 64 captured nets, both banks' words, since the framer selects the
bank. Each store has one write data register for both banks, so the data
nets of a write channel run the length of both rows. The count gives the gap
the largest share. The met5 pitch fixes the gap at 255.3 or 282.9 um, so we
take 282.9 um and split the rest evenly. The 1.6:1 rules, which send the
captured words up the read channels and put the pacer and deskew unit in
ch2, would need about 180 climbing nets and the pacer's cells there against
243 tracks (Vitebsk-CSM design review, R14). Global route of the derivative
checks the count.

Pins
~~~~

Each interface keeps release 1.4's order within its group.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Place
   * - West, met3
     - lane 0 to lane 3, north to south, each ``laneN_clk``, ``laneN_data[0:15]``,
       ``laneN_ctrl[0:1]``, ``laneN_valid``
     - lane 0 beside the north band, lanes 1 and 2 beside the upper and lower
       half of the gap, lane 3 beside the south band, at most 10 um apart
   * - East, met3
     - ``out_data[0:31]``, ``out_valid``, ``out_ready``, ``out_sof``,
       ``out_eol``, north to south
     - centred on the gap
   * - North, met2
     - ``hclk``, ``hresetn``, then AHB-Lite in release 1.4's order, west to east
     - 5 um apart, centred over column 1
   * - South, met2
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[0:7]``, ``scan_out[0:7]``, west to east
     - 10 um apart, under channel 2

Regions
~~~~~~~

The data flow runs west to east, and placement regions follow it. Each is a
fence with the unit's registers and every gate that feeds only the region.
A repair or hold buffer that the flow places inside a fence joins it before
each legalization, so a driver can stand beside any pin that a fence
covers, and the nets inside a region stay short.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place (um)
   * - ``lane0_band`` to ``lane3_band``
     - each lane receiver, both ends of its elastic buffer and its clock mux
     - at the lane's pins: lane 0 300 x 234 in the north band, lanes 1 and 2
       600 x 121 in the two halves of the gap with a 20 um street between
       them, lane 3 300 x 236 in the south band
   * - ``framer_output``
     - the framer's output registers, FIFO pointers, pending and credit counts
     - 150 x 150 at the east end of the gap, beside the output pins
   * - ``framer``
     - the rest of the framer and the parameter rewrite, which takes the
       stores' bank 1 words
     - the gap above column 3, west of ``framer_output``
   * - ``deskew``
     - the deskew unit
     - the gap above the east half of column 1
   * - ``register_file``
     - the AHB-Lite bridge and the register file
     - the north band above column 1, under the AHB-Lite pins
   * - ``pacer``
     - the pacer
     - the north band above column 2, from 20 um east of channel 2's halo

The regions leave the crossings of channels 2 to 4 with every band free,
so that repair and the tree can put buffers on the nets along them. The lane
fences cover the gap crossings of channels 0 and 1, whose nets are the lanes'
own and those of store 0's and store 1's macros, and buffers placed there
join the fence. The pacer keeps a 20 um street from channel 2, where its
nets from the register file cross the channel's own. The stores' descriptor
queues and counters are left to placement, which keeps them near their own
macros and lanes. The SRAM address pins' drivers and slew are as the section
on memories states.

Power
~~~~~

The grid is that of the 1.6:1 die: met1 rails, met4 straps of 1.6 um every
27.14 um, and met5 pairs every 27.6 um landing on the macros' bars, fed at
both ends of each met5 strap at the die edge. The chip must carry its met5
to both ends of every strap, across the 10.12 um west and 10.42 um east
margins beside the link PHYs and the timing controller, and sign-off feeds
the block there. The block's power does not change with the outline, so the
current density rises by the ratio of the areas, 1.2, while the straps
shorten from 2,968 to 2,140 um. The drop along a strap fed at both ends goes
with the density and the square of its length (1.2 x 0.52 = 0.62), while the
drop in the rails, the met4 straps and the vias grows with the density alone.
If all of release 1.4's 1.24% at 100 MHz were strap drop we would expect
0.8%, and if all of it were local, 1.5%, both under the 3% limit. A strap fed
from one end alone would have four times its drop, which could exceed the
limit, so the feed at both ends is a condition of the slot.

Clocks
~~~~~~

The roots stay at their pins: ``core_clk`` and ``scan_clk`` at the south
edge under channel 2, the lane clocks at the west edge among their data
pins, ``hclk`` at the north edge. The core tree runs up to about 2,150 um
from its root to the register file and lane 0's read side, against about
1,870 um in the 1.6:1 die, and across about 1,070 um, against 1,480 um. We
expect the same insertion of about 3.2 ns at ss and a skew near 0.54 ns, so
the room to the 0.6 ns limit stays about 50 ps. The targets are those of the
1.6:1 layout (0.54 ns core, 0.45 ns lanes, 150 ps of slew at tt). The 16
SRAM clock pins stand at the south ends of the write channels (``clk0``) and
the north ends of the read channels (``clk1``). In release 1.5 each got a
leaf of the register tree within 100 um or a branch of its own, and from
release 1.6 on each is driven by its clock gate, whose clock pin gets a
branch of its own (Clock gates on the SRAM clocks).

The lane regions are smaller than the 1.6:1 bands (about 70,000 against
107,000 um²), and each root stands at the region's edge. Most of the lane
insertion is the gated trees beneath the buffer entries' gates, about 1.0
ns at ss, which the smaller region does not shorten. We therefore expect
1.5 to 1.7 ns against the plan's 1.2 ns (release 1.4 has 1.80 to 1.97 ns).
Run gate-1 found no hold cell on any lane input path of release 1.3 or 1.4,
since the lane inputs keep over +1.09 ns of hold at ff without one, so the
difference costs no pads.

Lane gate enables
~~~~~~~~~~~~~~~~~

Run gate-1 traced the 0.6 ns that the lane gate enables lost from release
1.3 to 1.4 to the flow's setup margin. Every setup repair spends the slack
above the margin on smaller cells, and with the margin cut from 1.35 to 0.15
ns for the 100 MHz grade it resized the lane paths too, although the lane
clock did not change. Release 1.3 laid out again with only the margin
lowered lost 0.368 ns of the 0.594 ns. On lane 3 the run of about 800 um from
its pins to its receiver went from one ``buf_12`` to five smaller cells
(+0.639 ns). Hold pads, the gates' clock arrival and placement did not move
the class. In the derivative the receivers stand at their pins, so that run
is gone, and we expect the class near +2.5 ns at ss with the same margin.

Spare cells
~~~~~~~~~~~

The islands keep the mix of the 1.6:1 die and stand on a grid of the
channels and bands: one in the middle of each channel beside each macro
row (``chNr1c``, ``chNr2c``), one where each channel crosses each band
(``chNnorth``, ``chNgap``, ``chNsouth``), one in each band above, between
and under each column (``northN``, ``gapN``, ``southN``), and
``region_register_file`` in the middle of the register file's region above
column 1 among its status registers, in place of ``north1``. That is 37
islands, 629 spares and 37 tie cells. The grid is about 511 um wide and 470 to
483 um high. A register in a channel lies at most 37 um from its middle
line, and a register in a band at most about 122 um from the band's middle,
so the farthest register on the grid lies 283 um from an island, at the core
edge of ch0 or ch4, within the 300 um reach.

Scan
~~~~

The chains follow release 1.4: chains 0 to 3 hold one lane domain each,
chain 4 the ``hclk`` domain, and chains 5 to 7 the core domain cut west to
east into equal parts. Each chain runs up and down 40 um columns from west to
east. With the receivers at the west edge, the lane chains stay within
their regions.

Gray buses
~~~~~~~~~~

The derivative's flow keeps repair off the eight pointer buses: placement
marks the 32 nets from the pointer registers as not to be touched before the
first repair, so each bit keeps one unbuffered wire between the two ends of
its buffer, which share a region. Release 1.4 has no such guard, and its
spread reaches 1.201 ns on lane 3's read pointer. With the guard the spread
should be the difference of clock-to-output and of a few tens of um of
wire, under 0.3 ns at ss.

Expected timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class at ss, 10.0 ns
     - Release 1.4 (signoff-7)
     - Derivative
     - Reason
   * - ``out_ready`` into the credit count
     - +0.391 ns
     - about +0.4 ns
     - the count stays within 150 um of its pin, as in the 1.6:1 die
   * - SRAM read capture
     - +1.815 ns
     - about +1.8 ns
     - the capture registers stay within the 75 um of the read channel
   * - Pacer
     - +0.930 ns
     - about +0.9 ns
     - the fullness update lies inside its region, and its grants to store 0
       run about 1,100 um
   * - Lane gate enables (lane clock)
     - +2.045 / +1.451 ns at 11.574 ns; the lane clock does not change
     - about +2.5 ns
     - the receivers stand at their pins, without release 1.4's 800 um run
       from lane 3's pins (run gate-1)
   * - Output ports
     - +2.414 ns
     - about +2.4 ns
     - the output registers stand beside the east pins
   * - Register file to the stores (rest)
     - +1.037 ns
     - +0.3 to +0.6 ns
     - up to about 1,700 um from the register file to store 0's logic

Result
~~~~~~

Run square-1 records the trial layouts. The first, with the pacer and the
deskew unit in the gap and the register file centred in the north band,
overflowed global routing on 4,633 gcell edges at the top and the gap mouth
of ch2, where the 269 nets between the register file and the pacer climbed
row 1 beside the read channel's own (Vitebsk-CSM design review, DR-42).
With the pacer beside the register file the overflow fell to 109 met1
edges, and the register file's event counters then missed setup by 1.1 ns,
because the legalizer had moved their repair buffers out of the fence. Once
such buffers joined the fence they stand in, the overflow fell to a few met1
edges and setup was met. Fencing each store's control logic in a band cost
1.35 ns at placement and was dropped, so the stores are left to placement.

The signed-off layout leaves 3 gcell edges of global routing one track over
on met1, at the pacer's west edge and at the south-west corner of
``u_store2.u_bank0``'s halo (capacity 5, use 6), which detailed routing
clears with no violation. The channels of the count stay below about 80% in
the congestion map (``doc/images/vitebsk_csm_sq_congestion.png``), with the
row 1 part of ch2 the busiest, as the count expects.

On the extracted wires the core tree came out with a skew of 0.658 ns at ss
by the project's clock report, against the tree stage's 0.513 ns, because
routing lengthens the long branches to the north band more than the short
ones beside the root. The ECO stage delays each leaf whose registers come
more than 0.54 ns before the latest, with a ``clkbuf_2`` before a leaf
buffer, a ``clkbuf_4`` before an inverter leaf of a gated tree (a small
buffer there added 0.3 ns) and at the clock pin of a gate that drives its
registers directly, ahead of the last hold repair. The skew is then 0.592
ns, 8 ps inside the limit, with an insertion of 3.216 ns.

Sign-off of the derivative (run signoff-8) passed every check at 10.0 ns.
Against the expected timing: ``out_ready`` +0.341 ns (about +0.4 expected),
the SRAM read capture +1.173 ns (about +1.8), the pacer +0.366 ns (about
+0.9), the lane gate enables +2.883 ns (about +2.5) and the output ports
+2.733 ns (about +2.4). The pacer and the read capture lost more than
expected to skew, their capture registers being clocked 0.35 to 0.67 ns
before their launch registers, and the pacer's fullness update took 0.57 ns
more of cells. The register file's paths to the stores keep +0.354 ns. Power
is 111.24 mW and the clock network 8.26 mW, against 112.42 and 9.06 mW for the
1.6:1 layout at 100 MHz, through shorter wires and fewer repeaters. IR drop is
1.25%, which is the local case of the estimate. The Gray-bus spread is 0.462
ns at ss, against 1.201 ns in release 1.4 and the 0.3 ns expected. The lane
trees came to 1.67 to 1.82 ns, 0.13 ns shorter than in release 1.4. The
spares reach every register within 284.0 um. The derivative needs 430 hold
cells against 304, 152 of them needed by no path at the margin.

Clock gates on the SRAM clocks
------------------------------

The SRAMs' own power is 38.18 mW of the 103.93 mW at 86.4 MHz (run
power-1), because the Liberty view charges 13.81 pJ at each of the 16 clock
pins on every edge, whether the port is selected or not, and sign-off's
power check counts clock-pin activity on the workload. Release 1.6 gates
each SRAM clock pin with its port's select. The ports, registers, function,
``ID`` and the locked bench stay as they are (revision 1.2 of the interface
specification). Both layouts are laid out anew from the new netlist with
their outlines, pins, regions, spare islands and chains.

Select duty
~~~~~~~~~~~

``scripts/select_duty.py`` counts, on the flow's activity dump of the
workload (``make flow-activity``, the bench's ``workload`` case on the RTL),
the rising ``core_clk`` edges at which each port's select stands low, which
are the edges its gate will pass. The workload runs 28,686 core cycles and
two frames of four lines. Steady operation counts 2,000-cycle lines back to
back in 720-line frames, where the few PPS words of a frame no longer count.

.. list-table::
   :header-rows: 1

   * - Ports
     - Selects in the workload
     - Duty, workload
     - Selects a line
     - Duty, 2,000-cycle lines
   * - ``u_bank0`` of each store, write and read (8 ports)
     - 1,024 each
     - 3.57%
     - 128
     - 6.40%
   * - ``u_bank1`` of each store, write and read (8 ports)
     - 960 each
     - 3.35%
     - 120 (112 without the PPS words)
     - 5.60%
   * - All 16 ports
     - 15,872
     - 3.46%
     - 124 (120 without the PPS words)
     - 6.00%

Each word is written once and read once, so a port's write and read counts
are equal. Bank 1's count includes the workload's 64 PPS words, 8 a line
in its four-line frames, which a 720-line frame spreads to almost none.

Expected power
~~~~~~~~~~~~~~

The SRAMs' Liberty power then scales with the duty: 38.18 mW x 3.46% plus
0.14 mW of leakage, about 1.5 mW at 86.4 MHz, and about 1.7 mW of 44.2 mW at
100 MHz. The 16 gates switch their clock pins on every edge, about 0.05 mW
in all. The fixed 6 mW a macro of the limits stays, so the macro figure is
about 49.5 mW (86.4 MHz) and 49.7 mW (100 MHz). The new trees change the
rest by a few tenths of a milliwatt.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, release 1.5
     - Expected power
     - Expected macro power
     - Expected clock power
     - Goals (power / macro / clock)
   * - ``vitebsk_csm`` (86.4 MHz)
     - 103.93 mW
     - about 67.5 mW
     - about 49.5 mW
     - 8.0 to 8.4 mW (7.95)
     - 75.0 / 52.0 / 9.0 mW
   * - ``vitebsk_csm_100``
     - 112.42 mW
     - about 70.5 mW
     - about 49.7 mW
     - 9.1 to 9.6 mW (9.06)
     - 79.0 / 52.5 / 10.4 mW
   * - ``vitebsk_csm_sq``
     - 111.24 mW
     - about 69.5 mW
     - about 49.7 mW
     - 8.3 to 8.8 mW (8.26)
     - 78.0 / 52.5 / 9.3 mW

The clock figure grows by the branch buffers and delay cells of the 16 gates
(release 1.5 gave branches to 6 far pins and let 10 join leaf nets), about
0.07 mW a branch, and by the gates' own 0.05 mW, and loses the SRAM clock
pins' net switching. In steady operation the SRAMs' own power would be about
6.0% of 38.18 mW, 2.4 mW at 86.4 MHz and 2.8 mW at 100 MHz.

Gate and test input
~~~~~~~~~~~~~~~~~~~

Each gate is the project's clock gate, ``csm_clock_gate`` on the kit's
``sdlclkp`` (a latch open while the clock is low, and an AND), as for the
93 register gates, and the flow sizes it to ``sdlclkp_4`` with them. In
``csm_sram`` ``clk0`` passes a gate enabled by ``write_enable & ~scan_en``
and ``clk1`` one enabled by ``read_enable & ~scan_en``, the same terms that
drive ``csb0`` and ``csb1`` low. Both selects are registered in the chunk
store one edge ahead (``write_enable_q`` and ``bank_enable_q``, cleared by
reset), so a gate passes exactly the edges at which its port is selected.
The read capture stays on the edge after the read edge. ``capture_q`` loads
every edge, and the framer uses only the word loaded on that edge, so
nothing uses ``dout1`` at any other edge. The kit's model leaves ``dout1``
unknown after every ungated edge, and with the gate it holds its last word
while the port is idle. An assertion in ``csm_sram`` checks at every core
edge that a selected port has its gate enabled and an unselected port does
not.

Scan shift
~~~~~~~~~~

The gate's test input is ``scan_en``. In shift mode it is 1, so both SRAM
clocks run on ``scan_clk`` as in release 1.5, and the selects are held off
by the same ``scan_en`` term, so shifting never writes or reads an array.
The same branches balance the SRAM pins in both modes, since ``scan_clk``
runs through the core tree. The test input is a constant of both modes by
case analysis. The enable is held low in shift, so no gating check is timed
there, and in ``func`` it is data, timed by the gating check. The four-state check starts
from reset, which clears the selects, so each latch holds a known 0 and the
gated clocks stay low until a select.

Place
~~~~~

Each gate stands beside its macro's clock pin, outside the halo, within
about 50 um, and drives that pin alone, with a ``diode_2`` beside the pin
(design review, DR-56). Both layouts turn the macros a quarter, so ``clk0``
stands on the macro's south edge, at the south end of its write channel,
and ``clk1`` on its side edge facing the read channel, 28.7 um below the top
edge. The clock tree stage moves each SRAM gate to its pin before
legalizing.

Tree (design review, DR-49)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM pins are core sinks in the project's clock report, so each must
land near the registers' median, not the gate's clock pin. The gate at one
SRAM pin adds about 0.3 ns at ss. The tree stage therefore takes each SRAM
gate's clock pin off the core net before the build, as release 1.5 took the
SRAM pins, and after the build gives each gate a branch of its own from a
trunk net (the release 1.5 branch: ``clkbuf_1`` on the trunk, or a
``clkinv_1`` on a net of the falling edge, ``clkbuf_8`` beside it, or a
``clkbuf_16`` for a branch over 1,200 um, and ``clkbuf_4`` beside the gate).
The nearest trunk net serves whose output leads the registers' median by
0.8 ns for the branch, 0.35 ns for the gate and 0.6 ns a millimetre of
branch (design review, DR-50). No gate joins a leaf net, which would put
its SRAM pin about 0.3 ns late. Delay cells at the gate's clock pin then
bring the SRAM pin within 0.05 ns of the median at ss. The ECO stage
repeats that padding on the extracted wires ahead of its hold repair, each
cell timed in place and kept only where the pin stays within 0.05 ns past
the median, measured at the SRAM pin and placed at the gate's clock pin, so
that the gate still drives the SRAM pin alone (DR-51). The flow's clock
report and the project's clock report list each SRAM pin's arrival against
the registers' median, at the tree stage and on the routed layout.

Enable path and SRAM input hold at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable runs from the select register, clocked near the median, to the
gate within about 100 um, and the gate's clock is about 0.3 ns ahead of the
median. At ss the path has 10.0 ns less the 0.3 ns lead, the register's
clock-to-output (about 0.5 ns), the wire and an inverter (about 0.3 ns), the
latch setup (about 0.3 ns) and the 0.300 ns uncertainty: about +8.3 ns of
slack (+9.8 ns at 11.574 ns) before derates. The enables join the gate
enable class of the speed classes. Its hold gains the lead: about +0.5 ns at ss
and +0.3 ns at ff, so no hold cell is expected on an enable.

The SRAM input paths (address, data, selects) keep their clocks: each SRAM
pin lands within 0.05 ns of the median as in release 1.5, so their setup
(the rest class) and the read capture (the ``sram_read`` class, +1.815 ns in
the 1.6:1 layout and +1.173 ns in the derivative at ss in release 1.5) stay
near release 1.5's. Their hold loses a little: ten pins shared a leaf net
with nearby registers in release 1.5, and a branch from the trunk leaves
about 1.35 ns more of each clock path uncommon with its launch registers,
which the 5% derates turn into up to about 0.1 ns of hold at ss (design
review, DR-51). The run record counts them in both layouts against release
1.5 (the hold cells by kind, on SRAM inputs among them).

Room, routing, Gray buses and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new trees reopen four items of release 1.5:

- The core tree keeps at least 40 ps of room to the 0.6 ns skew limit at ss
  by the project's clock report, in both layouts (0.547 and 0.592 ns in
  release 1.5).
- Global route has no overflow in either layout. The derivative's 3 met1
  edges in release 1.5 stood at the pacer's west edge and the south-west
  corner of ``u_store2.u_bank0``'s halo, where the row 1 part of ch2 takes
  the register file's nets to the pacer beside the read channel's own.
- The cause of the derivative's Gray-bus spread, 0.462 ns at ss on lane 0's
  write pointer with bit 2 0.41 ns early, against the 0.3 ns expected, is
  traced and recorded.
- The hold cells that no path needs at the margin (102 and 152 in release
  1.5) are counted again. The ECO stage removes, on the extracted wires,
  each hold cell whose worst hold slack less its own delay is at least the
  ECO stage's hold margin in both modes, ahead of the last hold
  repair, which pads again any path that then falls under the margin.
  The ECO stage's margin became 0.15 ns (Result).
  Sign-off then shows whether every hold stays at +0.05 ns or better.

Expected figures
~~~~~~~~~~~~~~~~

- Power, macro and clock power as in the table above, every goal met.
- SRAM pins within 0.05 ns of the registers' median at the tree stage and
  within about 0.08 ns on the routed layout; core skew at most 0.56 ns at
  ss in both layouts, insertion near release 1.5's 3.2 to 3.3 ns.
- Setup at ss: the classes of release 1.5 within a few tens of picoseconds
  (+1.290 ns or better at 86.4 MHz), the enable paths about +8.3 ns at
  10.0 ns.
- Hold at least +0.05 ns everywhere, the enables about +0.3 ns at ff.
- Cell area up by the 16 gates and about 50 clock cells, about 1,000 um²,
  within 288,000 um².

Result
~~~~~~

Run sram-1 records the trials and run signoff-9 the signed-off layouts. The
tree stage put every SRAM pin within -0.045 to +0.114 ns of the registers'
median at ss once the tap's lead followed the branch length, and the
branches came within 0.15 ns of that lead. The gated netlist placed both
layouts anew, and with release 1.5's clusters of 24 sinks the 1.6:1 core
tree's median came 0.34 ns later than release 1.5's and its insertion
reached 3.664 ns, over the 3.5 ns limit. Clusters of 16 gave 3.26 ns and a
skew of 0.485 ns at the tree stage, and the derivative 3.43 / 0.50 ns.
Routed, the insertion is 3.454 ns and 3.439 ns.

Power came out as expected: 67.31 mW at 86.4 MHz, 70.04 mW at 100 MHz and
69.48 mW in the derivative, with the SRAMs' Liberty part at 1.47 and
1.68 mW. The clock network took 8.24, 9.40 and 9.13 mW, the derivative's
0.3 mW above the expected range and 0.17 mW under its goal, since the 16
branches and their delay cells draw 0.69 to 0.80 mW (92 and 111 cells, not
the 50 expected). The SRAM read capture gained 0.18 ns (+1.998 ns at
10.0 ns), and the 1.6:1 layout's worst path at 100 MHz lost 0.09 ns
(+0.302 ns, store 3's issue into the pacer). The enables of the SRAM gates
keep over +2.5 ns at 10.0 ns.

Routing moved the trees as in the derivative of release 1.5, so the ECO
stage pads early leaves in both layouts now, each buffer timed in place,
in two rounds. The smallest buffer adds 0.26 to 0.28 ns at ss before a leaf
or a gate, which is more than many early leaves lie below the latest, and
routing each round moves leaves by up to 0.07 ns (runs sram-1 and
signoff-9). The 1.6:1 layout came to
a core skew of 0.593 ns, 7 ps inside the limit and not the 40 ps aimed at,
and the derivative to 0.532 ns, 68 ps. On the routed layouts the SRAM pins
lie 0.118 ns before to 0.094 ns after the median: a pin less than 0.26 ns
early cannot be padded, since no delay cell adds less at ss.

The first sign-off checks of the routed layouts found three faults that the
plan had not foreseen. A lane gate enable kept only +1.03 ns at ss against
the 86.4 MHz goal of +1.290 ns, since the flow repairs to its 0.15 ns
margin and the lane clocks keep their period at both grades, so the stages
after the tree repair with 1.2 ns of reserve on the lane clocks. The ECO
stage's hold margin of 0.11 ns left +0.028 ns at ff in sign-off, and is
now 0.15 ns from the gap measured there. An SRAM output read 28.2 fF in
sign-off's extraction against its 27.56 fF limit, 20.5 fF in the flow's, so
the ECO stage holds SRAM outputs to 0.7 of the limit.

The cause of the derivative's Gray-bus spread in release 1.5 (0.462 ns on
lane 0's write pointer) is the hold repair, not the wires: each bit is one
short wire under the guard (wire delay at most 1 ps, launch clocks within
2 ps), but in shift mode the core leaves come 0.28 ns after the lane leaves
at ff, and the repair pads each bit to its own need in steps of a delay
cell. Bits 0, 1 and 3 got a ``dlygate4sd3_1`` and bit 2 a ``buf_2`` and a
``dlygate4sd2_1``, 0.18 ns less at ff and 0.44 ns less at ss. In release
1.6 the same cause took one bit of lane 2's read pointer in the 1.6:1
layout to a spread of 2.230 ns, over the 1.5 ns limit. The ECO stage now
pads the early bits of each bus at the synchronizer's D pin, with eight
delay cells in the 1.6:1 layout and none in the derivative.

Global routing ends with 2 gcell edges one track over in the 1.6:1 layout
and 3 in the derivative, in the gcell rows that the row-1 SRAMs' bottom
edges leave a 1.1 um strip under the halo and, in the derivative, in the
pacer region above channel 2 (run sram-1). Detailed routing clears them
with no violation. The edges stay listed.

Core clock trees with margin
----------------------------

Release 1.6 signs off with the core tree at the edge of both clock limits.
By the project's clock report on the routed layouts at ss (run signoff-9)
the 1.6:1 tree reaches its sinks between 2.862 and 3.454 ns, 7 ps inside
the 0.6 ns skew limit and 46 ps inside the 3.5 ns insertion limit, and the
derivative's between 2.907 and 3.439 ns (68 ps and 61 ps). A metal-only fix
that touches a leaf net, or a spare cell wired in beside one, could break a
limit. Release 1.7 rebuilds the core trees of both layouts and changes
nothing else: RTL, netlist, outlines, pins, regions, macros, spare islands
and chains stay as in release 1.6. The targets, by the project's clock
report on the routed layouts at ss with derates, are the same in both
layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``core_clk`` insertion, the 16 SRAM clock pins counted
     - at most 3.20 ns
   * - ``core_clk`` skew, the 16 SRAM clock pins counted
     - at most 0.50 ns
   * - Each SRAM clock pin against the registers' median late arrival
     - within 0.08 ns
   * - Each lane tree
     - within 3.0 / 0.5 ns and no worse than release 1.6
   * - Global-route overflow
     - none
   * - Each SRAM clock gate to its pin
     - within 50 um, driving it alone

Every figure below is a late arrival at ss with the 5% derate, as the
clock report counts it, from the tree stage's placement estimate unless
said otherwise.

Where the time goes in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core tree of release 1.6 is one builder tree from the core mux with the
59 register gates as sinks. The builder balanced every ungated register
against the gated ones, which sit a gate and a two-level tree deeper, so an
ungated register passes up to four added buffer levels. On the routed
layouts of signoff-9:

.. list-table::
   :header-rows: 1

   * - Layout, sink
     - Arrival
     - Mux
     - Tree
     - Trims
     - Branch, gate
     - Leaf
   * - 1.6:1, earliest (``u_store1.issue_bank_q``)
     - 3.163
     - 0.424
     - 2.385 (7 levels)
     -
     -
     - 0.354
   * - 1.6:1, latest (``u_lane0_rx.word_data_q[22]``)
     - 3.455
     - 0.424
     - 2.292 (7 levels)
     - 0.423 (two ECO leaf buffers)
     -
     - 0.316
   * - Derivative, earliest (SRAM ``u_store0.u_bank1`` ``clk0``)
     - 3.213
     - 0.554
     - 1.478 (5 levels)
     - 0.181
     - 0.674, 0.325
     -
   * - Derivative, latest (``u_pacer.fullness_q[4][17]``)
     - 3.439
     - 0.554
     - 2.495 (7 levels)
     -
     -
     - 0.384

The clock buffers at the lower levels spend 0.35 to 0.45 ns a level against
0.2 to 0.3 ns for an inverter level, and the ECO stage's smallest leaf
buffer adds 0.19 to 0.28 ns, more than most early leaves lie below the
latest.

Insertion budget (design review, DR-58)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget follows the Liberty tables with each driver's load, wire
included, as the flow's estimate prices it. The core mux (``mux2_2``) takes
0.44 to 0.56 ns with the tree's first inverter on its output. A
``clkinv_16`` that drives 300 to 900 um of met3 and met4 wire and two to
four inverter inputs of 20 to 38 fF takes 0.21 to 0.49 ns, 0.26 ns on
average, and a leaf ``clkinv_8`` or ``clkinv_16`` with 12 to 17 registers
0.15 to 0.20 ns. A register tree of inverters alone, with no gates in it,
then needs eight levels to 2,288 ungated registers in clusters of 16:

- 1.6:1: mux 0.555, seven tree levels 2.051, leaf 0.199, the median
  register at 2.805 ns (tree-stage trial on release 1.6's placement).
- Derivative: mux 0.441, seven tree levels 2.307, leaf 0.193, at 2.943 ns
  with clusters of 24. Clusters of 16 gave ten levels and 3.08 ns on this
  outline, and 24 in the 1.6:1 outline 3.10 ns, so each block builds
  several cluster sizes and keeps the one whose median comes nearest its
  own aim: 2.87 ns in the 1.6:1 layout (clusters of 16 kept), 2.85 ns in
  the square layout (20) and 3.15 ns in the deep-store layout (16), where
  the gated registers can meet it (runs clock-5, square-2 and deep-2).

A register gate with its tree beneath takes 0.28 to 0.96 ns at ss (0.65 to
0.81 ns for the queue gates, 0.95 ns for the shadow register's). Fed from
the register tree's second level through a tap, a gated register comes to
the same arrival: in the 1.6:1 trial mux 0.555, tree 0.774, tap 0.466,
trim 0.260, gate 0.388, subtree 0.247, leaf 0.182, 2.875 ns. Insertion is
then about 2.9 to 3.0 ns in both layouts, 0.2 to 0.3 ns inside 3.20 ns.

In the deep-store layout the core mux drives the tree's first inverter with
0.21 ns of slew at ss, so the ECO stage sizes it from ``mux2_2`` to
``mux2_8`` behind the finished trees, which brought every core sink
0.137 ns earlier on a routed trial (run deep-2). A ``mux2_8`` given before
the build moved the builder's cluster medians by 0.19 to 0.27 ns, not by one
amount, and changed the cluster size kept.

Skew budget (design review, DR-59)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report's skew is the latest late arrival less the earliest early one,
1.05 L - 0.95 E = 0.1 L + 0.95 (L - E) for arrivals L and E without derates. At
2.85 ns of insertion without derates the derates take 0.29 ns of the 0.50 ns, so
the routed tree's own spread must stay within 0.22 ns. Routing moved the
skew by -0.01 to +0.13 ns in earlier releases, so the tree stage aims at
about 0.36 to 0.40 ns in the report's count and stops the flow above
0.45 ns. The trims below are timed on the estimate, and the ECO stage pads
on the extracted wires what routing left early.

Register tree, gate taps and trims (design review, DR-60)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage (``flow/core_trunk.tcl``, ``flow/core_feeds.tcl``) works in
these steps, every set found by query:

1. The lane and fabric trees are built first from their sources, with the
   core registers held off the core net, and come out as in release 1.6.
2. The core gates leave the core net, and the builder makes the register
   tree from the core mux, inverters alone, for the ungated registers.
3. The builder makes the tree beneath each gate, and a clock of the
   stage's own on the gates' clock pins times each gate's latency beneath.
4. Gates that stand within 600 um of each other, latency counted as 1 um a
   picosecond, form a group. The group with the least time to spare
   chooses first, and its tap, a ``clkbuf_8`` (a ``clkbuf_16`` beyond
   800 um of wire), stands at the pin of the rising register-tree net that
   reaches the group first, a wire counted as 0.3 ns a millimetre. A net
   takes 14 taps at most: gates hung straight on the tree, or a tap on
   every net, slowed the registers beneath by up to 0.26 ns.
5. Delay cells then bring each group and each gate to the ungated
   registers' median: at a tap's input for its latest gate, and at a gate's
   clock pin for the rest, each the cell whose added delay comes nearest
   the shortfall, tried in place. A trim changes its net's load, and with
   it the median, so a feed that comes more than 0.1 ns late later loses
   its last trim. A layout may aim its gated registers before the median,
   since routing brings them later than the ungated ones: the square
   layout by 0.05 ns (0.066 ns later in run clock-4, design review,
   DR-64), and on the RTL of the ended lane the 1.6:1 layout by 0.06 ns
   and the deep-store layout by 0.04 ns, where routing put them up to 0.15
   and 0.125 ns late (run ended-1).
6. A delay cell adds at least 0.18 ns, so a gate still more than 15 ps off
   the median tries ``sdlclkp_2`` and ``sdlclkp_4`` and the sizes of the
   first inverter beneath it, steps of 0.02 to 0.1 ns, within its tree's
   register slew.
7. The SRAM branches (below) load the trunk nets they hang on: in the
   square layout they moved the ungated median 0.035 ns later, and the
   registers beneath the most loaded net 0.06 ns, after the trims. Every
   layout therefore sizes the gates and their last trims once more for the
   median that the branches leave (run ended-1).

Each layout's settings change some of these steps (runs clock-5, square-2
and deep-2):

- In the 1.6:1 and deep-store layouts each tap stands behind a
  ``clkbuf_4`` at its net (2.1 fF of input against 7.5 fF for a
  ``clkbuf_16``), every group may take the first rising net, which feeds
  the whole register tree, and a net takes 24 taps. Taps hung on the tree
  nets themselves slowed the 1.6:1 layout's ungated registers from a
  median of 2.874 to 3.043 ns.
- The deep-store layout gives a tap beyond 300 um of wire the
  ``clkbuf_16`` and counts a tap's wire as 0.5 ns a millimetre. Gates
  behind ``clkbuf_8`` taps on 344 to 766 um of wire saw 0.32 to 0.65 ns of
  clock slew routed, against the 0.1 ns that the stage times them from.
- Every layout sizes the last trim of each feed. The deep-store layout
  lets a trim leave its feed 0.03 ns late at most and a smaller cell take
  the rest in the next pass, because a gate whose ``clkdlybuf4s50_1`` was
  taken out and put back in each pass ran out of passes 0.145 ns late.
- The 1.6:1 layout leaves ``clkdlybuf4s50`` out of its trims, so that a
  long shortfall takes two smaller cells in a row, and adds the delay cells
  of drive 2. Register-file gates of four registers need about 0.82 ns from
  the first net, which the s50 cell overshot by 0.146 ns. A feed up to
  0.09 ns early, half the smallest step, is left to the ECO stage.
- The 1.6:1 and deep-store layouts let a gate take ``sdlclkp_1`` as well,
  and their ECO stage trims each gate more than 25 ps off the median on the
  extracted wires. The 1.6:1 layout's ECO stage also sizes the trim in front
  of a tap that feeds one gate, since the shadow register's gate came
  0.098 ns late behind such a trim.
- The square layout's ECO stage sizes each core leaf whose registers come
  more than 0.1 ns before the median. A delay cell at such a leaf read
  0.24 ns or more on the extracted wires, so the leaves are only sized. The
  same stage trims lane 0's branch to the 37 registers that no gate clocks,
  so that they fall in the span of the gated ones.

Run clock-2's hand-built trunk fed eight taps from a hub and left the
builder's tap trees (0.89 to 2.09 ns) unbalanced. Here the registers'
tree is one balanced build, and only the gates, whose latency is measured
first, are placed against it. A trunk of the gates' own from the core mux
reached the gates' middle 0.5 ns after the register tree's first level, and
a binary trunk of inverters to 32 register taps left the taps 2.78 to
3.40 ns out, both later than the builder's tree, and neither is used
(run clock-4).

Clock power (design review, DR-61)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the flow's power report at the tree stage on the workload (``make
flow-power STAGE=cts``), release 1.6's trees take 7.743 mW (1.6:1) and
7.893 mW (derivative). The derivative's sign-off figure was 9.13 mW against
its 9.3 mW goal, so its tree-stage budget is release 1.6's figure plus
0.1 mW, about 8.0 mW, and the 1.6:1 tree's the same rule, about 7.85 mW.
The register tree drops the added buffer levels, and the taps (about 20),
trims (40 to 50 cells, each before a single input) and SRAM branches are
counted in that figure. The trials came to 7.696 and 7.957 mW.

The rule did not hold for the derivative. Its first clean-checkout layout
came to 9.393 mW at sign-off from 8.00 mW at the tree stage, since its long
taps and SRAM branches grew more in routing than the placement estimate
showed (DR-68). Sign-off's instance power put 0.28 mW in the tree's trims,
nine of them ``clkbuf_16``, and 0.69 mW in the SRAM branch wire drivers, five
of them on branches over 900 um. The derivative's own settings therefore
leave ``clkbuf_16`` out of its trims, cost a millimetre of SRAM branch as
3.0 ns of lead and drive branch wires with ``clkbuf_4`` or ``clkbuf_8``,
which gave 9.152 mW routed (run clock-4).

On the RTL of the ended lane the builder cut the new placements' register
trees into smaller leaf clusters under the same 0.15 ns slew aim (359 leaves
in the 1.6:1 layout where release 1.11 had 191), and sign-off gave 9.17 mW
(1.6:1, 86.4 MHz) and 9.48 mW (square). The 1.6:1 layout takes the
derivatives' trim, branch and wire settings, which gave 9.04 mW against its
9.0 mW goal, listed as open. The square layout aims its trees at 0.18 ns of
slew, which gave 8.42 mW with at most 110 ps at its clock pins at tt against
the 150 ps limit; the same aim stopped the 1.6:1 layout's tree stage, whose
register-file gates behind long taps could not meet the faster tree (run
ended-1).

SRAM pins (design review, DR-62)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM gate keeps its branch (small tap on a tree net, wire driver, pin
driver) and drives its pin alone, from a free row site beside its pin that
it keeps (DR-70). The branch's source is the tree net that
leads the registers' median least among those early enough, a millimetre
costed as 0.5 ns of lead, with a lead of 1.0 ns and 0.4 ns a millimetre
(the trial measured 0.94 ns at 19 um to 1.80 ns at 2,174 um). Each pin
is then trimmed inside its branch: the wire driver takes ``clkbuf_4``,
``clkbuf_8`` or ``clkbuf_16`` and the pin driver ``clkbuf_1`` to
``clkbuf_8``, the pair nearest the median whose slews stay within 0.4 ns,
and a pin still early gets a delay cell at its gate's clock pin, after
which the drivers are sized again, until each pin is within 0.03 ns. A pin
that a delay cell made late by more than 0.06 ns loses the cell, and a pin
more than 0.1 ns late at its fastest sizes moves its tap one tree level
earlier, once. The ECO stage repeats the trims on the extracted wires: the
drivers are sized, a late pin loses its delay cell, and an early one gets
the cell that comes nearest, or the smallest with the drivers sized again
after it (DR-65).

In all three layouts a pin that the trims left early is padded again with
the smaller delay cells, since a trim that took a delay cell off a far pin
left it up to 0.74 ns early. The square layout moves the tap of a pin
0.06 ns late, and its ECO stage also sizes the SRAM gates (``sdlclkp_1`` to
``sdlclkp_4``) with their branch drivers, a retapped branch keeping its
long-wire size among the trials, and lets a resized pin driver leave its
kept site. The deep-store layout's ECO stage tries every delay cell at an
early pin with the branch sized again after it, since every cell alone
added 0.15 ns or more at the read pin of ``u_store0.u_bank1``, and lets
the firm cells that it changes move while they are legalized (runs
square-2 and deep-2).

Spare clock gates (design review, DR-63)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare island holds an ``sdlclkp_2``, which adds 0.33 to 0.43 ns at ss.
Wired from a leaf net, it would put a bank of added registers up to 0.43 ns
after the latest register. A spare gate therefore takes its clock from a
net of the register tree that leads the registers' median by the gate's
delay and the wire to its registers. The tree stage lists, for each
island, the nearest such net with its lead, the hand-off carries the list,
and the clock report's patch case wires a spare gate that way.

Scan shift and hold
~~~~~~~~~~~~~~~~~~~

``scan_clk`` enters the core tree through the core mux, so shift mode runs
on the same tree, taps and trims. The delay cells of the core's ``scan_clk``
branch, which bring the core's shift arrival to the lanes', follow the new
tree's delay, so the shift hold and the Gray-bus spread are judged anew
(DR-67). The shift-only hold cells (153 and 176 in
release 1.6) sit on crossings whose clocks part at the ``scan_clk`` root,
above the muxes, so the new tree leaves them. The functional hold cells (41
and 46) may grow, since the tap-fed registers lead at ff (DR-66).

Routing and SRAM gate sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gcell edges that global route leaves one track over are found by the
cells and pins beneath them, and cured there by a partial blockage or by
the placement density of that spot. The SRAM gates that the legalizer
moved out of a channel-mouth blockage get a site kept beside their pins.

Expected figures
~~~~~~~~~~~~~~~~

- ``core_clk`` insertion 2.9 to 3.1 ns and skew 0.40 to 0.47 ns routed, in
  both layouts; SRAM pins within 0.08 ns of the median.
- Lane trees as in release 1.6, within a few picoseconds.
- Clock power within 0.1 mW of release 1.6's at the tree stage, so 9.0,
  10.4 and 9.3 mW hold at sign-off.
- Setup and hold as in release 1.6 within a few tens of picoseconds. The
  tap-fed registers lead the ungated ones by 0.05 to 0.12 ns at ff, so the
  functional hold cells may grow (DR-66).

Result
~~~~~~

Run release-10 signs off the layouts of release 1.9 from a clean checkout.
The figures below are the clock report's at ss on the routed layouts (run
handoff-11) and, for clock power, sign-off's (run release-10):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1
     - Derivative
   * - ``core_clk`` insertion / skew
     - 3.184 / 0.455 ns (tree stage 3.043 / 0.425)
     - 3.161 / 0.465 ns (tree stage 3.034 / 0.437)
   * - SRAM pins against the median
     - -0.053 to +0.063 ns
     - -0.066 to +0.057 ns
   * - SRAM gates to their pins
     - 13.7 to 33.6 um, each alone
     - 15.1 to 25.6 um, each alone
   * - Lane trees
     - lane 2 1.870 / 0.235 ns against 1.806 / 0.282 ns and lane 3
       1.827 / 0.215 ns against 1.828 / 0.208 ns, open
     - lane 0 1.726 / 0.229 ns against 1.758 / 0.200 ns, open
   * - Global-route overflow
     - 142 met1 edges one track over, open
     - 1 met1 edge, open
   * - Clock power
     - 8.92 mW at 86.4 MHz, 10.20 mW at 100 MHz
     - 9.13 mW

From the tree stage, routing and the ECO stage moved the skew by +0.030 ns
in the 1.6:1 layout and +0.028 ns in the derivative, and the insertion by
+0.141 and +0.127 ns, so the insertion keeps 16 and 39 ps of its goal. The
1.6:1 layout's overflowed edges lie in the gap band at the south-east corner
of ``u_store2.u_bank0``, where the bank's write nets turn up channel 3, and
the derivative's at the south-west corner of the same bank's halo. Detailed
routing clears them with no violation. The derivative's clock power needs
its own settings (Clock power above). Setup at ss in ``func`` is +1.911 ns
at 86.4 MHz and +0.403 ns at 100 MHz in the 1.6:1 layout and +0.127 ns in
the derivative, and the worst hold, in shift mode at ff, is +0.108 and
+0.088 ns (run release-10).

Deep-store derivative
---------------------

The deskew window is W = floor((``DESC_ENTRIES`` - 3) / 2) lines, and two
banks a lane cap ``DESC_ENTRIES`` at 8, so the block accepts two line times
of lane skew. The derivative ``vitebsk_csm_deep`` builds ``DESC_ENTRIES`` =
12: W = 4 lines, a drop threshold of W + 2 = 6 lines, and 12 x 120 +
2 x 32 = 1,504 words a lane. That takes three banks of the same macro (1,536 words),
twelve macros in all. The block has two SRAMs a lane and eight macros, so
the derivative departs from the specification's memory count, and the
interface specification's section "Deep-store derivative" says so before
any of its RTL (design review, DR-74). The 1.6:1 block with its two grades
and the square derivative keep eight macros and stay as released in 1.7.

The derivative runs at 86.4 MHz only, with the same ports in the same
order as the 1.6:1 block, on a 1.6:1 outline of its own. Its limits are
the 86.4 MHz limits of the 1.6:1 block without the die goal, since that
goal is the 1.6:1 die. Its own die goal is derived from its netlist at its
freeze and stands in its configuration as a goal (design review, DR-75).

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - Level, configuration and layout
     - ``vitebsk_csm_deep``, ``BLOCK=vitebsk_csm_deep``
   * - Module and GDS cell
     - ``vitebsk_csm``
   * - ``DESC_ENTRIES``
     - 12, set by the define ``CSM_DESC_ENTRIES`` in the derivative's
       design description. The top's default stays 8.
   * - Bench cases
     - the twelve names of the 1.6:1 block, in ``tests/cases/deep``

Banks and address map
~~~~~~~~~~~~~~~~~~~~~

The store alone changes. The bank count follows from ``DESC_ENTRIES``: two
banks up to 8 entries, three from 9 to 12. With three banks the ring
address has 11 bits and bits 10:9 select the bank. Value 3 never occurs,
and an assertion says so.

.. list-table::
   :header-rows: 1

   * - Words
     - Bank and word
     - Holds
   * - 0 to 479
     - bank 0, 0 to 479
     - slots 0 to 3
   * - 480 to 599
     - bank 0, 480 to 511, and bank 1, 0 to 87
     - slot 4, across the first bank edge
   * - 600 to 959
     - bank 1, 88 to 447
     - slots 5 to 7
   * - 960 to 1,079
     - bank 1, 448 to 511, and bank 2, 0 to 55
     - slot 8, across the second bank edge
   * - 1,080 to 1,439
     - bank 2, 56 to 415
     - slots 9 to 11
   * - 1,440 to 1,471
     - bank 2, 416 to 447
     - PPS area 0
   * - 1,504 to 1,535
     - bank 2, 480 to 511
     - PPS area 1

A slot that straddles a bank edge is written and read word by word as
before, since the bank is taken from each word's address. The write and
read pointers step by one word, so a chunk's words leave one bank and enter
the next between two cycles. The bank of a read is registered with its
address. The capture register of word 0 loads bank 0, and that of word 1
loads bank 1 or bank 2 by the bank registered with the read, so the
store's ports and the framer stay as they are. A PPS read goes to the bank
that holds both PPS areas, bank 2 here and bank 1 in the block.

Each bank keeps its own write and read address registers and enables,
whose strong drivers stand within 50 um of the bank's 18 address pins
(``addr0`` and ``addr1``), the four tied mask pins and its two gated clock
pins. The
derivative has 24 SRAM clock pins. The descriptor queues hold 12 entries
with 4-bit pointers, and the 4-bit depth counts up to 12.

The 8-entry build must keep the bank instance and net names of the
two-bank store, because the floorplan, spare and ECO scripts find the banks
by name. A bank loop that renamed ``u_bank0`` to ``g_bank[0].u_bank`` would
pass logical equivalence and still stop the 1.6:1 floorplan. The third bank
therefore stands in a generate branch of its own, and every width is a
parameter that gives the two-bank width at 8 entries (design review,
DR-78).

No rule of the store's protocol models depends on the slot count: a slot
is freed, written and read by the same messages at any depth. The models
are not run again.

Verification
~~~~~~~~~~~~

The reference model takes ``DESC_ENTRIES`` and writes the derivative's
cases at 12 entries into ``tests/cases/deep``, with the twelve names of the
1.6:1 block, within the bench's twelve runs and 40 s. ``deskew`` carries a
lane held back by exactly 4 line times and kept and, in a later frame, a
lane at least 5 line times late and dropped. ``backpressure`` stalls the
output for over 7 line times in a frame of at least 8 lines, so that the
store fills its 12 slots. The locked bench runs them unchanged (design
review, DR-76). Coverage and mutants are counted on the derivative's own
build, where the third bank's logic is live.

Outline
~~~~~~~

The outline follows the 1.6:1 block's rule: a 1.6:1 rectangle, long side
north, at 46% utilization counting cells, taps and macros, on the site and
row grid, with the 10 um core margin rounded up to a site and a row. The
twelve macros take 12 x 683.1 x 416.54 = 3.414 mm², which alone need
7.42 mm² at 46%. About 150 cells per entry and lane, and about 100 cells
for each third bank's registers, drivers and gates, add about 2,800 cells
to the 1.6:1 build, about 35,000 um² at the netlist's 13.4 um² a cell.
With cells and taps the core comes to about 8.0 mm², about 3,590 x
2,240 um. The die is derived from the netlist at its freeze, the floorplan
takes it as given, and the die goal of the derivative's configuration holds
it (design review, DR-75).

The netlist at its freeze has 245,035 um² of cells after the scan swap,
spares included, against 215,518 um² in the 1.6:1 floorplan. The taps take
1.657% of the core outside the macros and their halos (74,129 um² at the
final core), so the core in which cells, taps and macros come to 46% is
8,115,183 um². At 1.6:1 on the 0.46 um site and the 2.72 um row it is
3,603.18 x 2,252.16 um, 7,833 sites by 828 rows, and with the 1.6:1
block's margins the die is 3,623.42 x 2,273.92 um, or 8,239,368 um². The
floorplan gives 46.01%. The derivative's configuration caps the die at
8,239,400 um².

Floorplan
~~~~~~~~~

Column n holds lane n's three banks under lane n's pins, bank 0 in row 1
(north), bank 1 in row 2 and bank 2 in row 3, so the data flow stays north
to south as in the 1.6:1 block. Turned a quarter, three rows would need
3 x 683.1 = 2,049 um of the core's height and leave too little for the
bands and gaps. The macros therefore stay unturned, 683.1 um wide and
416.5 um tall. The four columns take 2,732 um of the width and leave five
channels, and the three rows take 1,250 um of the height and leave the
north band, two gaps and the south band.

Unturned, the macro's long edges face the bands and gaps and its short
edges the channels. Every write-control end faces west and every
read-control end east, so each channel holds the write controls of the
column east of it and the read controls of the column west of it.

.. list-table::
   :header-rows: 1

   * - Macro edge as drawn
     - Pins
     - Layer
   * - South (long)
     - ``din0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]`` (40 used,
       ``dout0`` open)
     - met4
   * - North (long)
     - ``dout1``, ``addr1[1:0]``, ``clk1`` (35)
     - met4
   * - West (short)
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0`` (10)
     - met3
   * - East (short)
     - ``addr1[6:2]``, ``csb1`` (6)
     - met3

Two arrangements of the rows were counted. Unmirrored, each gap holds the
write side of the bank above and the read side of the bank below, the
north band bank 0's read side and the south band bank 2's write side. The
word of bank 2 then climbs a row of channel to its capture register beside
bank 1's read side, 32 SRAM outputs on wires of about 450 um against the
macro's 27.56 fF output limit. Mirroring the middle row about its
horizontal axis puts the write sides of banks 0 and 1 in gap 1 and the read
sides of banks 1 and 2 in gap 2, so one write bus serves both edges of gap
1 and the capture of word 1 takes both its words within gap 2. The control
ends stay west. We mirror the middle row.

.. code-block:: text

   north  | lane 0 | lane 1 | lane 2 | lane 3 | output | AHB-Lite |
   band N   lane receivers under their pins, framer and registers (NE),
            bank 0 read sides and word 0 capture
            ch0    col 0   ch1     col 1   ch2     col 2   ch3     col 3   ch4
   row 1    W      L0B0    R W     L1B0    R W     L2B0    R W     L3B0    R
   gap 1    write sides of banks 0 and 1, one write bus a lane
   row 2    W      L0B1    R W     L1B1    R W     L2B1    R W     L3B1    R
            (mirrored)
   gap 2    read sides of banks 1 and 2, word 1 capture
   row 3    W      L0B2    R W     L1B2    R W     L2B2    R W     L3B2    R
   band S   bank 2 write sides, core clock root, scan muxes, reset synchronizers
   south  | core_clk rst_n scan_clk test_mode scan_en scan_in scan_out |

W marks a column's write-control end and R its read-control end.

The count below is of signal nets along each space, against its tracks on
met1 to met4 at the planned outline (channels 172 um wide and 152 um
between halos, bands and gaps from the shares of the free height below).
Horizontal tracks are a quarter of met1 (0.34 um pitch), since the cell
rows take the rest, as in the square derivative's count, and met3
(0.68 um). Vertical tracks are met2 (0.46 um) and met4 (0.92 um), less the
met4 straps of the grid (design review, DR-79).

.. list-table::
   :header-rows: 1

   * - Space
     - Nets along it
     - Tracks
     - Share
   * - Channel 1 to 3, beside rows 1 and 2
     - lane n's write bus to gaps 1 and the south band (32), its write
       addresses and enables for three banks (33), lane n - 1's read
       addresses and enables (33), lane n - 1's captured word 1 climbing
       from gap 2 (32), clocks, resets and scan (10): 140
     - 330 met2 and 150 met4
     - 29%
   * - Channel 0 and 4
     - one column's write or read side (72), and in channel 4 the framer's
       output registers at its top
     - 480
     - 15%
   * - Gap 1, under each column (200 um between halos)
     - write data to both edges (32), wmask ties (8), ``addr0[1:0]`` and
       ``addr1[8:7]`` of two banks (8), nets passing east and west (about
       50): about 100
     - 147 met1 and 290 met3
     - 23%
   * - Gap 2, under each column
     - two banks' read words (64), ``addr1[1:0]`` and ``clk1`` of two banks
       (6), the captured word out (32), nets passing (about 50): about 150
     - 437
     - 34%
   * - Band N at its east end (330 um)
     - captured words of four lanes to the framer (256), register file and
       pacer (256), merged output (36), the register file's nets to the
       deskew unit, the rewrite, the lanes and the stores, the pacer's to
       the stores, and the stores' status and grants (about 230): about
       750
     - 243 met1 and 485 met3
     - about 100%
   * - Band S (about 200 um)
     - bank 2 write sides (40 a column), clock root, scan and resets (60):
       about 100 at any point
     - 147 met1 and 290 met3
     - 23%

The channels, gaps and south band stay under 35% of their tracks. The
north band's east end would be full if every captured word ran east along
it, but words 1 of lanes 0 to 2 start in gap 2 and can run east along the
gaps, which keep two thirds of their tracks free, before they climb
channel 4, so we keep four columns and judge the count at global route.
The six-column fallback (two turned macros a column, the lanes' banks in
pin order) stays the answer if global route overflows in the north band. The north
band takes 34% of the free height, each gap 22% and the south band the
rest, rounded so that each SRAM top edge keeps the 6.9 um grid and the met5
phase. The macros' met4 supply bars run north and south, so every met5
strap pair crosses them and the grid needs no phase of its own.

The pins are those of the 1.6:1 block in the same order and on the same
edges: each lane's 20 pins centred over its column on the north edge, the
merged output and AHB-Lite east of lane 3, and the core, reset and test
pins on the south edge under the middle channel. The lane receivers keep
their regions in the north band under their pins, and the framer's output
registers their region at the top of channel 4. A read word leaves the SRAM
about 1 ns after the clock's falling edge, so each capture register must
stand at its read side: word 0's registers in a strip 40 um deep along bank
0's read pins in the north band, and word 1's, with the select between
banks 1 and 2, in a strip along the middle of gap 2. The lane bands then
take the northern 220 um of the north band. Spare islands stand in the
lane bands, east of them, over each column in the north band, which
reaches the ends of the capture strips (design review, DR-86), in each
channel beside each row, where each channel crosses each gap, in each gap
under each column and in the south band, 55 in all, so that every register
lies within 300 um of one. The
floorplan rules script holds the die, its shape and margins, the pin sides
and order, the macro orientation, the mirrored middle row and the halos,
and a bad copy of the floorplan must fail it.

Placed freely, the register file's core side went to the north-east corner
beside the AHB-Lite pins, 3.7 mm from the core clock root, where its gates'
taps of 2.3 mm broke the 0.75 ns clock slew limit. It stands instead in the
middle of gap 1 under column 2, 55 um clear of the SRAM pins' drivers on
each side, 2.1 mm from the root and among the units that read its fields.
The handshake with the AHB-Lite bridge at the pins crosses clock domains, so
the longer wire costs no timing.

Store path
~~~~~~~~~~

Lane 0's word 1 is captured in gap 2, about 0.55 mm from the west edge and
0.7 mm above the south edge, and goes to the framer at the north-east,
about 1.5 mm north and 2.7 mm east, against about 2.7 mm in the 1.6:1 die.
At about 0.45 ns a millimetre buffered at ss, the wire takes under 2 ns of
the 11.574 ns cycle. Release 1.7 keeps +1.720 ns of setup at 86.4 MHz on
the layout that closes at 10.0 ns, and the extra 1.3 mm costs about
0.6 ns, so no stage is added and the latency bound of 10 cycles holds. The
derivative's layout also closes at 10.0 ns, which leaves its goal of
+0.5 ns at 86.4 MHz about 1.5 ns of room.

Clock
~~~~~

The core root stays at the south pins. The farthest sinks sit about
1.8 mm east or west and 2.2 mm north of it, about 0.7 mm more than in the
1.6:1 die, which adds about 0.2 ns of trunk to release 1.7's 2.97 ns.
Release 1.7's core tree method is reused with the derivative's goals.

.. list-table::
   :header-rows: 1

   * - Target, by the clock report on the routed layout at ss
     - Goal
     - Limit
   * - ``core_clk`` insertion, the 24 SRAM clock pins counted
     - at most 3.30 ns
     - 3.5 ns
   * - ``core_clk`` skew, the 24 SRAM clock pins counted
     - at most 0.50 ns
     - 0.6 ns
   * - Each SRAM clock pin against the registers' median
     - within 0.08 ns
     -
   * - Each SRAM clock gate to its pin
     - within 50 um, driving it alone
     -
   * - Each lane tree
     - within 3.0 / 0.5 ns
     - 3.0 / 0.5 ns
   * - Global-route overflow
     - none
     -

The report's skew is 0.1 L + 0.95 (L - E) for arrivals L and E without
derates. Release 1.7's tree stage aims at 0.12 ns of real spread, and
routing moves leaves by up to 0.07 ns, which at 3.30 ns gives
0.33 + 0.95 x 0.19 = 0.511 ns, over the goal. The derivative's tree stage
aims at 0.10 ns, 0.33 + 0.95 x 0.10 = 0.425 ns in the report's count at the
tree stage, and 0.33 + 0.95 x 0.17 = 0.49 ns routed (design review, DR-77).

Power and area
~~~~~~~~~~~~~~

The limits fix 6 mW a macro, 72 mW for twelve. The SRAMs' Liberty part
stays near release 1.7's 1.47 mW, since the same words are written and
read and only leakage grows with the bank count. Logic and clock grow by
about 10% with the larger die and the deeper stores.

.. list-table::
   :header-rows: 1

   * - Figure at ss on the workload
     - 1.6:1 at 86.4 MHz (run signoff-10)
     - Derivative, expected
     - Goal
   * - Power
     - 66.99 mW
     - about 94 mW
     - at most 100.0 mW
   * - Macro power
     - 49.47 mW
     - about 73.5 mW
     - at most 76.0 mW
   * - Clock power
     - 7.92 mW
     - about 8.8 mW
     - at most 10.5 mW
   * - Cell area
     - 277,735 um²
     - about 305,000 um²
     - at most 330,000 um²
   * - Setup at ss, func
     - +1.720 ns
     - about +1.5 ns
     - at least +0.5 ns
   * - Hold
     - +0.087 ns
     - above +0.05 ns
     - at least +0.05 ns

IR drop stays within 3% a rail with about 94 mW over 8.2 mm², on the grid
of the 1.6:1 block, which gave 0.67% there.

Every structural rule of the 1.6:1 block holds: eight scan chains, clock
gates with trees beneath them, spare islands within 300 um of every
register, the Gray-bus limits at both corners, the four-state check, the
floorplan rules script with its bad case, and a hand-off set at 86.4 MHz.
CI adds the derivative's lock, design and bench checks, its flow through
placement with its constraint, macro and supply checks, its floorplan rules
script and bad case, the equivalence proof of its placed netlist and the
early check on its placed DEF, and stays under 20 minutes.

Result
~~~~~~

Runs deep-1 and deep-2 record the trials. The figures below are those of
the layout of release 1.9: sign-off's from run release-10, and the clock
report's, the spare-cell report's and the cell area from the same routed
layout (run handoff-11).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Result
   * - Die
     - about 3,610 x 2,262 um
     - 3,623.42 x 2,273.92 um, 46.18% at the floorplan
   * - ``core_clk`` insertion / skew at ss, 24 SRAM pins counted
     - at most 3.30 / 0.50 ns
     - 3.289 / 0.522 ns, the skew open (tree stage 3.308 / 0.459)
   * - SRAM pins against the median, SRAM gates to their pins
     - within 0.08 ns, within 50 um
     - -0.060 to +0.064 ns, 14.2 to 32.1 um, each alone
   * - Lane trees
     - within 3.0 / 0.5 ns
     - met, the worst 1.908 / 0.214 ns
   * - Global-route overflow
     - none
     - 2 gcell edges one track over, cleared by detailed routing, open
   * - Clock power at ss
     - about 8.8 mW, goal 10.5 mW
     - 9.84 mW
   * - Power, macro power at ss
     - about 94 and 73.5 mW
     - 93.68 and 73.54 mW
   * - Setup at ss, hold
     - about +1.5 ns, above +0.05 ns
     - +1.806 ns, +0.102 ns (shift, ff)
   * - Cell area
     - about 305,000 um², goal 330,000 um²
     - 327,044 um²
   * - Spare islands
     - 55, every register within 300 um
     - 68, every register within 295.0 um

The clock power is 1.0 mW over the plan's estimate and within its goal. The
layout takes these settings beyond release 1.7's method:

- Global placement keeps none of the placer's own repair passes. At
  overflow 0.3 such a pass buffered the half-spread netlist with 37,356 um²
  of cells, which the placement stage kept, and without it the stage's own
  repairs on the spread cells end placement at 309,223 um² against
  314,293 um².
- Each gate tap stands behind a ``clkbuf_4`` at its tree net, so that 22
  taps on the register tree's single first-level net do not slow the
  ungated registers, and a tap beyond 300 um takes a ``clkbuf_16``.
- The register tree's cluster size is the one of five whose median comes
  nearest 3.15 ns, where the gated registers can meet it.
- The last trim of each feed is sized and may leave its feed 0.03 ns late
  at most.
- A far SRAM pin is padded again with smaller delay cells, and at the ECO
  stage an early pin tries every delay cell with its branch sized after it.
- The ECO stage sizes the core mux from ``mux2_2`` to ``mux2_8`` behind the
  finished trees (Insertion budget), recovers area once more on the
  extracted wires, and lets the firm cells that it changes move while they
  are legalized.
- On the RTL of the ended lane the gates aim 0.04 ns before the median, the
  ECO stage sizes the SRAM gates too, and an area recovery that the repair
  takes back, as it did for one path 1 ps under the margin, runs again
  twice to a margin 0.02 ns wider, which ends at 329,581 um² (run ended-1).
- The ECO stage moves spare island ``ch4north`` six rows (16.32 um) south
  onto free sites before its last routing pass, and no other cell moves.
  Where the floorplan puts it, ``u_framer.fifo[0][31]``, just north of the
  framer's output region, lies 302.5 um from it. An island moved at the
  floorplan changes the whole placement and the tree with it. The farthest
  register is ``u_store2.capture_q[25]``, 295.0 um from ``north2``.

The skew of 0.522 ns misses its 0.50 ns goal and keeps 78 ps to the 0.6 ns
limit. Its ends are ungated registers, the earliest in the capture strip of
``u_store2`` in gap 2 and the latest in ``u_store0`` in gap 1, where routing
puts the registers 0.06 to 0.08 ns later on average than the tree stage has
them, and up to 0.15 ns. The ECO stage trims gates and SRAM pins only. The
trials moved the routed skew by up to 0.23 ns between placements (run
deep-1), so the margin to the 0.6 ns limit is what a later change can
count on.
