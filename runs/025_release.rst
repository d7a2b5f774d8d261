Run 025: release 1.0, make signoff from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit 63c20b7, beside the project's
folder, with an empty build folder and an empty home folder, on the machine
of runs 022 to 024 (15 cores, 47 GB), in the order that commit 1e854b8
gave it: the frozen design, then the late kit, the ECO and its change
count alone, then the frozen design's sign-off beside its own steps, then
the ECO's sign-off beside its own steps. Nothing else ran on the machine;
its memory was sampled every 30 s. It started at 09:53 and ended at
13:06, 3 hours 13 minutes later, with both verdicts SIGNOFF PASS and every own step
passed, in one run::

   signoff: SIGNOFF PASS hmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (build/hmc/logs/signoff.log)
   signoff: SIGNOFF PASS hmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (build/hmc/logs/signoff_eco.log)
   signoff: every step passed

and make's exit status 0.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 09:59 (6 min)
     - 62,588 cells after synthesis
   * - clock trees and global routing
     - 10:14 (15 min)
     - no overflow; SS setup +10.6 ps, FF hold +7.1 ps after repair on the
       global routes
   * - detailed routing, 12 threads
     - 11:13 (59 min)
     - 0 markers after six iterations: 21,814, 2,221, 1,125, 26, 1 and 0
   * - repair on the routed wires
     - 11:29 (16 min)
     - design step: 1 slew buffer; timing step: 28 hold endpoints
       repaired; SS setup +16.10 ps, FF hold +4.24 ps; 0 markers
   * - finishing, GDS, picture and clock report
     - 11:33 (4 min)
     - setup +16.1 ps at SS, hold +4.2 ps at FF; 80,312 logic cells and 20
       macros, utilization 60.6%
   * - sign-off, ``-j 8``, beside its own steps
     - 12:29 (31.5 min, from 11:58)
     - SIGNOFF PASS

The frozen design took 1 hour 40 minutes from an empty build folder, 19
minutes less than in run 024: detailed routing took 59 minutes against
76.5, with the same six iterations and the same marker counts. Every
database from the floorplan through ``6_final.odb``, the netlist and the DEF
equal run 024's (and so run 022's) byte for byte (SHA-256 compared with
run 024's folder, which was kept).

The frozen design's sign-off, from its log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 859 s
   PASS  bench        16 of 16 items passed, 1378 s
   PASS  routing      5 of 5 items passed, 1461 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  clocks       22 of 22 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 1706 s
   PASS  mutants      2 of 2 items passed, 1771 s
   PASS  rtl          7 of 7 items passed, 1890 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal runs 022 and 024: setup +16.1 ps at SS (``setup_slack_ns``
0.016095) and hold +4.2 ps at FF (0.004237), 121.18 mW, 70,994 timed
endpoints, 32 exceptions.

Its own steps, beside the sign-off run: ``bumps`` (8 VDD and 7 VSS bumps),
``scan-sim`` (SCAN PASS on 16 chains, 89 s), ``xcheck`` and
``xcheck-netlist`` (XCHECK PASS on the RTL and on the netlist from all-zero,
all-one and random flop states) and ``views`` (written and checked in 363
s; SS, TT and FF models each written in a session of its own, SS > TT > FF
on all 310 clocked outputs) passed.

ECO
---

``make latekit eco eco-count`` ran alone from 11:33 to 11:58 (24.5 min).
Setup at SS with the late kit was -0.17 ps at the design step's start and
-0.21 ps at the timing step's; the ECO ended as in runs 023 and 024::

   func SS: setup WNS 6.17 ps, TNS 0.00 ps, hold WNS 21.80 ps, TNS 0.00 ps
   func FF: setup WNS 238.63 ps, TNS 0.00 ps, hold WNS 4.16 ps, TNS 0.00 ps
   shift SS: setup WNS 269.08 ps, TNS 0.00 ps, hold WNS 22.54 ps, TNS 0.00 ps
   shift FF: setup WNS 565.26 ps, TNS 0.00 ps, hold WNS 4.16 ps, TNS 0.00 ps

   eco_count: 489067 instances at the start, 489064 after the ECO
                   start     added   removed   resized     moved
     logic         80332         2         0         5         0
     physical     408735        24        29        63         0
   eco_count: no instance of the 15 banned cells
   eco_count: 7 of 80332 logic instances changed (0.01%), within 5%

The two added cells are ``wire17706`` (slew) and ``hold17707`` (hold); the
five resized are ``_095231_``, ``place4021``, ``place4136``, ``place4910``
and ``wire17678``. The ECO's final database, netlist and DEF equal runs 023
and 024's byte for byte. Its route check, alone this time, took the machine
to 35.6 GB.

The ECO's sign-off, ``-j 7``, from 12:29 to 13:06 (37 min), beside its own steps:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 166 s
   PASS  slack        42 of 42 items passed, 924 s
   PASS  corners      17 of 17 items passed, 924 s
   PASS  routing      5 of 5 items passed, 1762 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  clocks       22 of 22 items passed, 1990 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  mutants      2 of 2 items passed, 2086 s
   PASS  rtl          7 of 7 items passed, 2211 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal runs 023 and 024: ``setup_slack_ns`` 0.006169 at SS and
``hold_slack_ns`` 0.004164 at FF with the late kit, 121.49 mW,
``eco_changed_pct`` 0.0087086.

Its own steps: ``eco-scan-sim`` (SCAN PASS on 16 chains, 105 s),
``eco-xcheck-netlist`` (XCHECK PASS in all four runs) and ``eco-views``
(written and checked in 372 s, SS > TT > FF on all 310 clocked outputs) passed.

Memory
------

Sampled every 30 s, as memory used on the whole machine: 35.7 GB in
detailed routing, 35.6 GB in the ECO's route check, which ran alone, 21.5
GB in the frozen design's sign-off run beside its own steps and 22.8 GB in
the ECO's beside its own. No two of the three large parts ran together, and
nothing was stopped.

Result
------

Both designs give SIGNOFF PASS in one ``make signoff`` from a clean
checkout, with every own step of both passed, in 3 hours 13 minutes. After
the run, ``make vt`` and ``make clocks`` on its final database gave the
figures of runs 022 and 024: SLVT 0.00% of 80,312 cells, ``core_clk`` 85.3
ps of skew over 16,255 registers at SS, mean insertion 363.3 ps. Release
1.0 is commit 63c20b7 with this record.
