# Timing ECO on a routed database

source [file join [file dirname [info script]] common.tcl]

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
set from_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "11_fill"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "11_eco"}]
set started [clock seconds]
load_stage $from_stage
set block [ord::get_db_block]

# Report the worst setup and hold slack
proc worst_slacks {label} {
    global eco_stage
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: %s, worst setup %.3f ns, worst hold %.3f ns" $eco_stage $label $setup $hold]
    return [list $setup $hold]
}

# Count the cells that are not fill
proc logic_cell_count {} {
    global fill_cells
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
            incr count
        }
    }
    return $count
}

# Time the layout before the round on a fresh extraction
# The round is judged against this, since the new nets have no sign-off parasitics.
extract_corners ${eco_stage}_before
lassign [worst_slacks "before, extracted"] setup_before hold_before
set cells_before [logic_cell_count]

# Repair on sign-off's parasitics where given
# Sign-off extracts the layout afresh, and its slack is the one that the round must mend. On its
# parasitics the limits need no margin, and on the flow's own extraction they keep the route
# margins, which cover the step between the two extractions.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
    }
    lassign [worst_slacks "before, sign-off parasitics"] setup_target hold_target
    set limit_margins {-slew_margin 0 -cap_margin 0}
} else {
    set setup_target $setup_before
    set hold_target $hold_before
    set limit_margins [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]
}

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
set cells_unchanged [dict create]
foreach inst [$block getInsts] {
    dict set cells_unchanged [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Open an incremental route without the fill
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair only what misses at the sign-off margins
# The sign-off margin is zero slack on the SDC, whose hold uncertainty is already in it. The flow's
# hold margin and the wider SRAM hold uncertainty are for the estimates of earlier stages, and on a
# routed layout they pad ends that already pass, so neither is applied here. Existing cells keep
# their places, so that only new and resized cells need legalizing.
tee -file $report_dir/$eco_stage.limits_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set channel [open $report_dir/$eco_stage.limits_before.rpt]
set limit_misses [regexp -all {VIOLATED} [read $channel]]
close $channel

# Repair the limits only where one is broken
# The repair also buffers nets against switching neighbours, which no limit asks for. Run on this
# layout with no limit broken, it added three buffers and cost a picosecond of setup.
if {$limit_misses > 0} {
    repair_design {*}$limit_margins
} else {
    puts "$eco_stage: limits met, no limit repair"
}
if {$setup_target < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves
} else {
    puts "$eco_stage: setup met, no setup repair"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
} else {
    puts "$eco_stage: hold met, no hold repair"
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $cells_unchanged $name]} {
        continue
    }
    if {[dict get $cells_unchanged $name] ne $now} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set cells_added [expr {[logic_cell_count] - $cells_before}]
puts "$eco_stage: $cells_added cells added, $resized cells resized or moved"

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

# Route the changes and fail on any router violation
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/$eco_stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
set channel [open $report_dir/$eco_stage.drc.rpt]
set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_faults [check_antennas -report_file $report_dir/$eco_stage.antenna.rpt]
puts "$eco_stage: $route_faults router violations, $antenna_faults antenna faults"
if {$route_faults > 0} {
    puts "$eco_stage failed: $route_faults router violations"
    exit 1
}

# Fill again
filler_placement $fill_cells
connect_supplies

# Fail where the round left either slack worse than it found it
# Slacks are compared as reported, to the picosecond.
extract_corners ${eco_stage}_after
lassign [worst_slacks "after, extracted"] setup_after hold_after
set worse {}
if {round($setup_after * 1000) < round($setup_before * 1000)} {
    lappend worse [format "setup %.3f ns, was %.3f ns" $setup_after $setup_before]
}
if {round($hold_after * 1000) < round($hold_before * 1000)} {
    lappend worse [format "hold %.3f ns, was %.3f ns" $hold_after $hold_before]
}
if {[llength $worse] > 0} {
    puts "$eco_stage failed: worse slack after the round: [join $worse {; }]"
    exit 1
}

finish_stage $eco_stage 1 extraction

# Record the round
set summary [open $report_dir/$eco_stage.summary.rpt a]
puts $summary [format "before, extracted: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
if {[info exists ::env(ECO_SPEF_DIR)]} {
    puts $summary [format "before, sign-off parasitics: setup %.3f ns, hold %.3f ns" $setup_target $hold_target]
}
puts $summary [format "after, extracted: setup %.3f ns, hold %.3f ns" $setup_after $hold_after]
puts $summary "cells added: $cells_added"
puts $summary "cells resized or moved: $resized"
puts $summary "nets routed again: $rerouted"
puts $summary "router violations: $route_faults"
puts $summary "antenna faults: $antenna_faults"
puts $summary "run time: [expr {[clock seconds] - $started}] s"
close $summary
puts "$eco_stage: round done in [expr {[clock seconds] - $started}] s"
