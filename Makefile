# ===========================================================================
# Makefile : pdvc synthesis, layout, hand-off views and checks
# ===========================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP           := pdvc

# Release 2.3 is built by default. Release 2.1 (RELEASE=2.1) keeps its own
# folder and configuration, and release 2.2 is a change on it.
RELEASE       ?= 2.3
ifeq ($(RELEASE),2.1)
BUILD         := build/$(TOP)
SIGNOFF_NAME  := $(TOP)
else ifeq ($(RELEASE),2.3)
BUILD         := build/$(TOP)23
SIGNOFF_NAME  := $(TOP)23
else
$(error RELEASE must be 2.1 or 2.3)
endif
THREADS       ?= 8
SYNTH_THREADS ?= 4
PDK_ROOT      ?= /opt/pdk
export PDK_ROOT
PYTHON        ?= $(or $(PYTHON_EXE),python3)

.DEFAULT_GOAL := gds

include tools/tools.mk

# ---------------------------------------------------------------------------
# Sources and kit views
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

KIT_COPIES    := $(BUILD)/kit
SRAM_LIB_COPY := $(KIT_COPIES)/sram.lib
SRAM_LEF_COPY := $(KIT_COPIES)/sram.lef
# The block configuration names release 2.1's run-time SRAM LEF, which every release shares
BLOCK_SRAM_LEF := build/$(TOP)/kit/sram.lef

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

.PHONY: kit
kit: $(SRAM_LIB_COPY) $(SRAM_LEF_COPY) $(BLOCK_SRAM_LEF)

ifneq ($(SRAM_LEF_COPY),$(BLOCK_SRAM_LEF))
$(BLOCK_SRAM_LEF): $(SRAM_LEF_COPY)
	@mkdir -p $(@D)
	cp $< $@
endif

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

STAGE_ENV      = PDVC_RELEASE=$(RELEASE) PDVC_BUILD=$(BUILD) PDVC_NETLIST=$(BUILD)/synth/pdvc.v PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS) \
                 PDVC_ESTIMATE_HOOKS=$(ESTIMATE_HOOKS)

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
                    flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
CTS_INPUTS       := $(BUILD)/place/placed.odb $(SDC_FUNC) \
                    flow/setup.tcl flow/cts.tcl flow/clock_plan.tcl flow/skew_plan.tcl
ROUTE_INPUTS     := $(BUILD)/cts/cts.odb $(SDC_FUNC) flow/setup.tcl flow/route.tcl flow/clock_plan.tcl \
                    flow/skew_plan.tcl $(ESTIMATE_HOOKS)
ECO_INPUTS       := $(BUILD)/route/route.odb $(BUILD)/route/violations.txt $(SDC_FUNC) \
                    flow/setup.tcl flow/eco.tcl flow/clock_plan.tcl flow/skew_plan.tcl
GDS_INPUTS       := $(BUILD)/final/pdvc.def $(SRAM_LEF_COPY) flow/gds.py

.PHONY: floorplan place cts route eco gds
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/final/final.odb
gds: $(BUILD)/final/pdvc.gds

$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/pdvc.v
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan.def $(BUILD)/floorplan/power_sources.txt &: \
        $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan)

$(BUILD)/place/inputs.sha: FORCE $(BUILD)/floorplan/floorplan.odb
	$(call stamp,$@,$(PLACE_INPUTS))

$(BUILD)/place/global.odb $(BUILD)/place/placed.odb $(BUILD)/place/placed.def $(BUILD)/place/scan_chains.txt &: \
        $(BUILD)/place/inputs.sha
	$(call run_stage,place)

$(BUILD)/cts/inputs.sha: FORCE $(BUILD)/place/placed.odb
	$(call stamp,$@,$(CTS_INPUTS))

$(BUILD)/cts/cts.odb $(BUILD)/cts/hold_buffers.txt $(BUILD)/cts/skew_cells.txt &: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts)
	@grep -E '^(trunk|hold buffers|ss:|ff:)' $(BUILD)/reports/cts.rpt

$(BUILD)/route/inputs.sha: FORCE $(BUILD)/cts/cts.odb
	$(call stamp,$@,$(ROUTE_INPUTS))

$(BUILD)/route/route.odb $(BUILD)/route/route.def $(BUILD)/route/violations.txt &: $(BUILD)/route/inputs.sha
	$(call run_stage,route)
	@cat $(BUILD)/route/violations.txt

# ---------------------------------------------------------------------------
# ECO and final layout
# ---------------------------------------------------------------------------

# The count of figures in the route stage's list that need mending. A list that lacks one of the
# five, or holds a line that is not understood, stops the stage.
COUNT_VIOLATIONS = awk '\
    NF != 2 || $$2 !~ /^-?[0-9.]+$$/ { exit 2 } \
    $$1 == "setup_wns_ss" || $$1 == "hold_wns_ff" { seen++; count += ($$2 < 0) } \
    $$1 == "router_violations" || $$1 == "antenna_violations" || $$1 == "offset_misses" \
        { seen++; count += ($$2 > 0) } \
    END { if (seen != 5) exit 2; print count }' $(1)

$(BUILD)/eco/inputs.sha: FORCE $(BUILD)/route/route.odb
	$(call stamp,$@,$(ECO_INPUTS))

# The ECO runs only where routing left something to mend; otherwise the routed layout is final.
# Sign-off's parasitics are used where ECO_SPEF_SS and ECO_SPEF_FF name them.
ECO_SPEF_SS   ?=
ECO_SPEF_FF   ?=
ECO_ENV        = $(if $(ECO_SPEF_SS),PDVC_SPEF_SS=$(ECO_SPEF_SS) PDVC_SPEF_FF=$(ECO_SPEF_FF))

$(BUILD)/final/final.odb $(BUILD)/final/pdvc.def &: $(BUILD)/eco/inputs.sha
	@rm -rf $(BUILD)/eco/*.odb $(BUILD)/eco/*.def $(BUILD)/eco/hold_buffers.txt $(BUILD)/final
	@mkdir -p $(BUILD)/eco $(BUILD)/final
	@count=$$($(call COUNT_VIOLATIONS,$(BUILD)/route/violations.txt)) \
	    || { echo "eco: $(BUILD)/route/violations.txt cannot be read"; exit 1; }; \
	if [ "$$count" = 0 ]; then \
	    echo "eco: nothing to mend after routing, the routed layout is final"; \
	    cp $(BUILD)/route/route.odb $(BUILD)/final/final.odb; \
	    cp $(BUILD)/route/route.def $(BUILD)/final/pdvc.def; \
	else \
	    echo "eco: $$count of the route stage's figures to mend, flow/eco.tcl, log in $(BUILD)/eco/eco.log"; \
	    $(ECO_ENV) $(STAGE_ENV) $(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
	        || { tail -n 30 $(BUILD)/eco/eco.log; exit 1; }; \
	    grep -E '^(after|detailed)' $(BUILD)/reports/eco.rpt; \
	    cp $(BUILD)/eco/eco.odb $(BUILD)/final/final.odb; \
	    cp $(BUILD)/eco/eco.def $(BUILD)/final/pdvc.def; \
	fi

$(BUILD)/gds/inputs.sha: FORCE $(BUILD)/final/pdvc.def $(SRAM_LEF_COPY)
	$(call stamp,$@,$(GDS_INPUTS))

$(BUILD)/final/pdvc.gds: $(BUILD)/gds/inputs.sha
	@echo "gds: flow/gds.py, log in $(BUILD)/gds/gds.log"
	@PDVC_BUILD=$(BUILD) $(PYTHON) flow/gds.py > $(BUILD)/gds/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/gds/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/gds/gds.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEW_BUILD    ?= $(BUILD)
VIEW_ENV       = PDVC_BUILD=$(VIEW_BUILD) PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS)
VIEW_SOURCES  := $(BUILD)/floorplan/power_sources.txt
HANDOFF       := $(VIEW_BUILD)/views
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift
VIEW_SDC      := $(HANDOFF)/constraints.sdc
VIEW_FILES    := $(HANDOFF)/pdvc.gds $(HANDOFF)/pdvc.lef $(HANDOFF)/pdvc.v \
                 $(foreach mode,$(VIEW_MODES),$(HANDOFF)/pdvc_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/pdvc_$(corner).lib $(HANDOFF)/pdvc_$(corner).spef)
COMPARE_DIR   := $(HANDOFF)/compare
MODEL_CORNERS := ss ff
MOVED_DIR     := $(HANDOFF)/moved
VIEW_CHECKS   := $(HANDOFF)/lef_check.rpt $(foreach corner,$(MODEL_CORNERS),$(COMPARE_DIR)/model_$(corner).rpt)
STA           ?= sta

.PHONY: views
views: $(VIEW_FILES) $(VIEW_CHECKS)

# The timing models are written without the port drivers of the block's own constraints, which
# would otherwise count a buffer's delay into every arc that the top times again with its own.
$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	@test "$$(grep -c '^ *set_driving_cell ' $<)" -ge 1
	{ echo '# Made by make from $<, without set_driving_cell'; grep -v '^ *set_driving_cell ' $<; } > $@

$(HANDOFF)/inputs.sha: FORCE $(VIEW_BUILD)/final/final.odb $(VIEW_SDC) $(SRAM_LIB_COPY) $(SRAM_LEF_COPY)
	$(call stamp,$@,$(VIEW_BUILD)/final/final.odb $(VIEW_SDC) $(SRAM_LIB_COPY) $(SRAM_LEF_COPY) \
	    flow/setup.tcl flow/extract.tcl flow/views.tcl)

# $(call write_views,CORNER,LOG,MODE) writes one corner's views in a session that loads that corner
# alone, or with MODE only that mode's constraints as applied
define write_views
	@echo "views: $(or $(3),$(1)), log in $(HANDOFF)/$(2).log"
	@$(if $(3),PDVC_VIEW_MODE=$(3)) PDVC_CORNER=$(1) PDVC_VIEW_SDC=$(VIEW_SDC) $(VIEW_ENV) $(LAYOUT) flow/views.tcl \
	    > $(HANDOFF)/$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/$(2).log; exit 1; }
endef

# The slow corner's session also writes the abstract and the netlist
$(HANDOFF)/pdvc_ss.lib $(HANDOFF)/pdvc_ss.spef $(HANDOFF)/abstract.lef $(HANDOFF)/pdvc.v &: \
        $(HANDOFF)/inputs.sha
	$(call write_views,ss,views_ss)

$(HANDOFF)/pdvc_%.lib $(HANDOFF)/pdvc_%.spef: $(HANDOFF)/inputs.sha
	$(call write_views,$*,views_$*)

$(HANDOFF)/modes.sha: FORCE $(HANDOFF)/inputs.sha
	$(call stamp,$@,$(HANDOFF)/inputs.sha $(SDC_FUNC) $(SDC_SHIFT))

# Both modes' constraints resolve their port budgets on the ss parasitics
$(HANDOFF)/pdvc_%.sdc: $(HANDOFF)/modes.sha $(HANDOFF)/pdvc_ss.spef
	$(call write_views,ss,views_$*,$*)

$(HANDOFF)/pdvc.gds: $(VIEW_BUILD)/final/pdvc.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract and its check
$(HANDOFF)/lef.sha: FORCE $(HANDOFF)/abstract.lef
	$(call stamp,$@,$(HANDOFF)/abstract.lef flow/lef_power.py)

$(HANDOFF)/pdvc.lef: $(HANDOFF)/lef.sha
	@$(PYTHON) flow/lef_power.py $(HANDOFF)/abstract.lef $@

LEF_CHECK_INPUTS := $(HANDOFF)/pdvc.lef $(VIEW_BUILD)/final/pdvc.def $(VIEW_SOURCES)

$(HANDOFF)/lef_check.sha: FORCE $(LEF_CHECK_INPUTS)
	$(call stamp,$@,$(LEF_CHECK_INPUTS) checks/lef_check.py)

$(HANDOFF)/lef_check.rpt: $(HANDOFF)/lef_check.sha
	@echo "lef-check: checks/lef_check.py, report in $@"
	@PDVC_BUILD=$(VIEW_BUILD) PDVC_CHECK_SOURCES=$(VIEW_SOURCES) $(PYTHON) checks/lef_check.py > $@.new 2>&1 \
	    || { grep -E '^FAIL|Error' $@.new; tail -n 1 $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# The check must fail on a copy of the abstract with the pin dec_valid moved 10 um north and the
# first VDD square taken out.
.PHONY: lef-check-moved
lef-check-moved: $(HANDOFF)/pdvc.lef $(VIEW_BUILD)/final/pdvc.def $(VIEW_SOURCES)
	@mkdir -p $(MOVED_DIR)
	@awk '/^ *PIN dec_valid$$/ { pin = 1 } /^ *PIN VDD$$/ { vdd = 1 } \
	    pin && $$1 == "RECT" { $$3 += 10; $$5 += 10; pin = 0 } \
	    vdd && $$1 == "RECT" { vdd = 0; next } { print }' $< > $(MOVED_DIR)/pdvc.lef
	@status=0; PDVC_BUILD=$(VIEW_BUILD) PDVC_CHECK_SOURCES=$(VIEW_SOURCES) PDVC_CHECK_LEF=$(MOVED_DIR)/pdvc.lef $(PYTHON) checks/lef_check.py \
	    > $(MOVED_DIR)/lef_check.rpt 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(MOVED_DIR)/lef_check.rpt || true; tail -n 1 $(MOVED_DIR)/lef_check.rpt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  pin shapes .*dec_valid' $(MOVED_DIR)/lef_check.rpt \
	        && grep -q '^FAIL  VDD pin ' $(MOVED_DIR)/lef_check.rpt; then \
	        echo "lef-check-moved: both faults found"; \
	    else \
	        echo "lef-check-moved: exit $$status, a fault was missed"; exit 1; \
	    fi

# Timing model against the flat block
.PRECIOUS: $(COMPARE_DIR)/flat_%.sha $(COMPARE_DIR)/flat_%.tsv $(COMPARE_DIR)/model_%.sha

# $(call compare_model,CORNER,SETTINGS) runs the model side of the comparison
compare_model = PDVC_CORNER=$(1) PDVC_COMPARE_SIDE=model PDVC_VIEW_DIR=$(HANDOFF) $(2) \
                $(STA) -no_splash -exit checks/model_compare.tcl

$(COMPARE_DIR)/flat_%.sha: FORCE $(HANDOFF)/inputs.sha
	$(call stamp,$@,$(HANDOFF)/inputs.sha checks/model_compare.tcl)

$(COMPARE_DIR)/flat_%.tsv: $(COMPARE_DIR)/flat_%.sha $(HANDOFF)/pdvc_%.spef
	@echo "model-compare: flat timing at $*, log in $(COMPARE_DIR)/flat_$*.log"
	@PDVC_CORNER=$* PDVC_COMPARE_SIDE=flat PDVC_VIEW_DIR=$(HANDOFF) $(VIEW_ENV) $(LAYOUT) checks/model_compare.tcl \
	    > $(COMPARE_DIR)/flat_$*.log 2>&1 || { tail -n 20 $(COMPARE_DIR)/flat_$*.log; exit 1; }

$(COMPARE_DIR)/model_%.sha: FORCE $(HANDOFF)/pdvc_%.lib $(COMPARE_DIR)/flat_%.tsv $(HANDOFF)/pdvc.v
	$(call stamp,$@,$(HANDOFF)/pdvc_$*.lib $(COMPARE_DIR)/flat_$*.tsv $(HANDOFF)/pdvc.v checks/model_compare.tcl)

$(COMPARE_DIR)/model_%.rpt: $(COMPARE_DIR)/model_%.sha
	@echo "model-compare: model at $*, report in $@"
	@$(call compare_model,$*) > $@.new 2>&1 || { grep -E '^FAIL|Error' $@.new; tail -n 1 $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# The comparison must fail on a copy of the ss model whose setup arc on br2_i[7] is 0.1 ns later
MOVED_ARC     := br2_i[7] setup_rising 0.1

.PHONY: model-compare-moved
model-compare-moved: $(COMPARE_DIR)/flat_ss.tsv $(HANDOFF)/pdvc_ss.lib $(HANDOFF)/pdvc.v
	@mkdir -p $(MOVED_DIR)
	@status=0; $(call compare_model,ss,PDVC_MOVE_ARC='$(MOVED_ARC)' PDVC_COMPARE_DIR=$(MOVED_DIR)) \
	    > $(MOVED_DIR)/model_ss.rpt 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(MOVED_DIR)/model_ss.rpt || true; tail -n 1 $(MOVED_DIR)/model_ss.rpt; \
	    if [ $$status -eq 1 ] && grep '^FAIL  branch setup ' $(MOVED_DIR)/model_ss.rpt \
	        | grep -qF 'br2_i[7] clk_sym'; then \
	        echo "model-compare-moved: the moved arc was found"; \
	    else \
	        echo "model-compare-moved: exit $$status, the moved arc was missed"; exit 1; \
	    fi

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

EQ_DIR        := $(BUILD)/equivalence

# The prover refuses links in its path and inputs in its own folder, so it runs in the real folder
# with every input one level below.
# Equivalence of the placed netlist with the RTL
.PHONY: equivalence
equivalence: $(BUILD)/place/placed.odb $(BUILD)/synth/pdvc.v
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "equivalence: placed netlist against the RTL, logs in $(EQ_DIR)"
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
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT    := build/signoff/$(SIGNOFF_NAME)

.PHONY: early bench
early: $(BUILD)/place/placed.def kit
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def --out $(SIGNOFF_OUT).early -j $(THREADS)

# The bench with its coverage and mutants; its own folder keeps a whole run's reports intact
bench: kit
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT).bench -j $(THREADS)

# The floorplan check reads the placed layout, whose scan chains it judges too
.PHONY: floorplan-check
floorplan-check: $(BUILD)/place/placed.odb $(BUILD)/place/scan_chains.txt
	@$(STAGE_ENV) $(LAYOUT) checks/floorplan_check.tcl

# Release 2.3 judges its spare cells on the final layout, where the tree,
# repair and fill have come after the spare step and the routing has drawn
# every spare pin's contact
.PHONY: floorplan-check-final spare-check-bad
floorplan-check-final: $(BUILD)/final/pdvc.def $(BUILD)/place/scan_chains.txt
	@PDVC_CHECK_DEF=$(BUILD)/final/pdvc.def $(STAGE_ENV) $(LAYOUT) checks/floorplan_check.tcl

# The spare items must fail on a copy of the final layout with one spare output's contact taken
# out and one cell moved onto an SRAM, out of every cluster's reach.
SPARE_BAD     := $(BUILD)/final/spare_bad
spare-check-bad: $(BUILD)/final/pdvc.def $(BUILD)/place/scan_chains.txt
	@mkdir -p $(SPARE_BAD)
	@$(PYTHON) checks/spare_bad_input.py $(BUILD)/final/pdvc.def $(SPARE_BAD)/pdvc.def > $(SPARE_BAD)/edits.txt
	@status=0; PDVC_CHECK_DEF=$(SPARE_BAD)/pdvc.def $(STAGE_ENV) $(LAYOUT) checks/floorplan_check.tcl \
	    > $(SPARE_BAD)/check.log 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(SPARE_BAD)/check.log || true; \
	    pin=$$(awk '$$1 == "contact" { print $$2 }' $(SPARE_BAD)/edits.txt); \
	    cell=$$(awk '$$1 == "moved" { print $$2 }' $(SPARE_BAD)/edits.txt); \
	    if [ $$status -eq 1 ] && grep '^FAIL  spare contacts ' $(SPARE_BAD)/check.log | grep -qF "$$pin" \
	        && grep -E '^FAIL  spare (logic )?reach ' $(SPARE_BAD)/check.log | grep -qF "$$cell"; then \
	        echo "spare-check-bad: the missing contact and the cell out of reach were found"; \
	    else \
	        echo "spare-check-bad: exit $$status, a fault was missed"; exit 1; \
	    fi

# The clock check takes the SPEF files of a sign-off run where CLOCK_SPEF_SS and CLOCK_SPEF_FF name
# them, and otherwise an extraction of the final layout set up as sign-off's.
CLOCK_SPEF_SS ?=
CLOCK_SPEF_TT ?=
CLOCK_SPEF_FF ?=

.PHONY: clock-check
clock-check: $(BUILD)/final/final.odb $(BUILD)/cts/hold_buffers.txt
	@mkdir -p $(BUILD)/reports
	@$(if $(CLOCK_SPEF_SS),PDVC_SPEF_SS=$(CLOCK_SPEF_SS) PDVC_SPEF_TT=$(CLOCK_SPEF_TT) PDVC_SPEF_FF=$(CLOCK_SPEF_FF)) \
	    $(STAGE_ENV) $(LAYOUT) checks/clock_check.tcl > $(BUILD)/reports/clock_check.log 2>&1 \
	    || { grep -E '^(MISS|Error)' $(BUILD)/reports/clock_check.log; tail -n 3 $(BUILD)/reports/clock_check.log; exit 1; }
	@tail -n 8 $(BUILD)/reports/clock_check.log

.PHONY: xprop p-variants scan-shift
xprop:
	@bash $(XPROP_SCRIPT)

p-variants:
	@bash checks/p_variants.sh

scan-shift: $(BUILD)/final/final.odb
	@test -f $(SCAN_SHIFT_SCRIPT) || { echo "scan-shift: $(SCAN_SHIFT_SCRIPT) is missing"; exit 1; }
	@PDVC_BUILD=$(BUILD) bash $(SCAN_SHIFT_SCRIPT) $(BUILD)/final/final.odb

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_STEPS      := tools bench change-bench xprop p-variants place equivalence early floorplan-check
CI_RECORD     := build/ci/steps.tsv

# $(call run_steps,STEPS,RECORD) runs every step even after a failure, records each verdict and
# fails if any step did
define run_steps
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@for step in $(1); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=fail; fi; \
	    printf '%s\t%s\n' "$$verdict" "$$step" >> $(2); \
	    echo "=== $$step: $$verdict"; \
	done
	@cat $(2)
	@! grep -q '^fail' $(2)
endef

.PHONY: ci test
ci:
	$(call run_steps,$(CI_STEPS),$(CI_RECORD))

test: ci

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The grid's feed points are the ends of the met5 straps that the floorplan stage draws, so they
# are copied into the block's sign-off settings from that stage's list, between its two marker lines.
FEED_BEGIN    := \# Feed points, written by make from the floorplan stage
FEED_END      := \# End of feed points
FEED_CONFIG   := signoff/$(TOP)_block.toml

.PHONY: feed-points
feed-points: $(BUILD)/floorplan/power_sources.txt
	@test "$$(grep -c '^$(FEED_BEGIN)' $(FEED_CONFIG))" = 1
	@test "$$(grep -c '^$(FEED_END)' $(FEED_CONFIG))" = 1
	@awk -v list=$< '\
	    index($$0, "$(FEED_BEGIN)") == 1 { print; while ((getline line < list) > 0) print line; skip = 1; next } \
	    index($$0, "$(FEED_END)") == 1 { skip = 0 } \
	    !skip { print }' $(FEED_CONFIG) > $(BUILD)/floorplan/signoff.toml
	@if cmp -s $(BUILD)/floorplan/signoff.toml $(FEED_CONFIG); then \
	    echo "feed-points: $(FEED_CONFIG) up to date"; \
	else \
	    cat $(BUILD)/floorplan/signoff.toml > $(FEED_CONFIG); \
	    echo "feed-points: $(FEED_CONFIG) renewed from $<"; \
	fi

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, which is then committed.
SIGNOFF_FLAGS ?=

# A whole run takes tens of minutes and writes its output to a log beside its folder, so make
# signoff can be left running with its own output sent to a file.
.PHONY: signoff-run
signoff-run: gds kit feed-points
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "signoff-run: log in $(SIGNOFF_OUT).log"
	@status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    < /dev/null > $(SIGNOFF_OUT).log 2>&1 || status=$$?; \
	    grep -E '^(FAIL|OPEN|ERROR)' $(SIGNOFF_OUT).log || true; \
	    tail -n 1 $(SIGNOFF_OUT).log; \
	    exit $$status

.PHONY: clock-check-signoff
clock-check-signoff:
	@$(MAKE) --no-print-directory clock-check \
	    CLOCK_SPEF_SS=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    CLOCK_SPEF_TT=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	    CLOCK_SPEF_FF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

ifeq ($(RELEASE),2.1)
SIGNOFF_STEPS  := signoff-run clock-check-signoff floorplan-check xprop p-variants scan-shift
else
SIGNOFF_STEPS  := signoff-run clock-check-signoff floorplan-check-final spare-check-bad xprop p-variants scan-shift
endif
SIGNOFF_RECORD := build/signoff/steps.tsv

.PHONY: signoff
signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_RECORD))

# ---------------------------------------------------------------------------
# Release 2.2: metal-only change on release 2.1's final layout
# ---------------------------------------------------------------------------

# Release 2.1's sources and scripts stay as they are. The change's RTL is a copy with
# eco/$(CHANGE).patch applied, which synthesis reads from inside the copy, and its
# layout is release 2.1's final database with spare cells wired in on the metal layers.
CHANGE         := settle_single
CHANGE_BUILD   := build/$(TOP)22
CHANGE_SRC     := $(CHANGE_BUILD)/src
CHANGE_PATCH   := eco/$(CHANGE).patch
CHANGE_DESIGN  := eco/$(CHANGE).json
CHANGE_CONFIG  := signoff/$(TOP)22.toml
CHANGE_OUT     := build/signoff/$(TOP)22
CHANGE_KIT     := $(CHANGE_BUILD)/kit/sram.lib $(CHANGE_BUILD)/kit/sram.lef

# The change is made on release 2.1, so its targets run with RELEASE=2.1 from any other release.
ifneq ($(RELEASE),2.1)
change-%:
	@$(MAKE) --no-print-directory RELEASE=2.1 $@
else
.PHONY: change-source change-synth change-layout change-gds
change-source: $(CHANGE_SRC)/design.json
change-synth: $(CHANGE_BUILD)/synth/pdvc.v
change-layout: $(CHANGE_BUILD)/final/final.odb
change-gds: $(CHANGE_BUILD)/final/pdvc.gds

$(CHANGE_BUILD)/source.sha: FORCE
	$(call stamp,$@,design.json $(RTL) $(SDC_FUNC) $(CHANGE_PATCH))

$(CHANGE_SRC)/design.json: $(CHANGE_BUILD)/source.sha
	@rm -rf $(CHANGE_SRC)
	@mkdir -p $(CHANGE_SRC)/flow
	@cp -r rtl design.json $(CHANGE_SRC)/
	@cp $(SDC_FUNC) $(CHANGE_SRC)/flow/
	@patch -p1 -s -d $(CHANGE_SRC) < $(CHANGE_PATCH)
	@echo "change-source: $(CHANGE_PATCH) applied to a copy in $(CHANGE_SRC)"

$(CHANGE_BUILD)/kit/%: $(KIT_COPIES)/%
	@mkdir -p $(@D)
	cp $< $@

$(CHANGE_BUILD)/synth/inputs.sha: FORCE $(CHANGE_SRC)/design.json $(CHANGE_KIT)
	$(call stamp,$@,$(CHANGE_SRC)/design.json $(CHANGE_SRC)/rtl/*.sv $(CHANGE_SRC)/flow/*.sdc \
	    $(SYNTH_SCRIPT) tools/tools.mk $(CHANGE_KIT))

$(CHANGE_BUILD)/synth/pdvc.v: $(CHANGE_BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	@echo "change-synth: the patched copy, log in $(@D)/synth.log"
	@$(call SYNTHESIZE_COPY,$(CHANGE_SRC),$(CHANGE_BUILD)) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/reports/results.txt

# The stage starts from release 2.1's final database and never writes into its folder.
# The clock check reads the hold-buffer lists of the stages that made it.
CHANGE_LAYOUT_INPUTS := $(BUILD)/final/final.odb $(SDC_FUNC) flow/setup.tcl flow/clock_plan.tcl \
                        flow/metal_eco.tcl flow/eco_nets.py flow/netlist_sim.py \
                        eco/$(CHANGE).plan eco/$(CHANGE).py $(CHANGE_KIT)

$(CHANGE_BUILD)/eco/inputs.sha: FORCE $(BUILD)/final/final.odb $(CHANGE_KIT)
	$(call stamp,$@,$(CHANGE_LAYOUT_INPUTS))

$(CHANGE_BUILD)/final/final.odb $(CHANGE_BUILD)/final/pdvc.def $(CHANGE_BUILD)/eco/edits.tsv &: \
        $(CHANGE_BUILD)/eco/inputs.sha
	@rm -rf $(CHANGE_BUILD)/final $(CHANGE_BUILD)/eco/*.odb $(CHANGE_BUILD)/eco/*.def
	@mkdir -p $(CHANGE_BUILD)/eco $(CHANGE_BUILD)/final
	@for stage in cts route eco; do \
	    if [ -f $(BUILD)/$$stage/hold_buffers.txt ]; then \
	        mkdir -p $(CHANGE_BUILD)/$$stage; \
	        cp $(BUILD)/$$stage/hold_buffers.txt $(CHANGE_BUILD)/$$stage/; \
	    fi; \
	done
	@echo "change-layout: flow/metal_eco.tcl, log in $(CHANGE_BUILD)/eco/eco.log"
	@PDVC_BUILD=$(CHANGE_BUILD) PDVC_START=$(BUILD)/final/final.odb PDVC_CHANGE=eco/$(CHANGE) \
	    PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS) $(LAYOUT) flow/metal_eco.tcl \
	    > $(CHANGE_BUILD)/eco/eco.log 2>&1 || { tail -n 30 $(CHANGE_BUILD)/eco/eco.log; exit 1; }
	@grep -E '^(after|detailed|[0-9]+ passed)' $(CHANGE_BUILD)/reports/metal_eco.rpt
	@cp $(CHANGE_BUILD)/eco/eco.odb $(CHANGE_BUILD)/final/final.odb
	@cp $(CHANGE_BUILD)/eco/eco.def $(CHANGE_BUILD)/final/pdvc.def

$(CHANGE_BUILD)/gds/inputs.sha: FORCE $(CHANGE_BUILD)/final/pdvc.def $(CHANGE_KIT)
	$(call stamp,$@,$(CHANGE_BUILD)/final/pdvc.def $(CHANGE_KIT) flow/gds.py)

$(CHANGE_BUILD)/final/pdvc.gds: $(CHANGE_BUILD)/gds/inputs.sha
	@mkdir -p $(CHANGE_BUILD)/gds
	@echo "change-gds: flow/gds.py, log in $(CHANGE_BUILD)/gds/gds.log"
	@PDVC_BUILD=$(CHANGE_BUILD) $(PYTHON) flow/gds.py > $(CHANGE_BUILD)/gds/gds.log 2>&1 \
	    || { tail -n 20 $(CHANGE_BUILD)/gds/gds.log; exit 1; }
	@tail -n 1 $(CHANGE_BUILD)/gds/gds.log

# ---------------------------------------------------------------------------
# Metal-only change with held pin contacts
# ---------------------------------------------------------------------------

# The change's nets are routed again on met1 to met4 in a session of their own, every
# other net a fixed special net, and reach each existing pin through the contact that
# release 2.1 has there. Inputs are DEFs, so the target runs on another clone's layouts
# too (HELD_START, HELD_CHANGED). A net with an antenna after the splice is routed
# again above met1, for at most HELD_ROUNDS rounds.
HELD_BUILD   := build/$(TOP)22_held
HELD_START   ?= $(BUILD)/final/pdvc.def
HELD_CHANGED ?= $(CHANGE_BUILD)/final/pdvc.def
HELD_EDITS   ?= $(CHANGE_BUILD)/eco/edits.tsv
HELD_SRAM    ?= $(CHANGE_BUILD)/kit/sram.lef
HELD_ROUNDS  := 3
HELD_TECH    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
HELD_CELLS   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
HELD_ENV      = PDVC_HELD=$(HELD_BUILD) PDVC_SRAM_LEF=$(HELD_SRAM) PDVC_HOOKS=$(HELD_HOOKS) \
                PDVC_THREADS=$(THREADS)

.PHONY: change-held
change-held:
	@for file in $(HELD_START) $(HELD_CHANGED) $(HELD_EDITS) $(HELD_SRAM); do \
	    test -f $$file || { echo "change-held: missing $$file"; exit 1; }; done
	@rm -rf $(HELD_BUILD)
	@mkdir -p $(HELD_BUILD)/final
	@$(PYTHON) flow/held_splice.py plan $(HELD_START) $(HELD_CHANGED) $(HELD_EDITS) \
	    $(HELD_TECH) $(HELD_CELLS) $(HELD_BUILD) | tee $(HELD_BUILD)/plan.log
	@: > $(HELD_BUILD)/upper_nets.txt
	@for round in $$(seq $(HELD_ROUNDS)); do \
	    echo "change-held: round $$round, log in $(HELD_BUILD)/route_$$round.log"; \
	    $(HELD_ENV) PDVC_HELD_UPPER=$(HELD_BUILD)/upper_nets.txt $(LAYOUT) flow/held_route.tcl \
	        > $(HELD_BUILD)/route_$$round.log 2>&1 || { tail -n 30 $(HELD_BUILD)/route_$$round.log; exit 1; }; \
	    grep -E '^(special nets|held pins|routed above|global route|detailed route)' $(HELD_BUILD)/held_route.rpt; \
	    $(PYTHON) flow/held_splice.py splice $(HELD_BUILD)/base.def $(HELD_BUILD)/routed.def \
	        $(HELD_BUILD)/held.tsv $(HELD_TECH) $(HELD_BUILD)/final/pdvc.def; \
	    status=0; $(HELD_ENV) PDVC_HELD_DEF=$(HELD_BUILD)/final/pdvc.def PDVC_HELD_CHECK=$(HELD_BUILD)/check \
	        $(LAYOUT) flow/held_check.tcl > $(HELD_BUILD)/check_$$round.log 2>&1 || status=$$?; \
	    cat $(HELD_BUILD)/check/held_check.rpt; \
	    if [ $$status -eq 0 ]; then exit 0; fi; \
	    if [ ! -s $(HELD_BUILD)/check/antenna_nets.txt ]; then tail -n 5 $(HELD_BUILD)/check_$$round.log; exit 1; fi; \
	    sort -u $(HELD_BUILD)/upper_nets.txt $(HELD_BUILD)/check/antenna_nets.txt -o $(HELD_BUILD)/upper_nets.txt; \
	done; \
	echo "change-held: antenna violations left after $(HELD_ROUNDS) rounds"; exit 1

# Checks of the change. The bench runs on the patched copy, and the layout checks on
# the changed layout, the floorplan check with the stage's edit list.
.PHONY: change-bench change-signoff-run change-clock-check change-floorplan-check change-bad-edit \
        change-xprop change-scan-shift change-signoff

change-bench: change-source kit
	$(SIGNOFF) run $(CHANGE_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$(TOP)22.bench -j $(THREADS)

change-signoff-run: change-gds change-synth kit feed-points
	@mkdir -p $(dir $(CHANGE_OUT))
	@echo "change-signoff-run: log in $(CHANGE_OUT).log"
	@status=0; $(SIGNOFF) run $(CHANGE_CONFIG) --out $(CHANGE_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    < /dev/null > $(CHANGE_OUT).log 2>&1 || status=$$?; \
	    grep -E '^(FAIL|OPEN|ERROR)' $(CHANGE_OUT).log || true; \
	    tail -n 1 $(CHANGE_OUT).log; \
	    exit $$status

change-clock-check: $(CHANGE_BUILD)/final/final.odb
	@mkdir -p $(CHANGE_BUILD)/reports
	@PDVC_SPEF_SS=$(CHANGE_OUT)/parasitics/ss_100C_1v60.spef PDVC_SPEF_TT=$(CHANGE_OUT)/parasitics/tt_025C_1v80.spef \
	    PDVC_SPEF_FF=$(CHANGE_OUT)/parasitics/ff_n40C_1v95.spef PDVC_BUILD=$(CHANGE_BUILD) \
	    PDVC_NETLIST=$(CHANGE_BUILD)/synth/pdvc.v PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS) \
	    $(LAYOUT) checks/clock_check.tcl > $(CHANGE_BUILD)/reports/clock_check.log 2>&1 \
	    || { grep -E '^(MISS|Error)' $(CHANGE_BUILD)/reports/clock_check.log; \
	         tail -n 3 $(CHANGE_BUILD)/reports/clock_check.log; exit 1; }
	@tail -n 8 $(CHANGE_BUILD)/reports/clock_check.log

CHANGE_CHECK_ENV = PDVC_BUILD=$(BUILD) PDVC_CHECK_DEF=$(CHANGE_BUILD)/final/pdvc.def PDVC_THREADS=$(THREADS)

change-floorplan-check: $(CHANGE_BUILD)/final/pdvc.def $(CHANGE_BUILD)/eco/edits.tsv $(BUILD)/place/scan_chains.txt
	@$(CHANGE_CHECK_ENV) PDVC_CHECK_EDITS=$(CHANGE_BUILD)/eco/edits.tsv $(LAYOUT) checks/floorplan_check.tcl

# The check must fail on a copy of the edit list in which the first gate's first pin
# names another net.
change-bad-edit: $(CHANGE_BUILD)/final/pdvc.def $(CHANGE_BUILD)/eco/edits.tsv
	@awk -F '\t' -v OFS='\t' '/^#/ { print; next } !done { sub(/=[^ ]*/, "=eco_wrong_net", $$6); done = 1 } { print }' \
	    $(CHANGE_BUILD)/eco/edits.tsv > $(CHANGE_BUILD)/eco/edits_bad.tsv
	@status=0; $(CHANGE_CHECK_ENV) PDVC_CHECK_EDITS=$(CHANGE_BUILD)/eco/edits_bad.tsv $(LAYOUT) checks/floorplan_check.tcl \
	    > $(CHANGE_BUILD)/eco/bad_edit.log 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(CHANGE_BUILD)/eco/bad_edit.log || true; \
	    pin=$$(awk -F '\t' '!/^#/ { split($$6, pair, "="); print $$2 "/" pair[1]; exit }' $(CHANGE_BUILD)/eco/edits_bad.tsv); \
	    if [ $$status -ne 0 ] && grep '^FAIL  spare ties ' $(CHANGE_BUILD)/eco/bad_edit.log | grep -qF "$$pin"; then \
	        echo "change-bad-edit: the wrong net was found"; \
	    else \
	        echo "change-bad-edit: exit $$status, the wrong net was missed"; exit 1; \
	    fi

change-xprop: change-source
	@PDVC_DESIGN=$(CHANGE_DESIGN) BUILD_DIR=$(CHANGE_BUILD) bash $(XPROP_SCRIPT)

change-scan-shift: $(CHANGE_BUILD)/final/final.odb $(BUILD)/place/scan_chains.txt
	@test -f $(SCAN_SHIFT_SCRIPT) || { echo "change-scan-shift: $(SCAN_SHIFT_SCRIPT) is missing"; exit 1; }
	@PDVC_BUILD=$(CHANGE_BUILD) SCAN_CHAINS=$(BUILD)/place/scan_chains.txt bash $(SCAN_SHIFT_SCRIPT) \
	    $(CHANGE_BUILD)/final/final.odb

# Hand-off views of the changed layout, with release 2.1's feed points and abstract check
.PHONY: change-views
change-views: $(CHANGE_BUILD)/final/final.odb $(CHANGE_BUILD)/final/pdvc.gds
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(CHANGE_BUILD)

CHANGE_STEPS   := change-signoff-run change-clock-check change-floorplan-check change-bad-edit \
                  change-xprop change-scan-shift
CHANGE_RECORD  := build/signoff/steps22.tsv

change-signoff:
	$(call run_steps,$(CHANGE_STEPS),$(CHANGE_RECORD))
endif

# ---------------------------------------------------------------------------
# Trial of release 2.2's change on release 2.3
# ---------------------------------------------------------------------------

# The change's patch and gates, on release 2.3's final layout and spares. The metal-only
# stage makes the edits and a first route, and the held route then routes the changed
# nets again onto the contacts that release 2.3 has at every pin. Release 2.3's sources
# and scripts stay as they are.
TRIAL_BUILD    := build/$(TOP)23t
TRIAL_PLAN     := eco/$(CHANGE)_23.plan
TRIAL_CONFIG   := signoff/$(TOP)23t.toml
TRIAL_OUT      := build/signoff/$(TOP)23t

ifeq ($(RELEASE),2.3)
.PHONY: trial-layout trial-held trial-signoff
trial-layout: $(TRIAL_BUILD)/eco/eco.def

$(TRIAL_BUILD)/eco/inputs.sha: FORCE $(BUILD)/final/final.odb
	$(call stamp,$@,$(BUILD)/final/final.odb $(SDC_FUNC) flow/setup.tcl flow/clock_plan.tcl \
	    flow/metal_eco.tcl flow/eco_nets.py flow/netlist_sim.py $(TRIAL_PLAN) eco/$(CHANGE).py \
	    $(SRAM_LIB_COPY) $(SRAM_LEF_COPY))

$(TRIAL_BUILD)/eco/eco.def $(TRIAL_BUILD)/eco/edits.tsv &: $(TRIAL_BUILD)/eco/inputs.sha
	@rm -rf $(TRIAL_BUILD)/eco/*.odb $(TRIAL_BUILD)/eco/*.def $(TRIAL_BUILD)/kit
	@mkdir -p $(TRIAL_BUILD)/eco
	@cp -r $(KIT_COPIES) $(TRIAL_BUILD)/kit
	@echo "trial-layout: flow/metal_eco.tcl, log in $(TRIAL_BUILD)/eco/eco.log"
	@PDVC_RELEASE=$(RELEASE) PDVC_BUILD=$(TRIAL_BUILD) PDVC_START=$(BUILD)/final/final.odb \
	    PDVC_CHANGE=eco/$(CHANGE) PDVC_PLAN=$(TRIAL_PLAN) PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS) \
	    $(LAYOUT) flow/metal_eco.tcl > $(TRIAL_BUILD)/eco/eco.log 2>&1 \
	    || { tail -n 30 $(TRIAL_BUILD)/eco/eco.log; exit 1; }
	@grep -E '^(after|detailed|[0-9]+ passed)' $(TRIAL_BUILD)/reports/metal_eco.rpt

# The held route of release 2.2's change, run on the trial's layouts
trial-held: $(TRIAL_BUILD)/eco/eco.def $(BUILD)/final/pdvc.def
	@$(MAKE) --no-print-directory RELEASE=2.1 change-held HELD_BUILD=$(TRIAL_BUILD)/held \
	    HELD_START=$(BUILD)/final/pdvc.def HELD_CHANGED=$(TRIAL_BUILD)/eco/eco.def \
	    HELD_EDITS=$(TRIAL_BUILD)/eco/edits.tsv HELD_SRAM=$(SRAM_LEF_COPY)
	@mkdir -p $(TRIAL_BUILD)/final
	@cp $(TRIAL_BUILD)/held/final/pdvc.def $(TRIAL_BUILD)/final/pdvc.def

# The frozen check, timing and slews of the trial
trial-signoff: trial-held
	@$(MAKE) --no-print-directory RELEASE=2.1 change-synth
	@mkdir -p $(dir $(TRIAL_OUT))
	@status=0; $(SIGNOFF) run $(TRIAL_CONFIG) --only frozen,slack,electrical --out $(TRIAL_OUT) -j $(THREADS) \
	    < /dev/null > $(TRIAL_OUT).log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|OPEN|ERROR)' $(TRIAL_OUT).log || true; \
	    tail -n 1 $(TRIAL_OUT).log; \
	    exit $$status
endif

# ---------------------------------------------------------------------------
# Layout picture for the README
# ---------------------------------------------------------------------------

# The picture is generated and committed; OpenROAD draws it from the final DEF. The README shows
# the release's layout.
.PHONY: picture
picture: $(BUILD)/final/pdvc.def
	PDVC_BUILD=$(BUILD) PDVC_DEF=$(BUILD)/final/pdvc.def PDVC_PNG=doc/pdvc_layout.png PDVC_PNG_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Map of the spare-cell clusters, generated and committed with the integration notes
.PHONY: spare-map
SPARE_REACHES := $(if $(filter 2.3,$(RELEASE)),200 80)
spare-map: $(BUILD)/place/placed.def $(SRAM_LEF_COPY)
	$(PYTHON) flow/spare_map.py $(BUILD)/place/placed.def $(SRAM_LEF_COPY) doc/pdvc_spares.png $(SPARE_REACHES)

.PHONY: clean
clean:
	rm -rf $(BUILD) build/ci build/signoff/$(TOP) build/signoff/$(TOP).early build/signoff/$(TOP).bench \
	    build/signoff/$(TOP).log $(SIGNOFF_RECORD) $(CHANGE_BUILD) $(CHANGE_OUT) $(CHANGE_OUT).log \
	    build/signoff/$(TOP)22.bench $(CHANGE_RECORD)
