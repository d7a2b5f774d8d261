Hit-map compressor specification
================================

The hit-map compressor (``hmc``) sits between the pixel matrix and four
25.6 Gb/s serializer lanes of a pixel detector readout chip. It takes one
8x8-pixel core per core-clock cycle, codes each non-empty quarter of the core
into a variable-length record, packs the records of each event into 64-bit
frames, holds the frames in SRAM, and sends whole events in tag order over four
64-bit output lanes. It is implemented on ASAP7 as one flat level named
``hmc``, with four encoder lanes (``LANES`` = 4) and 20 SRAM macros.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``core_clk``
     - 1.11 GHz
     - 900.9 ps
     - intake, encoders, packers, event buffers, stream builder, FIFO write sides, core-side counters
   * - ``word_clk``
     - 400 MHz
     - 2.5 ns
     - FIFO read sides, output registers, frame counters
   * - ``hclk``
     - 250 MHz
     - 4.0 ns
     - AHB-Lite slave and ``CTRL``

The three clocks are asynchronous to each other. ``core_clk`` and
``word_clk`` must each run at no less than 40% of the frequency of ``hclk``
(100 MHz with ``hclk`` at 250 MHz), and no clock may stop while the block is
in use. The limit leaves margin for the register handshake. With a much slower
``core_clk`` or ``word_clk``, a read of a core or word register that starts
once ``hclk`` sees that domain out of reset, but before the domain itself has
left reset, may never be answered.

Each domain has an active-low reset port.

* ``core_rst_n`` and ``word_rst_n`` are asserted asynchronously and released
  through a two-flop reset synchronizer (``hmc_reset_sync``) in every domain
  that must see them. The synchronizer outputs are the only asynchronous
  resets. All other registers use them as synchronous resets, because no ASAP7
  scan flop has an asynchronous reset.
* Logic that a reset does not clear sees that reset only through a copy whose
  assertion is synchronous to its clock as well. The stream builder sees the
  word reset through a two-flop synchronizer (``hmc_sync``) behind the word
  reset's ``core_clk`` synchronizer. The four output FIFO read sides share one
  two-flop synchronizer in ``word_clk`` behind the ``word_clk`` synchronizers
  of both resets, which feeds their flush request logic, so that all four take
  the same view of every reset. The register slave sees both domain resets in
  ``hclk`` in the same way, behind the ``hclk`` synchronizers.
* A low pulse of any width on ``core_rst_n`` or ``word_rst_n`` is a full reset
  of its domains, down to the shortest pulse that the synchronizer flops take
  on their asynchronous reset pin.
* ``hresetn`` is synchronous to ``hclk``, as AMBA defines it, and resets the
  ``hclk`` domain directly.
* Under ``test_mode`` each reset synchronizer passes its port straight through,
  so that the tester controls the reset.

Modes
-----

In ``func`` all clocks run at speed and ``scan_en`` and ``test_mode`` are 0. In
``shift`` all three clocks run at 100 MHz and both are 1. Capture uses the
functional clocks and is covered by ``func`` timing. Full scan has 16 chains:
14 on ``core_clk`` and one each on ``word_clk`` and ``hclk``. The reset
synchronizer flops and the spare flops (see Spare cells) are the only non-scan
flops. Clock gates are ICG cells with
``SE`` on ``scan_en``. ``test_mode`` also holds every SRAM chip enable low, so
that shifting writes nothing.

Test mode with the functional clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``test_mode`` is raised while the functional clocks run and ``scan_en`` is
0, the data path keeps running, but no frame or index entry is written to or
read from a macro. A disabled macro keeps presenting its last read data (the
simulation models hold it), and the event buffer passes that on in place of the
stored word. You will see the following at the ports.

* Frames that the builder read before ``test_mode`` rose, at most eight per
  output lane, are delivered as stored.
* The frames after them leave in stream order with the usual ``ol_valid`` and
  ``ol_ready`` handshake, but their data is not the stored data. Frames that
  were still in the banks when ``test_mode`` rose are therefore lost.
* Events whose index entries had reached the prefetch queue before
  ``test_mode`` rose keep their lengths. Every later event takes the start and
  length of each part from the last entry that the index macro gave out, so
  its length follows that entry and not the stored parts.
* Frames of events taken while ``test_mode`` is high are not written, so these
  events are not delivered as stored either.
* The reset synchronizers pass their ports straight through, so ``mx_ready``
  rises in the first ``core_clk`` cycle after ``core_rst_n`` rises, two cycles
  earlier than in ``func``.

After ``test_mode`` falls, the banks, the index and the frame accounting behind
``FILL`` no longer agree, and after a scan shift every scan flop holds shifted
data. You must therefore reset the core and word domains before traffic
resumes.

Ports
-----

The port list is given in the interface document. The matrix bus is
registered at the port. Where the block sends data (output lanes, AHB read
data), the partner's acceptance acts in the cycle it arrives. Outputs come from
registers through one buffer, with two exceptions. ``mx_ready`` is the AND of
its output register and the output of a ``core_clk`` reset synchronizer. The
RTL gives it a synchronizer of its own, apart from the domain's reset net,
which reaches every register of the domain. Synthesis merges the two
synchronizers, since they have the same inputs, and the port met its output
budget with the merged one in run 030. Each bit of ``ol_valid`` is the AND of its output register and the read side's
reset, which is the AND of the ``word_clk`` synchronizer outputs of
``core_rst_n`` and ``word_rst_n``. Each of these outputs therefore falls
asynchronously with its reset port and is low at every clock edge at which its
domain is in reset. No transfer at such an edge is taken or counted.

Data formats
------------

Quarter core
~~~~~~~~~~~~

Pixel p of a core (0 to 63) lies in row p div 8 and column p mod 8. Its hit bit
is ``mx_hitmap[p]`` and its 4-bit ToT is ``mx_tot[4p+3:4p]``. Quarter q (0 to
3) holds rows 2q and 2q+1, so quarter pixel i (0 to 15) is core pixel 16q+i
and the quarter hit map is ``mx_hitmap[16q+15:16q]``. A quarter is empty when
its hit map is zero. Empty quarters produce nothing.

Record
~~~~~~

A record codes one non-empty quarter. Its bits, in the order they are sent:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - Address
     - 14
     - ``mx_addr``, MSB first
   * - Quarter
     - 2
     - q, MSB first
   * - Tree
     - 4 to 30
     - hit-map tree, described below
   * - ToT
     - 4 per hit
     - ToT of each hit pixel, in increasing i, each MSB first

The tree splits the 16 pixels into two rows (i 0 to 7, 8 to 15), each row into
two halves of four, each half into two pairs and each pair into two pixels.
The left child is the one with the lower indices. Every node whose pixels
contain a hit is coded, depth first and left child first, by which of its two
children contain a hit:

.. list-table::
   :header-rows: 1

   * - Left child hit
     - Right child hit
     - Code
   * - yes
     - no
     - ``10``
   * - yes
     - yes
     - ``11``
   * - no
     - yes
     - ``0``

The children of a pair are pixels and are not coded further. A record is 24
to 110 bits long: one hit in pixel 15 gives the shortest tree (``0000``), and
16 hits give 15 nodes of ``11`` and 64 ToT bits.

Worked example. Address ``0x0A5C``, quarter 1, hits at i = 0 (ToT 5) and
i = 9 (ToT 12):

* root: both rows hit, ``11``
* row 0 (i 0 to 7): left half only, ``10``; half 0 to 3: left pair only,
  ``10``; pair 0 to 1: left pixel only, ``10``
* row 1 (i 8 to 15): left half only, ``10``; half 8 to 11: left pair only,
  ``10``; pair 8 to 9: right pixel only, ``0``
* tree ``11 10 10 10 10 10 0``, 13 bits
* record ``00101001011100 01 1110101010100 0101 1100``, 37 bits

Encoder output
~~~~~~~~~~~~~~

Each encoder gives a record left-aligned in a 110-bit field (first bit at bit
109, unused bits 0) with its length in 7 bits.

Part and frame
~~~~~~~~~~~~~~

A part is one lane's share of one event: the 8-bit event tag, the lane's
records of that event back to back, and padding with ones up to the end of the
last frame. Every lane sends a part for every event, so a lane that got no
quarter of the event sends a part of the tag alone, which is one frame.

A frame is 64 bits. Bit 63 is the new-stream bit, set on the first frame of
each part and clear on the others. Bits 62 to 0 are the payload, filled MSB
first, so that the tag of a part occupies bits 62 to 55 of its first frame.
Records cross frame boundaries freely. The padding after the last record is 0
to 62 ones. A record that fits in 62 bits is never all ones (only a
110-bit record of 16 hits with all ToT 15 is), so a decoder that finds only
ones after a record boundary in the last frame of a part has found the
padding.

Part cap
~~~~~~~~

A part holds at most 960 frames. The packer counts the frames of the current
part that hold at least one bit, the one being filled included. When a record
ends exactly at the end of a frame, the next frame, still empty, is not
counted. Let c(k) be that count after record k of the part (the tag counts
with the first record). Record k+1 is dropped when c(k-1) is at least 957, so
the decision uses a flag that was registered one record earlier and stays out
of the pointer loop, and it does not depend on the cycles between records. Every further record of the event on that lane is
dropped too and counted, and the lane's sticky cap flag is set by the first
drop. A record adds at most two frames, so c(k-1) at most 956 gives c(k) at
most 958 and c(k+1) at most 960, and the padding adds no frame. The tag and
every record up to the drop point are kept, so the part stays decodable.

Event and stream
~~~~~~~~~~~~~~~~

An event on the output is the lane 0, 1, 2 and 3 parts of one event, in that
order, as one stream of frames. Events leave in the order in which they
arrived, which is tag order when the matrix keeps to its sequence. Stream
frame n (counted from 0 after a core or word reset) goes to output lane
n mod 4, so that a receiver reassembles the stream by taking one frame from
each lane in turn, starting at lane 0.

Event with two cores, tag ``0x37``. Core 0 has one hit at pixel 15 (quarter 0,
i 15); core 1 has one hit at pixel 16 (quarter 1, i 0); both have address 0
and ToT 0. With the lane pointer at 0, the first record goes to lane 0 and the
second to lane 1, and lanes 2 and 3 send tag-only parts. Lane 0's frame is
``1``, tag ``00110111``, record ``00000000000000 00 0000 0000`` (24 bits) and
31 ones of padding, which is ``0x9B8000007FFFFFFF``. The four frames leave as
stream frames 0 to 3, one on each output lane.

Throughput
----------

The intake accepts one core per cycle whenever ``mx_ready`` is high. It lowers
``mx_ready`` only when a lane's buffer or index is near full, when
``CTRL.enable`` is 0, or during a core reset. Output throughput is 256 bits per
word-clock cycle (1.44 frames per core cycle). The builder reads up to four
frames of the stream per core cycle. A read does not cross an event boundary
and every event has at least four frames, so a read carries at least 2.5
frames on average over any event (five-frame events are the worst case), 1.7
times the drain.

The bench measures both rates:

* ``FIGURE intake_cores_per_cycle``: cores accepted per core cycle, from the
  first core offered until ``mx_ready`` first falls. Goal at least 1.0.
* ``FIGURE drain_bits_per_word_cycle``: bits delivered per word cycle, from the
  first word cycle in which all four lanes are valid to the last such cycle,
  while complete events wait beyond the output FIFOs, with the receivers
  always ready. Goal at least 256.

Resets of one domain alone
--------------------------

``core_rst_n``
   The core domain restarts empty and every buffered event is lost.
   ``mx_ready`` falls with ``core_rst_n`` and rises in the second core cycle
   after the synchronizer releases. The FIFOs are emptied, and their read sides
   are reset through the core reset synchronized into ``word_clk``, so
   ``ol_valid`` falls with ``core_rst_n`` as well. After the reset the intake
   accepts and discards cores until one arrives with ``mx_first`` set, so the
   rest of an event cut by the reset is discarded and never reaches the output.
   The builder starts with a flush (see Stream builder) and issues nothing
   before it. Counters of the core domain read zero, and ``FRAMES0`` to
   ``FRAMES3`` keep their counts.

``word_rst_n``
   The output registers are cleared and ``ol_valid`` falls with
   ``word_rst_n``. ``FRAMES0`` to ``FRAMES3`` read zero. The FIFO read pointers
   are not reset, so that they count the frames actually delivered. The core
   domain sees the reset through its own synchronizers and flushes the output
   (see Stream builder). It stops issuing reads, discards every event with a
   frame that was issued but not delivered, counts these events in
   ``DISCARDED``, and empties the FIFOs by moving each write pointer back to
   its read pointer. Each FIFO read side, once out of reset, asks for this
   flush and reads again only after it. Output resumes with the next whole
   event, from its lane 0 part, on output lane 0 (stream frame 0). Events
   delivered whole before the reset are not counted, so the counter equals the
   number of events that were accepted and are missing from the output.

``hresetn``
   ``CTRL`` and the AHB-Lite slave return to their reset values and the data
   path runs on. An AHB transfer in the first cycle after ``hresetn`` rises is
   taken normally. A clearing write whose wait ``hresetn`` cuts may or may not
   clear its register.

Word and core resets may come at any spacing and in any order. Each FIFO read
side resumes only after a flush that follows its latest reset, and output
resumes with the next whole event, from its lane 0 part, on output lane 0.

A read of a core-domain or word-domain register while that domain is in reset
returns the reset value (0) without wait states, and a read already waiting on
a domain that enters reset completes at once with that value. The same holds
for a clearing write, and it clears nothing. The hclk domain learns of the
other resets through synchronizers, so "in reset" means from two or three
``hclk`` cycles after the reset port falls until four or five ``hclk`` cycles after it
rises. A clearing write taken in the cycles before ``hclk`` sees a reset is the
exception, because it may take effect after that reset ends.

Microarchitecture
-----------------

One module per file. The top ``hmc`` holds one ``hmc_intake``, four each of
``hmc_encoder``, ``hmc_packer`` and ``hmc_event_buffer``, one
``hmc_stream_builder``, four ``hmc_async_fifo`` and one ``hmc_regs``. The
wrappers ``hmc_sram_256x64``, ``hmc_sram_64x28``, ``hmc_clock_gate``,
``hmc_sync`` and ``hmc_reset_sync`` hold the macros, ICG cells and
synchronizer flops. Every unit in ``core_clk`` uses the synchronized core reset
``core_rst_n_core`` (active low, synchronous use).

Intake
~~~~~~

The port register stage captures ``mx_valid & mx_ready``, ``mx_hitmap``,
``mx_tot``, ``mx_addr``, ``mx_tag``, ``mx_first`` and ``mx_last`` every cycle.
``mx_ready`` comes from a register, gated by the core reset (see Ports). No
stage after the port registers can stall (the encoders and packers take one
quarter per lane per cycle, and the thresholds below reserve room for every
core in flight), so the intake needs no skid buffer.

``mx_ready`` is registered as high when all of the following hold in the
cycle before:

* the core reset is released,
* ``CTRL.enable``, synchronized into ``core_clk``, is 1,
* every lane has at least 64 free frames,
* fewer than 56 events are outstanding (accepted with ``mx_last`` and not yet
  freed by the builder),
* every lane's index write buffer has at least four free entries.

Dispatch stage. A registered core is dropped if the intake is discarding after
a core reset: the intake discards from reset until a core with ``mx_first``
set, which is taken. Otherwise the non-empty quarters go, in quarter order, to
lanes ``(pointer + k) mod 4``, where k counts the non-empty quarters before
them, and the lane pointer then advances by their number. The lane pointer is
0 after a core reset and runs on from event to event. The event tag is
taken from the first core of the event (the first core after reset or after a
core with ``mx_last``) and sent with every quarter and end token of the event.
A core with ``mx_last`` sends an end token with the tag to all four lanes in
its dispatch cycle, whether it has hits or not.

A tag check runs at the first core of every event except the first after a
reset: a tag other than the last event's tag plus one (modulo 256) counts in
``TAG_ERRORS``. The event is still sent in arrival order under its own tag.
``mx_first`` is read only to end the discard after a reset. Inside an event it
is ignored.

Intake to encoder, per lane, one cycle after the port register:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``quarter_valid``
     - 1
     - a quarter for this lane
   * - ``quarter_addr``
     - 14
     - core address
   * - ``quarter_index``
     - 2
     - q
   * - ``quarter_hits``
     - 16
     - quarter hit map
   * - ``quarter_tot``
     - 64
     - ToT of quarter pixels 0 to 15, pixel i at bits 4i+3 to 4i
   * - ``event_tag``
     - 8
     - tag of the event
   * - ``event_end``
     - 1
     - end token, after the quarter if both are set

Encoder
~~~~~~~

Three pipeline stages, one quarter per cycle, no stall. The record and its
length appear three cycles after the quarter, with the tag and end token
delayed to match.

Packer
~~~~~~

Stage 1 builds the chunk of the cycle: the tag if the lane's part has not
started and either a record or an end token arrives, followed by the record if
there is one and it is not dropped. The chunk is up to 118 bits, left-aligned,
with its length. Stage 2 is the pointer loop: the 6-bit pointer (bits already
in the current frame's payload) moves to (pointer + length) mod 63, and
(pointer + length) div 63 frames are completed. At an end token a pointer
other than 0 completes one more, padded, frame and the pointer returns to 0. A
cycle completes at most three frames. Stage 2 also counts the frames of the
part, keeps the near-limit flag of the part cap and advances the lane's
allocation pointer by the frames completed. Stage 3 shifts the chunk by the
registered pointer into a 189-bit window (three payloads) that already holds
the partial frame, emits the completed frames with their new-stream bits and
fills the rest of a padded frame with ones. The chunk and window data
registers are cleared in reset, so that a record in flight when a short reset
pulse falls never reaches a later frame.

Packer to event buffer, per lane:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``frame_count``
     - 2
     - frames written this cycle, 0 to 3
   * - ``frame_data``
     - 3 x 64
     - frames in order, frame 0 first
   * - ``frame_addr``
     - 10
     - address of frame 0; the others follow at +1 and +2 modulo 1,024
   * - ``part_valid``
     - 1
     - a part ends with the last frame of this cycle
   * - ``part_tag``, ``part_start``, ``part_frames``
     - 8, 10, 10
     - the part's index entry
   * - ``alloc_pointer``
     - 11
     - frames allocated since reset, modulo 2,048
   * - ``record_dropped``
     - 1
     - a record was dropped by the part cap

Event buffer
~~~~~~~~~~~~

Each lane has four ``fakeram_256x64`` banks. Frame address f lies in bank
f mod 4 at row f div 4, so the buffer is a circular store of 1,024 frames.
Frames wait in a write queue of two entries per bank (eight in all). Each bank,
in each cycle, does one of:

1. a write from its queue, if the queue holds two frames;
2. otherwise the builder's read, if it asks for one;
3. otherwise a write from its queue, if the queue holds a frame.

A bank receives at most one new frame per cycle (three consecutive frames lie
in three banks), so a queue never overflows. The builder does not issue a read
that needs a bank whose queue holds two frames at the start of the cycle.

The index is one ``fakeram7_64x28`` per lane, a circular queue of 64 entries
(bits 27 to 20 tag, 19 to 10 start address, 9 to 0 frame count). A part's
entry first enters an eight-entry index write buffer. The entry is ready only
when every frame of its part has been written into its bank, which is known
when no bank queue holds a frame of that part, so the builder can never read a
frame that is still queued. Ready entries leave the write buffer in order:

* directly into the builder's prefetch queue, without using the macro, when the
  macro holds no entry, no macro read is in flight and the prefetch queue has
  room;
* otherwise into the macro, with priority over reads.

The macro is read into the prefetch queue when no write is ready and the
prefetch queue, counting reads in flight, has room. The prefetch queue holds 24
entries per lane, which covers the builder while writes keep the port busy
(one-core events at one per cycle fill the outstanding-event limit of 56 in
about 50 cycles, in which the builder takes at most 18 events).

The read data path is in the event buffer too. A read request names, per
bank, the row and the stripe slot (output lane) that the frame goes to. The
bank's data, two cycles after the request, is gated into its slot of a 256-bit
lane slot register. The builder ORs the four lanes' slot registers.

Builder and event buffer, per lane:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``read_enable[3:0]``, ``read_row[3:0][7:0]``, ``read_slot[3:0][1:0]``
     - to buffer
     - per bank: read, row and stripe slot
   * - ``bank_full[3:0]``
     - to builder
     - the bank's queue holds two frames (registered)
   * - ``slot_valid[3:0]``, ``slot_data[255:0]``
     - to builder
     - lane slot register, three cycles after the request
   * - ``entry_valid``, ``entry_start``, ``entry_frames``
     - to builder
     - head of the prefetch queue
   * - ``entry_pop``
     - to buffer
     - take the head
   * - ``release_valid``, ``release_frames``
     - to buffer
     - free the frames of a part that has been read
   * - ``fill``
     - to intake
     - frames in use, allocation pointer less free pointer, 0 to 1,024
   * - ``write_buffer_free``
     - to intake
     - free entries of the index write buffer

Stream builder
~~~~~~~~~~~~~~

The builder holds the current event (start and frame count of the four parts),
its position (frames left and next address of each part) and the stripe
pointer (output lane of the next stream frame). When all four prefetch queue
heads are valid and its pending register is free, it pops them into that
register, one event ahead, so that the next event's first read follows the
current event's last read without a gap.

A read is issued when the current event is valid, every output lane has a
credit, and no bank the read needs is full. It takes the next frames of the
event's stream, up to four, from the current part and the following parts of
the event. Frame j of the read goes to output lane (stripe + j) mod 4, and the
stripe pointer advances by the number of frames read. A credit is a free FIFO
entry that no frame in flight has claimed: ``credit = free entries - frames in
flight``, with the free entries taken from the write side's view. The
builder registers whether each lane has a credit, from the issue pointers
after the current cycle and the read pointers of the current cycle, so a
credit comes back one cycle after the read pointer moves and is never taken
early.

Read pipeline, from the request (cycle 0, the builder's registered bank
inputs) to the FIFO write:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 1
     - bank input registers hold address and enable
   * - 2
     - bank captures the address
   * - 3
     - lane slot register captures the gated bank data
   * - 4
     - FIFO entry written from the OR of the four lanes' slot registers

The path is four core cycles, within the five cycles that the credit covers.
Once the last frames of an event are in the lane slot registers (edge 3), the
builder releases the four parts' frames and signals the intake that one event
is freed.

Flush after a reset. The builder keeps a queue of up to 16 events that have
finished issuing, each with the four FIFO write pointers after its last frame.
Event e is delivered on output lane i once ``(read_i - end_i) mod 16 < 8`` has
been seen, with 4-bit pointers. The test is latched for every entry and lane in
every cycle, because a fast lane can run eight frames past an event while a
slow lane still holds it. The head entry leaves the queue once it is delivered
on all four lanes. At most nine events can be undelivered, so the queue never
fills.

The builder stops issuing when its synchronized copy of the word reset is high
or when any FIFO read side requests a flush. It waits eight cycles for the read
pipeline to drain and the read pointers to settle, empties the queue while it
counts the undelivered events in ``DISCARDED``, and then waits until all four
read sides request. Then, in one cycle, it frees the current event if that
event has issued a frame and counts it in ``DISCARDED`` (a current event that has
issued nothing is kept and sent whole later), moves each FIFO write pointer
back to its read pointer, sets the stripe pointer to 0 and raises the
acknowledge. It holds the acknowledge until it has seen every request fallen
and its copy of the word reset low. In the next cycle it drops the
acknowledge and reads the read sides' synchronized waits, which tell it
whether each read side took this flush as its answer (see Output FIFO). It
resumes issuing only if every read side took it. A read side that still waits
had a reset after it asked and asks again, so the builder then drains again
and waits for the requests instead of issuing. After a core reset the builder
starts by draining, so it issues nothing before the first flush.

Output FIFO
~~~~~~~~~~~

Eight 64-bit entries per output lane in flops written on ``core_clk``, with
4-bit Gray pointers through two-flop synchronizers. The read side holds the
head frame in the output register that drives ``ol_data``. ``ol_valid`` is high
while the register holds a frame and the read side is out of reset, and a
transfer (``ol_valid`` and ``ol_ready`` high at a ``word_clk`` edge) advances
the read pointer and loads the next frame in the same edge. The read pointer
counts delivered frames and is reset by the core reset alone. It is held in
Gray code alone, so a transfer that a reset cuts at an edge changes one bit of
it or none. ``FRAMES0`` to ``FRAMES3`` count a registered copy of each
transfer, so a count rises one word cycle after its frame left.

After any reset of the read side (word or core reset) the read side needs a
flush, and it asks the builder for it with a four-phase request and
acknowledge handshake. The reset stops its reads and raises its wait for a
flush at once. Its need for a flush and its request are cleared by the core
reset alone and see the reset only through the read sides' shared two-flop
copy (see Clocks and resets): the copy sets the need, and once the copy has
fallen again, two word cycles after the synchronized reset has ended, and the
synchronized acknowledge is low, the read side raises its request. When it
sees the acknowledge high it drops the request. If no reset came since it
raised the request, it takes the acknowledge as its answer: its wait falls in
the same edge, and it resumes reading two word cycles later. The extra cycle
lets the write pointer, which moved with the acknowledge, pass its
synchronizer. If a reset came in between, its wait stays high, and it asks
again once the acknowledge has fallen. The builder sees each wait through a
two-flop synchronizer, ORed with the read side's reset so that a reset reaches
it at once. Until the read side resumes, ``ol_valid`` stays low. The core
reset also drops the request that the builder sees at once, so that the
builder, which may leave its own reset before the read side takes its first
reset edge, never answers a request left from before the reset.

Registers
~~~~~~~~~

The AHB-Lite slave is described in the interface document. Counters of the
core and word domains live in their domains and are read or cleared through a
four-phase request and acknowledge handshake from ``hclk``, with wait states.
``CTRL.enable`` reaches the intake through a two-flop synchronizer.

Revisions
~~~~~~~~~

The block has three revisions. The low byte of ``ID`` gives the revision, so
that software can tell them apart. The design that this repository builds is
B0, and A0 and A1 are earlier revisions.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Layers
     - Register slave
   * - A0
     - 0x484D4301
     - every layer
     - a write of ``CTRL`` of any size and offset writes ``enable`` from ``hwdata[0]``
   * - A1
     - 0x484D4302
     - metal and via layers only, on A0's base layers
     - ``CTRL`` is written only by a write transfer that includes byte lane 0
   * - B0
     - 0x484D4303
     - every layer
     - as A1

B0 has A1's register slave and the reset behaviour that this specification
describes (Clocks and resets, Ports, Resets of one domain alone).

On the 32-bit little-endian AHB-Lite bus a legal transfer includes byte lane 0
exactly when ``haddr[1:0]`` is 0: a byte at offset 0, a halfword at offset 0,
or a word. In A1 and B0 the write strobe of ``CTRL`` therefore gains the term
``haddr[1:0] == 0``, taken in the address phase with the rest of the decode.
In A0 a byte or halfword write to offsets 1 to 3 writes ``enable`` from
``hwdata[0]``, a lane that AHB-Lite leaves undefined for such a transfer, so a
narrow write to another byte of the word can stop the intake. A1 and B0 ignore
such a write. The read path is the same in every revision. A read of ``CTRL``
in the cycle after a write that wrote ``enable`` returns the written bit,
forwarded from ``hwdata``, and otherwise returns the held ``enable``. In A1
and B0 a write that did not include lane 0 writes nothing. A write to an RC
register clears it, whatever its size and offset, and ``hsize`` stays unread.
A0 and A1 differ only in the register slave.

Sizes and margins
-----------------

Size. The block was planned at about 50,000 cells. The frozen RTL synthesizes
to 62,608 cells with four lanes and 20 macros (run 001), and the
routed netlist holds 80,618 (run 007, taps and fill left out)
after scan, the clock trees and timing repair. The difference from the plan lies in storage held in flops.
Each lane's event buffer, with its write queues, prefetch queue and index write
buffer, takes about 6,100 cells, and each output FIFO about 1,700, so the four
lanes' buffers and FIFOs make up about 31,000 cells. The plan put them lower
than the encoders and packers, which take about 2,600 and 3,900 a lane. The
flops have only a ``QN`` output in the kit's scan flavour, and about 6,400
inverters restore ``Q``. Neither figure is padded nor cut, because the lane
count and the queue depths follow from the intake rate and the margins below.

Free-frame threshold. From a threshold decision to the allocation of the last
frame of a core accepted under it are 10 core cycles: the registered fill, the
``mx_ready`` register, the port register, the dispatch stage, three encoder
stages and two packer stages. A core adds at most three frames to a lane (two
from a 118-bit chunk and one padded frame). Ten cores and the frame being
filled take at most 31 frames, so a threshold of 64 free frames covers them
with room to spare.

Cap and threshold. The builder reads only complete events, so a lane whose
buffer holds one incomplete part and nothing else must still accept cores until
that event ends. Such a part holds at most 960 frames, which leaves
1,024 - 960 = 64 free frames, exactly the threshold, and ``mx_ready`` stays
high. With a cap of 961 or more the intake could stop for good.

Outstanding events. The intake counts events at dispatch and the builder frees
them, so the count is exact apart from the two cores between the decision and
dispatch. A limit of 56 keeps at most 58 events outstanding, within the 64
index entries.

Index write buffer. Writes to the index have priority, so an entry waits only
for its part's frames to leave the bank queues. A frame that is alone in its
queue can wait behind reads until the next frame for that bank arrives, which
is at most four frames of the lane later, and then the full queue forces the
write. With one part per cycle the head entry therefore waits at most about
five cycles, and the buffer holds at most about six entries. The intake also
stops when fewer than four entries are free, and an assertion in the event
buffer checks in every simulation that the buffer never overflows.

Prefetch queue. With writes first, one-core events at one per cycle reach the
outstanding limit after at most (56 - 24) / (1 - 0.36) = 50 cycles, during
which the builder takes at most 0.36 x 50 = 18 events from a full queue of 24.

FIFO depth. A frame popped on ``word_clk`` is seen by the write side after at
most one word cycle and three core cycles, and a frame issued then reaches the
FIFO four cycles later: about 10 core cycles of round trip. The drain is 0.36
frames per core cycle per output lane, so 3.6 frames cover the round trip and
eight entries keep the output busy.

Write queue. Each bank receives at most one frame per cycle and writes one
whenever its queue is full, so two entries per bank suffice.

Floorplan
---------

The outline is about 3:2. Signals may use M1 to M7, and M8 and M9 carry
power. The flow starts signal routing on M2, because M1 holds the rails and
every cell pin. The process monitor keep-out takes the bottom-right corner, W/6 + 5 um
wide and H/4 + 5 um tall, with no cells, macros or routing below M5.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Matrix bus pins
     - top edge, M5
   * - Output lane pins
     - bottom edge left of the keep-out, M5, lane 0 at the left
   * - AHB-Lite, clocks, resets, scan
     - left edge, M4; ``hclk`` and AHB at the top, ``core_clk`` in the middle, ``word_clk`` at the bottom
   * - Intake
     - top band, under the matrix pins
   * - Encoders and packers
     - one column per lane, lanes 0 to 3 left to right, under the intake
   * - Banks and index
     - a band left of the keep-out: per lane a 2 x 2 cluster of banks, the left pair mirrored so that all pins face a central channel that holds the lane's write queue, read registers and slot gating; the index unrotated above its cluster
   * - Stream builder and FIFOs
     - bottom band left of the keep-out, FIFO read sides under the output pins
   * - Registers
     - left edge, top

Macros take only R0, R180, MX and MY, because ASAP7 is a FinFET process and a
rotated macro would turn its fins and gates. The index macro (14.63 x 6 um) is
wider than a 14 um channel, so it sits above its cluster. The first synthesis
sets the outline at 52% utilization (standard cells and macros over the core
area).

Spare cells
~~~~~~~~~~~

Spare cells let a later logic change be made in metal only. Such a fix is
most often a few gates in a unit's control logic, in the register slave or
on one side of an output FIFO, sometimes with a register or two. The spares
are therefore placed in groups, each enough for one such fix, and every group
holds the same cells.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Count
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``INVx4``, ``BUFx4``, ``AND2x2``, ``OR2x2``
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``DFFHQNx1``
     - 2
   * - ``TIELOx1``
     - 2, one a row

A group is 23 cells and 2.65 um2, in two abutted rows about 5.4 um long. The
cells are in the logic's own flavour and at x1 drive or more. None is on the
flow's dont-use list or among the cells that the late kit bans (``XOR2xp5``,
``XNOR2xp5``, ``MAJIxp5``, every ``AOI333`` and ``OAI333``), so that a
metal-only change after the late-kit ECO can use every spare, and none is
SLVT. ``AO22x1`` with an inverter makes a multiplexer.

Each unit gets one group for every 120 um2 of its synthesized cells, shared
between the clock domains of its registers by their register counts, and at
least one in every domain where it has 16 registers or more. A domain then
gets further groups until nine in ten of its registers lie within 25 um
(Manhattan) of a group, so that every fix is a short route from its logic.
The groups are centred on a k-means split of the domain's registers after
global placement. Each is then moved to the nearest place in the rows that is
clear of the process-monitor keep-out, of every macro with its halo, and of
each lane's central channel, which the lane's read buses use, all widened by
1 um. Registers in the macro band (in the channels and between the bank rows)
are up to about 70 um from a group, because no group fits there.

In run 026 this gave 73 groups, 1,679 cells and 193.7 um2,
which is 1.8% of the 10,793 um2 of logic cells after global placement. That is at the upper end
of the usual 1% to 2% of the standard-cell area, because a short reach in
every unit takes more groups than the area alone would.

Every spare input is tied to the tie cell of its row, so that a metal change
can lift it, and every output is left open. The clock pin of each spare flop
is on the clock port of its domain (``core_clk``, ``word_clk`` or ``hclk``),
ahead of every clock gate, so the clock tree builder balances it with the
other registers. A flop with its clock tied off would add no clock load, but
a fix would then have to join a clock net in metal, and that wire would add
skew that nothing repairs afterwards. The spare flops are not scan flops and
stay out of the scan chains, so a register that a fix builds from them is not
scanned.

The spares are named ``spare_NN_`` for group NN, and are FIXED from the spare
stage on. The gates, tie cells and tie nets are dont_touch. The flops are not,
because a dont_touch flop stops the clock tree builder. The floorplan check
(``make check``, and in CI) holds the spares to this plan: complete groups,
1% to 2% of the logic area, no barred or SLVT cell, fixed, tied, outputs
open, flops on a clock port, clear of every zone above, nine in ten registers
of each unit outside the macro band within 30 um of a group after
legalization, and none on a scan chain. The late-kit ECO leaves every spare
as it is, and ``make eco-count`` fails if it moves, resizes, removes or
reconnects one.

Power
-----

Rails on M1 and M2 follow the rows. M5 vertical and M6 horizontal straps form
the local grid, with M5 straps over every macro joining its M4 supply pins. M8
(horizontal) and M9 (vertical) form the top mesh, and the block's supply pins
are its M9 straps. IR is analysed with sources at the chip's bump positions
over the block and with 1.6 mW per 256x64 macro and 0.4 mW per 64x28 macro.
The limit is 3% of the supply on each rail.

The bumps are taken on a 50 um square grid whose first bump sits at (25, 25) um
from the block's origin, with VDD and VSS alternating along every row and
column. That gives 8 VDD and 7 VSS bumps over the block. Each bump is a 16 um
pad, and it feeds its rail on the M9 strap of that net nearest its centre, at
points 2 um apart over the pad's height. ``make bumps`` derives these points
from the final database and stops if they differ from the sign-off
configuration's copy. If the chip's bump map places the block differently, the
grid settings in ``flow/config.mk`` must follow it.

Simulation models
-----------------

The kit's ``fakeram_256x64`` model ORs each write into the old word, drives X
while disabled and does not compile in Icarus, and its ``fakeram7_64x28`` model
is an empty stub. The project's own behavioural models (``tb/models/fakeram_256x64.v``
and ``tb/models/fakeram7_64x28.v``) stand in for the macros in RTL and netlist
simulation only. They write the word as given, and keep the last read data
while the macro is disabled.

RTL freeze
----------

The RTL was frozen at commit ``df02496`` for revision A0. Revision B0 changes
it, and the last commit that changed ``rtl/`` is named in the README. From
freeze on, CI runs the sign-off command's coverage check beside the bench and
mutants. An RTL change after freeze needs a reason from a
report, a review or a failing test, and that reason is recorded in ``runs/``.
