# ===========================================================================
# clock_plan.tcl : skew plan sinks, clock arrivals and cell areas
# ===========================================================================

# ---------------------------------------------------------------------------
# Skew plan
# ---------------------------------------------------------------------------

proc plan_rows {table} {
  lrange $table 1 end
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# One entry for each planned sink, with its label, sink clock pins,
# reference clock pins, and offset and tolerance in ns.
proc resolve_skew_plan {macros registers} {
  set block [ord::get_db_block]
  set entries {}

  foreach row [plan_rows $macros] {
    lassign $row master clock_pin data_pins offset tolerance
    set found 0
    foreach inst [lsort -command compare_inst_names [$block getInsts]] {
      if {[[$inst getMaster] getName] ne $master} { continue }
      incr found
      set name [$inst getName]
      set ends [get_fanout -from [get_pins $name/$data_pins] -endpoints_only]
      set cells {}
      foreach pin $ends {
        if {[get_property $pin is_port]} { continue }
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] ne $name} { lappend cells $cell }
      }
      set reference [register_clock_pins [lsort -unique $cells]]
      if {[llength $reference] == 0} {
        error "skew plan: $name/$data_pins reaches no register"
      }
      lappend entries [dict create label $name sinks [get_pins $name/$clock_pin] \
                         reference $reference offset $offset tolerance $tolerance]
    }
    if {$found == 0} { error "skew plan: no instance of $master" }
  }

  foreach row [plan_rows $registers] {
    lassign $row pattern reference_pattern offset tolerance
    set sinks [register_clock_pins [get_cells $pattern]]
    set reference [register_clock_pins [get_cells $reference_pattern]]
    if {[llength $sinks] == 0 || [llength $reference] == 0} {
      error "skew plan: $pattern or $reference_pattern matches no register"
    }
    lappend entries [dict create label $pattern sinks $sinks \
                       reference $reference offset $offset tolerance $tolerance]
  }
  return $entries
}

proc achieved_offset {entry scene} {
  set sink [lindex [dict get $entry sinks] 0]
  expr {[clock_arrival $sink $scene] - [mean_arrival [dict get $entry reference] $scene]}
}

# Offsets further from plan than their tolerance, or than the width given
proc offset_misses {entries scene {width ""}} {
  set misses 0
  foreach entry $entries {
    set allowed [expr {$width eq "" ? [dict get $entry tolerance] : $width}]
    if {abs([achieved_offset $entry $scene] - [dict get $entry offset]) > $allowed} {
      incr misses
    }
  }
  return $misses
}

# Masters that may drive a planned sink, tried in turn by the clock and ECO
# stages
set sink_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
}

proc compare_inst_names {a b} {
  string compare [$a getName] [$b getName]
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Late arrival of the rising edge of the symbol clock at a pin in one
# scene, derates included. The timer's pin property gives the worst scene
# only, so the scene's own report is read.
proc clock_arrival {pin scene {clock clk_sym}} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "no arrival of $clock at [get_full_name $pin] in $scene"
  }
  return $late
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

proc latest_arrival {pins scene} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [clock_arrival $pin $scene])}]
  }
  return $latest
}

# Worst setup slack, total negative setup slack and worst hold slack of a
# scene, in ns (the timer answers in seconds)
proc scene_timing {name} {
  set scene [sta::find_scene $name]
  format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $name \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}]
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

proc dbu_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard cells without fill, decap and taps.
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} { continue }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { continue }
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} { continue }
    set area [expr {$area + [dbu_area $inst]}]
  }
  return $area
}

proc listed_cell_area {names} {
  set block [ord::get_db_block]
  set area 0.0
  set present 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { continue }
    incr present
    set area [expr {$area + [dbu_area $inst]}]
  }
  list $present $area
}
