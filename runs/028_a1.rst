Run 028: revision A1 on a rebuilt A0
====================================

The first build of revision A1. The build folder was empty, and make built
A0 (the frozen design and its late-kit ECO) with the flow of release 1.1,
unchanged since commit c9bdb8e, then the A1 stage on A0's final database. Builds of
A1's bench shared the machine throughout. It started at 02:42.

A0 rebuilt
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 02:49
     - as in run 027
   * - detailed routing, 12 threads
     - 04:40 (90.7 min)
     - 0 markers; the first iteration's 21,977 markers as in run 027
   * - repair, finishing, GDS, picture
     - 05:03
     - utilization 61.2%
   * - late-kit ECO and its count
     - 05:47
     - the same 5 changes as run 027

The ECO's count and timing equal run 027's record line for line:

.. code-block:: text

   logic added, first: hold17837, wire17835, wire17834
   logic resized, first: _056367_, input6039
   eco_count: 5 of 80496 logic instances changed (0.01%), within 5%
   late kit, after the ECO
   func SS: setup WNS 14.85 ps, TNS 0.00 ps, hold WNS 19.99 ps, TNS 0.00 ps
   func FF: setup WNS 210.24 ps, TNS 0.00 ps, hold WNS 3.86 ps, TNS 0.00 ps

``make a0-digest`` then wrote ``eco/a1/a0_layout.digest`` from this ECO's
final database: 1,717,227 records in 706 entries (every instance's name,
master, place, orientation and status in 64 buckets, and every shape on V4
to M9 in 8 x 8 tiles a layer), in 48 s. The digest is thus of this rebuild,
which the lines above tie to release 1.1's layout; run 027's own database
was not kept. Every later A1 stage compares its A0 with it.

The A1 stage
------------

``make a1`` ran from 05:48 to 05:57 (9 min). Its log:

.. code-block:: text

   a1: digest: match (706 entries)
   a1: 19 pins to join, from /work/main/eco/a1/patch.txt
   a1: hclk spare groups 72
   a1: spares used spare_72_and2x2_007, spare_72_ao22x1_003, spare_72_bufx2_108, spare_72_bufx2_109, spare_72_nor2x1_006, spare_72_or2x2_008
   a1: wires of 7 nets destroyed, 15 nets to route: _022334_, _043978_, _043979_, _044074_, _044082_, haddr[0], haddr[1], spare_72_low0, spare_72_low1, a1_haddr_0, a1_haddr_1, a1_lane_0, a1_ctrl_write_next, a1_id_bit_0, a1_id_bit_1
   a1: 0 router markers, 0 beside the routed nets
   func SS: setup WNS 14.85 ps, TNS 0.00 ps, hold WNS 19.99 ps, TNS 0.00 ps
   func FF: setup WNS 210.24 ps, TNS 0.00 ps, hold WNS 3.86 ps, TNS 0.00 ps
   shift SS: setup WNS 261.77 ps, TNS 0.00 ps, hold WNS 22.84 ps, TNS 0.00 ps
   shift FF: setup WNS 558.66 ps, TNS 0.00 ps, hold WNS 3.86 ps, TNS 0.00 ps

The block's worst slacks are A0's. On the paths through the changed nets
(``build/hmc/reports/a1_paths.txt``) the least setup slack is 433.1 ps at SS
(``regs.word_hold[0]_reg`` to ``regs.hrdata[0]_reg``, through the AO22) and
the least hold slack 34.0 ps at FF (``haddr[1]`` to ``regs.ctrl_write_reg``,
through the buffer, the NOR2 and the AND2). The router took three passes
(27, 5, 4 and 0 markers) in the session that holds every other wire.

Three tries of the stage on routed databases before A0 existed
(``5_3_route.odb`` of this run, with a digest of its own) failed and were
fixed:

* the ``hclk`` spare group was not found, because each spare flop's clock
  pin sits on a clock tree net once the tree is built; the stage now follows
  the pin back to its port, as the floorplan check does;
* the spares and their tie nets are ``dont_touch``, and odb refused to
  disconnect their pins (ODB-0370); the stage clears the flag for the change
  and sets it again;
* the check after routing stopped with DRT-0415 ("Net mx_addr[0] already
  has routes"), because the route session left M4 as the top layer in the
  database, and the checker then adds vias up to each M5 port pin; the
  session now sets the flow's layers again before it writes the database.

The detailed router's ``-bottom_routing_layer`` flag is refused in this
OpenROAD (DRT-0509), so the layers come from ``set_routing_layers``.

Stopping on a changed A0
------------------------

``tests/cases/damage_digest.tcl`` moved one filler of A0's final database
by one site into a copy, and the stage, started on that copy, stopped
before any change:

.. code-block:: text

   digest: comparing /var/cache/emmer-hmc/damage/a0_moved.odb with /work/main/eco/a1/a0_layout.digest, 706 entries
     cells 33: expected 7512 records, found 7512, contents differ
   digest: 1 of 706 entries differ
   Error: a1.tcl, 38 a1: A0's final database differs from release 1.1's layout digest, see /work/main/build/hmc/logs/a1_digest.log

The change record
-----------------

``make a1-count`` passed:

.. code-block:: text

   Cells, 483594 in A0, 483594 in A1
     added: 0
     removed: 0
     placed: 0
     moved: 0
     resized (master changed): 0
     orientation changed: 0
     placement status changed: 0
   Signal wire on the 15 changed nets (um, vias by cut layer)
     layer            A0           A1
     V1               61           66
     M2           10.872       49.626
     V2               24          163
     M3            6.279      171.546
     V3                8          104
     M4            6.084      122.622
     M1   +8 -2 shapes (free), 10 of them V1 landings on pins of their own net, 5 passed to another net, 39 inside their cells' pins
     V4 to M9   unchanged (held)
   a1_count: 6 spares used, 10 ties lifted, 6 nets added, 0 removed, 5 cut, 4 joined, 0 rerouted only, 3 other pins reconnected; cells unchanged; masks changed: M1 V1 M2 V2 M3 V3 M4; held unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
   a1_count: PASS

M1 changes, though the route uses M2 to M4 alone. Each new V1 via lands on
M1 with an enclosure 18 x 22 nm, upright, and the pins it lands on are bars
18 nm tall, so the landing reaches 11 nm past the pin. Eight such landings
are new and two are gone, all on pins of the changed nets. The first version
of the count allowed M1 changes at tie nets alone and failed on these; it
now allows a V1 landing on a pin of its own net and fails on any other M1
change. The A0 side has 23.2 um of wire on these nets and A1 343.8 um, most
of it the five nets that now run from the register slave up to group 72,
13 um higher and 10 um to the right, and back.

On a copy of A0 with one legal spare change, one cell moved by a site and
one M5 shape added (``tests/cases/damage_a1.tcl``), the count failed:

.. code-block:: text

   a1_count: FAIL, 1 cell changes, where a metal-only change allows none
   a1_count: FAIL, M1 changed on 1 owners that are no tie net, away from their pins: a1_test_fix
   a1_count: FAIL, held layer M5 changed: +1 -0 shapes
   Error: a1_count.tcl, 800 a1_count: FAIL, 3 rules broken

A1's own steps and sign-off
---------------------------

Beside the sign-off run: ``make a1-scan-sim`` passed on all 16 chains,
``make a1-xcheck`` passed, and ``make a1-xcheck-netlist`` first failed,
because it compared A1's netlist with a trace of A0's RTL (``read ID
484d4301`` against ``484d4302``); the target now names A1's design file and
passed. ``make eco-views`` and ``make a1-views`` wrote both revisions'
views; A1's abstract equals A0's, and ``scripts/port_arcs.py`` found setup
and hold arcs on ``haddr[0]`` and ``haddr[1]`` in all six of A1's models
and none in A0's (it failed there, as it must). ``make a1-bench-on-a0``
passed: A1's bench failed on A0's RTL in the revision run (42 of 75 cases,
among them the ID and every narrow write at offsets 1 to 3) and in the two
registers runs (the ID value), and the other nine runs passed.

``signoff run signoff/hmc_a1.toml -j 8 --record`` ran from 05:58 to about
07:53 beside those steps and a CI run:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 4 of 17271 registers' next states differ from the RTL: lanes[0].encoder.tree_2[26], lanes[0].encoder.tree_2[27], lanes[0].encoder.tree_2[28], lanes[0].encoder.tree_2[29]
           note: 1 registers of the RTL have no partner: lanes[0].encoder.row_code_1[1]
   SIGNOFF FAIL hmc_a1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, record

Setup slack 0.014846 ns at SS, hold 0.003857 ns at FF, IR drop 2.28%,
121.96 mW, mutants 93.3% and 95% in control, the lane-term fault caught.
``--only rtl`` alone gave the same failure. ``rtl`` of the rebuilt ECO
(``signoff/hmc_eco.toml --only rtl``) passed, with lane 3's ``tree_2[29]``
resting on random runs. Synthesis keeps no ``row_code_1[1]`` or
``row_code_1[3]`` of any lane, as it keeps no ``root_code_1[1]``, which
``[[retimed]]`` lists. The patch touches no encoder, so the cause lies in
how the check pairs lane 0's merged register once the register slave
differs; it is not found, and it stands in ``signoff/pending``.
``--record`` wrote A1's figures to ``runs/signoff.csv``.
