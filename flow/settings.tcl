# Layout settings

# Design and kit
set design        $::env(DESIGN)
set build_dir     $::env(BUILD_DIR)
set report_dir    $build_dir/reports
set flow_threads  $::env(FLOW_THREADS)
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Read the technology and cell LEFs that sign-off reads, from the open flow's platform. The
# kit's own technology LEF has a TopVia1 generate rule that the platform's lacks, and a layout
# built with it cannot be read back by sign-off.
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef      $platform_lef_dir/sg13g2_tech.lef
set cell_lef      $platform_lef_dir/sg13g2_stdcell.lef
set buffer_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set table_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $buffer_master $table_master $bank_master]
# Time the slow corner on the platform's cell views, which sign-off reads too. The kit's own
# slow views give each input pin a capacitance range, and on release 1.5's base they read the
# worst path 0.12 ns slower than sign-off on the same parasitics. The fast views are equal.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
    slow [list $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib] \
    fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib]]
# Scale the extracted capacitance of each corner to sign-off's maximum and minimum wires, so that
# routed repairs and reports read the margins that sign-off reads
# Sign-off scales its own extraction by 1.12 and 0.88. On the same DEF the flow's extraction
# reads 2.0% more capacitance in total than sign-off's (release 1.6 base), so the flow's factors
# are those divided by 1.02.
set corner_capacitance_scale [dict create slow 1.10 fast 0.86]
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# Floorplan: outline
# The core is sized so that the standard cells fill target_utilization of the core
# area left beside the macros. The cell area counts by the plan's definition: scan
# flops, clock gates and ties in, tree and repair buffers, fill and taps out. Until
# RTL freeze it was measured on the netlist. It is now pinned to the frozen netlist's
# figure (FB_TAPS 72), so that the outline stays for the final revision.
set frozen_cell_area    842756
set target_utilization  0.50
set utilization_margin  0.02
set aspect_ratio        2.0
set core_margin_x       10.08
set core_margin_y       11.34

# Floorplan: macro rows
set west_strip          170.0
set macro_gap           2.88
set tap_row_gap         0.0
set table_east_margin   0.0
set halo_pin_side       5.0
set halo_other_sides    10.0
set capture_strip       20.0
set capture_strip_side  40.0
set row_min_width       10.0
set slit_width          20.0
set min_channel         100.0
set channel_end_clearance 50.0
# Soft blockages over channel mouths, as {x1 y1 x2 y2} lists in core coordinates
set channel_mouth_blockages {}

# Floorplan: pins
set horizontal_pin_layer Metal3
set vertical_pin_layer   Metal2
set pin_pitch            1.92
set pin_size_along       0.48
set pin_size_depth       2.0

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width          0.44
set strap_m5_width      2.2
set strap_m5_pitch      40.0
set strap_tm1_width     6.0
set strap_tm1_pitch     100.0
# Give each rail four cuts a level under a TopMetal1 strap. With two, the grid check read the
# worst via stack at 130% of the technology LEF's DC current limit.
set rail_via_columns    4

# Scan
set scan_chain_count    8
set scan_pclk_chain     7
set scan_cell_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_band_width     30.0
set sync_first_stage_pattern {sync[^.]*\.meta}
set scan_output_buffer  sg13g2_buf_2
set scan_enable_max_fanout 8
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_max_depth 8
set core_reset_stable   u_core_reset.stable
set reset_max_fanout    8
set reset_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Ports that a mode holds constant by case analysis. The timer checks no limit on a net held
# constant, so the stage reports free them for the slew, capacitance and fanout report.
set mode_ports          {scan_en scan_mode}

# Global placement
set place_density       0.60
set place_seed          1
set place_routability   1
set east_density        0.45
set east_place_density  0.55
set capture_density     0.60
# The middle of each channel between two macro rows, held to this density where it is set
set channel_place_density ""
# The final revision's update adders land in the equalizer lanes of the east part, which the base
# holds low to leave them room. Let the east part take them, or the placer pushes trainer, framer
# and interpolator logic out into the channels, which then fail detailed routing. The placer's
# target density binds only loosely in the channels: with the interpolator repair they came to
# about three quarters of their free area, global routing overflowed by 32,934 tracks and
# detailed routing had not closed after four hours. Held to 45%, with the east part at up to 66%,
# the channels give up about 115,000 of their 409,000 um2 of cells (run record Interpolator
# repair).
# Spare cells go over placed logic where the free sites nearest their cluster lie further than
# this, in um, or never where it is empty (spare cells in flow/spares.tcl)
set spare_reach ""
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set east_place_density 0.66
    set channel_place_density 0.45
    set spare_reach 20.0
}
# Inputs buffered beside their pins, and the size of each edge's region for the buffers
# mbist_ren's net from its pin came to 178 fF in release 1.3's final revision, and the timing model
# that lumps it into the pin missed the views check by 0.9 ps (run record Release 1.3)
set pin_buffer_ports    {in_* mbist_select* mbist_ren}
set pin_buffer_margin   10.0
set pin_buffer_depth    20.0

# Detailed placement
set max_displacement    {200 40}
set placement_setup_margin 0.0

# Routing
set route_setup_margin  0.0
# Give setup slack beyond this margin back for power on the global routes. The routes' estimates
# read setup 0.4 to 0.6 ns below the extracted and scaled wires, so 1.0 ns here leaves sign-off
# about 1.4 ns on the paths that recovery touches.
set route_recover_power 100
set route_recover_margin 1.0
# Setup and hold to keep in hand on the routed layout, timed as sign-off times it. The flow's
# extraction reads setup up to 0.13 ns and hold up to 0.03 ns below sign-off's.
set signoff_setup_margin 1.0
set signoff_hold_margin 0.02
set route_slew_margin   20
set route_cap_margin    20
set port_buffer         sg13g2_buf_4
set antenna_diode       sg13g2_antennanp
set antenna_ratio_margin 20
set antenna_rounds      2
set route_iterations    64
set route_time_limit    0
set signal_layers       Metal1-Metal5
set clock_layers        Metal2-Metal5
set layer_adjustments   {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Extraction rules of the open flow's platform, read where they lie
set rc_rules            $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Clock tree
set cts_max_fanout      8
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
# Macro ports clocked by shadows of their capture flops' gated branches, after the capture gates
# shared by several macros are copied: 1 on, 0 off. The shadows take the first buffer in the gate's
# place and the second for each buffer of the branch. Off, each macro hangs on the nearest ungated
# leaf. The first trial builds passed the clock balance check on both revisions, but the final
# revision then missed the grid current density check (run record Capture gate copies and macro
# clock shadows), since the legalizer pushed the clock cells out of the capture strips onto the
# rows of one rail; they are now held in the strips (run record Clock cells in the capture strips).
set macro_clock_shadows 1
set shadow_gate_buffer  sg13g2_buf_1
set shadow_branch_buffer sg13g2_buf_2
# A shadowed port whose clock comes more than this before or after its capture flops' mean, on the
# placement estimates, gets a buffer or moves up a level (ns); the routed check allows 0.300
set shadow_trim_limit   0.1
# A shadow level that takes more than this on the extracted routes drives long wires, and the
# trim after routing sizes it up instead of taking it out (run record Macro clock trims on the
# routed layout)
set shadow_long_level   0.4
# Tap registers come in gated groups of 18 that span about 200 um, and a cluster of 100 um
# splits each group over five to seven leaves. Larger clusters than 150 um leave long leaf
# wires, whose skew on global routes then costs more hold buffers than the tree saves.
set cts_cluster_diameter 150
# Top nets of the tree ran 1 to 2.5 mm without a buffer, and their routes put register leaves up
# to 0.47 ns behind the mean. A buffer every 500 um halves that on global routes.
set cts_buffer_distance 500
set cts_max_skew        0.25
set cts_setup_margin    0.0
set cts_hold_margin     0.06
# The SDC's hold uncertainty of 0.05 ns and 0.04 ns more, so that repair leaves 0.1 ns at the SRAM inputs
set macro_hold_uncertainty 0.09

# Fill
# Fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views
set stdcell_gds   $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds_dir $kit_dir/sg13g2_sram/gds
set layer_map     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Take trial overrides from a file of the same form
if {[info exists ::env(FLOW_SETTINGS_EXTRA)]} {
    source $::env(FLOW_SETTINGS_EXTRA)
}
