Run 031: the flush handshake repaired, make signoff from a clean checkout
=========================================================================

``make signoff SIGNOFF_RECORD=1`` ran in a fresh clone of commit 13a148e,
beside the project's folder, with an empty build folder and an empty home
folder, on the machine of runs 022 to 030 (15 cores, 47 GB). It started at
11:42 and built the frozen design through detailed routing, where the
routed repair stopped on a resizer fault. Started again at 17c942b in the
same clone, it built the final database and the late kit, and the late-kit
ECO failed for lack of memory beside a sign-off run that had been started
by hand. The frozen design's sign-off failed ``crossings`` on one entry of
the crossing list, and after the list's correction at c1fce9c it was run
again. The run did not end as one ``make signoff``, and the late-kit ECO
was not signed off.

RTL change and its reason
-------------------------

The RTL freeze rule of the specification asks for the reason of each RTL
change after freeze. Commits 72abcd0 and 13a148e change
``rtl/hmc_async_fifo.sv``, ``rtl/hmc_stream_builder.sv`` and ``rtl/hmc.sv``
for one reason: a failing test of the flush after a reset.

The reason. With revision B0's RTL of commit f1370e6, events that reached
the matrix port after a word reset had fallen were lost and counted in
``DISCARDED``, against the specification's Resets of one domain alone
(``word_rst_n``: a current event that has issued nothing is kept and sent
whole later; output resumes with the next whole event) and its Output FIFO
section (a read side raises its request once its synchronized reset has
ended). Two paths led there:

* One word reset with the block idle. Each read side set its need for a
  flush at the reset's first ``word_clk`` edge, while ``read_reset_seen``
  rose only at the second, so the request rose inside the reset. The
  reset's later edges set the need again, so the read sides refused the
  builder's answer and dropped their requests. The builder, which saw only
  the requests, could not tell a refusal from an answer taken: it went back
  to issuing in the gap, and the next flush freed the events it had issued
  there and counted them as discarded.
* A second word reset, or a word reset after a short core reset, that fell
  as the read sides raised their requests. The builder's copy of the word
  reset was already high at its flush edge, so ``reset_held`` took the new
  reset for the one being answered, and the builder again issued between
  the refusal and the next request.

The change. The FIFO read side's need and request are cleared by the core
reset alone and see the read reset only through ``read_reset_seen``, which
sets the need, so the request rises only once that copy has fallen after
the reset. A read side takes an answer only with a live flag high (low in
reset and in the first edge after it) and no reset seen since it asked,
and its wait falls in the edge that drops the request. The wait reaches
the builder through a new two-flop synchronizer, ORed with the read reset
so that a reset reaches the builder at once. The builder lost
``reset_held`` and ``reset_again``: one cycle after it has seen every
request low and its copy of the word reset low, it drops the acknowledge
and resumes issuing only if no read side still waits; otherwise it drains
again and waits for the requests. The specification (Stream builder,
Output FIFO), findings 27 and 33 of the review table and the crossing list
(``flush_wait``, and the read reset into ``wait_sync``) say so.

The tests. The bench checks in every run that no event which completed at
the port after the latest word reset fell is missing when output resumes.
New tests ``flush_single`` (one word reset with the block idle, four
one-core events offered as soon as it has risen, 24 reset phases and
widths; then twelve word resets in traffic), ``flush_double`` (a second
word reset 2 to 6 word cycles after the first, as the read sides ask) and
``flush_core_word`` (a 3 ns core reset, then a word reset 2 to 6 word
cycles after it) each offer events after the resets and wait for them
whole, and compare every counter with the bench's. Test ``flush`` runs the
three at the rated clocks and then with ``word_clk``, ``core_clk`` and both
at 10 ns, and the sign-off run ``test=resets,flush`` (seed 24) runs it
after the resets test. The bench built with Verilator from commit
13a148e's bench:

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL of f1370e6 (before)
     - RTL of 13a148e (after)
   * - ``flush_single``, ``flush_double``, ``flush_core_word``, seed 31,
       each alone
     - each fails in its first case: no frame within 3 us of the events
       offered after the reset, and output does not resume after the
       bench's recovery resets
     - pass
   * - the twelve sign-off runs
     - ``resets,flush`` seed 24, ``reset_spacing`` seed 9 and
       ``registers`` seed 15 fail (the last two on the new check, for
       example: event 36 tag f7, complete at the port 19.343 ns after
       ``word_rst_n`` fell, is missing); the other nine pass
     - all pass (sign-off command, ``--only lock,design,bench``: 17 of 17
       items)

Before the flush tests joined one run, 80 further runs of the three tests
and of ``reset_spacing`` with four seeds and five clock settings (``word_clk``
at 2.5, 4 and 10 ns, ``core_clk`` at 0.9 and 10 ns) passed on the new RTL
except one: ``reset_spacing`` with both clocks at 10 ns stopped at the
bench's 60 us watchdog, a run too long for the slow clocks, with no other
error. These runs are not part of the sign-off.

The matrix model of the bench now forgets the ``mx_ready`` it sampled when
``core_rst_n`` falls. With ``core_clk`` at 10 ns a 3 ns core reset lies
between two edges, and the release watch had read the ``mx_ready`` sampled
before the reset.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 11:43
     - 62,687 cells, 20,674.6 um2. The core came out 245.86 um wide
       against 245.75 um in run 030, so the outline is 250.182 x
       168.210 um
   * - placement and spares
     - 11:52
     - 71 groups, 1,633 cells, 188.4 um2 (73 and 1,679 in run 030, since
       the groups follow the placement); the floorplan and spare checks of
       ``make check`` on the placed database passed, with spares at 1.70%
       of the logic cells' area and nine in ten registers of every unit
       outside the macro band within 28.0 um of a group
       (``lanes[3].packer``)
   * - clock trees
     - 12:00
     - SS setup +11.2 ps, FF hold +3.8 ps after repair (8,847 hold
       buffers)
   * - global routing
     - 12:10
     - no overflow; SS setup -24.6 ps before repair and +10.0 ps after,
       FF hold +6.4 ps
   * - detailed routing, 12 threads
     - 14:50 (160 min)
     - 0 markers after seven iterations: 22,011, 2,302, 1,275, 33, 1, 1
       and 0
   * - repair on the routed wires, first start
     - 15:04
     - stopped in the timing step's setup repair: rebuffering could not
       build a net's tree from the database's global routes (below)
   * - repair on the routed wires, at 17c942b
     - 15:54
     - SS setup +2.58 ps and FF hold -5.25 ps on the routed wires; after
       three resized buffers and 36 hold buffers, SS setup +15.39 ps and
       FF hold +4.09 ps, 0 router markers (the changed nets' routing took
       33 minutes)
   * - finishing, GDS, picture, clocks, SLVT share
     - 16:00
     - 82,165 cells and 20 macros, utilization 61.1%; SLVT 0.00% of
       82,165 cells; ``core_clk`` skew 64.4 ps at SS over 16,403
       registers, mean insertion 386.5 ps

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_097627_/Y' and net '_053298_' at grid (126825, 116565): found route to 1 pins, expected 3
   Error: route_repair.tcl, 21 RSZ-0074

The routed repair's setup repair had used every move of the resizer. Its
rebuffering builds a net's tree from the global routes that the routed
database holds, and it met a net whose routes reached one of its three
pins, the fault that has stopped the ECO's repair since run 019. Setup met
timing before the step (+2.58 ps at SS). Commit 17c942b gives the frozen
repair the ECO's list, sizing, threshold-voltage and pin swaps only, in
``flow/route_repair.tcl``, which only the repair stage and the stages
after it read. ``make signoff SIGNOFF_RECORD=1`` was then started again in
the same clone, pulled to 17c942b at 15:06. The stage stamps follow the
content of each stage's inputs, which were unchanged up to detailed
routing, so make kept the databases built at 13a148e from synthesis to
detailed routing and ran the repair stage and everything after it.

.. code-block:: text

   repair, before
   func SS: setup WNS 2.58 ps, TNS 0.00 ps, hold WNS 4.71 ps, TNS 0.00 ps
   func FF: setup WNS 180.61 ps, TNS 0.00 ps, hold WNS -5.25 ps, TNS -10.62 ps
   shift FF: setup WNS 574.97 ps, TNS 0.00 ps, hold WNS -5.25 ps, TNS -8.74 ps
   repair, after
   func SS: setup WNS 15.39 ps, TNS 0.00 ps, hold WNS 11.99 ps, TNS 0.00 ps
   func FF: setup WNS 186.85 ps, TNS 0.00 ps, hold WNS 4.09 ps, TNS 0.00 ps
   shift SS: setup WNS 276.12 ps, TNS 0.00 ps, hold WNS 23.45 ps, TNS 0.00 ps
   shift FF: setup WNS 574.95 ps, TNS 0.00 ps, hold WNS 4.28 ps, TNS 0.00 ps

Setup at SS fell from +10.0 ps at global routing to +2.58 ps on the routed
wires, and sizing three buffers raised it to +15.39 ps.

Late-kit ECO
------------

``make latekit eco`` started at 15:59. With the late kit, setup at SS was
-2.18 ps and hold at FF +3.82 ps at the start. The design step added four
cells and resized two, and routing them took from 16:14 to 16:33. The
timing step added two cells and resized seven, and its routing ended at
17:01 with the router's markers mended. The check of the routed nets that
follows ran out of memory: the kernel stopped its OpenROAD session (27.6 GB)
at 17:02, because the frozen design's sign-off run had been started beside
the ECO at 16:28 (see Sign-off), so ``make eco`` failed:

.. code-block:: text

   Error: eco.tcl, 52 checking the routed nets failed, see /work/r031/build/hmc/logs/eco_check.log
   Out of memory: Killed process 10586 (openroad.bin) total-vm:28284192kB, anon-rss:27652028kB

``make eco eco-count`` was started again at 17:10 in the same clone.
It was stopped at 17:35, in its design step's routing, to leave the machine
to the frozen design's second sign-off run (see Sign-off). The late-kit ECO
of release 2.1 is therefore neither built nor signed off in this run.

Sign-off
--------

To let both sign-off runs end within the working session, the frozen
design's run was started by hand at 16:28, beside the late-kit ECO, with
the command that the release script uses (``signoff run signoff/hmc.toml
-j 6 --record``, into ``build/signoff/hmc_frozen``), and the release script
was stopped at 17:04, when it reached its own sign-off stage. The own steps
that the script runs beside the frozen design's sign-off were run with the
same make targets at 17:04: ``bumps`` (the committed feed points are
unchanged), ``scan-sim`` (SCAN PASS on 16 chains), ``xcheck`` and
``xcheck-netlist`` (XCHECK PASS from all-zero, all-one and random flop
states) and ``views`` (check passed, every model figure 0.99 to 1.01 ps on the safe side of the block at SS, TT and FF).

The first run ended at 17:34:

.. code-block:: text

   SIGNOFF FAIL hmc (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
   unlisted/func 1 crossings with no [[crossing]] entry: outputs[3].fifo.write_count[3]_reg (core_clk) to outputs[3].fifo.write_sync.stage[3]_reg (word_clk)

Synthesis merges each FIFO write count's top bit with its Gray code's
register, and in lane 3 the merged register kept the count's name. Commit
c1fce9c adds ``outputs[*].fifo.write_count[3]_reg`` to the synchronizer
entry of the crossing list, with no design change, and the frozen design's
sign-off ran again from 17:35 on the same databases, into
``build/signoff/hmc_frozen2``:

.. code-block:: text

   SIGNOFF PASS hmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ended at 18:25. It passed ``lock`` against the locked limits,
``crossings`` (10 of 10), ``slack`` with ``setup_slack_ns`` 0.015387 at SS
and ``hold_slack_ns`` 0.00409 at FF, ``ir`` with 1.97% on VDD and 2.20% on
VSS at 122.10 mW (89.9 mW of it the macros' estimate), ``clocks`` with
every port skew within its limit (``core_clk`` 27.5 ps against 45.0 ps at
SS), and 71,070 timed endpoints with 32 exceptions. The bench, coverage and
mutant checks ran on the bench of commit c1fce9c, equal to 13a148e's:
99.86% of lines, 99.66% of branches, 28 of 30 mutants and 20 of 20 in
control. The mutant ``~core_acknowledge`` in ``rtl/hmc_regs.sv`` line 185,
which survived in runs 029 and 030, is now caught by ``test=resets,flush``;
the other two survivors are those of run 030. The run wrote its figures to
``runs/signoff.csv``, which is committed with this record. Its ``hmc_eco``
rows are still those of run 030.

Not done in this run
--------------------

* ``make signoff`` as one run from an empty build folder at the final
  commit (c1fce9c or later). The stages through detailed routing were built
  at 13a148e, the repair stage to the late kit at 17c942b, and the sign-off
  run at c1fce9c, whose changes since 13a148e touch only the routed repair
  script and the crossing list.
* The late-kit ECO of release 2.1, its change count, its own simulations and
  views, and its sign-off run.

CI (``bash .ci/run`` in a clean clone with an empty home folder) passed at
commit cd16957 in 15.7 minutes beside the routed repair, and at commit
46c0dd0, which holds this run's figures, in 13.3 minutes alone.
