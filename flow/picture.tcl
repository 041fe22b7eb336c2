# ===========================================================================
# picture.tcl : PNG of a placed or routed layout
# ===========================================================================

set build_dir $::env(PDVC_BUILD)
set def_file  [expr {[info exists ::env(PDVC_DEF)] ? $::env(PDVC_DEF) : "$build_dir/place/placed.def"}]
set png_file  [expr {[info exists ::env(PDVC_PNG)] ? $::env(PDVC_PNG) : "[file rootname $def_file].png"}]
set png_width [expr {[info exists ::env(PDVC_PNG_WIDTH)] ? $::env(PDVC_PNG_WIDTH) : 2400}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $build_dir/kit/sram.lef
read_def $def_file

save_image -width $png_width \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png_file
puts "wrote $png_file"
