# Global routing

source [file join [file dirname [info script]] common.tcl]

load_stage 8_cts
set ::clock_tree_built 1
read_constraints $build_dir/1_synth.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report the congestion
global_route -allow_congestion -verbose -congestion_report_file $report_dir/9_grt.congestion.rpt

# Repair timing on the routed estimates
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $max_displacement
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

finish_stage 9_grt 1 global_routing
