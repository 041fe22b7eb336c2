# ===========================================================================
# pdvc_func.sdc : functional mode constraints
# ===========================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_sym  -period 11.904 [get_ports clk_sym]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Function mode holds both test controls low, so the scan muxes pass data and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set symbol [at_mean_arrival clk_sym]
set ring   [at_mean_arrival clk_ring]

# ---------------------------------------------------------------------------
# Branch inputs and decoder outputs (clk_sym)
# ---------------------------------------------------------------------------

set_input_delay  {*}$symbol -max 5.4 [get_ports br*]
set_input_delay  {*}$symbol -min 0.0 [get_ports br*]

set_output_delay {*}$symbol -max 4.8 [get_ports dec_*]
set_output_delay {*}$symbol -min 0.0 [get_ports dec_*]

# ---------------------------------------------------------------------------
# Register ring (clk_ring)
# ---------------------------------------------------------------------------

set_input_delay  {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min  0.0 [get_ports ring_in_*]

set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min  0.0 [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set symbol_scan_in  {}
set symbol_scan_out {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend symbol_scan_in  [get_ports "scan_in\[$bit\]"]
    lappend symbol_scan_out [get_ports "scan_out\[$bit\]"]
}

set_input_delay  {*}$symbol -max 5.4 $symbol_scan_in
set_input_delay  {*}$symbol -min 0.0 $symbol_scan_in
set_output_delay {*}$symbol -max 4.8 $symbol_scan_out
set_output_delay {*}$symbol -min 0.0 $symbol_scan_out

set_input_delay  {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min  0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min  0.0 [get_ports {scan_out[8]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_sym_n is asynchronous and reaches only the clear pins of u_rst_sym, whose second stage takes up a
# metastable release. The bound of one symbol period keeps the release skew between its two stages small.
set_max_delay 11.904 -ignore_clock_latency -from [get_ports rst_sym_n] -to [get_cells u_rst_sym.*]
# Removal of rst_sym_n at u_rst_sym is left to the synchronizer
set_false_path -hold -from [get_ports rst_sym_n] -to [get_cells u_rst_sym.*]

# The same pin also clears u_rst_sym_ring, the ring-clock synchronizer that tells the ring node the symbol
# side is out of reset. It is bounded alike, to one symbol period.
set_max_delay 11.904 -ignore_clock_latency -from [get_ports rst_sym_n] -to [get_cells u_rst_sym_ring.*]
# Removal of rst_sym_n at u_rst_sym_ring is left to the synchronizer
set_false_path -hold -from [get_ports rst_sym_n] -to [get_cells u_rst_sym_ring.*]

# rst_ring_n is asynchronous and reaches only the clear pins of u_rst_ring, bounded as above
set_max_delay 11.904 -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_cells u_rst_ring.*]
# Removal of rst_ring_n at u_rst_ring is left to the synchronizer
set_false_path -hold -from [get_ports rst_ring_n] -to [get_cells u_rst_ring.*]

# ---------------------------------------------------------------------------
# Register handshake (clk_ring and clk_sym)
# ---------------------------------------------------------------------------

# The request and the held command, address and write data leave the ring node for the register file,
# which takes the request through its own synchronizer and reads the held registers only after that.
# One symbol period bounds the skew between them, well inside the two synchronizer stages.
set_max_delay 11.904 -ignore_clock_latency -from [get_cells u_ring_node.req*] -to [get_clocks clk_sym]
# No hold relation exists between the asynchronous clocks on this crossing
set_false_path -hold -from [get_cells u_ring_node.req*] -to [get_clocks clk_sym]

# The acknowledge goes back into the ring node's synchronizer, and the read data is held in u_regs from
# before the acknowledge until the request falls. The same bound of one symbol period applies.
set_max_delay 11.904 -ignore_clock_latency -from [get_cells {u_regs.ack* u_regs.rdata*}] -to [get_clocks clk_ring]
# No hold relation exists between the asynchronous clocks on this crossing
set_false_path -hold -from [get_cells {u_regs.ack* u_regs.rdata*}] -to [get_clocks clk_ring]
