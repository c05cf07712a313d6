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

# Hold the middle of each channel between two macro rows to a lower density, where it is set
# The box runs between the capture strips of the macros above and below, over the x range that
# both macros span, so that it overlaps no strip's own blockage.
if {$channel_place_density ne ""} {
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach lower $macros {
        set low [$lower getBBox]
        foreach upper $macros {
            set up [$upper getBBox]
            set x0 [expr {max([$low xMin], [$up xMin])}]
            set x1 [expr {min([$low xMax], [$up xMax], $east_x0)}]
            set y0 [expr {[$low yMax] + $depth}]
            set y1 [expr {[$up yMin] - $depth}]
            if {$x1 - $x0 < 100 * $dbu || $y1 - $y0 < 20 * $dbu || $y1 - $y0 > 300 * $dbu} {
                continue
            }
            set between 0
            foreach other $macros {
                set box [$other getBBox]
                if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$up yMin] && [$box xMax] > $x0 && [$box xMin] < $x1} {
                    set between 1
                }
            }
            if {!$between} {
                lappend partial_blockages [add_partial_blockage $x0 $y0 $x1 $y1 $channel_place_density]
                puts "channel between [$lower getName] and [$upper getName] held to $channel_place_density"
            }
        }
    }
}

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

# Buffer the listed inputs beside their pins
# The timing model lumps the net from a pin to its first cell into the pin's capacitance, which
# is optimistic on hold where that net is long. Each of these inputs gets a buffer, held with the
# others of its edge in a region at the core edge in front of their pins, so that the long net
# lies inside the model's arcs. The registers stay where the placer put them, because regions
# that held the registers themselves at the pins left global routing overflowed.
set die [$block getDieArea]
set pin_groups [dict create]
set pin_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $pin_buffer_ports {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {!$listed || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "input $name drives nothing"
    }
    set suffix [string map {[ _ ] _} $name]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name pin_buffer_$suffix -net_name pin_net_$suffix
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        error "input $name: its pin net does not end at one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend pin_nets [$net getName]
    set pin [$bterm getBBox]
    if {[$pin xMin] == [$die xMin]} {
        set edge W
    } elseif {[$pin xMax] == [$die xMax]} {
        set edge E
    } elseif {[$pin yMin] == [$die yMin]} {
        set edge S
    } else {
        set edge N
    }
    set along [expr {$edge in {W E} ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    dict lappend pin_groups $edge [list $along $buffer]
}
if {[dict size $pin_groups] == 0} {
    error "no input matches $pin_buffer_ports"
}
set margin [expr {round($pin_buffer_margin * $dbu)}]
set depth [expr {round($pin_buffer_depth * $dbu)}]
dict for {edge entries} $pin_groups {
    set places [lmap entry $entries {lindex $entry 0}]
    set low [expr {[tcl::mathfunc::min {*}$places] - $margin}]
    set high [expr {[tcl::mathfunc::max {*}$places] + $margin}]
    switch $edge {
        W {set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]}
        E {set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]}
        S {set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]}
        N {set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]]}
    }
    set region [odb::dbRegion_create $block "pin_buffers_$edge"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach entry $entries {
        lassign $entry along buffer
        $region addInst $buffer
        set master [$buffer getMaster]
        switch $edge {
            W {$buffer setLocation [lindex $box 0] [expr {$along - [$master getHeight] / 2}]}
            E {$buffer setLocation [expr {[lindex $box 2] - [$master getWidth]}] [expr {$along - [$master getHeight] / 2}]}
            S {$buffer setLocation [expr {$along - [$master getWidth] / 2}] [lindex $box 1]}
            N {$buffer setLocation [expr {$along - [$master getWidth] / 2}] [expr {[lindex $box 3] - [$master getHeight]}]}
        }
        $buffer setPlacementStatus PLACED
    }
    puts "[llength $entries] input buffers held at the $edge edge in [lmap value $box {format %.1f [expr {$value / double($dbu)}]}]"
}

# Keep the buffers and their pin nets as built, because repair would take the buffers out again
set_dont_touch [get_cells pin_buffer_*]
set_dont_touch [get_nets $pin_nets]

# Build the scan enable tree from the placed pins, eight loads a buffer
# Each level groups the loads along upright columns and puts a buffer at the middle of each group.
proc group_loads {loads band} {
    set keyed {}
    foreach load $loads {
        lassign $load item x y
        set column [expr {int($x / $band)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $load]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}
# Take out the buffers that placement put on scan enable, so that the tree is built once
proc tree_loads {net inversions repeaters} {
    upvar $repeaters found
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend found $inst
            set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
            set step [string match *inv* $master]
            if {[$output getNet] ne "NULL"} {
                set loads [concat $loads [tree_loads [$output getNet] [expr {$inversions + $step}] found]]
            }
        } else {
            if {$inversions % 2} {
                error "scan enable reaches [$inst getName] inverted"
            }
            lappend loads $iterm
        }
    }
    return $loads
}
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set pins [tree_loads $enable_net 0 repeaters]
foreach inst $repeaters {
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan enable: [llength $repeaters] placement buffers taken out, [llength $pins] loads"

# Build a tree of buffers that drives the loads from root_net, eight loads a buffer
# Each level groups the loads along upright columns and puts a buffer at the middle of each group.
# The tree is kept as built, because timing repair would otherwise chain it through rebuffers.
proc build_tree {root_net pins prefix max_fanout masters} {
    global block core dbu row_height
    set db [ord::get_db]
    set loads {}
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $root_net
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set level 0
    set tree_cells {}
    set core_area [expr {double([$core dx]) * [$core dy]}]
    while {[llength $loads] > $max_fanout} {
        set band [expr {max(2 * $row_height * $dbu, sqrt($core_area * $max_fanout / [llength $loads]))}]
        set ordered [group_loads $loads $band]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
            set group [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
            set name "${prefix}_${level}_[llength $next]"
            set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
            set buffer [odb::dbInst_create $block $master $name]
            lappend tree_cells $name
            set net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        puts "$prefix level $level: [llength $next] buffers for [llength $loads] loads"
        set loads $next
        incr level
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $root_net
    }
    connect_supplies
    foreach name $tree_cells {
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets ${name}_net]
    }
}
build_tree $enable_net $pins scan_enable $scan_enable_max_fanout $scan_enable_buffers

# Build the core reset tree the same way from the reset synchronizer's scan multiplexer
# Repair had chained the reset through up to 45 buffers from the synchronizer in the east part to
# the trainer in the west, and the recovery check at the far flops became the worst path.
proc buffer_loads {net repeaters} {
    upvar $repeaters found
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found $inst
            set loads [concat $loads [buffer_loads [[$inst findITerm X] getNet] found]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set reset_root {}
foreach iterm [[$block findNet $core_reset_stable] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend reset_root [[$inst findITerm X] getNet]
    }
}
if {[llength $reset_root] != 1} {
    error "core reset: [llength $reset_root] scan multiplexers read $core_reset_stable, 1 expected"
}
set reset_root [lindex $reset_root 0]
set repeaters {}
set pins [buffer_loads $reset_root repeaters]
foreach inst $repeaters {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "core reset: [llength $repeaters] placement buffers taken out, [llength $pins] loads"
build_tree $reset_root $pins core_reset $reset_max_fanout $reset_buffers

# Buffer the other high-fanout nets
estimate_parasitics -placement
repair_design

# Legalize so that the chains are stitched between legal places
detailed_placement -max_displacement $max_displacement

finish_stage 5_gpl
