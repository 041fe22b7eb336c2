# ===========================================================================
# floorplan_check.tcl : placed layout against floorplan and scan targets
# ===========================================================================

set build_dir  $::env(PDVC_BUILD)
set check_def  [expr {[info exists ::env(PDVC_CHECK_DEF)] ? $::env(PDVC_CHECK_DEF) : ""}]
set chain_file [expr {[info exists ::env(PDVC_CHECK_CHAINS)] ? $::env(PDVC_CHECK_CHAINS) : "$build_dir/place/scan_chains.txt"}]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set target(utilization)        46.0
set target(utilization_slack)  1.0
set target(aspect)             1.5
set target(aspect_slack)       0.03
set target(sram_count)         8
set target(sram_west)          280.0
set target(sram_west_slack)    15.0
set target(channel)            60.0
set target(middle_channel)     120.0
set target(channel_slack)      1.0
set target(gcell)              6.9
set target(top_low)            0.5
set target(top_high)           1.5
set target(keep_out)           5.0
set target(corner_reach)       100.0
set target(symbol_chains)      8
set target(ring_chain)         8
set target(signal_top)         met4
set target(supply_top)         met5
set target(pin_layer_h)        met3
set target(pin_layer_v)        met2
set target(spare_prefix)       spare
set target(spare_kinds)        {inv_4 buf_4 and2_1 or2_1 xor2_1 xnor2_1 a21oi_1 o21ai_1 mux2_1 sdfrtp_1}
set target(spare_logic_kinds)  {inv_2 nand2_1 nor2_1}
set target(spare_reach)        200.0
set target(spare_logic_reach)  80.0
set target(spare_share_min)    1.0
set target(spare_share_max)    3.0
set target(mouth_allowance)    45.0
set target(pin_band)           15.0

set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set setup_file flow/setup.tcl
if {![file exists $setup_file]} {
  result settings 0 "no $setup_file"
  finish
}
set handle [open $setup_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set\s+(\w+)\((\w+)\)\s+(\S+)} $line -> array key value]} {
    set setting($array,$key) $value
  }
}
close $handle

foreach {key wanted} [list floorplan,utilization [expr {$target(utilization) / 100.0}] \
                           floorplan,aspect $target(aspect)] {
  set ok [expr {[info exists setting($key)] && abs($setting($key) - $wanted) < 1e-9}]
  result "setting $key" $ok "[expr {[info exists setting($key)] ? $setting($key) : {missing}}], target $wanted"
}
foreach {key wanted} [list route,signal_top $target(signal_top) route,clock_top $target(signal_top) \
                           route,supply_top $target(supply_top) floorplan,pin_layer_h $target(pin_layer_h) \
                           floorplan,pin_layer_v $target(pin_layer_v)] {
  set ok [expr {[info exists setting($key)] && $setting($key) eq $wanted}]
  result "setting $key" $ok "[expr {[info exists setting($key)] ? $setting($key) : {missing}}], target $wanted"
}
if {![info exists setting(floorplan,late_growth)]} {
  result "setting floorplan,late_growth" 0 "missing"
  finish
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

if {$check_def ne ""} {
  set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $build_dir/kit/sram.lef
  read_def $check_def
  set layout $check_def
} else {
  set layout $build_dir/place/placed.odb
  if {![file exists $layout]} {
    result layout 0 "no $layout"
    finish
  }
  read_db $layout
}
puts "layout: $layout"

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_west   [um [$die xMin]]
set die_south  [um [$die yMin]]
set die_east   [um [$die xMax]]
set die_north  [um [$die yMax]]
set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east  [um [$core xMax]]
set core_north [um [$core yMax]]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set width  [expr {$core_east - $core_west}]
set height [expr {$core_north - $core_south}]
set aspect [expr {$width / $height}]
result "outline aspect" [expr {abs($aspect - $target(aspect)) <= $target(aspect_slack)}] \
  [format "core %.2f x %.2f um, %.3f:1, target %.2f +- %.2f" $width $height $aspect $target(aspect) $target(aspect_slack)]
result "outline long side" [expr {$width > $height}] "long side east-west"

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set unplaced   0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
result "all placed" [expr {$unplaced == 0}] "$unplaced unplaced instances"

# Tree, late repair and hold buffers come after placement; the floorplan
# stage plans for them with the late growth setting, and the projection must
# land on the target.
set core_area [expr {$width * $height}]
set now       [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
# A routed layout, given as DEF, has had that growth already
set growth    [expr {$check_def eq "" ? $setting(floorplan,late_growth) : 0.0}]
set projected [expr {100.0 * ($cell_area * (1.0 + $growth) + $tap_area + $macro_area) / $core_area}]
result "utilization projected" [expr {abs($projected - $target(utilization)) <= $target(utilization_slack)}] \
  [format "%.2f %% with %.0f %% growth (now %.2f %%), target %.1f +- %.1f" $projected \
    [expr {100 * $growth}] $now $target(utilization) $target(utilization_slack)]
result "utilization now" [expr {$now <= $target(utilization) + $target(utilization_slack)}] \
  [format "%.2f %%, at most %.1f %%" $now [expr {$target(utilization) + $target(utilization_slack)}]]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

result "sram count" [expr {[llength $srams] == $target(sram_count)}] "[llength $srams] macros"
set centre_x [expr {($core_west + $core_east) / 2.0}]

proc gcell_phase {top} {
  global target
  return [expr {fmod($top, $target(gcell))}]
}

foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set orient [$inst getOrient]
  if {![regexp {u_intake(\d)\W+u_bank_([ab])\W} $name -> branch bank]} {
    result "sram $name" 0 "name tells no branch and bank"
    continue
  }
  set sram($branch$bank) $inst
  set north [expr {$branch == 0 || $branch == 1}]
  set west  [expr {$branch == 0 || $branch == 2}]
  if {$north} {
    set ok [expr {$orient eq "R0" && abs($y1 - $core_north) < 0.01}]
    result "sram $branch$bank row" $ok "$orient, top [format %.2f $y1], core north [format %.2f $core_north], wants R0 flush"
  } else {
    set ok [expr {$orient eq "MX" && abs($y0 - $core_south) < 0.01}]
    result "sram $branch$bank row" $ok "$orient, bottom [format %.2f $y0], core south [format %.2f $core_south], wants MX flush"
  }
  set side [expr {($x0 + $x1) / 2.0 < $centre_x}]
  result "sram $branch$bank quadrant" [expr {$side == $west}] \
    [format "centre x %.1f, branch %d wants the %s half" [expr {($x0 + $x1) / 2.0}] $branch [expr {$west ? "west" : "east"}]]
  set phase [gcell_phase $y1]
  result "sram $branch$bank top grid" [expr {$phase >= $target(top_low) && $phase <= $target(top_high)}] \
    [format "top %.2f is %.2f um above a %.1f um line, wants %.1f to %.1f" $y1 $phase $target(gcell) $target(top_low) $target(top_high)]
  set sram_box($branch$bank) [list $x0 $y0 $x1 $y1]
}

proc gap {left right} {
  global sram_box
  return [expr {[lindex $sram_box($right) 0] - [lindex $sram_box($left) 2]}]
}

if {[array size sram_box] == 8} {
  foreach {left right wanted} [list 0a 0b $target(channel) 0b 1a $target(middle_channel) 1a 1b $target(channel) \
                                    2a 2b $target(channel) 2b 3a $target(channel) 3a 3b $target(channel)] {
    set width [gap $left $right]
    result "channel $left-$right" [expr {abs($width - $wanted) <= $target(channel_slack)}] \
      [format "%.2f um, target %.0f +- %.0f" $width $wanted $target(channel_slack)]
  }
  foreach first {0a 2a} {
    set offset [expr {[lindex $sram_box($first) 0] - $core_west}]
    result "row start $first" [expr {abs($offset - $target(sram_west)) <= $target(sram_west_slack)}] \
      [format "%.2f um from the core's west edge, target %.0f +- %.0f" $offset $target(sram_west) $target(sram_west_slack)]
  }
} else {
  result "channels" 0 "needs all eight SRAMs, found [array size sram_box]"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach key [array names sram_box] {
    lassign $sram_box($key) x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 - $target(keep_out) && [um [$box xMin]] < $x1 + $target(keep_out) &&
        [um [$box yMax]] > $y0 - $target(keep_out) && [um [$box yMin]] < $y1 + $target(keep_out)} {
      lappend intruders [$inst getName]
    }
  }
}
result "sram keep-out" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $target(keep_out) um of an SRAM [lrange $intruders 0 4]"

set blocked 0
set channels 0
foreach {left right} {0a 0b 0b 1a 1a 1b 2a 2b 2b 3a 3a 3b} {
  if {![info exists sram_box($left)] || ![info exists sram_box($right)]} {
    continue
  }
  incr channels
  set x [expr {([lindex $sram_box($left) 2] + [lindex $sram_box($right) 0]) / 2.0}]
  set y [expr {([lindex $sram_box($left) 1] + [lindex $sram_box($left) 3]) / 2.0}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $x && [um [$box xMax]] >= $x && [um [$box yMin]] <= $y && [um [$box yMax]] >= $y} {
      incr blocked
      break
    }
  }
}
result "channel blockages" [expr {$channels == 6 && $blocked == 6}] "$blocked of $channels channels under a placement blockage"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
  global die_west die_east die_south die_north
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return [list none none 0 0]
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {abs($x0 - $die_west) < 0.01} {
    return [list west $layer $x $y]
  } elseif {abs($x1 - $die_east) < 0.01} {
    return [list east $layer $x $y]
  } elseif {abs($y0 - $die_south) < 0.01} {
    return [list south $layer $x $y]
  } elseif {abs($y1 - $die_north) < 0.01} {
    return [list north $layer $x $y]
  }
  return [list inside $layer $x $y]
}

if {[info exists sram_box(0b)] && [info exists sram_box(1a)] && [info exists sram_box(2a)]} {
  set ring_west [lindex $sram_box(0b) 2]
  set ring_east [lindex $sram_box(1a) 0]
  set south_row [lindex $sram_box(2a) 0]
} else {
  set ring_west 0
  set ring_east 0
  set south_row 0
}

set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  lassign [pin_side $bterm] side layer x y
  set wanted_layer [expr {$side in {west east} ? $target(pin_layer_h) : $target(pin_layer_v)}]
  if {$name in {clk_sym rst_sym_n}} {
    set ok [expr {$side eq "west" && $y <= $core_south + $target(corner_reach)}]
  } elseif {[string match "br*" $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[string match "dec_*" $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {$name in {clk_ring rst_ring_n {scan_in[8]} {scan_out[8]}} || [string match "ring_*" $name]} {
    set ok [expr {$side eq "north" && $x > $ring_west && $x < $ring_east}]
  } elseif {$name in {test_mode scan_en} || [string match "scan_in*" $name] || [string match "scan_out*" $name]} {
    set ok [expr {$side eq "south" && $x < $south_row}]
  } else {
    set ok 0
  }
  if {!$ok || $layer ne $wanted_layer} {
    lappend misplaced "$name ($side $layer)"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0 && $count > 0}] \
  "$count signal pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 5]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_port {object} {
  return [string match "*dbBTerm*" $object]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Net of the first driver behind any buffers and an even number of
# inverters, which repair may have put on a chain's links. A bufinv
# inverts, though its name begins as a buffer's.
proc source_net {net} {
  set start $net
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|bufinv)_} $master]} {
      incr inversions
    } elseif {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      break
    }
    set net [[lindex [single_input $inst] 0] getNet]
  }
  expr {$inversions % 2 == 0 ? $net : $start}
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      return NONE
    }
    if {[is_port $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    set inputs [single_input $inst]
    if {$gate_clock ne "NULL" && [string match "*dlclkp*" [[$inst getMaster] getName]]} {
      set iterm $gate_clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return NONE
    }
  }
  return NONE
}

if {![file exists $chain_file]} {
  result "scan chain file" 0 "no $chain_file"
  finish
}

set handle [open $chain_file]
set unread 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position domain name]} {
    incr unread
    continue
  }
  lappend listed($chain) [list $position $name]
}
close $handle
result "scan chain file" [expr {$unread == 0}] "$unread lines unread"

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    set root([$inst getName]) [clock_root [$inst findITerm CLK]]
  }
}
set chain_count [array size listed]
result "scan chain count" [expr {$chain_count == $target(symbol_chains) + 1}] \
  "$chain_count chains, target $target(symbol_chains) symbol and 1 ring"

# Every chain is traced in the netlist from its scan_in port, flop by flop
# through SCD, to its scan_out port, and must match the listed order.
set seen [dict create]
set sizes {}
foreach chain [lsort -integer [array names listed]] {
  set order {}
  foreach entry [lsort -integer -index 0 $listed($chain)] {
    lappend order [lindex $entry 1]
  }
  set problems {}
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      lappend problems "$name is no scan flop"
      break
    }
    if {[dict exists $seen $name]} {
      lappend problems "$name also in chain [dict get $seen $name]"
    }
    dict set seen $name $chain
    if {[source_net [[$inst findITerm SCD] getNet]] ne $previous_net} {
      lappend problems "SCD of $name not on the previous link"
      break
    }
    set enable_root [clock_root [$inst findITerm SCE]]
    if {$enable_root ne "scan_en"} {
      lappend problems "SCE of $name from $enable_root"
    }
    lappend domains $root($name)
    set previous_net [[$inst findITerm Q] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [source_net [$out_port getNet]] ne $previous_net} {
    lappend problems "scan_out\[$chain\] not driven by the last flop"
  }
  set domains [lsort -unique $domains]
  set wanted [expr {$chain == $target(ring_chain) ? "clk_ring" : "clk_sym"}]
  if {$domains ne [list $wanted]} {
    lappend problems "domains $domains, wants $wanted"
  }
  if {$chain != $target(ring_chain)} {
    lappend sizes [llength $order]
  }
  result "scan chain $chain" [expr {[llength $problems] == 0}] \
    "[llength $order] flops [lrange $problems 0 2]"
  set last($chain) [lindex $order end]
}

# Spare flops stand in no chain
set missing 0
set spare_flops 0
foreach inst $scan_flops {
  if {[string match $target(spare_prefix)_* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $seen [$inst getName]]} { incr missing }
  } elseif {![dict exists $seen [$inst getName]]} {
    incr missing
  }
}
result "scan coverage" [expr {$missing == 0 && [llength $scan_flops] > $spare_flops}] \
  "[expr {[llength $scan_flops] - $spare_flops}] scan flops, $missing in no chain or spares in one; $spare_flops spare flops apart"

set non_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    incr non_scan
  }
}
result "scan flops only" [expr {$non_scan == 0}] "$non_scan flops without scan"

if {[llength $sizes] > 0} {
  set sizes [lsort -integer $sizes]
  result "scan balance" [expr {[lindex $sizes end] - [lindex $sizes 0] <= 1}] \
    "symbol chains hold [lindex $sizes 0] to [lindex $sizes end] flops"
}

# A first stage takes D from a tie or from a flop of the other domain and
# feeds only the D of one flop of its own domain.
proc first_stage {inst} {
  global root
  set driver [driver_of [source_net [[$inst findITerm D] getNet]]]
  if {$driver eq "NULL" || [is_port $driver]} {
    return 0
  }
  set source [$driver getInst]
  set from_tie [string match "*conb*" [[$source getMaster] getName]]
  set from_other [expr {[info exists root([$source getName])] && $root([$source getName]) ne $root([$inst getName])}]
  if {!$from_tie && !$from_other} {
    return 0
  }
  # A spare flop's output is open
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set d_loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      set load [$iterm getInst]
      if {[info exists root([$load getName])] && $root([$load getName]) eq $root([$inst getName])} {
        incr d_loads
      }
    }
  }
  return [expr {$d_loads == 1}]
}

set first_stages 0
foreach inst $scan_flops {
  incr first_stages [first_stage $inst]
}

# The synchronizer modules name their first stage stage1_q; each such flop
# must be one that the rule finds.
set named 0
set missed {}
foreach inst $scan_flops {
  if {[string match "*stage1_q*" [$inst getName]]} {
    incr named
    if {![first_stage $inst]} {
      lappend missed [$inst getName]
    }
  }
}
result "first stages found" [expr {$named > 0 && [llength $missed] == 0}] \
  "$named flops named stage1_q, [llength $missed] not taken for first stages $missed"
set bad_ends {}
foreach chain [array names last] {
  set inst [$block findInst $last($chain)]
  if {$inst ne "NULL" && [first_stage $inst]} {
    lappend bad_ends "$chain:$last($chain)"
  }
}
result "chain ends" [expr {[llength $bad_ends] == 0}] \
  "$first_stages synchronizer first stages in the design, [llength $bad_ends] end a chain $bad_ends"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Clusters by the number in their names, with the kinds each holds and the
# centre and radius of its cells
set cluster_kinds [dict create]
set cluster_cells [dict create]
set spare_area 0.0
set logic_area 0.0
set untied {}
set edits_seen [dict create]
set misplaced_spares {}
set centre_x [expr {($core_west + $core_east) / 2.0}]
set channel_boxes {}
foreach {left right} {0a 0b 0b 1a 1a 1b 2a 2b 2b 3a 3a 3b} {
  if {[info exists sram_box($left)] && [info exists sram_box($right)]} {
    lassign $sram_box($left) - y0 x0 y1
    lassign $sram_box($right) x1
    lappend channel_boxes [list $x0 $y0 $x1 $y1]
  }
}
proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A metal-only change wires some spares in; its edit list gives each one's pins and nets
set edits [dict create]
if {[info exists ::env(PDVC_CHECK_EDITS)]} {
  set handle [open $::env(PDVC_CHECK_EDITS)]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} { error "edit list line not understood: $line" }
    set pins [dict create]
    foreach pair [split [lindex $fields 5] " "] {
      if {![regexp {^(\w+)=(\S+)$} $pair -> pin net]} { error "edit list pin not understood: $pair" }
      dict set pins $pin $net
    }
    dict set edits [lindex $fields 1] $pins
  }
  close $handle
  if {[dict size $edits] == 0} { error "edit list $::env(PDVC_CHECK_EDITS) is empty" }
}

set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} {
    continue
  }
  if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {![regexp "^$target(spare_prefix)_(c\\d+)_(.*)$" $name -> cluster rest]} {
    set logic_area [expr {$logic_area + $area}]
    lappend logic_cells $inst
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict lappend cluster_cells $cluster $inst
  set kind [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
  dict set cluster_kinds $cluster $kind 1

  # Inputs on the cluster's own tie nets, outputs open, but for the pins that
  # the edit list gives, which must be on their listed nets
  if {$rest ne "tie"} {
    set edit_pins_of [expr {[dict exists $edits $name] ? [dict get $edits $name] : {}}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $edit_pins_of $pin]} {
        if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne [string map {\\ {}} [dict get $edit_pins_of $pin]]} {
          lappend untied $name/$pin
        }
        dict incr edits_seen $name/$pin
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match $target(spare_prefix)_${cluster}_* [$net getName]]} {
          lappend untied $name/[[$iterm getMTerm] getName]
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![info exists target(spare_logic_kinds)]} {
        lappend untied $name/[[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal] && [info exists target(spare_logic_kinds)]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0)} {
          lappend untied $name/[[$iterm getMTerm] getName]
        }
      }
    }
  }

  # None in an SRAM channel, an SRAM keep-out or a pin band
  lassign [inst_centre $inst] x y
  set bad [expr {$x < $core_west + $target(pin_band) || $x > $core_east - $target(pin_band) ||
                 $y < $core_south + $target(pin_band) || $y > $core_north - $target(pin_band)}]
  foreach box $channel_boxes {
    if {[in_box $x $y $box]} { set bad 1 }
  }
  foreach key [array names sram_box] {
    lassign $sram_box($key) x0 y0 x1 y1
    set halo $setting(floorplan,sram_halo)
    if {[in_box $x $y [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      set bad 1
    }
  }
  if {$bad} { lappend misplaced_spares $name }
}

set incomplete {}
set centres {}
set logic_centres {}
foreach cluster [lsort [dict keys $cluster_cells]] {
  set missing_kinds {}
  foreach kind $target(spare_kinds) {
    if {![dict exists $cluster_kinds $cluster $kind]} { lappend missing_kinds $kind }
  }
  set whole [expr {[llength $missing_kinds] == 0}]
  set logic_whole [info exists target(spare_logic_kinds)]
  if {$logic_whole} {
    foreach kind $target(spare_logic_kinds) {
      if {![dict exists $cluster_kinds $cluster $kind]} { set logic_whole 0 }
    }
  }
  if {!$whole && !$logic_whole} {
    lappend incomplete "$cluster lacks $missing_kinds"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict get $cluster_cells $cluster]
  foreach inst $cells {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $cells]}]
  set cy [expr {$sum_y / [llength $cells]}]
  set radius 0.0
  foreach inst $cells {
    lassign [inst_centre $inst] x y
    set radius [expr {max($radius, hypot($x - $cx, $y - $cy))}]
  }
  if {$logic_whole} { lappend logic_centres [list $cx $cy $radius $cluster] }
  if {$whole} { lappend centres [list $cx $cy $radius $cluster] }
}

# Distance from a point to the farthest of the nearest cells of each kind in
# a cluster
proc cluster_reach {x y cluster {kinds {}}} {
  global cluster_cells
  set nearest [dict create]
  foreach inst [dict get $cluster_cells $cluster] {
    set kind [[$inst getMaster] getName]
    if {[llength $kinds] && [regsub {^sky130_fd_sc_hd__} $kind ""] ni $kinds} { continue }
    lassign [inst_centre $inst] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {![dict exists $nearest $kind] || [dict get $nearest $kind] > $distance} {
      dict set nearest $kind $distance
    }
  }
  tcl::mathfunc::max {*}[dict values $nearest]
}
result "spare clusters" [expr {[dict size $cluster_cells] > 0 && [llength $incomplete] == 0}] \
  "[dict size $cluster_cells] clusters ([llength $centres] full), [llength $incomplete] without every kind of a full or logic cluster [lrange $incomplete 0 2]"
set edit_pins 0
dict for {name pins} $edits {
  foreach pin [dict keys $pins] {
    incr edit_pins
    if {![dict exists $edits_seen $name/$pin]} { lappend untied $name/$pin }
  }
}
result "spare ties" [expr {[dict size $cluster_cells] > 0 && [llength $untied] == 0}] \
  "[llength $untied] spare pins off their cluster's tie nets or driving a net, or off the net of the edit list\
   ([dict size $edits] spares and $edit_pins pins in the edit list) [lrange $untied 0 4]"
result "spare sites" [expr {[dict size $cluster_cells] > 0 && [llength $misplaced_spares] == 0}] \
  "[llength $misplaced_spares] spares in an SRAM channel, keep-out or pin band [lrange $misplaced_spares 0 4]"
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
result "spare area" [expr {$share >= $target(spare_share_min) && $share <= $target(spare_share_max)}] \
  [format "%.1f um2, %.2f %% of %.1f um2 of other standard cells, target %.0f to %.0f %%" \
    $spare_area $share $logic_area $target(spare_share_min) $target(spare_share_max)]

# Every cell within reach of every kind in one cluster. The distance to a
# cluster's centre, less and plus its radius, settles most cells; the rest
# are measured to each kind. Cells in the SRAM channels, where no cluster
# may stand, are counted apart, but for those that a cluster at the
# channel's mouth could serve where the release sets an allowance.
set mouths {}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set mouth_y [expr {$y0 + $y1 < $core_south + $core_north ? $y1 : $y0}]
  lappend mouths [list [expr {($x0 + $x1) / 2.0}] $mouth_y $box]
}

proc judge_reach {label reach centres kinds} {
  global logic_cells mouths target
  set beyond 0
  set beyond_names {}
  set in_channels 0
  set served 0
  set channel_farthest 0.0
  foreach inst $logic_cells {
    lassign [inst_centre $inst] x y
    set nearest 1e12
    set near_clusters {}
    foreach centre $centres {
      lassign $centre cx cy radius cluster
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      set nearest [expr {min($nearest, $distance + $radius)}]
      if {$distance - $radius <= $reach} { lappend near_clusters $cluster }
    }
    if {$nearest > $reach} {
      foreach cluster $near_clusters {
        set nearest [expr {min($nearest, [cluster_reach $x $y $cluster $kinds])}]
      }
    }
    set mouth_distance -1
    foreach mouth $mouths {
      lassign $mouth mx my box
      if {[in_box $x $y $box]} { set mouth_distance [expr {hypot($x - $mx, $y - $my)}] }
    }
    set servable [expr {$mouth_distance < 0 || ([info exists target(mouth_allowance)]
                        && $mouth_distance <= $reach - $target(mouth_allowance))}]
    if {$mouth_distance >= 0 && $servable} { incr served }
    if {$nearest <= $reach} { continue }
    if {$servable} {
      incr beyond
      lappend beyond_names [$inst getName]
    } else {
      incr in_channels
      set channel_farthest [expr {max($channel_farthest, $nearest)}]
    }
  }
  result $label [expr {[llength $centres] > 0 && $beyond == 0}] \
    [format "%d of %d cells beyond %.0f um of a whole cluster %s; %d in SRAM channels beyond it, at most %.0f um; %d channel cells within reach of a mouth" \
      $beyond [llength $logic_cells] $reach [lrange $beyond_names 0 2] $in_channels $channel_farthest $served]
}
judge_reach "spare reach" $target(spare_reach) $centres {}
if {[info exists target(spare_logic_reach)]} {
  judge_reach "spare logic reach" $target(spare_logic_reach) $logic_centres $target(spare_logic_kinds)
}

# Every spare pin reaches met1 through a contact of its own net, and every
# output carries a met1 stub, on a routed layout
if {[info exists target(spare_logic_kinds)]} {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    puts [format "SKIP  %-28s %s" "spare contacts" "the layout has no routing, judged on the final layout"]
  } else {
    set spare_pins 0
    set lacking {}
    set shape [odb::dbShape]
    foreach clustered [dict values $cluster_cells] {
      foreach inst $clustered {
        if {[string match *_tie [$inst getName]]} { continue }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
          incr spare_pins
          set net [$iterm getNet]
          set contact 0
          set stub 0
          if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set pin_box [$iterm getBBox]
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
              if {[$shape isVia]} {
                if {[string match L1M1_* [[$shape getTechVia] getName]]
                    && [$shape xMax] > [$pin_box xMin] && [$shape xMin] < [$pin_box xMax]
                    && [$shape yMax] > [$pin_box yMin] && [$shape yMin] < [$pin_box yMax]} { set contact 1 }
              } elseif {[[$shape getTechLayer] getName] eq "met1"} {
                set stub 1
              }
            }
          }
          # A pin drawn on met1 as well (a flop's reset) needs no contact
          foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
              if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1" && $net ne "NULL"
                  && [$net getWire] ne "NULL"} { set contact 1 }
            }
          }
          if {!$contact || ([$iterm isOutputSignal] && !$stub)} {
            lappend lacking [$inst getName]/[[$iterm getMTerm] getName]
          }
        }
      }
    }
    result "spare contacts" [expr {$spare_pins > 0 && [llength $lacking] == 0}] \
      "[llength $lacking] of $spare_pins spare pins without a contact of their own net, or an output without a met1 stub [lrange $lacking 0 4]"
  }
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result "met5 signal pins" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins on met5"

finish
