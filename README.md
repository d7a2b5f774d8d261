# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Placed layout](runs/002_placement.png)

The design is not signed off. The layout has been taken to detailed placement;
clock trees, routing, GDS and the full sign-off run are open.

## Targets

Figures come from the runs named in the last column: runs 001 and 002 at
commit 2db4f83, whose records are in `runs/`, and the bench figures from the
sign-off command's bench check at commit 0672f6d.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | -14.2 ps at placement, -24.6 ps with global-route parasitics | run 002 |
| Trial bar on placed setup | WNS at least -45 ps | -14.2 ps | run 002 |
| Late-kit wire capacitance on setup | margin to be kept | -26.7 ps on the worst path (estimate) | run 002 |
| Hold at SS and FF | WNS at least 0 | not measured yet | |
| Cells | about 50,000; ceiling 100,000 | 62,608 synthesized | run 001 |
| Starting utilization | 52% | 52.0% (55.0% after scan swap) | run 002 |
| SLVT share | at most 25% of cells | 0% (no SLVT mapped) | run 001 |
| Static IR drop per rail | at most 3% | not measured yet | |
| Intake rate | at least 1.0 core per cycle | 1.0 | bench `test=workload` |
| Drain rate | at least 256 bits per word cycle | 256 | bench `test=workload` |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops, shift simulation passes | run 002 |
| Late-kit ECO | no banned cell, at most 5% of instances | not started | |

## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review
  table (`doc/design_review.rst`)
- reference model and decoder (`model/`) with 35 tests
- RTL of every unit at full size, four lanes, with scan ports
- self-checking top-level bench of ten runs: the sign-off command's `design`
  and `bench` checks pass, and coverage reaches 99.85% of lines and 99.29% of
  branches (not yet part of CI, which takes it from RTL freeze on)
- constraints for modes `func` and `shift`, and the flow through detailed
  placement with scan swap and stitching, checked by `make check`
- own checks: `make scan-sim` shifts patterns through all 16 chains of the
  placed netlist, `make xcheck` and `make xcheck-netlist` find no unknown
  control output after reset

Open:

- mutants: 25 of 30 caught over all modules, against 26 needed, and 19 of 20
  in control logic; listed in `signoff/pending` with the survivors' causes
- clock trees, routing, GDS and final views: the stages are written
  (`make cts groute route finish gds`) but not yet run to the end
- the full sign-off run, with hold, power, IR drop, DRC and LVS
- RTL freeze
- the late-kit ECO

## Build and test

The project needs the installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs:

    make test

It runs the model tests, `signoff run signoff/hmc.toml --only
lock,design,bench,mutants`, and the flow through global placement with the
floorplan and scan check and `signoff run --early` on the placed database.

Flow stages, each saving a database under `build/hmc/`:

    make synth floorplan pdn gplace place report check

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
