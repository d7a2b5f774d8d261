Run 007: placement spread over the core
=======================================

The layout picture of run 006 showed the logic packed into about three
quarters of the core, with the lower left corner and the right edge above the
keep-out empty. The cells take about 37% of the free core at global placement
and grow by about 30% through the trees and repair, so at the placer's target
density of 0.62 they ended near 0.8 where they stood, and M2 carried most of
the router's markers. Two changes went into this run:

* ``PLACE_DENSITY`` from 0.62 to 0.46, so that the cells fill the core and
  end near 0.6 locally;
* global-routing adjustments from 0.5, 0.3 and 0.2 to 0.6, 0.4 and 0.3 on M2,
  M3 and M4, since M5 to M7 were 13%, 18% and 1.5% used in run 006 while M2 to
  M4 held most markers.

The run was made with make from the synthesized netlist of run 006 in a
separate build folder, with both settings given on the command line and 3
threads up to global routing. The flow scripts were those of commit
``a0522ec``, and the two settings were then committed as given. Detailed
routing ran on 12 threads as before, to the router's default of 64
iterations.

Placement, trees and global routing
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (density 0.62)
     - Run 007 (density 0.46)
   * - Hold buffers after the tree (first and second pass)
     - 4,830 and 603
     - 2,779
   * - After the tree: SS setup WNS, SS hold WNS, FF hold WNS (ps)
     - +10.1, +11.0, +1.8
     - +9.3, +7.9, +1.4
   * - Global routing before repair: SS setup WNS (ps), FF hold WNS (ps)
     - -52.8, -9.3
     - -5.1, -10.5
   * - Global routing after repair: SS setup WNS (ps), SS hold, FF hold
     - -19.6, +18.1, +1.9
     - +12.1, +8.4, +4.9
   * - Cells after repair at global routing (``Total cells``)
     - 80,587
     - 80,618
   * - Global-routing wire length
     - 716,798 um
     - 786,022 um
   * - M2 to M7 usage (M2 with its larger adjustment)
     - 43.5, 32.8, 29.8, 13.5, 18.2, 1.5%
     - 57.2, 41.3, 38.7, 18.6, 20.9, 2.5%

Spreading the cells cost 10% more wire but took 48 ps off the worst setup
path before repair, and after repair the block meets setup at SS by 12.1 ps
at global routing, against -19.6 ps in run 006, with no overflow.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22500.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       33    404      0   1072      0    533      0    253
   Recheck             12   4583      0   2704      0    804      0    149
   Short                0   1119     38    400     18    348     48    200
   eolKeepOut           0   6369      0    415      0    733      0    126

Pin access took 5 min and iteration 0 36 min (while the sign-off run of the
iteration-0 database of run 006 ran beside it on 2 cores), and left 22,500
markers against 26,610, still most on M2. Iteration 1 had brought them to
11,937 at 70% of the die after 37 min when the kernel's out-of-memory killer
stopped the router (31.9 GB resident): scratch IR analyses had been started
beside it, and with the sign-off run the machine's 47 GB were used up. The
pass has to be run again; no routed database of this placement exists.

Only one router runs at a time on this machine, with nothing else large
beside it.

Second start
------------

The pass was started again from the same global-routing database, after its
folder's stamps had been brought up to date for the stamp format of commit
``34a9f9c`` with make itself (``-o`` on every database to rewrite the stamps,
then ``-t``), so that no stage before it ran again. Iteration 0 repeated the
first start exactly (22,500 markers, 12 threads), and iteration 1 took 57 min
beside the CI rehearsal and the sign-off timing run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2182.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing        6     40      0    272      0     41      0     17
   Recheck              3    280      0    210      0     22      0      0
   Short                0     60      2     44      0      8      0      1
   eolKeepOut           0    723      0     72      0     64      0      3
   [INFO DRT-0267] cpu time = 10:15:49, elapsed time = 00:56:44, memory = 29240.77 (MB), peak = 32541.61 (MB)

The markers fell from 22,500 to 2,182 in one iteration, and the pass then
ran to its end: 1,201 after iteration 2, 31 after iteration 3, three M6
markers (two spacing, one short) through the stubborn-tile iterations, and
none after iteration 13, in 163 min in all.

.. code-block:: text

   route: 0 router violations, 0 antenna violations
   Total wire length = 649025 um.
   Total number of vias = 838080.

Finished views
--------------

The build folder was then moved in place of the main one (its stamps, which
now hash paths inside the folder without it, stayed valid), and ``make
final`` finished it:

.. code-block:: text

   SS: setup WNS 25.5 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
   FF: setup WNS 214.8 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -2.7 ps
   utilization 60.6% (cells, taps and macros over the core, fill left out)

   clock     corner   sinks    min ps   mean ps    max ps  skew ps     SRAMs ps
   core_clk  SS       16255     352.9     387.0     463.3    110.4     -12..+23
   hclk      SS          61     140.3     146.1     157.0     16.6            -
   word_clk  SS         504     219.4     229.9     241.6     22.2            -

   vt_share: SLVT is 0.00% of 80618 cells, within 25%

These are the flow's own figures on extracted wires. Setup at SS is 13 ps
better than at global routing, and FF hold misses by 2.4 ps (-2.7 ps in all)
although repair had left an 8 ps margin on estimated wires.

.. image:: 007_routed_layout.png

The cells now fill the core up to the keep-out, which holds no cell.

The floorplan check in CI
-------------------------

CI ran the floorplan and scan check on the global-placement database. With
the lower density, global placement left 16 cells over the hard blockage of
the process monitor's keep-out (``FAIL  no cell or macro in it (16 found
_060236_ _060238_ _060270_)``), which legalization then moved out: the same
check passes on the detailed-placement and global-routing databases of this
run. The check in CI now reads the detailed-placement database.

Sign-off checks on the clean database
-------------------------------------

``signoff run signoff/hmc.toml --only slack,clocks,electrical,routing -j 8``
ran on the finished database, in a folder of its own, at commit ``6be801a``:

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 483 s
           fail hold/func/FF: -0.002354 ns (at least 0), lanes[0].buffer.frame_data[167]_reg/QN to lanes[0].buffer.banks[2].entries[0].entry_word[39]_reg/D; 2 of 35143 endpoints miss, by 0.002684 ns in all
           fail hold/shift/FF: -0.002354 ns (at least 0), ... 2 of 35121 endpoints miss, by 0.002684 ns in all
   OPEN  clocks       20 of 22 items passed, 1553 s
           fail slew/func/TT: 64.138 ps (at most 60), lanes[2].buffer.banks[1].bank.write_data[2]_reg/CLK; 12 of 16820 pins over
           fail slew/shift/TT: 64.138 ps (at most 60), ...; 12 of 16820 pins over
   figures: wire_length_um=6.4903e+05 period_ns=0.9009 setup_slack_ns=0.025457 hold_slack_ns=-0.002354

``electrical`` and ``routing`` failed only on their pending rows, which
nothing failed under any more: slew is met on every pin and the router's
checker and the wire trace find no marker, open or short. Those rows were
removed, and the slack and clock rows now give these figures. Setup is met
at every corner in both modes (+25.5 ps at SS), the port skew of run 008 is
gone, and what is left is 2.4 ps of hold at FF on two endpoints and 4.1 ps
of clock slew on 12 clock pins at TT: the last misses for a repair stage on
the routed database. ``signoff run --only lvs`` then passed as well (7 of 8 items, the eighth
its pending row, since removed; 240 s): the GDS's wires and vias trace to
every pin on the net that the database gives it, with no short. The rest of
the sign-off (DRC, IR, power and the logic checks) has not run on this
database yet.

The project's own checks on its final netlist: the bump feed points equal
the committed ones (``make bumps``), ``SCAN PASS: 16 chains`` (``make
scan-sim``) and ``XCHECK PASS`` from every start state (``make
xcheck-netlist``).
