Run 023: the checker's markers depend on its box; the ECO completes on run 022's layout
========================================================================================

Scratch analyses and one ECO, on the frozen final database of run 022
(commit f5ee415), in folders of their own, on the machine of run 022.

The question
------------

In run 022's ECO tries the route session's own check stopped the ECO on
OpenROAD's checker markers on M2 along y = 139.662 um, and the same checker
reported markers of the same kinds there in the signed-off frozen database,
on nets that no step after detailed routing touched (run 022's record).

What stands there
-----------------

Read from the frozen database in OpenROAD: the M2 rails VSS at 139.311 to
139.329 um, VDD at 139.581 to 139.599 um and VSS at 139.851 to 139.869 um;
rows ``ROW_509`` (MX) at y = 139.590 um and ``ROW_510`` (R0) at 139.860 um;
M2 tracks at 139.590, 139.635, 139.671 and 139.707 um. Each marker's box
spans 139.662 to 139.680 um, the width of a wire on the track at 139.671
um, and 8 to 26 nm in x: the markers are at the ends of wires on that
track. The global-routing grid has a step of 0.570 um from the origin, so
y = 139.650 um is one of its lines (245 steps), 12 nm below those wires.
Whether that line is what the checker measures against was not found.

The checker in boxes of three sizes
-----------------------------------

``drt::check_drc -box`` on the frozen database, 8 threads:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Markers
     - At y = 139.662 um
   * - (60, 100) to (210, 180)
     - 352 (130 s)
     - 72
   * - (100, 120) to (160, 160)
     - 90
     - 25
   * - (125, 136) to (135, 143)
     - 0
     - 0

Then each of the first 60 markers of the largest box was checked again in a
box of 6 x 6 um centred on it, and counted as reproduced if that box reports
a marker of the same type, on the same layer, with the same bounds: none of
the 60 was (39 M2, 13 M3, 6 M5 and 2 M4 metal spacing markers; 3.5 to 5 s
a box).

The same test on the database that the ECO's fourth try of run 022 (commit
dab5b78) left, in a box of (70, 105) to (140, 145) um: 68 markers; of the
first 60, five were reproduced, all at the net ``_003366_`` that the ECO
had rerouted (M2 corner spacing at 75.425 111.906 um against ``net3822``,
M4 end-of-line spacing and keep-out at 85.421 120.528 um against
``net4952``), and the other 55, those at y = 139.662 um among them, were
not.

Diagnosis: the checker reports markers in a large box that a small box
around the same spot does not, and the ECO's check box spans every net
that it routed. The markers at y = 139.662 um that stopped the ECO are of
that kind; the markers that a small box reproduces are at nets the ECO
routed.

Fix
---

Commit 8b4d976: the ECO's route check keeps a checker marker only if a
6 um box centred on it reports it again, with the same type, layer and
bounds, and prints each marker that it leaves out. Checked on the fourth
try's database around six nets (``_003366_``, ``net4952``, ``net3822``,
``net5882``, ``net3897``, ``net4168``) in 87 s: 9 markers in the large
boxes, the five at ``_003366_`` kept, the four on ``net4168`` at y =
139.662 um left out. The check thus still fails on a database with real
markers at a routed net.

The ECO at 8b4d976
------------------

``make latekit eco eco-count`` on run 022's frozen database, from 04:08 to
04:37:

- design step (6 min): late kit setup -0.17 ps at SS before repair; one
  slew buffer, ``wire17706`` (HB1xp67, R); its check found no marker.
- timing step (22.6 min): setup -0.21 ps at SS at its start; setup repair
  resized five cells (``_095231_`` to AND3x2, L; ``place4021``,
  ``place4136``, ``place4910`` to BUFx2, L; ``wire17678`` to BUFx8, L) and
  hold repair added ``hold17707`` (HB4xp67, R); the wires of 86
  neighbouring nets were destroyed with theirs. Detailed routing 10.5 GB
  peak.
- the route check, round 1: 13 markers in the large boxes, 4 reproduced
  (end-of-line keep-out at 131.717 138.672 um between ``net3915`` and
  ``net4137``, corner spacing at 168.035 136.872 um between ``_050918_``
  and ``_051243_``), whose nets were routed again; round 2: 1 reproduced
  (corner spacing at 124.997 140.832 um between ``_051296_`` and
  ``net3915``), routed again; round 3: 8 markers in the large boxes, the
  eight on ``net5882`` and ``net3897`` at y = 139.662 um that stopped run
  022's third try, none reproduced. 0 router markers.
- after extraction with the late kit: setup +6.17 ps at SS, hold +4.16 ps
  at FF, both modes met at SS and FF.
- ``make eco-count``::

     eco_count: no instance of the 15 banned cells
     eco_count: 7 of 80332 logic instances changed (0.01%), within 5%
     eco_count: PASS

The ECO's record figure, from ``signoff run signoff/hmc_eco.toml --only
frozen,goals --record``: ``frozen`` passed 4 of 4 items (logic, ports, pins
and outline kept), and ``eco_changed_pct`` = 0.0087086 was written to
``runs/signoff.csv`` (commit 0411126), in place of run 018's 0.00248818.
The ``goals`` check of that partial run reported three goals as measured by
no check of the run (the bench figures and the die area come from checks
that ``--only`` left out); it is judged in the full runs.

The ECO's full sign-off run on this database, ``signoff run
signoff/hmc_eco.toml -j 6`` with the late kit, from 04:41 to 05:25 (44 min):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 217 s
   PASS  slack        42 of 42 items passed, 596 s
   PASS  routing      5 of 5 items passed, 2165 s
   PASS  drc          3 of 3 items passed, 2406 s
   PASS  rtl          7 of 7 items passed, 2608 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hmc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures: setup +6.17 ps at SS and hold +4.16 ps at FF in both modes;
clock slew 34.2 ps at TT, ``core_clk`` port skew 36.0 ps at SS; static IR
drop 1.96% on VDD and 2.28% on VSS at 121.49 mW; 2 cells added, 5 resized,
102 nets rerouted; ``eco_changed_pct`` 0.0087. ``lock`` was not applicable
in a folder outside the project's.

Memory: sampled every 20 s from 05:10 to the end, the machine held up to
24.5 GB, most of it this sign-off run (one process of 8.8 GB throughout and
OpenROAD sessions of up to 11.7 GB), with a smaller analysis beside it. From
04:41 a clean ``make signoff`` of commit 0411126 ran beside it, and at 05:08
the kernel's out-of-memory killer stopped that run's detailed router four
minutes in, at 25.6 GB (``Out of memory: Killed process 9398
(openroad.bin)``). Two sign-off runs side by side, or one beside the
router, do not fit the machine's 47 GB.

Not done here: a clean ``make signoff`` with commit 8b4d976 (run 024).
