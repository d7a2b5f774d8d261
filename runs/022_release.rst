Run 022: make signoff from a clean checkout; the frozen design passes, the ECO stops
===================================================================================

``make signoff`` in a fresh clone of commit f5ee415, the first with
repeatable mirroring (run 021), with an empty build folder, on a machine
with 15 cores and 47 GB. It started at 23:15 and ended at 01:49, 2 hours
34 minutes later, with ``signoff: not passed: eco eco-count hmc_eco
eco-scan-sim eco-xcheck-netlist eco-views``: the frozen design was built
and gave SIGNOFF PASS, and the ECO stopped in its setup repair. From 01:04 to
01:23, over finishing, the start of the frozen sign-off and the ECO, a
second detailed router (a repeatability check on this run's global routes,
at 31 GB, stopped to make room for the ECO) shared the machine.

This session's machine ran every stage faster than run 020's: synthesis to
detailed placement took 5 minutes against 7, the clock trees and global
routing 14 against 21, and the frozen sign-off 39 minutes against 84.

The routed layout of the frozen design is ``022_routed_layout.png`` in this
folder.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 23:20 (5 min)
     - 62,588 cells after synthesis; 26,850 cells mirrored in a session of
       their own
   * - clock trees and global routing
     - 23:34 (14 min)
     - 34,049 cells mirrored after the trees; no overflow; SS setup +10.6
       ps, FF hold +7.1 ps after repair on the global routes
   * - detailed routing, 12 threads
     - 00:47 (72.5 min, 35.5 GB peak)
     - 0 markers, 0 antenna violations after six iterations: 21,814,
       2,221, 1,125, 26, 1 and 0 markers (pin access 2.2 min, iteration 0
       19.7, iteration 1 29.0, iteration 2 14.2, iteration 3 6.4)
   * - repair on the routed wires
     - 01:02 (15 min)
     - design step: 1 slew buffer (``wire17678``); the routed nets' check
       found one corner-spacing marker (``_000095_`` and
       ``clknet_3_4_0_core_clk`` at 131.304 55.667 um) and routed both
       nets again; timing step: 27 hold buffers; 0 markers
   * - finishing and GDS
     - 01:08 (6 min)
     - setup +16.1 ps at SS, hold +4.2 ps at FF; 80,312 logic cells and
       20 macros, utilization 60.6%, SLVT 0%
   * - sign-off, ``-j 8``
     - 01:48 (39 min)
     - SIGNOFF PASS

``make clocks`` on the frozen database (extracted, mode ``func``):

.. code-block:: text

   clock     corner   sinks    min ps   mean ps    max ps  skew ps     SRAMs ps
   core_clk  SS       16255     325.9     363.3     411.3     85.3      +4..+26
   core_clk  FF       16255     209.4     225.5     260.8     51.4      -0..+20
   hclk      SS          61     150.7     164.9     173.8     23.0            -
   word_clk  SS         504     210.2     222.5     231.4     21.2            -

The frozen design's sign-off, from its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1144 s
   PASS  routing      5 of 5 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  clocks       22 of 22 items passed, 2112 s
   PASS  ir           2 of 2 items passed, 2170 s
   PASS  rtl          7 of 7 items passed, 2326 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures: setup +16.1 ps at SS and hold +4.2 ps at FF (``slack``);
clock slew 33.2 ps at TT, ``core_clk`` port skew 35.8 ps at SS
(``clocks``); static IR drop 1.96% on VDD and 2.27% on VSS at 121.18 mW
(``ir``, ``power``); every figure within 2% of ``runs/signoff.csv``
(``record``). ``lock`` is not applicable in a clone outside the project's
folder, as in runs 019 and 020.

Own steps: ``bumps`` (8 VDD, 7 VSS), ``scan-sim`` (SCAN PASS on 16
chains), ``xcheck`` and ``xcheck-netlist`` (XCHECK PASS) and ``views``
(written and checked in 437 s) passed.

ECO
---

The late kit took 3 minutes. The ECO's design step buffered one net over
the slew limit. In the timing step setup at SS was -0.21 ps with the late
kit, and setup repair stopped the session::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'wire16970/Y' and net 'net16954' at grid (154185, 23085): found route to
   1 pins, expected 49

This is the net and the message of run 019. ``wire16970`` is a slew buffer
of global routing's repair, driving 129 loads; the frozen repair stage's
design step split its net with ``wire17678``, leaving 49, and routed it in
an incremental session. Commit a27fc23 had left rebuffering and gate cloning
out of the ECO's setup repair; the move that reached the net here was
buffer removal (``UnbufferMove``), the first of the repair's move sequence.

Fix. Commit d44cbe5 leaves buffer removal out too: the ECO's setup repair
sizes, swaps threshold voltage and swaps pins.

The ECO at d44cbe5, on this run's frozen database in a second folder
(``make eco eco-count``): setup repair resized six cells (five of them to
another threshold voltage of the same size) and reached +10.24 ps at SS,
hold repair added one buffer. Each resized cell counted as changed, so the
wires of the nets on its pins and of 495 neighbouring nets were destroyed;
one of the cells was ``wire17678``, beside the pins of an SRAM bank, and
after three rounds of routing the nets of each marker again 12 markers
were left there (at 147.600 27.629 and 158.531 23.904 um, on ``_018475_``
and ``net4368``). The ECO stopped on them, with setup +5.84 ps at SS.

A first answer, commit 959927b, kept the wires of a cell whose new master
has the same outline and pin shapes on routing and cut layers, as a swap of
threshold voltage gives. In a second try it found the four swapped cells and
left them out of the changed cells, yet the same 495 neighbouring nets lost
their wires: the swapped buffer's nets had no wires by then, and the ECO had
destroyed none itself. Commit c223cc7 reverts it.

Diagnosis. The swapped buffer is ``wire17678``; its input net ``net16954``
has 50 pins (48 ``OA21x2`` loads) and its output net ``net17662`` 82. Once
these two lost their wires, the ECO's neighbour rule took along every net of
at most eight pins on each of their loads: 495 nets, among them nets into
the pins of ``lanes[3].buffer.banks[2]``. The rule was written for small nets
(two input pins of one cell, run 018); on a net of 82 pins it reroutes a
whole region.

Fix. Commit 2116274: only a net of at most eight pins to be routed takes its
neighbours along, and a neighbour on a macro pin keeps its wires, as clock
nets and large nets already did.

The ECO at 2116274 (third try): the same repair (six cells resized, five of
them to another threshold voltage, one hold buffer, setup +10.24 ps at SS in
repair), 86 neighbouring nets instead of 495, and no marker near the SRAM
bank any more. The checker found 13 markers; after three rounds 8 were left,
on two nets, both on M2 at y = 139.662 um::

   eco: Lef58EolKeepOut at 131.531 139.662 between net5882 is left
   eco: Metal Spacing at 202.559 139.662 between net3897 is left
   eco: 8 router markers

with setup +6.17 ps at SS after extraction.

The ECO at dab5b78 (fourth try) also routed, from the second round, the
nets that share a cell with each marker's nets (58 of them). The marker on
``net3897`` went; the one on ``net5882`` stayed (at 129.551 139.662 um), and
the rerouted neighbours left new ones at 85.421 120.528 and 75.425 111.906
um: 10 markers. Commit 04579c4 reverts it.

What the checker reports in the frozen database
-----------------------------------------------

OpenROAD's checker, run on this run's frozen final database (the database
that sign-off passed, ``routing`` and ``drc`` included) around named nets,
with the ECO's own check procedure:

.. code-block:: text

   net3897                          Metal Spacing, Lef58EolKeepOut x3   at 202.559 139.662
   clknet_leaf_173_core_clk_regs    Metal Spacing, Lef58EolKeepOut x3   at 115.295 139.662
   _001310_                         Corner Spacing at 146.579 139.644; Metal Spacing,
                                    Lef58SpacingEndOfLine, Lef58EolKeepOut at 146.579
                                    and 148.019 139.662
   net5882                          none

So the marker on ``net3897`` that the ECO stopped on was in the frozen
database before the ECO, and the same kinds of marker stand along y =
139.662 um on M2 on nets that no step after detailed routing touched, a
clock net among them. Sign-off's ``routing`` check passes them. The ECO's
check, which fails on every checker marker that touches a net it routed, is
therefore stricter there than sign-off, and a net that the ECO reroutes
across that line can stop it. What stands at y = 139.662 um that the checker
measures against was not read in this run.

Not done: an ECO that completes on run 022's frozen layout, its change
count, its sign-off, and the renewal of its ``record`` figure; a clean
``make signoff`` with the ECO's fixes. The next step is to judge the ECO's
checker markers against the checker's markers on the frozen database, so
that the ECO answers for what it adds, and then a clean run.
