Run 024: release 1.0, make signoff from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit 1d0ea39, beside the project's
folder, with an empty build folder and an empty home folder, on the machine
of runs 022 and 023 (15 cores, 47 GB). It started at 05:27 and ended at
08:14, 2 hours 47 minutes later, with ``signoff: not passed: eco eco-count
hmc_eco eco-scan-sim eco-xcheck-netlist eco-views``: the frozen design was
built and gave SIGNOFF PASS, its own steps passed, and the ECO was stopped
by the kernel for memory. Nothing else ran on the machine; its memory was
sampled every 30 s.

A first attempt at commit 0411126, from 04:41, ran beside the ECO's
sign-off run of run 023 and lost its detailed router to the out-of-memory
killer at 05:08 (run 023's record). Commit 1d0ea39 then made ``make
signoff`` start the ECO's sign-off once the frozen design's has ended.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to detailed placement
     - 05:33 (6 min)
     - 62,588 cells after synthesis
   * - clock trees and global routing
     - 05:48 (15 min)
     - no overflow; SS setup +10.6 ps, FF hold +7.1 ps after repair on the
       global routes
   * - detailed routing, 12 threads
     - 07:04 (76.5 min, 35.7 GB peak)
     - 0 markers after six iterations: 21,814, 2,221, 1,125, 26, 1 and 0
   * - repair on the routed wires
     - 07:21 (17 min)
     - design step: 1 slew buffer; timing step: 27 hold buffers; 0 markers
   * - finishing and GDS
     - 07:26 (5 min)
     - setup +16.1 ps at SS, hold +4.2 ps at FF; 80,312 logic cells and
       20 macros, utilization 60.6%
   * - sign-off, ``-j 8``, beside the ECO
     - 08:04 (38 min)
     - SIGNOFF PASS

Every database, the netlist and the DEF equal run 022's byte for byte,
from synthesis through ``6_final.odb``, ``6_final.v`` and ``6_final.def``.
The SPEF differs from run 022's only in its ``*DATE`` line and the GDS in
810 bytes (the time stamps of its structures). Run 021 had shown the stages
up to global routing to repeat; detailed routing and the repair stage on 12
threads repeat too.

The frozen design's sign-off, from its log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1473 s
   PASS  routing      5 of 5 items passed, 1695 s
   PASS  ir           2 of 2 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  clocks       22 of 22 items passed, 2079 s
   PASS  rtl          7 of 7 items passed, 2169 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 022's: setup +16.1 ps at SS and hold +4.2 ps at FF,
clock slew 33.2 ps at TT, ``core_clk`` port skew 35.8 ps and skew 85.3 ps
at SS, static IR drop 1.96% on VDD and 2.27% on VSS at 121.18 mW. In a
clone beside the project's folder, ``lock`` compared the locked limits
and passed, which makes 29 checks against run 022's 28.

ECO
---

The late kit and the ECO's design step ran as in run 023, and so did its
timing step (setup -0.21 ps at SS at its start, five cells resized, one hold
buffer, 86 neighbouring nets rerouted, the same checker markers in rounds 1
and 2). At 07:53 the kernel stopped the session that checks round 3, beside
the frozen design's sign-off run::

   Out of memory: Killed process 26488 (openroad.bin) total-vm:29466556kB,
   anon-rss:28608468kB
   Error: eco.tcl, 52 checking the routed nets failed, see
   /work/rel1/build/hmc/logs/eco_check.log

so ``make eco`` failed, and with it ``eco-count``, the ECO's sign-off and
its own steps. The check loads the whole routed design into the router's
checker (28.6 GB when it was stopped), and the frozen sign-off run beside
it held about 15 GB in its two largest processes (samples of 07:53).

Fix. Commit 1e854b8: ``make signoff`` builds the ECO alone once the frozen
design is built, then signs off the frozen design beside its own steps, and
then the ECO beside its own steps. The ECO no longer runs beside any
sign-off run, and the two sign-off runs never run together.

The ECO part again, in the same folder and in that order, from 08:04, once
the frozen sign-off had ended (the flow and ECO scripts of commits 1d0ea39
and 1e854b8 are the same): ``make latekit eco eco-count`` ended at 08:31
(26 min) with the figures of run 023::

   func SS: setup WNS 6.17 ps, TNS 0.00 ps, hold WNS 21.80 ps, TNS 0.00 ps
   func FF: setup WNS 238.63 ps, TNS 0.00 ps, hold WNS 4.16 ps, TNS 0.00 ps
   eco_count: no instance of the 15 banned cells
   eco_count: 7 of 80332 logic instances changed (0.01%), within 5%
   eco_count: PASS

Its final database, netlist and DEF equal run 023's byte for byte, so the
ECO on a given frozen database repeats too.

Then, as ``make signoff`` now runs it, the ECO's sign-off run, ``-j 7``,
from 08:31 to 09:06 (35 min), beside its own steps:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 164 s
   PASS  slack        42 of 42 items passed, 501 s
   PASS  clocks       22 of 22 items passed, 1632 s
   PASS  routing      5 of 5 items passed, 1679 s
   PASS  ir           2 of 2 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  rtl          7 of 7 items passed, 2098 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 023's: setup +6.17 ps at SS and hold +4.16 ps at FF,
clock slew 34.2 ps at TT, ``core_clk`` port skew 36.0 ps at SS, static IR
drop 1.96% on VDD and 2.28% on VSS at 121.49 mW, 102 nets rerouted,
``eco_changed_pct`` 0.0087.

So both designs gave SIGNOFF PASS on the databases of one clean build, and
every own step passed, but not in one ``make signoff``: the ECO part ran a
second time, by hand, after the first was stopped. With the order of commit
1e854b8 a clean run would take about 1 h 59 min for the frozen design, 26
min for the ECO, 38 min and 35 min for the two sign-off runs: about 3 hours
40 minutes on this machine. That run has not been made.

Own steps
---------

After the frozen sign-off, in the run itself: ``bumps`` (8 VDD and 7 VSS
bumps, the same feed points as ``signoff/hmc.bumps.toml``), ``scan-sim``
(SCAN PASS on 16 chains, 117 s), ``xcheck`` and ``xcheck-netlist`` (XCHECK
PASS on the RTL and on the netlist from all-zero, all-one and random flop
states) and ``views`` (written and checked in 395 s) passed. After the run,
``make clocks`` and ``make vt`` on its final database gave run 022's
figures (``core_clk`` 85.3 ps of skew over 16,255 registers at SS, mean
insertion 363.3 ps; SLVT 0.00% of 80,312 cells).

Beside the ECO's sign-off run: ``eco-scan-sim`` (SCAN PASS on 16 chains),
``eco-xcheck-netlist`` (XCHECK PASS in all four runs) and ``eco-views``
(written and checked in 386 s) passed.

Memory
------

Sampled every 30 s: detailed routing peaked at 36.3 GB used on the
machine (the router's own figure 35.7 GB); the frozen sign-off run beside
the ECO took the machine to 44.5 GB at 07:53, when the ECO's check was
stopped; the ECO's sign-off run beside its own steps peaked at 21.4
GB.
