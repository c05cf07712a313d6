# Timing ECO on a routed database

source [file join [file dirname [info script]] common.tcl]

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
set from_stage $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
load_stage $from_stage
widen_macro_hold $macro_hold_uncertainty
set block [ord::get_db_block]

# Time on sign-off's parasitics where given, else on a fresh extraction
# Sign-off extracts the layout afresh, and its slack is the one that the ECO must mend.
proc time_routed {} {
    global rc_rules
    if {[info exists ::env(ECO_SPEF_DIR)]} {
        foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
        }
    } else {
        extract_parasitics -ext_model_file $rc_rules -for_timing
    }
}
time_routed
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: from %s, worst setup %.3f ns, worst hold %.3f ns" $eco_stage $from_stage $setup_before $hold_before]

# List each signal net's pins with their cells and places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Take out the fill and repair hold, setup and limits
remove_fillers
global_route -start_incremental
set limit_margins [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]
repair_timing -hold -hold_margin $cts_hold_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_design {*}$limit_margins

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "$eco_stage: $rerouted nets to route again"
global_route -end_incremental -allow_congestion

# Route the changes, fill again and fail on any router violation
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/$eco_stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
set channel [open $report_dir/$eco_stage.drc.rpt]
set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$route_faults > 0} {
    puts "$eco_stage failed: $route_faults router violations"
    exit 1
}
filler_placement $fill_cells
connect_supplies

finish_stage $eco_stage 1 extraction
