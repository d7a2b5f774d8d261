Run 018: the late-kit ECO on the frozen final database
======================================================

``make eco`` on the final database of run 017 (the layout
of run 014), with the late kit built by ``make latekit``: the 15 banned cells
(``XOR2xp5``, ``XNOR2xp5``, ``MAJIxp5``, ``AOI333xp33`` and ``OAI333xp33`` in
the L, R and SL flavours) marked ``dont_use`` in all 72 Liberty files, and
wire capacitance raised by 8% on M1 to M4 and 5% on M5 to M7 in the
extraction rules and the layer RC. The frozen database holds none of the
banned cells. The ECO ran twice: at commit 0db3888, and at commit ac3ba4e
after its first sign-off run. Each ran in two sessions, with 4 threads for
timing and 12 for routing, and took 23 and 24 minutes.

.. code-block:: text

   eco: design step, cells added 1, resized 0, removed 0
   eco: 0 router markers
   eco: timing step, cells added 1, resized 0, removed 0
   eco: 0 router markers
   banned cells 0

The design step buffered one net over the slew limit (``_003637_``, with
``wire17755``, an ``HB1xp67_ASAP7_75t_R``). The timing step found one hold
miss below the 4 ps margin at FF, on a scan input (the ``SI`` of a register
of ``intake.lanes[3]``), and buffered it with ``hold17756``, an
``HB4xp67_ASAP7_75t_R``. Setup at SS stayed above the 10 ps margin, so setup
repair changed nothing.

.. list-table::
   :header-rows: 1

   * - Extracted, late kit
     - Frozen database, installed kit (run 017)
     - Frozen database, late kit
     - After the ECO, late kit
   * - func, setup WNS at SS
     - +22.83 ps
     - +11.76 ps
     - +11.73 ps
   * - func, hold WNS at SS
     - +17.82 ps
     - +18.80 ps
     - +18.80 ps
   * - func, hold WNS at FF
     - +4.05 ps
     - +3.73 ps
     - +4.40 ps
   * - shift, hold WNS at FF
     - +4.23 ps
     - +4.40 ps
     - +4.40 ps
   * - ``core_clk`` insertion and skew at SS (``make clocks``)
     - 371.1 ps, 81.7 ps
     -
     - 377.1 ps, 81.1 ps

The raised capacitance cost 11.1 ps of setup at SS, against the 8.5 ps that
run 013 measured on run 007 and the 26.7 ps of the plan's estimate.

``make eco-count`` against the frozen database, the same for both runs:

.. code-block:: text

   eco_count: 488941 instances at the start, 488938 after the ECO
                   start     added   removed   resized     moved
     logic         80380         2         0         0         0
     physical     408561         6        11         1         0
   eco_count: no instance of the 15 banned cells
   eco_count: 2 of 80380 logic instances changed (0.00%), within 5%
   eco_count: PASS

The physical changes are fill cells that refill took out of and put back
around the two new buffers.

First sign-off run
------------------

``signoff run signoff/hmc_eco.toml --record -j 6`` on the first ECO ended in
SIGNOFF FAIL after 95 minutes, on three checks, while the frozen design's
sign-off and then a routing experiment shared the machine:

.. code-block:: text

   FAIL  routing  fail rules/Corner_Spacing/M2: 1 ... _002226_ and net17739 at 127.179 21.195 um
   FAIL  drc      fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                  at (127.18, 21.20) in hmc; stock blocks have none
   FAIL  rtl      fail registers: 7504 of 16945 registers' next states differ from the RTL
   PASS  the other 25 checks, among them frozen, slack, electrical, clocks, ir,
         gatesim, lvs and goals (eco_changed_pct 0.0025)

The marker lies between ``net17739``, the net from the new slew buffer to
input ``C`` of the cell ``_062802_`` (an ``AND4x1``), and ``_002226_``, the
held net on its input ``B``, 54 nm away. The router reported no marker, and
OpenROAD's own checker (``drt::check_drc`` over a box around the spot) found
none there either, with every net back to normal. Two input pins of one cell
are where the router's markers gather (run 012); holding one side fixed left
the router only the other to move. The ECO now destroys the wires of each
net that shares a cell with a net to be routed, and routes them together
(commit ac3ba4e): 8 nets in the design step and 17 in the timing step; clock
nets, nets with a non-default rule, nets of more than eight pins and nets
without guides keep their wires. The repair stage of the frozen flow keeps
its behaviour, which passed sign-off in runs 014 and 017.

The ``rtl`` check of that run disagrees with itself: 473 RTL registers and
76 netlist registers are reported without a partner under the same names,
and the netlist's register names equal those of the frozen design, where the
check passes. The machine was out of memory shortly before (under 2.5 GB
free, when the routing experiment was stopped). ``signoff run
signoff/hmc_eco.toml --only rtl`` on the same ECO database, alone on the
machine, passed 7 of 7 in 10 minutes. The cause is not found; the full run
below is the verdict.

Second ECO and its sign-off
---------------------------

The second ECO added the same two buffers, with 0 router markers in both
steps, and the same timing as the first (setup +11.73 ps at SS, hold
+4.40 ps at FF, late kit). ``make clocks`` on it gives ``core_clk`` 377.1 ps
of mean insertion and 81.1 ps of skew at SS, ``word_clk`` 222.6 and 19.1 ps,
``hclk`` 164.5 and 22.0 ps.

On the second ECO's netlist, ``make eco-scan-sim`` shifted all 16 chains at
their recorded lengths and inversions (SCAN PASS: 16 chains), and ``make
eco-xcheck-netlist`` passed from all-zero, all-one and random flop states
(XCHECK PASS in each). ``make eco-views`` wrote and checked its views in 18
minutes; the models lie from -3.2% to +20.4% of the block's late arrival, and
at FF up to 73.3 ps above its early one (``ol_valid[3]``).

``signoff run signoff/hmc_eco.toml --record -j 10`` at commit ac3ba4e on the
second ECO, beside the CI rehearsal, ended in SIGNOFF FAIL after 68 minutes:

.. code-block:: text

   PASS  lock design size structure equiv frozen grid lvs placement crossings
   PASS  electrical parasitics slack corners macros coverage bench exceptions
   PASS  constrained clocks sdc power gatesim ir drc mutants rtl goals
   FAIL  routing  fail rules/Corner_Spacing/M2: 2 ...: _001264_ and net4879 at
         242.293 130.851 um, _029530_ and _029531_ at 245.209 155.079 um
   figures: setup_slack_ns=0.011734 hold_slack_ns=0.004402 power_mw=121.49
            eco_changed_pct=0.0024882
   SIGNOFF FAIL hmc_eco (not signed off): 28 passed; failed: routing

``rtl`` passes on the full run this time (7 of 7), as it did alone, so the
first run's ``rtl`` failure did not come from the design. Static IR drop is
1.96% on VDD and 2.28% on VSS at 121.49 mW, clock slew 37.1 ps at TT and
``core_clk`` port skew 36.4 ps at SS.

The first marker is gone, and two new ones stand further out: ``_001264_``
and ``_029530_`` are among the 17 nets that the timing step rerouted beside
the hold buffer, and ``net4879`` and ``_029531_`` were held. OpenROAD's
checker (``drt::check_drc`` over a box around each spot of the finished
database) reports both as corner spacing on M2, while the router, which saw
the held nets as special wires, reported none. Rerouting the neighbours moved
the conflict outwards and did not remove it. Third ECO: the routed nets checked
----------------------------------

At commit 10dfb88 the ECO keeps the neighbours' rerouting, and after
each route session checks the surroundings of every routed net (its wires'
extent and 1 um more) with OpenROAD's checker, in a session of its own on
the written database; the nets of each marker that touches a routed net are
routed again together, in up to three rounds. A check inside the route
session itself, tried first, found neither marker of the second run on the
same geometry: the checker there keeps the router's view of the held nets as
special wires. Run alone on the second ECO's database, the check reports
both:

.. code-block:: text

   {Corner Spacing} {_001264_ net4879} {242.285 130.842}
   {Corner Spacing} {_029530_ _029531_} {245.201 155.070}

``make eco`` at commit 10dfb88 (22 minutes for the timing step) added the
same two buffers. The design step's check found nothing around its 10
routed nets. In the timing step the check found the two markers of the second
run around its 19 routed nets, and the second round, which routed their four
nets again with the rest, left none around 21 nets:

.. code-block:: text

   route: 2 markers from the checker around 19 routed nets in 1 boxes
   eco: Corner Spacing at 242.285 130.842 between _001264_, net4879; routing them again
   eco: Corner Spacing at 245.201 155.070 between _029530_, _029531_; routing them again
   route: 0 markers from the checker around 21 routed nets in 1 boxes
   eco: 0 router markers
   func SS: setup WNS 11.73 ps; func FF: hold WNS 4.40 ps (late kit)
   eco_count: 2 of 80380 logic instances changed (0.00%), within 5%

``signoff run signoff/hmc_eco.toml --only routing,drc --out
build/signoff/eco_routing -j 14`` on the third ECO took 15 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 767 s
   FAIL  routing      5 of 6 items passed, 869 s
         fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row
         hmc_eco:routing:rules/Corner_Spacing/M2: remove the row

Every routing rule passes; the one failure is the pending row of the second
ECO's markers, which is now removed. The third ECO's full sign-off run has
not run; its other figures may differ from the second ECO's by the rerouted
nets' wires. The repair stage of the frozen flow keeps neither the
neighbours' rerouting nor the check, and passed sign-off's routing check in
runs 014 and 017.

Full sign-off run of the third ECO
----------------------------------

``signoff run signoff/hmc_eco.toml --record -j 12`` at commit a9f21ac on the
third ECO, with its scan, four-state and views runs beside it, took 60
minutes and ended in SIGNOFF PASS. Its figures equal the second ECO's in
``runs/signoff.csv`` (setup 11.734 ps, hold 4.402 ps, 121.49 mW):

.. code-block:: text

   PASS  lock size structure design equiv placement frozen lvs crossings grid
   PASS  parasitics electrical slack corners macros bench power coverage
   PASS  gatesim ir drc mutants routing constrained clocks exceptions sdc rtl
   PASS  goals (eco_changed_pct 0.0025)
   SIGNOFF PASS hmc_eco: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

Static IR drop is 1.96% on VDD and 2.28% on VSS, clock slew 37.1 ps at TT and
``core_clk`` port skew 36.4 ps at SS. On its netlist ``make eco-scan-sim``
(SCAN PASS: 16 chains) and ``make eco-xcheck-netlist`` (XCHECK PASS from
every start state) pass, and ``make eco-views`` wrote and checked its views
in 15 minutes (models from -3.2% to +20.4% of the block's late arrival).
