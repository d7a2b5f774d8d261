Hit-map compressor integration
==============================

``hmc`` is delivered to the chip as one hard block on ASAP7, revision B0.
It is a rectangle of 250.182 x 168.210 um that holds 20 SRAM macros and
82,165 cells (taps and fill left out, run 031). Its
signal pins are on the top, left and bottom edges, a corner is left free for
the chip's process monitor, and its supplies are on the M9 straps of its own
power grid.

B0 is built by the scripts and settings of revision A0, so its floorplan,
pin order, power grid, bumps, clock structure and spare cells are made the
same way as A0's. The scripts size the core from the synthesized cell area,
which came out slightly larger in run 031 (9,366.0 um2 of standard cells
against 9,357.2 um2 in run 029). B0's outline is therefore one site
(0.054 um) wider than A0's 250.128 um, and the core's right edge and the
whole keep-out lie 0.054 um further right. The height and the size of the
keep-out are as in A0, and so is every signal pin apart from those of output
lane 3 (see Pins).

Figures name the run that produced them. Runs up to 028 were made on
revision A0, and runs 029 to 032 on B0, of which run 029 still had A0's
outline. Run 032 built the frozen design again from the same inputs, at one
commit, and its final DEF is byte for byte that of run 031, so run 031's
figures of the frozen design hold for both. The outline, keep-out and pin
figures below are from the final DEF of run 031, and the later sections
give run 031's figures wherever that run has produced them, and run 032's
for the late-kit ECO and the keep-out as read from the final GDS.
Some later sections still give A0 figures, each named with its run:
Constraints at the ports (the ``mx_valid`` example) and Revision B0 (the
arrival and hold of ``haddr[1:0]``). B0's own figures for those follow from
its timing models (see Hand-off views), and they differ from A0's by the new
layout's placement and routing.

Outline and placement
---------------------

The origin is the lower-left corner of the outline. The core, which holds the
rows and macros, is inset by 2.16 um on every side. The outline, core and
keep-out in the table are those of run 031.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 250.182 x 168.210 um, 42,083 um2
   * - Core
     - (2.160, 2.160) to (248.022, 166.050) um
   * - Keep-out
     - (203.472, 0.000) to (250.182, 47.250) um
   * - Layers used by the block
     - M2 to M7 for signals, M1 and M2 rails and M5 to M9 straps for the power grid
   * - Orientation
     - R0 as delivered, or MX, MY and R180, never turned by 90 degrees

The block must never be turned by 90 degrees, because the fins and gates of
its cells and macros must run the same way as those of the rest of the chip.
The views describe it in R0. In run 031 every signal pin is centred on one
of the kit's stock tracks, which lie 0.012 um plus a multiple of 0.048 um from
the origin on M4 (rows) and on M5 (columns). In R0 you keep the pins on your
own tracks by putting the origin on a multiple of 0.048 um in both
directions. A mirrored placement moves the pins off that grid unless you
shift the origin to match.

The abstract obstructs M1 to M9 over the whole outline, apart from the
keep-out below M5, so you route nothing across the block. Your supply
connection lands on its M9 straps from above.

Keep-out
~~~~~~~~

The bottom-right corner is kept free for the process monitor. The
specification's floorplan section sizes it at W/6 + 5 um by H/4 + 5 um, and the
flow snaps it outwards to the site and row grid, which gives 46.710 x 47.250 um
in run 031, the same size as in A0. It holds no cell, no macro and no shape
below M5. The rows that reach it, and the row just above it, end at its left
edge, and the flow blocks M1 to M4 over it. In the final DEF of run 031 no
cell or row lies inside it, and its only supply shapes there are the straps
and vias of M5 to M9.

The final GDS of run 032 was read with KLayout's Python module for shapes
inside the keep-out. Only M5 to M9, V5 to V8, the pin shapes of the M8 and
M9 supply straps and the die area layer (235/0) appeared there, in the GDS
of that run's late-kit ECO as well. The final DEF of run 031 has signal wires of 86
nets on M5, 90 on M6 and 5 on M7 across the keep-out (90 nets in all), and
none below M5. Together with the power straps on M5 to M9 these wires leave
the keep-out open only on M4 and below, where your monitor and its wiring
must stay. In A0 (run 022) the same layers
appeared, with signal wires of 63 nets on M5, 64 on M6 and one on M7.

The abstract leaves the keep-out open on M1 to M4 and on the
threshold-voltage layers, and obstructs it from M5 up.

Pins
----

The signal pins are placed by function. Positions are pin centres along the
edge, in um from the origin, measured on run 031. They equal A0's, apart from
those of output lane 3, which lie 0.192 um further right. Pins
on the left edge are 0.084 x 0.024 um on M4 (0.096 um deep for the clocks),
and pins on the top and bottom edges are 0.024 x 0.084 um on M5. Neighbouring
pins on an edge stand 0.192 um apart or more. The exceptions are the two pins
beside ``core_clk`` (``scan_out[6]`` and ``scan_out[0]``), which are 0.096 um
from it. ``hclk`` and ``word_clk`` stand at least 16.8 um from any other pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Position (um)
   * - Matrix bus
     - ``mx_valid``, ``mx_ready``, ``mx_hitmap[63:0]``, ``mx_tot[255:0]``, ``mx_addr[13:0]``, ``mx_tag[7:0]``, ``mx_first``, ``mx_last`` (346 pins)
     - top
     - M5
     - x 92.268 to 158.508
   * - Output lane 0
     - ``ol_valid[0]``, ``ol_ready[0]``, ``ol_data[63:0]``
     - bottom
     - M5
     - x 39.852 to 52.332
   * - Output lane 1
     - ``ol_valid[1]``, ``ol_ready[1]``, ``ol_data[127:64]``
     - bottom
     - M5
     - x 90.156 to 102.636
   * - Output lane 2
     - ``ol_valid[2]``, ``ol_ready[2]``, ``ol_data[191:128]``
     - bottom
     - M5
     - x 118.764 to 131.244
   * - Output lane 3
     - ``ol_valid[3]``, ``ol_ready[3]``, ``ol_data[255:192]``
     - bottom
     - M5
     - x 153.324 to 165.804
   * - AHB-Lite and chain 15
     - ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``scan_in[15]``, ``scan_out[15]``
     - left
     - M4
     - y 112.236 to 163.692
   * - ``hclk``
     - ``hclk``
     - left
     - M4
     - y 140.172
   * - Core controls and chains 0 to 13
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - left
     - M4
     - y 82.476 to 112.044
   * - ``core_clk``
     - ``core_clk``
     - left
     - M4
     - y 84.108
   * - Word reset and chain 14
     - ``word_rst_n``, ``scan_in[14]``, ``scan_out[14]``
     - left
     - M4
     - y 55.596 to 55.980
   * - ``word_clk``
     - ``word_clk``
     - left
     - M4
     - y 28.044
   * - Supplies
     - ``VDD``, ``VSS``
     - every edge
     - M9, M8
     - see Supplies

The ports and their behaviour are described in the interface document's
ports section. ``hresp`` is tied to OKAY, and the AHB-Lite inputs that the
slave does not read (``hsize``, ``htrans[0]`` and ``hwdata[31:1]``) must
still be driven, since the block leaves them unconnected inside. The slave
reads ``haddr[1:0]`` (see Revision B0).

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V
nominal. Its grid is built by stage, each stage set by its own group of
``PDN_`` settings in ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Layers in run 031
     - Settings
   * - Rails along the rows
     - M1, M2, 0.018 um
     - ``PDN_RAIL_*``
   * - Core straps
     - M5 vertical, 0.12 um every 5.4 um; M6 horizontal, 0.16 um every
       5.4 um; M7 vertical, 0.544 um every 21.6 um
     - ``PDN_M5_*``, ``PDN_M6_*``, ``PDN_M7_*``
   * - Straps over the macros, onto their M4 supply pins
     - M5 0.12 um every 2.7 um; M6 0.288 um and M7 0.544 um every 5.4 um,
       every 2.7 um over the index memories
     - ``PDN_MACRO_*``, ``PDN_SHORT_*``
   * - Top mesh and supply pins
     - M8 horizontal and M9 vertical, a VDD and a VSS strap of 1.9 um in
       every 5.4 um
     - ``PDN_MESH_*``
   * - Via arrays
     - M1 to M2, M2 to M5 as a stack, then each layer to the next; M6 to
       M7 and M7 to M8 at a cut pitch of 0.078 um, M8 to M9 at 0.114 um
     - ``PDN_CUT_PITCH_*``

The table was checked against ``flow/config.mk`` and ``flow/pdn.tcl`` as
they stand, which built both run 022 and run 031. The strap widths in the
final DEF of run 031 are those of the table (0.018 um rails, 0.12 um on M5,
0.16 and 0.288 um on M6, 0.544 um on M7 and 1.9 um on M8 and M9). The grid
was sized from a layer-by-layer analysis of where the static drop is lost
(run 010). On the final database of run 031 the sign-off command's
static analysis gives 1.97% of drop on VDD and 2.20% on VSS, against the
specification's 3% per rail, at 122.10 mW in all at the typical corner.
Take the pin shapes from the abstract. Each M9 strap runs the full height of
the block and is a pin of its net, and the M8 straps end in pins on the left
and right edges.

Bump map
~~~~~~~~

The IR analysis feeds each rail at the chip's bumps over the block. The
bumps form a 50 um square grid whose first bump is at (25, 25) um from the
block's origin, VDD and VSS alternating along every row and column, so 8 VDD
and 7 VSS bumps stand over the block. Each bump is a 16 um pad and feeds the
M9 strap of its net nearest its centre, at points 2 um apart over the pad's
height. The table gives the sign-off configuration's bump feed points as
they stand. ``make bumps`` derived the same points from the final database
of run 031 (``build/hmc/reports/hmc.bumps.toml``), as it did from that of
run 022. The straps fed move with the grid, and the bumps do not.

.. list-table::
   :header-rows: 1

   * - Bump (um)
     - Net
     - M9 strap fed (x, um)
   * - (25, 25)
     - VDD
     - 23.26
   * - (75, 25)
     - VSS
     - 74.56
   * - (125, 25)
     - VDD
     - 125.86
   * - (175, 25)
     - VSS
     - 177.16
   * - (225, 25)
     - VDD
     - 223.06
   * - (25, 75)
     - VSS
     - 25.96
   * - (75, 75)
     - VDD
     - 77.26
   * - (125, 75)
     - VSS
     - 123.16
   * - (175, 75)
     - VDD
     - 174.46
   * - (225, 75)
     - VSS
     - 225.76
   * - (25, 125)
     - VDD
     - 23.26
   * - (75, 125)
     - VSS
     - 74.56
   * - (125, 125)
     - VDD
     - 125.86
   * - (175, 125)
     - VSS
     - 177.16
   * - (225, 125)
     - VDD
     - 223.06

If your bump map places the block differently, the drop figures no longer
apply. Tell the block's team the new bump positions relative to the origin,
so that the bump settings (``BUMP_PITCH``, ``BUMP_FIRST``, ``BUMP_PAD``) and the
feed points can follow them and the analysis can be run again.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and the block crosses
between them only through its own synchronizers and Gray-coded pointers
(the specification's clocks and resets section). You give no timing
relation between them, but ``core_clk`` and ``word_clk`` must each keep to the
lowest frequency in the table, and no clock may stop while the block is in
use. The insertion delays are the mean arrival at the registers
and the spread of all registers, from ``make clocks`` on the final database
of run 031 with its SPEF. The register counts are the clock report's sinks
of run 031, which include the two flops of every spare group.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Lowest frequency
     - Setup uncertainty
     - Registers
     - Insertion at SS (spread)
     - Insertion at FF (spread)
   * - ``core_clk``
     - 900.9 ps (1.11 GHz)
     - 40% of ``hclk`` (100 MHz)
     - 27.1 ps
     - 16,403
     - 386.5 ps (362.8 to 427.3)
     - 238.6 ps (217.8 to 274.4)
   * - ``word_clk``
     - 2.5 ns (400 MHz)
     - 40% of ``hclk`` (100 MHz)
     - 75 ps
     - 513
     - 285.0 ps (263.9 to 303.6)
     - 199.1 ps (178.1 to 217.2)
   * - ``hclk``
     - 4.0 ns (250 MHz)
     -
     - 120 ps
     - 65
     - 142.0 ps (137.1 to 156.0)
     - 90.2 ps (86.8 to 101.5)

Hold uncertainty is 8 ps on every clock. The 20 SRAM macros are clocked by
``core_clk`` on the register tree. In run 031 their clock pins lie between 1
ps before and 31 ps after its mean at SS, and between 4 ps before and 23 ps
after it at FF. The timing models carry the insertion of each clock pin as
its minimum and maximum clock-tree path, so your clock tree can balance the
block's pins against your own registers, and your timing must use propagated
clocks for the models' arcs to hold.

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Relation
     - In the block
   * - ``core_rst_n``
     - low
     - asynchronous
     - asserted at once, released through a two-flop synchronizer in each domain
   * - ``word_rst_n``
     - low
     - asynchronous
     - asserted at once, released through a two-flop synchronizer in each domain
   * - ``hresetn``
     - low
     - synchronous to ``hclk``
     - resets the ``hclk`` domain directly, timed as an AHB-Lite input

A low pulse of any width on ``core_rst_n`` or ``word_rst_n``, down to the
shortest pulse that the synchronizer flops take on their asynchronous reset
pin, is a full reset of its domains, so you need not stretch either over a
number of clock cycles.
``mx_ready`` falls with ``core_rst_n``, and ``ol_valid`` with ``core_rst_n`` or
``word_rst_n``, at once and without a clock edge. That fall is not timed
against ``core_clk`` or ``word_clk``. A register of yours that samples
``mx_ready`` or ``ol_valid`` can therefore see it change inside its setup and
hold window while the reset falls. The block neither takes a core nor counts
a frame as sent at an edge at which its domain is in reset, whatever your side
captured at that edge.

In mode ``func`` the path from ``core_rst_n`` and ``word_rst_n`` to the
synchronizers is bounded at 900 ps inside the block and has no hold check.
Under ``test_mode`` each synchronizer passes its port straight through to the
reset logic of every register, and the release must then settle within
5,700 ps of the 100 MHz test clock (the test period less the port budget and
the setup uncertainty). Drive both resets from a source that meets that bound
in test.

Constraints at the ports
------------------------

The block was closed against the port budgets, drivers and loads below, and
your design must keep to them. Each budget is the time outside the block,
counted from the mean clock arrival at the block's registers, so it assumes
that your registers on the other side are clocked at about that arrival. An
input may change at most the given maximum after that edge and must hold for
at least the minimum. An output leaves you the given maximum before the next
edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Ports
     - Inputs, max / min (ps)
     - Outputs, max / min (ps)
   * - Matrix bus
     - ``core_clk``
     - ``mx_*``
     - 450 / 0
     - 450 / 0
   * - Core-side test ports
     - ``core_clk``
     - ``scan_en``, ``test_mode``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - 360.36 / 0
     - 360.36 / 0
   * - Output lanes
     - ``word_clk``
     - ``ol_ready[3:0]`` in, ``ol_valid[3:0]`` and ``ol_data[255:0]`` out
     - 1,000 / 0
     - 1,000 / 0
   * - Word-side chain
     - ``word_clk``
     - ``scan_in[14]``, ``scan_out[14]``
     - 1,000 / 0
     - 1,000 / 0
   * - AHB-Lite
     - ``hclk``
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata`` and ``hready`` in, ``hreadyout``, ``hresp`` and ``hrdata`` out
     - 1,800 / 0
     - 1,800 / 0
   * - Bus-side chain
     - ``hclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 1,600 / 0
     - 1,600 / 0
   * - Resets
     - ``core_clk``, ``word_clk``
     - ``core_rst_n``, ``word_rst_n``
     - 0, bounded as above
     -

In mode ``shift`` every port has 4,000 ps of the 10 ns test period, 40%,
against the clock of its side. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and every output to drive 10 fF. Drive each input with
at least that strength and keep each output's load, your wire included, at or
under 10 fF, or time the difference yourself. The timing models are written
without the driver, so that your timing counts your own driver once.

The models give the block's side of each budget at each corner. At SS, for
example, the late model of run 031 has ``mx_ready`` change 795 ps after
``core_clk`` reaches the block's pin, at 10 fF. The input example is still
A0's. In the views of run 022, timed on that run's SS model alone in
OpenSTA, ``mx_valid`` could rise up to 49 ps and fall up to 63 ps after that
edge and had to hold for 219 ps after it. These figures include the block's
clock insertion, which is why your registers on the matrix bus must be
clocked close to the block's mean arrival and not at its clock pin.

Scan and test mode
------------------

Full scan has 16 chains, each between ``scan_in[i]`` and ``scan_out[i]``. The
scan flops have only an inverting output, so some chains invert. Lengths and
inversions are from the chain report of run 031, and in that run
``make scan-sim`` shifted every chain of the final netlist at its recorded
length and inversion and passed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Inverting
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12
     - ``core_clk``
     - 1,162
     - no
   * - 2, 5, 8, 11, 13
     - ``core_clk``
     - 1,163
     - yes
   * - 14
     - ``word_clk``
     - 497
     - yes
   * - 15
     - ``hclk``
     - 57
     - yes

The chains hold 16,827 flops in run 031. The reset synchronizer flops and
the spare flops are the only flops outside them. To shift, hold ``scan_en``
and ``test_mode`` at 1 and run all three clocks at 100 MHz. Capture uses the
functional clocks with ``scan_en`` at 0. ``test_mode`` holds every SRAM chip
enable low, so that shifting writes nothing, and hands the resets to the
tester. After test, and before functional traffic, reset the core and word
domains, because the buffers and their accounting no longer agree (the
specification's modes section). In functional use tie ``scan_en`` and
``test_mode`` to 0.

Spare cells
-----------

The block carries spare cells for a logic change made in metal only, in
groups of 23 (the specification's floorplan section, Spare cells, gives the
mix and the plan). ``build/hmc/reports/spares.txt`` lists each group with the
unit and clock domain that it serves and its place. Every spare is named
``spare_NN_`` for group NN and is FIXED. The gates and the two ``TIELOx1``
cells of a group are dont_touch, as are the tie nets, and every spare input is
on its row's tie net. Outputs are open. The two ``DFFHQNx1`` of a group are
clocked from the clock port of their domain and balanced in the clock tree,
and are not on a scan chain.

To use a spare in a metal-only change, lift its inputs off the tie net, join
them and its output to the fix's nets in metal, and leave the cell where it
stands. A register built from a spare flop is not scanned. No spare is a cell
that the late kit bans, so every spare can be used after the late-kit ECO,
which leaves them all as the frozen design has them.

Macros
------

The block holds 16 ``fakeram_256x64`` (four banks for each lane) and 4
``fakeram7_64x28`` (one index for each lane). Their supply pins are on M4 and
are joined by the block's own straps on M5, M6 and M7, so you connect
nothing to them. The power and IR analyses count each macro at the power of
its typical Liberty model under the workload, about 3.1 mW each, and add
the fixed 1.6 mW for each ``fakeram_256x64`` and 0.4 mW for each
``fakeram7_64x28`` that the specification's power section gives (27.2 mW).
In run 031 that makes 89.9 mW of the 122.10 mW total.

Hand-off views
--------------

``make views`` writes the views of a finished block into the folder
``views`` inside its build folder: ``build/hmc/views`` for the frozen design,
and ``build/hmc/eco/views`` for the late-kit ECO with
``make views VIEWS_DESIGN=build/hmc/eco``. It reads the block's final
database, GDS, netlist and SPEF, and stops if any is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``hmc.gds``
     - layout
     - copy of the final GDS
   * - ``hmc.lef``
     - abstract: outline, pins, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``, with the keep-out opened below M5
   * - ``hmc_SS_late.lib``, ``hmc_TT_late.lib``, ``hmc_FF_late.lib``
     - timing models in mode ``func`` for setup (max) analysis, one corner each
     - ``write_timing_model``, one OpenROAD session a corner, moved to the
       safe side by ``scripts/model_bounds.py``
   * - ``hmc_SS_early.lib``, ``hmc_TT_early.lib``, ``hmc_FF_early.lib``
     - timing models in mode ``func`` for hold (min) analysis, one corner each
     - as the late models
   * - ``hmc.v``
     - netlist without supply pins
     - copy of the final netlist
   * - ``hmc.spef``
     - parasitics
     - copy of the final extraction
   * - ``hmc_func.sdc``, ``hmc_shift.sdc``
     - the block's constraints of each mode as read on the final database
     - ``write_sdc``
   * - ``hmc.sha256``
     - checksums of the views above
     - ``sha256sum``

The folder also holds ``logs``, a log for each session, and ``check``, the
records that the check below compares.

Each raw model is written in an OpenROAD session that has only its own
corner loaded, because with several corners the fast view takes the slow
clock-to-output. The constraints behind the models are those of mode
``func`` without ``set_driving_cell``, because ``write_timing_model`` would
otherwise count the clock port's driver into every arc. ``scan_en`` and
``test_mode`` are held at 0 there, so the models have no arcs on them and do
not describe mode ``shift``. ``VDD`` and ``VSS`` appear in the models as
inputs without arcs.

OpenSTA's ``write_timing_model`` builds each output's clock-to-output table
from the late arrival alone, writes each input's setup and hold check as
the largest margin, and leaves out the timing derates. One library a corner
therefore cannot bound the block on both sides. Each corner has two, and you
must load them as a pair, the late one for max analysis and the early one
for min analysis. In OpenSTA that is::

   read_liberty -max hmc_SS_late.lib
   read_liberty -min hmc_SS_early.lib

The late library alone is optimistic for hold, by up to 407.9 ps at SS and
239.7 ps at FF on the early clock-to-output in run 031. Both libraries carry
the same setup and hold checks at the inputs.

``make views`` times the block flat on its final database and SPEF at each
corner: the late and early clock-to-output of every clocked output at
10 fF, and the setup and hold slack of every constrained input with an
input delay of 0 on its own clock. It times the raw model the same way in
OpenSTA, around a netlist of its own, with propagated clocks and the
block's clock uncertainties and exceptions, and moves each output's
clock-to-output table and each input's check table by a constant, so that
every figure lies 1 ps on the safe side of the block. The models need no
derate at your side, because the block's figures include its 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Raw model against the block, SS
     - TT
     - FF
     - Delivered models
   * - Late clock-to-output
     - 19.4 ps under to 79.3 ps over
     - 16.3 under to 47.5 over
     - 14.4 under to 30.6 over
     - 1.00 ps over, every output
   * - Early clock-to-output
     - 41.4 to 407.9 ps over
     - 28.5 to 302.4 over
     - 21.4 to 239.7 over
     - 1.00 to 1.01 ps under
   * - Input setup slack
     - 13.3 to 177.9 ps over
     - 9.6 to 137.3 over
     - 7.6 to 112.7 over
     - 0.99 to 1.01 ps under, every input
   * - Input hold slack
     - 9.8 to 33.1 ps over
     - 7.3 to 25.1 over
     - 5.9 to 20.5 over
     - 0.99 to 1.00 ps under

A late clock-to-output under the block's, an early one over the block's and
a slack over the block's are on the unsafe side. The raw models were unsafe
on every input and every early clock-to-output. These are
from the views of run 031 (the frozen design), over 310 clocked outputs and
385 constrained inputs (383 with a hold check, since ``core_rst_n`` and
``word_rst_n`` have none). Their check, described below, passed.

The models describe mode ``func`` only. For mode ``shift``, time the block
flat with its netlist and SPEF, or against the scan port budgets of
Constraints at the ports, with all three clocks at 100 MHz and ``scan_en``
and ``test_mode`` at 1.

Before it ends, ``make views`` checks its own results and fails on any
difference. The abstract's outline, pin names, directions, uses and shapes
must equal the database's, and its obstructions must cover M5 to M9 and leave
the keep-out free below. Every clocked output and every constrained input
must be in the models at every corner, each figure must lie on the safe
side of the block's by any amount and by no more than 5 ps, and every late
clock-to-output must fall from SS to TT to FF. ``scripts/views.sh --damage``
on finished views makes one output of the FF late model 5 ps optimistic,
and the check must fail on it.

What rests on the typical SRAM models
-------------------------------------

The kit gives both SRAMs a typical view only, and the block uses it at SS,
TT and FF with a 10% cell-delay derate in place of the 5% on the other cells.
The following are therefore estimates and not corner figures:

* every setup and hold slack inside the block that starts or ends at an SRAM
  pin at SS or FF, and with it the block's closure on those paths
* the macros' power, 89.9 mW of the 122.10 mW total of run 031
  (the typical models' power and the fixed 1.6 and 0.4 mW
  each), and with it the IR drop

No port path passes through an SRAM, since the matrix bus is registered at
the port, the other inputs end at registers and every output is driven from
registers (``mx_ready`` and ``ol_valid`` through an AND with a reset
synchronizer). The models' setup, hold and clock-to-output arcs therefore rest
on the kit's characterized cells alone.

Late-kit ECO
------------

The late kit bans ``XOR2xp5``, ``XNOR2xp5``, ``MAJIxp5``, ``AOI333xp33`` and
``OAI333xp33`` in every flavour, and raises wire capacitance by 8% on M1 to
M4 and 5% on M5 to M7. The frozen design holds none of the banned cells, and
no spare cell is one of them.

In run 032 the ECO (``make latekit eco eco-count``) ran on the frozen final
database of B0 with the late kit's extraction. Its design step found four
nets over the slew limit with the late kit's wire capacitance, added four
buffers (``wire17657`` to ``wire17659`` among them) and resized two cells.
Its timing step resized seven cells for setup at SS, six of them by a
threshold-voltage swap, and added two hold buffers (``hold17660`` and
``hold17661``). That is 15 of the 80,552 logic instances of the frozen
design (cells with signal pins and macros, spares left out, ``make
eco-count``), 0.02% against the specification's 5%. No instance was
removed or moved, no banned cell is left, and all 1,633 spares were left
as they were. Refill added 2, removed 16 and resized 67 fill cells around
the changed cells.

The ECO routes again the nets on the changed cells' pins, and with each such
net of at most eight pins the other nets of its cells. A clock net, a net of
more than eight pins or a net on a macro pin is not taken along. Checker
markers that a 6 um box around each does not also report are left out,
because the checker reports such markers in the frozen database too. In
run 032 the design step routed six nets again, and the timing step took 36
neighbouring nets along, routed the nets at the checker's seven markers
(three spots) once more, and ended with no marker. Against the frozen
DEF, the ECO's DEF of run 032 differs on 88 signal nets, six of them the
new buffers' nets, and on no clock net (a section-by-section comparison of
the two DEFs in Python).

In A0 the ECO changed more. In release 1.1 (run 027) its design step
repaired two nets over the slew limit with two buffers (``wire17834``,
``wire17835``) and one resized cell, and its timing step added one hold
buffer (``hold17837``) and resized one cell, 5 of 80,496 logic instances. In
release 1.0 (run 025) it added two buffers and resized five cells, 7 of
80,332 logic instances. That ECO took 8 neighbouring nets along in the design
step and 86 in the timing step, routed five nets once more after the checker
found five markers at three spots, and left new wires on 104 signal nets of
the DEF of run 023.

Ports, pins, outline, grid and macros are those of the frozen design. In
run 032 the outline, the rows, the supply nets, the pins and the macro
placements of the frozen and the ECO's DEF are equal, so the ECO leaves the
abstract and the bump map unchanged.

Timing in mode ``func``, each after extraction with its kit:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF
   * - frozen, runs 031 and 032, installed kit
     - +15.39 ps
     - +4.09 ps
   * - frozen, runs 031 and 032, late kit
     - -2.18 ps
     - +3.82 ps
   * - after the ECO of run 032, late kit
     - +14.09 ps
     - +3.94 ps

In A0 they were +16.1 and +4.2 ps on the frozen database of run 022 with
the installed kit, -0.17 and +3.79 ps on it with the late kit, and +6.17 and
+4.16 ps after the ECO of run 023. Mode ``shift`` meets setup and
hold at SS and FF before and after the ECO of run 032, with setup at SS
+263.27 ps and hold at FF +4.97 ps with the late kit (the flow's timing).
With the late kit the clock insertion of the ECO's database rises by 2.0 to
8.0 ps at SS and by 1.3 to 5.7 ps at FF against the frozen design with the
installed kit (``scripts/clock_report.tcl`` run on the final database of
the ECO of run 032 with its late-kit SPEF):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (spread)
     - Insertion at FF (spread)
   * - ``core_clk``
     - 392.8 ps (369.1 to 435.1)
     - 242.4 ps (221.4 to 279.3)
   * - ``word_clk``
     - 293.0 ps (271.5 to 311.8)
     - 204.8 ps (183.5 to 223.4)
   * - ``hclk``
     - 144.0 ps (138.8 to 158.5)
     - 91.5 ps (87.9 to 103.3)

On that database the SRAM clock pins lie between 1 ps before and 31 ps after
the ``core_clk`` mean at SS.

The ECO's full sign-off run (``signoff/hmc_eco.toml``, with the late kit's
Liberty files and extraction rules) gave SIGNOFF PASS on the final database
of run 032, with 29 checks passed and 5 not applicable. It found setup
+14.09 ps at SS and hold +3.94 ps at FF, a clock slew of 31.8 ps against the
specification's 60 ps, a ``core_clk`` port skew of 28.9 ps at SS against its
45.0 ps, and a static IR drop of 1.97% on VDD and 2.21% on VSS at 122.43 mW,
of which about 90 mW are the macros' estimate.

``make eco-views`` writes the ECO's views into ``build/hmc/eco/views``,
and they replace those of the frozen design. In run 032 their check passed,
with every model figure 0.99 to 1.01 ps on the safe side of the block.
The late kit changes no cell's timing tables, only which cells may
be used, so the ECO's models are written with the same Liberty files and the
ECO's late-kit SPEF.

Revision B0
-----------

Revision B0 is laid out anew on every layer, so the sections above describe
its own outline, pins, supplies and views. It has A1's register slave, and its
resets act at any moment and any spacing (the specification's sections Clocks
and resets and Resets of one domain alone). Two behaviours of the register
slave differ from A0:

* ``ID`` reads 0x484D4303, where A0 reads 0x484D4301 and A1 0x484D4302.
* ``CTRL`` is written only by a write transfer that includes byte lane 0,
  that is with ``haddr[1:0]`` equal to 0. A byte or halfword write to
  another offset of ``CTRL`` leaves ``enable`` as it is.

``haddr[1:0]`` must carry the master's ``HADDR[1:0]``. A chip that ties them
low gets A0's behaviour for narrow writes of ``CTRL``. The two pins are timed
like the rest of the AHB-Lite inputs (1,800 ps maximum, 0 ps minimum against
``hclk`` at the block's mean arrival), and the timing models carry their setup
and hold arcs at every corner. Against ``hclk`` at the block's pin, the A0
models of run 028 let the two bits arrive up to 3,896 ps after the edge at SS
and ask them to hold for 97 ps at SS, 77 ps at TT and 71 ps at FF. That lies
well inside the budget, since the block's mean ``hclk`` arrival is 142.0 ps
at SS in run 031.
