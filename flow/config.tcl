# Rasbora-LOC flow settings, by stage

# Kit
set ::pdk_dir [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2
set ::platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set ::sram_dir $::pdk_dir/libs.ref/sg13g2_sram
set ::sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

set ::tech_lef $::platform_dir/lef/sg13g2_tech.lef
set ::cell_lef $::platform_dir/lef/sg13g2_stdcell.lef
set ::sram_lef $::sram_dir/lef/$::sram_master.lef
set ::rcx_rules $::pdk_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corners
# Cells first, then the SRAM, because the first library read sets the units.
set ::corners {slow fast}
set ::lib_files(slow) [list $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::sram_dir/lib/${::sram_master}_slow_1p08V_125C.lib]
set ::lib_files(fast) [list $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::sram_dir/lib/${::sram_master}_fast_1p32V_m55C.lib]
set ::lib_files(typ) [list $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::sram_dir/lib/${::sram_master}_typ_1p20V_25C.lib]

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach file $::lib_files($corner) {
            read_liberty -corner $corner $file
        }
    }
}

# Threads
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Cells barred everywhere
# The bus keeper is never wanted in a core, and clock gates come only from the RTL.
set ::dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}

# Synthesis
# Scan flops are left to the scan swap after the floorplan.
set ::synth_dont_use [concat $::dont_use {sg13g2_sdf*}]
set ::clock_gate_cell sg13g2_slgcp_1
set ::tie_high {sg13g2_tiehi L_HI}
set ::tie_low {sg13g2_tielo L_LO}

# Late kit
set ::late_kit_banned {sg13g2_mux4_1 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Floorplan
set ::site CoreSite
set ::core_utilization 0.62
set ::core_aspect 1.6
# Fixed at the RTL freeze of release 2.0: 62 % utilization at 1.6:1 of the netlist of commit 95f1e62 (release 1.x had
# 2817.60 x 1761.48 um from commit b6db90e), so later netlists keep the outline
set ::core_size {2663.04 1663.20}
# Column widths (um), fixed as the outline is, at the values that the netlist of release 2.0 gave. The corridor and
# the north and south pins follow the RLS column, so without them a netlist change moves pins: the netlist with the
# flagged restart request gave an RLS column 3.84 um narrower, which moved 532 bus and scan pins by 1.92 um.
set ::column_widths {input 40.00 output 40.00 rls 519.84}
set ::core_margin 20.0
set ::min_signal_layer Metal2
set ::max_signal_layer Metal5
set ::pin_layer_west_east Metal3
set ::pin_layer_north_south Metal4
set ::macro_halo 20.0

# Power grid
set ::grid_layers {Metal1 Metal5 TopMetal1}

# Chip's TopMetal2 grid over the block
# Straps run east-west, VDD and VSS alternating every 100.8 um, and feed the block where they cross its TopMetal1
# straps. Centre lines of the first strap of each net are counted from the die's south edge.
set ::chip_tm2_width 10.0
set ::chip_tm2_pitch 201.6
set ::chip_tm2_first {VDD 75.6 VSS 176.4}

# Scan
set ::scan_chains 17
set ::scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::lockup_latch sg13g2_dllrq_1

# Placement
set ::place_density 0.70

# Clock tree
set ::cts_buffer sg13g2_buf_8
set ::cts_cluster_size 8
# Buffers up to 300 um apart on the long runs to the gates: at 150 um the tree was 22 to 24 levels deep, 3.4 ns at
# slow, and its branches drifted apart after routing. On the release 2.0 netlist, built without regard to the data
# paths, the routed skew came to 0.172 ns at 450 um and to 0.156 ns at 300 um.
set ::cts_buffer_distance 300
# Span of the clk sink arrivals at slow that the repair stage trims the tree's tails to, on extracted wires; the
# specification's skew target is 0.15 ns, and rerouting the resized leaves moves it by a few ps
set ::clock_trim_goal 0.125
# Span of the clk branch means at slow that the same step balances to; the specification's target is 0.075 ns, and
# the late kit's extraction has moved it by 3 to 6 ps
set ::clock_branch_goal 0.060

# Repair
# The SRAM's hold window needs this margin at the fast corner.
set ::hold_margin 0.1
set ::setup_margin 0.0

# Routing
set ::layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ::decap_cells {sg13g2_decap_4 sg13g2_decap_8}
