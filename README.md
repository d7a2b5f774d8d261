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
no banned cell, and every spare left as it was. That ECO's database is the
block's base layers, revision A0.

Release 1.2, revision A1, is a metal-only change of the register slave on
A0's base layers. It is built, and its sign-off run on run 028's rebuild passed 29 checks and failed one, `rtl`, which pairs no netlist register with `lanes[0].encoder.row_code_1[1]` and so leaves four `tree_2` registers of that encoder unproved; its cause is not found (see Closed and open). The release run of 1.2, one
`make signoff` from a clean checkout that builds and signs off all three
designs, has not been run yet, so release 1.2 is not signed off.

## Release 1.2: revision A1

Revision A1 changes two behaviours of the register slave, both in the
`hclk` domain (the specification's Registers section, Revisions; the
interface document's AHB-Lite slave section):

- `ID` reads 0x484D4302; its low byte is the revision (0x01 for A0)
- `CTRL` is written only by a write transfer that includes byte lane 0,
  that is with `haddr[1:0]` equal to 0, so a narrow write to another byte of
  the word can no longer stop the intake

`rtl/`, `tb/`, `design.json` and the configurations of `hmc` and `hmc_eco`
stay as release 1.1 has them, so both revisions build from one checkout.
A1's RTL and bench change is one patch, `eco/a1/a1.patch`, which make
applies to copies in `build/hmc/a1/src`. The layout change is a scripted
stage on A0's final database (`make a1`, `eco/a1/a1.tcl`): it stops unless
A0 matches the committed digest of release 1.1's late-kit ECO layout
(`eco/a1/a0_layout.digest`), joins six spare cells of the `hclk` group by
the table `eco/a1/patch.txt`, and routes the 15 changed nets alone on M2 to
M4 while every other wire is held. No cell is placed, moved, resized, added
or removed, fill included, and V4 to M9 keep every wire.

| Revision | Build | Sign-off configuration |
|---|---|---|
| A0, frozen design | `make final` | `signoff/hmc.toml` |
| A0, late-kit ECO | `make latekit eco eco-count` | `signoff/hmc_eco.toml` |
| A1 | `make a1-sources a1-synth a1 a1-count` | `signoff/hmc_a1.toml` |
| all three, with every own step | `make signoff` | |

A1's own steps are `make a1-scan-sim`, `make a1-xcheck`, `make
a1-xcheck-netlist`, `make a1-views` (with its check of the `haddr[1:0]`
arcs and of the abstract against A0's), `make a1-bench-on-a0` (A1's bench
must fail on A0's RTL, on its A1 cases alone) and `make a1-picture`.

The change count (`make a1-count`, run 028) beside the late-kit ECO's:

| | Late-kit ECO (run 027) | A1 (run 028) |
|---|---|---|
| Cells added, removed, resized, moved | 3, 0, 2, 0 of 80,496 logic instances | none |
| Spares used | none | 6 of 1,679, all of group 72 (two `BUFx2`, `NOR2x1`, `AND2x2`, `AO22x1`, `OR2x2`) |
| Tie inputs lifted | none | 10 |
| Nets added, cut, joined | 2 buffer outputs | 6, 5, 4; 3 pins of other cells reconnected |
| Fill changed | 6 added, 11 removed, 6 resized | none |
| Masks changed | front-end and metal layers at the changed cells | M1 to M4 and V1 to V3 (M1 only at V1 landings on pins) |
| Wire on the changed nets | the changed cells' nets and their neighbours rerouted | 343.8 um on M2 to M4, 23.2 um before |

Run 028 rebuilt A0 from an empty build folder with release 1.1's flow: its
ECO changed the same five instances and gave the same timing as run 027, and
its final database wrote the committed digest. The A1 stage on it took 9
minutes, with no router marker and A0's worst slacks (+14.85 ps setup at SS,
+3.86 ps hold at FF); the least hold slack on a changed path is 34.0 ps at
FF, from `haddr[1]`. Its record is `runs/028_a1.rst`.

![Revision A1, run 028: spare cells in cyan, the six used in magenta, changed wires in red, around the register slave at the left edge](runs/028_a1_layout_zoom.png)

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
- A1's `rtl` check (run 028): the comparison of A1's netlist with A1's RTL
  finds no netlist partner for `lanes[0].encoder.row_code_1[1]`, which
  synthesis merged, and so cannot prove `tree_2[26]` to `tree_2[29]` of
  that encoder; the same result came again in a run of that check alone.
  The encoder is not touched by the patch, and `rtl` of the rebuilt ECO (A0)
  passed on the same netlist cells in run 028, with lane 3's `tree_2[29]`
  resting on random runs. `equiv` (A1's netlist against A1's resynthesized
  RTL) and the gate-level bench pass. Listed in `signoff/pending`; the
  cause is not found, and no `[[retimed]]` entry was added for it
- CI's time with A1's bench added: 28.9 minutes for commit 717845a while
  A1's sign-off run shared the machine (passed); not measured alone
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
runs and run 027 repeated. The A1 column is run 028 on this checkout's
commit 717845a (A1's sign-off run started from the files of commit dd730ab's A1 stage; later commits change no input of it), with A0 rebuilt and A1's sign-off run alone. The 1.0
column is run 025 at commit 63c20b7. "Frozen" is the design that make
builds from the RTL, "ECO" the late-kit ECO on it, judged with the late
kit's Liberty and extraction rules, and A1 the metal-only change on that
ECO, judged the same way.

| Target | Limit | Frozen 1.1 (run 027) | ECO 1.1 (run 027) | A1 (run 028) | Frozen 1.0 (run 025) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the locked limits compared (`record` not applicable in a recording run); 29 with `record` in run 026 | SIGNOFF PASS, 29 checks with the locked limits compared, in the same `make signoff` | SIGNOFF FAIL: 29 checks passed (frozen 15 of 15, equiv, gatesim, slack, drc, lvs, faults among them), `rtl` failed (see Open); listed in `signoff/pending` | SIGNOFF PASS, 29 checks |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +15.8 ps (sign-off `slack`, 42 of 42) | +14.8 ps (late kit; +0.85 ps before the ECO) | +14.8 ps (sign-off `slack`, 0.014846 ns) | +16.1 ps |
| Hold at SS, TT and FF | WNS at least 0 | met in both modes; +3.3 ps at FF | met in both modes; +3.9 ps at FF | met in both modes; +3.9 ps at FF (0.003857 ns); changed paths at least 34.0 ps | +4.2 ps at FF |
| Mode shift | setup and hold met | met at every corner (`slack`) | met at every corner | met at every corner | met |
| Slew | 320 ps | met on every pin at every corner (`electrical`; worst 318.3 ps at SS) | met (`electrical`) | met (`electrical`) | met, 306.4 ps |
| Clock slew and port skew | 60 ps; 45 ps | met (`clocks`): 32.8 ps worst clock slew at TT, `core_clk` port skew 36.2 ps at SS | met (`clocks`) | met (`clocks`) | met, 33.2 ps; 35.8 ps |
| Clock skew, `core_clk` | reported | 100.6 ps at SS over 16,385 registers, spare flops included, mean insertion 359.9 ps (`make clocks`) | 100.8 ps at SS (sign-off `clocks`), mean insertion 365.8 ps | A0's tree, kept (`clock_tree` of `[frozen]`) | 85.3 ps, insertion 363.3 ps |
| Outline | 41,650 to 42,500 um2 | 250.128 x 168.210 um, 42,074 um2 | unchanged | unchanged (`outline` of `[frozen]`) | same |
| Cells | about 50,000; ceiling 100,000 | 62,588 synthesized; 82,155 placed, 1,679 of them spares, taps and fill left out | 3 added, 2 resized | none added, removed, resized or moved; 6 spares used (`make a1-count`) | 80,312 |
| Starting utilization | 52% | 52.0% (55.0% after scan swap, run 002); 61.2% routed, fill left out | 61.2% | 61.2%, A0's | 60.6% |
| Spare cells | for a metal-only change | 73 groups, 1,679 cells, 193.7 um2 (1.8% of the logic area at placement), `make check` passes | all 1,679 left as they were (`make eco-count`) | 6 of group 72 used, 1,673 left as they were | none |
| Timing models | safe for setup and hold | late and early model a corner, every figure 1 ps on the safe side at every output and input and corner (`make views`) | same (`make eco-views`) | same check passes; setup and hold arcs on `haddr[1:0]` at every corner, abstract equal to A0's (`make a1-views`) | one model a corner, optimistic for hold by up to 73.5 ps |
| SLVT share | at most 25% of cells | 0.00% | 0.00% | 0.00%, A0's cells | 0.00% |
| Static IR drop per rail | at most 3% | 1.97% on VDD, 2.28% on VSS at 121.64 mW (`ir`, `power`) | 1.97% on VDD, 2.28% on VSS at 121.96 mW | 2.28% worst rail at 121.96 mW (`ir`, `power`) | 1.96%, 2.27% at 121.18 mW |
| Comparison with the RTL | every register paired | `rtl` and `equiv` pass | `rtl`, `equiv` and `frozen` (logic, ports, pins, outline kept) pass | `equiv` and `frozen` (base layers, ports, pins, outline, clock tree) pass; `rtl` fails on lane 0's `row_code_1[1]` (see Open) | pass |
| DRC and LVS | no class beyond a stock block's; match | pass on 89 sampled windows; pass; `routing` passes | pass; pass; `routing` passes | pass; pass; `routing` passes | pass |
| Late-kit ECO | no banned cell, at most 5% of instances changed | no banned cell in the frozen netlist | 5 of 80,496 logic instances (0.0062%), spares left out of the count and untouched, no banned cell (`make eco-count`) | no cell changed; masks M1 to M4 and V1 to V3 only | 7 of 80,332 (0.01%) |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | same RTL | 1.0 | 1.0 |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | same RTL | 256 | 256 |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist; spare flops left out | shift simulation passes | A0's chains; shift simulation passes on A1's netlist (`make a1-scan-sim`) | 16 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 19 of 20 (`mutants`) | same RTL | 93.3% overall, 95% in control; the lane-term fault caught (`faults`) | same |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches (`coverage`) | same RTL | 99.85% of lines (`coverage`) | same |
| `make signoff` run time | within six hours from a clean checkout | frozen design built in 1 h 56 min (detailed routing 75.8 min, beside a CI run), signed off in 36 min | ECO built in 28 min, signed off in 43 min | A1 stage 9 min (run 028), sign-off 1 h 54 min beside A1's checks, views and a CI run; the three-design release run not yet made | 3 h 13 min in all |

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
- `make signoff`, which builds the frozen design, the ECO and revision A1,
  and signs the three off one after the other
  (`scripts/signoff_release.sh`, its verdict logic tested with stub
  commands)
- revision A1 (run 028): its behaviour in the specification and the
  interface document, review findings 21 to 25, the RTL and bench patch,
  the metal-only stage with its digest check of A0, seen to stop on a copy
  of A0 with one filler moved, the change count, seen to fail on a copy
  with a cell moved and an M5 shape added, the views' arc check, seen to
  fail on A0's views, and A1's bench failing on A0's RTL on its A1 cases
  alone (`make a1-bench-on-a0`); a mutant of the lane term is a fault run
  of A1's sign-off
- own checks, each seen to fail on a damaged input (run 003): `make check`,
  `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make clocks`,
  `make vt`, `make bumps`, `make ir`, `make latekit`, `make eco-count` and
  `make views`; the spare checks of `make check` and `make eco-count`, and
  the views check's model comparison (run 026)

Open:

- release 1.2: one `make signoff` from a clean checkout that builds and
  signs off `hmc`, `hmc_eco` and `hmc_a1` with every own step has not been
  run; run 028 built the three designs in one build folder and signed off
  A1 alone (SIGNOFF FAIL on `rtl` alone, see below)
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
  scan shift, four-state reset, the ECO's change count, the spares, the
  timing models, A1's change count and A1's bench on A0, each with its run

## Build and test

The project needs the installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs:

    make test

It runs the model tests, the test of the sign-off driver's verdict logic
with stub commands, `signoff run signoff/hmc.toml --only
lock,design,bench,coverage,mutants`, A1's bench on A1's patched RTL
(`signoff run signoff/hmc_a1.toml --only design,bench`), and the flow
through detailed placement with the floorplan and scan check and `signoff
run --early` on the placed database.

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

Revision A1 works on the ECO's final database, in `build/hmc/a1/`:

    make a1-sources a1-synth a1 a1-count a1-picture
    make a1-scan-sim a1-xcheck a1-xcheck-netlist a1-views a1-bench-on-a0

`make a0-digest` rewrites `eco/a1/a0_layout.digest` from the ECO's final
database; it is run only when the base layers are meant to change.

`make signoff` rebuilds the frozen design to GDS, then builds the late kit,
the ECO and its change count, and A1 and its change count, then signs off
the frozen design beside its bump check, simulations and views, the ECO
beside its own simulations and views, and A1 beside its own simulations,
views and its bench on A0 (`scripts/signoff_release.sh`). With
`SIGNOFF_RECORD=1` every sign-off run writes its figures to
`runs/signoff.csv` instead of comparing them with it. The ECO's route check
and each sign-off run take 15 to 36 GB, so none of the three runs beside
another on the machine's 47 GB. It fails at the end if any step failed or
a verdict is not SIGNOFF PASS. From an empty build folder, run 027 took
3 hours 47 minutes in all on this machine: frozen design built in 1 h 56 min (detailed routing 75.8 min, beside a CI run), signed off in 36 min for the frozen design and
ECO built in 28 min, signed off in 43 min for the ECO (run 025: 3 h 13 min, detailed routing 59 minutes).
Run 020, on a slower machine, took 3 hours for the frozen design alone.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
