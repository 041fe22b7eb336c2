# ===========================================================================
# held_route_hooks.tcl : router commands of the held route
# ===========================================================================

# The router runs untimed, because the session reads no Liberty, and cures
# antennas by metal alone, because a metal-only change adds no diodes.
proc route_changed_nets {drc_file} {
  detailed_route -no_timing -bridge_antennas \
    -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $drc_file -verbose 1
  return [drt::detailed_route_num_drvs]
}

proc keep_above_met1 {nets} {
  set_net_routing -layers met2-met4 $nets
}

proc count_rule_violations {drc_file} {
  detailed_route -check_only -output_drc $drc_file -verbose 1
  return [drt::detailed_route_num_drvs]
}

# Faults of wire topology (ends, ties, opens) in the whole design
proc count_wiring_faults {} {
  return [check_wiring -verbose]
}
