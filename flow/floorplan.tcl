# ===========================================================================
# floorplan.tcl : outline, SRAM rows, pins, taps, grid and scan cells
# ===========================================================================

source flow/setup.tcl

set out_dir $build_dir/floorplan
file mkdir $out_dir
set report [open $out_dir/floorplan.rpt w]

proc note {handle text} {
  puts $text
  puts $handle $text
}

set db     [ord::get_db]
set block  [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value step {base 0.0}} {
  return [expr {$base + round(($value - $base) / $step) * $step}]
}

proc snap_up {value step {base 0.0}} {
  return [expr {$base + ceil(($value - $base) / $step - 1e-9) * $step}]
}

# ---------------------------------------------------------------------------
# Areas from the netlist
# ---------------------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flop_count  0
set srams       {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin ne "NULL"} {
      incr flop_count
      set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}

set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $floorplan(site)] ne "NULL"} {
    set site [$lib findSite $floorplan(site)]
  }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set tap_master  [$db findMaster $floorplan(tap_cell)]
set tap_area    [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]

# Taps stand every two tap distances along each row, so they take this share
# of the row area outside the macros.
set tap_share   [expr {$tap_area / (2.0 * $floorplan(tap_distance) * $row_height)}]

set final_cells [expr {($cell_area + $scan_growth) * (1.0 + $floorplan(place_growth)) * (1.0 + $floorplan(late_growth))}]
set core_area   [expr {($final_cells + $macro_area * (1.0 - $tap_share)) / ($floorplan(utilization) - $tap_share)}]

note $report "synthesized cell area      [format %12.1f $cell_area] um2"
note $report "flops to scan               [format %12d $flop_count]"
note $report "scan growth                [format %12.1f $scan_growth] um2"
note $report "placement repair allowance [format %12.1f [expr {($cell_area + $scan_growth) * $floorplan(place_growth)}]] um2"
note $report "tree and late repair       [format %12.1f [expr {($cell_area + $scan_growth) * (1.0 + $floorplan(place_growth)) * $floorplan(late_growth)}]] um2"
note $report "planned cell area A_c      [format %12.1f $final_cells] um2"
note $report "macro area                 [format %12.1f $macro_area] um2"
note $report "tap share of free rows     [format %12.4f $tap_share]"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set sram [lindex $srams 0]
set sram_width  [um [[$sram getMaster] getWidth]]
set sram_height [um [[$sram getMaster] getHeight]]

# The floorplan snaps both core edges to the row grid. SRAM rows route with
# their top edges 0.8 to 1.5 um above a gcell line and have overflowed at 2.5
# and 3.6 um, so the south edge takes the first row step past the margin
# that puts the south tops in that window, and the north edge the row step
# nearest the planned height that puts the north tops there.
proc gcell_phase {top} {
  global floorplan
  return [expr {fmod($top, $floorplan(gcell))}]
}

proc on_gcell_window {top} {
  global floorplan
  set phase [gcell_phase $top]
  return [expr {$phase >= $floorplan(sram_top_low) && $phase <= $floorplan(sram_top_high)}]
}

# The die is fixed at RTL freeze, where 46 % utilization of the frozen
# netlist gave it, because the modem top reserves that outline. The
# estimate above is reported against it and no longer sizes it.
set die_east    [lindex $floorplan(die) 0]
set die_north   [lindex $floorplan(die) 1]

set rows [expr {int(ceil($floorplan(margin) / $row_height))}]
while {![on_gcell_window [expr {$rows * $row_height + $sram_height}]]} {
  incr rows
}
set core_south [expr {$rows * $row_height}]
set core_north [expr {$die_north - $core_south}]
if {abs($core_north / $row_height - round($core_north / $row_height)) > 1e-6} {
  error "north core edge $core_north is off the row grid"
}
if {![on_gcell_window $core_north]} {
  error "north SRAM tops at $core_north are outside the gcell window"
}
set core_west   [snap_up $core_south $site_width]
set core_east   [expr {$die_east - $core_west}]
if {abs($core_east / $site_width - round($core_east / $site_width)) > 1e-6} {
  error "east core edge $core_east is off the site grid"
}
note $report "estimated core area        [format %12.1f $core_area] um2, [format %.2f [expr {$core_area / (($core_east - $core_west) * ($core_north - $core_south))}]] of the fixed core"

initialize_floorplan -site $floorplan(site) \
  -die_area  [list 0 0 $die_east $die_north] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $route(signal_bottom)-$route(signal_top) \
                   -clock  $route(clock_bottom)-$route(clock_top)

set core [$block getCoreArea]
set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east  [um [$core xMax]]
set core_north [um [$core yMax]]
set core_width  [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]

note $report "die                        [format {%.2f x %.2f} $die_east $die_north] um"
note $report "core                       [format {%.2f %.2f %.2f %.2f} $core_west $core_south $core_east $core_north] um"
note $report "core size                  [format {%.2f x %.2f} $core_width $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]]"

# ---------------------------------------------------------------------------
# SRAM rows
# ---------------------------------------------------------------------------

# The north row holds branches 0 and 1 and the south row branches 2 and 3,
# with each branch's bank A west of its bank B.
set slots [dict create \
  0 {a {north 0} b {north 1}} \
  1 {a {north 2} b {north 3}} \
  2 {a {south 0} b {south 1}} \
  3 {a {south 2} b {south 3}}]

proc sram_slot {name} {
  global slots
  if {![regexp {u_intake(\d)\W+u_bank_([ab])\W} $name -> branch bank]} {
    error "cannot tell the branch and bank of SRAM $name"
  }
  return [dict get $slots $branch $bank]
}

set row_x(north) {}
set row_x(south) {}
set x [expr {$core_west + $floorplan(sram_west)}]
foreach column {0 1 2 3} {
  set placed_x [snap $x $site_width $core_west]
  lappend row_x(north) $placed_x
  set gap [expr {$column == 1 ? $floorplan(sram_middle) : $floorplan(sram_channel)}]
  set x [expr {$placed_x + $sram_width + $gap}]
}
set x [expr {$core_west + $floorplan(sram_west)}]
foreach column {0 1 2 3} {
  set placed_x [snap $x $site_width $core_west]
  lappend row_x(south) $placed_x
  set x [expr {$placed_x + $sram_width + $floorplan(sram_channel)}]
}

set east_gap [expr {$core_east - [lindex $row_x(north) end] - $sram_width}]
if {$east_gap < 0} {
  error "north SRAM row overruns the core by [expr {-$east_gap}] um"
}

foreach inst $srams {
  lassign [sram_slot [$inst getName]] row column
  set x [lindex $row_x($row) $column]
  if {$row eq "north"} {
    set y [expr {$core_north - $sram_height}]
    set orient R0
  } else {
    set y $core_south
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  note $report [format "sram %-32s %-5s %d  %s  x %8.2f to %8.2f  y %8.2f to %8.2f" \
    [$inst getName] $row $column $orient [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
note $report "north row east gap         [format %.2f $east_gap] um"
note $report "south SRAM top             [format %.2f [expr {$core_south + $sram_height}]] um, [format %.2f [gcell_phase [expr {$core_south + $sram_height}]]] um above a gcell line"
note $report "north SRAM top             [format %.2f $core_north] um, [format %.2f [gcell_phase $core_north]] um above a gcell line"

# ---------------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------------

# The halo cuts the rows around each SRAM, and row pieces shorter than two
# tap distances are dropped, because such pieces beside a macro get no tap.
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(sram_halo) -halo_width_y $floorplan(sram_halo) \
  -row_min_width [expr {2 * $floorplan(tap_distance)}]

# Soft blockages keep logic out of the channels between SRAMs, whose mouths
# otherwise overflow in global routing. The inner channel_mouth of each
# channel stays open for the registers that drive the address, chip select
# and write enable pins on the macros' west sides.
foreach row {north south} {
  if {$row eq "north"} {
    set low  [expr {$core_north - $sram_height + $floorplan(channel_mouth)}]
    set high $core_north
  } else {
    set low  $core_south
    set high [expr {$core_south + $sram_height - $floorplan(channel_mouth)}]
  }
  foreach left [lrange $row_x($row) 0 end-1] right [lrange $row_x($row) 1 end] {
    create_blockage -region [list [expr {$left + $sram_width}] $low $right $high] -soft
    note $report [format "channel %-5s x %8.2f to %8.2f  width %6.2f" $row [expr {$left + $sram_width}] $right [expr {$right - $left - $sram_width}]]
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus_bits {base width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# Pins are spread evenly over a stretch of one edge, each centred on a track
# of its layer.
proc spread_pins {names edge from to} {
  global floorplan die_east die_north
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    switch $edge {
      west {
        set layer $floorplan(pin_layer_h)
        set xy    [list 0.8 [snap $position 0.68 0.34]]
        set size  {1.6 0.3}
      }
      east {
        set layer $floorplan(pin_layer_h)
        set xy    [list [expr {$die_east - 0.8}] [snap $position 0.68 0.34]]
        set size  {1.6 0.3}
      }
      north {
        set layer $floorplan(pin_layer_v)
        set xy    [list [snap $position 0.46 0.23] [expr {$die_north - 0.8}]]
        set size  {0.14 1.6}
      }
      south {
        set layer $floorplan(pin_layer_v)
        set xy    [list [snap $position 0.46 0.23] 0.8]
        set size  {0.14 1.6}
      }
    }
    place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc branch_pins {branch} {
  return [concat [bus_bits br${branch}_i 12] [bus_bits br${branch}_q 12] \
                 [list br${branch}_pilot] [bus_bits br${branch}_agc 7]]
}

# Clock and reset of the symbol domain enter at the south-west corner.
set west_clock_low  [expr {$core_south + 20.0}]
set west_clock_high [expr {$core_south + 60.0}]
spread_pins {rst_sym_n clk_sym} west $west_clock_low $west_clock_high

# Branches 0 and 2 sit nearest their own SRAMs at the north and south ends,
# branches 1 and 3, which run east along the band, in the middle.
set west_low  [expr {$core_south + 100.0}]
set west_high [expr {$core_north - 20.0}]
set quarter   [expr {($west_high - $west_low) / 4.0}]
spread_pins [branch_pins 2] west $west_low [expr {$west_low + $quarter}]
spread_pins [branch_pins 3] west [expr {$west_low + $quarter}] [expr {$west_low + 2 * $quarter}]
spread_pins [branch_pins 1] west [expr {$west_low + 2 * $quarter}] [expr {$west_low + 3 * $quarter}]
spread_pins [branch_pins 0] west [expr {$west_low + 3 * $quarter}] $west_high

set decoder_pins [concat {dec_valid dec_pilot} [bus_bits dec_i 12] [bus_bits dec_q 12] [bus_bits dec_rel 8]]
set middle [expr {($core_south + $core_north) / 2.0}]
spread_pins $decoder_pins east [expr {$middle - 200.0}] [expr {$middle + 200.0}]

# Ring pins and the ring-domain scan pins share the north middle channel.
set channel_west [expr {[lindex $row_x(north) 1] + $sram_width + 10.0}]
set channel_east [expr {[lindex $row_x(north) 2] - 10.0}]
set ring_pins [concat {scan_in[8] ring_in_valid} [bus_bits ring_in_data 16] {clk_ring rst_ring_n ring_out_valid} \
                      [bus_bits ring_out_data 16] {scan_out[8]}]
spread_pins $ring_pins north $channel_west $channel_east

set test_pins {}
for {set chain 0} {$chain < $scan(symbol_chains)} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_pins scan_en test_mode
spread_pins $test_pins south [expr {$core_west + 30.0}] [expr {[lindex $row_x(south) 0] - 20.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# ---------------------------------------------------------------------------
# Scan cells and power grid
# ---------------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/pdn.tcl

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set cell_area 0.0
set tap_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set planned [expr {$cell_area * (1.0 + $floorplan(place_growth)) * (1.0 + $floorplan(late_growth))}]
note $report "scan cell area             [format %12.1f $cell_area] um2"
note $report "tap area                   [format %12.1f $tap_area] um2"
note $report "core area                  [format %12.1f $core_area] um2"
note $report "utilization now            [format %6.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] %"
note $report "utilization planned        [format %6.2f [expr {100.0 * ($planned + $tap_area + $macro_area) / $core_area}]] %"
close $report

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
