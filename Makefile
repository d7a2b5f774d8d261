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
SOURCES := $(DESIGN_JSON) $(shell jq -r '.files[]' $(DESIGN_JSON))
UNITS := $(basename $(notdir $(filter-out rtl/hmc.sv,$(shell jq -r '.files[]' $(DESIGN_JSON)))))
SDC := constraints/func.sdc /opt/signoff/sdc.tcl

# List the settings that each stage depends on, by value
COMMON_SETTINGS := DESIGN_JSON PLATFORM_DIR LIB_DIR LEF_DIR TECH_LEF SITE MACROS VT_FLAVORS
SYNTH_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter SYNTH_%,$(.VARIABLES)))
FLOOR_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter FLOOR_%,$(.VARIABLES)) SCAN_SWAP PDN_M6_PITCH $(filter PDN_MESH_%,$(.VARIABLES)))
PDN_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter PDN_%,$(.VARIABLES)) FLOOR_MACRO_HALO)
GPLACE_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter SCAN_%,$(.VARIABLES)) PLACE_DENSITY PLACE_TIMING_DRIVEN FLOOR_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS)
PLACE_SETTINGS := $(sort $(COMMON_SETTINGS) PLACE_SLEW_MARGIN PLACE_CAP_MARGIN FLOOR_SIGNAL_LAYERS FLOOR_CLOCK_LAYERS)
REPORT_SETTINGS := $(sort $(COMMON_SETTINGS) $(filter REPORT_%,$(.VARIABLES)))

# Rewrite a stage's stamp only when the content of its inputs or the value of
# its settings changed, so that make reruns a stage on content, not on dates
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: all synth units floorplan pdn gplace place report check ci early clean test test-model test-function FORCE
all: report check

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gplace: $(BUILD_DIR)/3_5_gplace.odb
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

# Repair and legalize the placement
$(STAMPS)/place: $(BUILD_DIR)/3_5_gplace.odb FORCE
	$(call stamp,$< $(SDC) flow/detail_place.tcl flow/settings.tcl,$(PLACE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/4_place.log | grep --line-buffered -E "^==|RSZ-00[34]|DPL-|Error|ERROR" || true
	@test $@ -nt $<

# Time the placed design at the slow corner
$(STAMPS)/report: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$< $(SDC) flow/report.tcl flow/settings.tcl,$(REPORT_SETTINGS))

$(BUILD_DIR)/reports/place_timing.txt: $(STAMPS)/report
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/4_report.log | grep --line-buffered -E "^(==|corner|placement|global)|Error|ERROR" || true
	@test $@ -nt $<

# Check the floorplan and scan targets on the placed database
check: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Check constraints and taps as sign-off reads them, before routing
EARLY = signoff run signoff/hmc.toml --early $<

early: $(BUILD_DIR)/3_5_gplace.odb
	@$(EARLY)

# Run synthesis through global placement with the floorplan and scan checks
ci: $(BUILD_DIR)/3_5_gplace.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl
	@$(EARLY)

# Run what CI runs, the function checks beside the flow
SIGNOFF_JOBS ?= 8

test:
	$(MAKE) -j3 test-model test-function ci

test-model:
	python3 -m pytest -q tests/test_model.py

test-function:
	signoff run signoff/hmc.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

clean:
	rm -rf $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/*.odb $(STAMPS) $(BUILD_DIR)/reports

FORCE:
