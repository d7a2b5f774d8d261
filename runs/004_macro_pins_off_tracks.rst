Run 004: detailed routing stopped at SRAM pins
===============================================

The clock tree, global routing and detailed routing stages were first run
outside make, from scratch copies of the stage scripts of commit 659c5e1, on
the placed database of run 002. The tree and global routing completed: after the
tree and repair, setup WNS at SS was +9.4 ps, hold WNS +29 ps at SS and
+12 ps at FF, and global routing had no overflow. Detailed routing then
stopped in its first iteration, four times in a row, at 20% of the design:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term lanes\[0\].buffer.banks\[2\].bank.ram/rd_out[0]
   [ERROR DRT-0255] Maze Route cannot find path of net lanes\[3\].buffer.banks\[3\].bank.read_data\[13\] in worker of routeBox ( 183540 79800 ) ( 187530 83790 ).
   Error: detail_route.tcl, 12 DRT-0255

Cause
-----

The router warned (DRT-0419) on every signal pin of the upper banks and of
the index macros, 139 pins on each bank and up to 65 on each index, and on
none of the lower banks. M4 tracks lie at y = 0.012 + 0.048k um. Each macro's
signal pins are 0.024 um squares on M4 whose centres lie 0.012 um above a
multiple of 0.048 um from the macro's origin, so a macro's pins are on tracks
only when its origin is a multiple of 0.048 um. The floorplan snapped macros
to the 0.27 um rows alone. The lower banks, at y = 32.40 um, happened to be
on tracks. The upper banks, at 76.41 um, were 0.042 um off and the index
macros, at 119.34 um, 0.012 um off. The router reaches such a pin only by a
jog inside the 1.08 um halo, and where the jog met another net's access it
gave up with DRT-0255. In the scratch runs, moving the cells wired to a
macro from its far side to the side its pins face changed nothing, which
agrees with this cause. A run with the router's tile grid shifted was cut
short by the end of the session and gave no result.

Fix
---

The floorplan now raises each macro row by row until its pins sit on M4
tracks, and stops if a macro is still off them. The upper banks move up to
77.76 um and the index macros to 120.96 um. The index keeps its other
condition, that one M8 pair of each net crosses it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Macros with pins off M4 tracks
     - 12 of 20
     - 0
   * - DRT-0419 warnings on macro pins
     - over 1,000 (message limit)
     - 0
   * - Detailed routing
     - stopped by DRT-0255 in iteration 0
     - see run 005
