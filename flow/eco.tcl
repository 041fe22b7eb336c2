# ===========================================================================
# eco.tcl : timing ECO on the routed layout
# ===========================================================================

read_db $::env(PDVC_BUILD)/route/route.odb
set pdvc_scenes {ss ff}
source flow/setup.tcl
source flow/skew_plan.tcl
source flow/clock_plan.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir $build_dir/eco
file mkdir $out_dir $build_dir/reports
set report [open $build_dir/reports/eco.rpt w]
set block [ord::get_db_block]

proc note {text} {
  puts $text
  puts $::report $text
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's SPEF files when make names them, else an extraction set up
# as sign-off's, each read for its own corner.
if {[info exists ::env(PDVC_SPEF_SS)] && [info exists ::env(PDVC_SPEF_FF)]} {
  foreach scene $pdvc_scenes {
    read_spef -corner $scene $::env(PDVC_SPEF_[string toupper $scene])
  }
  note "parasitics from $::env(PDVC_SPEF_SS) and $::env(PDVC_SPEF_FF)"
} else {
  extract_corners $pdvc_scenes $out_dir/before
  note "parasitics extracted with each corner's rules"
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

# The clock stage sets the offsets of the planned sinks on global routes,
# which can put a sink behind a delay cell up to 0.24 ns earlier than the
# extracted layout shows. Each sink's cell is swapped here for the master
# that brings its offset nearest the plan, timed on the extracted wires,
# which a swap leaves in place. A sink without a cell gets one where that
# comes nearer the plan.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$::block getDefUnits]}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::block getDefUnits]}]
}

set plan [resolve_skew_plan $skew_plan_macros $skew_plan_registers]
foreach entry $plan {
  set label [dict get $entry label]
  set pin   [lindex [dict get $entry sinks] 0]
  set sink  [sta::sta_to_db_pin $pin]
  set cell ""
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match skew_* [[$iterm getInst] getName]]} {
      set cell [$iterm getInst]
    }
  }
  set results {}
  if {$cell eq ""} {
    lappend results [list [expr {abs([achieved_offset $entry ss] - [dict get $entry offset])}] none]
    set tag [regsub -all {[^A-Za-z0-9]+} $label _]
    set cell [$block findInst [get_full_name [insert_buffer -buffer_cell [lindex $sink_cells 0] \
                -load_pins $pin -location [pin_location $sink] -buffer_name skew_eco_$tag -net_name skew_eco_$tag]]]
  }
  $cell setDoNotTouch 0
  foreach master $sink_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    lappend results [list [expr {abs([achieved_offset $entry ss] - [dict get $entry offset])}] $master]
  }
  set best [lindex [lsort -real -index 0 $results] 0 1]
  if {$best eq "none"} {
    set input [[$cell findITerm A] getNet]
    $sink disconnect
    $sink connect $input
    odb::dbNet_destroy [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
  } else {
    $cell swapMaster [[ord::get_db] findMaster $best]
    $cell setDoNotTouch 1
  }
  # Where no single cell comes within the aim, a second cell between the
  # first and the sink, of the master that brings the offset nearest the
  # plan, stays if it comes nearer
  set error [lindex [lsort -real -index 0 $results] 0 0]
  if {$best ne "none" && $error > $skew_plan_aim} {
    set tag [regsub -all {[^A-Za-z0-9]+} $label _]
    set second [$block findInst [get_full_name [insert_buffer -buffer_cell [lindex $sink_cells 0] \
                  -load_pins $pin -location [pin_location $sink] -buffer_name skew_eco2_$tag -net_name skew_eco2_$tag]]]
    set seconds {}
    foreach master $sink_cells {
      $second swapMaster [[ord::get_db] findMaster $master]
      lappend seconds [list [expr {abs([achieved_offset $entry ss] - [dict get $entry offset])}] $master]
    }
    lassign [lindex [lsort -real -index 0 $seconds] 0] second_error second_master
    if {$second_error < $error} {
      $second swapMaster [[ord::get_db] findMaster $second_master]
      $second setDoNotTouch 1
      set best "$best and $second_master"
    } else {
      set input [[$second findITerm A] getNet]
      $sink disconnect
      $sink connect $input
      odb::dbNet_destroy [[$second findITerm X] getNet]
      odb::dbInst_destroy $second
    }
  }
  note [format "%s: offset %.3f ns with %s" $label [achieved_offset $entry ss] $best]
}

# Setup is repaired up to the sign-off goal of +0.30 ns at ss and 0.05 ns
# beyond it, since this extraction is sign-off's and a later metal-only
# change can only add wire.
repair_timing -setup -setup_margin 0.35
repair_timing -hold -hold_margin 0.05
repair_design_with_scan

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
pad_cells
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
write_def $out_dir/eco.def

extract_corners $pdvc_scenes $out_dir/after
note "after, extracted (max rules), [scene_timing ss]"
note "after, extracted (min rules), [scene_timing ff]"
note "detailed route: $violations violations, $antennas antenna violations"
close $report
