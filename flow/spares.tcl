# ===========================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ===========================================================================

# Sourced by place.tcl after global placement, the scan stitch, which no
# spare flop joins, and placement repair.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]

# ---------------------------------------------------------------------------
# Standard cells and their units
# ---------------------------------------------------------------------------

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# Cells of the units where the sketched fixes fall count extra toward the
# size of the cluster that serves them.
proc spare_weight {name} {
  foreach pattern $::spare(busy_units) {
    if {[regexp $pattern $name]} { return $::spare(busy_weight) }
  }
  return 1.0
}

# Cells are binned on a square grid; each bin keeps its cell area, weighted
# area and the span of its cells' centres.
set bin $spare(bin)
array unset bin_area
array unset bin_weighted
array unset bin_busy
set logic_area 0.0
foreach inst [$spare_block getInsts] {
  if {![spare_is_logic $inst]} { continue }
  lassign [spare_centre $inst] x y
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set weight [spare_weight [$inst getName]]
  set logic_area [expr {$logic_area + $area}]
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
    set bin_weighted($key) 0.0
    set bin_busy($key) 0.0
  }
  set bin_area($key) [expr {$bin_area($key) + $area}]
  set bin_weighted($key) [expr {$bin_weighted($key) + $area * $weight}]
  if {$weight > 1.0} {
    set bin_busy($key) [expr {$bin_busy($key) + $area}]
  }
}

# ---------------------------------------------------------------------------
# Sites that a cluster may take
# ---------------------------------------------------------------------------

# No cluster stands in a channel between SRAMs, in an SRAM's keep-out or in
# the pin bands along the core's edges. Cells deep in a channel (bank-side
# registers, and the ring pins' buffers in the middle of the north row) are
# served from the band.
set keep_outs {}
set rows {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set clear $spare(macro_clearance)
  lappend keep_outs [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
  dict lappend rows [expr {$y0 + $y1 < $core_south + $core_north ? "south" : "north"}] [list $x0 $y0 $x1 $y1]
}
foreach side [dict keys $rows] {
  set macros [lsort -real -index 0 [dict get $rows $side]]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    lassign [lindex $macros [expr {$index - 1}]] - y0 x0 y1
    lassign [lindex $macros $index] x1
    lappend keep_outs [list $x0 [expr {$y0 - $spare(macro_clearance)}] $x1 [expr {$y1 + $spare(macro_clearance)}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Release 2.3 judges reach on the final layout, where the clock tree, repair
# and fill put cells where placement left none, so every bin where a cell
# may stand is served, with a small area where it holds no cell yet. Inside
# a channel between SRAMs that holds for the bins within the reach, less the
# mouth allowance, of the channel's mouth (the middle of its end toward the
# core's middle), since the final layout's cells there are held to the reach
# too; a site just outside each mouth is offered for them.
set mouth_sites {}
if {[info exists spare(logic)]} {
  set solid {}
  foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend solid [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set channels {}
  foreach side [dict keys $rows] {
    set macros [lsort -real -index 0 [dict get $rows $side]]
    for {set index 1} {$index < [llength $macros]} {incr index} {
      lassign [lindex $macros [expr {$index - 1}]] - y0 x0 y1
      lassign [lindex $macros $index] x1
      set mouth_x [expr {($x0 + $x1) / 2.0}]
      if {$side eq "south"} {
        set mouth_y $y1
        set site_y [expr {$y1 + $spare(macro_clearance) + $spare(mouth_step)}]
      } else {
        set mouth_y $y0
        set site_y [expr {$y0 - $spare(macro_clearance) - $spare(mouth_step)}]
      }
      lappend solid [list $x0 $y0 $x1 $y1]
      lappend channels [list $x0 $y0 $x1 $y1 $mouth_x $mouth_y]
      lappend mouth_sites [list $mouth_x $site_y]
    }
  }
  set mouth_reach [expr {$spare(reach) - $spare(mouth_allowance)}]
  for {set i [expr {int($core_west / $bin)}]} {$i * $bin < $core_east} {incr i} {
    for {set j [expr {int($core_south / $bin)}]} {$j * $bin < $core_north} {incr j} {
      set x [expr {($i + 0.5) * $bin}]
      set y [expr {($j + 0.5) * $bin}]
      set inside 0
      foreach box $solid {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
      }
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1 mouth_x mouth_y
        set near_x [expr {max($i * $bin, min($mouth_x, ($i + 1) * $bin))}]
        set near_y [expr {max($j * $bin, min($mouth_y, ($j + 1) * $bin))}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
            && hypot($near_x - $mouth_x, $near_y - $mouth_y) <= $mouth_reach} {
          set inside 0
        }
      }
      if {$inside} { continue }
      if {![info exists bin_area($i,$j)]} {
        set bin_area($i,$j) 0.0
        set bin_weighted($i,$j) 0.0
        set bin_busy($i,$j) 0.0
      }
      set bin_area($i,$j) [expr {max($bin_area($i,$j), $spare(empty_area))}]
    }
  }
}

proc spare_site_allowed {x y} {
  global core_west core_east core_south core_north spare keep_outs
  set edge $spare(edge_clearance)
  if {$x < $core_west + $edge || $x > $core_east - $edge || $y < $core_south + $edge || $y > $core_north - $edge} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------

# Sites are chosen one at a time, each where it covers the most cell area not
# yet within reach of a cluster. A bin counts as covered when its farthest
# corner is within the planned reach, which leaves room for the spread of a
# cluster in legalization.
set candidates {}
for {set x [expr {$core_west + $spare(edge_clearance)}]} {$x <= $core_east - $spare(edge_clearance)} {set x [expr {$x + $spare(site_pitch)}]} {
  for {set y [expr {$core_south + $spare(edge_clearance)}]} {$y <= $core_north - $spare(edge_clearance)} {set y [expr {$y + $spare(site_pitch)}]} {
    if {[spare_site_allowed $x $y]} { lappend candidates [list $x $y] }
  }
}
foreach site $mouth_sites {
  if {![spare_site_allowed {*}$site]} { error "spare site at channel mouth [format {%.1f %.1f} {*}$site] is not allowed" }
  lappend candidates $site
}

proc spare_bins_within {x y reach} {
  global bin bin_area
  set found {}
  set low_i [expr {int(($x - $reach) / $bin)}]
  set high_i [expr {int(($x + $reach) / $bin)}]
  set low_j [expr {int(($y - $reach) / $bin)}]
  set high_j [expr {int(($y + $reach) / $bin)}]
  for {set i $low_i} {$i <= $high_i} {incr i} {
    for {set j $low_j} {$j <= $high_j} {incr j} {
      if {![info exists bin_area($i,$j)]} { continue }
      set far_x [expr {max(abs($i * $bin - $x), abs(($i + 1) * $bin - $x))}]
      set far_y [expr {max(abs($j * $bin - $y), abs(($j + 1) * $bin - $y))}]
      if {hypot($far_x, $far_y) <= $reach} { lappend found $i,$j }
    }
  }
  return $found
}

set reach_of [dict create]
foreach candidate $candidates {
  dict set reach_of $candidate [spare_bins_within {*}$candidate $spare(plan_reach)]
}
array unset covered
set uncovered [array size bin_area]
set sites {}
while {$uncovered > 0} {
  set best ""
  set best_gain 0.0
  foreach candidate $candidates {
    set gain 0.0
    foreach key [dict get $reach_of $candidate] {
      if {![info exists covered($key)]} { set gain [expr {$gain + $bin_area($key)}] }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} { break }
  lappend sites $best
  foreach key [dict get $reach_of $best] {
    if {![info exists covered($key)]} {
      set covered($key) 1
      incr uncovered -1
    }
  }
}

# A site chosen late can leave an earlier one with nothing of its own; such
# sites are dropped, the last chosen first.
array unset cover_count
foreach site $sites {
  foreach key [dict get $reach_of $site] { incr cover_count($key) }
}
foreach site [lreverse $sites] {
  set needed 0
  foreach key [dict get $reach_of $site] {
    if {$cover_count($key) == 1} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach key [dict get $reach_of $site] { incr cover_count($key) -1 }
    set sites [lsearch -all -inline -not -exact $sites $site]
  }
}

# ---------------------------------------------------------------------------
# Logic cluster sites
# ---------------------------------------------------------------------------

# Where a shorter reach is set for the logic kinds, their own sites are
# chosen the same way, over every bin with cells. Each
# candidate's gain is kept and lowered as bins are covered, since a full
# scan per site is too slow at this pitch.
set logic_sites {}
if {[info exists spare(logic)]} {
  array unset logic_covered
  array unset covering
  set logic_gain [dict create]
  foreach candidate $candidates {
    set gain 0.0
    foreach key [spare_bins_within {*}$candidate $spare(logic_plan)] {
      lappend covering($key) $candidate
      if {![info exists logic_covered($key)]} { set gain [expr {$gain + $bin_area($key)}] }
    }
    dict set logic_gain $candidate $gain
  }
  while {1} {
    set best ""
    set best_gain 0.01
    dict for {candidate gain} $logic_gain {
      if {$gain > $best_gain} {
        set best $candidate
        set best_gain $gain
      }
    }
    if {$best eq ""} { break }
    lappend logic_sites $best
    foreach key [spare_bins_within {*}$best $spare(logic_plan)] {
      if {[info exists logic_covered($key)]} { continue }
      set logic_covered($key) 1
      foreach candidate $covering($key) {
        dict set logic_gain $candidate [expr {[dict get $logic_gain $candidate] - $bin_area($key)}]
      }
    }
  }

  # Logic sites left with nothing of their own are dropped, the last first
  array unset logic_count
  foreach site $logic_sites {
    foreach key [spare_bins_within {*}$site $spare(logic_plan)] { incr logic_count($key) }
  }
  foreach site [lreverse $logic_sites] {
    set needed 0
    foreach key [spare_bins_within {*}$site $spare(logic_plan)] {
      if {$logic_count($key) == 1} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach key [spare_bins_within {*}$site $spare(logic_plan)] { incr logic_count($key) -1 }
      set logic_sites [lsearch -all -inline -not -exact $logic_sites $site]
    }
  }
}

# Cells that no allowed site reaches stand in the channels between SRAMs
set beyond_area 0.0
set beyond_bins {}
foreach key [array names bin_area] {
  if {![info exists covered($key)]} {
    set beyond_area [expr {$beyond_area + $bin_area($key)}]
    lappend beyond_bins $key
  }
}

# ---------------------------------------------------------------------------
# Cluster sizes
# ---------------------------------------------------------------------------

# Every cluster holds the basic set, one of every kind. The added sets that
# the area share leaves room for go to the clusters in proportion to the
# weighted cell area nearest to each, and a cluster whose cells lie mostly in
# the units of the sketched fixes also gets a clock gate.
proc spare_set_area {kinds} {
  set area 0.0
  foreach {master count} $kinds {
    set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    set area [expr {$area + $count * [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  return $area
}
set basic_area [spare_set_area $spare(basic)]
set added_area [spare_set_area $spare(added)]

set site_weight [lrepeat [llength $sites] 0.0]
set site_busy   [lrepeat [llength $sites] 0.0]
set site_area   [lrepeat [llength $sites] 0.0]
set total_weighted 0.0
foreach key [array names bin_area] {
  lassign [split $key ,] i j
  set x [expr {($i + 0.5) * $bin}]
  set y [expr {($j + 0.5) * $bin}]
  set nearest 0
  set nearest_distance 1e12
  set index 0
  foreach site $sites {
    set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  lset site_weight $nearest [expr {[lindex $site_weight $nearest] + $bin_weighted($key)}]
  lset site_busy $nearest [expr {[lindex $site_busy $nearest] + $bin_busy($key)}]
  lset site_area $nearest [expr {[lindex $site_area $nearest] + $bin_area($key)}]
  set total_weighted [expr {$total_weighted + $bin_weighted($key)}]
}

set logic_set_area [expr {[info exists spare(logic)] ? [spare_set_area $spare(logic)] : 0.0}]
set added_total [expr {max(0, int(round(($spare(area_share) * $logic_area - [llength $sites] * $basic_area
                                         - [llength $logic_sites] * $logic_set_area) / $added_area)))}]
set site_added {}
set remainders {}
set index 0
foreach weight $site_weight {
  set ideal [expr {$added_total * $weight / $total_weighted}]
  lappend site_added [expr {min($spare(max_added), int($ideal))}]
  lappend remainders [list $index [expr {$ideal - int($ideal)}]]
  incr index
}
set left [expr {$added_total - [tcl::mathop::+ {*}$site_added]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$left <= 0} { break }
  set index [lindex $entry 0]
  if {[lindex $site_added $index] < $spare(max_added)} {
    lset site_added $index [expr {[lindex $site_added $index] + 1}]
    incr left -1
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every input is tied low through the cluster's tie cell, a flop's reset pin
# high; outputs stay open. The tie cell's nets and the spares other than the
# flops are held from repair. A flop with dont_touch set stops the clock tree
# builder, so the flops are left free.
set row_height [um [[[lindex [$spare_block getRows] 0] getSite] getHeight]]
set tie_master [$spare_db findMaster $floorplan(tie_cell)]
set clusters {}
set spare_names {}
set held_names {}
set index 0
# Logic clusters follow the full ones, with the logic set alone
set basic_sets [lrepeat [llength $sites] $spare(basic)]
foreach site $logic_sites {
  lappend sites $site
  lappend site_weight 0.0
  lappend site_busy 0.0
  lappend site_area 0.0
  lappend site_added 0
  lappend basic_sets $spare(logic)
}
foreach site $sites weighted $site_weight busy $site_busy area $site_area added $site_added basic_set $basic_sets {
  set number [format %02d [incr index]]
  set gate [expr {$busy > 0.5 * $area}]
  set members {}
  foreach {master count} $basic_set {
    for {set n 0} {$n < $count} {incr n} { lappend members $master }
  }
  for {set copy 0} {$copy < $added} {incr copy} {
    foreach {master count} $spare(added) {
      for {set n 0} {$n < $count} {incr n} { lappend members $master }
    }
  }
  if {$gate} { lappend members $spare(gate) }

  set prefix $spare(prefix)_c$number
  set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $spare_block ${prefix}_low]
  set high [odb::dbNet_create $spare_block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  lappend held_names ${prefix}_tie

  # Cells stand in rows about the site, the tie cell first; legal placement
  # then moves them into free sites nearby.
  lassign $site x y
  set cells [list $tie]
  set kinds [dict create]
  foreach master $members {
    set name ${prefix}_${master}_[expr {[dict exists $kinds $master] ? [dict get $kinds $master] : 0}]
    dict incr kinds $master
    set inst [odb::dbInst_create $spare_block [$spare_db findMaster sky130_fd_sc_hd__$master] $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend cells $inst
    lappend spare_names $name
    if {[$inst findITerm CLK] eq "NULL" || [string match *dlclkp* $master]} {
      lappend held_names $name
    }
  }
  set cell_width 0.0
  foreach inst $cells {
    set cell_width [expr {$cell_width + [um [[$inst getMaster] getWidth]]}]
  }
  set row_count [expr {int(ceil($cell_width / $spare(row_length)))}]
  set row_x 0.0
  set row 0
  foreach inst $cells {
    set width [um [[$inst getMaster] getWidth]]
    if {$row_x + $width > $spare(row_length)} {
      set row_x 0.0
      incr row
    }
    set cell_x [expr {$x - $spare(row_length) / 2.0 + $row_x}]
    set cell_y [expr {$y + ($row - $row_count / 2.0) * $row_height}]
    $inst setLocation [dbu $cell_x] [dbu $cell_y]
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + $width}]
  }
  lappend clusters [list c$number $x $y $added $gate [llength $members] $weighted $area]
}
global_connect
set_dont_touch [get_cells $held_names]
foreach cluster $clusters {
  set prefix $spare(prefix)_[lindex $cluster 0]
  [$spare_block findNet ${prefix}_low] setDoNotTouch 1
  [$spare_block findNet ${prefix}_high] setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $out_dir/spares.rpt w]
set kinds [dict create]
set spare_area 0.0
foreach name $spare_names {
  set master [[$spare_block findInst $name] getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr kinds [$master getName]
  set spare_area [expr {$spare_area + $area}]
}
set tie_area [expr {[llength $clusters] * [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
puts $report [format "clusters           %8d, %d with a clock gate" [llength $clusters] \
  [llength [lsearch -all -exact -index 4 $clusters 1]]]
if {[info exists spare(logic)]} {
  puts $report [format "logic clusters     %8d, reach %.0f um, planned %.0f um" [llength $logic_sites] \
    $spare(logic_reach) $spare(logic_plan)]
}
puts $report [format "spare cells        %8d, %.1f um2" [llength $spare_names] $spare_area]
puts $report [format "tie cells          %8d, %.1f um2" [llength $clusters] $tie_area]
puts $report [format "logic area         %12.1f um2 before the spares" $logic_area]
puts $report [format "spare share        %10.2f %% (ties included %.2f %%)" \
  [expr {100.0 * $spare_area / $logic_area}] [expr {100.0 * ($spare_area + $tie_area) / $logic_area}]]
puts $report [format "beyond planned reach %6d bins of %.0f um, %.1f um2 of cells" \
  [llength $beyond_bins] $bin $beyond_area]
puts $report ""
puts $report [format "%-28s %6s" master count]
foreach master [lsort [dict keys $kinds]] {
  puts $report [format "%-28s %6d" $master [dict get $kinds $master]]
}
puts $report ""
puts $report [format "%-8s %8s %8s %5s %5s %6s %12s" cluster x y added gate cells "served um2"]
foreach cluster $clusters {
  lassign $cluster name x y added gate count weighted area
  puts $report [format "%-8s %8.1f %8.1f %5d %5d %6d %12.1f" $name $x $y $added $gate $count $area]
}
close $report
