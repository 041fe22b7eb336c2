# ===========================================================================
# cts.tcl : clock trunk, leaf trees, skew plan and timing repair
# ===========================================================================

read_db $::env(PDVC_BUILD)/place/placed.odb
set pdvc_scenes {ss ff}
source flow/setup.tcl
source flow/skew_plan.tcl
source flow/clock_plan.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set out_dir $build_dir/cts
file mkdir $out_dir $build_dir/reports
set report [open $build_dir/reports/cts.rpt w]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc note {text} {
  puts $text
  puts $::report $text
}

proc legalize {} {
  pad_cells
  detailed_placement
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc is_clock_gate {inst} {
  string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]
}

proc loads_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [sink_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  }
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Clock root and sinks
# ---------------------------------------------------------------------------

# A buffer that placement left on the clock port is followed to the net
# that reaches the sinks.
set root_net [[$block findBTerm clk_sym] getNet]
while {1} {
  set loads [net_loads $root_net]
  if {[llength $loads] != 1} { break }
  set only [[lindex $loads 0] getInst]
  if {![string match sky130_fd_sc_hd__*buf_* [[$only getMaster] getName]]} { break }
  set root_net [[$only findITerm X] getNet]
}
set sinks [net_loads $root_net]
note "clock root net [$root_net getName], [llength $sinks] sinks"

# ---------------------------------------------------------------------------
# Logic band
# ---------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  if {[um [$box yMin]] + [um [$box yMax]] < $core_y0 + $core_y1} {
    set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
  }
}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($band_y0 + $band_y1) / 2}]
note [format "logic band from y %.1f to %.1f um, centre at %.1f %.1f um" \
        $band_y0 $band_y1 $centre_x $centre_y]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

set trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set tap_buffer     [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}
set trunk_nets  {}

# The output net takes a suffix, because a cell and a net of one name stop
# the written netlist from being read again.
proc trunk_cell {master name x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  set pin [expr {[$master findMTerm Y] ne "NULL" ? "Y" : "X"}]
  [$inst findITerm $pin] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

set pin_box [[lindex [[$block findBTerm clk_sym] getBPins] 0] getBBox]
set entry_x [expr {max($core_x0, [um [$pin_box xMin]]) + 10}]
set entry_y [expr {min(max($core_y0 + 5, [um [$pin_box yMin]]), $core_y1 - 5)}]

# The trunk runs north from the entry to the middle of the band, then east
# to the centre. It is built of large clock inverters, whose intrinsic delay
# is a fifth of that of clkbuf_16, and their count is rounded up to an even
# number so that the branch point sees the clock in its own polarity. Spans
# of at most 1.45 mm keep the slew under the 0.5 ns limit of the
# constraints at ss. The last span ends in the loads of the branch point,
# which count as that much more wire, so the stages stand that far beyond
# the even split.
set trunk_span      1450.0
set branch_load_um  300.0
set rise   [expr {abs($centre_y - $entry_y)}]
set length [expr {$rise + abs($centre_x - $entry_x)}]
set spans  [expr {max(1, int(ceil(($length + $branch_load_um) / $trunk_span)))}]
set spans  [expr {$spans + $spans % 2}]

set net [trunk_cell $trunk_inverter clk_trunk_0 $entry_x $entry_y $root_net]
for {set step 1} {$step < $spans} {incr step} {
  set along [expr {min($length, ($length + $branch_load_um) * $step / $spans)}]
  if {$along <= $rise} {
    set x $entry_x
    set y [expr {$entry_y + ($centre_y > $entry_y ? $along : -$along)}]
  } else {
    set x [expr {$entry_x + ($centre_x > $entry_x ? 1 : -1) * ($along - $rise)}]
    set y $centre_y
  }
  set net [trunk_cell $trunk_inverter clk_trunk_$step $x $y $net]
}
set branch_net $net

# Polarity at the branch point, traced back to the root through the cells
# just made
set inversions 0
set trace $branch_net
while {$trace ne $root_net} {
  set driver {}
  foreach iterm [$trace getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {} || [lsearch -exact $trunk_cells $driver] < 0} {
    error "trunk net [$trace getName] is not driven by a trunk cell"
  }
  if {[[$driver getMaster] findMTerm Y] ne "NULL"} { incr inversions }
  set trace [[$driver findITerm A] getNet]
}
if {$inversions % 2 != 0} {
  error "the trunk inverts the clock $inversions times up to the branch point"
}
note [format "trunk of %d clkinv_16 over %.0f um, %d inversions to the branch point" \
        $spans $length $inversions]

# The branch point at the centre holds a tap for each quadrant, whose net
# gets the leaf tree. The branch gates, each ahead of a whole branch's
# derotator or intake, move there and take the trunk itself, a tap's delay
# ahead of the registers, which pays for their own delay. The unit gates
# drive at most a few dozen flops each. Each stands at the centre of its flops and hangs on a gate tap of its
# quadrant, whose tree reaches the gates a gate's delay ahead of the
# quadrant's other registers.
set branch_offset   20.0
set unit_gate_loads 48

# Placement spreads a gate's flops along their data, up to a few hundred um
# apart, and a tree below each gate then cost about 0.4 ns at ss on top of
# the gate's own delay. The flops are drawn in to within a radius of their
# centre, so that each gated net stays short and shallow. Their data paths
# are in most cases a full period long or loaded once per pilot interval.
set gather_radius 20.0

# A gate drives its flops through one clock buffer beside them: a
# sky130_fd_sc_hd__sdlclkp_4 alone drove 34 gathered flops with 0.6 ns of
# slew at ss, and the tree builder, given the gate's net, put two inverters
# there (0.27 ns) where one buffer takes about as long and drives the flops
# with at most 0.18 ns.
set unit_big    sky130_fd_sc_hd__clkbuf_16
set unit_small  sky130_fd_sc_hd__clkbuf_8
set unit_least  sky130_fd_sc_hd__clkbuf_4

proc gather_flops {loads x y} {
  foreach iterm $loads {
    set flop [$iterm getInst]
    if {[$flop getPlacementStatus] ne "PLACED"} { continue }
    lassign [sink_location $iterm] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance <= $::gather_radius} { continue }
    set scale [expr {$::gather_radius / $distance}]
    set box [$flop getBBox]
    set dx [expr {($x + ($fx - $x) * $scale) - $fx}]
    set dy [expr {($y + ($fy - $y) * $scale) - $fy}]
    $flop setLocation [expr {[$box xMin] + [dbu $dx]}] [expr {[$box yMin] + [dbu $dy]}]
  }
}
set tap_sinks [dict create]
set gates {}
set unit_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    set loads [net_loads [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] > $unit_gate_loads} {
      lappend gates $inst
      continue
    }
    lassign [loads_centre $loads] x y
    gather_flops $loads $x $y
    set master [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    lappend unit_gates $inst
    set tap gates_
  } else {
    lassign [sink_location $iterm] x y
    set tap ""
  }
  dict lappend tap_sinks $tap[expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}] $iterm
}

set tap_nets {}
set gate_tap_nets {}
set gate_tap_gates [dict create]
foreach quadrant [lsort [dict keys $tap_sinks]] {
  set corner [string range $quadrant end-1 end]
  set spread [expr {[string match gates_* $quadrant] ? 3.0 : 1.0}]
  set x [expr {$centre_x + ([string index $corner 1] eq "w" ? -1 : 1) * $branch_offset * $spread}]
  set y [expr {$centre_y + ([string index $corner 0] eq "s" ? -1 : 1) * $branch_offset}]
  set tap_net [trunk_cell $tap_buffer clk_tap_$quadrant $x $y $branch_net]
  foreach iterm [dict get $tap_sinks $quadrant] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
  if {[string match gates_* $quadrant]} {
    lappend gate_tap_nets $tap_net
    dict set gate_tap_gates [$tap_net getName] [lmap iterm [dict get $tap_sinks $quadrant] {$iterm getInst}]
  }
  note [format "tap %s, %d sinks" $quadrant [llength [dict get $tap_sinks $quadrant]]]
}
note "[llength $unit_gates] unit clock gates at the centres of their flops"
set unit_buffers {}
foreach gate $unit_gates {
  set loads [net_loads [[$gate findITerm GCLK] getNet]]
  lassign [loads_centre $loads] x y
  set cell [expr {[llength $loads] > 16 ? $unit_big : [llength $loads] >= 4 ? $unit_small : $unit_least}]
  set name clk_unit_[llength $unit_buffers]
  lappend unit_buffers [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap it $loads {$it getName}]] \
                          -location [list $x $y] -buffer_name $name -net_name $name]
}
note "[llength $unit_buffers] unit gate buffers"

set step 0
foreach gate $gates {
  set angle [expr {2 * 3.14159265 * $step / max(1, [llength $gates])}]
  set x [expr {$centre_x + 2 * $branch_offset * cos($angle)}]
  set y [expr {$centre_y + 2 * $branch_offset * sin($angle)}]
  $gate setLocation [dbu $x] [dbu $y]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $branch_net
  incr step
}
note "[llength $gates] branch clock gates at the branch point"

global_connect
legalize
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Double width and spacing on the trunk, kept to met3 and met4
create_ndr -name clk_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_net_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_net_names {
  assign_ndr -ndr clk_trunk -net $name
}
set trunk_names [lmap inst $trunk_cells {$inst getName}]
set_dont_touch [get_cells $trunk_names]

# ---------------------------------------------------------------------------
# Local branches of the SRAM banks
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set plan [resolve_skew_plan $skew_plan_macros $skew_plan_registers]

# Where a bank's capture registers share their clock net with the macro
# pin, the two get one buffer of their own. Capture registers behind the
# branch's clock gate stay in the gated tree, and the macro pin is timed
# against them after the tree is built.
set local_cells {}
foreach entry $plan {
  set sink      [lindex [dict get $entry sinks] 0]
  set reference [dict get $entry reference]
  set nets      [lsort -unique [lmap pin [concat $reference $sink] {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $nets] > 1} { continue }
  set name clk_local_[regsub -all {[^A-Za-z0-9]+} [dict get $entry label] _]
  lappend local_cells [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                         -load_pins [concat $reference $sink] -buffer_name $name -net_name $name]
}
note "[llength $local_cells] local branches for macro pins and their capture registers"
legalize

# ---------------------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------------------

# Every branch gate's net and the ring clock are listed, or they get no
# tree. The unit gates' nets are not: each gate drives its gathered flops
# through its own buffer, and the tree of a gate tap ends at the gates.
set gated_nets {}
foreach gate $gates {
  lappend gated_nets [[$gate findITerm GCLK] getNet]
}
set ring_net [[$block findBTerm clk_ring] getNet]
set leaf_nets [concat $tap_nets $gated_nets [list $ring_net]]
note "leaf trees on [llength $leaf_nets] nets, [llength $gated_nets] of them gated"

# Register clock pins must stay under 150 ps at tt, where slews are about
# 0.63 of those at ss. Without a bound, 38 pins reached 154 ps. The slew
# bound at ss alone left 24 pins at up to 153 ps, behind two leaf clusters
# that spread over 600 and 700 um of wire, so the cluster span is bounded
# too.
# The tree builder otherwise counts the time behind each gate and makes the
# gate tap's tree wait for its slowest gate, which put gate taps up to
# 0.8 ns apart; the balance below sees the registers themselves.
set first_clusters  {-sink_clustering_size 40 -sink_clustering_max_diameter 100}
set second_clusters {-sink_clustering_size 20 -sink_clustering_max_diameter 60}

proc build_trees {nets clusters} {
  clock_tree_synthesis -no_insertion_delay \
    -clk_nets [lmap net $nets {$net getName}] \
    {*}$clusters \
    -max_skew 0.25 \
    -max_sink_slew 0.25
  set_propagated_clock [all_clocks]
  legalize
}
build_trees $leaf_nets $first_clusters

# Arrivals for the balance and the offsets are read on global routes. The
# placement estimate left SRAM offsets up to 0.17 ns short of the extracted
# layout. Global routes come closer, and the route and ECO stages trim what
# is left on the extracted layout.
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc estimate_clock {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
estimate_clock

# ---------------------------------------------------------------------------
# Late trees
# ---------------------------------------------------------------------------

# Every tree is balanced up to the latest one below, so a tree that comes
# out late costs insertion delay everywhere. With the spares in place, the
# builder gave the north-west and north-east quadrants trees 0.4 to 0.5 ns
# later than the rest, through weak inverters on their upper levels, where
# release 2.0's placement had given them trees in line with the others. A
# tree more than the margin later than the median is built again with
# smaller sink clusters, and the earlier of the two is kept.
set rebuild_margin 0.10

proc tree_mean {net} {
  set pins {}
  foreach pin [get_fanout -from [get_nets [$net getName]] -endpoints_only] {
    if {[get_property $pin is_register_clock]} { lappend pins $pin }
  }
  mean_arrival $pins [lindex $::pdvc_scenes 0]
}

set tree_nets [concat $tap_nets $gated_nets]
set means [lmap net $tree_nets {tree_mean $net}]
set median [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
foreach net $tree_nets before $means {
  if {$before <= $median + $rebuild_margin} { continue }
  build_trees [list $net] $second_clusters
  estimate_clock
  set after [tree_mean $net]
  if {$after >= $before} {
    build_trees [list $net] $first_clusters
    estimate_clock
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
  note [format "tree of %s: mean %.3f ns against a median of %.3f ns, %.3f ns with smaller clusters, %.3f ns kept" \
          $driver $before $median $after [tree_mean $net]]
}

# The trees as built, before any balance or offset, for study of the tree
write_db $out_dir/tree.odb

# ---------------------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------------------

# Cells are tried from the shortest. The delays, as seen at ss in this
# flow, only choose the first cell, and every step is timed again.
set delay_cells {
  sky130_fd_sc_hd__clkbuf_2          0.30
  sky130_fd_sc_hd__clkdlybuf4s15_2   0.45
  sky130_fd_sc_hd__clkdlybuf4s25_2   0.60
  sky130_fd_sc_hd__clkdlybuf4s50_2   1.00
}
set balance_aim  0.04

# A tree may end this much after the latest mean, where that comes nearer
# than leaving it short
set balance_late 0.08

# Masters of one footprint family, tried on the last cell for the final trim
set trim_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set slow_scene [lindex $pdvc_scenes 0]
set skew_cells {}

proc remove_delay_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm [expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A delay cell stands beside the pins that it drives
proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [um [expr {$sum_x / [llength $pins]}]] [um [expr {$sum_y / [llength $pins]}]]
}

# Adds delay cells before the pins until the measure, a command that
# returns ns at ss, comes within the aim of the target. An overshoot steps
# the last cell down to a shorter one, and the final trim leaves the measure
# no later than the target by more than the given lateness.
proc delay_to_target {tag pins measure target aim late} {
  set added {}
  set error [expr {$target - [{*}$measure]}]
  set start_error $error
  for {set round 0} {$round < 10 && abs($error) > $aim} {incr round} {
    if {$error > 0} {
      set cell [lindex $::delay_cells 0]
      foreach {name delay} $::delay_cells {
        if {$delay <= $error + $aim} { set cell $name }
      }
      set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [pins_centre $pins] \
                  -buffer_name skew_$tag -net_name skew_$tag]
      lappend added [$::block findInst [get_full_name $inst]]
      set pins [get_pins [get_full_name $inst]/A]
    } elseif {[llength $added] > 0} {
      set last [lindex $added end]
      set index [lsearch -exact $::delay_cells [[$last getMaster] getName]]
      if {$index == 0} { break }
      $last swapMaster [[ord::get_db] findMaster [lindex $::delay_cells [expr {$index - 2}]]]
    } else {
      break
    }
    estimate_clock
    set previous $error
    set error [expr {$target - [{*}$measure]}]
    puts [format "%s: %.3f ns short of target after %s" $tag $error [[[lindex $added end] getMaster] getName]]
    # Where the shortest cell overshoots, the nearer of the two is kept. A
    # first cell stays for the final trim, whose smaller masters can land
    # between the two.
    if {$error < -$aim && $previous > 0 && abs($previous) < abs($error)
        && [[[lindex $added end] getMaster] getName] eq [lindex $::delay_cells 0]} {
      if {[llength $added] == 1} { break }
      set pins [get_pins [lmap iterm [net_loads [[[lindex $added end] findITerm X] getNet]] {$iterm getName}]]
      remove_delay_cell [lindex $added end]
      set added [lrange $added 0 end-1]
      estimate_clock
      break
    }
  }
  # Final trim of the last cell to the master that comes nearest
  if {[llength $added] > 0 && abs($error) > $aim} {
    set last [lindex $added end]
    set best [[$last getMaster] getName]
    set best_error $error
    foreach master $::trim_cells {
      $last swapMaster [[ord::get_db] findMaster $master]
      estimate_clock
      set error [expr {$target - [{*}$measure]}]
      if {$error < -$late} { continue }
      if {abs($error) < abs($best_error) || $best_error < -$late} {
        set best $master
        set best_error $error
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    if {[llength $added] == 1 && (abs($start_error) <= abs($best_error) || $best_error < -$late)} {
      remove_delay_cell $last
      set added {}
      set best none
      set best_error $start_error
    }
    estimate_clock
    puts [format "%s: %.3f ns short of target after trim to %s" $tag $best_error $best]
  }
  lappend ::skew_cells {*}$added
  return [llength $added]
}

# ---------------------------------------------------------------------------
# Balance of the trees
# ---------------------------------------------------------------------------

# The quadrant and gated trees are built apart, so their mean arrivals
# differ. Each root gets delay cells up to the latest tree's mean, the
# intake trees with the SRAMs' capture registers too. Aiming those trees
# 0.25 ns early instead, so that the SRAM pins need no cells, spends that
# much of the 0.6 ns skew limit on the capture registers alone, so the SRAM
# pins take their offsets from cells of their own.
set planned_sinks [dict create]
foreach entry $plan {
  foreach pin [dict get $entry sinks] { dict set planned_sinks [get_full_name $pin] 1 }
}
proc tree_registers {net} {
  set pins {}
  foreach pin [get_fanout -from [get_nets [$net getName]] -endpoints_only] {
    if {[get_property $pin is_register_clock] && ![dict exists $::planned_sinks [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The tree builder has put buffers between a gate tap and its gates, so the
# gates are those that the tap took.
proc gate_tap_registers {net} {
  set pins {}
  foreach gate [dict get $::gate_tap_gates [$net getName]] {
    lappend pins {*}[tree_registers [[$gate findITerm GCLK] getNet]]
  }
  return $pins
}

set trees {}
foreach net $tap_nets {
  set driver [[lindex [lsearch -all -inline -exact -index 1 \
                [lmap iterm [$net getITerms] {list $iterm [$iterm getIoType]}] OUTPUT] 0 0] getInst]
  if {[lsearch -exact $gate_tap_nets $net] >= 0} {
    set registers [gate_tap_registers $net]
  } else {
    set registers [tree_registers $net]
  }
  lappend trees [list [$net getName] [get_pins [$driver getName]/A] $registers]
}
foreach gate $gates {
  lappend trees [list [$gate getName] [get_pins [$gate getName]/CLK] \
                   [tree_registers [[$gate findITerm GCLK] getNet]]]
}
# The roots are freed for the edit and held again after it
unset_dont_touch [get_cells $trunk_names]
set gates_held [lmap gate $gates {$gate isDoNotTouch}]
foreach gate $gates { $gate setDoNotTouch 0 }
set latest_mean -1e9
foreach tree $trees {
  if {[llength [lindex $tree 2]] == 0} {
    error "tree [lindex $tree 0] reaches no register"
  }
  set latest_mean [expr {max($latest_mean, [mean_arrival [lindex $tree 2] $slow_scene])}]
}
foreach tree $trees {
  lassign $tree name root registers
  set before [mean_arrival $registers $slow_scene]
  set target $latest_mean
  set count [delay_to_target [regsub -all {[^A-Za-z0-9]+} $name _] $root \
               [list mean_arrival $registers $slow_scene] $target $balance_aim $balance_late]
  note [format "tree %s: %d registers, mean %.3f ns, %.3f ns after %d delay cells" \
          $name [llength $registers] $before [mean_arrival $registers $slow_scene] $count]
}

# ---------------------------------------------------------------------------
# Planned offsets
# ---------------------------------------------------------------------------

# Each SRAM pin needs about +0.25 ns over its capture registers, which now
# sit at the common mean. The shortest delay cell adds 0.3 ns or more at ss,
# the whole width of the tolerance window, so each sink is tried on its leaf
# net and on the nearest net above it of the same polarity, each bare and
# behind one sink cell of every master. The choice nearest the plan is kept.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc same_polarity_parent {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inputs [lsearch -all -inline -exact -index 1 \
                  [lmap iterm [$driver getITerms] {list $iterm [$iterm isInputSignal]}] 1]
    if {[llength $inputs] != 1} { return "" }
    if {[[$driver getMaster] findMTerm Y] ne "NULL"} { incr inversions }
    set net [[lindex $inputs 0 0] getNet]
    if {$inversions % 2 == 0} { return $net }
  }
  return ""
}

proc attach {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

foreach entry $plan {
  set label [dict get $entry label]
  set tag   [regsub -all {[^A-Za-z0-9]+} $label _]
  set pin   [lindex [dict get $entry sinks] 0]
  set iterm [sta::sta_to_db_pin $pin]
  set plan_offset [dict get $entry offset]
  set leaf  [$iterm getNet]
  set options [list [list leaf none [achieved_offset $entry $slow_scene]]]
  set parent [same_polarity_parent $leaf]
  if {$parent ne ""} {
    attach $iterm $parent
    estimate_clock
    lappend options [list parent none [achieved_offset $entry $slow_scene]]
    attach $iterm $leaf
  }
  # Trials stop at the first choice within half the aim
  set cell [$block findInst [get_full_name [insert_buffer -buffer_cell [lindex $sink_cells 0] \
              -load_pins $pin -location [pins_centre $pin] -buffer_name skew_$tag -net_name skew_$tag]]]
  set cell_input [$cell findITerm A]
  set close 0
  foreach net_choice [list leaf parent] net [list $leaf $parent] {
    if {$net eq "" || $close} { continue }
    attach $cell_input $net
    foreach master $sink_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_clock
      set offset [achieved_offset $entry $slow_scene]
      lappend options [list $net_choice $master $offset]
      if {abs($offset - $plan_offset) <= $skew_plan_aim / 2} {
        set close 1
        break
      }
    }
  }
  set best [lindex [lsort -real -index 0 [lmap option $options \
              {list [expr {abs([lindex $option 2] - $plan_offset)}] {*}$option}]] 0]
  lassign $best - net_choice master offset
  set chosen_net [expr {$net_choice eq "leaf" ? $leaf : $parent}]
  if {$master eq "none"} {
    remove_delay_cell $cell
    attach $iterm $chosen_net
  } else {
    attach $cell_input $chosen_net
    $cell swapMaster [[ord::get_db] findMaster $master]
    lappend skew_cells $cell
  }
  # A leaf buffer left without loads goes
  if {[llength [net_loads $leaf]] == 0} {
    remove_delay_cell [net_driver $leaf]
  }
  estimate_clock
  note [format "%s: offset %.3f ns against %.3f ns planned, on the %s net, %s cell" \
          $label [achieved_offset $entry $slow_scene] $plan_offset $net_choice $master]
}

set fixed_names [concat $trunk_names [lmap cell $local_cells {get_full_name $cell}] \
                   [lmap inst $skew_cells {$inst getName}]]
legalize
set_dont_touch [get_cells $fixed_names]
foreach gate $gates held $gates_held {
  $gate setDoNotTouch $held
}
set names [open $out_dir/skew_cells.txt w]
puts $names [join $fixed_names "\n"]
close $names

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.1
legalize
estimate_parasitics -placement

# Hold is repaired with a margin at both corners, the fast one binding.
# The cells that it adds are listed for the hold budget.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1
set hold_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend hold_names [$inst getName] }
}
set names [open $out_dir/hold_buffers.txt w]
puts $names [join $hold_names "\n"]
close $names

legalize
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

set cell_area [standard_cell_area]
lassign [listed_cell_area $hold_names] hold_count hold_area
note [format "hold buffers: %d, %.0f um2, %.2f %% of %.0f um2 of standard cells" \
        $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
foreach scene $pdvc_scenes {
  note [scene_timing $scene]
  report_clock_latency -scenes $scene
}
close $report

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
