Hit-map compressor interface
============================

This document describes what you see at the ports and registers of ``hmc``,
revision B0. It is written so that you can verify the block from it alone. The data formats
(record, part, frame, stream) are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.11 GHz
   * - ``word_clk``
     - in
     - 1
     -
     - output lane clock, 400 MHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 250 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``word_rst_n``
     - in
     - 1
     - async
     - word domain reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, synchronous
   * - ``mx_valid``
     - in
     - 1
     - ``core_clk``
     - a core is offered
   * - ``mx_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes the core
   * - ``mx_hitmap``
     - in
     - 64
     - ``core_clk``
     - hit bit of pixel p at bit p
   * - ``mx_tot``
     - in
     - 256
     - ``core_clk``
     - ToT of pixel p at bits 4p+3 to 4p
   * - ``mx_addr``
     - in
     - 14
     - ``core_clk``
     - core column and row (128 x 128 cores)
   * - ``mx_tag``
     - in
     - 8
     - ``core_clk``
     - event tag
   * - ``mx_first``
     - in
     - 1
     - ``core_clk``
     - first core of the event
   * - ``mx_last``
     - in
     - 1
     - ``core_clk``
     - last core of the event
   * - ``ol_valid``
     - out
     - 4
     - ``word_clk``
     - lane i holds a frame
   * - ``ol_ready``
     - in
     - 4
     - ``word_clk``
     - lane i's serializer takes the frame
   * - ``ol_data``
     - out
     - 256
     - ``word_clk``
     - lane i's frame at bits 64i+63 to 64i
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains 0 to 13 on ``core_clk``, 14 on ``word_clk``, 15 on ``hclk``

In functional use ``scan_en`` and ``test_mode`` are 0.

Matrix bus
----------

A core transfers at a ``core_clk`` edge where ``mx_valid`` and ``mx_ready`` are
both high. ``mx_ready`` comes from a register, ANDed with the core reset
synchronizer output, and does not depend on ``mx_valid``. The matrix sends
each event whole, its cores contiguous, with ``mx_first`` on the first core
and ``mx_last`` on the last (both on a single-core event), and with a tag one
more (modulo 256) than the last event's. The block still accepts an event whose tag is out of sequence, counts
it in ``TAG_ERRORS`` and sends it in arrival order under its own tag. The tag
of an event is the tag of its first core.

``mx_ready`` is low from the fall of ``core_rst_n``, without waiting for a
clock edge, and rises in the second ``core_clk`` cycle after the reset
synchronizer releases. No core is taken at an edge at which the core domain is
in reset. After each core reset the block accepts and discards cores until one
arrives with ``mx_first`` set. While
``CTRL.enable`` is 0, ``mx_ready`` is low, a few cycles after the write.
``mx_ready`` also falls while a lane's buffer or index is near full, and rises
again as the output drains.

Output lanes
------------

Lane i transfers a frame at a ``word_clk`` edge where ``ol_valid[i]`` and
``ol_ready[i]`` are both high. ``ol_valid[i]`` and ``ol_data`` hold until the
transfer. ``ol_ready[i]`` acts in the cycle it arrives: the next frame, if the
FIFO holds one, is presented in the following cycle, so a lane with
``ol_ready`` held high moves one frame per cycle. The lanes are independent
and each may stall at any time. Frames leave in stream order: stream frame n
goes to lane n mod 4, with n counted from 0 after each core reset or word
reset. An event leaves whole: the four parts of lanes 0 to 3 in order.

``ol_valid`` is low from the fall of ``core_rst_n`` or ``word_rst_n``, without
waiting for a clock edge. No frame transfers, and none is counted in
``FRAMES0`` to ``FRAMES3``, at an edge at which the lane's read side is in
reset. After a core or word reset, and after any number of them at any spacing
and in any order, output resumes with the first frame of the next whole event
(its lane 0 part) on lane 0. An event is either delivered whole or missing.
Every event that was accepted and is missing after a word reset is counted in
``DISCARDED``.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:2]`` and takes 32-bit transfers. ``hsize`` is not
checked. ``hresp`` is always OKAY. The revisions differ in how a narrow write
of ``CTRL`` acts, and ``ID`` tells them apart.

* Revision A0 does not read ``haddr[1:0]``. A write of ``CTRL`` of any size and
  offset writes ``enable`` from ``hwdata[0]``.
* Revisions A1 and B0 write ``CTRL`` only on a write transfer that includes
  byte lane 0, that is with ``haddr[1:0]`` equal to 0 in the address phase: a
  byte at offset 0, a halfword at offset 0, or a word. A byte write to offsets
  1 to 3 or a halfword write to offset 2 leaves ``enable`` as it is. A1 and B0
  need the master's ``HADDR[1:0]`` on ``haddr[1:0]``.

In every revision a write to an RC register clears it whatever its size and
offset, and a write of any other register ignores the write data's size.
A transfer is taken in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high. Registers of the ``hclk`` domain answer with no wait
state. Registers of the core and word domains are read and cleared through a
handshake with wait states. At the rated clocks there are four to six for the
core domain and five to eight for the word domain, and up to five more when an
earlier handshake of either domain, or one cut by ``hresetn``, is still
finishing.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x484D4301 (A0), 0x484D4302 (A1), 0x484D4303 (B0)
     - block identifier; the low byte is the revision
   * - 0x004
     - ``CTRL``
     - hclk
     - RW
     - 0x00000001
     - bit 0 ``enable``: 1 lets the intake take cores; other bits read 0
   * - 0x008
     - ``STATUS``
     - hclk
     - RO
     - 0
     - bit 0 core domain in reset, bit 1 word domain in reset
   * - 0x100
     - ``EVENTS``
     - core
     - RC
     - 0
     - events accepted (cores with ``mx_last`` taken, discarded cores aside)
   * - 0x104
     - ``CORES``
     - core
     - RC
     - 0
     - cores accepted, discarded cores aside
   * - 0x108
     - ``DROPPED``
     - core
     - RC
     - 0
     - records dropped by the part cap, all lanes
   * - 0x10C
     - ``STALLS``
     - core
     - RC
     - 0
     - cycles with ``mx_valid`` high and ``mx_ready`` low
   * - 0x110
     - ``TAG_ERRORS``
     - core
     - RC
     - 0
     - events whose tag was out of sequence
   * - 0x114
     - ``DISCARDED``
     - core
     - RC
     - 0
     - events discarded after word resets
   * - 0x118
     - ``CAP_FLAGS``
     - core
     - RC
     - 0
     - bit i: the part cap dropped a record of lane i (sticky)
   * - 0x120 + 4i
     - ``FILL0`` to ``FILL3``
     - core
     - RO
     - 0
     - frames in use in lane i's buffer, 0 to 1,024
   * - 0x200 + 4i
     - ``FRAMES0`` to ``FRAMES3``
     - word
     - RC
     - 0
     - frames delivered on output lane i, counted one ``word_clk`` cycle after each transfer and kept through a core reset

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Narrow write of ``CTRL`` at offsets 1 to 3
   * - A0
     - 0x484D4301
     - writes ``enable`` from ``hwdata[0]``
   * - A1
     - 0x484D4302
     - ignored
   * - B0
     - 0x484D4303
     - ignored

RC registers are read normally and cleared by any write. Counters are 32 bits
wide and wrap. Reads of unmapped offsets return 0, and writes to unmapped or
read-only offsets are ignored, all without wait states.

Handshake timing
~~~~~~~~~~~~~~~~

A read or write of a core or word register holds ``hreadyout`` low from the
end of its address phase until the value is back, then drives ``hrdata`` for
a read and raises ``hreadyout``. The value read is the register's value at one
clock edge of its domain during the wait. If the domain is in reset when the
transfer is taken, or enters reset while it waits, the transfer completes at
once, a read returning 0. A handshake starts only once the previous one, of
either domain, has finished. A handshake whose transfer ``hresetn`` cuts still
runs to its end.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB read of ``CTRL`` in the cycle after a write to ``CTRL`` (the read's address phase is the write's data phase)
     - the read returns the value written, forwarded from ``hwdata``; in A1 and B0 only after a write that included byte lane 0
   * - A1 and B0: byte write of ``CTRL`` at offset 0, halfword at offset 0, or word write
     - ``enable`` takes ``hwdata[0]``, as in A0
   * - A1 and B0: byte write of ``CTRL`` at offset 1, 2 or 3, or halfword write at offset 2
     - ignored: ``enable`` keeps its value whatever ``hwdata[0]`` is (A0: ``enable`` takes ``hwdata[0]``)
   * - A1 and B0: AHB read of ``CTRL`` in the cycle after a write of ``CTRL`` that included byte lane 0
     - the read returns the value written, forwarded from ``hwdata``
   * - A1 and B0: AHB read of ``CTRL`` in the cycle after a narrow write of ``CTRL`` at offset 1, 2 or 3
     - the read returns the held ``enable``, not ``hwdata[0]`` (A0: ``hwdata[0]``)
   * - A1 and B0: narrow write of ``CTRL`` in the first ``hclk`` cycle after ``hresetn`` rises
     - taken normally: at offset 0 it writes ``enable``, at offsets 1 to 3 ``enable`` stays 1, its reset value
   * - A1 and B0: narrow write of ``CTRL`` while the core or the word domain is in reset
     - acts as when no domain is in reset, since ``CTRL`` is an ``hclk`` register: without wait states, writing ``enable`` only if the transfer includes byte lane 0
   * - narrow write of an RC register, of any size and offset
     - the register is cleared, in every revision
   * - AHB read of a core or word register in the cycle after a clearing write to it
     - the read waits until the clear is done and returns the count since the clear
   * - counter increment and clear in the same ``core_clk`` or ``word_clk`` cycle
     - the clear wins, and the counter reads 0
   * - status read while the domain enters reset
     - completes at once with 0
   * - AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - taken normally
   * - core offered in the first ``core_clk`` cycle after ``core_rst_n`` rises
     - not taken, because ``mx_ready`` is low until the synchronizer releases; taken from the cycle in which ``mx_ready`` is high, and discarded unless ``mx_first`` is set or a core with ``mx_first`` has been taken
   * - core offered in the first ``core_clk`` cycle after ``word_rst_n`` or ``hresetn`` rises
     - taken if ``mx_ready`` is high; those resets do not lower ``mx_ready``
   * - ``core_rst_n`` falls just before a ``core_clk`` edge
     - ``mx_ready`` is already low at that edge, and no core is taken
   * - ``core_rst_n`` or ``word_rst_n`` falls just before a ``word_clk`` edge
     - ``ol_valid`` is already low at that edge, no frame transfers and ``FRAMES0`` to ``FRAMES3`` do not count one
   * - a low pulse on ``core_rst_n`` or ``word_rst_n`` of any width, with or without a clock edge inside
     - a full reset of the domains of that port
   * - word and core resets at any spacing and in any order
     - each output lane resumes only after a flush that follows its latest reset, and output resumes with the next whole event, from its lane 0 part, on lane 0
   * - core reset during traffic
     - every buffered event is lost, output lanes go idle, the rest of the cut event is discarded
   * - word reset during traffic
     - events with a frame issued and not delivered are lost and counted, output resumes at the next whole event on lane 0
   * - hclk reset during traffic
     - the data path runs on; ``CTRL.enable`` returns to 1
   * - bank read against a queued write of the same bank
     - the read goes first unless the bank's queue is full; a frame is never read before it is written, because its index entry is released only after its last frame is in the bank
   * - index write against a prefetch read on the same macro
     - the write goes first; the 24-entry prefetch queue covers the builder meanwhile
   * - two events with the same tag
     - both are sent, in arrival order
