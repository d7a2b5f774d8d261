Run 018: the late-kit ECO on the frozen final database
======================================================

``make eco`` at commit 0db3888 on the final database of run 017 (the layout
of run 014), with the late kit built by ``make latekit``: the 15 banned cells
(``XOR2xp5``, ``XNOR2xp5``, ``MAJIxp5``, ``AOI333xp33`` and ``OAI333xp33`` in
the L, R and SL flavours) marked ``dont_use`` in all 72 Liberty files, and
wire capacitance raised by 8% on M1 to M4 and 5% on M5 to M7 in the
extraction rules and the layer RC. The frozen database holds none of the
banned cells. The ECO ran in two sessions, with 4 threads for timing and 12
for routing, while the sign-off run of run 017 used 9 cores; it took 23
minutes.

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

``make eco-count`` against the frozen database:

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

On the ECO's netlist, ``make eco-scan-sim`` shifted all 16 chains at their
recorded lengths and inversions (SCAN PASS: 16 chains), and ``make
eco-xcheck-netlist`` passed from all-zero, all-one and random flop states
(XCHECK PASS in each). ``make eco-views`` wrote and checked the ECO's views
in 15 minutes; its models lie from -3.2% to +20.4% of the block's late
arrival, and at FF up to 73.3 ps above its early one (``ol_valid[3]``).
