# ===========================================================================
# tools.mk : tool names and command lines
# ===========================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy
SIGNOFF ?= signoff

# ---------------------------------------------------------------------------
# Presence and versions, the latter hashed into every stamp
# ---------------------------------------------------------------------------

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) --version 2>&1; $(EQCHECK) --version 2>&1 | tail -n 1)

.PHONY: tools
tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(SIGNOFF); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not on PATH"; exit 1; }; \
	done
	@echo "tools: $(TOOL_VERSIONS)"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SCRIPT  = tools/synth.tcl
SYNTHESIZE    = PDVC_BUILD=$(BUILD) PDVC_THREADS=$(SYNTH_THREADS) $(GATESYN) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Layout stages, each run as one script from the repository root
# ---------------------------------------------------------------------------

LAYOUT        = $(LAYPNR) -exit

# Wire estimates from the extraction rules, which the route stage sources
ESTIMATE_HOOKS = tools/estimate_hooks.tcl

# ---------------------------------------------------------------------------
# Four-state workload run of the RTL
# ---------------------------------------------------------------------------

XPROP_SCRIPT  = tools/xprop.sh

# ---------------------------------------------------------------------------
# Scan shift through the chains of a layout
# ---------------------------------------------------------------------------

SCAN_SHIFT_SCRIPT = tools/scan_shift.sh

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------

EQ_TEMPLATE   = tools/eqcheck.yaml
EQ_EXPORT     = tools/eqcheck_netlist.tcl
EQ_BUDGET    ?= 1200

# Placed database to netlist, without the scan outputs
EQ_NETLIST    = PDVC_DATABASE=$(1) PDVC_NETLIST=$(2) $(LAYPNR) -exit $(EQ_EXPORT)

# RTL to word-level reference, without the scan outputs
EQ_REFERENCE  = $(GATESYN) ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
                  --remove-port scan_out $(addprefix -I ,$(RTL_INC)) -o $(1) $(RTL)

EQ_JOB        = sed -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET)/' $(EQ_TEMPLATE) > $(1)

# Run inside the job folder, whose real path must hold no link
EQ_PROVE      = $(EQCHECK) --config $(1)
