# ===========================================================================
# synth.tcl : gatesyn synthesis of pdvc
# ===========================================================================

set build   $::env(PDVC_BUILD)
set threads [expr {[info exists ::env(PDVC_THREADS)] ? $::env(PDVC_THREADS) : 4}]
set pdk     $::env(PDK_ROOT)/sky130A/libs.ref
set out     $build/synth

# ---------------------------------------------------------------------------
# Sources from design.json
# ---------------------------------------------------------------------------

# The top-level lists come before the bench's, so the first match is the design's own
set handle [open design.json]
set text   [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    error "design.json has no file list"
}
set sources [regexp -all -inline {[^",\s]+} $listed]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    set includes [regexp -all -inline {[^",\s]+} $listed]
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set_thread_count $threads

# The SRAM view comes last, since the first Liberty sets the units
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $build/kit/sram.lib

read_lef -tech    $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $build/kit/sram.lef

set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# ---------------------------------------------------------------------------
# Register policy
# ---------------------------------------------------------------------------

# Registers keep their source names and polarity, and none are merged or dropped as
# constant, so that the equivalence and RTL checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set options [list -top pdvc]
foreach folder $includes {
    lappend options -include $folder
}
read_rtl {*}$options {*}$sources
link_design pdvc

# Every clock gate is an instantiated sdlclkp, so keep each one as drawn
set gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
if {[llength $gates] == 0} {
    error "no sdlclkp clock gate found in the design"
}
set_dont_touch $gates

read_sdc -read_dir /opt/signoff flow/pdvc_func.sdc

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

file mkdir $out/reports
synthesize -stages $out/stages

write_netlist $out/pdvc.v
write_register_record $out/registers.tsv

report_results                    > $out/reports/results.txt
report_design_area                > $out/reports/area.txt
report_cell_usage -flat           > $out/reports/cells.txt
report_checks -path_count 20 -group_path_count 5 -format full -digits 3 > $out/reports/paths.txt
report_worst_slack -max -digits 3 > $out/reports/slack.txt
report_tns -max -digits 3        >> $out/reports/slack.txt
report_estimate                   > $out/reports/estimate.txt
