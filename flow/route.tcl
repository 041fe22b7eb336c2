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

# Wires are estimated from the slow corner's extraction rules. From the
# layer figures alone, the global routes' estimate gave short nets twice
# their extracted capacitance, and the repair on it doubled (layout flow,
# section 7.2).
source $::env(PDVC_ESTIMATE_HOOKS)
estimate_from_rules $rc_rules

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
write_db $out_dir/detailed.odb

# ---------------------------------------------------------------------------
# Spare output stubs
# ---------------------------------------------------------------------------

# Each spare output gets a net of its own with a contact at one of its
# access points and a met1 stub of 0.46 um along the contact's track, or
# across it where the track is taken, so a later change reaches it on met1
# and above and holds li1 and mcon.
# They are drawn after routing, where they keep clear of every other net's
# met1 and contacts, because as block pins during routing they shut in the
# neighbouring pins. The router's rule check then judges them.
set stub_count 0
if {[info exists spare(stub_offset)]} {
  set tech [ord::get_db_tech]
  set li1 [$tech findLayer li1]
  set met1 [$tech findLayer met1]
  set contact [$tech findVia L1M1_PR]
  set units [$block getDefUnits]
  set half_width [expr {int(round(0.07 * $units))}]
  set length [expr {int(round(0.46 * $units))}]
  set pad_x [expr {int(round(0.145 * $units))}]
  set pad_y [expr {int(round(0.115 * $units))}]
  set space [expr {int(round(0.14 * $units))}]
  set cut_space [expr {int(round(0.36 * $units))}]
  set rail [expr {int(round(0.38 * $units))}]
  set bin [expr {5 * $units}]

  # Outputs, each on a net of its own
  set outputs {}
  array unset wanted
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^$spare(prefix)_c\\d+_" $name] || [string match *_tie $name]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_[[$iterm getMTerm] getName]]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
        $net setDoNotTouch 1
      }
      lappend outputs $iterm
      set box [$inst getBBox]
      for {set i [expr {[$box xMin] / $bin - 1}]} {$i <= [$box xMax] / $bin + 1} {incr i} {
        for {set j [expr {[$box yMin] / $bin - 1}]} {$j <= [$box yMax] / $bin + 1} {incr j} { set wanted($i,$j) 1 }
      }
    }
  }
  pin_access

  # Other nets' met1 and contacts near the outputs
  array unset met1_in
  array unset cuts_in
  proc keep_shape {kind x0 y0 x1 y1 {owner ""}} {
    global bin wanted met1_in cuts_in
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![info exists wanted($i,$j)]} { continue }
        if {$kind eq "cut"} {
          lappend cuts_in($i,$j) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        } else {
          lappend met1_in($i,$j) [list $x0 $y0 $x1 $y1 $owner]
        }
      }
    }
  }
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set bottom [[[$shape getTechVia] getBottomLayer] getName]
        if {$bottom eq "li1"} { keep_shape cut [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
        if {$bottom in {li1 met1}} { keep_shape met1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net }
      } elseif {[[$shape getTechLayer] getName] eq "met1"} {
        keep_shape met1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net
      }
    }
  }

  proc stub_blockers {x0 y0 x1 y1} {
    global bin met1_in space
    set x0 [expr {$x0 - $space}]
    set x1 [expr {$x1 + $space}]
    set y0 [expr {$y0 - $space}]
    set y1 [expr {$y1 + $space}]
    set nets {}
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![info exists met1_in($i,$j)]} { continue }
        foreach box $met1_in($i,$j) {
          lassign $box a b c d owner
          if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
            if {$owner eq "" || [$owner isSpecial]} { return [list fixed] }
            lappend nets $owner
          }
        }
      }
    }
    return [lsort -unique $nets]
  }

  proc stub_clear {x0 y0 x1 y1} {
    expr {[llength [stub_blockers $x0 $y0 $x1 $y1]] == 0}
  }

  proc contact_clear {x y} {
    global bin cuts_in cut_space
    for {set i [expr {($x - $cut_space) / $bin}]} {$i <= ($x + $cut_space) / $bin} {incr i} {
      for {set j [expr {($y - $cut_space) / $bin}]} {$j <= ($y + $cut_space) / $bin} {incr j} {
        if {![info exists cuts_in($i,$j)]} { continue }
        foreach point $cuts_in($i,$j) {
          lassign $point px py
          if {abs($px - $x) < $cut_space && abs($py - $y) < $cut_space} { return 0 }
        }
      }
    }
    return 1
  }

  proc draw_stub {net x y dx0 dy0 dx1 dy1} {
    global li1 contact
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $li1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $contact
    $encoder addRect $dx0 $dy0 $dx1 $dy1
    $encoder end
    $net setDoNotTouch 1
  }

  # One stub an output, at the first clear access point, preferred first
  set missing {}
  set stubs {}
  set reroute [dict create]
  foreach iterm $outputs {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set cell [$inst getBBox]
    lassign [$inst getLocation] lx ly
    set chosen ""
    foreach point [concat [$iterm getPrefAccessPoints] [$iterm getAccessPoints]] {
      lassign [$point getPoint] px py
      set x [expr {$lx + $px}]
      set y [expr {$ly + $py}]
      if {$y - $pad_y < [$cell yMin] + $rail || $y + $pad_y > [$cell yMax] - $rail} { continue }
      if {![contact_clear $x $y]} { continue }
      foreach side {1 -1} {
        set x0 [expr {$side > 0 ? $x - $pad_x : $x + $pad_x - $length}]
        set x1 [expr {$x0 + $length}]
        if {[stub_clear $x0 [expr {$y - $pad_y}] $x1 [expr {$y + $pad_y}]]} {
          set chosen [list $x $y [expr {$x0 - $x}] [expr {-$half_width}] [expr {$x1 - $x}] $half_width]
          break
        }
      }
      if {$chosen ne ""} { break }
      foreach side {1 -1} {
        set y0 [expr {$side > 0 ? $y - $pad_y : $y + $pad_y - $length}]
        set y1 [expr {$y0 + $length}]
        if {$y0 < [$cell yMin] + $rail || $y1 > [$cell yMax] - $rail} { continue }
        if {[stub_clear [expr {$x - $pad_x}] $y0 [expr {$x + $pad_x}] $y1]} {
          set chosen [list $x $y [expr {-$half_width}] [expr {$y0 - $y}] $half_width [expr {$y1 - $y}]]
          break
        }
      }
      if {$chosen ne ""} { break }
    }
    if {$chosen eq ""} {
      # The first point whose stub only other signal nets cross; those nets
      # are routed again around the stub below
      foreach point [concat [$iterm getPrefAccessPoints] [$iterm getAccessPoints]] {
        lassign [$point getPoint] px py
        set x [expr {$lx + $px}]
        set y [expr {$ly + $py}]
        if {$y - $pad_y < [$cell yMin] + $rail || $y + $pad_y > [$cell yMax] - $rail} { continue }
        if {![contact_clear $x $y]} { continue }
        set x0 [expr {$x - $pad_x}]
        set blockers [stub_blockers $x0 [expr {$y - $pad_y}] [expr {$x0 + $length}] [expr {$y + $pad_y}]]
        if {"fixed" in $blockers} { continue }
        foreach other $blockers { dict set reroute [$other getName] $other }
        set chosen [list $x $y [expr {-$pad_x}] [expr {-$half_width}] [expr {$length - $pad_x}] $half_width]
        break
      }
    }
    if {$chosen eq ""} {
      lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    lassign $chosen x y dx0 dy0 dx1 dy1
    draw_stub $net $x $y $dx0 $dy0 $dx1 $dy1
    lappend stubs [list $net $x $y $dx0 $dy0 $dx1 $dy1]
    keep_shape met1 [expr {$x + min($dx0, -$pad_x)}] [expr {$y + min($dy0, -$pad_y)}] \
      [expr {$x + max($dx1, $pad_x)}] [expr {$y + max($dy1, $pad_y)}]
    keep_shape cut [expr {$x - $pad_y}] [expr {$y - $pad_y}] [expr {$x + $pad_y}] [expr {$y + $pad_y}]
    incr stub_count
  }
  note "spare output stubs: $stub_count drawn, [dict size $reroute] nets routed again around them,\
        [llength $missing] outputs without a point [lrange $missing 0 4]"
  if {[llength $missing]} { error "spare outputs without a stub: $missing" }
  # The router drops the wires of a net with one pin, so the stubs stand as
  # special wires while the crossing nets are routed again, and as wires after
  if {[dict size $reroute]} {
    foreach stub $stubs {
      lassign $stub net x y dx0 dy0 dx1 dy1
      $net setDoNotTouch 0
      odb::dbWire_destroy [$net getWire]
      set special [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $special $contact $x $y NONE
      odb::dbSBox_create $special $met1 [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
      $net setSpecial
    }
    global_route -start_incremental
    dict for {name net} $reroute {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc_stubs.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    foreach stub $stubs {
      lassign $stub net x y dx0 dy0 dx1 dy1
      foreach special [$net getSWires] { odb::dbSWire_destroy $special }
      $net clearSpecial
      draw_stub $net $x $y $dx0 $dy0 $dx1 $dy1
    }
  }
}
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
