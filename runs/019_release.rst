Run 019: make signoff from a clean checkout, stopped in the ECO
===============================================================

``make signoff`` in a fresh clone of commit fee2426, with an empty build
folder, on a machine with 15 cores and 47 GB and nothing else running. It
started at 09:16 and ended at about 13:30 with exit status 1: the frozen
design was built and signed off, and the ECO stopped in its timing step, so
the ECO's change count, sign-off, simulations and views did not run. The
build folder did not outlive the machine; the figures below were read from
the run's log and reports while it ran.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global routing
     - 36 min
     - no overflow
   * - detailed routing, 12 threads
     - 124 min, about 35 GB
     - 0 markers, 0 antenna violations; 21,767 markers after iteration 0,
       2,097 after iteration 1
   * - repair on the routed wires
     - about 19 min
     - design step: 1 slew buffer (``wire16970``, which split a net of
       130 pins at routing); timing step: 26 hold buffers
   * - finishing and GDS
     - about 7 min
     - setup +17.0 ps at SS, hold +4.0 ps at FF; 80,308 logic cells,
       utilization 60.6%, SLVT 0%; ``core_clk`` skew 82.7 ps at SS, mean
       insertion 362.9 ps
   * - sign-off, ``-j 8``
     - about 62 min
     - SIGNOFF PASS

The sign-off verdict, as the command printed it::

   SIGNOFF PASS hmc: 28 passed; N/A lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone, which holds no comparison copy of the
locked limits; ``frozen`` applies to the ECO's level only. The sign-off
figures: setup slack +0.01701 ns, hold slack +0.004032 ns, power
121.18 mW, wire length 6.4512e5 um, die area 42,074 um2, 62,588 cells after
synthesis. The project's own steps passed: ``latekit`` (29 files changed,
3,059 values, 15 banned cells), ``bumps`` (8 VDD and 7 VSS feed points),
``scan-sim`` (SCAN PASS on 16 chains), ``xcheck`` and ``xcheck-netlist``
(zero, one and random starts) and ``views`` (862 s).

The layout is not byte for byte that of runs 014 and 017: the repair stage of
commit fee2426 is shared with the ECO, whose changes since run 017 moved its
result (26 hold buffers, setup +17.0 ps against +22.8 ps in run 017).

ECO
---

The design step passed: 2 slew buffers and 1 resized cell, no router
markers, setup +3.33 ps at SS with the late kit. In the timing step setup was
+3.17 ps, under the 10 ps margin, so setup repair ran, and it stopped the
session::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'wire16970/Y' and net 'net16954' at grid (154185, 23085): found route to
   1 pins, expected 49

``make signoff`` then reported ``not passed: eco eco-count hmc_eco
eco-scan-sim eco-xcheck-netlist eco-views``.

Diagnosis
---------

The message comes from the resizer's rebuffering, which builds a net's tree
from the global routes that it loads from the database's guides. The net is
the one that the frozen repair's design step split with ``wire16970``; its
49 loads were routed in an incremental session of the repair stage, and the
guides that the ECO's session loaded for it reach one of them. Runs 017 and
018 never reached this code: there, setup after the ECO's design step stayed
above the margin, so setup repair changed nothing. The database was gone
before the guides of that net could be read, so which session left them
short is not established.

Fix
---

Commit a27fc23 gives the ECO's setup repair ``-skip_buffering
-skip_gate_cloning``: the ECO repairs setup by sizing, pin swaps and buffer
removal, which leave the nets' connections as they are and need no tree from
the global routes. The frozen repair keeps every move. The release run is
repeated at that commit (run 020).
