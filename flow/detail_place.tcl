# Detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 6_stitch

# Place the spare cells before any repair
source [file join [file dirname [info script]] spares.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repair the stitched nets and the late paths
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $placement_setup_margin

# Legalize and improve
detailed_placement -max_displacement $max_displacement
improve_placement
optimize_mirroring

# Repair the slews that the moves left, and legalize again
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

finish_stage 7_dpl

# Estimate congestion from a trial global route, which is not kept
global_route -allow_congestion -congestion_report_file $report_dir/7_dpl.congestion.rpt -verbose
