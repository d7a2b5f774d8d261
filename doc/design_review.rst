Design review
=============

The plan was reviewed twice before the RTL was written, and its revision A1
once more before that change was made, each time by reading the requirements
and the plan and working concrete cases through them. The
tables below keep each fault that was shown with a failing case, how it was
fixed, and the test or run that covers it. The last table holds the faults
found after A1 that revision B0 fixes (26 to 30), and those found when B0's
reset and flush plan was reviewed the same way (31 to 39). Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A FIFO holds A, B and C and ``ol_ready[0]`` is 1, 1, 0, 1 on four word edges. With ``ol_ready`` registered first, C is lost or the lane must drop ``ol_valid`` after every transfer. An AHB read with ``haddr`` registered at the end of the address phase returns stale data and cannot insert a wait state in time.
     - serious
     - ``ol_ready`` drives the FIFO pop and output load directly. The AHB address-phase inputs feed the decode that loads ``hrdata``, ``hreadyout`` and ``hresp``. Only the matrix bus is registered at the port.
     - ``test=ready`` (every ``ol_ready`` pattern of period up to four); ``test=registers`` (zero-wait reads, read after write of one address)
   * - 2
     - One-core events with one hit give four one-frame parts. At one part per builder cycle the output carries one frame per core cycle, 178 of the 256 bits per word cycle.
     - serious
     - A read takes the next four frames of the event stream across part boundaries, the four index entries of the next event are prefetched together, and the lanes' read data is gated into stripe slots and ORed onto one bus.
     - ``test=workload``, whose one-frame-part stretch counts in ``drain_bits_per_word_cycle``
   * - 3
     - Clusters 84 um tall standing above a 45 um keep-out end 31 um below the top, leaving 31 um for 63% of the cells.
     - serious
     - The four clusters stand left of the keep-out on a bottom band, and the intake, encoders and packers take the top region.
     - first floorplan and placement run in the run records; the floorplan check in CI
   * - 4
     - A synchronizer on ``hresetn`` still clears the captured address phase of a write issued in the first cycle after reset, while ``hreadyout`` reads 1, so the write is lost.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the ``hclk`` domain, with the AHB-Lite input budget.
     - ``test=resets`` (an AHB write and read in the first cycle after ``hresetn`` rises)
   * - 5
     - After a word reset, with one-frame parts the FIFOs may hold eight whole events that vanish while output resumes mid-event; with a 40-frame part, delivered frames are sent twice.
     - serious
     - Events with a frame issued and not delivered are discarded and counted, the FIFOs are emptied by moving the write pointers back to the read pointers, and output resumes with the next whole event on lane 0.
     - ``test=resets`` (word reset in mid-traffic, decoder checks the event boundary, order and ``DISCARDED``)
   * - 6
     - The kit's 256x64 model ORs each write into the old word, so every reused row reads corrupted data once a buffer wraps. It drives X while disabled and does not compile in Icarus, and the 64x28 model is an empty stub.
     - serious
     - The project has its own behavioural models of both macros, named in the sign-off configuration.
     - ``test=workload`` wraps every lane's buffer more than once
   * - 7
     - The window register and the part-length limit are one-cycle loops too, and a limit compare on the new sum would join the pointer loop.
     - minor
     - The limit acts on a flag registered from the part's frame count three frames below the 960-frame cap.
     - ``test=limits`` (part cap and ``DROPPED``); placed timing report
   * - 8
     - With one-core events every packer writes an index entry each cycle while the builder prefetches from the same single-port macro.
     - minor
     - An index write buffer per lane with a stated priority (see the second review, case 2).
     - ``test=workload``; ``test=limits`` (index full)
   * - 9
     - ``test_mode`` was read by nothing.
     - minor
     - It bypasses the reset synchronizers and holds the SRAM chip enables low.
     - scan shift simulation; sign-off in mode ``shift``
   * - 10
     - A status read can wait out a whole reset of the other domain.
     - minor
     - A read already waiting on a domain that enters reset completes at once with the reset value.
     - ``test=registers``
   * - 11
     - Tag order and arrival order can differ.
     - minor
     - Events are sent in arrival order under their own tags, and an out-of-sequence tag is counted.
     - ``test=limits`` (``TAG_ERRORS``)
   * - 12
     - The end-of-event token of an empty last core was undefined.
     - minor
     - The token goes to every lane in the core's dispatch cycle, empty or not.
     - ``test=limits`` (empty events)
   * - 13
     - Hold buffers at SRAM inputs and on scan paths were missing from the cell estimate.
     - minor
     - About 10,000 are counted separately from the synthesized count that the lane count steers.
     - cell counts in the run records
   * - 14
     - With three lanes a full core takes two cycles and the intake goal fails.
     - minor
     - Four lanes are kept.
     - ``test=workload`` (``intake_cores_per_cycle``)
   * - 15
     - The locked cell ceiling is twice the estimate, which reads as relaxing the size target.
     - not a fault
     - No change: the ceiling stops runaway synthesis, and the size target is met by the lane count.
     - first synthesis count in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - With the FIFOs empty and reads keeping priority, a one-core event's lane 3 frame can wait in the write queue while its index entry, written at once, is read and the frame's bank is read in cycle 8, sending an old word.
     - serious
     - A part's index entry becomes ready only when no bank queue holds a frame of the part.
     - ``test=workload`` and ``test=ready``, which compare every delivered frame with the expected one, so a frame read before it was written shows as a mismatch
   * - 17
     - One-core sparse events at one per cycle need 1.36 accesses per cycle of each single-port index. With reads first the write buffer overflows after about 22 cycles; with writes first the FIFOs run dry.
     - serious
     - Entries enter a 24-entry prefetch queue directly while the macro is empty, writes have priority, and ``mx_ready`` also watches write-buffer space.
     - ``test=workload`` (one-frame-part stretch); ``test=limits`` (index full)
   * - 18
     - After a core reset in mid-event the intake took the rest of the event as a whole event, with a normal tag and no flag.
     - serious
     - The matrix bus has ``mx_first``, and after a core reset the intake discards cores until one arrives with it set.
     - ``test=resets`` (core reset in mid-event)
   * - 19
     - Each index macro was turned R90, which turns its fins and gates against the rest of a FinFET chip and lays its M4 supply pins parallel to the M5 straps.
     - serious
     - Macros take only R0, R180, MX and MY, and each index sits unrotated above its cluster.
     - floorplan check in CI (orientations)
   * - 20
     - An AHB read whose address phase is the data phase of a write to ``CTRL`` loaded ``hrdata`` from the old contents.
     - serious
     - The written bits are forwarded from ``hwdata``.
     - ``test=registers``

Revision A1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A1's frozen comparison starts from the late-kit ECO database that the same make rebuilds. If a shared flow script is edited for A1, or a rebuild places one cell in another orientation, A1's wires land on pins that release 1.1's base layers do not have, and the ``base_layers`` check still passes against the rebuilt start.
     - serious
     - A digest of release 1.1's late-kit ECO layout is committed (every cell's name, master, place, orientation and status, fill included, and every shape on the held layers). The A1 stage stops on any difference, and no script that A0's stages read is edited for A1.
     - the A1 stage's digest comparison in the release run; the same comparison failing on a copy with one cell moved (run record of the A1 stage)
   * - 22
     - With one bench for both revisions, ``hmc`` and ``hmc_eco`` would run the bench, the gate-level simulation and the mutants on a file that release 1.1 was never signed off with, and their recorded figures could move.
     - serious
     - The bench change goes into A1's patch with the RTL change. ``tb/`` stays as release 1.1 has it.
     - ``record`` of ``hmc`` and ``hmc_eco`` in the release run; ``make a1-bench-on-a0``, A1's bench failing on A0's RTL on its A1 cases alone
   * - 23
     - A0's integration notes let the chip leave ``haddr[1:0]`` tied, since A0 reads neither bit and its models have no arcs on them. A chip that ties them low sees every narrow write as offset 0, so A1 writes ``enable`` as A0 did.
     - serious
     - A1's views carry arcs on both pins, and A1's integration notes state that they must carry the master's ``HADDR[1:0]``, timed with A1's models.
     - the views check on A1, which lists both pins at every corner; the integration notes' A1 section
   * - 24
     - The shared sign-off settings list ``haddr[1:0]`` as unread, and an included file cannot be overridden, so A1 would sign off under a reason that is false for it.
     - minor
     - The entry moves to the configurations of ``hmc`` and ``hmc_eco``. ``hmc_a1`` has its own, without the two bits.
     - the ``structure`` check of ``hmc_a1``
   * - 25
     - The ``haddr`` pins are M4 shapes, so a list of held layers based on M1 pin access alone would forbid the route from the port.
     - minor
     - The change is expected on V1 to V3 and M2 to M4, and on M1 only where a tie net's M1 shape must be cut. V4 and above are held. Each ``haddr`` bit joins the logic through a spare buffer near the left edge.
     - the ``[frozen]`` layers of ``hmc_a1``; the changed masks in ``make a1-count``

Revision B0
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - ``core_rst_n`` or ``word_rst_n`` falls just before a clock edge. ``mx_ready`` and ``ol_valid`` came from their registers alone and were still high at that edge. A frame transferred there was lost but counted as delivered in ``FRAMES0`` to ``FRAMES3``, and a core transferred there was lost with its event.
     - serious
     - ``mx_ready`` and ``ol_valid`` are each the AND of their output register and their domain's reset synchronizer output. Each falls with its reset port and is low at every edge at which its domain is in reset, and no transfer at such an edge is taken or counted.
     - ``test=reset_edges`` (``mx_ready`` and ``ol_valid`` at edges where a reset port has just fallen)
   * - 27
     - A second word or core reset arrives while the FIFO read sides wait for the flush after the first. It could cancel the flush toggle, so that output hung, or let a read side take an earlier flush as its answer, so that it sent a stale frame and broke the stream.
     - serious
     - The flush is a four-phase request and acknowledge handshake per output lane. A read side asks once its latest reset has ended and reads again only after an acknowledge that answers a request raised since that reset. The builder acknowledges only once all four read sides ask, holds the acknowledge until every request has fallen, and resumes issuing only if every read side's synchronized wait shows that it took the answer.
     - ``test=reset_spacing`` (word and core resets at close spacings); ``test=resets,flush`` (its ``flush`` part: events offered just after one word reset, two word resets, or a core and a word reset must come out whole, at the rated clocks and with ``core_clk``, ``word_clk`` or both at 10 ns)
   * - 28
     - The word reset reached the builder's issue logic asynchronously, so registers that it does not clear could split at one edge, some seeing the reset and others not. An event was then freed twice or lost for good.
     - serious
     - The builder sees the word reset through a two-flop synchronizer behind the ``core_clk`` reset synchronizer, and each FIFO read side sees its resets through a two-flop synchronizer in ``word_clk`` for its flush logic. Every copy that such registers see changes only at a clock edge of their own clock.
     - ``test=reset_edges`` (an assertion that the builder's word reset changes only at ``core_clk`` edges); ``test=reset_spacing``
   * - 29
     - A ``core_rst_n`` pulse with no ``core_clk`` edge inside gives only the two edges of the synchronizer's release. The packer's chunk and window registers had no reset, and a record in them was carried into the next frame.
     - serious
     - The packer's chunk and window data registers are cleared in reset. A low pulse of any width on ``core_rst_n`` or ``word_rst_n`` is then a full reset of its domains.
     - ``test=reset_edges`` (short core and word reset pulses)
   * - 30
     - A change of placement density, timing-driven placement or a scan setting did not rerun global placement, because that stage's stamp named an empty settings list. The later stages then built on a placement made with the old settings.
     - minor
     - The global placement stamp names its settings in the Makefile, among them ``PLACE_DENSITY``, ``PLACE_TIMING_DRIVEN`` and the ``SCAN_`` settings.
     - the stage stamps, which change and rerun the stage when one of its settings changes
   * - 31
     - Each FIFO read side takes its own copy of its resets. Word reset B falls just before the first ``word_clk`` edge after word reset A's synchronizer releases, so one read side's copy sees a gap between A and B and the others do not. That side asks for two flushes and the others for one, and the builder, which waits for all four requests, waits for good.
     - serious
     - The four read sides share one two-flop synchronizer behind the ``word_clk`` synchronizers of both resets, so all four take the same view of every reset and ask for the same flushes.
     - ``test=reset_spacing`` (word resets a few word cycles apart); the shared synchronizer is one instance in ``hmc``
   * - 32
     - ``core_rst_n`` pulses just after a ``word_clk`` edge with ``word_clk`` at 100 MHz while the read sides are asking for a flush. Their requests clear only at the next ``word_clk`` edge, up to 10 ns later, while the builder leaves its reset after two ``core_clk`` edges, drains and waits. The builder can take the stale requests as the answer to its first flush, rewind to stale read pointers and issue into FIFOs that nobody reads.
     - serious
     - The core reset, which clears the read side's flush logic, also drops the request that the builder sees at once, so the builder only answers requests raised after the reset.
     - the case worked cycle by cycle in this review; the bench runs at the rated clocks and does not reach it
   * - 33
     - Word reset B falls a few nanoseconds after the builder has acknowledged a flush. The builder's copy of B rises and falls while it holds the acknowledge, it then resumes issuing, and the read sides ask again after B, so the next flush discards and counts every event issued in between.
     - moderate
     - Each read side's wait for a flush reaches the builder through a two-flop synchronizer, ORed with the read side's reset so that B reaches it at once. A read side that drops its request after B keeps its wait high, and the builder then drains and waits for the requests instead of issuing.
     - ``test=reset_spacing`` (word resets a few word cycles apart); ``test=resets,flush`` (a second word reset as the read sides ask)
   * - 34
     - ``word_rst_n`` falls 300 ps before a ``word_clk`` edge with a frame on a lane. The block does not count the frame, but a receiver whose path takes the whole output budget may still see ``ol_valid`` high at that edge.
     - moderate
     - None in the block. The fall of ``mx_ready`` and ``ol_valid`` is asynchronous by the specification's rule, so the outcome at an edge that the fall reaches within the partner's setup window is free. The receivers must be held in the same reset, and the integration notes say that the fall is not timed.
     - the integration notes, Clocks and resets
   * - 35
     - ``word_clk`` at 100 MHz. The register slave sees the word domain out of reset at the fourth ``hclk`` edge after ``word_rst_n`` rises, while the word domain's synchronizer may release later, so a read started then may never be answered.
     - none
     - No fault. A read hangs only if its request reaches the word side's synchronizer before the first ``word_clk`` edge after the port rises. The request starts at the fourth ``hclk`` edge or later, at least 12 ns after the rise, so every ``word_clk`` period up to 12 ns (83 MHz, 33% of ``hclk``) is safe, and the 40% floor leaves margin.
     - this analysis
   * - 36
     - A runt pulse of 30 ps on ``core_rst_n``, below the reset flops' minimum pulse width, clears the ``core_clk`` synchronizers but not the ``word_clk`` ones, so the domains disagree.
     - minor
     - A pulse is a full reset down to the shortest pulse that the synchronizer flops take on their asynchronous reset pin, as the specification now states. The chip's reset source must not produce runts.
     - the specification, Clocks and resets
   * - 37
     - The specification said that the stream builder sees the word reset behind its ``core_clk`` synchronizer, but not where the read sides' copy is taken. Taken from the port, a word pulse between two ``word_clk`` edges would be missed by the flush logic.
     - minor
     - The specification names the source: the ``word_clk`` synchronizers of both resets, one copy for the four read sides.
     - the specification, Clocks and resets
   * - 38
     - A reset port that rises close to an ``hclk`` edge releases the ``hclk`` synchronizer one edge later, so the slave sees the domain out of reset at the fifth edge, not the fourth.
     - minor
     - The specification says four or five ``hclk`` cycles.
     - the specification, Resets of one domain alone
   * - 39
     - A core or word handshake cut by ``hresetn`` in its first phase still runs to its end, and a read taken in the first cycle after ``hresetn`` waits for it. The stated bound of five more wait states may then be short.
     - none
     - No fault: the bound holds. A read of either domain was cut at each of the first twelve ``hclk`` cycles of its data phase, with ``hresetn`` low for one to three cycles, and a read of either domain followed in the first cycle after ``hresetn`` rose, at the rated clocks in Icarus on the RTL. The following read waited at most 9 cycles for a core register and 10 for a word register, both after a cut word read, against 11 and 13 that the interface document allows.
     - ``make hreset-wait``, which fails when given a bound of 9 for word registers
