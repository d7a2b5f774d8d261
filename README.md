# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout of release 1.1 (revision A0), run 027, spare cells marked in cyan](runs/027_routed_layout.png)

This repository builds revision B0 (`ID` 0x484D4303), release 2.0: new base
layers, with the register slave of revision A1 and the reset repairs below,
laid out again from synthesis and taken through the late-kit ECO again.
Release 2.0 is not signed off. Run 029, `make signoff SIGNOFF_RECORD=1` in
a clean clone of commit 69522c8 from an empty build folder, built B0's
frozen design through detailed routing (0 markers) with setup met at SS
(+9.65 ps on the routed wires) and was stopped at the session's end inside
the routed repair, while it routed the 173 hold buffers that it had added
for hold misses of up to 16.3 ps at FF. The ECO and both sign-off runs were
not reached. Its record, `runs/029_release.rst`, says what ran. The layout
picture above is release 1.1's, since run 029 did not reach its picture.

## Release 2.0: revision B0

Against revision A1 (release 1.2), B0 changes:

- `mx_ready` and `ol_valid` fall with their reset port, at once, so no core
  or frame is taken or counted at a clock edge at which its domain is in
  reset. The FIFO read pointer is held in Gray code alone, and `FRAMES0` to
  `FRAMES3` count a registered copy of each transfer
- the flush after a reset is a four-phase request and acknowledge between
  the four FIFO read sides and the stream builder, so word and core resets
  at any spacing and in any order leave the output running, and it resumes
  with the next whole event on lane 0
- logic that a reset does not clear sees that reset only through a copy
  asserted at an edge of its own clock (the builder's word reset, the read
  sides' flush request)
- the packer's chunk and window registers are cleared in reset, so a reset
  pulse of any width is a full reset
- the builder registers the output lanes' room, off its issue path
- `CTRL` is written only by a write that includes byte lane 0, as in A1
- the flow reruns global placement when its density, timing-driven or scan
  settings change (its stamp named an empty list before)

The specification (Clocks and resets, Resets of one domain alone, Stream
builder, Output FIFO, Revisions) and the interface document describe the
result, and the review table holds each fault with its fix and cover (26 to
39). The reason for each RTL change is in run 029's record. The last commit
that changed `rtl/` is ce466e2, which rewrote the stream builder's credit
loop for Icarus; Yosys proves its builder equal to that of 69522c8. The bench gains two runs, `reset_edges` and
`reset_spacing`, which fail on A1's RTL (123 to 140 errors on two seeds
each) and pass on B0's.

## Earlier revisions

Each earlier release still builds and signs off from its own commit with
`make signoff`, and its `runs/signoff.csv` holds its own figures:

| Release | Revision | Commit | Run | Result |
|---|---|---|---|---|
| 1.0 | A0 | 63c20b7 | 025 | SIGNOFF PASS, frozen design and late-kit ECO |
| 1.1 | A0 with spare cells | c9bdb8e | 027 | SIGNOFF PASS, frozen design and late-kit ECO |
| 1.2 | A1, metal only on 1.1's ECO | 7bc0bbb | 028 | not signed off: `rtl` failed on lane 0's merged `row_code_1[1]`, and the three-design release run was not made |

Revision A1's metal-only change is not needed on B0's new layout. Its files
stay in the tree, outside the build and CI, and run at commit 7bc0bbb,
whose Makefile includes `eco/a1/a1.mk`: `eco/a1/` (the patch, the stage
`eco/a1/a1.tcl`, the spare table and A0's layout digest),
`scripts/a1_count.tcl`, `scripts/a1_bench_on_a0.sh`,
`scripts/layout_digest.tcl`, `scripts/wire_shapes.tcl`,
`scripts/port_arcs.py`, `eco/a1/picture.py`, `tests/cases/damage_a1.tcl`,
`tests/cases/damage_digest.tcl`, `tests/cases/mutate_a1_lane_term.sh` and
`signoff/hmc_a1.toml`. The late-kit ECO (`eco/eco.tcl`) is still part of
the build.

## Targets

The B0 column is run 029 at commit 69522c8 as far as it has run, and the
bench, coverage and mutant figures are the sign-off command's function
checks at commit ce466e2, whose RTL Yosys proves equal to 69522c8's. The
1.1 columns are run 027 at commit c9bdb8e (release 1.1, revision A0). Figures
of B0 that run 029 has not yet reached are marked as not measured.

| Target | Limit | B0 frozen (run 029) | Frozen 1.1 (run 027) | ECO 1.1 (run 027) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | not run yet | SIGNOFF PASS, 28 checks (`record` not applicable in a recording run) | SIGNOFF PASS, 29 checks |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +9.65 ps on the routed wires before the repair's timing step (+0.7 ps at global routing) | +15.8 ps (sign-off `slack`) | +14.8 ps (late kit) |
| Hold at SS, TT and FF | WNS at least 0 | -16.32 ps at FF on the routed wires, before the repair's 173 hold buffers, which were being routed at the stop; +2.5 ps at FF at global routing | met in both modes; +3.3 ps at FF | +3.9 ps at FF |
| Routing overflow and markers | none | 0 at global routing; 0 markers after detailed routing (152 min) | 0 | 0 |
| Outline | 41,650 to 42,500 um2 | 250.128 x 168.210 um, 42,074 um2 (the same floorplan) | same | unchanged |
| Cells | about 50,000; ceiling 100,000 | 62,155 synthesized | 62,588 synthesized; 82,155 placed | 3 added, 2 resized |
| Spare cells | for a metal-only change | 75 groups, 1,725 cells, 199.0 um2, 1.84% of the logic area | 73 groups, 1,679 cells | all left as they were |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | 1.0 | same RTL |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | 256 | same RTL |
| Reset behaviour | no transfer in reset; a reset of any width or spacing recovers | bench `reset_edges` and `reset_spacing` pass, and fail on A1's RTL; `make reset-edge` passes, and fails on A1's RTL | not tested | not tested |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.66% of branches (CI at commit ce466e2) | 99.85% of lines, 99.64% of branches | same RTL |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control (95%), CI at commit ce466e2 | 28 of 30, 19 of 20 | same RTL |
| Static IR drop, SLVT share, DRC, LVS, equivalence, timing models | see the specification's limits | not measured yet | all met (run 027) | all met (run 027) |


## Closed and open

Closed:

- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`)
- reference model and decoder (`model/`) with 35 tests
- RTL of every unit at full size, four lanes, with scan ports
- self-checking top-level bench of twelve runs, one of them in test mode:
  the sign-off command's `design`, `bench`, `coverage` and `mutants` checks
  run in CI, and `gatesim` runs the bench on the final netlist
- constraints for modes `func` and `shift`, the crossings listed with their
  schemes, and the bump feed points for IR (`signoff/hmc.bumps.toml`, made by
  `make bumps`)
- the flow from RTL to GDS from make, with scan, clock trees, repair at SS
  and FF, routing, a repair stage on the routed wires, fill, and the views
- spare cells for a later metal-only change (`flow/spares.tcl`), held to
  their plan by `make check`
- hand-off timing models safe for setup and hold, with a check that fails on
  any optimism
- own checks, each seen to fail on a damaged input (runs 003 and 026)
- revision B0: the reset repairs in the RTL, the specification, the
  interface document and the review table (26 to 39), the bench's
  `reset_edges` and `reset_spacing` runs and `make reset-edge`, each seen
  to fail on A1's RTL, and the register slave of A1
- the document changes on clock frequencies, `FRAMES` across resets, the
  part cap's count, the lane pointer, clearing writes, wait states, the
  drain figure's window and `CAP_FLAGS`
- the global placement stage's stamp, which names its settings again
- CI's time: `bash .ci/run` in a clean clone of commit fd27ebb, with an
  empty home folder and a release run's detailed routing sharing the
  machine, passed in 20.6 minutes (97 at commit ce466e2). The bench's tests
  run in processes of their own, which the simulator builds as separate
  functions, so its C++ build takes about 3 minutes instead of 46, with the
  runs' output and the coverage and mutant figures unchanged. The flow
  through placement is now the longest part of `make test`
- review finding 39: `make hreset-wait` cuts register reads of either
  domain with `hresetn` and counts the wait states of the read that follows,
  at most 9 for a core register and 10 for a word register, within the 11
  and 13 that the interface document allows; it fails when given a bound of
  9 for word registers
- releases 1.0 and 1.1, each signed off in full at its own commit (runs 025
  and 027)

Open:

- release 2.0: `make signoff` of B0 has to run to its end (run 029 stopped
  inside the routed repair: the repair, finishing, the late-kit ECO and its
  count, both sign-off runs and the own steps), and
  its figures must be recorded in `runs/signoff.csv`, `signoff/pending`,
  this README and the integration notes, whose figures are still those of
  revision A0's runs
- run 029's `xcheck`, `xcheck-netlist` and `eco-xcheck-netlist` steps would
  fail at commit 69522c8, because Icarus cannot elaborate that commit's
  credit loop in the stream builder; commit ce466e2 rewrites it (proved
  equal by Yosys), and these steps must be run from that commit on run
  029's databases
- three mutants survive the bench (`mutants` at commit ce466e2, against
  up to four and six that the limits allow). No better test was written: reasoning
  from the RTL, not a proof, finds none of them visible at the ports in
  mode `func`:
  - `core_rst_n` stuck at 1 in the reset of the dropped-record count
    (`rtl/hmc_regs.sv` line 205): the count then follows the packers' drop
    flags, which the same reset clears at its first edge, and a core reset
    lasts at least two edges, so the count is 0 when the domain leaves
    reset. In test mode the synchronizers pass the port through and a reset
    can last one edge; the bench does not time such a reset against a
    dropped record
  - `bank_write` of lane 2's bank 2 stuck at 1 (`rtl/hmc_event_buffer.sv`
    line 138): each read of that bank also writes the bank's last written
    word into the row being read, and the macro returns the old word in a
    write cycle. A row is written again before it is next read
  - `~core_acknowledge` inverted in the core side's capture of a register
    request (`rtl/hmc_regs.sv` line 185): the capture comes one cycle later
    and repeats until the request falls, so a read takes its value, and a
    clear takes effect, at a later edge of the same wait, which the
    interface document allows. It also lets the held value change while
    `hclk` takes it, which RTL simulation does not show
- the flow's own timing of mode `shift` reaches only 6,844 of 16,986
  register clock pins of A0 (run 027); sign-off times all of them
- detailed routing's run time against about half of run 007's 163 minutes:
  75.8 minutes in run 027, 152 in run 029 beside two CI runs
- the first ECO sign-off run's `rtl` failure in run 018, which did not
  repeat; its cause is not found
- the own figures in `signoff/pending`, still those of run 027 (A0)

## Build and test

The project needs the installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off.

The test command, which CI runs:

    make test

It runs the model tests, the test of the sign-off driver's verdict logic
with stub commands, the own RTL checks in Icarus (`make reset-edge` and
`make hreset-wait`), `signoff run signoff/hmc.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed
placement with the floorplan and scan check and `signoff run --early` on the
placed database.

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
bump check, simulations and views, and the ECO beside its own simulations
and views (`scripts/signoff_release.sh`). With `SIGNOFF_RECORD=1` every
sign-off run writes its figures to `runs/signoff.csv` instead of comparing
them with it. The ECO's route check and each sign-off run take 15 to 36 GB,
so neither runs beside another on the machine's 47 GB. It fails at the end
if any step failed or a verdict is not SIGNOFF PASS. From an empty build folder, run 027 took 3 hours 47 minutes for release 1.1 on this machine.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
