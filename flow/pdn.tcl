# ===========================================================================
# pdn.tcl : supply nets, core and SRAM grids, feed points
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $grid(met4_width) \
  -pitch $grid(met4_pitch) -offset $grid(met4_offset)
add_pdn_stripe -grid core_grid -layer met5 -width $grid(met5_width) \
  -pitch $grid(met5_pitch) -offset $grid(met5_offset) -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The core's met5 straps run on over each SRAM, and this grid only drops vias
# from them onto the macro's met4 supply ring.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
  -halo $grid(sram_halo) -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# Supply enters at both ends of every met5 strap, on the west and east die
# edges. The list is written as the sign-off configuration's sources, and
# once more for each net in the form of the grid analysis.
set feed_file [open $build_dir/floorplan/power_sources.txt w]
set die [[ord::get_db_block] getDieArea]
foreach net_name {VDD VSS} {
  set points {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      set half [expr {([$wire yMax] - [$wire yMin]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      lappend points [list [expr {[$wire xMin] + $half}] $y] [list [expr {[$wire xMax] - $half}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "no met5 strap of $net_name reaches both die edges"
  }
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set voltage [expr {$net_name eq "VDD" ? $grid(supply) : 0.0}]
  set source_file [open $build_dir/floorplan/sources_$net_name.txt w]
  puts $feed_file "sources.$net_name = \["
  foreach point $points {
    lassign $point x y
    puts $feed_file [format {  ["met5", %.3f, %.3f],} [um $x] [um $y]]
    puts $source_file [format {%.3f, %.3f, %.3f, %.2f} [um $x] [um $y] $grid(met5_width) $voltage]
  }
  puts $feed_file "\]"
  close $source_file
  puts "power feed points: $net_name [llength $points]"
}
close $feed_file
