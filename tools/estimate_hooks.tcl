# ===========================================================================
# estimate_hooks.tcl : wire estimates of the layout tool from extraction rules
# ===========================================================================

# The layout tool estimates wire parasitics from set_wire_rc and set_layer_rc
# alone unless it is given extraction rules, from which its estimates then
# follow what extraction will give. The route stage of release 2.3 calls this
# before its first estimate on the global routes.
proc estimate_from_rules {rules_file} {
  set_extraction_rules_file $rules_file
}
