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

# Repair hold, setup and limits on extracted wires, and route the changes
# Two SRAM inputs that met hold on global routes missed it by 0.17 ns once extracted.
widen_macro_hold $macro_hold_uncertainty
set limit_margins [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]
hook_repair_on_routes $route_setup_margin $cts_hold_margin [list -ext_model_file $rc_rules] $route_options $limit_margins

# Repair setup, hold and the limits with margins on the scaled extraction, and route the changes
# The repair above reads nominal wires, so it missed setup by up to 0.5 ns on long nets and hold
# into the SRAMs at the slow corner by 0.13 ns (trial t22). With the limits repaired first, a net
# that the second round left at 99% of its capacitance limit read 1.5% over it at sign-off (trial
# b2), so each round repairs the limits last, and a third round repairs them alone on the routes
# of the second round's changes.
# In the first two rounds the macro clocks are first trimmed again on the extracted wires. The
# trim of the clock tree stage reads placement estimates, and on the base of trial t23 the ports
# of u_banks.ram[3] came 0.10 ns late there and 0.39 to 0.42 ns late on the routed layout, behind
# a shadow sg13g2_buf_2 that drives the capture gate copies of two banks over long wires (run
# record Macro clock trims on the routed layout).
set block [ord::get_db_block]
source [file join [file dirname [info script]] macro_clocks.tcl]
for {set round 1} {$round <= 3} {incr round} {
    extract_corners 10_drt_round_$round
    if {$round < 3} {
        set ::macro_clock_resized 0
        if {$macro_clock_shadows} {
            trim_macro_clocks $block $shadow_branch_buffer $shadow_trim_limit $cts_max_fanout 1 {} \
                routed$round $cts_buffers $shadow_long_level
        }
        if {$::macro_clock_resized > 0} {
            detailed_placement -max_displacement $max_displacement
        }
        repair_timing -setup -setup_margin $signoff_setup_margin
        repair_timing -hold -hold_margin $signoff_hold_margin
    }
    repair_design {*}$limit_margins
    detailed_route {*}$route_options
}
connect_supplies
set antenna_faults [check_antennas -report_file $report_dir/10_drt.antenna.rpt]

# Count the router's violations
proc route_fault_count {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
set route_faults [route_fault_count $report_dir/10_drt.drc.rpt]

# Mend the markers that the router left, check again, and fail on any left
# The router can stall on a few spacing markers around one long wire, which its own
# iterations don't clear.
if {$route_faults > 0} {
    puts "10_drt: $route_faults router violations, mending them"
    hook_mend_route_faults
    detailed_route -check_only -output_drc $report_dir/10_drt.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set route_faults [route_fault_count $report_dir/10_drt.drc.rpt]
}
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
