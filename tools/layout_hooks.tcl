# Layout hooks: the flow's steps that need commands of the layout tool beyond OpenROAD's
# The flow's scripts call these procedures by their own names. A team that changes the layout tool
# rewrites this file alone.

# Repair setup, hold and limits on extracted routes, and route the changes
proc hook_repair_on_routes {setup_margin hold_margin extract_args route_args design_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args -design_args $design_args
}

# Mend the markers that the detailed router left
proc hook_mend_route_faults {} {
    finish_route
}
