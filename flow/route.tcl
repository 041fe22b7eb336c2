# ===========================================================================
# route.tcl : global and detailed routing, antennas, fill, final DEF
# ===========================================================================

read_db $::env(PDVC_BUILD)/cts/cts.odb
source flow/corners.tcl
source flow/clock_plan.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir $build_dir/route
file mkdir $out_dir $build_dir/final $build_dir/reports
set report [open $build_dir/reports/route.rpt w]
set block [ord::get_db_block]

proc note {text} {
  puts $text
  puts $::report $text
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Capacity cuts for a flat block with SRAM rows. The lower layers carry
# most pins and vias, and met3 and met4 are left nearly whole for the long
# nets and the clock trunk.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The trunk keeps its rule and layers from the clock stage
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clk_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  error "no net carries the trunk rule clk_trunk"
}
set_net_routing -layers met3-met4 [get_nets $trunk_nets]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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
write_def $build_dir/final/pdvc.def
file copy -force $out_dir/route.odb $build_dir/final/final.odb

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
extract_parasitics -ext_model_file $rc_rules -for_timing
note "extracted (max rules), [scene_timing ss]"
extract_parasitics -ext_model_file [string map {.max. .min.} $rc_rules] -for_timing
note "extracted (min rules), [scene_timing ff]"
close $report
