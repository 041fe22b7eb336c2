# ===========================================================================
# Makefile : pdvc synthesis, layout stages and checks
# ===========================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP           := pdvc
BUILD         := build/$(TOP)
THREADS       ?= 2
SYNTH_THREADS ?= 4
PDK_ROOT      ?= /opt/pdk

.DEFAULT_GOAL := place

include tools/tools.mk

# ---------------------------------------------------------------------------
# Sources and views
# ---------------------------------------------------------------------------

RTL           := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_INC       := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["inc"])')
SDC_FUNC      := flow/pdvc_func.sdc
SDC_SHIFT     := flow/pdvc_shift.sdc

KIT           := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB      := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM          := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB      := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF      := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef

VIEWS         := $(BUILD)/kit
SRAM_LIB_COPY := $(VIEWS)/sram.lib
SRAM_LEF_COPY := $(VIEWS)/sram.lef

# ---------------------------------------------------------------------------
# Hash stamps
# ---------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS) rewrites FILE only when the content of INPUTS or the tool versions change,
# so a stage that depends on FILE is redone on content and never on dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ---------------------------------------------------------------------------

.PHONY: views
views: $(SRAM_LIB_COPY) $(SRAM_LEF_COPY)

# The address and mask pins carry a 0.04 ns transition limit that no cell meets at ss, which stops
# repair in the flow. The copy drops it, and the constraints hold the pins to their own limit.
$(SRAM_LIB_COPY): $(SRAM_LIB)
	@mkdir -p $(@D)
	@test "$$(grep -c 'max_transition *: *0\.04 *;' $<)" = 3
	{ echo '/* Made by make from $(notdir $<), without the 0.04 ns pin limits */'; \
	  sed '/max_transition *: *0\.04 *;/d' $<; } > $@

# The kit's LEF has no antenna values, so every input pin gets a gate area for the router's repair
$(SRAM_LEF_COPY): $(SRAM_LEF)
	@mkdir -p $(@D)
	@test "$$(grep -c ANTENNA $<)" = 0
	{ echo '# Made by make from $(notdir $<), with ANTENNAGATEAREA on each input pin'; \
	  awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $<; } > $@
	@test "$$(grep -c "^ *ANTENNAGATEAREA" $@)" = "$$(grep -c 'DIRECTION INPUT' $<)"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS  := design.json $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk $(SRAM_LIB_COPY) $(SRAM_LEF_COPY)

.PHONY: synth
synth: $(BUILD)/synth/pdvc.v

$(BUILD)/synth/inputs.sha: FORCE $(SRAM_LIB_COPY) $(SRAM_LEF_COPY)
	$(call stamp,$@,$(SYNTH_INPUTS))

$(BUILD)/synth/pdvc.v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(TOP), log in $(@D)/synth.log"
	@$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/reports/results.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

STAGE_ENV      = PDVC_BUILD=$(BUILD) PDVC_NETLIST=$(BUILD)/synth/pdvc.v PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS)

# $(call run_stage,NAME) runs flow/NAME.tcl with its log in the stage's folder
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): flow/$(1).tcl, log in $(BUILD)/$(1)/$(1).log"
	@$(STAGE_ENV) $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

FLOORPLAN_INPUTS := $(BUILD)/synth/pdvc.v $(SDC_FUNC) $(SRAM_LIB_COPY) $(SRAM_LEF_COPY) \
                    flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS     := $(BUILD)/floorplan/floorplan.odb $(SDC_FUNC) \
                    flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: floorplan place
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb

$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/pdvc.v
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan.def &: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan)

$(BUILD)/place/inputs.sha: FORCE $(BUILD)/floorplan/floorplan.odb
	$(call stamp,$@,$(PLACE_INPUTS))

$(BUILD)/place/global.odb $(BUILD)/place/placed.odb $(BUILD)/place/placed.def $(BUILD)/place/scan_chains.txt &: \
        $(BUILD)/place/inputs.sha
	$(call run_stage,place)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

EQ_DIR        := $(BUILD)/eqcheck

# The prover refuses links in its path and inputs in its own folder, so it runs in the real folder
# with every input one level below.
.PHONY: eqcheck
eqcheck: $(BUILD)/place/placed.odb $(BUILD)/synth/pdvc.v
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: placed netlist against the RTL, logs in $(EQ_DIR)"
	@$(call EQ_NETLIST,$(BUILD)/place/placed.odb,$(EQ_DIR)/in/pdvc.v) > $(EQ_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/netlist.log; exit 1; }
	@$(call EQ_REFERENCE,$(EQ_DIR)/in/ref.v) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	@cp $(CELL_LIB) $(EQ_DIR)/in/cells.lib
	@cp $(SRAM_LIB) $(EQ_DIR)/in/sram.lib
	@cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	@$(call EQ_JOB,$(EQ_DIR)/job.yaml)
	@status=0; cd "$$(realpath $(EQ_DIR))" && $(call EQ_PROVE,job.yaml) > prove.log 2>&1 || status=$$?; \
	    grep -i 'verdict' prove.log | tail -n 1; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: early bench
early: $(BUILD)/place/placed.def views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def --out build/signoff/$(TOP).early -j $(THREADS)

bench: views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS)

# The floorplan check reads the placed layout, whose scan chains it judges too
FLOORPLAN_CHECK = checks/floorplan_check.tcl

.PHONY: floorplan-check
floorplan-check: $(BUILD)/place/placed.odb $(BUILD)/place/scan_chains.txt
	@$(STAGE_ENV) $(LAYOUT) $(FLOORPLAN_CHECK)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_STEPS      := tools bench place eqcheck early floorplan-check
CI_RECORD     := build/ci/steps.tsv

# Every step runs even after a failure, and each verdict is recorded for the closing count
.PHONY: ci test
ci:
	@mkdir -p $(dir $(CI_RECORD))
	@rm -f $(CI_RECORD)
	@for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=fail; fi; \
	    printf '%s\t%s\n' "$$verdict" "$$step" >> $(CI_RECORD); \
	    echo "=== $$step: $$verdict"; \
	done
	@! grep -q '^fail' $(CI_RECORD)

test: ci

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Routing and the GDS are not in the flow yet, so the whole sign-off can't run
.PHONY: signoff
signoff: place
	@echo "signoff: the flow ends at placement; routing, $(BUILD)/final/pdvc.def and the GDS are still missing" >&2
	@exit 1

.PHONY: clean
clean:
	rm -rf $(BUILD) build/ci build/signoff/$(TOP) build/signoff/$(TOP).early
