# ===========================================================================
# setup.tcl : kit, libraries and settings for every layout stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set build_dir   $::env(PDVC_BUILD)
set netlist     [expr {[info exists ::env(PDVC_NETLIST)] ? $::env(PDVC_NETLIST) : "$build_dir/synth/pdvc.v"}]
set sdc_file    [expr {[info exists ::env(PDVC_SDC)] ? $::env(PDVC_SDC) : "flow/pdvc_func.sdc"}]
set threads     [expr {[info exists ::env(PDVC_THREADS)] ? $::env(PDVC_THREADS) : 4}]
set top         pdvc

# Stages up to placement time ss alone. The clock, route and ECO stages and
# the clock check add ff for hold, and the views stage loads one corner.
if {[info exists ::env(PDVC_CORNERS)]} {
  set pdvc_scenes $::env(PDVC_CORNERS)
} elseif {![info exists pdvc_scenes]} {
  set pdvc_scenes {ss}
}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir     $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# Liberty and extraction rules of each corner
set corner_lib(ss)    $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(tt)    $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_lib(ff)    $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rules(ss)  $rules_dir/rules.openrcx.sky130A.max.calibre
set corner_rules(tt)  $rules_dir/rules.openrcx.sky130A.nom.calibre
set corner_rules(ff)  $rules_dir/rules.openrcx.sky130A.min.calibre

set slow_lib      $corner_lib(ss)
set rc_rules      $corner_rules(ss)

# Both SRAM views are run-time copies in the build folder. The LEF gains
# ANTENNAGATEAREA on every input, and the Liberty loses the 0.04 ns
# transition limit on the address and mask pins, which no cell meets at ss.
# The SRAM has a typical view only, which every corner reads.
set sram_lef      $build_dir/kit/sram.lef
set sram_lib      $build_dir/kit/sram.lib
set sram_master   sky130_sram_1kbyte_1rw1r_32x256_8

foreach scene $pdvc_scenes {
  if {![info exists corner_lib($scene)]} {
    error "unknown corner $scene, expected ss, tt or ff"
  }
}
foreach view [list $tech_lef $cell_lef $sram_lef $sram_lib \
                {*}[lmap scene $pdvc_scenes {set corner_lib($scene)}] \
                {*}[lmap scene $pdvc_scenes {set corner_rules($scene)}]] {
  if {![file exists $view]} {
    error "missing view $view"
  }
}

# The floorplan stage starts from LEF and the netlist, later stages from the
# database of the stage before.
set fresh [expr {[ord::get_db_block] eq "NULL"}]
if {$fresh} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}
define_corners {*}$pdvc_scenes
foreach scene $pdvc_scenes {
  read_liberty -corner $scene $corner_lib($scene)
  read_liberty -corner $scene $sram_lib
}
if {$fresh} {
  read_verilog $netlist
  link_design $top
}

set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# The constraints hold scan_en at 0, and the timer then sees no slew on its
# buffer tree, which sign-off checks all the same. Design repair frees it
# for the while. Left free through the clock stage, it made every tree
# about 0.3 ns later. The slew margin covers the step from estimated to
# extracted wires, after one data pin reached 1.04 ns against the 1.0 ns
# limit at sign-off.
proc repair_design_with_scan {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Wire RC
# ---------------------------------------------------------------------------

# Per-unit R and C of each metal come from the extraction rules that
# sign-off uses at the corner: max at ss, nom at tt, min at ff. C is that of
# a wire over substrate with a neighbour on each side at twice the least
# spacing (second row of the OVER 0 table), and R is the RESOVER figure.
proc rc_from_rules {rules_file} {
  set names {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
  set handle [open $rules_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set values [dict create]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} {
      set row [lindex $lines [expr {$index + 2}]]
      dict set values [dict get $names $metal] resistance [lindex $row 3]
    } elseif {[regexp {^Metal (\d+) OVER 0$} $line -> metal]} {
      set row [lindex $lines [expr {$index + 3}]]
      set capacitance [expr {[lindex $row 2] + 2.0 * [lindex $row 1]}]
      dict set values [dict get $names $metal] capacitance $capacitance
    }
  }
  foreach layer {li1 met1 met2 met3 met4 met5} {
    if {![dict exists $values $layer resistance] || ![dict exists $values $layer capacitance]} {
      error "no RC for $layer in $rules_file"
    }
  }
  return $values
}

foreach scene $pdvc_scenes {
  dict for {layer rc} [rc_from_rules $corner_rules($scene)] {
    set_layer_rc -corner $scene -layer $layer \
      -resistance [dict get $rc resistance] -capacitance [dict get $rc capacitance]
  }
}
# The rules hold no via resistance, so the kit's per-cut figures (ohms)
# are used, in the estimate and in extraction alike.
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $via_ohms {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}

# Extraction of the named corners into SPEF files in a folder, each read
# back for its own corner. The router's own extractor put the SRAM clock
# pins 0.03 to 0.06 ns later against their capture registers, and setup
# slack 0.15 ns lower, than sign-off's extraction of the same layout. The
# layout therefore goes out as DEF to OpenROAD with sign-off's rules and
# via figures, one process a corner.
proc extract_corners {scenes folder} {
  file mkdir $folder
  foreach scene $scenes {
    file delete -force $folder/$scene.spef
  }
  set def $folder/extract.def
  write_def $def
  set jobs {}
  foreach scene $scenes {
    lappend jobs "PDVC_DEF=$def PDVC_RULES=$::corner_rules($scene) PDVC_SPEF=$folder/$scene.spef\
      openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $folder/extract_$scene.log 2>&1 &"
  }
  set ::env(PDVC_SRAM_LEF) $::sram_lef
  set ::env(PDVC_VIA_OHMS) $::via_ohms
  exec bash -c "[join $jobs \n]\nwait"
  foreach scene $scenes {
    if {![file exists $folder/$scene.spef]} {
      error "no SPEF for $scene, see $folder/extract_$scene.log"
    }
    read_spef -corner $scene $folder/$scene.spef
  }
}

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals and clocks stay on met1 to met4, and met5 carries the grid alone.
set route(signal_bottom)  met1
set route(signal_top)     met4
set route(clock_bottom)   met3
set route(clock_top)      met4
set route(supply_top)     met5

# Capacity cuts of global routing for a flat block with SRAM rows. The lower
# layers carry most pins and vias, and met3 and met4 are left nearly whole
# for the long nets and the clock trunk.
set route(adjustment)     {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# The floorplan stage makes the tracks and applies these after it.
if {!$fresh} {
  set_routing_layers -signal $route(signal_bottom)-$route(signal_top) \
                     -clock  $route(clock_bottom)-$route(clock_top)
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set floorplan(die)              {2767.36 1846.88}
set floorplan(utilization)      0.46
set floorplan(aspect)           1.5
set floorplan(place_growth)     0.03
set floorplan(late_growth)      0.10
set floorplan(site)             unithd
set floorplan(margin)           10.0
set floorplan(sram_west)        280.0
set floorplan(sram_channel)     60.0
set floorplan(sram_middle)      120.0
set floorplan(sram_halo)        10.0
set floorplan(channel_mouth)    180.0
set floorplan(gcell)            6.9
set floorplan(sram_top_low)     0.5
set floorplan(sram_top_high)    1.5
set floorplan(tap_cell)         sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(tap_distance)     14
set floorplan(pin_layer_h)      met3
set floorplan(pin_layer_v)      met2
set floorplan(tie_cell)         sky130_fd_sc_hd__conb_1
set floorplan(padded_cells)     {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# The tie cell and and2_0 break npc.2 against some neighbours (o21ai_0,
# o21ai_1, buf_1 and others) when they abut on either side, after mirroring
# too. Every legalization keeps a site free on both sides of them.
proc pad_cells {} {
  foreach master $::floorplan(padded_cells) {
    set_placement_padding -masters $master -left 1 -right 1
  }
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set grid(rail_width)       0.48
set grid(met4_width)       1.6
set grid(met4_pitch)       54.28
set grid(met4_offset)      13.57
set grid(met5_width)       4.8
set grid(met5_pitch)       54.4
set grid(met5_offset)      13.6
set grid(sram_halo)        2.0
set grid(supply)           1.60
set grid(activity)         0.1
set grid(sram_power)       0.007

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place(density)           0.45
set place(guide_density)     0.5
set place(bank_reach)        30.0
set place(capture_reach)     100.0
set place(edge_reach)        60.0

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Full clusters of the larger kinds stand within 200 um of every cell, the
# reach of a drive-4 leg, and logic clusters of drive-1 and drive-2 gates
# within 80 um, the reach that the area share allows (integration notes,
# section 15.7). The sites are planned for a shorter reach, since legal
# placement spreads a cluster over a few rows. Cells in an SRAM channel
# within the reach less the mouth allowance of its mouth are served too,
# from a site offered just outside the mouth (mouth_step beyond the macro
# clearance), as the floorplan check holds them to the reach. Every spare
# output gets a contact and a met1 stub in the route stage, so a later change
# reaches it on met1 and above.
set spare(prefix)           spare
set spare(basic)            {inv_4 1 buf_4 1 and2_1 1 or2_1 1 xor2_1 1 xnor2_1 1 a21oi_1 1 o21ai_1 1
                             mux2_1 1 sdfrtp_1 1}
set spare(added)            {sdfrtp_1 1}
set spare(logic)            {inv_2 1 nand2_1 2 nor2_1 1}
set spare(max_added)        3
set spare(gate)             sdlclkp_1
set spare(reach)            200.0
set spare(plan_reach)       182.0
set spare(logic_reach)      80.0
set spare(logic_plan)       70.0
set spare(bin)              10.0
set spare(site_pitch)       20.0
set spare(edge_clearance)   30.0
set spare(macro_clearance)  25.0
set spare(mouth_allowance)  45.0
set spare(mouth_step)       1.0
set spare(area_share)       0.025
set spare(empty_area)       1.0
set spare(stub_offset)      1.5
set spare(row_length)       16.0
set spare(busy_units)       {{^u_combiner\W} {^u_intake\d\W} {^u_icg_derot\d\W} {^u_ring_node\W}
                             {^u_regs\W} {^u_interp\d\W}}
set spare(busy_weight)      2.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan(symbol_clock)    clk_sym
set scan(ring_clock)      clk_ring
set scan(symbol_chains)   8
set scan(ring_chain)      8
set scan(enable_port)     scan_en
set scan(buffer_cell)     sky130_fd_sc_hd__buf_8
set scan(buffer_fanout)   32
