Run 027: release 1.1, make signoff from a clean checkout
========================================================

``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit c9bdb8e, beside
the project's folder, with an empty build folder and an empty home folder,
on the machine of runs 022 to 026 (15 cores, 47 GB). It started at 21:47.
From 22:33 to 22:54 a CI run (``bash .ci/run`` in a clean clone of commit
a1d5593) shared the machine with its detailed routing. It ended at 01:34,
3 hours 47 minutes later, with make's status 0, both verdicts SIGNOFF PASS
and every own step of both designs passed:

.. code-block:: text

   eco_count: all 1679 spare cells untouched
   eco_count: no instance of the 15 banned cells
   eco_count: 5 of 80496 logic instances changed (0.01%), within 5%
   signoff: SIGNOFF PASS hmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (build/hmc/logs/signoff.log)

.. code-block:: text

   signoff: SIGNOFF PASS hmc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (build/hmc/logs/signoff_eco.log)
   signoff: every step passed

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to the spares
     - 21:53
     - 73 groups, 1,679 cells, 193.7 um2, as in run 026
   * - clock trees and global routing
     - 22:10
     - no overflow; SS setup +10.5 ps, FF hold +8.0 ps after repair
   * - detailed routing, 12 threads
     - 23:26 (75.8 min)
     - 0 markers after five iterations: 21,977, 2,370, 1,207, 14 and 0
   * - repair on the routed wires
     - 23:41
     - SS setup +15.84 ps, FF hold +3.34 ps
   * - finishing, GDS, picture, clocks, SLVT share
     - 23:43
     - 82,007 cells and 20 macros, utilization 61.2%; SLVT 0.00% of
       82,155 cells; ``core_clk`` skew 100.6 ps at SS over 16,385 registers,
       mean insertion 359.9 ps
   * - sign-off, ``-j 8 --record``, beside its own steps
     - 00:50 (36 min, from 00:14)
     - SIGNOFF PASS, 28 checks; ``record`` not applicable in a recording run

The sign-off figures equal run 026's: ``setup_slack_ns`` 0.015842 at SS,
``hold_slack_ns`` 0.003341 at FF, 121.64 mW, IR drop 1.965% on VDD and
2.276% on VSS, 70,994 timed endpoints, 32 exceptions. The floorplan check
on this run's placed database passes, with every spare check met and nine in
ten registers of every unit outside the macro band within 27.4 um of a
group. Its own steps passed: ``bumps``, ``scan-sim`` (SCAN PASS on 16
chains), ``xcheck``, ``xcheck-netlist`` (XCHECK PASS) and ``views`` (every
model figure 0.99 to 1.01 ps on the safe side of the block at every corner).
The frozen design took 1 hour 56 minutes, 16 more than in run 025: detailed
routing took 75.8 minutes against 59, beside the CI run.

ECO
---

``make latekit eco eco-count`` ran from 23:43 to 00:14. With the late kit,
setup at SS was +0.85 ps at the design step's start and hold at FF +3.71
ps. The design step buffered two nets over the slew limit and resized one
cell, and the timing step added one hold buffer and resized one cell:

.. code-block:: text

   func SS: setup WNS 14.85 ps, TNS 0.00 ps, hold WNS 19.99 ps, TNS 0.00 ps
   func FF: setup WNS 210.24 ps, TNS 0.00 ps, hold WNS 3.86 ps, TNS 0.00 ps
   shift SS: setup WNS 261.80 ps, TNS 0.00 ps, hold WNS 22.84 ps, TNS 0.00 ps
   shift FF: setup WNS 558.67 ps, TNS 0.00 ps, hold WNS 3.86 ps, TNS 0.00 ps

                   start     added   removed   resized     moved reconnected
     logic         80496         3         0         2         0           0
     spare          1679         0         0         0         0           0
     physical     401419         6        11         6         0           0

The added cells are ``hold17837``, ``wire17834`` and ``wire17835``, the
resized ones ``_056367_`` and ``input6039``. Its own steps ``eco-scan-sim``,
``eco-xcheck-netlist`` and ``eco-views`` passed.

The ECO's sign-off, ``-j 7 --record``, from 00:51 to 01:34 (43 min), passed
29 checks, among them ``frozen`` (4 of 4) and ``goals`` (5 of 5), with
``setup_slack_ns`` 0.014846 at SS and ``hold_slack_ns`` 0.003857 at FF with
the late kit, IR drop 1.968% on VDD and 2.282% on VSS at 121.96 mW, and
``eco_changed_pct`` 0.0062115. Both sign-off runs wrote their figures to
``runs/signoff.csv``, which is committed with this record.

Limiting paths
--------------

``make paths`` (``scripts/limiting_paths.sh``) timed this run's final
database with the sign-off run's extraction, one session a mode and corner,
with the 5% OCV of the constraints. Its worst figures equal sign-off's:
+15.84 ps of setup at SS and +3.34 ps of hold at FF in mode ``func``. Depth
counts the cell stages of the data path, cells and wires split its delay,
clk-q is the launching register's clock to output, launch and capture the
clock insertion at the two registers, and levels the cells on the launch
clock's path.

Setup at SS, mode ``func``, the worst ten endpoints:

.. code-block:: text

     # slack ps  check      launch    capture   depth cells ps wires ps clk-q ps launch ps levels gates capture ps
     1     15.8  setup      core_clk  core_clk      8    562.3     87.5    154.2     374.5     10     0     337.9
         from lanes[0].packer.frame_addr[1]_reg/QN (lanes[0].packer)
         to   lanes[0].buffer.banks[2].entries[0].entry_word[1]_reg/D (lanes[0].buffer)
     2     29.6  setup      core_clk  core_clk     12    718.6     12.5     73.0     377.6     10     0     334.9
         from regs.dropped_count[0]_reg/QN (regs)
         to   regs.core_count[95]_reg/D (regs)
     3     30.6  setup      core_clk  core_clk     11    474.0     85.5    104.7     380.8     10     0     250.5
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[3].buffer.banks[2].data_gate.gate/ENA (lanes[3].buffer)
     4     30.7  setup      core_clk  core_clk     14    625.2     42.8     79.5     424.0     10     0     335.3
         from builder.phase[4]_reg/QN (builder)
         to   builder.position_span[14]_reg/D (builder)
     5     33.8  setup      core_clk  core_clk     11    459.5     82.3    104.7     380.8     10     0     251.9
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[2].buffer.banks[0].data_gate.gate/ENA (lanes[2].buffer)
     6     34.0  setup      core_clk  core_clk     13    628.8     42.9     79.5     424.0     10     0     333.3
         from builder.phase[4]_reg/QN (builder)
         to   builder.position_span[8]_reg/D (builder)
     7     34.0  setup      core_clk  core_clk     13    568.0    102.2    104.7     380.8     10     0     316.9
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   builder.plan_row[52]_reg/D (builder)
     8     35.0  setup      core_clk  core_clk     14    623.3     77.6     79.5     424.0     10     0     348.0
         from builder.phase[4]_reg/QN (builder)
         to   builder.plan_slot[27]_reg/D (builder)
     9     35.7  setup      core_clk  core_clk     11    456.8     82.4    104.7     380.8     10     0     248.9
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[2].buffer.banks[1].data_gate.gate/ENA (lanes[2].buffer)
    10     35.8  setup      core_clk  core_clk      8    543.7     89.4    154.2     374.5     10     0     337.8
         from lanes[0].packer.frame_addr[1]_reg/QN (lanes[0].packer)
         to   lanes[0].buffer.banks[2].entries[0].entry_word[6]_reg/D (lanes[0].buffer)

The worst path, from ``report_checks``:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
                         374.5  374.5   clock network delay (propagated)
                   18.8    0.0  374.5 ^ lanes[0].packer.frame_addr[1]_reg/CLK (SDFHx3_ASAP7_75t_R)
       10   13.6   98.3  154.2  528.7 v lanes[0].packer.frame_addr[1]_reg/QN (SDFHx3_ASAP7_75t_R)
       18   20.1  132.5   86.7  615.5 ^ _056367_/Y (INVx3_ASAP7_75t_R)
        2    1.7   41.6   23.7  639.2 v _060044_/Y (NAND2x1_ASAP7_75t_L)
       31   26.4   45.3   52.7  691.9 v place4533/Y (BUFx10_ASAP7_75t_R)
       67   54.5   95.9  104.1  795.9 v load_slew17234/Y (BUFx8_ASAP7_75t_R)
        3    1.9   64.0   95.6  891.5 ^ _060758_/Y (NAND2x1_ASAP7_75t_L)
       17   22.1  142.6   84.4  975.9 ^ place4217/Y (BUFx2_ASAP7_75t_L)
        2    5.1   70.1   50.6 1026.4 v _061174_/Y (OAI21x1_ASAP7_75t_L)
        1    2.8   67.7  151.3 1177.8 v hold15098/Y (HB4xp67_ASAP7_75t_R)

Hold at FF, mode ``func``, the worst five endpoints:

.. code-block:: text

     # slack ps  check      launch    capture   depth cells ps wires ps clk-q ps launch ps levels gates capture ps
     1      3.3  hold       core_clk  core_clk      0      0.0      0.4     36.4     204.9     10     1     235.5
         from lanes[3].buffer.banks[2].bank_data[24]_reg/QN (lanes[3].buffer)
         to   lanes[3].buffer.banks[3].bank_data[25]_reg/SI (lanes[3].buffer)
     2      3.7  hold       core_clk  core_clk      2     66.1      1.2     32.8     206.0      9     1     247.1
         from lanes[2].buffer.banks[1].bank_data[58]_reg/QN (lanes[2].buffer)
         to   lanes[2].buffer.banks[1].bank.ram/wd_in[58] (lanes[2].buffer)
     3      3.7  hold       core_clk  core_clk      2     48.9     13.5     30.0     202.6     10     0     247.1
         from lanes[2].buffer.banks[1].bank_address[1]_reg/QN (lanes[2].buffer)
         to   lanes[2].buffer.banks[1].bank.ram/addr_in[1] (lanes[2].buffer)
     4      3.9  hold       core_clk  core_clk      0      0.0      1.2     35.8     196.2     10     0     234.8
         from builder.plan_row[62]_reg/QN (builder)
         to   builder.plan_row[51]_reg/SI (builder)
     5      4.2  hold       core_clk  core_clk      2     54.7      4.4     30.8     208.3      9     1     238.6
         from lanes[2].buffer.banks[0].bank_data[5]_reg/QN (lanes[2].buffer)
         to   lanes[2].buffer.banks[0].bank.ram/wd_in[5] (lanes[2].buffer)

Mode ``shift`` comes from sign-off's ``slack`` check, because the flow's own
timing of that mode reaches the rising edge at only 6,844 of 16,986 register
clock pins (the kit's clock-gate model passes no rising edge with its enable
held), and ``make paths`` marks its ``shift`` part incomplete:

.. code-block:: text

   setup/shift/SS 0.27656 ns (at least 0), regs.request_index[3]_reg/QN to regs.core_count[157]_reg/D
   hold/shift/FF 0.003341 ns (at least 0), lanes[3].buffer.banks[2].bank_data[24]_reg/QN to lanes[3].buffer.banks[3].bank_data[25]_reg/SI

The setup path is a ``max_delay`` crossing from ``hclk`` into ``core_clk``
with 276.6 ps to spare, and the hold path is the same scan path as in
``func``, from one bank data register to the next one's scan input.

The ECO, timed by ``make eco-paths`` with the late kit and the ECO's own
extraction (worst in ``func``: setup +14.85 ps at SS, hold +3.86 ps at FF; in ``shift`` setup +261.80 ps, incomplete as above):

.. code-block:: text

     # slack ps  check      launch    capture   depth cells ps wires ps clk-q ps launch ps levels gates capture ps
     1     14.8  setup      core_clk  core_clk     11    483.2     89.9    105.4     386.7     10     0     255.3
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[3].buffer.banks[2].data_gate.gate/ENA (lanes[3].buffer)
     2     18.7  setup      core_clk  core_clk     13    639.7     44.6     80.5     431.6     10     0     339.0
         from builder.phase[4]_reg/QN (builder)
         to   builder.position_span[8]_reg/D (builder)
     3     18.8  setup      core_clk  core_clk     11    468.2     86.7    105.4     386.7     10     0     257.3
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[2].buffer.banks[0].data_gate.gate/ENA (lanes[2].buffer)
     4     18.8  setup      core_clk  core_clk     14    632.4     44.7     80.5     431.6     10     0     340.9
         from builder.phase[4]_reg/QN (builder)
         to   builder.position_span[14]_reg/D (builder)
     5     19.4  setup      core_clk  core_clk      8    553.8     90.3    155.1     380.4     10     0     343.0
         from lanes[0].packer.frame_addr[1]_reg/QN (lanes[0].packer)
         to   lanes[0].buffer.banks[2].entries[0].entry_word[1]_reg/D (lanes[0].buffer)
     6     19.8  setup      core_clk  core_clk     14    632.7     81.0     80.5     431.6     10     0     353.9
         from builder.phase[4]_reg/QN (builder)
         to   builder.plan_slot[27]_reg/D (builder)
     7     20.2  setup      core_clk  core_clk     11    471.4    103.6    105.4     386.7     10     0     262.5
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[3].buffer.banks[1].data_gate.gate/ENA (lanes[3].buffer)
     8     20.3  setup      core_clk  core_clk     11    465.7     86.8    105.4     386.7     10     0     254.1
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   lanes[2].buffer.banks[1].data_gate.gate/ENA (lanes[2].buffer)
     9     20.9  setup      core_clk  core_clk     13    575.8    106.2    105.4     386.7     10     0     321.8
         from lanes[3].buffer.banks[3].occupied[0]_reg/QN (lanes[3].buffer)
         to   builder.plan_row[52]_reg/D (builder)
    10     21.0  setup      core_clk  core_clk     14    619.0     81.0     80.5     431.6     10     0     353.9
         from builder.phase[4]_reg/QN (builder)
         to   builder.plan_slot[31]_reg/D (builder)

     # slack ps  check      launch    capture   depth cells ps wires ps clk-q ps launch ps levels gates capture ps
     1      3.9  hold       core_clk  core_clk      0      0.0      1.3     36.1     199.2     10     0     238.3
         from builder.plan_row[62]_reg/QN (builder)
         to   builder.plan_row[51]_reg/SI (builder)
     2      4.0  hold       core_clk  core_clk      0      0.0      0.7     36.8     208.2     10     1     239.0
         from lanes[3].buffer.banks[2].bank_data[24]_reg/QN (lanes[3].buffer)
         to   lanes[3].buffer.banks[3].bank_data[25]_reg/SI (lanes[3].buffer)
     3      4.2  hold       core_clk  core_clk      0      0.0      0.2     30.4     209.1     11     1     235.7
         from lanes[1].buffer.banks[0].entries[1].entry_word[15]_reg/QN (lanes[1].buffer)
         to   lanes[1].buffer.banks[1].entries[1].entry_word[18]_reg/SI (lanes[1].buffer)
     4      4.2  hold       core_clk  core_clk      0      0.0      0.1     28.3     207.1     10     1     239.1
         from lanes[0].buffer.buffer[0].stored[19]_reg/QN (lanes[0].buffer)
         to   lanes[0].buffer.buffer[1].stored[19]_reg/SI (lanes[0].buffer)
     5      4.2  hold       core_clk  core_clk      0      0.0      0.2     31.6     207.0     10     1     235.0
         from lanes[1].buffer.banks[1].entries[0].entry_word[10]_reg/QN (lanes[1].buffer)
         to   lanes[1].buffer.banks[1].entries[1].entry_word[22]_reg/SI (lanes[1].buffer)

What limits the core clock in 1.1 is the write path from each packer's
frame address into the event buffer's entry words. ``frame_addr[1]`` drives
ten loads from an ``SDFHx3`` (154 ps clock to output), and a buffer tree of
fanouts 18, 31 and 67 carries it to the 64-bit entry words of four banks.
Two of the worst ten end there. The others are the bank occupancy into the
data clock gates' enables, the register slave's drop count and the
builder's phase into its position and plan registers, all within 20 ps of
the worst. The worst path carries a hold buffer (``hold15098``,
``HB4xp67``, 151 ps at SS) that repair put on the entry word's input for
hold at FF. Its launch clock passes ten buffer levels, 374.5 ps of insertion
against 337.9 ps at the capture register, and the 5% OCV on the part of the
two clock paths that is not shared (5.8 ps of common path pessimism comes
back) costs about 35 ps of that. Margin would come next from a clock tree
with fewer levels below a longer shared trunk, so that OCV acts on less, and
from hold repair on the capture side (a later capture clock or a smaller
delay cell) at endpoints that are also setup-critical. The reset path that
was second in release 1.0 (``core_reset_core.stage[1]_reg`` into
``lanes[3].buffer.slots[0].slot_word[29]_reg``, +18.1 ps through a tree of
fanouts 39, 49 and 81) is no longer among the worst ten.

Memory and time
---------------

Memory peaked at 39.6 GB during detailed routing, while the CI run shared
the machine. The frozen design took 1 hour 56 minutes, the ECO 31 minutes, and the
two sign-off runs 36 and 43 minutes: 3 hours 47 minutes in all, against 3
hours 13 minutes in run 025.

What was not run
----------------

The ECO was not built in run 026, so this run is its first with the spares.
The limiting paths were taken after the run with ``scripts/limiting_paths.sh``
of commit c38281e on this run's databases and its sign-off extraction.
