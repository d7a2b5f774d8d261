Run 008: the full sign-off on the routed database of iteration 0
================================================================

``signoff run signoff/hmc.toml --record -j 2`` ran on the final database,
GDS and netlist finished from the iteration-0 routed database of run 006
(placement density 0.62, the router stopped after its first iteration with
26,610 markers). The configuration and constraints were those of commit
``a0522ec``; the database was finished with both threshold voltages' fill
cells (commit ``34a9f9c``). Detailed routing of run 007 ran beside it on 12
threads, so the run took about three and a half hours. It is the first run of every
check on a routed database, in both modes and at SS, TT and FF, and shows
every class of miss of this first pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and first cause
   * - lock, size, design, placement, grid, crossings, equiv, power, parasitics, corners, macros, constrained, sdc, bench, coverage, gatesim
     - pass
     -
   * - structure
     - fail, 4 of 6
     - ``hresp`` is a constant output and 37 inputs are unread (``haddr[1:0]``, ``hsize``, ``htrans[0]``, ``hwdata[31:1]``), all as the interface specification's AHB-Lite slave section gives them; now listed under ``[[allow]]`` with that reason, and the check passes on the same database (``--only structure``)
   * - routing
     - fail, 3 of 38
     - 15,858 rule markers in the router's own checker (7,245 of them end-of-line keep-out on M2, 2,766 metal shorts) and 2,282 shorts in the trace of the wires; the router stopped after iteration 0
   * - lvs
     - fail, 6 of 7
     - 1,316 shorts, from the same unfinished routing
   * - slack
     - fail, 35 of 42
     - func: setup at SS -8.2 ps on one endpoint; hold -0.7 ps at TT and -7.5 ps at FF on a scan path (4 endpoints, -11.9 ps in all). shift: setup at SS -421 ps on 3,421 endpoints, from ``core_rst_n`` through the test-mode reset bypass under the 900 ps crossing bound (constraint fixed since, see below)
   * - electrical
     - fail, 7 of 13
     - slew over the 320 ps limit on 57 pins at SS (41 at TT, 42 at FF), at most 380 ps, on a slew-repair buffer ``BUFx8_ASAP7_75t_R`` driving a long net and at the outputs of HB4 hold delay cells; repair judged them on estimated wires before routing
   * - clocks
     - fail, 19 of 22
     - port skew on ``core_clk`` 63 ps against 45 ps (one of 370 port registers); clock slew at TT 164 ps against 60 ps on 60 clock pins, under leaf buffers of a gated clock
   * - ir
     - fail, 0 of 2
     - 6.28% on VDD and 6.59% on VSS against 3%, with a mean drop of 20.8 mV (3.0%) on VDD: see below
   * - rtl
     - fail, 5 of 6
     - 3,504 registers of the netlist have no partner in the RTL and 68 differ; see below
   * - exceptions
     - fail, 2 of 3
     - two exceptions of mode ``shift`` matched no path: the reset bound and its hold false path (constraint changed since)
   * - drc
     - fail, 3 of 19
     - on 89 of the die's 442 windows, 627 markers in 16 rules that stock blocks do not break: the power grid's via stacks give 167 on M6 maximum width, 12 on V7 enclosure by M7 and 2 on V6 spacing; 122 are M4 and M6 bends; the other 324 are spacing and width rules on M2 to M6 and V3 to V5, where unfinished routing is expected to break them (not matched to the router's markers one by one). 41,105 markers in 16 rules that stock blocks break too are not judged
   * - mutants
     - pass
     - survivors 6, 23 and 101, as before
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - rebuilt, frozen, levels, faults, record
     - not applicable
     - the run wrote 15 figures to ``runs/signoff.csv``

IR drop
-------

.. code-block:: text

   Net              : VDD
   Total power      : 1.20e-01 W
   Average IR drop  : 2.08e-02 V
   Worstcase IR drop: 4.39e-02 V
   Percentage drop  : 6.28 %

The drop map (the check's ``ir/VDD.voltage.csv``, read in 12.5 um bins) has
no single hot spot: the least drop in a bin is 11 to 15 mV even next to a
bump, and the drop rises to 30 to 44 mV between bumps, over the macros and in
the band above the top row of bumps, where no bump stands. The drop was not
split by layer; read from the map, about 12 mV is lost on the way down from
M9 to the rails under every bump, where the M8 straps stand only every
21.6 um and the M5 straps are 0.12 um wide, and the rest across the M8 and
M9 mesh, whose 1.6 um straps carry each bump's 20 mA or so. The fix is more metal in the upper grid, to be sized by a drop
analysis of its own before the next full pass, since the grid sits under the
placement and every later stage. A first scratch analysis with the flow's
own tool did not reproduce the check's figures (its supply voltage collapsed
to about 0 V), so no grid change was made in this run.

RTL against netlist
-------------------

``gatesim`` runs the whole bench on the final netlist and passes, and
``equiv`` proves the final netlist equal to the synthesized one; ``rtl``
compares the final netlist with the RTL register by register and fails:

.. code-block:: text

   fail registers: 3572 of 16786 registers' next states differ from the RTL
   note: 478 registers of the RTL have no partner

Of the 3,572, 3,504 are netlist registers with no partner, all named by
synthesis after a wire of the unit that reads them, it appears, rather
than the unit that holds them: ``builder.slot_data`` (1,024, the event buffers' slot words
as the stream builder's input calls them), ``lanes[i].buffer.frame_data``
(189 a lane), ``lanes[i].encoder.record_data`` (94 a lane) and
``lanes[i].packer.partial``. The renaming pass after flattening names each
flop after one of the wires on its output, which here is the reader's
port. The other 68 are bits 13 to 29 of ``tree_2`` in each lane's encoder,
whose next state is computed from stage-1 registers among the unpaired
ones. The next step is to keep each flop's own register name in synthesis
and run the check again; until then the miss is listed.

DRC
---

The deck ran on a sample of 89 windows. Three classes come from the power
grid rather than from the unfinished routing, and need a grid change before
the next pass: ``M6.W.2`` (167 markers, M6 wider than 640 nm, at the pads of
the via stacks from M5 to the 1.6 um M8 straps, for example at (213.06,
79.96)), ``V7.M7.EN.1`` (12, the same stacks' V7 enclosure) and
``V6.S.1-2-3`` (2, in a via array of the grid). ``M4.AUX.3`` and
``M6.AUX.3`` (M4 and M6 may not bend, 122 markers, in the area above the
keep-out at about x = 213 um) were not traced to their source in this run.

Constraints changed after this run
----------------------------------

* ``constraints/shift.sdc``: in test mode the resets bypass their
  synchronizers and reach the reset logic of every register, so the 900 ps
  crossing bound of mode ``func`` does not fit them. They are now bounded by
  the 100 MHz test period less the 40% port budget and the setup
  uncertainty, 5,700 ps. The early sign-off run in CI passes ``exceptions``
  and ``constrained`` with this file.
* ``signoff/hmc.toml``: the AHB-Lite ports that the slave leaves unused are
  listed under ``[[allow]]``.

With the constraints of commit ``8ab7eb7``, ``signoff run --only
slack,exceptions`` ran again on the same database, in a folder of its own:
``slack`` passes 37 of 42 items, the setup of mode ``shift`` at SS and TT now
passes, and what fails is the func setup at SS (-8.2 ps, one endpoint) and
the hold of the one scan path at TT and FF in both modes, all listed;
``exceptions`` passes 3 of 3, so every exception of both modes now matches a
path.

Own checks on the final netlist
-------------------------------

Run on the same final database (``make final`` and the scripts behind
``make bumps``, ``make scan-sim`` and ``make xcheck-netlist``):

* utilization 60.6% (cells, taps and macros over the core, fill left out);
* SLVT 0.00% of 80,587 cells;
* ``core_clk`` insertion 388.8 ps mean at SS and skew 132.7 ps over all
  16,255 registers, ``word_clk`` 201.1 ps and 28.6 ps, ``hclk`` 148.1 ps and
  18.2 ps, with the SRAM clock pins 9 ps before to 30 ps after the mean;
* the bump feed points derived from it equal the committed ones;
* ``SCAN PASS: 16 chains``, every chain at its recorded length and
  inversion;
* ``XCHECK PASS`` from all-zero, all-one and random flop states.
