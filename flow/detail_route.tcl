# Detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
load_stage 9_grt
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/10_drt.drc.rpt -droute_end_iter $route_iterations -verbose 1]
if {$route_time_limit > 0} {
    lappend route_options -droute_time_limit $route_time_limit
}

# Route on Metal1 to Metal5
detailed_route {*}$route_options

# Repair the antennas that remain, and route again
set antenna_faults [check_antennas -report_file $report_dir/10_drt.antenna.rpt]
for {set round 1} {$antenna_faults > 0 && $round <= $antenna_rounds} {incr round} {
    puts "10_drt: $antenna_faults antenna faults, repair round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    connect_supplies
    detailed_route {*}$route_options
    set antenna_faults [check_antennas -report_file $report_dir/10_drt.antenna.rpt]
}

# Count the router's violations, and fail on any
set channel [open $report_dir/10_drt.drc.rpt]
set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "10_drt: $route_faults router violations, $antenna_faults antenna faults"
if {$route_faults > 0} {
    puts "10_drt failed: $route_faults router violations"
    exit 1
}

finish_stage 10_drt 1 extraction
set summary [open $report_dir/10_drt.summary.rpt a]
puts $summary "router violations: $route_faults"
puts $summary "antenna faults: $antenna_faults"
close $summary
