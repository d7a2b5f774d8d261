# Flow for hmc

include flow/config.mk
export

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
TMPDIR ?= /tmp

OPENROAD := openroad -no_init -exit
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SOURCES := $(shell jq -r '.files[]' $(DESIGN_JSON))
DESIGN_SOURCES := $(shell jq -c '{top, files, inc}' $(DESIGN_JSON))
UNITS := $(basename $(notdir $(filter-out rtl/hmc.sv,$(shell jq -r '.files[]' $(DESIGN_JSON)))))
SDC := constraints/func.sdc /opt/signoff/sdc.tcl

# List the settings that each stage depends on, by value
COMMON_SETTINGS := DESIGN_JSON PLATFORM_DIR LIB_DIR LEF_DIR TECH_LEF SITE MACROS VT_FLAVORS
SYNTH_SETTINGS := $(sort $(COMMON_SETTINGS) DESIGN_SOURCES $(filter-out %_SETTINGS,$(filter SYNTH_%,$(.VARIABLES))))
FLOOR_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter-out %_SETTINGS,$(filter FLOOR_%,$(.VARIABLES))) SCAN_SWAP PDN_M6_PITCH $(filter PDN_MESH_%,$(.VARIABLES)))
PDN_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter-out %_SETTINGS,$(filter PDN_%,$(.VARIABLES))) FLOOR_MACRO_HALO)
GPLACE_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter-out %_SETTINGS,$(filter SCAN_%,$(.VARIABLES))) PLACE_DENSITY PLACE_TIMING_DRIVEN FLOOR_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS)
SPARE_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter-out %_SETTINGS,$(filter SPARE_%,$(.VARIABLES))) REPAIR_DONT_USE FLOOR_MACRO_HALO)
PLACE_SETTINGS := $(sort $(COMMON_SETTINGS) PLACE_SLEW_MARGIN PLACE_CAP_MARGIN FLOOR_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS)
REPORT_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter-out %_SETTINGS,$(filter REPORT_%,$(.VARIABLES))))
REPAIR_SETTINGS := CORNERS REPAIR_DONT_USE REPAIR_DELAY_CELLS PLACE_SLEW_MARGIN PLACE_CAP_MARGIN FLOOR_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS
CTS_SETTINGS := $(sort $(COMMON_SETTINGS) $(REPAIR_SETTINGS) $(filter-out %_SETTINGS,$(filter CTS_%,$(.VARIABLES))))
GROUTE_SETTINGS := $(sort $(COMMON_SETTINGS) $(REPAIR_SETTINGS) $(filter-out %_SETTINGS ROUTE_END_ITERATION ROUTE_THREADS,$(filter ROUTE_%,$(.VARIABLES))))
DROUTE_SETTINGS := $(sort $(COMMON_SETTINGS) ROUTE_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS ROUTE_END_ITERATION ROUTE_THREADS)
FINISH_SETTINGS := $(sort $(COMMON_SETTINGS) CORNERS FILL_CELLS)
GDS_SETTINGS := $(sort $(COMMON_SETTINGS) GDS_ALLOW_EMPTY)

# Kit files for KLayout, which reads no flow settings of its own
TOP := $(shell jq -r .top $(DESIGN_JSON))
KIT_LEFS := $(TECH_LEF) $(foreach flavour,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
KIT_GDS := $(foreach flavour,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Rewrite a stage's stamp only when the content of its inputs or the value of
# its settings changed, so that make reruns a stage on content, not on dates.
# Paths inside the build folder are hashed without it, so that a build folder
# keeps its stamps when it is moved.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1) | sed 's|  $(BUILD_DIR)/|  |'; $(foreach name,$(2),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: all synth units floorplan pdn gplace spares place report check ci ci-background early clean test test-model test-scripts test-function reset-edge hreset-wait FORCE
all: report check

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gplace: $(BUILD_DIR)/3_5_gplace.odb
spares: $(BUILD_DIR)/3_6_spares.odb
place: $(BUILD_DIR)/4_place.odb
report: $(BUILD_DIR)/reports/place_timing.txt

# Synthesize
$(STAMPS)/synth: FORCE
	$(call stamp,$(SOURCES) flow/synth.tcl flow/settings.tcl,$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	@echo "== synthesis"
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/reports/synth_cells.txt

# Synthesize each unit alone for its cell count
units: FORCE
	@mkdir -p $(BUILD_DIR)/units
	@for unit in $(UNITS); do \
	  echo "== synthesis of $$unit"; \
	  SYNTH_TOP=$$unit SYNTH_NETLIST=$(BUILD_DIR)/units/$$unit.v SYNTH_REPORT=$(BUILD_DIR)/units/$$unit.txt \
	    yosys -c flow/synth.tcl > $(BUILD_DIR)/units/$$unit.log 2>&1; \
	done
	@for unit in $(UNITS); do \
	  printf "%-20s %8s cells %10s um2\n" $$unit \
	    $$(awk '/ cells$$/ {print $$1; exit}' $(BUILD_DIR)/units/$$unit.txt) \
	    $$(awk '/Chip area/ {print $$NF; exit}' $(BUILD_DIR)/units/$$unit.txt); \
	done | tee $(BUILD_DIR)/reports/synth_units.txt

# Lay out the floorplan, macros, pins and taps, and swap in the scan flops
$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/settings.tcl,$(FLOOR_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	@echo "== floorplan"
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | grep --line-buffered -E "^(floorplan|scan|==):|Error|ERROR" || true
	@test $@ -nt $<

# Build the power grid
$(STAMPS)/pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/settings.tcl,$(PDN_SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn
	@echo "== power grid"
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log | grep --line-buffered -E "^pdn:|PSM-0040|Error|ERROR" || true
	@test $@ -nt $<

# Place globally and stitch the scan chains
$(STAMPS)/gplace: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(SDC) flow/global_place.tcl flow/scan_stitch.tcl flow/settings.tcl,$(GPLACE_SETTINGS))

$(BUILD_DIR)/3_5_gplace.odb: $(STAMPS)/gplace
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_5_gplace.log | grep --line-buffered -E "^(==|scan:)|Error|ERROR" || true
	@test $@ -nt $<

# Add the spare cells, placed and fixed
$(STAMPS)/spares: $(BUILD_DIR)/3_5_gplace.odb FORCE
	$(call stamp,$< flow/spares.tcl flow/settings.tcl,$(SPARE_SETTINGS))

$(BUILD_DIR)/3_6_spares.odb: $(STAMPS)/spares
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/3_6_spares.log | grep --line-buffered -E "^spares:|Error|ERROR" || true
	@test $@ -nt $<

# Repair and legalize the placement
$(STAMPS)/place: $(BUILD_DIR)/3_6_spares.odb FORCE
	$(call stamp,$< $(SDC) flow/detail_place.tcl flow/mirror.tcl flow/settings.tcl,$(PLACE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/4_place.log | grep --line-buffered -E "^==|RSZ-00[34]|DPL-|Error|ERROR" || true
	@test $@ -nt $<

# Time the placed design at the slow corner
$(STAMPS)/report: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$< $(SDC) flow/report.tcl flow/settings.tcl,$(REPORT_SETTINGS))

$(BUILD_DIR)/reports/place_timing.txt: $(STAMPS)/report
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/4_report.log | grep --line-buffered -E "^(==|corner|placement|global)|Error|ERROR" || true
	@test $@ -nt $<

.PHONY: cts groute route repair finish gds picture clocks vt bumps final signoff eco eco-views
cts: $(BUILD_DIR)/5_1_cts.odb
groute: $(BUILD_DIR)/5_2_groute.odb
route: $(BUILD_DIR)/5_3_route.odb
repair: $(BUILD_DIR)/5_4_repair.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
picture: $(BUILD_DIR)/reports/layout.png
final: gds picture clocks vt

# Build the clock trees and repair timing at the slow and fast corners
$(STAMPS)/cts: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$< $(SDC) flow/cts.tcl flow/mirror.tcl flow/settings.tcl,$(CTS_SETTINGS))

$(BUILD_DIR)/5_1_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_cts.log | grep --line-buffered -E "^(==|cts:|SS:|FF:)|RSZ-00(32|40|46|64|94)|Error|ERROR" || true
	@test $@ -nt $<

# Route globally, repair on the routes, and stop on overflow or far missed setup
$(STAMPS)/groute: $(BUILD_DIR)/5_1_cts.odb FORCE
	$(call stamp,$< $(SDC) flow/global_route.tcl flow/settings.tcl,$(GROUTE_SETTINGS))

$(BUILD_DIR)/5_2_groute.odb: $(STAMPS)/groute
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_2_groute.log | grep --line-buffered -E "^(==|SS:|FF:|Total)|GRT-0(096|101|116|119)|RSZ-00(32|40|46|64)|Error|ERROR" || true
	@test $@ -nt $<

# Route in detail and check antennas
$(STAMPS)/route: $(BUILD_DIR)/5_2_groute.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/settings.tcl,$(DROUTE_SETTINGS))

$(BUILD_DIR)/5_3_route.odb: $(STAMPS)/route
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_3_route.log | grep --line-buffered -E "^(==|route:)|Number of violations|Error|ERROR" || true
	@test $@ -nt $<

# Repair on the extracted routed wires, and reroute the changed nets
MODE_SDC := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
ROUTED_REPAIR_SETTINGS := $(sort $(COMMON_SETTINGS) CORNERS REPAIR_DONT_USE REPAIR_DELAY_CELLS ROUTE_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION ROUTE_THREADS PDN_RC_M8 PDN_RC_M9 PLACE_SLEW_MARGIN PLACE_CAP_MARGIN $(filter ROUTED_REPAIR_%,$(.VARIABLES)))

$(STAMPS)/repair: $(BUILD_DIR)/5_3_route.odb FORCE
	$(call stamp,$< $(MODE_SDC) flow/route_repair.tcl flow/routed_repair_steps.tcl flow/settings.tcl,$(ROUTED_REPAIR_SETTINGS))

$(BUILD_DIR)/5_4_repair.odb: $(STAMPS)/repair
	REPAIR_STEP=design $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_4_repair_design.log | grep --line-buffered -E "^(==|repair:|func|shift)|RSZ-00(32|34|38|39|46|64)|Error|ERROR" || true
	@test $(BUILD_DIR)/repair/design.odb -nt $<
	REPAIR_STEP=timing $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_4_repair.log | grep --line-buffered -E "^(==|repair:|func|shift)|RSZ-00(32|34|38|39|46|64)|Error|ERROR" || true
	@test $@ -nt $<

# Fill, write the final database, DEF and netlist, and time them extracted
$(STAMPS)/finish: $(BUILD_DIR)/5_4_repair.odb FORCE
	$(call stamp,$< $(SDC) flow/finish.tcl flow/settings.tcl,$(FINISH_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log | grep --line-buffered -E "^(==|SS:|FF:|cells|utilization)|Error|ERROR" || true
	@test $@ -nt $<

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb

# Stream the GDS with the kit's layer map and cell layouts
$(STAMPS)/gds: $(BUILD_DIR)/6_final.def FORCE
	$(call stamp,$< flow/gds.py $(KIT_LEFS) $(KIT_GDS),$(GDS_SETTINGS))

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds
	klayout -zz -r flow/gds.py -rd design=$(TOP) -rd def_file=$(BUILD_DIR)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out_file=$@ \
	  2>&1 | tee $(LOGS)/6_gds.log | grep --line-buffered -E "^gds:|ERROR"
	@test $@ -nt $<

# Draw the routed layout
$(BUILD_DIR)/reports/layout.png: $(BUILD_DIR)/6_final.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd tech=$(KLAYOUT_TECH) -rd lefs="$(KIT_LEFS)" \
	  -rd width=$(PICTURE_WIDTH) -rd out_file=$@ 2>&1 | grep -E "^picture:|ERROR"

# Report the clock trees and the SLVT share of the final database
clocks: $(BUILD_DIR)/6_final.odb
	CLOCK_ODB=$< $(OPENROAD) scripts/clock_report.tcl 2>&1 | grep -v -E "^(\[INFO|\[WARNING STA-1|OpenROAD|Features|This program|Components)" | tee $(BUILD_DIR)/reports/clock_report.txt

vt: $(BUILD_DIR)/6_final.odb
	VT_ODB=$< $(OPENROAD) scripts/vt_share.tcl 2>&1 | grep -v -E "^(\[INFO|OpenROAD|Features|This program|Components)" | tee $(BUILD_DIR)/reports/vt_share.txt

# Derive the bump feed points for IR from the final database, and stop if
# they differ from the committed sign-off file
bumps: $(BUILD_DIR)/6_final.odb
	BUMPS_ODB=$< BUMPS_OUT=$(BUILD_DIR)/reports/hmc.bumps.toml $(OPENROAD) scripts/bumps.tcl 2>&1 | grep -E "^bumps: [0-9]|Error|ERROR"
	@cmp -s $(BUILD_DIR)/reports/hmc.bumps.toml signoff/hmc.bumps.toml || \
	  { echo "bumps: signoff/hmc.bumps.toml is out of date; copy $(BUILD_DIR)/reports/hmc.bumps.toml over it"; exit 1; }

# Analyse static IR drop with the instance power of the last sign-off run
IR_POWER ?= build/signoff/hmc/power/instances.tsv
.PHONY: ir
ir: $(BUILD_DIR)/6_final.odb
	IR_ODB=$< IR_POWER=$(IR_POWER) IR_OUT=$(BUILD_DIR)/ir $(OPENROAD) scripts/ir_drop.tcl 2>&1 | tee $(LOGS)/ir.log | grep --line-buffered -E "^ir:|Error|ERROR"

# Build the late kit: banned cells marked dont_use, wire capacitance raised.
# It is copied from the installed kit, not from PLATFORM_DIR, which the ECO
# points at the late kit.
LATE_KIT := $(BUILD_DIR)/latekit
.PHONY: latekit eco-count
latekit: $(LATE_KIT)/banned_cells.txt

$(STAMPS)/latekit: FORCE
	$(call stamp,scripts/late_kit.py,FLOW_HOME)

$(LATE_KIT)/banned_cells.txt: $(STAMPS)/latekit
	python3 scripts/late_kit.py --kit $(FLOW_HOME)/platforms/asap7 --out $(LATE_KIT) --threads $(THREADS) \
	  > $(LOGS)/latekit.log 2>&1 || { tail -3 $(LOGS)/latekit.log; exit 1; }
	@grep -v ' Metal ' $(LOGS)/latekit.log | grep -v -E "rcx_patterns.rules: M[0-9] .* dist " || true

# Apply the late kit to the frozen routed database, as an ECO of its own
ECO_SETTINGS := $(sort $(ROUTED_REPAIR_SETTINGS) FILL_CELLS GDS_ALLOW_EMPTY)
eco: $(BUILD_DIR)/eco/6_final.gds

$(STAMPS)/eco: $(BUILD_DIR)/6_final.odb $(LATE_KIT)/banned_cells.txt FORCE
	$(call stamp,$< $(LATE_KIT)/banned_cells.txt $(LATE_KIT)/changes.tsv $(MODE_SDC) eco/eco.tcl flow/routed_repair_steps.tcl flow/gds.py flow/settings.tcl,$(ECO_SETTINGS))

$(BUILD_DIR)/eco/6_final.gds: $(STAMPS)/eco
	REPAIR_STEP=design $(OPENROAD) eco/eco.tcl 2>&1 | tee $(LOGS)/eco_design.log | grep --line-buffered -E "^(==|eco:|func|shift)|RSZ-00(32|34|38|39|46|64)|Error|ERROR" || true
	@test $(BUILD_DIR)/eco/design.odb -nt $<
	REPAIR_STEP=timing $(OPENROAD) eco/eco.tcl 2>&1 | tee $(LOGS)/eco.log | grep --line-buffered -E "^(==|eco:|func|shift)|RSZ-00(32|34|38|39|46|64)|Error|ERROR" || true
	@test $@ -nt $<

# Count the ECO's changes and banned cells against the frozen database
eco-count: $(BUILD_DIR)/eco/6_final.odb $(LATE_KIT)/banned_cells.txt
	ECO_START=$(BUILD_DIR)/6_final.odb ECO_ODB=$< ECO_BANNED=$(LATE_KIT)/banned_cells.txt $(OPENROAD) scripts/eco_count.tcl 2>&1 \
	  | grep -v -E "^(\[INFO|OpenROAD|Features|This program|Components)" | tee $(BUILD_DIR)/reports/eco_count.txt

# Report the limiting paths of the final database and of the ECO, one
# session for each mode and corner. PATHS_SPEF_DIR names a sign-off run's
# parasitics folder, whose SPEFs are then timed in place of the design's own.
# The script checks its inputs itself, so that make never rebuilds them.
PATHS_SPEF_DIR ?=
.PHONY: paths eco-paths
paths:
	PATHS_DESIGN=$(BUILD_DIR) PATHS_OUT=$(BUILD_DIR) scripts/limiting_paths.sh

eco-paths:
	PATHS_DESIGN=$(BUILD_DIR)/eco PATHS_PLATFORM=$(LATE_KIT) PATHS_OUT=$(BUILD_DIR)/eco PATHS_SPEF_DIR= scripts/limiting_paths.sh

# Write and check the hand-off views of a finished design folder. The
# script checks its inputs itself, so that the ECO's folder can be named too.
VIEWS_DESIGN ?= $(BUILD_DIR)
.PHONY: views
views:
	scripts/views.sh $(VIEWS_DESIGN) $(VIEWS_DESIGN)/views

# Rebuild the frozen design to GDS and the ECO on it, run the own checks
# and views, and sign off both, one sign-off at a time
# (scripts/signoff_release.sh). Every step runs, and the target fails at
# the end if any step failed or a verdict is not SIGNOFF PASS.
SIGNOFF_FROZEN_JOBS ?= 8
SIGNOFF_ECO_JOBS ?= 7
SIGNOFF_RECORD ?=

eco-views:
	$(MAKE) --no-print-directory views VIEWS_DESIGN=$(BUILD_DIR)/eco

signoff:
	MAKE="$(MAKE)" BUILD_DIR=$(BUILD_DIR) SIGNOFF_FROZEN_JOBS=$(SIGNOFF_FROZEN_JOBS) SIGNOFF_ECO_JOBS=$(SIGNOFF_ECO_JOBS) \
	  SIGNOFF_RECORD=$(SIGNOFF_RECORD) scripts/signoff_release.sh

# Check the floorplan and scan targets on the placed database
check: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Check constraints and taps as sign-off reads them, before routing
EARLY = signoff run signoff/hmc.toml --early $<

early: $(BUILD_DIR)/3_5_gplace.odb
	@$(EARLY)

# Run synthesis through detailed placement with the floorplan and scan checks.
# The checks read the legal placement: global placement may leave a few cells
# over the keep-out's blockage, which legalization then moves out (run 007).
ci: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl
	@$(EARLY)

# Run what CI runs, the function checks beside the flow
SIGNOFF_JOBS ?= 8

test:
	$(MAKE) -j4 test-model test-scripts reset-edge hreset-wait test-function ci-background

# Run the flow part at a lower priority: the function checks' simulator
# builds are the longest path of the test, so they get the cores first
ci-background:
	nice -n 10 $(MAKE) ci

test-model:
	python3 -m pytest -q tests/test_model.py

# Test the sign-off driver's verdict logic with stub commands
test-scripts:
	tests/signoff_release_test.sh

test-function:
	signoff run signoff/hmc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

clean:
	rm -rf $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/*.odb $(BUILD_DIR)/6_final.* $(STAMPS) $(BUILD_DIR)/reports

FORCE:

# Simulate the scan chains and the reset in four states
SIM_DIR ?= $(BUILD_DIR)/sim

.PHONY: scan-sim xcheck xcheck-netlist

scan-sim:
	scripts/scan_shift.sh

xcheck:
	scripts/reset_xcheck.sh rtl

xcheck-netlist:
	scripts/reset_xcheck.sh netlist

# The same two simulations on the ECO's netlist, in a folder of their own
.PHONY: eco-scan-sim eco-xcheck-netlist
eco-scan-sim:
	SHIFT_ODB=$(BUILD_DIR)/eco/6_final.odb SIM_DIR=$(BUILD_DIR)/eco/sim scripts/scan_shift.sh

eco-xcheck-netlist:
	SHIFT_ODB=$(BUILD_DIR)/eco/6_final.odb SIM_DIR=$(BUILD_DIR)/eco/sim scripts/reset_xcheck.sh netlist

# Check that the builder sees the word reset assert at core_clk edges
reset-edge:
	scripts/rtl_check.sh reset_edge

# Count the wait states of register reads after handshakes cut by hresetn
hreset-wait:
	scripts/rtl_check.sh hreset_wait
