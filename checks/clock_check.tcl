# ===========================================================================
# clock_check.tcl : insertion delay, skew, skew plan and hold budget
# ===========================================================================

set database [expr {[info exists ::env(PDVC_DATABASE)] ? $::env(PDVC_DATABASE) \
                      : "$::env(PDVC_BUILD)/final/final.odb"}]
set plan_file [expr {[info exists ::env(PDVC_SKEW_PLAN)] ? $::env(PDVC_SKEW_PLAN) : "flow/skew_plan.tcl"}]

read_db $database
set pdvc_scenes {ss tt ff}
source flow/setup.tcl
source flow/clock_plan.tcl
source $plan_file
set ::clock_tree_built 1
read_sdc $sdc_file
file mkdir $build_dir/reports

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set insertion_limit 3.5
set skew_limit      0.6

# Release 2.1 keeps 0.1 ns of the limit for a later metal-only change that
# clocks a spare flop from the nearest leaf buffer.
set skew_goal       0.5
set hold_share      0.08
set clock           clk_sym

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# SPEF files from sign-off when given, one for each corner, else an
# extraction of the final layout set up as sign-off's. A global-route
# estimate put sinks behind a delay cell up to 0.2 ns earlier than the
# extracted layout.
if {[info exists ::env(PDVC_SPEF_SS)] && [info exists ::env(PDVC_SPEF_TT)] && [info exists ::env(PDVC_SPEF_FF)]} {
  foreach scene $pdvc_scenes {
    read_spef -corner $scene $::env(PDVC_SPEF_[string toupper $scene])
  }
  set parasitics "sign-off's SPEF ([file tail $::env(PDVC_SPEF_SS)], [file tail $::env(PDVC_SPEF_TT)], [file tail $::env(PDVC_SPEF_FF)])"
} else {
  extract_corners $pdvc_scenes $build_dir/reports/clock_check
  set parasitics "extraction of the final layout with each corner's rules"
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

set plan [resolve_skew_plan $skew_plan_macros $skew_plan_registers]
set scheduled [dict create]
foreach entry $plan {
  foreach pin [dict get $entry sinks] {
    dict set scheduled [get_full_name $pin] 1
  }
}

# Clock pins of registers that the clock reaches; a tied pin such as the
# SRAMs' unused clk1 belongs to a clocked register but is no sink.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  error "no register clock pins on $clock"
}
set unscheduled {}
foreach pin $sinks {
  if {![dict exists $scheduled [get_full_name $pin]]} {
    lappend unscheduled $pin
  }
}
foreach name [dict keys $scheduled] {
  if {[lsearch -exact [lmap pin $sinks {get_full_name $pin}] $name] < 0} {
    miss "planned sink $name is not a sink of $clock"
  }
}

# ---------------------------------------------------------------------------
# Insertion delay and skew at ss
# ---------------------------------------------------------------------------

set latest -1e9
set latest_pin ""
foreach pin $sinks {
  set arrival [clock_arrival $pin ss]
  if {$arrival == "INF" || $arrival == "-INF" || $arrival < -1e6 || $arrival > 1e6} {
    miss "[get_full_name $pin] has no clock arrival"
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {$latest > $insertion_limit} {
  miss [format "insertion delay %.3f ns at %s, limit %.1f ns" $latest $latest_pin $insertion_limit]
}

set early 1e9
set late -1e9
foreach pin $unscheduled {
  set arrival [clock_arrival $pin ss]
  if {$arrival < $early} {
    set early $arrival
    set early_pin [get_full_name $pin]
  }
  if {$arrival > $late} {
    set late $arrival
    set late_pin [get_full_name $pin]
  }
}
set skew [expr {$late - $early}]
if {$skew > $skew_limit} {
  miss [format "skew %.3f ns among %d unscheduled registers, limit %.1f ns" \
          $skew [llength $unscheduled] $skew_limit]
} elseif {$skew > $skew_goal} {
  miss [format "skew %.3f ns among %d unscheduled registers, over the release's goal of %.2f ns" \
          $skew [llength $unscheduled] $skew_goal]
}

# ---------------------------------------------------------------------------
# Skew plan at ss, order at ss and ff
# ---------------------------------------------------------------------------

set rows {}
foreach entry $plan {
  set reference [dict get $entry reference]
  set planned   [dict get $entry offset]
  set tolerance [dict get $entry tolerance]
  foreach pin [dict get $entry sinks] {
    set achieved [expr {[clock_arrival $pin ss] - [mean_arrival $reference ss]}]
    set result pass
    if {abs($achieved - $planned) > $tolerance} {
      set result miss
      miss [format "%s: offset %.3f ns, plan %.2f +- %.2f ns" [get_full_name $pin] $achieved $planned $tolerance]
    } elseif {abs($achieved - $planned) > $skew_plan_aim} {
      set result miss
      miss [format "%s: offset %.3f ns, outside the aim of %.2f +- %.3f ns" \
              [get_full_name $pin] $achieved $planned $skew_plan_aim]
    }
    # A macro's capture registers are clocked before it at both corners
    set lead {}
    foreach scene {ss ff} {
      set margin [expr {[clock_arrival $pin $scene] - [latest_arrival $reference $scene]}]
      lappend lead $margin
      if {$planned > 0 && $margin <= 0} {
        set result miss
        miss [format "%s: the latest reference register is %.3f ns after it at %s" \
                [get_full_name $pin] [expr {-$margin}] $scene]
      }
    }
    lappend rows [list [get_full_name $pin] [llength $reference] $planned $achieved {*}$lead $result $tolerance]
  }
}

# ---------------------------------------------------------------------------
# Hold budget
# ---------------------------------------------------------------------------

set lists [glob -nocomplain $build_dir/*/hold_buffers.txt]
if {[lsearch -glob $lists */cts/hold_buffers.txt] < 0} {
  error "no list of hold buffers from the clock stage in $build_dir/cts"
}
set hold_names {}
foreach list $lists {
  set handle [open $list]
  set hold_names [concat $hold_names [split [string trim [read $handle]] "\n"]]
  close $handle
}
set cell_area [standard_cell_area]
lassign [listed_cell_area $hold_names] hold_count hold_area
set hold_percent [expr {100.0 * $hold_area / $cell_area}]
if {$hold_area >= $hold_share * $cell_area} {
  miss [format "hold buffers %.0f um2, %.2f %% of the standard-cell area, limit %.0f %%" \
          $hold_area $hold_percent [expr {100 * $hold_share}]]
}

# ---------------------------------------------------------------------------
# Insertion delay by clock and corner, loop slack
# ---------------------------------------------------------------------------

set insertion_rows {}
foreach {name clock_name} [list clk_sym $clock clk_ring clk_ring] {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] >= 0} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no register clock pins on $clock_name"
  }
  foreach scene $pdvc_scenes {
    set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $scene $clock_name}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend insertion_rows [list $name $scene [llength $pins] [lindex $arrivals 0] $mean [lindex $arrivals end]]
  }
}

# The worst setup slack of the loops at ss is read at every register of the
# derotators and the combiner, which hold both loops, and apart at the
# integrator, the filter output and the weights.
set loop_groups {
  {both loops, derotator registers}           {u_derot*.*}
  {both loops, combiner registers}            {u_combiner.*}
  {loop integrator and filter output}         {u_combiner.integrator* u_combiner.cpe*}
  {LMS weights}                               {u_combiner.weight*}
}
set loop_rows {}
foreach {label patterns} $loop_groups {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { continue }
        if {[string match */D [get_full_name $pin]] || [string match */DE [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no register inputs for $label"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -scene ss -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path into $label"
  }
  lappend loop_rows [list $label [llength $pins] [get_property $path slack] \
                       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set handle [open $build_dir/reports/skew_offsets.rst w]
puts $handle "Skew offsets"
puts $handle "============"
puts $handle ""
puts $handle "Clock offsets of the planned sinks, achieved on [file tail $database] with the"
puts $handle "$parasitics. Offsets are late arrival against the mean of the reference"
puts $handle "registers at ss. Lead is the time by which the latest reference register is"
puts $handle "clocked before the sink, at each corner."
puts $handle ""
set rule "[string repeat = 44]  =====  =======  ========  =======  =======  ======"
puts $handle $rule
puts $handle [format "%-44s  %5s  %7s  %8s  %7s  %7s  %-6s" Sink Regs Planned Achieved "Lead ss" "Lead ff" Result]
puts $handle $rule
foreach row $rows {
  lassign $row name count planned achieved lead_ss lead_ff result
  puts $handle [format "%-44s  %5d  %7.2f  %8.3f  %7.3f  %7.3f  %-6s" \
                  "``$name``" $count $planned $achieved $lead_ss $lead_ff $result]
}
puts $handle $rule
close $handle

# The skew plan goes to the hand-off views as well
file mkdir $build_dir/views
set handle [open $build_dir/reports/skew_plan.rst w]
puts $handle "Skew plan with achieved offsets"
puts $handle "==============================="
puts $handle ""
puts $handle "Written by the clock check from [file tail $database] with $parasitics."
puts $handle "Every SRAM clk0 pin is planned late against the mean of its bank's capture"
puts $handle "registers at ss. The read data is held only until shortly after the SRAM's"
puts $handle "next rising edge, so each capture register must be clocked before its SRAM"
puts $handle "(design review, R1). Lead is the time by which the latest reference"
puts $handle "register is clocked before the sink."
if {[llength [plan_rows $skew_plan_registers]] > 0} {
  puts $handle ""
  puts $handle "Loop registers are planned late against the registers that launch the loop"
  puts $handle "stage into them:"
  puts $handle ""
  foreach row [plan_rows $skew_plan_registers] {
    lassign $row pattern reference offset tolerance
    puts $handle [format "* ``%s`` against ``%s``, %.2f +- %.2f ns" $pattern $reference $offset $tolerance]
  }
}
puts $handle ""
# The sink column is as wide as its longest name, so that the table stays
# a table with register sinks in it
set width 36
foreach row $rows {
  set width [expr {max($width, [string length [lindex $row 0]] + 4)}]
}
set rule "[string repeat = $width]  =======  =========  ========  =======  ======="
puts $handle $rule
puts $handle [format "%-*s  %7s  %9s  %8s  %7s  %7s" $width Sink "Planned" Tolerance "Achieved" "Lead ss" "Lead ff"]
puts $handle $rule
foreach row $rows {
  lassign $row name count planned achieved lead_ss lead_ff result tolerance
  puts $handle [format "%-*s  %7.2f  %9.2f  %8.3f  %7.3f  %7.3f" $width \
                  "``[string map {/clk0 {}} $name]``" $planned $tolerance $achieved $lead_ss $lead_ff]
}
puts $handle $rule
puts $handle ""
if {[llength [plan_rows $skew_plan_registers]] == 0} {
  puts $handle "The loops close with no planned offset. Their worst setup slack at ss, in ns,"
} else {
  puts $handle "The loops close with the loop offsets above. Their worst setup slack at ss,"
  puts $handle "in ns,"
}
puts $handle "is read at every register of the derotators and the combiner, which hold"
puts $handle "both loops, and apart at the integrator, the filter output and the weights."
puts $handle ""
set rule "[string repeat = 42]  =========  ======="
puts $handle $rule
puts $handle [format "%-42s  %9s  %7s" Loop Registers Slack]
puts $handle $rule
foreach row $loop_rows {
  lassign $row label count slack
  puts $handle [format "%-42s  %9d  %7.3f" $label $count $slack]
}
puts $handle $rule
puts $handle ""
puts $handle "Insertion delay from the clock pin to the register and SRAM clock pins, in"
puts $handle "ns, for the modem clock generator to balance against."
puts $handle ""
set rule "========  ======  =====  ========  =====  ======="
puts $handle $rule
puts $handle [format "%-8s  %-6s  %5s  %8s  %5s  %7s" Clock Corner Sinks Earliest Mean Latest]
puts $handle $rule
foreach row $insertion_rows {
  lassign $row name scene count early_arrival mean late_arrival
  puts $handle [format "%-8s  %-6s  %5d  %8.3f  %5.3f  %7.3f" $name $scene $count $early_arrival $mean $late_arrival]
}
puts $handle $rule
close $handle
file copy -force $build_dir/reports/skew_plan.rst $build_dir/views/skew_plan.rst

set summary [list \
  [format "parasitics                  %s" $parasitics] \
  [format "sinks of %-8s            %d, %d unscheduled" $clock [llength $sinks] [llength $unscheduled]] \
  [format "latest insertion delay, ss  %.3f ns at %s" $latest $latest_pin] \
  [format "unscheduled skew, ss        %.3f ns (%.3f to %.3f), goal %.2f ns" $skew $early $late $skew_goal] \
  [format "earliest and latest         %s, %s" $early_pin $late_pin] \
  [format "planned sinks               %d" [llength $rows]] \
  [format "hold buffers                %d, %.0f um2, %.2f %% of %.0f um2" \
     $hold_count $hold_area $hold_percent $cell_area] \
  [format "misses                      %d" [llength $misses]]]
set handle [open $build_dir/reports/clock_check.rpt w]
puts $handle [join [concat $summary $misses] "\n"]
close $handle
puts [join $summary "\n"]

if {[llength $misses] > 0} {
  puts "clock check: FAIL"
  exit 1
}
puts "clock check: pass"
