# ===========================================================================
# eco_repair.tcl : repair settings of the router for the ECO
# ===========================================================================

# Repair goes on closing the ends within reach where the worst one stays
# missed, at high effort. Area keeps the router's default price (1.2 % of
# area for 1 % of period): the patch has to keep the layout within the
# floorplan's utilization bound of 47 %. At prices of 20 and 3, setup repair
# on global routes added 2,840 and 2,510 buffers, the layout came out at
# 47.06 and 47.01 %, and the weight paths swung by about 0.1 ns from round
# to round on the extracted layout; at 1.2 it added 2,230 cells, met setup
# in two rounds and left 46.94 % (run 18).
set_opt_config -area_per_period 1.2 -close_reachable 1 -effort high
