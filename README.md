# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout after the router's first iteration](runs/006_iteration0_layout.png)

The design is not signed off. RTL is frozen at commit df02496. The layout has
been taken to GDS from a database whose detailed routing stopped after the
router's first iteration (picture above, run 006), and the full sign-off has
run on it in both modes at SS, TT and FF (run 008). Its misses stand in
`signoff/pending`: routing markers and the shorts they leave, small setup and
hold misses on unfinished wires, slew and clock slew, IR drop, and the
comparison of the netlist with the RTL. Routing to the end is open.

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/`: runs 001 and 002 at commit 2db4f83, run 007 at commit a0522ec with
the placement settings committed in 35d8663, run 008 (the sign-off command
on the final database of run 006, configuration of commit a0522ec), and the
bench, coverage and mutant figures from the sign-off command's function
checks, which CI runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | -8.2 ps on one endpoint, extracted, on the wires of the router's first iteration; +12.1 ps at global routing with the spread placement | runs 008, 007 |
| Hold at SS, TT and FF | WNS at least 0 | -7.5 ps at FF and -0.7 ps at TT on one scan path, extracted | run 008 |
| Mode shift | setup and hold met | setup met at SS and TT with the resets bounded by the test period (timing run again on the same database); hold as in func | run 008 |
| Slew | 320 ps | 57 pins over at SS, up to 380 ps | run 008 |
| Clock slew and port skew | 60 ps; 45 ps | 164 ps on 60 clock pins at TT; 63 ps on one port register | run 008 |
| Late-kit wire capacitance on setup | margin to be kept | -26.7 ps on the worst path (estimate) | run 002 |
| Cells | about 50,000; ceiling 100,000 | 62,608 synthesized; 80,587 cells in the final netlist, taps and fill left out | runs 001, 008 |
| Starting utilization | 52% | 52.0% (55.0% after scan swap); 60.6% routed, fill left out | runs 002, 008 |
| SLVT share | at most 25% of cells | 0.00% of 80,587 | run 008 |
| Static IR drop per rail | at most 3% | 6.28% on VDD, 6.59% on VSS | run 008 |
| Intake rate | at least 1.0 core per cycle | 1.0 | bench `test=workload` |
| Drain rate | at least 256 bits per word cycle | 256 | bench `test=workload` |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist | runs 002, 008 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches | sign-off `coverage` |
| Late-kit ECO | no banned cell, at most 5% of instances | not started | |

## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review
  table (`doc/design_review.rst`)
- reference model and decoder (`model/`) with 35 tests
- RTL of every unit at full size, four lanes, with scan ports; frozen at
  commit df02496
- self-checking top-level bench of eleven runs, one of them in test mode: the
  sign-off command's `design`, `bench`, `coverage` and `mutants` checks pass
  and run in CI, and `gatesim` passes the bench on the final netlist
- constraints for modes `func` and `shift`, the crossings listed with their
  schemes (the `crossings` check passes on the final database), and the bump
  feed points for IR (`signoff/hmc.bumps.toml`, made by `make bumps`)
- the flow from RTL to GDS from make: scan swap and stitching, clock trees
  and timing repair at SS and FF, global and detailed routing, fill, final
  database, DEF, netlist, SPEF and GDS, and the layout picture
- the full sign-off run on a routed database in both modes (run 008):
  equivalence, crossings, placement, grid, power, parasitics, corners,
  macros and gate-level simulation pass
- own checks, each seen to fail on a damaged input (run 003): `make check`,
  `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make clocks`,
  `make vt` and `make bumps`; on the final netlist the scan and four-state
  simulations pass

Open:

- detailed routing to the end: with the cells spread over the core the
  router leaves 22,500 markers after iteration 0 and 2,182 after iteration 1
  (run 007), but the pass has not yet run to its end
- repair of setup, hold, slew and clock slew on the routed wires, as a
  scripted stage on the routed database
- IR drop: the upper power grid needs more metal (run 008)
- the `rtl` check: flops named after the wires of the units that read them
  leave 3,504 registers unpaired (run 008)
- DRC and LVS clean, and the full sign-off passing
- the late-kit ECO

## Build and test

The project needs the installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs:

    make test

It runs the model tests, `signoff run signoff/hmc.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed
placement with the floorplan and scan check and `signoff run --early` on the
placed database.

Flow stages, each saving a database under `build/hmc/` and rerun only when
the content of its inputs or settings changes:

    make synth floorplan pdn gplace place report check
    make cts groute route finish gds picture clocks vt

`make signoff` rebuilds everything to GDS, checks the bump feed points, runs
the project's own simulations and then the full `signoff run
signoff/hmc.toml`, and fails at the end if any step failed. It takes hours.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
