# ===========================================================================
# eqcheck_netlist.tcl : placed netlist for the equivalence job
# ===========================================================================

read_db $::env(PDVC_DATABASE)

# The RTL ties the scan outputs low and the chains drive them here, so both sides lose them
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 9} {
    error "expected 9 scan_out bits, found $removed"
}

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} $::env(PDVC_NETLIST)
