Run 006: routing from M2 with an 8 ps hold margin
==================================================

The flow was run from make at commit ``96b1e9c`` with the changes that run 005
called for: signals start on M2, the hold margin after the tree and after
global routing is 8 ps, the router runs on 12 threads, and the first full
pass stops after a set number of router iterations. The clock-tree database was
copied from the trial of run 005, which ran the same script on the same placed
database with the same settings, and its stamp was then brought up to date so
that make went on from it.

The first start of detailed routing stopped at once, because this OpenROAD
no longer takes the layers as options of ``detailed_route``:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes its layers from ``set_routing_layers`` alone.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M1                   0             0            0.00%             0 /  0 /  0
   M2              456892        198747           43.50%             0 /  0 /  0
   Total          4690071        996412           21.25%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - after the tree, 8 ps margin
     - +10.1
     - 0.0
     - 11.0
     - 1.8
   * - global routing, before repair
     - -52.8
     - -1,352.3
     - 4.2
     - -9.3
   * - global routing, after repair
     - -19.6
     - -25.4
     - 18.1
     - 1.9

The design has 85,819 instances at global routing, 10,093 of them HB4 delay
cells, against 92,176 and 16,415 in run 005. Setup after repair is 11 ps worse than in run 005 (-8.7 ps), and FF hold ends
at +1.9 ps, under the 8 ps margin, so the flow's estimate leaves hold with
little room before extraction.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (M1 to M7, 20 ps margin, 8 threads)
     - Run 006 (M2 to M7, 8 ps margin, 12 threads)
   * - Pin access and preparation
     - 25 min
     - 10 min
   * - Iteration 0
     - 73 min
     - 40 min
   * - Markers after iteration 0
     - 27,930
     - 26,610
   * - Markers on M1 and V1
     - 1,480
     - 50
   * - Vias
     - 919,447
     - 885,925

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26610.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       35    559      0   1456      0    674      0    199
   Recheck             15   5194      0   3236      0    817      0    128
   Short                0   1621     68    614     28    446     27    163
   eolKeepOut           0   7347      0    689      0    875      0     55

The markers on M1 are gone and the first iteration is almost twice as fast,
but the total is nearly the same: M2 carries most of them (7,347 end-of-line
keep-out markers and 1,621 shorts). An iteration limit of 1 runs iterations
0 and 1, not 0 alone, so the pass went on into iteration 1, which covered a
tenth of the die in 9 minutes. At that rate it would have ended after the
session, so it was stopped, and the pass was started again from the global
routing database with a limit of 0, to write a routed database with the
markers of iteration 0.

Not reached in this run: the end of detailed routing, finishing, GDS, the
routed layout picture, the clock and threshold-voltage reports, the scan and
four-state simulations on the final netlist, and the sign-off checks that
need the routed layout. The M2 markers are the next thing to read in the
router's report, by place, before the next pass.

The restarted pass wrote the routed database with the 26,610 markers of
iteration 0 and no antenna violation (``route: 26610 router violations, 0
antenna violations``). Finishing had started when the session ended.

Finishing the database of iteration 0
-------------------------------------

Finishing stopped at fill, at commit ``a0522ec``:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

The resizer had swapped cells to RVT, and the filler placer fills each gap
with fill of its neighbours' threshold voltage, so the list of fill cells
must hold both flavours. With ``FILLER_ASAP7_75t_R`` and
``FILLERxp5_ASAP7_75t_R`` added to ``FILL_CELLS`` the stage ran in 5 min and
wrote the final database, DEF, netlist and SPEF, and the GDS and layout
picture followed (``make final``):

.. code-block:: text

   SS: setup WNS -8.2 ps, TNS -8.2 ps, hold WNS 6.1 ps, TNS 0.0 ps
   FF: setup WNS 227.2 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -11.8 ps
   cells CORE 80585
   cells CORE_WELLTAP 5212
   cells CORE_SPACER 401423
   utilization 60.6% (cells, taps and macros over the core, fill left out)

These are the flow's figures on the extracted wires of iteration 0, with the
router's shorts still in them. The clock report on this database:

.. code-block:: text

   clock     corner   sinks    min ps   mean ps    max ps  skew ps     SRAMs ps
   core_clk  SS       16255     342.9     388.8     475.6    132.7      -9..+30
   core_clk  FF       16255     209.3     240.7     301.5     92.2      -9..+24
   hclk      SS          61     141.3     148.1     159.5     18.2            -
   word_clk  SS         504     186.9     201.1     215.5     28.6            -

and SLVT is 0% of 80,587 cells. The bump feed points derived from it equal
the committed ones, the scan simulation passes on all 16 chains of its
netlist, and the four-state netlist simulation passes from all-zero, all-one
and random flop states.

.. image:: 006_iteration0_layout.png

The picture shows why M2 is crowded: the logic sits in one dense mass in the
upper and middle part of the core, while the lower left corner and the
right edge above the keep-out hold no logic. Global placement packed the cells to its target density of 0.62,
while they take about 37% of the free core when placed; the trees and repair
then added about 30% to their area inside the same mass. Run 007 lowers the
target density so that the cells fill the core.
