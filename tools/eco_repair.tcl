# ===========================================================================
# eco_repair.tcl : repair settings of the router for the ECO
# ===========================================================================

# The patch lands in a finished layout with room to spare, so area counts for
# little against period, and repair goes on closing the ends within reach
# where the worst one stays missed. The router's defaults stopped the weight
# paths about 1 ns short on the extracted layout and took their own steps
# back.
set_opt_config -area_per_period 20 -close_reachable 1 -effort high
