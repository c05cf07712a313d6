# Clock tree

source [file join [file dirname [info script]] common.tcl]

load_stage 7_dpl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Build the clk and pclk trees within the kit's fanout limit of eight
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_max_fanout -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $build_dir/1_synth.sdc
estimate_parasitics -placement
tee -file $report_dir/8_cts.skew.rpt {report_clock_skew -digits 3}
tee -file $report_dir/8_cts.skew_hold.rpt {report_clock_skew -hold -digits 3}

# Repair setup, then hold with a margin for the SRAM inputs
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $max_displacement

finish_stage 8_cts
