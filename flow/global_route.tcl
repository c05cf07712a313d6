# Global routing

source [file join [file dirname [info script]] common.tcl]

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
load_stage 8_cts
widen_macro_hold $macro_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report the congestion
global_route -allow_congestion -verbose -congestion_report_file $report_dir/9_grt.congestion.rpt

# Repair slew, capacitance and fanout on the routed estimates
# The margins cover the step from these estimates to extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Repair timing on the routed estimates
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
buffer_bare_ports $port_buffer

# Repair the limits again, since timing repair sizes and buffers past them
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion

# Repair antennas with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
connect_supplies

# Repair the limits that the diodes and the new routes broke
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion
check_antennas -report_file $report_dir/9_grt.antenna.rpt
estimate_parasitics -global_routing

finish_stage 9_grt 1 global_routing
