# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Set the routing layers that placement plans for
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Hold the east part and the strips in front of macro pins to a lower density
# These partial blockages guide the global placer only. The legalizer takes any
# blockage as closed, so they are removed again before it runs.
proc add_partial_blockage {x0 y0 x1 y1 density} {
    global block core
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity [expr {round($density * 100)}]
    return $blockage
}
set east_x0 [expr {round([east_part_x0] * $dbu)}]
set partial_blockages {}
if {$east_place_density ne ""} {
    lappend partial_blockages [add_partial_blockage $east_x0 [$core yMin] [$core xMax] [$core yMax] $east_place_density]
}
set front [expr {round($halo_pin_side * $dbu)}]
set depth [expr {round(($halo_pin_side + $capture_strip) * $dbu)}]

# Rows beside an upright pin edge stop at the wider halo, so that strip starts there
set side_front [expr {round(max($halo_pin_side, $halo_other_sides) * $dbu)}]
set side_depth [expr {$side_front + round($capture_strip_side * $dbu)}]
foreach inst [$block getInsts] {
    if {$capture_density eq "" || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    switch [pin_edge $inst] {
        N {lappend partial_blockages [add_partial_blockage [$box xMin] [expr {[$box yMax] + $front}] [$box xMax] [expr {[$box yMax] + $depth}] $capture_density]}
        S {lappend partial_blockages [add_partial_blockage [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [expr {[$box yMin] - $front}] $capture_density]}
        E {lappend partial_blockages [add_partial_blockage [expr {[$box xMax] + $side_front}] [$box yMin] [expr {[$box xMax] + $side_depth}] [$box yMax] $capture_density]}
        W {lappend partial_blockages [add_partial_blockage [expr {[$box xMin] - $side_depth}] [$box yMin] [expr {[$box xMin] - $side_front}] [$box yMax] $capture_density]}
    }
}

# Keep the read data capture flops in the strip in front of their macro's pins
set capture_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set flops {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend flops [$load getInst]
            }
        }
    }
    if {[llength $flops] == 0} {
        continue
    }
    set box [$inst getBBox]
    switch [pin_edge $inst] {
        N {set strip [list [$box xMin] [expr {[$box yMax] + $front}] [$box xMax] [expr {[$box yMax] + $depth}]]}
        S {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [expr {[$box yMin] - $front}]]}
        E {set strip [list [expr {[$box xMax] + $side_front}] [$box yMin] [expr {[$box xMax] + $side_depth}] [$box yMax]]}
        W {set strip [list [expr {[$box xMin] - $side_depth}] [$box yMin] [expr {[$box xMin] - $side_front}] [$box yMax]]}
    }
    set region [odb::dbRegion_create $block "capture_$capture_index"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    foreach flop $flops {
        $region addInst $flop
    }
    puts "[llength $flops] capture flops of [$inst getName] held in front of its pins"
    incr capture_index
}

# Place for timing
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -random_seed $place_seed
foreach blockage $partial_blockages {
    if {$blockage ne ""} {
        odb::dbBlockage_destroy $blockage
    }
}

# Buffer the high-fanout nets, scan enable among them
estimate_parasitics -placement
repair_design

# Legalize so that the chains are stitched between legal places
detailed_placement -max_displacement $max_displacement

finish_stage 5_gpl
