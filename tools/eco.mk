# ===========================================================================
# eco.mk : tool command lines of the release 1.1 ECO
# ===========================================================================

# $(call SYNTHESIZE_IN,SOURCE,BUILD) synthesizes the copy of the sources in SOURCE into BUILD
SYNTHESIZE_IN = cd $(1) && PDVC_BUILD=$(abspath $(2)) PDVC_THREADS=$(SYNTH_THREADS) $(GATESYN) $(abspath $(SYNTH_SCRIPT))

# Repair settings that the ECO stage sources before its repairs
ECO_REPAIR_SETTINGS = tools/eco_repair.tcl
