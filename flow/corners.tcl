# ===========================================================================
# corners.tcl : slow and fast corners around the common setup
# ===========================================================================

# The common setup reads one corner. Stages that repair or judge hold load
# it with every Liberty read bound to the slow corner, then add the fast
# views and the fast corner's wire RC from the min rules.
define_corners ss ff
set pdvc_scenes {ss ff}

rename read_liberty read_liberty_in_corner
proc read_liberty {args} {
  read_liberty_in_corner -corner ss {*}$args
}
source flow/setup.tcl
rename read_liberty ""
rename read_liberty_in_corner read_liberty

set fast_lib [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty -corner ff $fast_lib
read_liberty -corner ff $sram_lib

set min_rules [string map {.max. .min.} $rc_rules]
dict for {layer rc} [rc_from_rules $min_rules] {
  set_layer_rc -corner ff -layer $layer \
    -resistance [dict get $rc resistance] -capacitance [dict get $rc capacitance]
}
