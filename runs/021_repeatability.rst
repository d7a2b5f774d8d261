Run 021: the frozen stages do not repeat on the same inputs; mirroring is the cause
==================================================================================

Runs 019 and 020 built the frozen design from the same RTL and the same
stage scripts up to detailed routing, yet the router's first iteration left
21,767 and 22,062 markers and repair added 26 and 28 hold buffers, so that
the late-kit ECO changed a different number of instances on each and its
``record`` figure could not hold. This run finds where two builds from the
same inputs part, and removes the cause. Scratch analyses in clones of
commits 1a1a40c and f5ee415, on this machine; no sign-off run.

Where two builds part
---------------------

A ``make signoff`` at commit 1a1a40c (stopped in detailed routing, to make
room for the release run at the fixed commit) and a second clone of the same
commit building to global routing beside it. Stage by stage, byte for byte
(``cmp``):

.. list-table::
   :header-rows: 1

   * - Database
     - The two builds
   * - ``1_synth.v``
     - identical
   * - ``2_floorplan.odb``, ``3_pdn.odb``, ``3_5_gplace.odb``
     - identical
   * - ``4_place.odb``
     - differ
   * - ``5_1_cts.odb``, from one and the same ``4_place.odb``
     - differ

The two logs of detailed placement agree line for line except::

   < [INFO DPL-0020] Mirrored 26851 instances
   > [INFO DPL-0020] Mirrored 26849 instances
   < [INFO DPL-0022] HPWL after           513279.9 u
   > [INFO DPL-0022] HPWL after           513280.0 u

and the two logs of the clock-tree stage, given the same placed database,
agree except for ``Mirrored 34048 instances`` against ``34050`` and the HPWL
after it. Design repair, the clock trees, timing repair and legalization
repeat; ``optimize_mirroring`` does not.

Diagnosis. ``optimize_mirroring`` visits candidate cells in an order taken
from a table of nets keyed by their place in memory, and mirrors each cell
whose wires it shortens given the cells mirrored before it, so that a
different order mirrors different cells. In the stage's session the repair
before it ran on four threads, and the nets' places in memory then differ
from run to run. Two runs of the placement script with address-space
randomization switched off (``setarch -R``) still differed (26,851 and
26,850 cells), so the threads, not the randomization, set the order. Two
sessions that only read a placed database and run ``optimize_mirroring`` on
one thread gave byte-identical results, with and without randomization.

Fix
---

Commit f5ee415: the placement and clock-tree stages write their legal
placement, run ``optimize_mirroring`` on it alone, on one thread, in a new
session (``flow/mirror.tcl``), and set the orientations that it lists by
instance name (``mirror_cells`` in ``flow/settings.tcl``). Mirroring shortens
the wires as before (HPWL -1.4% at detailed placement, -1.9% after the clock
trees).

Two builds of commit f5ee415 side by side, from the same global placement:

.. code-block:: text

   4_place.odb     identical   26,850 cells mirrored in both
   5_1_cts.odb     identical   34,049 cells mirrored in both
   5_2_groute.odb  identical   in both: SS setup WNS 10.6 ps, hold 21.4 ps;
                               FF setup WNS 244.2 ps, hold 7.1 ps

The same held for later builds of this flow: run 022's clean build gave
the same ``4_place.odb``, ``5_1_cts.odb`` and ``5_2_groute.odb`` as these
two, and a CI run of commit bb5f5e0 (``bash .ci/run`` in a clean clone,
beside the function checks) the same ``4_place.odb``.

Not checked here: whether detailed routing (12 threads), the repair stage on
the routed wires and the ECO repeat, since two routers side by side do not
fit this machine's memory (34 GB peak each). Run 022 is a clean build of
this commit.
