# Layout settings of rxdm, by stage

# Design and revision
set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "rxdm"}]
if {$design ni {rxdm rxdm_2lane}} {
    error "DESIGN_TOP must be rxdm or rxdm_2lane, not $design"
}
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision ni {A B}} {
    error "REVISION must be A or B, not $revision"
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root_dir/build/synth/$design.v"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/$design[expr {$revision eq "B" ? "_revb" : ""}]"}]
set sdc_files [dict create \
    func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$root_dir/constraints/rxdm_func.sdc"}] \
    shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "$root_dir/constraints/rxdm_shift.sdc"}]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2

# Technology and cell views from the kit's flow platform, which sign-off reads too. The library's own
# technology LEF names the TopMetal1 via rule differently, and sign-off then cannot read our vias.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { string cat $kit_dir/libs.ref/sg13g2_sram/lef/$master.lef }]
set corner_libs [dict create \
    slow [list $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              {*}[lmap master $macro_masters { string cat $kit_dir/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]] \
    fast [list $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              {*}[lmap master $macro_masters { string cat $kit_dir/libs.ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]]
set view_libs [dict create \
    slow [dict get $corner_libs slow] \
    typ [list $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             {*}[lmap master $macro_masters { string cat $kit_dir/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]] \
    fast [dict get $corner_libs fast]]
set rcx_rules $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set site CoreSite

# Wire estimates, the kit's fitted values per layer (kohm and pF per um)
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}

# Cells that repair must not pick
set dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
}

# Floorplan
set utilization [dict create A 0.49 B 0.55]
set aspect_ratio 1.3
set core_margin 10.08
# Tie cells and repair add about 9% to the synthesized cell area by placement, and the
# clock tree, hold and antenna repair another 5%. At 1.12 the placed design comes out at
# about 48.4% and the routed one at 49.6%, both within a point of the target.
set area_allowance 1.12
set keepout_side_fraction [expr {1.0 / 8}]
set keepout_west_fraction [expr {1.0 / 3}]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set halo_pin 40.0
set halo_back 20.0
set halo_side 20.0
set halo_tmap 20.0
set south_window 100.0
set tmap_channel 100.0
set channel_min 300.0
set revb_east_clearance 40.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set row_height 3.78

# Pins: side, layers and the ports of each window
set pin_windows {
    south {Metal2 Metal4} {clk_core rst_core_n scan_en test_mode scan_in scan_out
                           host_req host_we host_addr host_wdata host_ack host_rdata rst_host_n clk_host}
    north {Metal2 Metal4} {fc_valid fc_ready fc_link_id fc_map_index fc_robust}
    west  {Metal3}        {fft_valid fft_ready fft_sym fft_pair fft_data}
    east  {Metal3}        {sb_valid sb_ready sb_last sb_count sb_data}
}
set pin_inset 8.0
set pin_pitch_max 4.8
set pin_length 1.0
set pin_width 0.3

# Power grid
# Two 2 um Metal5 straps in every 30 um block about 14 of the 71 Metal5 tracks there.
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 30.0
set metal5_strap_offset 6.0
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 120.0

# Scan
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains {clk_core {0 1 2 3 4 5 6 7} clk_host {8}}
set scan_first_stage_pattern {*first_stage*}

# Placement
set place_density 0.62
set port_buffer sg13g2_buf_2
set max_fanout 8
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# Clock tree
set cts_start_stage place
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set sram_clock_margin 0.15
set sram_pull_steps 3
set sram_trims 0
set sram_trim_buffer sg13g2_buf_2
set setup_margin 0.0
set hold_margin 0.1

# Routing
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Post-route ECO
# Extraction here takes the rules' nominal model, and sign-off's fast corner about 11% less
# wire capacitance, so hold is repaired to a small margin.
set eco_hold_margin 0.02

# The two-lane part changes some of the settings above.
if {$design eq "rxdm_2lane"} {
    source $flow_dir/rxdm_2lane.tcl
}

# A new layout of the one-lane part reads its release's settings after these.
if {$design eq "rxdm" && [info exists ::env(PART_SETTINGS)]} {
    source $::env(PART_SETTINGS)
}

# Shared steps

proc read_lefs {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc read_libs {} {
    dict for {corner libs} $::corner_libs {
        foreach lib $libs {
            read_liberty $lib
        }
    }
}

# Each mode is timed at both corners, as scenes MODE_CORNER. Shift mode joins once the
# clock tree is built, so that hold repair also covers the scan paths.
proc read_constraints {modes} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach mode $modes {
        set_mode $mode
        dict for {corner libs} $::corner_libs {
            if {"${mode}_$corner" ni $scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty $libs
            }
        }
    }
    foreach mode $modes {
        read_sdc -mode $mode [dict get $::sdc_files $mode]
        if {$::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $modes 0]
}

proc set_wire_estimates {} {
    global layer_rc signal_wire_rc clock_wire_rc
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
}

proc open_stage {stage} {
    global build_dir threads dont_use signal_layers
    set_thread_count $threads
    read_libs
    read_db $build_dir/$stage.odb
    set ::clock_tree_built [expr {$stage in {cts route eco final}}]
    read_constraints [expr {$::clock_tree_built ? {func shift} : {func}}]
    set_wire_estimates
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
}

proc save_stage {stage} {
    global build_dir
    # New buffers and tie cells get their supplies here.
    if {$stage ne "floorplan"} {
        global_connect
    }
    file mkdir $build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
