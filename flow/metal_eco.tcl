# ===========================================================================
# metal_eco.tcl : metal-only functional change from spare cells
# ===========================================================================

read_db $::env(PDVC_START)
set pdvc_scenes {ss ff}
source flow/setup.tcl
source flow/clock_plan.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set change   $::env(PDVC_CHANGE)
set plan     [expr {[info exists ::env(PDVC_PLAN)] ? $::env(PDVC_PLAN) : "$change.plan"}]
set out_dir  $build_dir/eco
file mkdir $out_dir $build_dir/reports
set report [open $build_dir/reports/metal_eco.rpt w]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tag   [file tail $change]

proc note {text} {
  puts $text
  puts $::report $text
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---------------------------------------------------------------------------
# Nets that the change joins
# ---------------------------------------------------------------------------

write_verilog $out_dir/release.v
exec python3 flow/eco_nets.py find $change.py $corner_lib(ss) $out_dir/release.v $out_dir/roles.tsv >@ stdout

set roots [dict create]
set members [dict create]
set handle [open $out_dir/roles.tsv]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign [split $line "\t"] family polarity net kind driver
  dict lappend members $family$polarity $net
  if {$kind eq "root"} {
    dict set roots $family [list $polarity $net $driver]
  }
}
close $handle

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

set gates {}
set cut [dict create]
set stages [dict create]
set locals [dict create]
set handle [open $plan]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "cut" && [llength $fields] in {3 4}} {
    dict set stages [lindex $fields 1] [lindex $fields 2]
    if {[llength $fields] == 4} {
      if {![regexp {^local=([0-9.]+)$} [lindex $fields 3] -> local]} { error "plan line not understood: $line" }
      dict set locals [lindex $fields 1] $local
    }
    continue
  }
  if {[lindex $fields 0] ne "gate" || [llength $fields] < 5} {
    error "plan line not understood: $line"
  }
  set pins [dict create]
  set near ""
  foreach field [lrange $fields 3 end] {
    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $field -> key value]} {
      error "plan field not understood: $field"
    }
    if {$key eq "near"} { set near $value } else { dict set pins $key $value }
  }
  if {$near eq "" || ![dict exists $roots $near]} {
    error "gate [lindex $fields 1] has no known near role"
  }
  foreach value [dict values $pins] {
    if {[regexp {^new:(\w+)([+-])$} $value -> family polarity]} {
      if {![dict exists $roots $family]} { error "no role $family" }
      dict set cut $family $polarity
    }
  }
  lappend gates [list [lindex $fields 1] [lindex $fields 2] $pins $near]
}
close $handle

# Each cut family is cut at a stage of its chain from the root: the nets that follow
# the root through one load each, every one a member of the family. The cut net keeps
# its name and loads, and its old driver moves to the net <tag>_<family>_old.
set chains [dict create]
dict for {family polarity} $cut {
  set family_nets {}
  foreach key [dict keys $members $family?] { lappend family_nets {*}[dict get $members $key] }
  set net [lindex [dict get $roots $family] 1]
  set chain [list [list $net [lindex [dict get $roots $family] 0]]]
  while {1} {
    set loads [lmap iterm [[$block findNet $net] getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1} { break }
    set next ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set next [[$iterm getNet] getName] }
    }
    if {$next eq "" || [lsearch -exact $family_nets $next] < 0} { break }
    set plus [expr {[dict exists $members $family+] ? [dict get $members $family+] : {}}]
    lappend chain [list $next [expr {[lsearch -exact $plus $next] >= 0 ? "+" : "-"}]]
    set net $next
  }
  set stage [expr {[dict exists $stages $family] ? [dict get $stages $family] : 0}]
  if {$stage >= [llength $chain]} { error "$family has no stage $stage on its chain" }
  set chain [lrange $chain 0 $stage]
  if {[lindex $chain end 1] ne $polarity} {
    error "new:$family$polarity: stage $stage of $family is [lindex $chain end 1]"
  }
  dict set chains $family $chain
}

# Every new signal that a gate reads is driven by exactly one gate of the plan
set outputs_of {X Y Q GCLK}
set drivers_of [dict create]
foreach gate $gates {
  dict for {pin value} [lindex $gate 2] {
    if {$pin in $outputs_of} { dict lappend drivers_of $value [lindex $gate 0] }
  }
}
foreach gate $gates {
  dict for {pin value} [lindex $gate 2] {
    if {$pin in $outputs_of || [regexp {^new:} $value]} { continue }
    if {[regexp {^(\w+)([+-])$} $value -> family] && [dict exists $roots $family]} { continue }
    if {![dict exists $drivers_of $value] || [llength [dict get $drivers_of $value]] != 1} {
      error "gate [lindex $gate 0] reads $value, which no role names and no single gate of the plan drives"
    }
  }
}

# A signal of the plan as a net name
proc signal_net {value} {
  if {[regexp {^new:(\w+)([+-])$} $value -> family polarity]} {
    return [lindex [dict get $::chains $family] end 0]
  }
  if {[regexp {^(\w+)([+-])$} $value -> family polarity] && [dict exists $::roots $family]} {
    if {[dict exists $::chains $family]} {
      # the cut net's old driver, else the root, ahead of the cut in either case
      set chain [dict get $::chains $family]
      if {[lindex $chain end 1] eq $polarity} { return eco_${::tag}_${family}_old }
      foreach stage $chain {
        if {[lindex $stage 1] eq $polarity} { return [lindex $stage 0] }
      }
      error "$value: no net of that polarity ahead of the cut"
    }
    lassign [dict get $::roots $family] root_polarity root_net
    if {$polarity eq $root_polarity} { return $root_net }
    if {[dict exists $::members $family$polarity]} { return [lindex [dict get $::members $family$polarity] 0] }
    error "no net carries $value"
  }
  return eco_${::tag}_$value
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# Free spares by master, with their places
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^$spare(prefix)_c\\d+_(\\w+)_\\d+\$" $name -> kind]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
  }
  if {!$used} { dict lappend free $kind $inst }
}

proc nearest_spare {kind x y} {
  set best ""
  set distance 1e9
  foreach inst [dict get $::free $kind] {
    lassign [center $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $distance} { set best $inst; set distance $d }
  }
  if {$best eq ""} { error "no free spare $kind" }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  list $best $distance
}

proc get_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

global_route -start_incremental

# Each cut root keeps its name and its loads; its old driver moves to a net of its own
dict for {family chain} $chains {
  set cut_net [$block findNet [lindex $chain end 0]]
  foreach iterm [$cut_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [center [$driver getInst]] dx dy
  $driver disconnect
  $driver connect [get_net eco_${tag}_${family}_old]
  note "cut $family at [lindex $chain end 0], stage [expr {[llength $chain] - 1}]"

  # Loads beside the old driver that do not feed the change's registers keep the old signal
  if {[dict exists $locals $family]} {
    foreach iterm [$cut_net getITerms] {
      lassign [center [$iterm getInst]] lx ly
      if {[$iterm isInputSignal] && abs($lx - $dx) + abs($ly - $dy) <= [dict get $locals $family]} {
        $iterm disconnect
        $iterm connect [get_net eco_${tag}_${family}_old]
        note "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps the old $family"
      }
    }
  }
}

set edits [open $out_dir/edits.tsv w]
puts $edits "# Made by flow/metal_eco.tcl from $plan"
puts $edits "# gate\tspare\tmaster\tnear\tdistance_um\tpins"
foreach gate $gates {
  lassign $gate name kind pins near
  set driver [$block findInst [lindex [dict get $roots $near] 2]]
  lassign [center $driver] x y
  if {[string match "$spare(prefix)_*" $kind]} {
    set inst [$block findInst $kind]
    if {$inst eq "NULL" || ![regexp "^$spare(prefix)_c\\d+_(\\w+)_\\d+\$" $kind -> master]
        || [lsearch -exact [dict get $free $master] $inst] < 0} {
      error "$kind is not a free spare"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    set kind $master
  } else {
    lassign [nearest_spare $kind $x $y] inst distance
  }
  $inst setDoNotTouch 0
  set connections {}
  dict for {pin value} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$kind has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      # An output's own stub net is left with no pin
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    set net [signal_net $value]
    $iterm connect [get_net $net]
    lappend connections $pin=$net
  }
  $inst setDoNotTouch 1
  puts $edits [format "%s\t%s\t%s\t%s\t%.1f\t%s" $name [$inst getName] $kind $near $distance [join $connections " "]]
  note [format "%-14s %-28s %6.1f um from %s" $name [$inst getName] $distance $near]
}
close $edits

# Tie nets keep their own flag
foreach net [$block getNets] {
  if {[string match "$spare(prefix)_c*_low" [$net getName]] || [string match "$spare(prefix)_c*_high" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Every net whose pins changed is routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
  }
}
note "[llength $rerouted] nets with changed pins: [join $rerouted { }]"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
global_connect
check_placement

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/changed.v
note "detailed route: $violations violations, $antennas antenna violations"

# ---------------------------------------------------------------------------
# Function of the changed netlist
# ---------------------------------------------------------------------------

set status [catch {exec python3 flow/eco_nets.py check $change.py $corner_lib(ss) \
                      $out_dir/release.v $out_dir/changed.v $out_dir/function.rpt} result]
note $result
if {$status} { error "the changed netlist does not give the change's next state" }

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

extract_corners $pdvc_scenes $out_dir/after
foreach scene $pdvc_scenes {
  note "after, [scene_timing $scene]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
note "electrical: [llength [lsearch -all -regexp [split [read [set h [open $out_dir/electrical.rpt]]] \n] {VIOLATED}]] violations, $out_dir/electrical.rpt"
close $h
set through {}
foreach line [lrange [split [read [set h [open $out_dir/edits.tsv]]] "\n"] 2 end] {
  if {$line ne ""} { lappend through [lindex [split $line "\t"] 1] }
}
close $h
foreach inst $through {
  set pins [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  foreach scene $pdvc_scenes delay {max min} {
    set path [find_timing_paths -through $pins -path_delay $delay -scene $scene]
    if {[llength $path]} {
      note [format "changed path %-28s %s %s slack %.3f ns to %s" $inst $scene \
              [expr {$delay eq "max" ? "setup" : "hold"}] \
              [get_property [lindex $path 0] slack] \
              [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
  }
}
close $report
if {$violations > 0 || $antennas > 0} {
  error "routing left $violations violations and $antennas antenna violations"
}
