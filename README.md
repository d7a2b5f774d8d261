# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout, run 022](runs/022_routed_layout.png)

The frozen design is signed off from a clean checkout: in run 022, `make
signoff` in a fresh clone of commit f5ee415 rebuilt it from an empty build
folder in 1 hour 53 minutes, and `signoff run signoff/hmc.toml` gave SIGNOFF
PASS in one piece (28 checks, `record` within 2% of `runs/signoff.csv` on
all 17 figures). Setup and hold are met in both modes at SS, TT and FF
(+16.1 ps of setup at SS, +4.2 ps of hold at FF), static IR drop is 1.96% on
VDD and 2.27% on VSS, and DRC, LVS, equivalence and the `rtl` comparison
pass. RTL is frozen at commit df02496. Commit f5ee415 made the frozen stages
repeat exactly: two builds from the same inputs now give byte-identical
databases through global routing (run 021), where mirroring had made
earlier rebuilds differ.

The late-kit ECO is open on that database. In run 022 it stopped in setup
repair (RSZ-0074 on a net of the frozen repair stage, through buffer
removal). With that move left out (commit d44cbe5), repair reaches +10.2 ps
of setup at SS with the late kit by resizing six cells and adding one hold
buffer, but the route session around them left router markers: 12 in the
first try, 8 once large nets no longer take their neighbours along (commit
2116274). The last markers are of kinds that OpenROAD's checker also reports
in the signed-off frozen database, on nets no later step touched, along one
line of M2, and that sign-off's `routing` check passes; the ECO's check is
stricter there than sign-off (run 022's record). The ECO last signed off is that of run 018, on the frozen
layout of run 017: 2 instances added, +11.7 ps of setup at SS with the late
kit, SIGNOFF PASS in its full sign-off run (commit 10dfb88).

Release 1.0 is open: no `make signoff` from a clean checkout has yet passed
for both designs.

## Targets

Figures come from the runs named in the column heads and cells, whose records are in
`runs/`: run 001 at commit 2db4f83; runs 010, 011 and 013, scratch analyses at
commits cfb8d1d, 222282a and 905560b; run 018, the ECO of commit 10dfb88 on
the frozen final database of run 017 (commit 0db3888) and its full sign-off
run; run 022, `make signoff` from a clean checkout of commit f5ee415; and
the bench, coverage and mutant figures from the sign-off command's function
checks, which CI runs and run 022's sign-off repeated. "Frozen" is the
design that make builds from the RTL, "ECO" the late-kit ECO on it, judged
with the late kit's Liberty and extraction rules. The ECO column is that of
run 018, on run 017's frozen layout; the ECO on run 022's layout is open
(see above).

| Target | Limit | Frozen (run 022) | ECO (run 018, on run 017) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, in `make signoff` from a clean checkout | SIGNOFF PASS, 29 checks (the second version: `routing` failed on 2 markers) |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +16.1 ps (sign-off `slack`, 42 of 42) | +11.7 ps (sign-off `slack`, late kit) |
| Hold at SS, TT and FF | WNS at least 0 | met in both modes; +4.2 ps at FF | met in both modes; +4.4 ps at FF (`slack`) |
| Mode shift | setup and hold met | met at every corner | met at every corner (`slack`) |
| Slew | 320 ps | met on every pin at every corner (`electrical`; worst 306.4 ps at SS) | met (`electrical`); one net over it before the ECO, buffered |
| Clock slew and port skew | 60 ps; 45 ps | met (`clocks`): 33.2 ps worst clock slew at TT, `core_clk` port skew 35.8 ps at SS | met: 37.1 ps worst clock slew at TT, `core_clk` port skew 36.4 ps at SS |
| Clock skew, `core_clk` | reported | 85.3 ps at SS over 16,255 registers, mean insertion 363.3 ps (run 007: 110.4, 387.0 ps) | 81.1 ps, 377.1 ps |
| Outline | 41,650 to 42,500 um2 | 250.128 x 168.210 um, 42,074 um2 | unchanged |
| Cells | about 50,000; ceiling 100,000 | 62,588 synthesized; 80,312 in the final netlist, taps and fill left out | 80,362 (2 buffers added; 27 neighbouring nets rerouted) |
| Starting utilization | 52% | 52.0% (55.0% after scan swap, run 002); 60.6% routed, fill left out | 60.6% |
| SLVT share | at most 25% of cells | 0.00% | 0.00% (both added cells are RVT) |
| Static IR drop per rail | at most 3% | 1.96% on VDD, 2.27% on VSS at 121.18 mW (`ir`, `power`) | 1.96% on VDD, 2.28% on VSS at 121.49 mW |
| Comparison with the RTL | every register paired | `rtl` and `equiv` pass | `rtl`, `equiv` and `frozen` (logic, ports, pins, outline kept) pass |
| DRC and LVS | no class beyond a stock block's; match | pass on 89 sampled windows; pass; `routing` passes | pass on 89 sampled windows; pass; `routing` passes |
| Late-kit ECO | no banned cell, at most 5% of instances changed | no banned cell in the frozen netlist | 2 of 80,380 logic instances (0.00%), no banned cell (`make eco-count`) |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | same RTL |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | same RTL |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist | shift simulation passes |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 19 of 20 (`mutants`) | same RTL |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches (`coverage`) | same RTL |
| `make signoff` run time | within six hours from a clean checkout | run 022: frozen design built in 1 h 53 min (detailed routing 72.5 min), signed off in 39 min; the whole run ended after 2 h 34 min, the ECO having stopped | ECO built in 48 min beside the frozen sign-off (run 020) |

## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, figures from runs 014, 017 and 018, the layout
  and ECO last signed off together)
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
- the frozen design's sign-off from a clean checkout: SIGNOFF PASS in
  `make signoff` of commit f5ee415 (run 022), with every recorded figure
  within 2%; its scan and four-state simulations and its views pass there
- repeatable frozen stages: mirroring runs in a session of its own, and two
  builds from the same inputs give identical databases through global
  routing (run 021)
- the late-kit ECO on run 017's frozen layout (`make latekit eco
  eco-count`, run 018): two buffers, no banned cell, 2 of 80,380 instances,
  SIGNOFF PASS in its full sign-off run; its scan and four-state
  simulations and its views pass
- the hand-off views of both designs (`make views`, `make eco-views`), each
  written and checked
- `make signoff`, which builds both designs and signs each off as soon as it
  is built (`scripts/signoff_pair.sh`, its verdict logic tested with stub
  commands)
- own checks, each seen to fail on a damaged input (run 003): `make check`,
  `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make clocks`,
  `make vt`, `make bumps`, `make ir`, `make latekit`, `make eco-count` and
  `make views`

Open:

- one `make signoff` from a clean checkout that passes for both designs
  with the project's own scripts; then release 1.0. Run 022 at commit
  f5ee415 signed off the frozen design and stopped in the ECO; the ECO's
  fixes since (commits d44cbe5 and 2116274) are described in run 022's
  record, and no clean run has been made with them
- the ECO on run 022's frozen layout: setup repair with the late kit (at
  SS -0.21 ps before repair, +10.2 ps after it) resizes six cells and adds
  one hold buffer, and the route session around them left router markers
  in each try (12, then 8 and 10). The last ones lie along y = 139.662 um
  on M2, where OpenROAD's checker also reports markers in the signed-off
  frozen database on nets that no later step touched and which sign-off's
  `routing` check passes; the ECO's check fails on any checker marker that
  touches a net it routed, and is to be judged against the frozen
  database's own markers (run 022's record)
- the ECO's `record` figure: `eco_changed_pct` in `runs/signoff.csv` is run
  018's (2 changed instances, on run 017's layout) and is to be recorded
  again from the first ECO that completes on run 022's layout. Since run
  021 the frozen stages repeat through global routing; whether detailed
  routing, the repair stage and the ECO repeat is not yet checked (three
  ECO tries on the same database gave the same design step and the same
  repair figures)
- CI's time against the 20 minutes aimed at: about 25 minutes on run 020's
  machine, 15.7 on run 022's (see Build and test); nothing in the test was
  shortened, so on a machine like run 020's it stays over
- the first ECO sign-off run's `rtl` failure, which came while the machine
  was out of memory and did not repeat alone or in the second full run; its
  cause is not found (run 018)
- detailed routing's run time: 163 minutes in run 007, 191 in run 014 on a
  shared machine, 124 in run 019 and 127 in run 020 alone on the machine,
  72.5 in run 022 (six iterations, on a machine whose other stages also ran
  about 1.4 times faster than in run 020), against about half of run 007's
  asked; most first-iteration markers sit between two input pins of one
  cell, which the router's first iteration places on one M2 track (run
  012), and no setting tried removes them. Run 022 meets the figure, but on
  another machine and another placement, so it is not counted as closed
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
minutes (`mutants` 937 s, `bench` and `coverage` 433 s). Both long parts run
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

`make signoff` rebuilds the frozen design to GDS and starts its sign-off
run, then builds the late kit, the ECO and its change count and starts the
ECO's sign-off run beside the first, and meanwhile checks the bump feed
points and runs the project's own simulations and the views of both designs
(`scripts/signoff_pair.sh`). It fails at the end if any step failed or a
verdict is not SIGNOFF PASS. From an empty build folder, run 022 built the
frozen design in 1 hour 53 minutes (detailed routing 72.5 minutes on 12
threads) and signed it off in 39 minutes; run 020, on a slower machine,
took 3 hours for the frozen design, 48 minutes for the ECO beside the
frozen design's sign-off, and 5 hours 13 minutes for every step.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
