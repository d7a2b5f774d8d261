Run 032: release 2.1, make signoff from end to end at one commit
================================================================

``make signoff SIGNOFF_RECORD=1`` ran once, from start to end, in a fresh
clone of commit cc73069, beside the project's folder, with an empty build
folder and an empty home folder, on the machine of runs 022 to 031 (15
cores, 47 GB), with nothing else running on it. It started at 19:10 and
ended at 02:23 the next day, after 7 hours 13 minutes. The
RTL is that of commit 13a148e, the last commit that changed ``rtl/``; the
reason for that change is in run 031's record. The flow's scripts and
settings are those of commit 17c942b and the crossing list that of
c1fce9c, so the run builds in one go what run 031 built at three commits,
and adds the late-kit ECO, which run 031 did not build.

Every step passed, and the release script ended with "signoff: every step
passed": the frozen design and its late-kit ECO were built, every own step
passed, and both sign-off runs give SIGNOFF PASS, the frozen design with 28
checks passed and the ECO with 29. Release 2.1 is signed off at commit
cc73069, and ``make signoff`` has run from end to end at one commit.

Frozen design
-------------

Every stage gave the figures of run 031, at the same 12 routing threads and
4 threads elsewhere, and the final DEF is byte for byte that of run 031
(equal MD5 sums), as is the layout picture, so ``runs/031_routed_layout.png``
stands for both runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, power grid
     - 19:13
     - 62,687 cells, 20,674.6 um2; core 245.86 x 163.89 um, outline
       250.18 x 168.21 um; 16,827 flops swapped for scan flops
   * - placement and spares
     - 19:21
     - 71 groups, 1,633 cells, 188.4 um2
   * - clock trees
     - 19:32
     - SS setup +11.2 ps, FF hold +3.8 ps after repair
   * - global routing
     - 19:43
     - no overflow; SS setup -24.6 ps before repair and +10.0 ps after,
       FF hold +6.4 ps
   * - detailed routing, 12 threads
     - 22:30 (167 min with the antenna check)
     - 0 markers after seven iterations: 22,011, 2,302, 1,275, 33, 1, 1
       and 0; 0 antenna violations
   * - repair on the routed wires
     - 23:21
     - SS setup +2.58 ps and FF hold -5.25 ps on the routed wires; after
       three resized buffers and 36 hold buffers, SS setup +15.39 ps and FF
       hold +4.09 ps, 0 router markers
   * - finishing, GDS, picture, clocks, SLVT share
     - 23:25
     - 82,165 cells and 20 macros, utilization 61.1%; SLVT 0.00% of 82,165
       cells; ``core_clk`` skew 64.4 ps at SS over 16,403 registers, mean
       insertion 386.5 ps

Late-kit ECO
------------

``make latekit`` ended at 23:28 (15 banned cells, 29 Liberty files
changed, 3,059 capacitance values raised). ``make eco`` ran alone on the
machine from 23:28. With the late kit, setup at SS was -2.18 ps (TNS
-9.51 ps) and hold at FF +3.82 ps at the start, as in run 031. The design
step found four nets over the slew limit with the late kit's wire
capacitance, added four buffers and resized two cells, destroyed the wires
of six nets, and its routing ended with no marker at 23:58. The timing
step resized seven cells for setup at SS (six of them by a
threshold-voltage swap) and added two hold buffers, took 36 neighbouring
nets along, routed the nets at the checker's seven markers (three spots)
once more, and ended with no marker. ``make eco`` ended at 00:44:

.. code-block:: text

   func SS: setup WNS 14.09 ps, TNS 0.00 ps, hold WNS 12.01 ps, TNS 0.00 ps
   func FF: setup WNS 181.35 ps, TNS 0.00 ps, hold WNS 3.94 ps, TNS 0.00 ps
   shift SS: setup WNS 263.27 ps, TNS 0.00 ps, hold WNS 23.37 ps, TNS 0.00 ps
   shift FF: setup WNS 568.78 ps, TNS 0.00 ps, hold WNS 4.97 ps, TNS 0.00 ps

                   start     added   removed   resized     moved reconnected
     logic         80552         6         0         9         0           0
     spare          1633         0         0         0         0           0
     physical     401646         2        16        67         0           0

The added cells are ``wire17657`` to ``wire17659`` with one more buffer of
the design step, and ``hold17660`` and ``hold17661``. ``make eco-count``
passed: 15 of 80,552 logic instances changed (0.02%, limit 5%), all 1,633
spares untouched, no instance of the 15 banned cells.

Sign-off
--------

The frozen design's sign-off run (``signoff run signoff/hmc.toml -j 8
--record``) lasted from 00:45 to 01:32, beside ``make bumps`` (the
committed feed points are unchanged), ``make scan-sim`` (SCAN PASS on 16
chains), ``make xcheck`` and ``make xcheck-netlist`` (XCHECK PASS on the
RTL and on the final netlist from all-zero, all-one and random flop states)
and ``make views`` (check passed, every model figure 0.99 to 1.01 ps on the
safe side of the block at SS, TT and FF):

.. code-block:: text

   SIGNOFF PASS hmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run 031's second frozen sign-off run: ``lock``
passed against the locked limits, ``slack`` with ``setup_slack_ns``
0.015387 at SS and ``hold_slack_ns`` 0.00409 at FF, ``ir`` with 1.97% on
VDD and 2.20% on VSS at 122.1 mW, ``clocks`` with a ``core_clk`` skew of
64.4 ps, a port skew of 27.5 ps and a clock slew of 30.3 ps, 71,070 timed
endpoints with 32 exceptions, 99.86% of lines and 99.66% of branches
covered, and 28 of 30 mutants (20 of 20 in control) caught, with the two
survivors that the README lists.

The ECO's sign-off run (``signoff run signoff/hmc_eco.toml -j 7 --record``
with the late kit) lasted from 01:35 to 02:23, beside ``make eco-scan-sim``
(SCAN PASS on 16 chains), ``make eco-xcheck-netlist`` (XCHECK PASS from
all-zero, all-one and random flop states) and ``make eco-views`` (check
passed, every model figure 0.99 to 1.01 ps on the safe side of the block):

.. code-block:: text

   SIGNOFF PASS hmc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It passed ``frozen`` (no change of logic, ports, pins or outline against
the frozen design), ``slack`` with ``setup_slack_ns`` 0.014086 at SS and
``hold_slack_ns`` 0.00394 at FF with the late kit, ``ir`` with 1.97% on VDD
and 2.21% on VSS at 122.43 mW, ``clocks`` with a ``core_clk`` skew of 66.0
ps, a port skew of 28.9 ps and a clock slew of 31.8 ps against 60 ps, and
``eco_changed_pct`` 0.023936 (6 added, 9 resized, 87 nets routed again).
Coverage and mutants equal the frozen design's. Both runs wrote their
figures to ``runs/signoff.csv``, which is committed with this record; its
``hmc`` rows equal run 031's, and its ``hmc_eco`` rows replace run 030's.

After the run
-------------

Read on this run's databases after the release script had ended, for the
integration notes, and not part of ``make signoff``:

* ``scripts/clock_report.tcl`` on the ECO's final database with its
  late-kit SPEF: ``core_clk`` mean insertion 392.8 ps at SS (skew 66.0 ps)
  and 242.4 ps at FF, ``word_clk`` 293.0 and 204.8 ps, ``hclk`` 144.0 and
  91.5 ps, 2.0 to 8.0 ps above the frozen design's with the installed kit.
* A section-by-section comparison of the frozen and the ECO's DEF in
  Python: outline, rows, pins, supply nets and macro placements equal; 88
  signal nets differ, six of them new, no clock net.
* The frozen and the ECO's GDS read with KLayout's Python module inside the
  keep-out: only M5 to M9, V5 to V8, the M8 and M9 pin shapes and the die
  area layer.

CI (``bash .ci/run`` in a clean clone with an empty home folder) passed at
commit 8371094, which holds this run's figures, in 14.8 minutes alone.

