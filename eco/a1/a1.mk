# Revision A1 of hmc: a metal-only change of A0, the late-kit ECO's
# final database. A1's RTL and bench are copies of rtl/ and tb/ with
# eco/a1/a1.patch applied; rtl/, tb/ and every A0 script stay as they are.

A1_DIR := $(BUILD_DIR)/a1
A1_SRC := $(A1_DIR)/src
A1_DESIGN := $(A1_DIR)/design.json
A1_ON_A0_DESIGN := $(A1_DIR)/design_on_a0.json
A1_RUN := +test=revision +seed=7
A0_DIGEST := eco/a1/a0_layout.digest
A1_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: a1-sources a1-synth a1 a1-count a1-picture a0-digest a1-views a1-scan-sim a1-xcheck a1-xcheck-netlist a1-bench-on-a0
a1-sources: $(A1_DESIGN)
a1-synth: $(A1_DIR)/1_synth.v
a1: $(A1_DIR)/6_final.gds

# Copy rtl/ and tb/, apply the patch, and write A1's design file, whose
# bench gains the revision run. A second design file pairs A1's bench with
# A0's RTL, to show that A1's cases fail on A0.
$(STAMPS)/a1_sources: FORCE
	$(call stamp,$(SOURCES) tb/hmc_tb.sv $(DESIGN_JSON) eco/a1/a1.patch,)

$(A1_DESIGN): $(STAMPS)/a1_sources
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb $(A1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(A1_SRC) < eco/a1/a1.patch
	jq --arg src $(A1_SRC) --arg run "$(A1_RUN)" \
	  '.files |= map("\($$src)/\(.)") | .bench.files |= map("\($$src)/\(.)") | .bench.plusargs += [$$run]' \
	  $(DESIGN_JSON) > $@.new
	jq --arg src $(A1_SRC) --arg run "$(A1_RUN)" \
	  '.bench.files |= map("\($$src)/\(.)") | .bench.plusargs += [$$run]' $(DESIGN_JSON) > $(A1_ON_A0_DESIGN)
	mv $@.new $@

# Synthesize A1's RTL, for sign-off's equivalence check
$(STAMPS)/a1_synth: $(A1_DESIGN) FORCE
	$(call stamp,$(A1_DESIGN) $(addprefix $(A1_SRC)/,$(SOURCES)) flow/synth.tcl flow/settings.tcl,$(SYNTH_SETTINGS))

$(A1_DIR)/1_synth.v: $(STAMPS)/a1_synth
	@echo "== synthesis of A1"
	DESIGN_JSON=$(A1_DESIGN) SYNTH_NETLIST=$@ SYNTH_REPORT=$(A1_DIR)/synth_cells.txt \
	  yosys -c flow/synth.tcl > $(LOGS)/a1_synth.log 2>&1 || { tail -20 $(LOGS)/a1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(A1_DIR)/synth_cells.txt

# Write the digest of A0's final database. Run once on release 1.1's
# late-kit ECO; the A1 stage compares every rebuilt A0 with it.
a0-digest: $(BUILD_DIR)/eco/6_final.odb
	DIGEST_ODB=$< DIGEST_LAYERS="$(A1_HELD_LAYERS)" DIGEST_OUT=$(A0_DIGEST) $(OPENROAD) scripts/layout_digest.tcl

# Make the metal-only change on A0's final database
A1_SETTINGS := $(sort $(COMMON_SETTINGS) CORNERS ROUTE_THREADS ROUTE_END_ITERATION SPARE_PREFIX GDS_ALLOW_EMPTY A1_HELD_LAYERS)

$(STAMPS)/a1: $(BUILD_DIR)/eco/6_final.odb $(LATE_KIT)/banned_cells.txt FORCE
	$(call stamp,$< $(LATE_KIT)/rcx_patterns.rules $(MODE_SDC) eco/a1/a1.tcl eco/a1/patch.txt $(A0_DIGEST) \
	  scripts/layout_digest.tcl flow/routed_repair_steps.tcl flow/gds.py flow/settings.tcl,$(A1_SETTINGS))

$(A1_DIR)/6_final.gds: $(STAMPS)/a1
	A1_HELD_LAYERS="$(A1_HELD_LAYERS)" $(OPENROAD) eco/a1/a1.tcl 2>&1 | tee $(LOGS)/a1.log \
	  | grep --line-buffered -E "^(==|a1:|func|shift)|Error|ERROR" || true
	@test $@ -nt $<

# Count A1's changes against A0, and stop on a changed cell or held layer
a1-count: $(A1_DIR)/6_final.odb
	A1_START=$(BUILD_DIR)/eco/6_final.odb A1_ODB=$< A1_LAYERS_HELD="$(A1_HELD_LAYERS)" $(OPENROAD) scripts/a1_count.tcl 2>&1 \
	  | grep -v -E "^(\[INFO|OpenROAD|Features|This program|Components)" | tee $(BUILD_DIR)/reports/a1_count.txt

$(A1_DIR)/6_final.odb: $(A1_DIR)/6_final.gds

# Draw A1's layout with the used spares and changed wires marked, whole and
# around the register slave
A1_PICTURE_BOX ?= 0,118,40,168.21

a1-picture: $(A1_DIR)/6_final.gds
	klayout -zz -r eco/a1/picture.py -rd def_file=$(A1_DIR)/6_final.def -rd tech=$(KLAYOUT_TECH) -rd lefs="$(KIT_LEFS)" \
	  -rd width=$(PICTURE_WIDTH) -rd out_file=$(BUILD_DIR)/reports/a1_layout.png -rd zoom_file=$(BUILD_DIR)/reports/a1_layout_zoom.png \
	  -rd zoom_box=$(A1_PICTURE_BOX) -rd used="$$(paste -sd, $(A1_DIR)/spares_used.txt)" \
	  -rd nets="$$(paste -sd, $(A1_DIR)/nets_changed.txt)" 2>&1 | grep -E "^picture:|ERROR"

# Hand-off views, scan shift and the four-state reset check on A1
# A1's views must carry setup and hold arcs on haddr[1:0] at every corner,
# and its abstract must equal A0's, whose views the ECO's views give
A1_MODELS := $(foreach corner,SS TT FF,$(foreach bound,late early,$(A1_DIR)/views/hmc_$(corner)_$(bound).lib))

a1-views:
	$(MAKE) --no-print-directory views VIEWS_DESIGN=$(A1_DIR)
	python3 scripts/port_arcs.py --clock hclk --pin "haddr[0]" --pin "haddr[1]" $(A1_MODELS)
	@test -s $(BUILD_DIR)/eco/views/hmc.lef || { echo "a1-views: no A0 abstract $(BUILD_DIR)/eco/views/hmc.lef"; exit 1; }
	@cmp $(BUILD_DIR)/eco/views/hmc.lef $(A1_DIR)/views/hmc.lef && echo "a1-views: the abstract equals A0's"

a1-scan-sim:
	SHIFT_ODB=$(A1_DIR)/6_final.odb SIM_DIR=$(A1_DIR)/sim scripts/scan_shift.sh

a1-xcheck: $(A1_DESIGN)
	DESIGN_JSON=$(A1_DESIGN) SIM_DIR=$(A1_DIR)/sim scripts/reset_xcheck.sh rtl

a1-xcheck-netlist: $(A1_DESIGN)
	DESIGN_JSON=$(A1_DESIGN) SHIFT_ODB=$(A1_DIR)/6_final.odb SIM_DIR=$(A1_DIR)/sim scripts/reset_xcheck.sh netlist

# Run A1's bench on A0's RTL. It must fail, and on A1's cases alone: the
# revision run on the ID value and the narrow writes, the registers run on
# the ID value, every other run passing.
a1-bench-on-a0: $(A1_DESIGN)
	scripts/a1_bench_on_a0.sh $(A1_ON_A0_DESIGN) build/signoff/a1_on_a0
