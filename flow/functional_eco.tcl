# ===========================================================================
# functional_eco.tcl : functional patch on a signed-off layout
# ===========================================================================

read_db $::env(PDVC_START)
set pdvc_scenes {ss ff}
source flow/setup.tcl
source flow/skew_plan.tcl
source flow/clock_plan.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir $build_dir/patch
file mkdir $out_dir $build_dir/reports $build_dir/place
set report [open $build_dir/reports/patch.rpt w]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc note {text} {
  puts $text
  puts $::report $text
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

extract_corners $pdvc_scenes $out_dir/start
foreach scene $pdvc_scenes {
  note "start, [scene_timing $scene]"
}

remove_fillers

set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set round_pins   $before_pins
set round_places $before_places
global_route -start_incremental

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# The patch names nets by a driver that the layout has (a cell pin or a
# port), by a cell that the patch adds, or by the pin of an old register
# whose net a new register's clock or reset joins.
set net_count 0
proc driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}

proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "patch names port $name, which the layout lacks"
      }
      return [$bterm getNet]
    }
    pin - new {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "patch names cell $name, which the layout lacks"
      }
      return [driven_net $inst $pin]
    }
    like {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "patch names the $pin net of $name, which the layout lacks"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "patch reference $reference not understood"
}

proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master -> kind drive]} {
    error "no scan twin for $master"
  }
  return sky130_fd_sc_hd__s${kind}_$drive
}

# The patch comes from the two synthesized netlists and the layout's cells
set handle [open $out_dir/cells.tsv w]
foreach inst [$block getInsts] {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle
set summary [exec python3 flow/eco_diff.py $::env(PDVC_OLD_NETLIST) $::env(PDVC_NEW_NETLIST) \
               $out_dir/cells.tsv $out_dir/edits.tsv $corner_lib(ss) $out_dir/patched.v]
foreach line [split $summary "\n"] {
  if {![string match "  *" $line]} { note "diff: $line" }
}

set added_cells {}
set added_registers {}
set cut_drivers {}
set endpoints {}
set removed_registers {}
set handle [open $out_dir/edits.tsv]
set edits [split [read $handle] "\n"]
close $handle

# Cells first, so that every reference finds its driver
foreach line $edits {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      odb::dbInst_create $block [$db findMaster $master] $name
      lappend added_cells $name
    }
    register {
      lassign $fields - name master
      odb::dbInst_create $block [$db findMaster [scan_twin $master]] $name
      lappend added_registers $name
    }
    connect - endpoint - port - remove {}
    default {
      error "patch line not understood: $line"
    }
  }
}

foreach line $edits {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    connect {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      $iterm connect [patch_net $reference]
    }
    endpoint {
      lassign $fields - name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch names register $name, which the layout lacks"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        foreach other [$old_net getITerms] {
          if {[$other isOutputSignal]} { lappend cut_drivers [[$other getInst] getName] }
        }
      }
      $iterm disconnect
      $iterm connect [patch_net $reference]
      lappend endpoints "$name/$pin"
    }
    port {
      error "the patch changes output port [lindex $fields 1], which this stage does not handle"
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {$load ne $iterm && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
              error "removed register [$inst getName] still drives [[$load getInst] getName]"
            }
          }
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} { continue }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend cut_drivers [[$other getInst] getName] }
        }
      }
      lappend removed_registers [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
note "patch: [llength $added_cells] cells and [llength $added_registers] registers added,\
  [llength $endpoints] register inputs moved, [llength $removed_registers] registers removed"

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

# A cell whose outputs drive nothing is removed, until none is left. Clock
# tree cells, taps and macros stay, and antenna diodes go with their net.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 0
  }
  set name [$master getName]
  expr {![string match *diode* $name] && ![string match *tapvpwr* $name]
        && ![regexp {__(s?e?df|dl|sdl)} $name]}
}

proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set removed_cells {}
set candidates [lsort -unique $cut_drivers]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_logic $inst] || [drives_something $inst]} { continue }
    if {$name in $added_cells} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} { odb::dbInst_destroy [$load getInst] }
        }
        odb::dbNet_destroy $net
      } else {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend next [[$other getInst] getName] }
        }
      }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
  }
  set candidates [lsort -unique $next]
}
note "dead logic: [llength $removed_cells] cells removed"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the centre of the cells it connects to, new cells
# taking the places that earlier passes gave them, and is then legalized
# with every other cell locked.
set new_cells [concat $added_cells $added_registers]
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        set key [$neighbour getName]
        if {[dict exists $placed $key]} {
          lassign [dict get $placed $key] x y
        } elseif {[dict exists $before_places $key] && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          lassign [location $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set placed $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set unplaced 0
foreach name $new_cells {
  set inst [$block findInst $name]
  if {![dict exists $placed $name]} {
    incr unplaced
    continue
  }
  lassign [dict get $placed $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
  error "$unplaced new cells have no placed neighbour"
}

proc hold_old_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $::before_places $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_old_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# New cells keep a site free on each side, because the patch lands among
# old cells and wires, and the router met too few pin accesses where new
# cells abutted there (run 15).
proc pad_new_cells {} {
  pad_cells
  set names {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before_places [$inst getName]] && [[$inst getMaster] isCore]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
  }
}

proc legalize_new {} {
  set held [hold_old_cells]
  pad_new_cells
  detailed_placement
  release_old_cells $held
}

# Placed by their neighbours alone, the new cells stood in one clump that
# the router could not wire. Global placement spreads them over the free
# sites around their neighbours while every old cell stays locked. Started
# from the places of old cells of the same function and spread at a density
# of 0.6 or 0.7, the patch came out 0.2 to 1.6 ns slower once routed (run 18).
set held [hold_old_cells]
pad_new_cells
global_placement -skip_initial_place -skip_io -timing_driven -density 0.4
detailed_placement
release_old_cells $held

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ---------------------------------------------------------------------------

# The patch hangs a new register's clock, reset and scan enable on the root
# net of its tree. Each is moved to the leaf net of the nearest old register
# whose same pin has that root, found through buffers and inverters with the
# same polarity.
proc tree_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(clk)?inv_\d+$} $master]} {
      incr inversions
    } elseif {![regexp {__(clk)?buf_\d+$} $master]} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set old_registers {}
foreach inst [$block getInsts] {
  if {[regexp {__s?e?df} [[$inst getMaster] getName]] && [dict exists $before_places [$inst getName]]} {
    lappend old_registers [list $inst {*}[location $inst]]
  }
}

set roots [dict create]
proc cached_root {net} {
  set name [$net getName]
  if {![dict exists $::roots $name]} {
    dict set ::roots $name [tree_root $net]
  }
  dict get $::roots $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The leaf net of a nearby old register whose same pin has the same root.
# A reset or scan enable pin joins it. For a clock pin the leaf whose buffer
# is nearest is returned, among the leaves of the six nearest such registers.
proc nearest_leaf {inst pin} {
  set iterm [$inst findITerm $pin]
  set root [cached_root [$iterm getNet]]
  lassign [location $inst] x y
  set ranked {}
  foreach entry $::old_registers {
    lassign $entry other ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set leaves {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set other_iterm [[lindex $entry 1] findITerm $pin]
    if {$other_iterm eq "NULL" || [$other_iterm getNet] eq "NULL"} { continue }
    if {[cached_root [$other_iterm getNet]] ne $root} { continue }
    set leaf [$other_iterm getNet]
    if {$pin ne "CLK"} {
      $iterm disconnect
      $iterm connect $leaf
      return $leaf
    }
    if {[lsearch -exact $leaves $leaf] < 0} {
      lappend leaves $leaf
    }
    if {[llength $leaves] >= 6} { break }
  }
  if {[llength $leaves] == 0} {
    error "no old register shares the $pin root of [$inst getName]"
  }
  # Leaves whose buffer hangs on a net that clocks an SRAM are passed over
  # where another is at hand, so that the SRAM's offset keeps its place
  set kept {}
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver ne "" && [[[$driver findITerm A] getNet] getName] ni $::sram_clock_nets} {
      lappend kept $leaf
    }
  }
  if {[llength $kept] > 0} {
    set leaves $kept
  }
  set best [lindex $leaves 0]
  set best_distance -1
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq ""} { continue }
    lassign [location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# The clock nets on the way to each SRAM's clock pin, three levels up
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm clk0]
  if {$iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    lappend sram_clock_nets [$net getName]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { break }
    set net [[$driver findITerm A] getNet]
  }
}

set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set clock_groups [dict create]
foreach name $added_registers {
  set inst [$block findInst $name]
  [$inst findITerm SCE] connect $enable_net
  foreach pin {RESET_B SET_B SCE} {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      nearest_leaf $inst $pin
    }
  }
  dict lappend clock_groups [[nearest_leaf $inst CLK] getName] $inst
}

# The new registers get leaf buffers of their own, so that release 1.0's
# leaves keep their loads. Joined to the old leaves, two new registers a
# leaf broke the 150 ps clock slew at tt on seven pins and moved two SRAM
# offsets outside the aim (run 17). Each new leaf buffer hangs on the input
# net of the buffer of the old leaf nearest its registers, with that
# buffer's polarity, as a clkinv_4 or clkbuf_4 for up to four registers and
# a clkinv_8 or clkbuf_8 for more (a clkinv_4 on nine registers reached
# 0.26 ns of slew at ss, over the tt limit of 150 ps, in run 18), and passes
# over the nets
# that clock an SRAM. Twins of the old leaf buffers, up to inv_16, loaded
# those nets, and the one above u_intake1's bank b came out 0.03 ns slower,
# the bank's offset 0.09 ns later in all (run 18). The registers under one input net are gathered from
# the west, each group taking up to twelve that lie within 100 um of its
# first.
set clock_cells {}
set leaf_size 12
set leaf_span [expr {100 * $dbu}]
set parents [dict create]
dict for {leaf_name registers} $clock_groups {
  set driver [net_driver [$block findNet $leaf_name]]
  set key [list [[[$driver findITerm A] getNet] getName] [[$driver getMaster] getName]]
  foreach inst $registers {
    dict lappend parents $key $inst
  }
}
dict for {key registers} $parents {
  lassign $key parent_name master_name
  set left [lsort -integer -index 1 [lmap inst $registers {concat [list $inst] [location $inst]}]]
  while {[llength $left] > 0} {
    lassign [lindex $left 0] - first_x first_y
    set ranked [lsort -integer -index 0 [lmap entry $left {
      lassign $entry inst x y
      list [expr {abs($x - $first_x) + abs($y - $first_y)}] $entry
    }]]
    set group {}
    foreach entry $ranked {
      if {[llength $group] >= $leaf_size || [lindex $entry 0] > $leaf_span} { break }
      lappend group [lindex $entry 1]
    }
    set rest {}
    foreach entry $left {
      if {$entry ni $group} { lappend rest $entry }
    }
    set left $rest

    set name clk_eco_leaf_[llength $clock_cells]
    set drive [expr {[llength $group] > 4 ? 8 : 4}]
    if {[regexp {inv} $master_name]} {
      set master [$db findMaster sky130_fd_sc_hd__clkinv_$drive]
    } else {
      set master [$db findMaster sky130_fd_sc_hd__clkbuf_$drive]
    }
    set cell [odb::dbInst_create $block $master $name]
    # The net takes a name of its own, since a netlist cannot give a cell
    # and a wire one name (run 18)
    set net [odb::dbNet_create $block clknet_eco_leaf_[llength $clock_cells]]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$block findNet $parent_name]
    [$cell findITerm [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry inst x y
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    lappend clock_cells $name
  }
}
set_dont_touch [get_cells $clock_cells]
note "clock: [llength $clock_cells] leaf buffers for [llength $added_registers] new registers"
legalize_new

# ---------------------------------------------------------------------------
# Loop offsets
# ---------------------------------------------------------------------------

# Registers that the skew plan of the ECO clocks late get a delay cell on
# each leaf net that they share. The cells are trimmed on the extracted
# layout, since global routes put these sinks up to 0.12 ns off (run 18).
source $::env(PDVC_SKEW_PLAN)
set loop_plan [resolve_skew_plan {{master clock_pin data_pins offset tolerance}} $skew_plan_registers]
set loop_cells {}
set loop_entries {}
set loop_sinks {}
proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [location [[sta::sta_to_db_pin $pin] getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {double($sum_x) / [llength $pins] / $::dbu}] [expr {double($sum_y) / [llength $pins] / $::dbu}]
}
set loop_group 4
foreach entry $loop_plan {
  set groups [dict create]
  foreach pin [dict get $entry sinks] {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    lappend loop_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  # Four registers a delay cell at most, taken from the west, so that a delay
  # cell keeps the clock slew limit: with up to ten on one cell, 27 clock
  # pins came out over 150 ps at tt (run 18)
  dict for {leaf pins} $groups {
    set ordered [lsort -real -index 0 [lmap pin $pins {list [lindex [pins_centre [list $pin]] 0] $pin}]]
    for {set first 0} {$first < [llength $ordered]} {incr first $loop_group} {
      set chunk [lmap item [lrange $ordered $first [expr {$first + $loop_group - 1}]] {lindex $item 1}]
      set name clk_loop_[llength $loop_cells]
      set inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $chunk \
                  -location [pins_centre $chunk] -buffer_name $name -net_name $name]
      lappend loop_cells [get_full_name $inst]
      lappend loop_entries [list [get_full_name $inst] $chunk [dict get $entry reference] [dict get $entry offset]]
    }
  }
}
set_dont_touch [get_cells $loop_cells]
note "loop offsets: [llength $loop_cells] delay cells for [llength $loop_sinks] registers"
legalize_new

# ---------------------------------------------------------------------------
# Scan chain
# ---------------------------------------------------------------------------

# The new registers are shared out over the symbol-domain chains so that
# their lengths stay within one flop of each other. Each chain takes its share
# into the link whose flop lies nearest the new registers, in nearest-neighbour
# order, so that no scan link runs from the chain's end at the south edge to
# the combiner and back. Joined at the chains' ends, such links came out over
# the slew limit, since their old drivers are held as they were (run 15).
set handle [open $::env(PDVC_START_CHAINS)]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
array set chain_length {}
array set members {}
foreach line $chain_lines {
  if {[string index $line 0] eq "#"} { continue }
  # Split on spaces, since list parsing would drop the escapes in the names
  lassign [regexp -all -inline {\S+} $line] chain position domain name
  if {$domain ne $scan(symbol_clock)} { continue }
  incr chain_length($chain)
  lappend members($chain) $name
}
set chains [lsort -integer [array names chain_length]]
set total [llength $added_registers]
foreach chain $chains {
  incr total $chain_length($chain)
}
set base [expr {$total / [llength $chains]}]
set extra [expr {$total % [llength $chains]}]
array set share {}
foreach entry [lsort -integer -decreasing -index 1 [lmap chain $chains {list $chain $chain_length($chain)}]] {
  lassign $entry chain length
  set goal [expr {$base + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} { incr extra -1 }
  set share($chain) [expr {$goal - $length}]
  if {$share($chain) < 0} {
    error "chain $chain already holds more than $goal flops"
  }
}

# Centre of the new registers
set sum_x 0
set sum_y 0
foreach name $added_registers {
  lassign [location [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / max(1, [llength $added_registers])}]
set centre_y [expr {$sum_y / max(1, [llength $added_registers])}]

set remaining $added_registers
array set inserted {}
foreach chain $chains {
  set inserted($chain) {}
  if {$share($chain) == 0} { continue }

  # The link after the flop nearest the new registers, the last flop excluded
  set flops $members($chain)
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    lassign [location [$block findInst [lindex $flops $index]]] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set previous [$block findInst [lindex $flops $best]]
  set next [$block findInst [lindex $flops [expr {$best + 1}]]]
  set link [$next findITerm SCD]
  set tail_net [$link getNet]

  for {set count 0} {$count < $share($chain)} {incr count} {
    lassign [location $previous] px py
    set ranked [lsort -integer -index 0 [lmap name $remaining {
      lassign [location [$block findInst $name]] x y
      list [expr {abs($x - $px) + abs($y - $py)}] $name
    }]]
    set name [lindex $ranked 0 1]
    set remaining [lsearch -all -inline -not -exact $remaining $name]
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $tail_net
    set tail_net [driven_net $inst Q]
    lappend inserted($chain) $name
    set previous $inst
  }
  $link disconnect
  $link connect $tail_net
  set members($chain) [concat [lrange $flops 0 $best] $inserted($chain) [lrange $flops [expr {$best + 1}] end]]
  note "scan: chain $chain takes $share($chain) new registers after [lindex $flops $best], now [llength $members($chain)] flops"
}
if {[llength $remaining] > 0} {
  error "[llength $remaining] new registers left out of the chains"
}

# The chain list with the new registers in their places
set chain_file [open $build_dir/place/scan_chains.txt w]
set written {}
foreach line $chain_lines {
  set fields [regexp -all -inline {\S+} $line]
  if {[string index $line 0] eq "#" || [lindex $fields 2] ne $scan(symbol_clock)} {
    puts $chain_file $line
    continue
  }
  set chain [lindex $fields 0]
  if {$chain in $written} { continue }
  lappend written $chain
  set position 0
  foreach name $members($chain) {
    puts $chain_file "$chain $position $scan(symbol_clock) $name"
    incr position
  }
}
close $chain_file

# ---------------------------------------------------------------------------
# Route and repair
# ---------------------------------------------------------------------------

# Pins of every net and places of every cell, so that a round of edits
# reroutes only what it touched
proc snapshot {} {
  set ::round_pins [dict create]
  foreach net [$::block getNets] {
    dict set ::round_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set ::round_places [dict create]
  foreach inst [$::block getInsts] {
    dict set ::round_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Wires of every net whose pins changed or whose cells moved since the
# snapshot are rerouted
proc reroute_touched {} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::round_places $name] ||
        [dict get $::round_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      dict set moved $name 1
    }
  }
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set touched [expr {![dict exists $::round_pins $name] || [dict get $::round_pins $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Old cells whose master or place differs from the start
proc old_cells_changed {} {
  set resized 0
  set moved 0
  set removed 0
  dict for {name entry} $::before_places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
      continue
    }
    lassign $entry place master
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $place} { incr moved }
  }
  return "old cells: $resized resized, $moved moved, $removed removed"
}

proc cells_since {names} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before_places [$inst getName]] && [$inst getName] ni $names} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set rerouted [reroute_touched]
global_route -end_incremental
note "global route: $rerouted nets with wires rerouted"

# Old nets, the clock tree among them, keep the parasitics of the start's
# extraction, and only the patch's nets take estimates. With estimates on
# every net, the clock skew of the combiner came out about 0.5 ns kinder
# than on the extraction, and the weight paths that met on global routes
# missed by up to 1.1 ns once routed (run 15).
proc estimate_patch {} {
  estimate_parasitics -global_routing
  foreach scene $::pdvc_scenes {
    read_spef -corner $scene $::out_dir/start/$scene.spef
  }
}
estimate_patch
foreach scene $pdvc_scenes {
  note "patched, global routes, [scene_timing $scene]"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {capacitance slew fanout}


# Old cells keep their masters and places through repair. Repair mends slew
# and load, sizes the new cells and buffers their nets, and the buffers it
# places do not push old cells aside.
# The router's own repair settings, where make names a file of them
if {[info exists ::env(PDVC_REPAIR_SETTINGS)]} {
  source $::env(PDVC_REPAIR_SETTINGS)
}

proc repair_new {margin} {
  set touch {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch $inst
    }
  }
  set held [hold_old_cells]
  repair_design_with_scan
  repair_timing -setup -setup_margin $margin
  repair_timing -hold -hold_margin 0.05
  release_old_cells $held
  foreach inst $touch {
    $inst setDoNotTouch 0
  }
}

# Repair on the old nets' extraction and the new nets' estimates, aiming a
# little above zero for the step to detailed routes
set gr_margin 0.2
snapshot
global_route -start_incremental
repair_new $gr_margin
set repair_cells [cells_since [concat $new_cells $clock_cells $loop_cells]]
legalize_new
note "repair on global routes: [old_cells_changed]"
reroute_touched
global_route -end_incremental
note "repair on global routes: [llength $repair_cells] cells added"

# Rerouted long nets can break the antenna rule again, so the repair and
# the route repeat until the check is clean, three rounds at most.
proc route_clean {} {
  for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $::out_dir/drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::out_dir/antenna.rpt]
    if {$antennas == 0} { break }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    legalize_new
  }
  list [drt::detailed_route_num_drvs] $antennas
}
lassign [route_clean] violations antennas

# Delay cells are trimmed on the extracted layout, where their offsets read
# as sign-off reads them, and only where an offset lies outside the aim, so
# that the rounds settle: trimmed in every round, a few cells swapped their
# masters back and forth as the wires moved (run 18). The loop delay cells
# of the ECO may take any master of their list. An SRAM's delay cell of release 1.0 is trimmed only where the
# patch has moved its offset outside the aim, and only to masters of its own
# footprint, so that it keeps its place. The wires of the patch slowed the
# branch that clocks u_intake1's banks by 0.05 to 0.1 ns (run 18).
set loop_trim_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1
}
set sram_trim_cells {
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set capture_trim_cells {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set sram_plan [resolve_skew_plan $skew_plan_macros {{registers reference offset tolerance}}]
set trimmed_old {}

proc entry_offset {pins reference} {
  expr {[mean_arrival $pins ss] - [mean_arrival $reference ss]}
}

# The largest distance of a pin's offset from the target, since the clock
# check holds each pin to the aim: a group's mean within the aim left one
# weight register at 0.225 ns against 0.30 (run 18)
proc entry_error {pins reference target} {
  set mean [mean_arrival $reference ss]
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([clock_arrival $pin ss] - $mean - $target))}]
  }
  return $worst
}

# Worst slew at ss over the pins
proc pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A master that leaves the loop registers' clock slew at ss over this bound
# is passed over. Slews at ss came out 1.64 times those at tt, whose limit
# is 150 ps (run 18), so 0.2 ns at ss leaves about 30 ps in hand.
set trim_slew 0.2

# The master of the list that brings the offsets nearest their target, with
# the slew within the bound; returns 1 if the master changed
proc trim_cell {inst masters pins reference target {slew_bound 1e9}} {
  set start [[$inst getMaster] getName]
  set best $start
  set best_error [entry_error $pins $reference $target]
  if {[pins_slew $pins] > $slew_bound} {
    set best_error 1e9
  }
  foreach master $masters {
    $inst swapMaster [$::db findMaster $master]
    if {[pins_slew $pins] > $slew_bound} { continue }
    set error [entry_error $pins $reference $target]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [$::db findMaster $best]
  expr {$best ne $start}
}

proc trim_offsets {} {
  set changed 0
  foreach entry $::loop_entries {
    lassign $entry name pins reference planned
    set inst [$::block findInst $name]
    if {[entry_error $pins $reference $planned] > $::skew_plan_aim || [pins_slew $pins] > $::trim_slew} {
      $inst setDoNotTouch 0
      incr changed [trim_cell $inst $::loop_trim_cells $pins $reference $planned $::trim_slew]
      $inst setDoNotTouch 1
    }
    note [format "loop offset: %s, %s, %.3f ns, clock slew %.3f ns at ss" $name [[$inst getMaster] getName] \
            [entry_offset $pins $reference] [pins_slew $pins]]
  }
  foreach entry $::sram_plan {
    set pins      [dict get $entry sinks]
    set reference [dict get $entry reference]
    set planned   [dict get $entry offset]
    set offset    [entry_offset $pins $reference]
    if {abs($offset - $planned) <= $::skew_plan_aim} { continue }
    set driver [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {$driver ne "" && [[$driver getMaster] getName] in $::sram_trim_cells} {
      set masters $::sram_trim_cells
    } else {
      # Without a delay cell before the SRAM, the buffer that clocks all its
      # capture registers is trimmed among the clock buffers that fit its
      # place. The patch's wires put u_intake1's bank b, which has no delay
      # cell, 0.08 to 0.1 ns later against its capture registers (run 18).
      set drivers [lsort -unique [lmap pin $reference {
        [net_driver [[sta::sta_to_db_pin $pin] getNet]] getName
      }]]
      set driver [expr {[llength $drivers] == 1 ? [$::block findInst [lindex $drivers 0]] : ""}]
      if {$driver eq "" || ![regexp {__clkbuf_\d+$} [[$driver getMaster] getName]]} {
        note [format "SRAM offset: %s, %.3f ns, no delay cell or capture buffer to trim" [dict get $entry label] $offset]
        continue
      }
      set width [[$driver getMaster] getWidth]
      set masters {}
      foreach master $::capture_trim_cells {
        if {[[$::db findMaster $master] getWidth] <= $width} {
          lappend masters $master
        }
      }
    }
    # Release 1.0 holds its clock cells dont_touch, and they stay so
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    incr changed [trim_cell $driver $masters $pins $reference $planned]
    $driver setDoNotTouch $held
    if {[$driver getName] ni $::trimmed_old} {
      lappend ::trimmed_old [$driver getName]
    }
    note [format "SRAM offset: %s, %.3f ns, %s now %s, %.3f ns" [dict get $entry label] $offset \
            [$driver getName] [[$driver getMaster] getName] [entry_offset $pins $reference]]
  }
  return $changed
}

# Utilization as the floorplan check counts it: cells, taps and macros over
# the core, fillers and decaps left out
proc utilization {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$::block getCoreArea]
  expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}

# Area that the patch's cells can give back: cells that repair sized or
# buffered on estimated wires, and the synthesized cells of the patch, are
# made smaller where the extracted slack allows. Old cells keep their
# masters. The router takes the step back whole where it costs the worst
# path slack, as it did in each trial of run 18, and the patch kept within
# the floorplan check's 47 % by the price of area in repair instead.
proc recover_new {} {
  set touch {}
  foreach inst [$::block getInsts] {
    if {([dict exists $::before_places [$inst getName]] || [$inst getName] in $::clock_cells
         || [$inst getName] in $::loop_cells) && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch $inst
    }
  }
  # Buffers and delay cells on scan links, which function mode does not
  # time, keep their masters, so that shift keeps its hold
  foreach inst [$::block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} { continue }
    set net [$scan_in getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {__(buf|inv|dlygate|dlymetal|clkbuf|clkdlybuf)} [[$driver getMaster] getName]]} {
        break
      }
      if {![$driver isDoNotTouch]} {
        $driver setDoNotTouch 1
        lappend touch $driver
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set held [hold_old_cells]
  repair_timing -recover_power 100 -setup_margin $::recover_margin
  release_old_cells $held
  foreach inst $touch {
    $inst setDoNotTouch 0
  }
}

# Rounds on extracted wires, while a miss or a trim is left. Repair aims
# 0.2 ns above zero, since the new wires of a round move the slack again:
# aimed at 0.1 ns, the weight paths swung between -0.08 and -0.01 ns from
# round to round (run 18). The first round that meets timing with no trim
# left gives area back, on the paths whose slack is over that aim, and the
# rounds go on until timing is met after it. Given back in a round that
# missed, the area was taken back whole, since it cost the worst path slack
# (run 18).
set round_margin 0.2
set recover_margin $round_margin
set recovered 0
note [format "utilization before the extracted rounds: %.2f %%" [utilization]]
for {set round 1} {$round <= 8} {incr round} {
  extract_corners $pdvc_scenes $out_dir/routed
  snapshot
  global_route -start_incremental
  set trims [trim_offsets]
  set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
  set hold_wns  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
  # Slew and load limits on the extracted wires too: a repair cell of the
  # patch drove 1.06 ns of slew at ss into a register, against the limit of
  # 1 ns, where the global routes had kept it within (run 18)
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  note "routed, extracted, $trims delay cells trimmed, setup WNS [format %.3f $setup_wns] ns at ss,\
    hold WNS [format %.3f $hold_wns] ns at ff, $electrical slew and load violations"
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
  set met [expr {$setup_wns >= 0.0 && $hold_wns >= 0.0 && $electrical == 0 && $trims == 0}]
  if {$met && $recovered} {
    global_route -end_incremental
    break
  }
  if {$setup_wns < 0.0 || $hold_wns < 0.0 || $electrical > 0} {
    repair_new $round_margin
  } elseif {$met} {
    set recovered 1
    recover_new
    note [format "area recovery at a setup margin of %.2f ns: utilization %.2f %%" $recover_margin [utilization]]
  }
  legalize_new
  reroute_touched
  global_route -end_incremental
  lassign [route_clean] violations antennas
  set repair_cells [cells_since [concat $new_cells $clock_cells $loop_cells]]
  note "repair round $round on extracted wires: [llength $repair_cells] repair cells in all, [old_cells_changed]"
  note [format "utilization after round %d: %.2f %%" $round [utilization]]
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db  $out_dir/patch.odb
write_def $out_dir/patch.def

# ---------------------------------------------------------------------------
# Lists and results
# ---------------------------------------------------------------------------

proc write_list {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}
write_list $out_dir/hold_buffers.txt $repair_cells
write_list $out_dir/added.txt        [concat $new_cells $clock_cells $loop_cells $repair_cells]
# Every start cell that the patch, the sweep or repair took out
set gone {}
dict for {name entry} $before_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
write_list $out_dir/removed.txt      $gone
write_list $out_dir/registers.txt    $added_registers
write_list $out_dir/clock_cells.txt  [concat $clock_cells $loop_cells $loop_sinks $trimmed_old]

extract_corners $pdvc_scenes $out_dir/after
foreach scene $pdvc_scenes {
  note "after, extracted, [scene_timing $scene]"
}
note "detailed route: $violations violations, $antennas antenna violations"
close $report
