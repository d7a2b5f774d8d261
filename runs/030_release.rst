Run 030: release 2.0, revision B0, make signoff from a clean checkout
=====================================================================

``make signoff SIGNOFF_RECORD=1`` ran in a fresh clone of commit c42880e,
beside the project's folder, with an empty build folder and an empty home
folder, on the machine of runs 022 to 029 (15 cores, 47 GB). It started at
03:47 and replaces run 029, which was stopped inside the routed repair. The
RTL of commit c42880e is that of ce466e2, the last commit that changed
``rtl/``. The reason for each of B0's RTL changes is in run 029's record.

The frozen design and its late-kit ECO were built, and every own step that
ran passed. The frozen design's sign-off run failed ``crossings`` on three
entries of the crossing list that did not fit B0's netlist, so the release
run was stopped at 08:29, before the ECO's sign-off. The list was corrected
(see below), and both sign-off runs were made again from the project's
folder on this run's databases, at commit 0635613. The frozen design's run
started before that commit, with its crossing list and a reason text that
the commit then amended.

Two other jobs shared the machine during detailed routing: the sign-off
command's ``design``, ``bench``, ``coverage`` and ``mutants`` checks of the
bench with a process a test (04:33 to 04:52, ``-j 3``), and CI of commit
fd27ebb (05:08 to 05:29). Detailed routing took 138 minutes against 75.8 in
run 027.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 03:49
     - 61,700 cells, 20,657.7 um2. The core came out 245.75 um wide against
       245.81 um in run 029, so the outline is 250.074 x 168.210 um, one
       site narrower than A0's
   * - placement and spares
     - 03:57
     - 73 groups, 1,679 cells, 193.7 um2; ``make check`` on the placed
       database passed, with spares at 1.75% of the logic area and nine in
       ten registers of every unit outside the macro band within 27.6 um of
       a group (``lanes[3].packer``)
   * - clock trees
     - 04:06
     - SS setup +13.3 ps, FF hold +1.8 ps after repair (6,768 hold buffers)
   * - global routing
     - 04:17
     - no overflow; SS setup -31.4 ps before repair and +9.6 ps after, FF
       hold +7.6 ps
   * - detailed routing, 12 threads
     - 06:35 (138 min)
     - 0 markers after seven iterations: 22,002, 2,151, 1,188, 19, 4, 4
       and 0
   * - repair on the routed wires
     - 07:10
     - SS setup -34.97 ps on the routed wires (two endpoints) and FF hold
       -15.83 ps; after one buffer, two resized cells and 22 hold buffers,
       SS setup +16.27 ps and FF hold +4.11 ps, 0 router markers
   * - finishing, GDS, picture, clocks, SLVT share
     - 07:15
     - 81,376 cells and 20 macros, utilization 61.2%; SLVT 0.00% of 81,376
       cells; ``core_clk`` skew 94.1 ps at SS over 16,400 registers, mean
       insertion 373.4 ps
   * - own steps beside the first sign-off run
     - 08:10
     - ``bumps`` (the committed feed points are unchanged), ``scan-sim``
       (SCAN PASS on 16 chains), ``xcheck`` and ``xcheck-netlist`` (XCHECK
       PASS from all-zero, all-one and random flop states); ``views`` was
       stopped with the run and made again beside the second

.. code-block:: text

   repair, before
   func SS: setup WNS -34.97 ps, TNS -38.94 ps, hold WNS 9.35 ps, TNS 0.00 ps
   func FF: setup WNS 200.24 ps, TNS 0.00 ps, hold WNS -15.83 ps, TNS -22.70 ps
   shift FF: setup WNS 584.94 ps, TNS 0.00 ps, hold WNS -15.83 ps, TNS -16.91 ps
   repair, after
   func SS: setup WNS 16.27 ps, TNS 0.00 ps, hold WNS 10.91 ps, TNS 0.00 ps
   func FF: setup WNS 200.24 ps, TNS 0.00 ps, hold WNS 4.11 ps, TNS 0.00 ps
   shift SS: setup WNS 296.73 ps, TNS 0.00 ps, hold WNS 24.14 ps, TNS 0.00 ps
   shift FF: setup WNS 584.94 ps, TNS 0.00 ps, hold WNS 4.94 ps, TNS 0.00 ps

Setup at SS fell from +9.6 ps at global routing to -35.0 ps on the routed
wires, against a gain of about 9 ps in run 029. The repair's timing step
mended it by resizing two cells, and no later stage changed it.

Late-kit ECO
------------

``make latekit eco eco-count`` ran from 07:15 to 07:36. With the late kit,
setup at SS was +5.67 ps and hold at FF +3.65 ps at the start. The design
step changed nothing, and the timing step added two hold buffers and resized
one buffer for setup:

.. code-block:: text

   func SS: setup WNS 18.24 ps, TNS 0.00 ps, hold WNS 11.12 ps, TNS 0.00 ps
   func FF: setup WNS 194.37 ps, TNS 0.00 ps, hold WNS 4.26 ps, TNS 0.00 ps
   shift SS: setup WNS 281.97 ps, TNS 0.00 ps, hold WNS 23.69 ps, TNS 0.00 ps
   shift FF: setup WNS 578.05 ps, TNS 0.00 ps, hold WNS 5.17 ps, TNS 0.00 ps

                   start     added   removed   resized     moved reconnected
     logic         79717         2         0         1         0           0
     spare          1679         0         0         0         0           0
     physical     401231        15        21        16         0           0

The added cells are ``hold17903`` and ``hold17904`` (HB4xp67), and the
resized one is ``place5303`` (now BUFx10). ``eco-count`` passed: 3 of
79,717 logic instances changed (0.0038%), all 1,679 spares untouched, no
banned cell.

The crossing list
-----------------

The first sign-off run of the frozen design (07:36 to 08:29, with the
bench of commit c42880e) failed ``crossings`` on three points of
``signoff/hmc.common.toml``, each a list written before B0's netlist
existed:

.. code-block:: text

   fail unlisted/func: 4 crossings with no [[crossing]] entry: core_reset_word.stage[1]_reg (word_clk) to outputs[3].fifo.request_sync.stage_reg (core_clk)
   fail synchroniser/regs.enable_reg: outputs[*].fifo.write_count[*]_reg: matches no crossing that an earlier entry has not taken
   fail reset/core_rst_n: core_reset_core.stage[*]_reg: matches no crossing that an earlier entry has not taken

* Each read side's flush request reaches the builder's synchronizer ANDed
  with the ``word_clk`` copy of the core reset, so that a core reset drops
  it at once. The request flop is cleared while that copy is low, so the
  level changes once at each event and cannot glitch. It is now listed as a
  synchronizer crossing with that reason.
* Synthesis still merges each FIFO write count's top bit with its Gray
  code's, but now keeps the register as ``write_gray[3]``, so no
  ``write_count`` register crosses and the name was taken out.
* The two ``core_clk`` synchronizers of the core reset, ``core_reset_core``
  and ``core_reset_ready``, have equal inputs, and synthesis merges them
  into ``core_reset_ready``. The reset entry now names that one.

``signoff run signoff/hmc.toml --only crossings`` then passed 9 of 9 items
on this run's database. The design was not changed.

Sign-off
--------

The frozen design's sign-off run, ``signoff run signoff/hmc.toml -j 8
--record`` from the project's folder with the build folder
of this run, lasted from 08:29 to 09:30, beside ``make views``:

.. code-block:: text

   SIGNOFF PASS hmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed ``lock`` against the locked limits, ``slack`` with
``setup_slack_ns`` 0.016267 at SS and ``hold_slack_ns`` 0.004107 at FF,
``ir`` with 1.96% on VDD and 2.10% on VSS at 121.91 mW (89.9 mW of it the
macros' estimate), ``clocks`` with a ``core_clk`` skew of 94.1 ps and every port
skew within its limit, and 71,038 timed endpoints with 32 exceptions. The
bench, coverage and mutant checks ran on the bench of that commit, with a
process a test: 99.86% of lines, 99.66% of branches, 28 of 30 mutants and
19 of 20 in control, the same three survivors as before. ``make views``
passed its check, with every model figure 0.99 to 1.01 ps on the safe side
of the block at every corner. The figures are written to
``runs/signoff.csv``.

The two ``core_clk`` reset synchronizers that the RTL keeps apart, one for
``mx_ready`` and one for the domain, are one in the netlist, and the
port's output budget was met with the merged one.

The ECO's sign-off run, ``signoff run signoff/hmc_eco.toml -j 7 --record``
with the late kit, lasted from 09:31 to 10:28, beside ``make eco-scan-sim``
(SCAN PASS on 16 chains), ``make eco-xcheck-netlist`` (XCHECK PASS from
all-zero, all-one and random flop states) and ``make eco-views`` (check
passed, every model figure 0.99 to 1.01 ps on the safe side):

.. code-block:: text

   SIGNOFF PASS hmc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It passed ``frozen`` (4 of 4) and ``slack`` with ``setup_slack_ns``
0.018236 at SS and ``hold_slack_ns`` 0.004264 at FF with the late kit,
``ir`` with 1.97% on VDD and 2.11% on VSS at 122.24 mW, ``clocks`` with a
clock slew of 36.1 ps against 60 ps and a ``core_clk`` port skew of 18.5
ps against 45.0 ps, and ``eco_changed_pct`` 0.0048638. Both runs wrote
their figures to ``runs/signoff.csv``, which is committed with this record.

Not run: ``make signoff`` from end to end at a commit after the crossing
list's correction. Every step that it runs has passed on this run's
databases, the build steps at c42880e and the sign-off runs and the
``views`` step at 0635613, whose changes touch no input of the build.

