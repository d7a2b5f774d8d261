# emmer-hmc

emmer-hmc is the hit-map compressor and output stream builder of a pixel
detector readout chip. It takes one 8x8-pixel core per cycle from the pixel
matrix at 1.11 GHz, codes each non-empty quarter core into a variable-length
record, packs the records of each event into 64-bit frames held in 20 SRAM
macros, and sends whole events in tag order over four 64-bit output lanes at
400 MHz. It is built on ASAP7 as one flat block named `hmc`, with an AHB-Lite
register slave on a 250 MHz fabric clock.

![Routed layout of release 2.1 (revision B0), runs 031 and 032, spare cells marked in cyan](runs/031_routed_layout.png)

This repository builds revision B0 (`ID` 0x484D4303), release 2.1: new base
layers, with the register slave of revision A1 and the reset repairs below.
Release 2.1 repairs the flush after a reset of release 2.0 (run 030), which
lost the events that reached the port after a word reset.

Run 032 ran `make signoff SIGNOFF_RECORD=1` once, from start to end, in a
clean clone of commit cc73069, with an empty build folder and an empty home
folder, alone on the machine, and took 7 hours 13 minutes. It built the frozen design
to GDS and its late-kit ECO, whose change count passed (15 of 80,552 logic
instances, 0.02%), ran every own step, and both sign-off runs give SIGNOFF
PASS: the frozen design with 28 checks passed, the late-kit ECO with
29. Release 2.1 is therefore signed off, frozen design and late-kit
ECO, at commit cc73069. Its record is `runs/032_release.rst`.

Run 031 built the same frozen design in pieces: the stages through
detailed routing at commit 13a148e, the rest at 17c942b, whose routed
repair script mends a resizer fault (RSZ-0074), and the frozen design's
sign-off at c1fce9c, whose crossing list names lane 3's merged
`write_count[3]` register. Run 032's final DEF is byte for byte that of
run 031. The commits after cc73069 change the README, the run records,
`runs/signoff.csv`, `signoff/pending` and the integration notes.

## Release 2.1: revision B0

Against revision A1 (release 1.2), B0 changes:

- `mx_ready` and `ol_valid` fall with their reset port, at once, so no core
  or frame is taken or counted at a clock edge at which its domain is in
  reset. The FIFO read pointer is held in Gray code alone, and `FRAMES0` to
  `FRAMES3` count a registered copy of each transfer
- the flush after a reset is a four-phase request and acknowledge between
  the four FIFO read sides and the stream builder. A read side asks only
  once its reset's synchronized copy has fallen, and the builder resumes
  issuing only when every read side's synchronized wait shows that it took
  the answer. Word and core resets at any spacing and in any order leave the
  output running, it resumes with the next whole event on lane 0, and an
  event that reaches the port after a reset has fallen comes out whole
- logic that a reset does not clear sees that reset only through a copy
  asserted at an edge of its own clock (the builder's word reset, the read
  sides' flush need and request)
- the packer's chunk and window registers are cleared in reset, so a reset
  pulse of any width is a full reset
- the builder registers the output lanes' room, off its issue path
- `CTRL` is written only by a write that includes byte lane 0, as in A1
- the flow reruns global placement when its density, timing-driven or scan
  settings change (its stamp named an empty list before)

The specification (Clocks and resets, Resets of one domain alone, Stream
builder, Output FIFO, Revisions) and the interface document describe the
result, and the review table holds each fault with its fix and cover (26 to
39). The reason for each RTL change is in run 029's record, and for the
flush handshake of release 2.1 in run 031's, which laid the result out. The
last commit that changed `rtl/` is 13a148e (a comment; 72abcd0 changed the
logic). The bench gains the runs `reset_edges` and `reset_spacing`, which
fail on A1's RTL (123 to 140 errors on two seeds each), and the test
`flush`, which runs after the resets test of seed 24 (`test=resets,flush`)
and offers events just after one word reset, two word resets, or a core
and a word reset, at the rated clocks and with `core_clk`, `word_clk` or
both at 10 ns. Every run checks that no event which reached the port after
the latest word reset fell is missing. On release 2.0's RTL (commit
f1370e6) `resets,flush`, `reset_spacing` seed 9 and `registers` seed 15
fail, and the flush tests alone fail in their first case; on B0's RTL now
all twelve runs pass.

## Earlier revisions

Each earlier release still builds and signs off from its own commit with
`make signoff`, and its `runs/signoff.csv` holds its own figures:

| Release | Revision | Commit | Run | Result |
|---|---|---|---|---|
| 1.0 | A0 | 63c20b7 | 025 | SIGNOFF PASS, frozen design and late-kit ECO |
| 1.1 | A0 with spare cells | c9bdb8e | 027 | SIGNOFF PASS, frozen design and late-kit ECO |
| 1.2 | A1, metal only on 1.1's ECO | 7bc0bbb | 028 | not signed off: `rtl` failed on lane 0's merged `row_code_1[1]`, and the three-design release run was not made |
| 2.0 | B0 | f1370e6 | 030 | SIGNOFF PASS, frozen design and late-kit ECO; loses the events that reach the port after a word reset, repaired in 2.1 |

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

The B0 columns are run 032, release 2.1, one `make signoff` at commit
cc73069: the frozen design, and its late-kit ECO timed and signed off with
the late kit. The bench, coverage and mutant figures are each design's
sign-off run. The 1.1 column is run 027 at commit c9bdb8e (release 1.1,
revision A0).

| Target | Limit | B0 frozen (run 032) | B0 late-kit ECO (run 032) | Frozen 1.1 (run 027) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`record` not applicable in a recording run) | SIGNOFF PASS, 29 checks (`frozen`: no change of logic, ports, pins or outline) | SIGNOFF PASS, 28 checks |
| Core clock setup at SS, func | 900.9 ps, WNS at least 0 | +15.4 ps (sign-off `slack`) | +14.1 ps with the late kit (sign-off `slack`) | +15.8 ps |
| Hold at SS, TT and FF | WNS at least 0 | met in both modes; +4.1 ps at FF | met in both modes; +3.9 ps at FF | +3.3 ps at FF |
| Routing overflow and markers | none | 0 at global routing; 0 markers after detailed routing (167 min) and after each repair | 0 markers after the ECO's routing (87 nets routed again) | 0 |
| Outline | 41,650 to 42,500 um2 | 250.182 x 168.210 um, 42,083 um2 | as frozen | 250.128 x 168.210 um, 42,074 um2 |
| Cells | about 50,000; ceiling 100,000 | 62,644 synthesized, buffers and ties aside (sign-off `size`); 82,165 on the final database | 15 of 80,552 logic instances changed, 0.02% against 5% (`make eco-count`); 82,171 placed | 62,588 synthesized; 82,155 placed |
| Spare cells | for a metal-only change | 71 groups, 1,633 cells, 188.4 um2, 1.70% of the logic area | all 1,633 untouched | 73 groups, 1,679 cells |
| Intake rate | at least 1.0 core per cycle | 1.0 (bench `test=workload`) | 1.0 | 1.0 |
| Drain rate | at least 256 bits per word cycle | 256 (bench `test=workload`) | 256 | 256 |
| Reset behaviour | no transfer in reset; a reset of any width or spacing recovers, and output resumes with the next whole event | bench `reset_edges`, `reset_spacing` and `resets,flush` pass; the first two fail on A1's RTL, and `resets,flush`, `reset_spacing` seed 9 and `registers` seed 15 on release 2.0's; `make reset-edge` passes, and fails on A1's RTL | same RTL and bench as the frozen design, in the ECO's sign-off run | not tested |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.66% of branches | 99.86% of lines, 99.66% of branches | 99.85% of lines, 99.64% of branches |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control (100%) | 28 of 30, 20 of 20 in control | 28 of 30, 19 of 20 |
| Static IR drop | 3% per rail | 1.97% on VDD, 2.20% on VSS at 122.10 mW | 1.97% on VDD, 2.21% on VSS at 122.43 mW | 1.97% on VDD, 2.28% on VSS |
| SLVT share, DRC, LVS, equivalence, timing models | see the specification's limits | all met (sign-off; SLVT 0.00% by `make vt`; `make views` check passed) | all met (sign-off; no SLVT cell added or resized; `make eco-views` check passed) | all met |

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
  machine, passed in 20.6 minutes (97 at commit ce466e2), and in a clean
  clone of commit 05b83f3, alone on the machine, in 13.9 minutes, and in a
  clean clone of commit cd16957, beside run 031's routed repair, in 15.7
  minutes, and in a clean clone of commit 46c0dd0, alone, in 13.3 minutes,
  and in a clean clone of commit 8371094, alone, in 14.8 minutes. The bench's tests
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
  and 027), release 2.0, revision B0, frozen design and late-kit ECO (run
  030), and release 2.1, revision B0 with the flush repair, frozen design
  and late-kit ECO (run 032)
- `make signoff` as one run from an empty build folder at one commit:
  run 032 at cc73069, 7 hours 13 minutes, every step passed
- the flush after a reset: an event that reaches the port after a word
  reset has fallen comes out whole, with the `flush` test and the bench's
  check on every run, each seen to fail on release 2.0's RTL

Open:

- two mutants survive the bench (`mutants` in both sign-off runs of run
  032, on the bench of commit cc73069, equal to 13a148e's, against up
  to four and six that the limits allow; at ce466e2 a third, listed last,
  survived, which the `flush` test now catches). No better test was
  written: reasoning from the RTL, not a proof, finds neither visible at
  the ports in mode `func`:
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
  - caught at 13a148e by `test=resets,flush` seed 24: `~core_acknowledge`
    inverted in the core side's capture of a register request
    (`rtl/hmc_regs.sv` line 185)
- the flow's own timing of mode `shift` reached only 6,844 of 16,986
  register clock pins of A0 (run 027), because the kit's clock-gate model
  passes no rising edge with its scan enable held; sign-off times all of
  them. Not measured again on B0
- detailed routing's run time against about half of run 007's 163 minutes:
  75.8 minutes in run 027, 138 in run 030 beside a sign-off function run
  and a CI run, and 160 in run 031 and 167 in run 032 (with the antenna
  check) with nothing else on the machine
- the first ECO sign-off run's `rtl` failure in run 018, which did not
  repeat; its cause is not found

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
if any step failed or a verdict is not SIGNOFF PASS. From an empty build folder, run 032 took 7 hours 13 minutes for release 2.1 on this machine, 167 minutes of it in detailed routing.

`make units` gives the cell count of each unit alone, and `make scan-sim`,
`make xcheck` and `make xcheck-netlist` run the project's own simulations.
