Run 005: clock trees, global and detailed routing from make
============================================================

The flow was run from make (``make check final``) at commit ``578eb2f``, from
synthesis on, with the macros on M4 tracks (run 004). Synthesis, floorplan,
power grid and placement repeated run 002 apart from the raised upper banks
and index macros. Every stage up to global routing completed. The figures
below are the flow's own, with placement or global-route estimates; the
sign-off command's timing on extracted parasitics is not in this run.

Clock trees
-----------

The tree builder ran with the SRAM clock pins taken off the clock nets. Each
macro was then hung on a copy of the register-tree buffer nearest its clock
pin, 1.3 to 12.7 um away. Repair after the tree found many short hold paths,
most of them scan paths from one flop's output to its neighbour's scan input,
which the flow times in ``func`` with ``scan_en`` left free:

.. code-block:: text

   [INFO RSZ-0046] Found 18353 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4830 hold buffers.
   [INFO RSZ-0046] Found 614 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 603 hold buffers.
   SS: setup WNS -17.2 ps, TNS -17.2 ps, hold WNS 25.3 ps, TNS 0.0 ps
   FF: setup WNS 221.0 ps, TNS 0.0 ps, hold WNS 13.6 ps, TNS 0.0 ps

Global routing
--------------

Global routing had no overflow on any layer. M2 is the busiest, at 44% of
its resource after the 0.5 adjustment.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              456852        201252           44.05%             0 /  0 /  0
   M3              896732        306378           34.17%             0 /  0 /  0
   Total          4702511       1020558           21.70%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - Instances
   * - after the tree and repair
     - -17.2
     - -17.2
     - 25.3
     - 13.6
     - 92,047
   * - global routing, before repair
     - -57.1
     - -973.5
     - 27.0
     - 2.8
     -
   * - global routing, after repair
     - -8.7
     - -18.1
     - 32.2
     - 15.0
     - 92,176

Detailed routing
----------------

No DRT-0419 warning was given on any macro pin, so the fix of run 004 holds.
Pin access took 25 minutes and the first iteration 73 minutes on 8 threads,
and left 27,930 markers, most of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27930.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      353      0    605      0   1431      0    646      0    229
   Short              609     39   1576     56    575     23    455     34    168
   eolKeepOut           0      0   7642      0    708      0    812      0     83

The second iteration ran at about 8 minutes for each tenth of the die, so
detailed routing could not end within the session, and the final database,
GDS and the full sign-off run were not reached. Not run: finishing, GDS, the
layout picture, the clock and threshold-voltage reports on the final
database, and every sign-off check that needs the routed layout.

What the next run changes
-------------------------

The hold buffers grow the design from 72,177 instances at placement to
92,047 after the tree, and 16,352 of them are HB4 delay cells (16,415 after
global routing), most on scan
paths between neighbouring flops. They add pins on the already busy M2 and
lengthen detailed routing. A trial beside the routing, from the same placed
database with the hold margin after the tree and after global routing
lowered from 20 and 15 ps to 8 ps, gave these flow estimates:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Endpoints under margin after the tree
     - HB4 cells
     - Instances at global routing
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - 20 ps, then 15 ps
     - 18,353
     - 16,415
     - 92,176
     - -8.7
     - 32.2
     - 15.0
   * - 8 ps, then 8 ps
     - 9,899
     - 9,695
     - 85,430
     - -8.6
     - 16.4
     - 6.6

The constraints already carry 8 ps of hold uncertainty, so the lower margin
still leaves the flow's estimate 8 ps short of a miss, but the extracted
parasitics at sign-off can move hold by a few picoseconds. The next run takes
the 8 ps margin and judges it by sign-off's extracted hold at FF, with a
scripted ECO stage for what remains. It removes about 6,700 instances, which
shortens detailed routing by less than a tenth, so the routing run time
remains the main cost.

The routing layers are a second lever. The flow lets signals use M1, where
every cell pin and both rails lie, and the first iteration left 1,417 markers
on M1 and 63 on V1, with 1,934 um of M1 wire. The next run is to try M2 as the
lowest signal layer, which the specification's range of M1 to M7 allows, and
to judge it by the markers and time of the first iteration.
