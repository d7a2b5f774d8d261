# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout, runs 014 and 017](runs/014_routed_layout.png)

The frozen design is signed off: `signoff run signoff/hmc.toml` gives
SIGNOFF PASS in one piece on the final database of run 017 (the flow of
commit 0db3888, on the routed database of run 014), with its figures in
`runs/signoff.csv`. Setup and hold are met in both modes at SS, TT and FF
(+22.8 ps of setup at SS), static IR drop is 1.96% on VDD and 2.27% on VSS,
and DRC, LVS, equivalence and the `rtl` comparison pass. RTL is frozen at
commit df02496. The late-kit ECO (run 018) added 2 instances to the frozen
database and keeps +11.7 ps of setup at SS with the late kit's
capacitance. The ECO is signed off too: `signoff run signoff/hmc_eco.toml`
gives SIGNOFF PASS in one piece (29 checks) on the ECO of commit 10dfb88,
which checks the routed nets' surroundings with OpenROAD's checker and
routes each marker's nets again (an earlier version failed `routing` on two
M2 corner-spacing markers).

Release 1.0 is open: no `make signoff` from a clean checkout has yet passed
for both designs. Run 019 (commit fee2426) rebuilt the frozen design and
signed it off, and stopped in the ECO's setup repair on a net with stale
global routes (RSZ-0074); commit a27fc23 makes the ECO repair setup by
sizing alone. Run 020 (commit a27fc23) then ran every step: the ECO changed
14 of 80,364 logic instances and keeps +13.8 ps of setup at SS with the late
kit, but both sign-off runs failed `routing` on the same M3 corner-spacing
marker, which the frozen repair stage left between a rerouted hold buffer's
input net and a held neighbour; every other check of the frozen design
passed, and the ECO's failed `record` too, since it changed 14 instances
where run 018's recorded 2. Commit b497761 gives the frozen repair stage the ECO's check of the
routed nets' surroundings. The figures below are those of runs 017 and 018
until a release run passes.

## Targets

Figures come from the runs named in the column heads and cells, whose records are in
`runs/`: runs 001 and 002 at commit 2db4f83; runs 010, 011 and 013, scratch
analyses at commits cfb8d1d, 222282a and 905560b; run 014, the flow of commit
222282a with the repair stage of commit 0649ea1; run 017, the repair and
finishing stages of commit 0db3888 on run 014's routed database, which gave
run 014's DEF and netlist unchanged, and the full sign-off run at that commit;
run 018, the ECO of commit 10dfb88 on run 017 and its full sign-off run
(the ECO's earlier versions of commits 0db3888 and ac3ba4e are in its
record); and the bench, coverage and mutant figures from the sign-off command's
function checks, which CI runs. "Frozen" is the design that make builds from
the RTL, "ECO" the late-kit ECO on it, judged with the late kit's Liberty and
extraction rules.

| Target | Limit | Frozen (run 017) | ECO (run 018) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (the second version: `routing` failed on 2 markers) |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +22.8 ps (sign-off `slack`, 42 of 42) | +11.7 ps (sign-off `slack`, late kit) |
| Hold at SS, TT and FF | WNS at least 0 | met in both modes; +4.1 ps at FF | met in both modes; +4.4 ps at FF (`slack`) |
| Mode shift | setup and hold met | met at every corner | met at every corner (`slack`) |
| Slew | 320 ps | met on every pin at every corner (`electrical`) | met (`electrical`); one net over it before the ECO, buffered |
| Clock slew and port skew | 60 ps; 45 ps | met (`clocks`): 36.0 ps worst clock slew at TT, `core_clk` port skew 35.6 ps at SS | met: 37.1 ps worst clock slew at TT, `core_clk` port skew 36.4 ps at SS |
| Clock skew, `core_clk` | reported | 81.7 ps at SS over 16,255 registers, mean insertion 371.1 ps (run 007: 110.4, 387.0 ps) | 81.1 ps, 377.1 ps |
| Outline | 41,650 to 42,500 um2 | 250.128 x 168.210 um, 42,074 um2 | unchanged |
| Cells | about 50,000; ceiling 100,000 | 62,608 synthesized (run 001); 80,360 in the final netlist, taps and fill left out | 80,362 (2 buffers added; 27 neighbouring nets rerouted) |
| Starting utilization | 52% | 52.0% (55.0% after scan swap, run 002); 60.6% routed, fill left out | 60.6% |
| SLVT share | at most 25% of cells | 0.00% | 0.00% (both added cells are RVT) |
| Static IR drop per rail | at most 3% | 1.96% on VDD, 2.27% on VSS at 121.17 mW (`ir`, `power`) | 1.96% on VDD, 2.28% on VSS at 121.49 mW |
| Comparison with the RTL | every register paired | `rtl` and `equiv` pass | `rtl`, `equiv` and `frozen` (logic, ports, pins, outline kept) pass |
| DRC and LVS | no class beyond a stock block's; match | pass on 89 sampled windows; pass | pass on 89 sampled windows; pass; `routing` passes |
| Late-kit ECO | no banned cell, at most 5% of instances changed | no banned cell in the frozen database | 2 of 80,380 logic instances (0.00%), no banned cell (`make eco-count`) |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | same RTL |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | same RTL |
| Scan chains | 16 (14 core, 1 word, 1 hclk) | 16, all 16,808 scannable flops; shift simulation passes on the final netlist (run 014) | shift simulation passes |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 19 of 20 (`mutants`) | same RTL |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.64% of branches (`coverage`) | same RTL |
| `make signoff` run time | within six hours from a clean checkout | run 020: frozen design built in 3 h 0 min (detailed routing 127 min), every step ended after 5 h 13 min; both verdicts SIGNOFF FAIL on one routing marker | ECO built in 48 min beside the frozen sign-off (run 020) |

## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, figures from runs 014, 017 and 018)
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
- the frozen design's full sign-off run: SIGNOFF PASS on the final database
  of run 017, with `--record`; the ECO's likewise (run 018)
- the late-kit ECO (`make latekit eco eco-count`): two buffers, no banned
  cell, 2 of 80,380 instances, SIGNOFF PASS in its full sign-off run; its
  scan and four-state simulations and its views pass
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
  with the project's own scripts; then release 1.0. Run 019 at commit
  fee2426 signed off the frozen design and stopped in the ECO (RSZ-0074 in
  setup repair); run 020 at commit a27fc23 failed `routing` in both sign-off
  runs on one M3 corner-spacing marker left by the frozen repair stage, which
  commit b497761 now checks for (in a scratch rerun of the repair stage on
  run 020's routed database the check rerouted that marker's nets and
  sign-off's `routing` passed); a clean run at that commit has not been made
- the ECO's `record` figure: `eco_changed_pct` is held within 2% of run
  018's 2 changed instances, and run 020's ECO changed 14 on another frozen
  layout. The frozen stages do not repeat exactly from run to run on the
  same inputs (runs 019 and 020: 21,767 and 22,062 markers after the
  router's first iteration; 26 and 28 hold buffers in repair), so the ECO's
  count moves between rebuilds; the cause of the difference is not found
- CI takes about 25 minutes against the 20 aimed at (see Build and test)
- the first ECO sign-off run's `rtl` failure, which came while the machine
  was out of memory and did not repeat alone or in the second full run; its
  cause is not found (run 018)
- detailed routing's run time: 163 minutes in run 007, 191 in run 014 on a
  shared machine, 124 in run 019 and 127 in run 020 alone on the machine, against about half
  of run 007's asked; most first-iteration markers
  sit between two input pins of one cell, which the router's first iteration
  places on one M2 track (run 012), and no setting tried removes them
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

The function checks set the test's length. Alone on this machine at commit
a27fc23, with `-j 8`, they took 23.6 minutes: `mutants` ran for all of it,
of which the sign-off command's own mutation analysis took about 9.5
minutes, the Verilator build of the mutated design about 11 and the bench
runs about 3; `bench` and `coverage` ran beside it (574 and 682 s). The flow
part reaches the placed database in about 8 minutes. CI therefore takes
about 25 minutes against the 20 aimed at: both long parts run inside the
sign-off command on the frozen RTL, and no check of the test may be left out.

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
verdict is not SIGNOFF PASS. From an empty build folder, run 020 built the
frozen design in 3 hours, the ECO in 48 minutes beside the frozen design's
sign-off, and ended every step after 5 hours 13 minutes, with both
verdicts SIGNOFF FAIL (see Open).

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
