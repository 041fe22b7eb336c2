# ===========================================================================
# views.tcl : hand-off views of the final layout at one corner
# ===========================================================================

read_db $::env(PDVC_BUILD)/final/final.odb
set corner $::env(PDVC_CORNER)
set pdvc_scenes [list $corner]
source flow/setup.tcl
set ::clock_tree_built 1

set out_dir $build_dir/views
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# With PDVC_VIEW_MODE set, the session writes that mode's constraints as the
# final layout resolves them, port budgets with their reference pins, and
# nothing else. It reads the corner's SPEF from an earlier session, so that
# the reference pins are those of sign-off's parasitics.
if {[info exists ::env(PDVC_VIEW_MODE)]} {
  set mode $::env(PDVC_VIEW_MODE)
  read_spef -corner $corner $out_dir/pdvc_$corner.spef
  # The shift constraints set a plain variable named scan, which is an array
  # of setup.tcl, unused here.
  unset scan
  read_sdc flow/pdvc_$mode.sdc
  write_sdc -no_timestamp $out_dir/pdvc_$mode.sdc
  exit
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

extract_corners [list $corner] $out_dir/extract_$corner
file rename -force $out_dir/extract_$corner/$corner.spef $out_dir/pdvc_$corner.spef
file delete $out_dir/extract_$corner/extract.def

# The port budgets take their reference pins from the extracted clock tree
read_sdc $::env(PDVC_VIEW_SDC)

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

write_timing_model -corner $corner -library_name pdvc_$corner -cell_name pdvc $out_dir/pdvc_$corner.lib

# Clock latency at the register pins as timed with the block's derates. The
# SRAM clock pins are given apart, and the clock gates and the SRAMs' tied
# second clock pins are left out.
set report [open $out_dir/latency_$corner.rpt w]
foreach clock {clk_sym clk_ring} {
  array unset arrivals
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *dlclkp* [get_property $cell ref_name]]
        || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    set kind [expr {[get_property $cell ref_name] eq $sram_master ? "sram" : "flops"}]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals($kind) [list $early $late]
  }
  foreach kind {flops sram} {
    if {![info exists arrivals($kind)]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals($kind) {lindex $pair 0}]]
    set latest   [tcl::mathfunc::max {*}[lmap pair $arrivals($kind) {lindex $pair 1}]]
    set mean     [expr {[tcl::mathop::+ {*}[lmap pair $arrivals($kind) {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] \
                         / [llength $arrivals($kind)]}]
    puts $report [format "%-9s %-3s %-6s %5d pins  earliest %.3f  mean %.3f  latest %.3f ns" \
                    $clock $corner $kind [llength $arrivals($kind)] $earliest $mean $latest]
  }
}
close $report

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

# The abstract goes on to flow/lef_power.py, which moves the supply pins to
# the ends of the met5 straps.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract.lef
  write_verilog $out_dir/pdvc.v
}
