Run 002: first floorplan and placement
======================================

``make report`` on the synthesis of run 001: floorplan, scan-flop swap, power
grid, global placement with 16 scan chains stitched by location, detailed
placement and a timing report at SS in ``func``.

Floorplan
---------

.. code-block:: text

   die_um 250.128 168.210
   keepout_um 203.418 0 250.128 47.250
   cell_area_um2 9357.4
   macro_area_um2 11587.0
   utilization_pct 51.99
   utilization_with_scan_pct 55.03

The outline is 3:2 at 52% utilization as synthesized. The four lane clusters
stand left of the keep-out on the 30 um bottom band, each index macro
unrotated above its cluster, and the picture ``002_placement.png`` shows them.
The 14 core-clock chains hold 1,160 or 1,161 flops each, the ``word_clk``
chain 500 and the ``hclk`` chain 57.

Timing
------

.. code-block:: text

   corner SS, mode func, derates 0.95/1.05 (macros 0.90/1.10)
   placement parasitics: WNS -14.2 ps, TNS -76.2 ps
   global route parasitics: WNS -24.6 ps
   global route, late kit capacitance (M1-M4 x1.08, M5-M7 x1.05): WNS -51.4 ps, change -26.7 ps

The eight failing endpoints are the lane 0 bank 0 address registers and its
data clock gate. Their paths start at the write-queue occupancy flags of the
same lane and run through the bank arbitration. The scan-out ports of two
chains sit within 5 ps of zero slack. The placed WNS of -14.2 ps is within
the 45 ps (5% of the period) that the trial netlist allows, so no RTL change
was made for it. The late kit's extra wire capacitance costs about 27 ps on
the worst path, so the frozen design needs that much setup margin after
routing.

Not checked in this run: hold, routing and every sign-off check after
placement.
