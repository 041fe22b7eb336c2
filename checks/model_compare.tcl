# ===========================================================================
# model_compare.tcl : timing model against the flat routed block
# ===========================================================================

set corner    $::env(PDVC_CORNER)
set side      $::env(PDVC_COMPARE_SIDE)
set view_dir  $::env(PDVC_VIEW_DIR)
set work_dir  [expr {[info exists ::env(PDVC_COMPARE_DIR)] ? $::env(PDVC_COMPARE_DIR) : "$view_dir/compare"}]
set model     [expr {[info exists ::env(PDVC_MODEL)] ? $::env(PDVC_MODEL) : "$view_dir/pdvc_$corner.lib"}]
set flat_file $view_dir/compare/flat_$corner.tsv

# ---------------------------------------------------------------------------
# Conditions
# ---------------------------------------------------------------------------

# Both sides see the same port slew and loads. The slew lies between two
# index points of the model's tables, so that interpolation is exercised.
# The tolerance is derived in the Pabna-DVC integration notes, section 10.4.
set tolerance         0.025
set port_slew         0.15
set period(clk_sym)   11.904
set period(clk_ring)  40.0

set output_load {dec_* 0.015 ring_out_* 0.030 scan_out* 0.010}

# Port groups of the interface, each with the clocks that time it
set groups {
  branch       {br*}                                clk_sym
  decoder      {dec_*}                              clk_sym
  ring_in      {ring_in_*}                          clk_ring
  ring_out     {ring_out_*}                         clk_ring
  scan_symbol  {scan_in[0-7] scan_out[0-7]}         clk_sym
  scan_ring    {scan_in[8] scan_out[8]}             clk_ring
  reset_symbol {rst_sym_n}                          {clk_sym clk_ring}
  reset_ring   {rst_ring_n}                         clk_ring
  test         {test_mode scan_en}                  {clk_sym clk_ring}
}

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

file mkdir $work_dir

proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d)-(\d)\]$} $pattern -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend ports {*}[get_ports "$base\[$bit\]"]
      }
    } else {
      lappend ports {*}[get_ports $pattern]
    }
  }
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }
  return [lsort -unique $ports]
}

proc apply_conditions {} {
  global period port_slew output_load groups
  create_clock -name clk_sym  -period $period(clk_sym)  [get_ports clk_sym]
  create_clock -name clk_ring -period $period(clk_ring) [get_ports clk_ring]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk_sym -group clk_ring
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_input_transition $port_slew [all_inputs]
  # The model writes its checks with the block's derates and its clock to
  # output arcs without them, so both sides are derated as the function-mode
  # constraints do. A delay derate leaves the model's checks alone.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  foreach {pattern load} $output_load {
    set_load $load [get_ports $pattern]
  }
  foreach {name patterns clocks} $groups {
    foreach port [group_ports $patterns] {
      set direction [get_property $port direction]
      set add {}
      foreach clock $clocks {
        if {$direction eq "input"} {
          set_input_delay 0.0 -clock $clock {*}$add $port
        } else {
          set_output_delay 0.0 -clock $clock {*}$add $port
        }
        set add -add_delay
      }
    }
  }
}

# Worst slack in ns of the paths from or to a port, or none
proc worst_slack {port clock delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1]
  }
  set worst none
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Rows of group, port, clock, check and time in ns. Inputs give their setup
# and hold requirement at the port, outputs their late and early clock to
# output time, all against the clock at the block's pin.
proc measure {} {
  global groups period
  set rows {}
  foreach {name patterns clocks} $groups {
    foreach port [group_ports $patterns] {
      set input [expr {[get_property $port direction] eq "input"}]
      foreach clock $clocks {
        set late  [worst_slack $port $clock max]
        set early [worst_slack $port $clock min]
        if {$input} {
          lappend rows [list $name [get_full_name $port] $clock setup \
                          [expr {$late eq "none" ? "none" : $period($clock) - $late}]]
          lappend rows [list $name [get_full_name $port] $clock hold \
                          [expr {$early eq "none" ? "none" : -$early}]]
        } else {
          lappend rows [list $name [get_full_name $port] $clock late \
                          [expr {$late eq "none" ? "none" : $period($clock) - $late}]]
          lappend rows [list $name [get_full_name $port] $clock early $early]
        }
      }
    }
  }
  return $rows
}

proc write_rows {file_name rows} {
  set handle [open $file_name w]
  puts $handle "# port timing at $::corner, $::side side, slew $::port_slew ns"
  foreach row $rows {
    lassign $row name port clock check value
    if {$value ne "none"} {
      set value [format %.4f $value]
    }
    puts $handle [join [list $name $port $clock $check $value] "\t"]
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Flat side
# ---------------------------------------------------------------------------

# Run in the layout tool on the final layout and the views' SPEF
if {$side eq "flat"} {
  read_db $::env(PDVC_BUILD)/final/final.odb
  set pdvc_scenes [list $corner]
  source flow/setup.tcl
  read_spef -corner $corner $view_dir/pdvc_$corner.spef

  apply_conditions

  set rows [measure]
  write_rows $flat_file $rows
  puts "flat port timing at $corner: [llength $rows] rows in $flat_file"
  exit 0
}

if {$side ne "model"} {
  error "PDVC_COMPARE_SIDE is $side, expected flat or model"
}

# ---------------------------------------------------------------------------
# Model side
# ---------------------------------------------------------------------------

# Run in OpenSTA on the model inside a wrapper, against the flat table
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

puts "model: $model"
puts "flat:  $flat_file"
foreach file_name [list $model $flat_file $view_dir/pdvc.v] {
  if {![file readable $file_name]} {
    result inputs 0 "no $file_name"
    finish
  }
}

# The wrapper takes the block's port list from the hand-off netlist
set handle [open $view_dir/pdvc.v]
set names {}
set declarations {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $declarations] > 0 && [regexp {^\s*(wire|sky130|\w+\s+\w+\s*\()} $line]} {
    break
  }
}
close $handle
if {[llength $declarations] == 0} {
  result inputs 0 "no port declarations in $view_dir/pdvc.v"
  finish
}
set wrapper $work_dir/model_top_$corner.v
set handle [open $wrapper w]
puts $handle "module pdvc_model_top ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  pdvc u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

# A copy of the model with one arc moved, which the comparison must catch
proc move_arc {source pin_name arc_type shift target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set pin_at [string first "pin(\"$pin_name\")" $text]
  set arc_at [string first "timing_type : $arc_type;" $text $pin_at]
  set next_pin [string first "pin(" $text [expr {$pin_at + 4}]]
  if {$pin_at < 0 || $arc_at < 0 || ($next_pin >= 0 && $arc_at > $next_pin)} {
    error "no $arc_type arc on $pin_name in $source"
  }
  set arc_end [string first "timing()" $text $arc_at]
  if {$arc_end < 0 || ($next_pin >= 0 && $next_pin < $arc_end)} {
    set arc_end $next_pin
  }
  set arc [string range $text $arc_at [expr {$arc_end - 1}]]
  set moved ""
  set position 0
  foreach range [regexp -all -inline -indices {"[-0-9.e, ]+"} $arc] {
    lassign $range first last
    set values [split [string range $arc [expr {$first + 1}] [expr {$last - 1}]] ,]
    append moved [string range $arc $position $first]
    append moved [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]
    set position $last
  }
  if {$position == 0} {
    error "no values in the $arc_type arc of $pin_name"
  }
  append moved [string range $arc $position end]
  set handle [open $target w]
  puts -nonewline $handle "[string range $text 0 [expr {$arc_at - 1}]]$moved[string range $text $arc_end end]"
  close $handle
  puts "moved: $arc_type of $pin_name by $shift ns in $target"
  return $target
}

if {[info exists ::env(PDVC_MOVE_ARC)]} {
  lassign $::env(PDVC_MOVE_ARC) arc_pin arc_type arc_shift
  set model [move_arc $model $arc_pin $arc_type $arc_shift $work_dir/moved_$corner.lib]
}

read_liberty $model
read_verilog $wrapper
link_design pdvc_model_top
apply_conditions
set model_rows [measure]
write_rows $work_dir/model_$corner.tsv $model_rows

# Flat table, every line understood
set flat [dict create]
set handle [open $flat_file]
set unread {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields name port clock check value
  if {[llength $fields] != 5 || ($value ne "none" && ![string is double -strict $value])} {
    lappend unread $line
    continue
  }
  dict set flat [list $port $clock $check] $value
}
close $handle
result "flat table" [expr {[llength $unread] == 0 && [dict size $flat] > 0}] \
  "[dict size $flat] rows, [llength $unread] not understood [lrange $unread 0 2]"

# ---------------------------------------------------------------------------
# Comparison by group
# ---------------------------------------------------------------------------

set seen [dict create]
foreach {name patterns clocks} $groups {
  foreach check {setup hold late early} {
    set count 0
    set timed 0
    set worst 0.0
    set worst_port ""
    set misses {}
    foreach row $model_rows {
      lassign $row row_name port clock row_check value
      if {$row_name ne $name || $row_check ne $check} {
        continue
      }
      incr count
      set key [list $port $clock $check]
      dict set seen $key 1
      if {![dict exists $flat $key]} {
        lappend misses "$port $clock: not in the flat table"
        continue
      }
      set reference [dict get $flat $key]
      if {$reference eq "none" || $value eq "none"} {
        if {$reference ne $value} {
          lappend misses "$port $clock: flat $reference, model $value"
        }
        continue
      }
      incr timed
      set difference [expr {$value - $reference}]
      if {abs($difference) > abs($worst) || $worst_port eq ""} {
        set worst $difference
        set worst_port "$port $clock flat [format %.3f $reference] model [format %.3f $value]"
      }
      if {abs($difference) > $tolerance} {
        lappend misses [format "%s %s: flat %.3f, model %.3f, %+.3f ns" $port $clock $reference $value $difference]
      }
    }
    if {$count == 0} {
      continue
    }
    if {$name eq "test" && $timed > 0} {
      lappend misses "held ports show timing"
    }
    if {$timed == 0} {
      set detail "$count rows, untimed on both sides"
    } else {
      set detail [format "%d rows, %d timed, worst %+.3f ns (%s)" $count $timed $worst $worst_port]
    }
    if {[llength $misses] > 0} {
      set detail "$detail; [llength $misses] off: [join [lrange $misses 0 3] {; }]"
    }
    result "$name $check" [expr {[llength $misses] == 0}] $detail
  }
}

set stray [lmap key [dict keys $flat] {expr {[dict exists $seen $key] ? [continue] : $key}}]
result "flat rows matched" [expr {[llength $stray] == 0}] "[llength $stray] flat rows without a model row [lrange $stray 0 2]"

finish
