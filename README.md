# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout, run 022](runs/022_routed_layout.png)

Release 1.0 is signed off. In run 025, `make signoff` in a fresh clone of
commit 63c20b7, from an empty build folder, built the frozen design and the
late-kit ECO on it, and both gave SIGNOFF PASS, with every own step of both
passed, in one run of 3 hours 13 minutes on this machine.

The frozen design meets every locked limit at SS, TT and FF in both
modes: +16.1 ps of setup at SS, +4.2 ps of hold at FF, static IR
drop 1.96% on VDD and 2.27% on VSS, and DRC, LVS, equivalence and the `rtl`
comparison pass. RTL is frozen at commit df02496. The flow repeats exactly:
runs 022, 024 and 025 built byte-identical databases, netlists and DEFs,
detailed routing and the routed repair included.

The late-kit ECO on that database signs off at the same limits with the
late kit's Liberty and raised wire capacitance. With the late kit, setup at
SS is -0.21 ps before it; it adds a slew buffer and a hold buffer and
resizes five cells for setup, 7 of 80,332 logic instances (0.0087%), no
banned cell, and reaches +6.17 ps of setup at SS and +4.16 ps of hold at
FF. Its route check keeps only the OpenROAD checker markers that a box of
6 um around each reports again, because the checker reports markers in a
large box that a small one does not (commit 8b4d976, run 023's record).

## Release 1.0

Release 1.0 is commit 63c20b7, which run 025 built and signed off; the
commits after it add only this note and run 025's record.

Signed off (SIGNOFF PASS in run 025, the locked limits compared):

- the frozen design `hmc`, `signoff/hmc.toml`: 29 checks, `record` within
  2% of `runs/signoff.csv` on all 17 figures
- the late-kit ECO, `signoff/hmc_eco.toml`: 30 checks, its `[frozen]`
  comparison (logic, ports, pins and outline kept), no banned instance and
  at most 5% of instances changed

The ECO's change count (`make eco-count`, run 025): 2 logic instances added
(`wire17706`, `hold17707`), 5 resized (`_095231_`, `place4021`,
`place4136`, `place4910`, `wire17678`), none removed or moved: 7 of 80,332
logic instances, 0.0087%, against a limit of 5%. Fill and tap cells
around them changed too (24 added, 29 removed, 63 resized), and 102 nets
were routed again.

Pending, each with its figure and cause:

- the own figures in `signoff/pending`, which the sign-off command has no
  check for and which the project's own scripts measure: utilization
  60.6% (`make finish`), SLVT share 0.00% (`make vt`), clock skew 85.3 ps
  on `core_clk` at SS (`make clocks`), scan shift on all 16 chains
  (`make scan-sim`, `make eco-scan-sim`), four-state reset (`make xcheck`,
  `make xcheck-netlist`, `make eco-xcheck-netlist`) and the ECO's change
  count (`make eco-count`), all met in run 025
- CI's time against the 20 minutes aimed at: 13.4 to 15.7 minutes on this
  machine, about 25 on run 020's slower machine; the function checks inside
  the sign-off command (`mutants` about 16 minutes here) set it, and none
  may be left out
- detailed routing's run time against about half of run 007's 163 minutes:
  59 minutes in run 025 and 72.5 to 76.5 in runs 022 and 024, but on
  another machine and another placement than run 007's, so it is not
  counted as closed; most first-iteration markers sit between two input
  pins of one cell, which the router's first iteration places on one M2
  track (run 012)
- the first ECO sign-off run's `rtl` failure in run 018, which came while
  the machine was out of memory and did not repeat alone or in any later
  full run; its cause is not found

## Targets

Figures come from the runs named in the column heads and cells, whose records are in
`runs/`: run 001 at commit 2db4f83; runs 010, 011 and 013, scratch analyses at
commits cfb8d1d, 222282a and 905560b; runs 022, 024 and 025, `make signoff`
from clean checkouts of commits f5ee415, 1d0ea39 and 63c20b7, which built
the same frozen database; run 023, the ECO of commit 8b4d976 on run 022's
frozen database and its full sign-off run, which runs 024 and 025 repeated
on their own frozen databases, byte for byte; and the bench, coverage and mutant figures from the
sign-off command's function checks, which CI runs and the sign-off runs
repeated.
"Frozen" is the design that make builds from the RTL, "ECO" the late-kit
ECO on it, judged with the late kit's Liberty and extraction rules.

| Target | Limit | Frozen (runs 022, 024 and 025) | ECO (runs 023, 024 and 025) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the locked limits compared, in `make signoff` from a clean checkout (runs 024 and 025; 28 in run 022) | SIGNOFF PASS, 30 checks (the locked limits compared), in the same `make signoff` as the frozen design (run 025); 29 in run 023 |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +16.1 ps (sign-off `slack`, 42 of 42) | +6.2 ps (sign-off `slack`, late kit; -0.21 ps before the ECO) |
| Hold at SS, TT and FF | WNS at least 0 | met in both modes; +4.2 ps at FF | met in both modes; +4.2 ps at FF (`slack`) |
| Mode shift | setup and hold met | met at every corner | met at every corner (`slack`) |
| Slew | 320 ps | met on every pin at every corner (`electrical`; worst 306.4 ps at SS) | met (`electrical`); one net over it before the ECO, buffered |
| Clock slew and port skew | 60 ps; 45 ps | met (`clocks`): 33.2 ps worst clock slew at TT, `core_clk` port skew 35.8 ps at SS | met: 34.2 ps worst clock slew at TT, `core_clk` port skew 36.0 ps at SS |
| Clock skew, `core_clk` | reported | 85.3 ps at SS over 16,255 registers, mean insertion 363.3 ps (run 007: 110.4, 387.0 ps) | 86.9 ps at SS (sign-off `clocks`), mean insertion 369.3 ps |
| Outline | 41,650 to 42,500 um2 | 250.128 x 168.210 um, 42,074 um2 | unchanged |
| Cells | about 50,000; ceiling 100,000 | 62,588 synthesized; 80,312 in the final netlist, taps and fill left out | 80,314 placed (2 buffers added, 5 cells resized; 102 nets rerouted) |
| Starting utilization | 52% | 52.0% (55.0% after scan swap, run 002); 60.6% routed, fill left out | 60.6% |
| SLVT share | at most 25% of cells | 0.00% | 0.00% (no cell changed to SLVT) |
| Static IR drop per rail | at most 3% | 1.96% on VDD, 2.27% on VSS at 121.18 mW (`ir`, `power`) | 1.96% on VDD, 2.28% on VSS at 121.49 mW |
| Comparison with the RTL | every register paired | `rtl` and `equiv` pass | `rtl`, `equiv` and `frozen` (logic, ports, pins, outline kept) pass |
| DRC and LVS | no class beyond a stock block's; match | pass on 89 sampled windows; pass; `routing` passes | pass on 89 sampled windows; pass; `routing` passes |
| Late-kit ECO | no banned cell, at most 5% of instances changed | no banned cell in the frozen netlist | 7 of 80,332 logic instances (0.01%), no banned cell (`make eco-count`) |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | same RTL |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | same RTL |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist | shift simulation passes |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 19 of 20 (`mutants`) | same RTL |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches (`coverage`) | same RTL |
| `make signoff` run time | within six hours from a clean checkout | run 025: frozen design built in 1 h 40 min (detailed routing 59 min), signed off in 31.5 min | run 025: ECO built in 24.5 min, signed off in 37 min; 3 h 13 min in all |

## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, figures from runs 022 to 025)
- reference model and decoder (`model/`) with 35 tests
- RTL of every unit at full size, four lanes, with scan ports; frozen at
  commit df02496
- self-checking top-level bench of eleven runs, one of them in test mode: the
  sign-off command's `design`, `bench`, `coverage` and `mutants` checks pass
  and run in CI, and `gatesim` passes the bench on the final netlist
- constraints for modes `func` and `shift`, the crossings listed with their
  schemes, and the bump feed points for IR (`signoff/hmc.bumps.toml`, made by
  `make bumps`)
- the flow from RTL to GDS from make: scan swap and stitching, clock trees
  and timing repair at SS and FF, global and detailed routing, a repair stage
  on the routed wires in two steps, fill, final database, DEF, netlist, SPEF
  and GDS, and the layout picture
- release 1.0: one `make signoff` from a clean checkout of commit 63c20b7
  (run 025) built both designs and gave SIGNOFF PASS for each, with every
  own step of both passed; the frozen design had passed in `make signoff`
  of commits f5ee415 (run 022) and 1d0ea39 (run 024) too, with every
  recorded figure within 2%
- a repeatable flow: mirroring runs in a session of its own (run 021), and
  runs 022, 024 and 025 built byte-identical databases, netlists and DEFs
  through the final database; the ECO on that database repeated exactly
  too (runs 023, 024 and 025)
- the late-kit ECO on run 022's frozen layout (`make latekit eco
  eco-count`, run 023): two buffers and five resized cells, no banned cell,
  7 of 80,332 logic instances, SIGNOFF PASS in its full sign-off run; its
  route check keeps only the checker markers that a small box around each
  reproduces (commit 8b4d976); its scan and four-state simulations pass
  (runs 024 and 025)
- the hand-off views of both designs (`make views`, `make eco-views`), each
  written and checked
- `make signoff`, which builds the frozen design and then the ECO, and
  signs them off one after the other (`scripts/signoff_pair.sh`, its
  verdict logic tested with stub commands)
- own checks, each seen to fail on a damaged input (run 003): `make check`,
  `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make clocks`,
  `make vt`, `make bumps`, `make ir`, `make latekit`, `make eco-count` and
  `make views`

Open:

- CI's time against the 20 minutes aimed at: about 25 minutes on run 020's
  machine, 13.4 to 15.7 on run 022's (see Build and test); nothing in the test was
  shortened, so on a machine like run 020's it stays over
- the first ECO sign-off run's `rtl` failure, which came while the machine
  was out of memory and did not repeat alone or in any later full run
  (runs 019 to 025); its cause is not found (run 018)
- detailed routing's run time: 163 minutes in run 007, 191 in run 014 on a
  shared machine, 124 in run 019 and 127 in run 020 alone on the machine,
  72.5 in run 022, 76.5 in run 024 and 59 in run 025 (six iterations, the
  same routes, on a machine whose other stages also ran about 1.4 times
  faster than in run 020), against about half of run 007's asked; most
  first-iteration markers sit between two input pins of one cell, which the
  router's first iteration places on one M2 track (run 012), and no setting
  tried removes them. Runs 022, 024 and 025 meet the figure, but on another
  machine and another placement than run 007, so it is not counted as
  closed
- the own figures in `signoff/pending`: utilization, SLVT share, clock skew,
  scan shift, four-state reset and the ECO's change count, each with its run

## Build and test

The project needs the installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs:

    make test

It runs the model tests, the test of the sign-off driver's verdict logic
with stub commands, `signoff run signoff/hmc.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed
placement with the floorplan and scan check and `signoff run --early` on the
placed database.

The function checks set the test's length. Alone on the machine of run 020
at commit a27fc23, with `-j 8`, they took 23.6 minutes: `mutants` ran for
all of it, of which the sign-off command's own mutation analysis took about
9.5 minutes, the Verilator build of the mutated design about 11 and the
bench runs about 3; `bench` and `coverage` ran beside it (574 and 682 s).
The flow part reaches the placed database in about 8 minutes there, and CI
took about 25 minutes. On the faster machine of run 022, `bash .ci/run` in a
clean clone of commit bb5f5e0, with an empty home folder, passed in 15.7
minutes, for commit 00b21c0 in 14.2 (`mutants` 937 s, `bench` and `coverage` 433 s), and for commit 7efa0f4 in 13.4. Both long parts run
inside the sign-off command on the frozen RTL, and no check of the test may
be left out, so the time follows the machine.

Flow stages, each saving a database under `build/hmc/` and rerun only when
the content of its inputs or settings changes:

    make synth floorplan pdn gplace place report check
    make cts groute route repair finish gds picture clocks vt

The late-kit ECO works on the frozen final database, in `build/hmc/eco/`:

    make latekit eco eco-count eco-scan-sim eco-xcheck-netlist

`make views` writes the hand-off views of the frozen design (and `make
eco-views` those of the ECO), and `make ir` analyses static IR drop with the
instance power of the last sign-off run.

`make signoff` rebuilds the frozen design to GDS, then builds the late kit,
the ECO and its change count, then signs off the frozen design beside its
bump check, simulations and views, and then the ECO beside its own
simulations and views (`scripts/signoff_pair.sh`). The ECO's route check
and each sign-off run take 15 to 36 GB, so none of the three runs beside
another on the machine's 47 GB. It fails at the end if any step failed or
a verdict is not SIGNOFF PASS. From an empty build folder, run 025 built
the frozen design in 1 hour 40 minutes (detailed routing 59 minutes on 12
threads), the ECO in 24.5 minutes, and signed off the two in 31.5 and
37 minutes: 3 h 13 min in all on this machine (run 024: frozen design
1 hour 59 minutes, detailed routing 76.5). Run 020, on a slower machine,
took 3 hours for the frozen design alone.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
