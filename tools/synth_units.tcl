# Synthesis with the cells grouped by unit

set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN)
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
file mkdir $build_dir/reports

# Take the RTL file list from the design description
set channel [open $design_json]
regexp {"files"\s*:\s*\[([^\]]*)\]} [read $channel] -> file_text
close $channel
set rtl_files [regexp -all -inline {[^\s",]+} $file_text]

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner and the layout views, SRAM macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Use the settings of the build's synthesis
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold}
unset_dont_use sg13g2_slgcp_1
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Optimize across the module borders as the flat build does, then group the cells by module
set_keep_hierarchy -all -across

set parameter_options {}
if {[info exists ::env(FB_TAPS)] && $::env(FB_TAPS) ne ""} {
    lappend parameter_options -parameter FB_TAPS=$::env(FB_TAPS)
    puts "synth_units: FB_TAPS $::env(FB_TAPS)"
}
read_rtl -top $top {*}$parameter_options {*}$rtl_files
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high

# Write the netlist by module and the cell counts
report_cell_usage > $build_dir/reports/units_cells.rpt
report_design_area > $build_dir/reports/units_area.rpt
write_netlist $build_dir/units.v
puts "synth_units: wrote $build_dir/units.v"
