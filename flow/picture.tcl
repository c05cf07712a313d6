# Layout picture

set build_dir $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set picture [file normalize [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/$stage.png"}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]

# Read the kit views and the layout
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/$stage.def

# Save the whole die with cells and macros over the top straps
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/Metal1 Layers/TopMetal2}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $picture
puts "picture written: $picture"
