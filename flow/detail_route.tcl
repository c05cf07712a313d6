# Detailed routing

source [file join [file dirname [info script]] common.tcl]

load_stage 9_grt
set ::clock_tree_built 1
read_constraints $build_dir/1_synth.sdc
lassign [split $signal_layers -] bottom_layer top_layer

# Route on Metal1 to Metal5 and cure antennas
set time_limit [expr {$route_time_limit > 0 ? [list -droute_time_limit $route_time_limit] : {}}]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/10_drt.drc.rpt -droute_end_iter $route_iterations -verbose 1 {*}$time_limit
check_antennas -report_file $report_dir/10_drt.antenna.rpt

finish_stage 10_drt 1 global_routing
