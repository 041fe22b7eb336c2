# ===========================================================================
# extract.tcl : parasitics of a routed DEF at one corner
# ===========================================================================

# Run in OpenROAD, which reads the layout from DEF as sign-off does, so that
# the flow times the same wires with the same extractor, rules and via
# figures as sign-off.

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDVC_SRAM_LEF)
read_def $::env(PDVC_DEF)

# Per-cut via resistance in ohms, which the rules do not hold
foreach {layer ohms} $::env(PDVC_VIA_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDVC_RULES)
write_spef $::env(PDVC_SPEF)
