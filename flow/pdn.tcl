# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
connect_supplies

# Feed the Metal1 rails from TopMetal1 straps, which are also the block's supply pins
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4.0}]
# Keep the rail stacks narrow, because each one closes the Metal2 to Metal4 tracks it crosses
# and carries only some microamperes
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Cross the upright Metal4 supply pins of the buffer and tap banks with Metal5
define_pdn_grid -macro -name macro_rows -cells [list $buffer_master $bank_master] -grid_over_boundary
add_pdn_stripe -grid macro_rows -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4.0}]
add_pdn_connect -grid macro_rows -layers {Metal4 Metal5}
add_pdn_connect -grid macro_rows -layers {Metal5 TopMetal1}

# Join the turned table, whose Metal4 pins run east-west, straight to TopMetal1
define_pdn_grid -macro -name table_grid -cells [list $table_master] -grid_over_boundary
add_pdn_connect -grid table_grid -layers {Metal4 TopMetal1}

pdngen

# Check both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/3_pdn.$net.rpt
}

finish_stage 3_pdn 0
