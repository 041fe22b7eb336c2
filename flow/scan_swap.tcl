# ===========================================================================
# scan_swap.tcl : every flop swapped for its scan twin
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Tie for the scan inputs
# ---------------------------------------------------------------------------

# Scan data and enable stay tied low until the chains are stitched after
# global placement. The tie net is kept from repair, which would otherwise
# buffer its thousands of loads for nothing.
set tie_master [$db findMaster $floorplan(tie_cell)]
set tie_cell   [odb::dbInst_create $block $tie_master scan_tie]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie_cell findITerm LO] connect $tie_net

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

set swapped  0
set missing  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCD] connect $tie_net
  [$scan_inst findITerm SCE] connect $tie_net
  incr swapped
}

if {[llength $missing] > 0} {
  error "flops without a scan twin: [lsort -unique $missing]"
}
set_dont_touch [get_nets scan_tie_low]
puts "scan swap: $swapped flops"
