# ===========================================================================
# place.tcl : guided global placement, scan stitch, legal placement
# ===========================================================================

read_db $::env(PDVC_BUILD)/floorplan/floorplan.odb
source flow/setup.tcl
read_sdc $sdc_file

set out_dir $build_dir/place
file mkdir $out_dir
set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# ---------------------------------------------------------------------------
# Landmarks
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east  [um [$core xMax]]
set core_north [um [$core yMax]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_intake(\d)\W+u_bank_([ab])\W} [$inst getName] -> branch bank]} {
    error "cannot tell the branch and bank of SRAM [$inst getName]"
  }
  set sram($branch$bank) $inst
}

# Pin edge of an SRAM and the direction from it into the logic band.
proc sram_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    return [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] -1]
  }
  return [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]] 1]
}

lassign [sram_edge $sram(2a)] - - band_south
lassign [sram_edge $sram(0a)] - - band_north
set band_middle [expr {($band_south + $band_north) / 2.0}]
set centre_x    [expr {($core_west + $core_east) / 2.0}]
set halo        $floorplan(sram_halo)

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc port_span {pattern} {
  set low 1e12
  set high -1e12
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set low  [expr {min($low, [um [$box yMin]])}]
      set high [expr {max($high, [um [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# ---------------------------------------------------------------------------
# Guide groups
# ---------------------------------------------------------------------------

# Bank registers drive the SRAM's port-0 inputs, directly or through one
# gate; capture registers take dout0 directly. Bank registers are grouped by
# the side of the macro that their pin is on, and each group's pins are
# spanned.
set guide_members [dict create]
set claimed [dict create]
set pin_spans [dict create]

proc claim {guide inst} {
  global guide_members claimed
  if {[dict exists $claimed $inst]} {
    return
  }
  dict set claimed $inst $guide
  dict lappend guide_members $guide $inst
}

proc span_pin {guide iterm} {
  global pin_spans
  set box [$iterm getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[dict exists $pin_spans $guide]} {
    lassign [dict get $pin_spans $guide] low_x high_x low_y high_y
    set x0 [expr {min($x0, $low_x)}]
    set x1 [expr {max($x1, $high_x)}]
    set y0 [expr {min($y0, $low_y)}]
    set y1 [expr {max($y1, $high_y)}]
  }
  dict set pin_spans $guide [list $x0 $x1 $y0 $y1]
}

foreach key [lsort [array names sram]] {
  set inst $sram($key)
  set macro_west [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(addr0|din0|wmask0|csb0|web0)} $pin]} {
      set source [driver_inst [$iterm getNet]]
      if {$source eq "NULL"} {
        continue
      }
      if {[[$iterm getBBox] xMin] - $macro_west < [dbu 2.0]} {
        set guide bank_${key}_side
      } else {
        set guide bank_${key}_edge
      }
      set registers {}
      if {[is_flop $source]} {
        lappend registers $source
      } else {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            set upstream [driver_inst [$input getNet]]
            if {$upstream ne "NULL" && [is_flop $upstream]} {
              lappend registers $upstream
            }
          }
        }
      }
      foreach register $registers {
        claim $guide $register
      }
      if {[llength $registers] > 0} {
        span_pin $guide $iterm
      }
    } elseif {[regexp {^dout0} $pin]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
          claim capture_$key [$load getInst]
          span_pin capture_$key $iterm
        }
      }
    }
  }
}

# Input registers take a branch pin directly; output registers drive a
# decoder pin directly.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^br(\d)_} $name -> branch]} {
    foreach load [$net getITerms] {
      if {[is_flop [$load getInst]]} {
        claim input_$branch [$load getInst]
      }
    }
  } elseif {[string match "dec_*" $name]} {
    set source [driver_inst $net]
    if {$source ne "NULL" && [is_flop $source]} {
      claim output $source
    }
  }
}

# Whole units by instance name.
set unit_guides {
  {^u_derot0\W|^u_icg_derot0\W}   derot_0
  {^u_derot1\W|^u_icg_derot1\W}   derot_1
  {^u_derot2\W|^u_icg_derot2\W}   derot_2
  {^u_derot3\W|^u_icg_derot3\W}   derot_3
  {^u_interp0\W}                  interp_0
  {^u_interp1\W}                  interp_1
  {^u_interp2\W}                  interp_2
  {^u_interp3\W}                  interp_3
  {^u_pilot_est\W}                estimator
  {^u_combiner\W}                 combiner
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  foreach {pattern guide} $unit_guides {
    if {[regexp $pattern [$inst getName]]} {
      claim $guide $inst
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Guide boxes
# ---------------------------------------------------------------------------

set boxes [dict create]

foreach key [lsort [array names sram]] {
  lassign [sram_edge $sram($key)] west east edge side
  set near [expr {$edge + $side * $halo}]
  set bank_depth [expr {$edge + $side * $place(bank_reach)}]
  set capture_depth [expr {$edge + $side * ($place(capture_reach) - 10.0)}]

  # Side pins face the channel west of the macro, edge pins the band.
  if {[dict exists $pin_spans bank_${key}_side]} {
    lassign [dict get $pin_spans bank_${key}_side] - - low high
    dict set boxes bank_${key}_side [list [list [expr {$west - $place(bank_reach)}] [expr {$low - 5.0}] \
                                                [expr {$west - $halo}] [expr {$high + 5.0}]]]
  }
  if {[dict exists $pin_spans bank_${key}_edge]} {
    lassign [dict get $pin_spans bank_${key}_edge] low high
    dict set boxes bank_${key}_edge [list [list [expr {$low - 5.0}] [expr {min($near, $bank_depth)}] \
                                                [expr {$high + 5.0}] [expr {max($near, $bank_depth)}]]]
  }
  if {[dict exists $pin_spans capture_$key]} {
    lassign [dict get $pin_spans capture_$key] low high
    dict set boxes capture_$key [list [list [expr {$low - 10.0}] [expr {min($bank_depth, $capture_depth)}] \
                                            [expr {$high + 10.0}] [expr {max($bank_depth, $capture_depth)}]]]
  }
}

foreach branch {0 1 2 3} {
  lassign [sram_edge $sram(${branch}a)] west - edge side
  lassign [sram_edge $sram(${branch}b)] - east
  set from [expr {$edge + $side * ($place(capture_reach) + 10.0)}]
  set to   [expr {$edge + $side * ($place(capture_reach) + 160.0)}]
  dict set boxes derot_$branch [list [list $west [expr {min($from, $to)}] $east [expr {max($from, $to)}]]]

  lassign [port_span "br${branch}_*"] low high
  dict set boxes input_$branch [list [list $core_west [expr {$low - 20.0}] \
    [expr {$core_west + $place(edge_reach)}] [expr {$high + 20.0}]]]
}

lassign [port_span "dec_*"] low high
dict set boxes output [list [list [expr {$core_east - $place(edge_reach)}] [expr {$low - 20.0}] $core_east [expr {$high + 20.0}]]]

# The middle of the band holds, from west to east, the estimator, the
# interpolators of branches 0 and 2 (north over south), the combiner at the
# centre and those of branches 1 and 3. Each box is sized for its cells at
# the guide density.
proc guide_area {guide} {
  global guide_members
  set area 0.0
  if {[dict exists $guide_members $guide]} {
    foreach inst [dict get $guide_members $guide] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

set half_height 150.0
set scale [expr {1.0 / ($place(guide_density) * $half_height)}]
set interp_width [expr {$scale * max([guide_area interp_0], [guide_area interp_1], [guide_area interp_2], [guide_area interp_3])}]
set combiner_width  [expr {max(100.0, $scale * [guide_area combiner] / 2.0)}]
set estimator_width [expr {max(100.0, $scale * [guide_area estimator] / 2.0)}]

set middle_low    [expr {$band_middle - $half_height}]
set middle_high   [expr {$band_middle + $half_height}]
set combiner_west [expr {$centre_x - $combiner_width / 2.0}]
set combiner_east [expr {$centre_x + $combiner_width / 2.0}]
set interp_west   [expr {$combiner_west - $interp_width}]
set interp_east   [expr {$combiner_east + $interp_width}]

dict set boxes estimator [list [list [expr {$interp_west - $estimator_width}] $middle_low $interp_west $middle_high]]
dict set boxes interp_0  [list [list $interp_west $band_middle $combiner_west $middle_high]]
dict set boxes interp_2  [list [list $interp_west $middle_low $combiner_west $band_middle]]
dict set boxes combiner  [list [list $combiner_west $middle_low $combiner_east $middle_high]]
dict set boxes interp_1  [list [list $combiner_east $band_middle $interp_east $middle_high]]
dict set boxes interp_3  [list [list $combiner_east $middle_low $interp_east $band_middle]]

# ---------------------------------------------------------------------------
# Guided global placement
# ---------------------------------------------------------------------------

# Regions hold the guided cells in their boxes for a first placement. The
# unit guides are then removed and placement goes on from there, so they
# shape the layout without fencing any cell in. The bank, capture, input and
# output registers keep their boxes through the timing-driven pass, which
# otherwise draws some of them hundreds of microns from their pins, and lose
# them before legal placement.
set unit_regions {}
set pin_regions {}
set guide_report [open $out_dir/guides.rpt w]
foreach guide [lsort [dict keys $guide_members]] {
  set members [dict get $guide_members $guide]
  set region [odb::dbRegion_create $block $guide]
  $region setRegionType SUGGESTED
  set area 0.0
  foreach box [dict get $boxes $guide] {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $core_west)}]
    set x1 [expr {min($x1, $core_east)}]
    set y0 [expr {max($y0, $core_south)}]
    set y1 [expr {min($y1, $core_north)}]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $guide]
  set cell_area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[regexp {^(bank|capture|input|output)} $guide]} {
    lappend pin_regions $region
  } else {
    lappend unit_regions $region
  }
  puts $guide_report [format "%-12s %6d cells %10.1f um2 in %10.1f um2" $guide [llength $members] $cell_area $area]
}
close $guide_report

proc drop_regions {regions} {
  foreach region $regions {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

global_placement -density $place(density)
drop_regions $unit_regions
global_placement -incremental -timing_driven -density $place(density)
drop_regions $pin_regions
write_db $out_dir/global.odb

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches, and repair had left
# 37 ports without one. Clock inputs and test_mode, which is held, get none.
buffer_ports

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

pad_cells

# The chains' new links and the scan_en tree get their slew repair here.
estimate_parasitics -placement
repair_design_with_scan

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The clusters come after the port buffers and repair, so that they serve
# those cells too, and they are legalized with the rest.
source flow/spares.tcl

detailed_placement
check_placement -verbose

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [open $out_dir/place.rpt w]

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cell_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $spare(prefix)_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
puts $report [format "cells              %12d" $cell_count]
puts $report [format "cell area          %12.1f um2" $cell_area]
puts $report [format "tap area           %12.1f um2" $tap_area]
puts $report [format "macro area         %12.1f um2" $macro_area]
puts $report [format "core area          %12.1f um2" $core_area]
puts $report [format "spare area         %12.1f um2, tie cells included" $spare_area]
puts $report [format "utilization        %12.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "without spares     %12.2f %%" [expr {100.0 * ($cell_area - $spare_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "planned at signoff %12.2f %%" [expr {100.0 * ($cell_area * (1.0 + $floorplan(late_growth)) + $tap_area + $macro_area) / $core_area}]]

# Registers that serve an SRAM, by their distance to the span of the pins
# they serve.
puts $report ""
puts $report [format "%-16s %6s %12s" group cells "farthest um"]
foreach guide [lsort [dict keys $pin_spans]] {
  if {![dict exists $guide_members $guide]} {
    continue
  }
  lassign [dict get $pin_spans $guide] low_x high_x low_y high_y
  set farthest 0.0
  set count 0
  foreach inst [dict get $guide_members $guide] {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {max(0.0, $low_x - $x, $x - $high_x) + max(0.0, $low_y - $y, $y - $high_y)}]
    set farthest [expr {max($farthest, $distance)}]
    incr count
  }
  puts $report [format "%-16s %6d %12.1f" $guide $count $farthest]
}
close $report

estimate_parasitics -placement
report_wns -digits 3 >> $out_dir/place.rpt
report_tns -digits 3 >> $out_dir/place.rpt
report_worst_slack -min -digits 3 >> $out_dir/place.rpt
report_design_area >> $out_dir/place.rpt

# Static IR drop at the flow's corner, fed at the grid's feed points, with
# each SRAM at the specification's power.
set_power_activity -global -activity $grid(activity)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $grid(sram_power)
  }
}
report_power >> $out_dir/place.rpt
set report [open $out_dir/place.rpt a]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $build_dir/floorplan/sources_$net_name.txt \
    -voltage_file $out_dir/ir_$net_name.csv
  set nominal [expr {$net_name eq "VDD" ? $grid(supply) : 0.0}]
  set worst 0.0
  set where ""
  set handle [open $out_dir/ir_$net_name.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($voltage - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at %.0f, %.0f" $inst $x $y]
    }
  }
  close $handle
  puts $report [format "IR drop %-3s        %6.1f mV, %5.2f %% of %.2f V (%s)" $net_name \
    [expr {1000.0 * $worst}] [expr {100.0 * $worst / $grid(supply)}] $grid(supply) $where]
}
close $report

# Global routing gives the congestion estimate. Its report lists each gcell
# edge left over capacity, and is written only if there is one.
file delete -force $out_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
set overflow_edges 0
set worst_overflow 0
if {[file exists $out_dir/congestion.rpt]} {
  set handle [open $out_dir/congestion.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow_edges
      set worst_overflow [expr {max($worst_overflow, $usage - $capacity)}]
    }
  }
  close $handle
}
set report [open $out_dir/place.rpt a]
puts $report "global route: $overflow_edges gcell edges over capacity, worst by $worst_overflow tracks"
close $report
