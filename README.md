# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Placed layout](runs/002_placement.png)

The design is not signed off. RTL is frozen at commit df02496. The layout has
been taken through clock trees and global routing from make with no overflow,
and through a first iteration of detailed routing; the routed database, GDS
and the full sign-off run are open.

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/`: runs 001 and 002 at commit 2db4f83, run 005 at commit 578eb2f, run
006 at commit 96b1e9c, and the bench, coverage and mutant figures from the
sign-off command's function checks at commit 10601df.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | -19.6 ps (TNS -25.4 ps) at global routing, flow estimate; extracted timing not yet run | run 006 |
| Hold at SS and FF | WNS at least 0 | +18.1 ps at SS, +1.9 ps at FF at global routing, flow estimate | run 006 |
| Late-kit wire capacitance on setup | margin to be kept | -26.7 ps on the worst path (estimate) | run 002 |
| Cells | about 50,000; ceiling 100,000 | 62,608 synthesized; 85,819 instances at global routing (taps included), 10,093 of them hold delay cells | runs 001, 006 |
| Starting utilization | 52% | 52.0% (55.0% after scan swap) | run 002 |
| SLVT share | at most 25% of cells | 0% (the flow loads LVT and RVT only) | run 006 |
| Static IR drop per rail | at most 3% | not measured yet | |
| Intake rate | at least 1.0 core per cycle | 1.0 | bench `test=workload` |
| Drain rate | at least 256 bits per word cycle | 256 | bench `test=workload` |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops, shift simulation passes | run 002 |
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
  and run in CI
- constraints for modes `func` and `shift`, the crossings listed with their
  schemes (the `crossings` check passes on the placed database), and the bump
  feed points for IR (`signoff/hmc.bumps.toml`, made by `make bumps`)
- the flow through global routing from make, with scan swap and stitching,
  clock trees and timing repair at SS and FF, checked by `make check`, and
  the macros' pins on M4 tracks (run 004)
- own checks: `make scan-sim` shifts patterns through all 16 chains of the
  placed netlist, `make xcheck` and `make xcheck-netlist` find no unknown
  control output after reset; the clock, threshold-voltage and bump scripts
  stop on a database without a tree, with too much SLVT, or without straps

Open:

- detailed routing: from M2 with an 8 ps hold margin, the first iteration
  took 40 minutes and left 26,610 markers, most of them on M2 (run 006); the
  routed database has not been written yet
- GDS, final views and the layout picture of the routed block
- the full sign-off run on the routed database, with extracted timing in both
  modes, gate-level simulation, equivalence, power, IR drop, DRC and LVS
- the clock report, threshold-voltage share, scan simulation and four-state
  simulation on the final netlist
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
