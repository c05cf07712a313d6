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

# Close the gaps that the grid's Metal5 strap rows leave over the slits between macros
# The straps over each macro stop short of its slit, so a column without straps runs across the
# tap banks there. The global router gives the banks no north-south capacity, but the detailed
# router ran nets between the channels down that column on Metal5 against its direction, across
# every east-west wire over the banks, and stalled on shorts. An obstruction in line with each
# strap closes that way and leaves the tracks between the straps open.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set strap_rows [dict create]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box dx] > [$box dy]} {
                dict lappend strap_rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set closed_gaps 0
dict for {band spans} $strap_rows {
    lassign $band y0 y1
    set spans [lsort -integer -index 0 $spans]
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
        set x0 [lindex $west 1]
        set x1 [lindex $east 0]
        set macro_ends 0
        set macro_starts 0
        foreach box $macro_boxes {
            if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
                incr macro_ends [expr {[$box xMax] > $x0 && [$box xMax] < $x1}]
                incr macro_starts [expr {[$box xMin] > $x0 && [$box xMin] < $x1}]
            }
        }
        if {$x1 > $x0 && $macro_ends && $macro_starts} {
            odb::dbObstruction_create $block $metal5 $x0 $y0 $x1 $y1
            incr closed_gaps
        }
    }
}
puts "9_grt: $closed_gaps gaps of the Metal5 strap rows closed over the slits"

# Route and report the congestion
global_route -allow_congestion -verbose -congestion_report_file $report_dir/9_grt.congestion.rpt

# Repair slew, capacitance and fanout on the routed estimates
# The margins cover the step from these estimates to extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Repair timing on the routed estimates, and size down where slack is left
repair_timing -setup -setup_margin $route_setup_margin
if {$route_recover_power > 0} {
    repair_timing -recover_power $route_recover_power -setup_margin $route_recover_margin
}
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
