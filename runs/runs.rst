Runs
====

Each row is one run of the flow that decided something. Timing is setup at
SS in mode ``func`` with 5% OCV, 10% on the macros and 3% setup uncertainty;
hold, overflow and DRC are filled in from the stage that measures them. The
record of each run is in this folder under the run's number.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - df02496
     - synthesis
     -
     -
     -
     -
     -
     - 20,666 (62,608 cells)
   * - 002
     - 2db4f83
     - detailed placement
     - -14.2
     - -76.2
     - not run
     - not run
     - not run
     - 21,846 cells and macros
   * - 003
     - 949de06
     - own checks on damaged inputs
     -
     -
     -
     -
     -
     -
   * - 004
     - 659c5e1
     - detailed routing, stopped (scratch copies of the stage scripts, outside make)
     - +9.4 after the tree
     -
     - +29 SS, +12 FF
     - 0
     - stopped by DRT-0255
     -
   * - 005
     - 578eb2f
     - detailed routing, not finished
     - -8.7 at global routing
     - -18.1
     - +32.2 SS, +15.0 FF
     - 0
     - 27,930 markers after the first iteration
     - 92,176 instances
   * - 006
     - 96b1e9c
     - detailed routing, iteration 0 (M2 to M7, 8 ps hold margin)
     - -19.6 at global routing
     - -25.4
     - +18.1 SS, +1.9 FF
     - 0
     - 26,610 markers after the first iteration
     - 85,819 instances
   * - 007
     - a0522ec, density and adjustments as committed next
     - final views, routed clean (a first start stopped out of memory)
     - +25.5 (SS, extracted, flow)
     - 0.0
     - +2.2 SS, -2.4 FF
     - 0
     - 0 router markers, 0 antenna violations
     - 80,618 cells
   * - 008
     - a0522ec (configuration), 34a9f9c (fill)
     - full sign-off on the final database of run 006
     - -8.2 (SS, extracted)
     - -8.2
     - -7.5 FF, -0.7 TT
     - 0
     - 15,858 router markers; DRC 627 markers on 89 windows
     - 12,691 (cells)
   * - 009
     - 3f7192a
     - sign-off DRC on the final database of run 007
     -
     -
     -
     -
     - DRC 161 markers on 89 windows, all from the grid's M5-to-M8 stacks
     -
   * - 010
     - cfb8d1d (grid), on run 006
     - own IR analysis of grid candidates
     -
     -
     -
     -
     - IR 6.39% / 6.60% reproduced; 2.03% / 2.13% predicted
     -
   * - 011
     - 222282a (tree), on run 007
     - tree stage and global routing, scratch
     - +8.5 at global routing
     -
     - +9.1 SS, +7.8 FF
     - 0
     - clock slew 41.9 ps at TT, core_clk skew 77.8 ps
     - 86,219 cells
   * - 012
     - on runs 006 and 007
     - study of the router's first iteration
     -
     -
     -
     -
     - 74% of M2 end-of-line spots inside one cell
     -
   * - 013
     - on run 007
     - late-kit extraction of the frozen layout
     - +17.0 (SS, extracted)
     - 0.0
     - +1.4 SS, -3.3 FF
     -
     - 9 slews over 320 ps
     -
   * - 014
     - 222282a, repair stage of 0649ea1
     - final views; sign-off slack, clocks, electrical, routing, DRC, LVS, power, IR, rtl and equiv pass
     - +22.8 (SS, extracted)
     - 0.0
     - +17.8 SS, +4.1 FF
     - 0
     - 0 router markers, 0 antenna violations
     - 80,360 cells
   * - 015
     - 231c7a8, on run 007
     - late-kit ECO, stopped by its timing check
     - +18.08 (SS, late kit)
     - 0.0
     - -3.04 SS, -9.81 FF
     -
     - 0 router markers; 98 cells changed
     -
   * - 016
     - fcb05ba, on run 007
     - late-kit ECO in two sessions, stopped at routing
     - +18.13 (SS, late kit, start)
     - 0.0
     - -9.94 FF after the design step
     -
     - 3 nets left unrouted; 86 cells changed
     -
   * - 017
     - 0db3888, on run 014's routed database
     - repair and finishing stages; full sign-off run, SIGNOFF PASS
     - +22.8 (SS, extracted)
     - 0.0
     - +17.8 SS, +4.1 FF
     - 0
     - 0 router markers; sign-off DRC passes
     - 80,360 cells (run 014's DEF and netlist)
   * - 018
     - 0db3888, ac3ba4e and 10dfb88, on run 017
     - late-kit ECO in three versions; full sign-off of the second fails routing (2 markers), of the third SIGNOFF PASS
     - +11.7 (SS, late kit)
     - 0.0
     - +18.8 SS, +4.4 FF
     -
     - 0 router markers; 2 cells added
     - 80,362 cells
   * - 019
     - fee2426, clean clone
     - ``make signoff``: frozen design SIGNOFF PASS; ECO stopped in setup repair (RSZ-0074)
     - +17.0 (SS, extracted); ECO +3.17 (SS, late kit)
     - 0.0
     - +4.0 FF
     - 0
     - 0 router markers, 0 antenna violations
     - 80,308 cells
   * - 020
     - a27fc23, clean clone
     - ``make signoff``, every step: both sign-offs SIGNOFF FAIL on one M3 corner-spacing marker; the ECO's also on ``record``
     - +22.5 (SS, extracted); ECO +13.8 (SS, late kit)
     - 0.0
     - +4.0 FF; ECO +4.0 FF
     - 0
     - 0 router markers; 1 marker in sign-off's routing check
     - 80,344 cells; ECO 14 changed
   * - 021
     - 1a1a40c and f5ee415, scratch
     - two builds from the same inputs part at mirroring in detailed placement; with mirroring in a session of its own they agree through global routing
     - +10.6 (SS, global routing)
     - 0.0
     - +7.1 FF
     - 0
     -
     -
   * - 022
     - f5ee415, clean clone; ECO tries at d44cbe5, 959927b, 2116274 and dab5b78 on its frozen database
     - ``make signoff``: frozen design SIGNOFF PASS; ECO stopped in setup repair (RSZ-0074), then on router markers in later tries
     - +16.1 (SS, extracted); ECO +10.2 (SS, late kit, in repair)
     - 0.0
     - +4.2 FF
     - 0
     - 0 router markers; sign-off DRC passes; ECO tries left 12, 8 and 10 markers (the second stopped by hand)
     - 80,312 cells
   * - 023
     - 8b4d976 on run 022's frozen database, scratch
     - checker boxes: 352 markers in a 150 x 80 um box of the signed-off database, none of the first 60 again in a 6 um box; the ECO completes
     - ECO +6.17 (SS, late kit, extracted)
     - 0.0
     - ECO +4.16 FF
     -
     - ECO 0 router markers after three rounds
     - ECO 7 of 80,332 logic instances changed
   * - 024
     - 1d0ea39, clean clone; the ECO part again in the same folder, in the order of 1e854b8
     - ``make signoff``: frozen design SIGNOFF PASS and its own steps passed; the ECO's route check stopped for memory beside the frozen sign-off; run again after it, the ECO SIGNOFF PASS and its own steps passed
     - +16.1 (SS, extracted); ECO +6.17 (SS, late kit)
     - 0.0
     - +4.2 FF; ECO +4.16 FF
     - 0
     - 0 router markers; databases equal to runs 022 and 023 byte for byte
     - 80,312 cells; ECO 7 changed
   * - 025
     - 63c20b7, clean clone; release 1.0
     - ``make signoff``: frozen design and ECO both SIGNOFF PASS, every own step passed, in 3 h 13 min
     - +16.1 (SS, extracted); ECO +6.17 (SS, late kit)
     - 0.0
     - +4.2 FF; ECO +4.16 FF
     - 0
     - 0 router markers; databases equal to runs 022 to 024 byte for byte
     - 80,312 cells; ECO 7 changed
   * - 026
     - 0e63975 to c9bdb8e, project folder
     - spare cells added; finished after a patch for two faults of the spare stage; frozen design SIGNOFF PASS
     - +15.8 (SS, extracted)
     - 0.0
     - +3.3 FF
     - 0
     - 0 router markers
     - 82,007 cells with 1,679 spares
   * - 027
     - c9bdb8e, clean clone; release 1.1
     - ``make signoff SIGNOFF_RECORD=1``: frozen design and ECO both SIGNOFF PASS, every own step passed, in 3 h 47 min
     - +15.8 (SS, extracted); ECO +14.8 (SS, late kit)
     - 0.0
     - +3.3 FF; ECO +3.9 FF
     - 0
     - 0 router markers
     - 82,155 cells with 1,679 spares; ECO 5 changed
   * - 028
     - 183b86a to 717845a, project folder
     - A0 rebuilt (ECO equal to run 027), digest written; A1 stage, ``a1-count`` and A1's own steps passed; A1 sign-off 29 passed, ``rtl`` failed
     - +14.8 (SS, late kit)
     - 0.0
     - +3.9 FF
     - 0
     - 0 router markers
     - no cell changed; 6 spares used
   * - 029
     - 0692f24 to 69522c8, clean clone
     - revision B0, make signoff from a clean checkout: four starts; the fourth through detailed routing into the routed repair's timing step, stopped at the session's end
     - +9.65 routed, before the timing step
     - 0.0
     - -16.32 FF before the timing step's 173 hold buffers
     - 0
     - 0 after seven iterations
     - 20,666 synthesized (62,155 cells)
   * - 030
     - c42880e, clean clone; sign-off runs at 0635613
     - revision B0, release 2.0: ``make signoff SIGNOFF_RECORD=1`` built the frozen design and the ECO, own steps passed; first sign-off failed ``crossings`` on the list, then SIGNOFF PASS after its correction
     - +16.3 (SS, sign-off); ECO +18.2 (SS, late kit, sign-off)
     - 0.0
     - +4.1 FF; ECO +4.3 FF (sign-off)
     - 0
     - 0 router markers
     - 81,376 cells with 1,679 spares; ECO 3 changed
   * - 031
     - 13a148e to c1fce9c, clean clone
     - revision B0, release 2.1 (flush repair): ``make signoff SIGNOFF_RECORD=1`` built the frozen design (routed repair mended at 17c942b); the late-kit ECO ran out of memory beside a sign-off run started by hand and was not built; frozen sign-off failed ``crossings`` on the list, then SIGNOFF PASS after its correction
     - +15.4 (SS, sign-off)
     - 0.0
     - +4.1 FF (sign-off)
     - 0
     - 0 router markers
     - 82,165 cells with 1,633 spares
   * - 032
     - cc73069, clean clone
     - revision B0, release 2.1: one ``make signoff SIGNOFF_RECORD=1`` from an empty build folder, every step passed in 7 h 13 min; frozen design equal to run 031's (same final DEF); SIGNOFF PASS for the frozen design and its late-kit ECO
     - +15.4 (SS, sign-off); ECO +14.1 (SS, late kit, sign-off)
     - 0.0
     - +4.1 FF; ECO +3.9 FF (sign-off)
     - 0
     - 0 router markers
     - 82,165 cells with 1,633 spares; ECO 15 changed
