# ===========================================================================
# held_check.tcl : read-back, opens, antennas and rules of a held route
# ===========================================================================

set held_dir  $::env(PDVC_HELD)
set def_file  $::env(PDVC_HELD_DEF)
set out_dir   $::env(PDVC_HELD_CHECK)
set threads   [expr {[info exists ::env(PDVC_THREADS)] ? $::env(PDVC_THREADS) : 4}]
set_thread_count $threads
source $::env(PDVC_HOOKS)
file mkdir $out_dir

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDVC_SRAM_LEF)
read_def $def_file

set block [ord::get_db_block]
set report [open $out_dir/held_check.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

set changed {}
set handle [open $held_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in $def_file" }
  lappend changed $net
}
close $handle

# ---------------------------------------------------------------------------
# Opens of the changed nets
# ---------------------------------------------------------------------------

# Every shape of a net's wiring and every shape of its pins is a node. Shapes
# on one layer that touch are joined, and so are the layers of one via. A net
# passes when its pins and all of its wiring make one group.
proc find {index} {
  while {$::parent($index) != $index} {
    set ::parent($index) $::parent($::parent($index))
    set index $::parent($index)
  }
  return $index
}

proc join_nodes {a b} {
  set a [find $a]
  set b [find $b]
  if {$a != $b} { set ::parent($a) $b }
}

proc add_node {layer x1 y1 x2 y2} {
  set index [llength $::nodes]
  lappend ::nodes [list $layer $x1 $y1 $x2 $y2]
  set ::parent($index) $index
  return $index
}

set opens 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net $changed {
  set nodes {}
  array unset parent
  set pins {}

  foreach iterm [$net getITerms] {
    set first ""
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set index [add_node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$first eq ""} { set first $index } else { join_nodes $first $index }
    }
    if {$first eq ""} { error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shapes" }
    lappend pins $first
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set first ""
        foreach box [$via getBoxes] {
          set index [add_node [[$box getTechLayer] getName] \
                       [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {$first eq ""} { set first $index } else { join_nodes $first $index }
        }
      } else {
        set box [$shape getBox]
        add_node [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  set count [llength $nodes]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $nodes $a] layer_a ax1 ay1 ax2 ay2
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $nodes $b] layer_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        join_nodes $a $b
      }
    }
  }
  set groups [dict create]
  for {set a 0} {$a < $count} {incr a} { dict set groups [find $a] 1 }
  if {[dict size $groups] != 1} {
    incr opens
    set pin_groups [dict create]
    foreach pin $pins { dict set pin_groups [find $pin] 1 }
    note [format "open: %s, %d pins in %d groups, %d groups of wire and pins in all" \
            [$net getName] [llength $pins] [dict size $pin_groups] [dict size $groups]]
  }
}
note "opens: $opens of [llength $changed] changed nets"

# ---------------------------------------------------------------------------
# Wiring, antennas and rules
# ---------------------------------------------------------------------------

set wiring_faults [count_wiring_faults]
note "wiring faults: $wiring_faults in the whole design"

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
note "check_antennas: $antennas violations"

# Nets with a violation, for a second route that keeps them above met1
set violating {}
set handle [open $out_dir/antenna.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} { set current $name }
  if {[string match "*VIOLATED*" $line] && [lsearch -exact $violating $current] < 0} {
    lappend violating $current
  }
}
close $handle
set handle [open $out_dir/antenna_nets.txt w]
puts -nonewline $handle [join [lmap name $violating {string cat $name "\n"}] ""]
close $handle
if {[llength $violating]} { note "antenna nets: [join $violating { }]" }

set start [clock milliseconds]
set violations [count_rule_violations $out_dir/drc.rpt]
note [format "rule check: %d violations, %.1f s" $violations \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report

if {$opens > 0 || $antennas > 0 || $violations > 0} {
  error "held route check failed: $opens opens, $antennas antenna violations, $violations violations"
}
