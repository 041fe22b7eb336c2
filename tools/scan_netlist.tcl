# ===========================================================================
# scan_netlist.tcl : netlist of a layout for the scan shift run
# ===========================================================================

read_db $::env(PDVC_DATABASE)

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} $::env(PDVC_NETLIST)
