# ===========================================================================
# route.tcl : global and detailed routing, antennas and fill
# ===========================================================================

read_db $::env(PDVC_BUILD)/cts/cts.odb
set pdvc_scenes {ss ff}
source flow/setup.tcl
source flow/skew_plan.tcl
source flow/clock_plan.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir $build_dir/route
file mkdir $out_dir $build_dir/reports
set report [open $build_dir/reports/route.rpt w]
set block [ord::get_db_block]

proc note {text} {
  puts $text
  puts $::report $text
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pad_cells
global_route -guide_file $out_dir/route.guide \
  -congestion_report_file $out_dir/congestion.rpt

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
foreach scene $pdvc_scenes {
  note "global route, [scene_timing $scene]"
}

# Repair on the global routes, which can be far longer than the placement
# estimate that the clock stage repaired on. The hold cells are listed for
# the hold budget.
repair_design_with_scan
repair_timing -setup -setup_margin 0.05

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set hold_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend hold_names [$inst getName] }
}
set names [open $out_dir/hold_buffers.txt w]
puts $names [join $hold_names "\n"]
close $names

pad_cells
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene $pdvc_scenes {
  note "global route after repair, [scene_timing $scene]"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db  $out_dir/route.odb
write_def $out_dir/route.def

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# The congestion report lists the gcells over the adjusted capacity
set markers 0
set excess 0
if {[file exists $out_dir/congestion.rpt]} {
  set handle [open $out_dir/congestion.rpt]
  foreach {- usage_over} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
    incr markers
    set excess [expr {max($excess, $usage_over)}]
  }
  close $handle
}
note "global route: $markers gcells over the adjusted capacity, by $excess tracks at most"
note "detailed route: $violations violations, $antennas antenna violations"

set length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  incr length [[$net getWire] getLength]
}
note [format "signal wire length: %.0f um" [expr {double($length) / [$block getDefUnits]}]]
report_wire_length -summary -detailed_route

# Setup at ss on the max rules, hold at ff on the min rules
extract_corners $pdvc_scenes $out_dir/extracted
note "extracted (max rules), [scene_timing ss]"
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
set offsets [offset_misses [resolve_skew_plan $skew_plan_macros $skew_plan_registers] ss $skew_plan_aim]
note "extracted (max rules), $offsets planned offsets further than $skew_plan_aim ns from plan"
note "extracted (min rules), [scene_timing ff]"
set hold_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
close $report

# What the ECO stage has to mend, one figure a line
set handle [open $out_dir/violations.txt w]
puts $handle [format "setup_wns_ss        %.3f" $setup_wns]
puts $handle [format "hold_wns_ff         %.3f" $hold_wns]
puts $handle [format "router_violations   %d" $violations]
puts $handle [format "antenna_violations  %d" $antennas]
puts $handle [format "offset_misses       %d" $offsets]
close $handle
