# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout, run 007](runs/007_routed_layout.png)

The design is not signed off. RTL is frozen at commit df02496. The flow runs
from RTL to GDS from make, and its current placement routes clean: the
router ends with no marker and no antenna violation (picture above, run
007). The full sign-off has run once, in both modes at SS, TT and FF, on an
earlier database whose routing stopped after the router's first iteration
(run 008).
On the clean database, setup is met at every corner in both modes, slew,
routing and LVS pass, and hold misses by 2.4 ps at FF on two endpoints and
clock slew by 4.1 ps on 12 pins. The misses stand in `signoff/pending`, with IR
drop, DRC classes of the power grid and the comparison of the netlist with
the RTL from run 008. The full sign-off of the clean routed database is
open.

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/`: runs 001 and 002 at commit 2db4f83; run 007, the flow of commit
6be801a with the sign-off command's slack, clocks, electrical, routing and
LVS checks on its clean routed database; run 008, the full sign-off command on
the final database of run 006 with the configuration of commit a0522ec; and
the bench, coverage and mutant figures from the sign-off command's function
checks, which CI runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +25.5 ps, extracted, clean routing; met at every corner in both modes | run 007 |
| Hold at SS, TT and FF | WNS at least 0 | -2.4 ps at FF on 2 endpoints (-2.7 ps in all), met at SS and TT | run 007 |
| Mode shift | setup and hold met | setup met at every corner; hold as in func | run 007 |
| Slew | 320 ps | met on every pin at every corner | run 007 |
| Clock slew and port skew | 60 ps; 45 ps | 64.1 ps on 12 clock pins at TT; port skew met | run 007 |
| Late-kit wire capacitance on setup | margin to be kept | -26.7 ps on the worst path (estimate) | run 002 |
| Cells | about 50,000; ceiling 100,000 | 62,608 synthesized; 80,618 cells in the final netlist, taps and fill left out | runs 001, 007 |
| Starting utilization | 52% | 52.0% (55.0% after scan swap); 60.6% routed, fill left out | runs 002, 007 |
| SLVT share | at most 25% of cells | 0.00% of 80,618 | run 007 |
| Static IR drop per rail | at most 3% | 6.28% on VDD, 6.59% on VSS (same grid in run 007, not measured there) | run 008 |
| Intake rate | at least 1.0 core per cycle | 1.0 | bench `test=workload` |
| Drain rate | at least 256 bits per word cycle | 256 | bench `test=workload` |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist | runs 002, 007 |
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
  and run in CI, and `gatesim` passes the bench on the final netlist of run 008
- constraints for modes `func` and `shift`, the crossings listed with their
  schemes (the `crossings` check passes on the final database of run 008), and the bump
  feed points for IR (`signoff/hmc.bumps.toml`, made by `make bumps`)
- the flow from RTL to GDS from make: scan swap and stitching, clock trees
  and timing repair at SS and FF, global and detailed routing, fill, final
  database, DEF, netlist, SPEF and GDS, and the layout picture; the placement
  of run 007 routes with no marker in 163 minutes
- the full sign-off run on a routed database in both modes (run 008):
  equivalence, crossings, placement, grid, power, parasitics, corners,
  macros and gate-level simulation pass
- own checks, each seen to fail on a damaged input (run 003): `make check`,
  `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make clocks`,
  `make vt` and `make bumps`; on the final netlist the scan and four-state
  simulations pass

Open:

- the full sign-off of the clean routed database of run 007
- repair of the last hold and clock slew misses on the routed wires, as a
  scripted stage on the routed database
- IR drop: the upper power grid needs more metal (run 008)
- the `rtl` check: flops named after the wires of the units that read them
  leave 3,504 registers unpaired (run 008)
- DRC clean (LVS passes on run 007), and the full sign-off passing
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
