Run 017: the repair stage in two steps, with guides kept
========================================================

``make build/hmc/6_final.gds`` at commit 0db3888 on the routed database of
run 014 (``5_3_route.odb``). Only the repair stage and the finishing stage
ran again: the repair script now runs design repair and timing repair in
separate sessions through the procedure that the ECO uses, and its route
session gives every held net back its guides as well as its wires.

Cause
-----

The ECO's timing step of run 016 left three nets open. Read on its placed
database (``eco/placed.odb`` of run 016), the three nets had neither wires nor
guides, and each joins a register's ``QN`` to the input of a hold buffer that
the step had added:

.. code-block:: text

   noguide _001935_ pins 2  hold18202 A, lanes[0].buffer.banks[3].entries[1].entry_word[57]_reg QN
   noguide _010931_ pins 2  hold18177 A, lanes[0].buffer.banks[3].entries[1].entry_word[38]_reg QN
   noguide _010934_ pins 2  hold18162 A, lanes[0].buffer.banks[3].entries[1].entry_word[35]_reg QN

Counting guides on the databases showed where they went:

.. code-block:: text

   5_3_route.odb (run 014)      guided 80545  unguided     0
   5_4_repair.odb (run 014)     guided    40  unguided 80526
   6_final.odb (run 014)        guided    40  unguided 80526
   eco/design.odb (run 016)     guided    12  unguided 80804

The route session of the repair steps clears the guides of every net that it
holds as a special net, because the router takes a guide without wires to
its pins as an error, and it gave the nets back their wires only. The global
router's incremental update destroys the wires of every net whose pins
changed, and routes again only those whose pins moved to other grid cells
(``updateDirtyNets`` in OpenROAD's global router); a net whose new pin lies
in the same cell as the old one keeps its old guides and no wires. Without
guides, such a net was left open, and the detailed router reported no marker
for it. A second incremental round that reconnected one pin of each of the
three nets, tried on that database, gave them no guides either, as the
cells of their pins were still the same.

Fix
---

The route session now records each held net's guides, with their congestion,
terminal and jumper flags, and creates them again when it gives the net back
its wires; a guide so restored equals the original in every field (seen on
one net of ``5_3_route.odb``). After incremental global routing, a net with
pins to join and neither wires nor guides stops the step with its name.

Result
------

The design step found nothing to repair and wrote its start unchanged; the
timing step added the same 21 hold buffers as run 014 and routed them with no
router marker. The final DEF and netlist are byte for byte those of run 014,
so run 014's layout, figures and sign-off results stand for run 017:

.. code-block:: text

   repair: design step, cells added 0, resized 0, removed 0
   repair: timing step, cells added 21, resized 0, removed 0
   repair: 0 router markers
   func SS: setup WNS 22.83 ps, hold WNS 17.82 ps
   func FF: setup WNS 238.20 ps, hold WNS 4.05 ps
   shift FF: hold WNS 4.23 ps
   cmp 6_final.def and 6_final.v with run 014: equal

Sign-off
--------

``signoff run signoff/hmc.toml --record -j 9`` at commit 0db3888 on the
final database of run 017, in one piece, while the ECO of run 018 and its
views shared the machine. It took 63 minutes and ended in SIGNOFF PASS, and
wrote its 15 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock  size  design  structure  equiv  crossings  grid  lvs
   PASS  placement  bench  parasitics  electrical  corners  coverage
   PASS  slack (42 of 42)  power  macros  ir  gatesim (22 of 22)  drc
   PASS  mutants  routing  constrained  clocks  exceptions  sdc  rtl  goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   figures: setup_slack_ns=0.02283 hold_slack_ns=0.004054 power_mw=121.17
            wire_length_um=6.4514e+05 die_area_um2=42074 synth_cells=62588
   SIGNOFF PASS hmc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``make views`` on the same database wrote and checked every view in 18
minutes; ``make scan-sim`` and ``make xcheck-netlist`` were not run again,
since the netlist equals run 014's, on which both pass.
