# ===========================================================================
# held_route.tcl : routing of changed nets onto held pin contacts
# ===========================================================================

set held_dir  $::env(PDVC_HELD)
set threads   [expr {[info exists ::env(PDVC_THREADS)] ? $::env(PDVC_THREADS) : 4}]
set_thread_count $threads
source $::env(PDVC_HOOKS)

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDVC_SRAM_LEF)
read_def $held_dir/base.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set report [open $held_dir/held_route.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# ---------------------------------------------------------------------------
# Changed nets and held contacts
# ---------------------------------------------------------------------------

set changed [dict create]
set handle [open $held_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

set held {}
set handle [open $held_dir/held.tsv]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lappend held [split $line "\t"]
}
close $handle

# ---------------------------------------------------------------------------
# Other nets as special wires
# ---------------------------------------------------------------------------

# Every net that keeps its pins becomes special, its wires copied shape by
# shape with the wire ends and patches as the decoder gives them. The
# router then takes them as fixed obstacles. Routed nets left as they are
# may be moved to make way for new wires, and the router stalls on FIXED wires.
set start [clock milliseconds]
set converted 0
set shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  incr converted
}
note [format "special nets: %d, %d shapes, %.1f s" $converted $shapes \
        [expr {([clock milliseconds] - $start) / 1000.0}]]

# ---------------------------------------------------------------------------
# Held contacts as block pins
# ---------------------------------------------------------------------------

# The router lands on the met1 enclosure of each held contact, so the li1
# and mcon shapes of the contact stay those of the start layout. Pins that
# had no contact stay cell pins and get a contact from the router. A pin
# left alone on its net keeps its contact with a met1 patch of the least
# area, which the pin box covers so that new wires keep clear of it.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set count 0
set pins_done [dict create]
foreach entry $held {
  lassign $entry name inst_name pin_name via_name x y owner patch
  set net [$block findNet $name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$net eq "NULL" || $iterm eq "NULL"} { error "held pin $inst_name/$pin_name of $name not found" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  set key $inst_name/$pin_name
  if {![dict exists $pins_done $key]} {
    set bterm [odb::dbBTerm_create $net held_[incr count]]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    dict set pins_done $key $bterm
  }
  set bpin [odb::dbBPin_create [dict get $pins_done $key]]
  set via [$tech findVia $via_name]
  if {$via eq "NULL"} { error "via $via_name is not in the technology" }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne "met1"} { continue }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$patch ne ""} { set rect $patch }
    lassign $rect x1 y1 x2 y2
    odb::dbBox_create $bpin [$box getTechLayer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
  $bpin setPlacementStatus FIRM
}
note "held pins: [dict size $pins_done] as block pins with [llength $held] contacts"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set_routing_layers -signal met1-met4

# The held pins hide their gates from the router, which then sees no antenna
# on them. Nets that the check after the splice finds in violation are routed
# again above met1, apart from the ways into their pins.
if {[info exists ::env(PDVC_HELD_UPPER)] && [file exists $::env(PDVC_HELD_UPPER)]} {
  set handle [open $::env(PDVC_HELD_UPPER)]
  set upper [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $upper]} {
    keep_above_met1 [get_nets $upper]
    note "routed above met1: [join $upper { }]"
  }
}

set start [clock milliseconds]
global_route -critical_nets_percentage 0 -guide_file $held_dir/held.guide \
  -congestion_report_file $held_dir/congestion.rpt
note [format "global route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set start [clock milliseconds]
set violations [route_changed_nets $held_dir/held_drc.rpt]
note [format "detailed route: %d violations, %.1f s" $violations \
        [expr {([clock milliseconds] - $start) / 1000.0}]]

# Patches that are odd in both directions cannot be written as special
# paths, and only the changed nets are taken from this DEF.
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} { continue }
  foreach special_wire [$net getSWires] { odb::dbSWire_destroy $special_wire }
}
write_def $held_dir/routed.def
close $report
