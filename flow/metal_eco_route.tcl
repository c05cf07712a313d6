# Metal ECO routing with every other wire held

source [file join [file dirname [info script]] common.tcl]

set started [clock seconds]
set top_layer [expr {[info exists ::env(METAL_ECO_TOP_LAYER)] ? $::env(METAL_ECO_TOP_LAYER) : "Metal3"}]
set bottom_layer [lindex [split $signal_layers -] 0]
read_kit_views
read_def $build_dir/11_metal_eco_patched.def
set block [ord::get_db_block]

# Read the nets to route
set channel [open $build_dir/11_metal_eco.nets]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

# Turn every other routed net into a special net with the same shapes
# The router moves wires of regular nets to make way, clock trunks included, whatever their
# status. Special wires are fixed shapes to it, so each held net keeps its metal exactly. This is
# done on a session read from DEF, because the conversion crashed on one read from the database.
set held {}
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "11_metal_eco: [llength $held] nets held as $boxes special shapes in [expr {[clock seconds] - $started}] s"

# Route the changed nets
set_routing_layers -signal $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -critical_nets_percentage 0
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing \
    -output_drc $report_dir/11_metal_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
set channel [open $report_dir/11_metal_eco.drc.rpt]
set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "11_metal_eco: $route_faults router violations on $bottom_layer to $top_layer"
if {$route_faults > 0} {
    puts "11_metal_eco failed: $route_faults router violations"
    exit 1
}

# Check that every changed net is routed
set unrouted {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal ECO: net $name missing from the patched layout"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    puts "11_metal_eco failed: nets left unrouted: $unrouted"
    exit 1
}

# Drop the held shapes before writing, since only the changed nets are taken from here
# The DEF writer refuses a special rectangle that is odd in both directions, as some of the
# router's patches are.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $build_dir/11_metal_eco_routed.def
puts "11_metal_eco: [dict size $changed] nets routed in [expr {[clock seconds] - $started}] s"
