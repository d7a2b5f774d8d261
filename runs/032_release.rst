Run 032: release 2.1, make signoff from end to end at one commit
================================================================

``make signoff SIGNOFF_RECORD=1`` ran once, from start to end, in a fresh
clone of commit cc73069, beside the project's folder, with an empty build
folder and an empty home folder, on the machine of runs 022 to 031 (15
cores, 47 GB), with nothing else running on it. It started at 19:10. The
RTL is that of commit 13a148e, the last commit that changed ``rtl/``; the
reason for that change is in run 031's record. The flow's scripts and
settings are those of commit 17c942b and the crossing list that of
c1fce9c, so the run builds in one go what run 031 built at three commits,
and adds the late-kit ECO, which run 031 did not build.

The frozen design and its late-kit ECO were built, and the ECO's change
count passed. At the commit that first holds this record, the sign-off
runs had not ended.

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
--record``) started at 00:46 beside ``make bumps scan-sim xcheck
xcheck-netlist views``, and the ECO's follows it beside its own
simulations and views. They had not ended at the commit that first holds
this record.

