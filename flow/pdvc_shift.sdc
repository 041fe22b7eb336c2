# ===========================================================================
# pdvc_shift.sdc : scan shift mode constraints
# ===========================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_scan -period 40.000 [get_ports clk_sym]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds both test controls high, so every flop takes its scan input and the reset pins bypass
# their synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates and limits
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10 % in place of 5 %
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# OpenSTA takes no pin for this limit, so it is set on the whole design. It holds the SRAM address pins,
# whose own 0.04 ns limit no cell meets at ss, to under a tenth of the symbol period.
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.015 [get_ports dec_*]
set_load 0.030 [get_ports ring_*]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set ring [at_mean_arrival clk_ring]

# ---------------------------------------------------------------------------
# Symbol-domain ports (clk_scan)
# ---------------------------------------------------------------------------

# Every clocked port of this mode gets half of its 40 ns period, as the ring ports do in function mode
set symbol_scan_in  {}
set symbol_scan_out {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend symbol_scan_in  [get_ports "scan_in\[$bit\]"]
    lappend symbol_scan_out [get_ports "scan_out\[$bit\]"]
}

set_input_delay  {*}$scan -max 20.0 $symbol_scan_in
set_input_delay  {*}$scan -min  0.0 $symbol_scan_in
set_output_delay {*}$scan -max 20.0 $symbol_scan_out
set_output_delay {*}$scan -min  0.0 $symbol_scan_out

set_input_delay  {*}$scan -max 20.0 [get_ports br*]
set_input_delay  {*}$scan -min  0.0 [get_ports br*]
set_output_delay {*}$scan -max 20.0 [get_ports dec_*]
set_output_delay {*}$scan -min  0.0 [get_ports dec_*]

# ---------------------------------------------------------------------------
# Ring-domain ports (clk_ring)
# ---------------------------------------------------------------------------

set_input_delay  {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min  0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min  0.0 [get_ports {scan_out[8]}]

set_input_delay  {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min  0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min  0.0 [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# With the synchronizers bypassed, rst_sym_n clears every symbol-domain flop and the ring node's view of
# the symbol reset directly. The pin is asynchronous, so its paths are bounded to half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_sym_n]
# Removal of rst_sym_n is not timed, because the pin is held through the whole shift
set_false_path -hold -from [get_ports rst_sym_n]

# rst_ring_n clears every ring-domain flop directly and is bounded alike
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_ring_n]
# Removal of rst_ring_n is not timed, because the pin is held through the whole shift
set_false_path -hold -from [get_ports rst_ring_n]

# ---------------------------------------------------------------------------
# Register handshake (clk_ring and clk_scan)
# ---------------------------------------------------------------------------

# The request and the held command, address and write data cross from the ring node into the symbol
# domain. The clocks stay asynchronous in shift mode, so the crossing keeps its bound of one symbol period.
set_max_delay 11.904 -ignore_clock_latency -from [get_cells u_ring_node.req*] -to [get_clocks clk_scan]
# No hold relation exists between the asynchronous clocks on this crossing
set_false_path -hold -from [get_cells u_ring_node.req*] -to [get_clocks clk_scan]

# The acknowledge and the held read data cross back into the ring node, with the same bound
set_max_delay 11.904 -ignore_clock_latency -from [get_cells {u_regs.ack* u_regs.rdata*}] -to [get_clocks clk_ring]
# No hold relation exists between the asynchronous clocks on this crossing
set_false_path -hold -from [get_cells {u_regs.ack* u_regs.rdata*}] -to [get_clocks clk_ring]
