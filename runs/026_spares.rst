Run 026: spare cells in the frozen flow
=======================================

The frozen flow got a spare-cell stage between global placement and
legalization (``flow/spares.tcl``, commit 0e63975), which places the groups
that the specification's floorplan section plans under Spare cells. This run
built the design with it in the project's own folder, from synthesis to the
final database, and signed it off. It found two faults of the new stage,
which were mended in the flow for the release and by a patch on this run's
repaired database, and it tried the new timing models (commit c9bdb8e).

Spares
------

The stage ran in 17 s on the global placement:

.. code-block:: text

   spares: 73 groups, 1679 cells, 193.7 um2, 1.79% of the 10792.9 um2 of logic cells

A first setting of one group for every 180 um2 of a unit gave 38 groups
(0.93%). The floorplan check then found nine in ten registers of
``lanes[1].packer`` only within 51 um of a group, because one of its k-means
targets fell in the macro band and its group went below the band, 44 um
away. At 120 um2 a group it gave 56 groups, and ``lanes[3].encoder`` was
still at 32.5 um. The stage now adds groups to a domain until nine in ten of
its registers (outside the macro band) lie within 25 um of a target, which
gave the 73 groups. On the legal placement the check reads:

.. code-block:: text

   spare cells
     ok    73 spare groups, 1679 cells named spare_*
     ok    every group holds the mix and 2 tie cells
     ok    spares 193.7 um2, 1.75% of the logic cells' area, planned 1.0% to 2.0%
     ok    no spare of a barred or SLVT cell
     ok    every spare fixed
     ok    every spare input on its group's tie cell
     ok    every spare output open
     ok    every spare flop clocked from a clock port
     ok    no spare in the keep-out, a macro halo or a read-bus channel
     ok    nine in ten registers of every unit outside the macro band within 27.4 um of a spare group (lanes[3].packer), limit 30 um
     info  registers in the macro band up to 68.8 um from a spare group
     ok    no spare flop on a scan chain

The check was run on a copy of the placed database that
``tests/cases/damage_spares.tcl`` damaged in four ways (one spare unfixed,
one moved into the keep-out, one input lifted onto ``core_rst_n``'s net, one
tie cell removed), and failed as it should:

.. code-block:: text

     FAIL  every group holds the mix and 2 tie cells, not 03
     FAIL  every spare fixed, not spare_00_invx2_010
     FAIL  every spare input on its group's tie cell, not {spare_02_tie0/L is not a dont_touch tie} spare_02_nand2x1_005/A ...
     FAIL  no spare in the keep-out, a macro halo or a read-bus channel: {spare_01_dffhqnx1_000 in keep-out}
   check_floorplan: 5 checks failed

``make eco-count`` with the same damaged copy as the ECO and the placed
database as its start failed with ``3 of 1679 spare cells changed`` (one
removed, one moved, one reconnected).

Faults found
------------

The finishing stage stopped on ``finish: 3066 supply pins are not
connected``. ``global_connect`` passes over dont_touch cells, and the spare
gates and tie cells (1,533 of them) were made dont_touch before any
``global_connect`` reached them. The stage now connects the spares to VDD
and VSS before it sets dont_touch and stops on an open supply pin, and the
floorplan check holds every spare to its supplies (on this run's placed
database it reports 3,358 open pins) (commit b50ebd4).

The first sign-off run then failed ``rtl``, ``structure``, ``crossings`` and
``equiv`` in Yosys, and ``make scan-sim`` and ``make xcheck-netlist`` failed
in Verilator and Icarus, all on the same line of the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_tie0' because a signal with the same name was already created

Each tie net had the name of its tie cell. The nets are now named
``spare_NN_lowN``, and the floorplan check refuses a tie net named like an
instance (commit c75e8ce).

To go on with this run, both faults were mended on its repaired database by
a patch outside the flow (the supply pins connected, the 146 tie nets
renamed), and the finishing stage and everything after it ran again. This
run's databases from the spare stage on therefore differ from what the flow
now builds. The release run builds the same design with both fixes in the
flow.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock trees
     - SS setup +15.4 ps, FF hold -2.2 ps before global routing
   * - global routing and repair
     - no overflow; SS setup +10.5 ps, FF hold +8.0 ps (run 025: +10.6,
       +7.1)
   * - detailed routing, 12 threads
     - 0 markers after five iterations: 21,977, 2,370, 1,207, 14 and 0, in
       70.8 minutes (run 025: 59)
   * - repair on the routed wires
     - 16 minutes
   * - finishing
     - SS setup +15.8 ps, FF hold +3.3 ps; 82,007 cells, 20 macros;
       utilization 61.2%

Sign-off
--------

``signoff run signoff/hmc.toml -j 8`` on the patched final database, from
21:05 to 21:43, ended in SIGNOFF PASS with every figure within 2% of the
recorded ones of run 025:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    8 of 8 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 688 s
   PASS  slack        42 of 42 items passed, 1205 s
   PASS  gatesim      22 of 22 items passed, 1818 s
   PASS  ir           2 of 2 items passed, 2198 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The spares needed no entry in the sign-off configuration. ``make scan-sim``
(SCAN PASS on 16 chains) and ``make xcheck-netlist`` (XCHECK PASS) passed on
the same netlist.

What the spares cost, against release 1.0 (run 025, sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - Setup at SS, ``func``
     - +16.1 ps
     - +15.8 ps
   * - Hold at FF
     - +4.2 ps
     - +3.3 ps
   * - Static IR drop, VDD and VSS
     - 1.96%, 2.27%
     - 1.97%, 2.28%
   * - Power, TT, workload
     - 121.18 mW
     - 121.64 mW
   * - Utilization, final, fill left out
     - 60.6%
     - 61.2%
   * - Cell area (sign-off ``cell_area_um2``)
     - 12,691 um2
     - 12,900 um2
   * - Detailed routing
     - 59 minutes
     - 70.8 minutes

Models
------

``scripts/views.sh`` with the new late and early models passed on this
run's final database in 872 s, every model figure 0.99 to 1.01 ps on the
safe side of the block at every corner. ``scripts/views.sh --damage`` on
those views lowered ``hrdata[0]`` in the FF late model to 5 ps under the
block and the check failed on it:

.. code-block:: text

   hrdata[0] at FF: late clock-to-output 165.36 ps on the model, 170.36 ps in the block, optimistic by 5.00 ps
   views: damage test passed, the check failed with status 1 on hrdata[0] at FF

The late-kit ECO was not run on this database. The release run builds it.
