# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout of release 1.1, run 027, spare cells marked in cyan](runs/027_routed_layout.png)

Release 1.1 is signed off. In run 027, `make signoff SIGNOFF_RECORD=1` in a
fresh clone of commit c9bdb8e, from an empty build folder and an empty home
folder, built the frozen design and the late-kit ECO on it, and both gave
SIGNOFF PASS, with every own step of both passed, in one run of 3 hours 47 minutes
on this machine.

The frozen design meets every locked limit at SS, TT and FF in both modes:
+15.8 ps of setup at SS, +3.3 ps of hold at FF, static IR drop 1.97% on VDD
and 2.28% on VSS, and DRC, LVS, equivalence and the `rtl` comparison
pass. RTL is frozen at commit df02496. The late-kit ECO on that database
signs off at the same limits with the late kit's Liberty and raised wire
capacitance: +14.8 ps of setup at SS and +3.9 ps of hold at FF, 5 of 80,496 logic instances changed (0.0062%),
no banned cell, and every spare left as it was.

## Release 1.1

Release 1.1 is commit c9bdb8e, which run 027 built and signed off. The
commits after it add `make paths` and `make eco-paths`, the run records, the
recorded figures and the documents. What changed from 1.0:

- spare cells in the base layers for a later metal-only change: 73 groups
  of 23 cells (1,679 cells, 193.7 um2, 1.8% of the logic area at
  placement), placed and fixed after global placement near the registers of
  every unit and clock domain, outside the keep-out, the macro halos and
  the read-bus channels, every input tied, outputs open, flops clocked from
  their domain's port and out of the scan chains (the specification's
  floorplan section, Spare cells; `flow/spares.tcl`). `make check`, which
  CI runs, holds them to that plan
- hand-off timing models that are safe for setup and hold: a late and an
  early Liberty model a corner, each figure 1 ps on the safe side of the
  block, for every clocked output and constrained input at SS, TT and FF
  (the integration notes, Hand-off views). The views check fails on any
  optimism and on more than 5 ps of pessimism
- the limiting paths on record (`make paths`, `make eco-paths`, run 027's
  record)
- `make eco-count` fails if the ECO touches a spare, and counts the ECO's
  share against 1.1's own 80,496 logic instances, spares left out
- the ECO's sign-off configuration takes the same denominator, and
  `make signoff SIGNOFF_RECORD=1` writes both runs' figures to
  `runs/signoff.csv`

Signed off (SIGNOFF PASS in run 027, the locked limits compared):

- the frozen design `hmc`, `signoff/hmc.toml`: 28 checks passed, its figures written to `runs/signoff.csv` (`record` not applicable in a recording run); the same database passed all 29 with `record` against release 1.0's figures in run 026
- the late-kit ECO, `signoff/hmc_eco.toml`: 29 checks passed (`record` not applicable in a recording run), among them its `[frozen]` comparison (logic, ports, pins and outline kept), no banned instance and `eco_changed_pct` 0.0062 against at most 5%

The spares cost 0.3 ps of setup at SS, 0.9 ps of hold at FF, 0.01 points of
IR drop, 0.46 mW and 0.6 points of utilization against release 1.0, and
detailed routing took 75.8 minutes (run 026's record and run 027's).

The ECO's change count (`make eco-count`, run 027): 3 logic instances added (`hold17837`, `wire17834`, `wire17835`), 2 resized (`_056367_`, `input6039`), none removed, moved or reconnected: 5 of 80,496 logic instances, 0.0062%, against a limit of 5%, and all 1,679 spares untouched. Fill cells around them changed too (6 added, 11 removed, 6 resized).

Pending, each with its figure and cause:

- the own figures in `signoff/pending`, which the sign-off command has no
  check for and which the project's own scripts measure: utilization
  61.2% (`make finish`), SLVT share 0.00% (`make vt`), clock skew
  100.6 ps on `core_clk` at SS (`make clocks`), scan shift on all 16 chains
  (`make scan-sim`, `make eco-scan-sim`), four-state reset (`make xcheck`,
  `make xcheck-netlist`, `make eco-xcheck-netlist`), the ECO's change
  count (`make eco-count`), the spares (`make check`) and the timing models
  (`make views`, `make eco-views`), all met in run 027
- CI's time against the 20 minutes aimed at: 13.4 to 15.7 minutes on this
  machine alone, 20.7 for commit a1d5593 while run 027 shared the machine
  (passed), about 25 on run 020's slower machine; the function checks inside
  the sign-off command (`mutants` about 16 minutes here) set it, and none
  may be left out
- detailed routing's run time against about half of run 007's 163 minutes:
  75.8 minutes in run 027, 59 in run 025, but on another machine and another
  placement than run 007's, so it is not counted as closed; most
  first-iteration markers sit between two input pins of one cell, which the
  router's first iteration places on one M2 track (run 012)
- the first ECO sign-off run's `rtl` failure in run 018, which came while
  the machine was out of memory and did not repeat alone or in any later
  full run; its cause is not found
- the flow's own timing of mode `shift` reaches the rising clock edge at
  only 6,844 of 16,986 register clock pins, because the kit's clock-gate
  model passes no rising edge with its enable held, so the flow repairs
  only those paths of that mode; sign-off times every register in `shift`
  and passes, and `make paths` marks its `shift` part as incomplete

## Release 1.0

Release 1.0 is commit 63c20b7, which run 025 built and signed off (29 and
30 checks, SIGNOFF PASS for the frozen design and its ECO, in 3 hours 13
minutes). It has no spare cells, and its timing models are the single
`hmc_<corner>.lib` of `write_timing_model`, which are optimistic for hold
by up to 73.5 ps at FF. The lock and the RTL are the same, so it still
builds and signs off from its own commit:

    git checkout 63c20b7
    make signoff

Its `runs/signoff.csv` holds 1.0's figures, so its `record` check compares
against those.

## Targets

Figures come from run 027, `make signoff SIGNOFF_RECORD=1` from a clean
checkout of commit c9bdb8e (release 1.1), whose record is in `runs/`, unless
a cell names another run: run 001 at commit 2db4f83, and the bench, coverage
and mutant figures from the sign-off command's function checks, which CI
runs and run 027 repeated. The 1.0 column is run 025 at commit 63c20b7.
"Frozen" is the design that make builds from the RTL, "ECO" the late-kit ECO
on it, judged with the late kit's Liberty and extraction rules.

| Target | Limit | Frozen 1.1 (run 027) | ECO 1.1 (run 027) | Frozen 1.0 (run 025) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the locked limits compared (`record` not applicable in a recording run); 29 with `record` in run 026 | SIGNOFF PASS, 29 checks with the locked limits compared, in the same `make signoff` | SIGNOFF PASS, 29 checks |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +15.8 ps (sign-off `slack`, 42 of 42) | +14.8 ps (late kit; +0.85 ps before the ECO) | +16.1 ps |
| Hold at SS, TT and FF | WNS at least 0 | met in both modes; +3.3 ps at FF | met in both modes; +3.9 ps at FF | +4.2 ps at FF |
| Mode shift | setup and hold met | met at every corner (`slack`) | met at every corner | met |
| Slew | 320 ps | met on every pin at every corner (`electrical`; worst 318.3 ps at SS) | met (`electrical`) | met, 306.4 ps |
| Clock slew and port skew | 60 ps; 45 ps | met (`clocks`): 32.8 ps worst clock slew at TT, `core_clk` port skew 36.2 ps at SS | met (`clocks`) | met, 33.2 ps; 35.8 ps |
| Clock skew, `core_clk` | reported | 100.6 ps at SS over 16,385 registers, spare flops included, mean insertion 359.9 ps (`make clocks`) | 100.8 ps at SS (sign-off `clocks`), mean insertion 365.8 ps | 85.3 ps, insertion 363.3 ps |
| Outline | 41,650 to 42,500 um2 | 250.128 x 168.210 um, 42,074 um2 | unchanged | same |
| Cells | about 50,000; ceiling 100,000 | 62,588 synthesized; 82,155 placed, 1,679 of them spares, taps and fill left out | 3 added, 2 resized | 80,312 |
| Starting utilization | 52% | 52.0% (55.0% after scan swap, run 002); 61.2% routed, fill left out | 61.2% | 60.6% |
| Spare cells | for a metal-only change | 73 groups, 1,679 cells, 193.7 um2 (1.8% of the logic area at placement), `make check` passes | all 1,679 left as they were (`make eco-count`) | none |
| Timing models | safe for setup and hold | late and early model a corner, every figure 1 ps on the safe side at every output and input and corner (`make views`) | same (`make eco-views`) | one model a corner, optimistic for hold by up to 73.5 ps |
| SLVT share | at most 25% of cells | 0.00% | 0.00% | 0.00% |
| Static IR drop per rail | at most 3% | 1.97% on VDD, 2.28% on VSS at 121.64 mW (`ir`, `power`) | 1.97% on VDD, 2.28% on VSS at 121.96 mW | 1.96%, 2.27% at 121.18 mW |
| Comparison with the RTL | every register paired | `rtl` and `equiv` pass | `rtl`, `equiv` and `frozen` (logic, ports, pins, outline kept) pass | pass |
| DRC and LVS | no class beyond a stock block's; match | pass on 89 sampled windows; pass; `routing` passes | pass; pass; `routing` passes | pass |
| Late-kit ECO | no banned cell, at most 5% of instances changed | no banned cell in the frozen netlist | 5 of 80,496 logic instances (0.0062%), spares left out of the count and untouched, no banned cell (`make eco-count`) | 7 of 80,332 (0.01%) |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | same RTL | 1.0 |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | same RTL | 256 |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist; spare flops left out | shift simulation passes | 16 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 19 of 20 (`mutants`) | same RTL | same |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches (`coverage`) | same RTL | same |
| `make signoff` run time | within six hours from a clean checkout | frozen design built in 1 h 56 min (detailed routing 75.8 min, beside a CI run), signed off in 36 min | ECO built in 28 min, signed off in 43 min | 3 h 13 min in all |

## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, figures from runs 022 to 027)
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
- release 1.1: one `make signoff SIGNOFF_RECORD=1` from a clean checkout
  of commit c9bdb8e (run 027) built both designs with the spare cells and
  gave SIGNOFF PASS for each, with every own step of both passed; the
  frozen design had passed in run 026 too
- spare cells: the plan in the specification, the stage that places them
  by query (`flow/spares.tcl`), the floorplan check's spare section, seen
  to fail on a database that `tests/cases/damage_spares.tcl` damages (run
  026), and the ECO's change count, which fails on a changed spare
- timing models safe for setup and hold at every output, input and corner,
  with a check that fails on any optimism, seen to fail on a model damaged
  by 5 ps (`scripts/views.sh --damage`, runs 026 and 027)
- the limiting paths of 1.1 and of its ECO on record (`make paths`,
  `make eco-paths`, run 027)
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
  `make views`; the spare checks of `make check` and `make eco-count`, and
  the views check's model comparison (run 026)

Open:

- CI's time against the 20 minutes aimed at: about 25 minutes on run 020's
  machine, 13.4 to 15.7 on run 022's (see Build and test); nothing in the test was
  shortened, so on a machine like run 020's it stays over
- the first ECO sign-off run's `rtl` failure, which came while the machine
  was out of memory and did not repeat alone or in any later full run
  (runs 019 to 027); its cause is not found (run 018)
- detailed routing's run time: 163 minutes in run 007, 191 in run 014 on a
  shared machine, 124 in run 019 and 127 in run 020 alone on the machine,
  72.5 in run 022, 76.5 in run 024, 59 in run 025, 70.8 in run 026 and
  75.8 minutes in run 027 with the spares (six iterations in runs 022 to 025, the
  same routes, on a machine whose other stages also ran about 1.4 times
  faster than in run 020), against about half of run 007's asked; most
  first-iteration markers sit between two input pins of one cell, which the
  router's first iteration places on one M2 track (run 012), and no setting
  tried removes them. Runs 022 to 027 meet the figure, but on another
  machine and another placement than run 007, so it is not counted as
  closed
- the flow's own timing of mode `shift` reaches only 6,844 of 16,986
  register clock pins (see Release 1.1); sign-off times all of them
- the own figures in `signoff/pending`: utilization, SLVT share, clock skew,
  scan shift, four-state reset, the ECO's change count, the spares and the
  timing models, each with its run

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

    make synth floorplan pdn gplace spares place report check
    make cts groute route repair finish gds picture clocks vt

The late-kit ECO works on the frozen final database, in `build/hmc/eco/`:

    make latekit eco eco-count eco-scan-sim eco-xcheck-netlist

`make views` writes the hand-off views of the frozen design (and `make
eco-views` those of the ECO), `make paths` and `make eco-paths` report the
limiting paths of each (with `PATHS_SPEF_DIR=build/signoff/hmc/parasitics`
they time the sign-off run's extraction), and `make ir` analyses static IR
drop with the instance power of the last sign-off run.

`make signoff` rebuilds the frozen design to GDS, then builds the late kit,
the ECO and its change count, then signs off the frozen design beside its
bump check, simulations and views, and then the ECO beside its own
simulations and views (`scripts/signoff_pair.sh`). With
`SIGNOFF_RECORD=1` both sign-off runs write their figures to
`runs/signoff.csv` instead of comparing them with it. The ECO's route check
and each sign-off run take 15 to 36 GB, so none of the three runs beside
another on the machine's 47 GB. It fails at the end if any step failed or
a verdict is not SIGNOFF PASS. From an empty build folder, run 027 took
3 hours 47 minutes in all on this machine: frozen design built in 1 h 56 min (detailed routing 75.8 min, beside a CI run), signed off in 36 min for the frozen design and
ECO built in 28 min, signed off in 43 min for the ECO (run 025: 3 h 13 min, detailed routing 59 minutes).
Run 020, on a slower machine, took 3 hours for the frozen design alone.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
