# ===========================================================================
# views.tcl : hand-off views of the final layout at one corner
# ===========================================================================

read_db $::env(PDVC_BUILD)/final/final.odb
set corner $::env(PDVC_CORNER)
set pdvc_scenes [list $corner]
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(PDVC_VIEW_SDC)

set out_dir $build_dir/views
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $corner_rules($corner)
write_spef $out_dir/pdvc_$corner.spef
read_spef -corner $corner $out_dir/pdvc_$corner.spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

write_timing_model -corner $corner -library_name pdvc_$corner -cell_name pdvc $out_dir/pdvc_$corner.lib
report_clock_latency > $out_dir/latency_$corner.rpt
report_checks -path_delay min_max -format end -group_path_count 20 > $out_dir/ports_$corner.rpt

# ---------------------------------------------------------------------------
# Abstract, netlist and constraints
# ---------------------------------------------------------------------------

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/pdvc.lef
  write_verilog $out_dir/pdvc.v
  write_sdc -no_timestamp $out_dir/pdvc.sdc
}
