Run 020: make signoff from a clean checkout, frozen routing fails on one marker
==============================================================================

``make signoff`` in a fresh clone of commit a27fc23, with an empty build
folder, alone on the machine (15 cores, 47 GB). It started at 15:28 and
ran to the end: every step ran. The frozen design's sign-off ended in
SIGNOFF FAIL on one routing marker, and the ECO's on the same marker and
on its recorded change count. ``make signoff`` ended at 20:41, 5 hours 13
minutes after it started, with ``signoff: not passed: hmc hmc_eco``.

The routed layout of the frozen design is ``020_routed_layout.png`` in
this folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 15:35 (7 min)
     - 62,588 cells after synthesis
   * - clock trees and global routing
     - 15:56 (21 min)
     - no overflow
   * - detailed routing, 12 threads
     - 18:02 (126.6 min, 34.4 GB peak)
     - 0 markers, 0 antenna violations; 22,062 markers after iteration
       0, 2,291 after iteration 1
   * - repair on the routed wires
     - 18:21 (19 min)
     - design step: 1 slew buffer (``wire17710``); timing step: 28 hold
       buffers; 0 router markers
   * - finishing and GDS
     - 18:28 (7 min)
     - setup +22.5 ps at SS, hold +4.0 ps at FF; 80,344 logic cells,
       utilization 60.6%, SLVT 0%
   * - late kit
     - 18:31
     - 29 files changed, 3,059 capacitance values raised, 15 banned cells
   * - ECO, two steps
     - 19:19 (48 min)
     - see below
   * - sign-off of the frozen design, ``-j 8``
     - 19:55 (84 min)
     - SIGNOFF FAIL: routing
   * - sign-off of the ECO, ``-j 7``
     - 20:41 (81 min)
     - SIGNOFF FAIL: routing, record

``make clocks`` on the frozen database (extracted, mode ``func``):

.. code-block:: text

   clock     corner   sinks    min ps   mean ps    max ps  skew ps     SRAMs ps
   core_clk  SS       16255     333.9     372.6     421.5     87.6      +3..+27
   core_clk  FF       16255     216.1     233.8     270.1     54.0      -1..+21
   hclk      SS          61     152.4     164.8     173.0     20.6            -
   word_clk  SS         504     207.8     218.5     225.1     17.3            -

Frozen design's sign-off
------------------------

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 4490 s
           fail rules/Corner_Spacing/M3: 1 in build/signoff/hmc/routing/violations.txt: _005998_ and net5422 at 235.071 60.802 um
   SIGNOFF FAIL hmc (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, among them ``slack`` (42 of 42: setup +22.48 ps
at SS, hold +4.02 ps at FF), ``clocks`` (clock slew 36.7 ps, ``core_clk``
port skew 36.4 ps), ``ir`` (2.27%, 15.9 mV, at 121.17 mW), ``drc``, ``lvs``,
``equiv``, ``rtl``, ``gatesim`` and ``record`` (17 of 17 within 2% of
``runs/signoff.csv``).

Diagnosis. Net ``_005998_`` (47 pins) feeds ``hold17719``, a hold buffer
that the repair stage's timing step added, so the repair stage rerouted
it; ``net5422`` (28 pins) was not changed and was held, as a special net,
while the router worked. Against a held net the router applies no corner
spacing, which is the weakness that run 018 found in the ECO and that the
ECO has checked for since, with OpenROAD's checker around every net that it
routed. The frozen repair stage did not run that check; its routing had
passed sign-off in runs 014, 017 and 019.

Fix. Commit b497761 sets the same check in the frozen repair stage: after
each of its route sessions the checker looks at the surroundings of the
nets routed, and the nets of each marker are routed again together, up to
three rounds. The frozen repair stage, finishing and everything after them
rerun.

A scratch check of the fix, not a release run: in a clone at b497761 holding
run 020's build folder up to detailed routing, ``make final`` reran the
repair stage, finishing and GDS. The checker found the sign-off marker
after the timing step's route session and routed its two nets again::

   5_4_repair: Corner Spacing at 235.062 60.797 between _005998_, net5422; routing them again
   route: 0 markers from the checker around 55 routed nets in 20 boxes

The repair stage's routing took 18.5 minutes instead of 5.5, and the final
timing was unchanged (setup +22.5 ps at SS, hold +4.0 ps at FF). The sign-off
command's routing check on that final database, run alone with ``signoff run
signoff/hmc.toml --only routing,drc -j 4``::

   PASS  routing      5 of 5 items passed, 1234 s

The rest of the sign-off, and the ECO on that database, were not run.

ECO
---

.. code-block:: text

   late kit, before the ECO
   func SS: setup WNS 7.48 ps, TNS 0.00 ps, hold WNS 19.50 ps, TNS 0.00 ps
   func FF: setup WNS 237.52 ps, TNS 0.00 ps, hold WNS 3.13 ps, TNS 0.00 ps
   late kit, after the ECO
   func SS: setup WNS 13.79 ps, TNS 0.00 ps, hold WNS 19.51 ps, TNS 0.00 ps
   func FF: setup WNS 237.62 ps, TNS 0.00 ps, hold WNS 4.01 ps, TNS 0.00 ps
   router markers 0
   banned cells 0

The design step buffered one net over the slew limit (``wire17739``). Setup
at SS was 7.46 ps at the start of the timing step, under the 10 ps margin;
setup repair, now without rebuffering, resized one buffer (``place4927`` to
``BUFx2_ASAP7_75t_L``) and raised it to 13.79 ps, and hold repair added 12
``HB4xp67`` buffers at FF. The route session destroyed the wires of 219
neighbouring nets; the checker then found three corner-spacing markers
(at 96.4, 31.2 um and two at 106.6, 12.6 um, one of them beside a clock
net) and the nets of each were routed again, after which it found none.

``make eco-count``:

.. code-block:: text

   eco_count: 488986 instances at the start, 488958 after the ECO
                   start     added   removed   resized     moved
     logic         80364        13         0         1         0
     physical     408622        30        71        18         0
   eco_count: no instance of the 15 banned cells
   eco_count: 14 of 80364 logic instances changed (0.02%), within 5%
   eco_count: PASS

The ECO's sign-off:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 4047 s
           fail rules/Corner_Spacing/M3: 1 in build/signoff/hmc_eco/routing/violations.txt: _005998_ and net5422 at 235.071 60.802 um
   FAIL  record       17 of 18 items passed, 0 s
           fail eco_changed_pct: 0.017417, recorded as 0.0024882 (within 4.98e-05)
   SIGNOFF FAIL hmc_eco (not signed off): 27 passed; failed: routing, record; not applicable: lock, antenna, rebuilt, levels, faults

The routing marker is the frozen design's, which the ECO did not touch.
Every other check passed, ``frozen`` (logic, ports, pins and outline kept)
and ``goals`` (no banned instance, changed instances within 5%) among them;
setup +13.79 ps at SS and hold +4.01 ps at FF with the late kit.

``record`` compares the change count with the 2 instances of run 018 in
``runs/signoff.csv``, and allows 2% of it. The ECO of this run changed 14,
because it starts from another frozen layout: the frozen stages do not
repeat exactly from run to run on the same inputs (runs 019 and 020 left
21,767 and 22,062 markers after the router's first iteration, and the repair
stage added 26 and 28 hold buffers). The figure is to be recorded again
from the run that passes; a change count that moves between rebuilds will
fail this check again unless the frozen flow repeats exactly.

Own steps
---------

``bumps`` (8 VDD, 7 VSS), ``scan-sim`` (SCAN PASS on 16 chains),
``xcheck``, ``xcheck-netlist``, ``views``, ``eco-scan-sim``,
``eco-xcheck-netlist`` and ``eco-views`` passed: SCAN PASS and XCHECK PASS on both netlists, and each view set written and checked (1,009 s and 795 s).
