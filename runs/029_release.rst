Run 029: revision B0, release 2.0, make signoff from a clean checkout
=====================================================================

Revision B0 repairs the block's behaviour around resets and folds revision
A1's register slave into ``rtl/``. Its RTL changes reach every output lane,
so the block was laid out again from synthesis, and the late-kit ECO was
made again on the new frozen database.

RTL changes and their reasons
-----------------------------

Each change answers a failing case. The cases and their covers are rows 26
to 39 of the review table, and the bench runs ``reset_edges`` and
``reset_spacing`` exercise them.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Change
     - Reason
     - Shown by
   * - ``mx_ready`` ANDed with a ``core_clk`` reset synchronizer of its own; ``ol_valid`` ANDed with the read side's reset; the FIFO transfer gated by that reset
     - both came from registers with synchronous resets and were still high at the first edge of a reset, so a frame was counted as delivered that no receiver took, and a core was taken that the core domain then dropped with its event
     - ``reset_edges``: resets falling 300 ps before an edge
   * - the read pointer held in Gray code alone, and ``FRAMES`` counting a registered copy of each transfer
     - a transfer that an asynchronous reset cuts at an edge may split a binary pointer or a counter; a Gray step changes one bit, and one flop settles the count
     - reasoning; ``reset_edges``
   * - a four-phase flush request and acknowledge between each FIFO read side and the builder, in place of the flush toggle
     - a second reset while the read sides waited for a flush could cancel the toggle (output stopped for good) or let a read side take an earlier flush as its answer (stale frame, broken stream)
     - ``reset_spacing`` cases (a) to (c)
   * - the builder's word reset and the read sides' flush logic behind two-flop synchronizers
     - registers that a reset does not clear took its asynchronous assertion at one edge, some as 1 and some as 0 (an event freed twice or lost)
     - ``reset_edges``: assertion that the builder's word reset changes only at ``core_clk`` edges
   * - the packer's chunk and window registers cleared in reset
     - a ``core_rst_n`` pulse with no ``core_clk`` edge inside gives only two reset edges, and a record left in them was ORed into a later frame
     - ``reset_edges``: short reset pulses
   * - the core reset drops a read side's request at once; a word reset that rises while the builder acknowledges sends it back to draining
     - review findings 32 and 33: a stale request answered after a core reset at a slow ``word_clk``, and events issued and then discarded after a reset that came during the acknowledge
     - the review's worked cases; ``reset_spacing``
   * - the read reset sets the read side's flush need and wait at its own edges
     - with the need taken from the two-flop copy alone, a short word pulse left up to two word cycles in which the read side, already out of reset, sent the rest of a cut event before any flush
     - ``reset_edges`` on the RTL before this change: 22 and 25 errors on two seeds
   * - the output lanes' room registered in the builder
     - in this run's third start the path from a FIFO read pointer through the room compare to issue, and on to the done queue and the lane buffers, missed setup by 222 ps at placement and by 55 ps after the clock tree's repair (221 endpoints)
     - this run's third start (below)
   * - ``CTRL`` written only by a write that includes byte lane 0; ``ID`` 0x484D4303
     - revision A1's fix of narrow writes, which B0 keeps; the revision byte names the new base layers
     - the bench's ``revision`` run

Starts of the run
-----------------

``make signoff SIGNOFF_RECORD=1`` ran in a fresh clone beside the
project's folder, with an empty build folder and an empty home folder, on
the machine of runs 022 to 028 (15 cores, 47 GB). It was started four
times, each on a new commit, and each earlier start was stopped:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Reached
     - Why it was stopped
   * - 20:28
     - 0692f24
     - detailed routing; SS setup +12.7 ps and FF hold +0.8 ps after the tree, +8.0 and +6.4 ps after global routing
     - the review of B0's flush plan showed findings 32 and 33
   * - 21:18
     - e38decd
     - placement
     - the bench's ``reset_edges`` run failed on short word pulses (the read side's need taken from its synchronized copy alone)
   * - 21:43
     - 49cd7ef
     - the clock tree: SS setup -288 ps before repair and -55 ps after (221 endpoints), on the read pointer to credit to issue path
     - the credit was registered
   * - 22:28
     - 69522c8
     - see below
     -

The fourth start reached:

.. code-block:: text

   synthesis: 62155 cells, 20665.7 um2
   spares: 75 groups, 1725 cells, 199.0 um2, 1.84% of the 10799.8 um2 of logic cells
   CTS   SS: setup WNS -3.1 ps, TNS -3.1 ps, hold WNS 15.6 ps
         FF: setup WNS 151.3 ps, hold WNS 1.4 ps
   groute (before repair) SS: setup WNS -40.9 ps, TNS -1015.6 ps
   groute (after repair)  SS: setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 19.2 ps
                          FF: setup WNS 209.6 ps, hold WNS 2.5 ps
   overflow 0 / 0 / 0
   detailed routing: 21361, 2256, 1211, 24, 2, 2 and 0 markers, done in 152 min
   repair on the routed wires, at the start of its timing step:
   func SS: setup WNS 9.65 ps, TNS 0.00 ps, hold WNS -5.78 ps, TNS -5.78 ps
   func FF: setup WNS 211.61 ps, TNS 0.00 ps, hold WNS -16.32 ps, TNS -96.54 ps
   shift SS: setup WNS 323.81 ps, hold WNS 21.41 ps
   shift FF: setup WNS 598.10 ps, hold WNS -3.20 ps, TNS -3.20 ps
   repair: timing step, cells added 178, resized 1, removed 0 (173 hold buffers)

Detailed routing ran beside two CI runs (commits b3e51a9 and ce466e2),
whose simulator builds shared the cores, and took 152 minutes against 75.8
in run 027. The timing step of the repair added 173 hold buffers for the
misses at FF and was routing them at 02:09, when the session had to end, so
the run was stopped there. The routed timing after that step, the finishing
stage, the ECO and both sign-off runs were not reached. Setup at SS was met
before the step (+9.65 ps), and the hold misses at FF (-16.32 ps) are of the
size that the step mended in runs 022 to 027.

Not run: the routed repair's result, finishing and GDS, the layout picture,
``make clocks`` and ``make vt``, the late kit, the ECO and its count, both
sign-off runs, and the own steps beside them.

Checks that fail at commit 69522c8
----------------------------------

Icarus cannot elaborate the credit register's ``for`` loop in the stream
builder of commit 69522c8 (a variable index on the left of a nonblocking
assignment), so the run's ``xcheck``, ``xcheck-netlist`` and
``eco-xcheck-netlist`` steps will fail to compile. Commit ce466e2 assigns
each lane's next credit in a generate loop, and Yosys proves the builder of
ce466e2 equal to that of 69522c8 (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``: 2,146 points proven, none unproven). These steps
must be run from commit ce466e2 on this run's databases.

The sign-off command's ``design`` check at commit b3e51a9 failed on two
points of the bench: fourteen runs where twelve are allowed, and an
assertion that reached inside the design (``dut.builder``), which also kept
the mutated design's bench from building. Commit ce466e2 drops the second
seeds of ``ready`` and ``limits`` and moves the assertion into its own
check, ``make reset-edge``.


Run 030 replaces this run: it ran ``make signoff`` again from a clean clone
of commit c42880e, whose RTL is that of ce466e2, and its record holds B0's
layout and sign-off figures.
