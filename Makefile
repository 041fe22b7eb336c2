# ===========================================================================
# Makefile : pdvc synthesis, layout, hand-off views and checks
# ===========================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP           := pdvc

# Release 2.4 is built. Earlier releases and release 2.2's metal-only change
# are rebuilt at the commits that the integration notes name.
BUILD         := build/$(TOP)24
SIGNOFF_NAME  := $(TOP)24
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
kit: $(SRAM_LIB_COPY) $(SRAM_LEF_COPY)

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

STAGE_ENV      = PDVC_BUILD=$(BUILD) PDVC_NETLIST=$(BUILD)/synth/pdvc.v PDVC_SDC=$(SDC_FUNC) PDVC_THREADS=$(THREADS) \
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

# The count of figures in the route stage's list that need mending, setup below the sign-off goal
# of +0.30 ns among them. A list that lacks one of the five, or holds a line that is not
# understood, stops the stage.
COUNT_VIOLATIONS = awk '\
    NF != 2 || $$2 !~ /^-?[0-9.]+$$/ { exit 2 } \
    $$1 == "setup_wns_ss" { seen++; count += ($$2 < 0.30) } \
    $$1 == "hold_wns_ff" { seen++; count += ($$2 < 0) } \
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

# The spare cells are judged on the final layout, where the tree, repair
# and fill have come after the spare step and the routing has drawn every
# spare pin's contact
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

# The scan chain items must fail on a copy of the final layout whose chain 0 link inverts through one
# bufinv, and pass chain 1, whose link goes through two.
CHAIN_BAD     := $(BUILD)/final/chain_bad
.PHONY: chain-check-bad
chain-check-bad: $(BUILD)/final/pdvc.def $(BUILD)/place/scan_chains.txt
	@mkdir -p $(CHAIN_BAD)
	@$(PYTHON) checks/chain_bad_input.py $(BUILD)/final/pdvc.def $(BUILD)/place/scan_chains.txt \
	    $(CHAIN_BAD)/pdvc.def > $(CHAIN_BAD)/edits.txt
	@status=0; PDVC_CHECK_DEF=$(CHAIN_BAD)/pdvc.def $(STAGE_ENV) $(LAYOUT) checks/floorplan_check.tcl \
	    > $(CHAIN_BAD)/check.log 2>&1 || status=$$?; \
	    grep -E '^(FAIL|PASS)  scan chain [01] ' $(CHAIN_BAD)/check.log || true; \
	    flop=$$(awk '$$1 == "inverting" { print $$3 }' $(CHAIN_BAD)/edits.txt); \
	    if [ $$status -eq 1 ] && grep '^FAIL  scan chain 0 ' $(CHAIN_BAD)/check.log | grep -qF "SCD of $$flop not on" \
	        && grep -q '^PASS  scan chain 1 ' $(CHAIN_BAD)/check.log; then \
	        echo "chain-check-bad: the inverting link was found and the even one passed"; \
	    else \
	        echo "chain-check-bad: exit $$status, a fault was missed or the even link failed"; exit 1; \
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

CI_STEPS      := tools bench xprop p-variants place equivalence early floorplan-check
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

SIGNOFF_STEPS  := signoff-run clock-check-signoff floorplan-check-final spare-check-bad chain-check-bad xprop p-variants scan-shift
SIGNOFF_RECORD := build/signoff/steps.tsv

.PHONY: signoff
signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_RECORD))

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
SPARE_REACHES := 200 80
spare-map: $(BUILD)/place/placed.def $(SRAM_LEF_COPY)
	$(PYTHON) flow/spare_map.py $(BUILD)/place/placed.def $(SRAM_LEF_COPY) doc/pdvc_spares.png $(SPARE_REACHES)

.PHONY: clean
clean:
	rm -rf $(BUILD) build/ci $(SIGNOFF_OUT) $(SIGNOFF_OUT).early $(SIGNOFF_OUT).bench $(SIGNOFF_OUT).log \
	    $(SIGNOFF_RECORD)
