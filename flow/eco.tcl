# ===========================================================================
# eco.tcl : timing ECO on the routed layout
# ===========================================================================

read_db $::env(PDVC_BUILD)/route/route.odb
source flow/corners.tcl
source flow/clock_plan.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir $build_dir/eco
file mkdir $out_dir $build_dir/final $build_dir/reports
set report [open $build_dir/reports/eco.rpt w]
set block [ord::get_db_block]

proc note {text} {
  puts $text
  puts $::report $text
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's own extraction when a sign-off run has left it, else this
# session's extraction with the max and min rules.
set spef_dir [file join [file dirname $build_dir] signoff [file tail $build_dir] parasitics]
set spef_ss [file join $spef_dir ss_100C_1v60.spef]
set spef_ff [file join $spef_dir ff_n40C_1v95.spef]
if {[file exists $spef_ss] && [file exists $spef_ff]} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  note "parasitics from $spef_dir"
} else {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  note "parasitics extracted with [file tail $rc_rules], no sign-off SPEF in $spef_dir"
}
foreach scene $pdvc_scenes {
  note "before, [scene_timing $scene]"
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

remove_fillers

# Pins and places of every net and cell, to find what the edits touch
set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

set hold_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before_places [$inst getName]]} { lappend hold_names [$inst getName] }
}
set names [open $out_dir/hold_buffers.txt w]
puts $names [join $hold_names "\n"]
close $names
note "[llength $hold_names] cells added"

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  if {[dict exists $before_places $name] &&
      [lindex [dict get $before_places $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or whose cells moved are rerouted
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] ||
      [dict get $before_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
note "$rerouted nets rerouted, [dict size $moved] cells new, resized or moved"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again, so the repair and
# the route repeat until the check is clean, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  if {$antennas == 0} { break }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_placement
}
set violations [drt::detailed_route_num_drvs]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db  $out_dir/eco.odb
write_def $build_dir/final/pdvc.def
file copy -force $out_dir/eco.odb $build_dir/final/final.odb

extract_parasitics -ext_model_file $rc_rules -for_timing
note "after, extracted (max rules), [scene_timing ss]"
extract_parasitics -ext_model_file [string map {.max. .min.} $rc_rules] -for_timing
note "after, extracted (min rules), [scene_timing ff]"
note "detailed route: $violations violations, $antennas antenna violations"
close $report
