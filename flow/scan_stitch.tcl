# ===========================================================================
# scan_stitch.tcl : scan chains by location, scan_en buffer tree
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
if {[$block findNet scan_tie_low] ne "NULL"} {
  unset_dont_touch [get_nets scan_tie_low]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# ---------------------------------------------------------------------------
# Scan flops and their clock domains
# ---------------------------------------------------------------------------

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      return NONE
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if {$clock_input ne "NULL" && [string match "*dlclkp*" [$master getName]]} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return NONE
    }
  }
  return NONE
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[string match "*sdfbbn*" [[$inst getMaster] getName]] || [string match "*sdfrtn*" [[$inst getMaster] getName]]} {
    error "[$inst getName]: falling-edge flop, which would need a lockup latch in its chain"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ne $scan(symbol_clock) && $port ne $scan(ring_clock)} {
    error "[$inst getName]: clock traced to '$port', neither $scan(symbol_clock) nor $scan(ring_clock)"
  }
  set domain($inst) $port
  lappend flops $inst
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------

# A first stage takes its D from a tie (a reset synchronizer) or from a flop
# of the other domain, and its Q feeds only the D of a flop of its own
# domain, the second stage. Each is put in its chain just ahead of its
# second stage, so that no chain ends on one.
proc single_d_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return NULL
  }
  return [[lindex $loads 0] getInst]
}

set first_stages {}
foreach inst $flops {
  set driver [driver_of [[$inst findITerm D] getNet]]
  set crossing 0
  if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver]} {
    set source [$driver getInst]
    if {[string match "*conb*" [[$source getMaster] getName]]} {
      set crossing 1
    } elseif {[info exists domain($source)] && $domain($source) ne $domain($inst)} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  set second [single_d_load $q_net]
  if {$second ne "NULL" && [info exists domain($second)] && $domain($second) eq $domain($inst)} {
    set second_stage($inst) $second
    lappend first_stages $inst
  }
}

# Each run of first stages goes ahead of the first flop behind it that is
# no first stage, its anchor.
set seconds {}
foreach inst $first_stages {
  lappend seconds $second_stage($inst)
}
foreach inst $first_stages {
  if {[lsearch -exact $seconds $inst] >= 0} {
    continue
  }
  set run {}
  set anchor $inst
  while {[info exists second_stage($anchor)]} {
    if {[llength $run] > 8} {
      error "[$inst getName]: a run of synchronizer stages that never ends"
    }
    lappend run $anchor
    set anchor $second_stage($anchor)
  }
  lappend ahead($anchor) {*}$run
}

puts "scan stitch: [llength $flops] flops, [llength $first_stages] synchronizer first stages"
foreach inst $first_stages {
  puts "  first stage [$inst getName] ahead of [$second_stage($inst) getName]"
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# A group is cut in two halves across the axis, and its chain runs out along
# one half and back along the other, so that it starts and ends at one side.
proc fold_order {insts axis} {
  set points {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend points [list $inst $x $y]
  }
  if {$axis eq "x"} {
    set along 1
    set across 2
  } else {
    set along 2
    set across 1
  }
  set points [lsort -integer -index $across $points]
  set half [expr {[llength $points] / 2}]
  set out  [lsort -integer -index $along [lrange $points 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $along [lrange $points $half end]]
  set order {}
  foreach point [concat $out $back] {
    lappend order [lindex $point 0]
  }
  return $order
}

proc place_first_stages {order} {
  global ahead
  set result {}
  foreach inst $order {
    if {[info exists ahead($inst)]} {
      lappend result {*}$ahead($inst)
    }
    lappend result $inst
  }
  return $result
}

# Symbol domain: strips of equal flop count from south to north, each folded
# east and back west toward the scan pins at the south-west corner.
set symbol_flops {}
set ring_flops {}
foreach inst $flops {
  if {[info exists second_stage($inst)]} {
    continue
  }
  if {$domain($inst) eq $scan(symbol_clock)} {
    lappend symbol_flops [list $inst {*}[location $inst]]
  } else {
    lappend ring_flops $inst
  }
}
set symbol_flops [lsort -integer -index 2 $symbol_flops]

set count  0
foreach inst $flops {
  if {$domain($inst) eq $scan(symbol_clock)} {
    incr count
  }
}
set base   [expr {$count / $scan(symbol_chains)}]
set extra  [expr {$count % $scan(symbol_chains)}]

# Chain sizes count the first stages, which join the strip of their anchor,
# so a strip ends that many flops early. The last strip takes the rest.
set start 0
for {set chain 0} {$chain < $scan(symbol_chains)} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == $scan(symbol_chains) - 1} {
    set size [expr {$count}]
  }
  set members {}
  set taken 0
  set index $start
  while {$taken < $size && $index < [llength $symbol_flops]} {
    set inst [lindex [lindex $symbol_flops $index] 0]
    lappend members $inst
    incr taken
    if {[info exists ahead($inst)]} {
      incr taken [llength $ahead($inst)]
    }
    incr index
  }
  set start $index
  set chains($chain) [place_first_stages [fold_order $members x]]
}

# Ring domain: one chain folded south and back north toward its pins in the
# north middle channel.
set chains($scan(ring_chain)) [place_first_stages [fold_order $ring_flops y]]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set buffer_master [$db findMaster $scan(buffer_cell)]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $build_dir/place/scan_chains.txt w]
puts $chain_file "# chain position domain instance"

foreach chain [lsort -integer [array names chains]] {
  set order $chains($chain)
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    $scan_data disconnect
    $scan_data connect $previous
    $scan_enable disconnect
    $scan_enable connect $enable_net
    set previous [[$inst findITerm Q] getNet]
    puts $chain_file "$chain $position $domain($inst) [$inst getName]"
    incr position
  }

  # The RTL ties every scan output low through a buffer. That driver and its
  # net go, or the port would have two drivers once the net is written out
  # under the port's name.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        error "scan_out\[$chain\]: [$driver getName] reads the tie-off net"
      }
      if {![regexp {__(buf|conb)_} [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\]: driven by [$driver getName], which is no tie-off"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie_net
  }

  # The last flop drives the scan output through a buffer of its own, which
  # keeps the port's load off the functional net.
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buf_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [expr {5 * [$block getDefUnits]}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [$pin_box xMin]))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [$pin_box yMin]))}]
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}
close $chain_file

# Ties left without loads, the scan tie and those of the scan outputs, go.
foreach inst [$block getInsts] {
  if {![string match "*conb*" [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# ---------------------------------------------------------------------------
# scan_en buffer tree
# ---------------------------------------------------------------------------

# Loads are cut in halves along the longer side of their box until a group
# fits one buffer; each group gets a buffer at its centre, and the buffers'
# inputs are grouped again until the port drives few enough.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $items $half end] $limit]]
}

set level 0
set buffer_count 0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[location [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $scan(buffer_fanout)} {
    break
  }
  incr level
  foreach group [split_groups $loads $scan(buffer_fanout)] {
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$buffer_count"]
    set net [odb::dbNet_create $block "scan_en_${level}_$buffer_count"]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts "scan_en tree: $buffer_count buffers in $level levels, port fanout [llength $loads]"
