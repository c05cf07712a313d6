# Floorplan and scan target check

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/7_dpl.def"}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/1_synth.v"}]
foreach file [list $layout_file $netlist_file] {
    if {![file exists $file]} {
        puts "check_floorplan: FAIL, missing input $file"
        exit 1
    }
}

# Read the kit views and the placed layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $layout_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $layout_file"

# Record each result
set failures 0
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "  pass  %-22s %s" $name $detail]
    } else {
        puts [format "  FAIL  %-22s %s" $name $detail]
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc box_text {box} {
    return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the edge of a macro that carries its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sums {N 0 S 0 E 0 W 0}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        set pin [$iterm getBBox]
        set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list N [expr {[$box yMax] - $cy}] S [expr {$cy - [$box yMin]}] E [expr {[$box xMax] - $cx}] W [expr {$cx - [$box xMin]}]]
        dict incr sums [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Find the macros of one master in index order
proc macro_index {inst} {
    if {[regexp {\[(\d+)\]} [$inst getName] -> index]} {
        return $index
    }
    return 0
}
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [macro_index $inst] $inst]
        }
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $found] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

# Check the outline
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
result outline [expr {abs($die_width / $die_height - $aspect_ratio) < 0.001}] \
    [format "die %.2f x %.2f um, ratio %.4f, core %.2f x %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# Check the macro arrangement
set buffer_banks [macros_of $buffer_master]
set tap_banks [macros_of $bank_master]
set tables [macros_of $table_master]
result macro_count [expr {[llength $buffer_banks] == 4 && [llength $tap_banks] == 4 && [llength $tables] == 1}] \
    "[llength $buffer_banks] buffer banks, [llength $tap_banks] tap banks, [llength $tables] table"
if {[llength $buffer_banks] != 4 || [llength $tap_banks] != 4 || [llength $tables] != 1} {
    puts "check_floorplan: FAIL, macros missing"
    exit 1
}
set table [lindex $tables 0]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set grid [$tech getManufacturingGrid]
set macros [concat $buffer_banks $tap_banks $table]

foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site == 0 && ([$box yMin] - [$core yMin]) % $row == 0 && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result "grid $name" [expr {$on_grid && $inside && $fixed}] "[box_text $box] [$inst getOrient] [$inst getPlacementStatus]"
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_list $box] [box_list [$other getBBox]]]} {
            result "overlap $name" 0 "overlaps [$other getName]"
        }
    }
}

set expected [list \
    [lindex $buffer_banks 0] N south [lindex $buffer_banks 1] N south \
    [lindex $buffer_banks 2] S north [lindex $buffer_banks 3] S north \
    [lindex $tap_banks 0] S middle [lindex $tap_banks 1] S middle \
    [lindex $tap_banks 2] N middle [lindex $tap_banks 3] N middle \
    $table W east]
foreach {inst edge place} $expected {
    set box [$inst getBBox]
    set actual [pin_edge $inst]
    switch $place {
        south {set placed [expr {[$box yMin] == [$core yMin]}]}
        north {set placed [expr {[$core yMax] - [$box yMax] < $row}]}
        east {set placed [expr {[$core xMax] - [$box xMax] < $site + round($table_east_margin * $dbu)}]}
        middle {set placed 1}
    }
    result "orientation [$inst getName]" [expr {$actual eq $edge && $placed}] "pins face $actual (want $edge), [$inst getOrient], $place edge"
}

# Check the buffer rows, the tap rows and the channels between them
set south_row [list [lindex $buffer_banks 0] [lindex $buffer_banks 1]]
set north_row [list [lindex $buffer_banks 2] [lindex $buffer_banks 3]]
set buffer_x0 [um [[[lindex $buffer_banks 0] getBBox] xMin]]
set buffer_east [[[lindex $buffer_banks 1] getBBox] xMax]
set strip [expr {$buffer_x0 - [um [$core xMin]]}]
result west_strip [expr {abs($strip - $west_strip) < $site_width}] [format "%.2f um (want %.2f)" $strip $west_strip]
set flush 1
foreach inst [list [lindex $buffer_banks 3] [lindex $tap_banks 1] [lindex $tap_banks 3]] {
    if {abs([[$inst getBBox] xMax] - $buffer_east) > $site} {
        set flush 0
    }
}
result east_ends_flush $flush [format "buffer rows and tap rows end at x %.2f um" [um $buffer_east]]
set south_channel [um [expr {[[[lindex $tap_banks 0] getBBox] yMin] - [[[lindex $buffer_banks 0] getBBox] yMax]}]]
set north_channel [um [expr {[[[lindex $buffer_banks 2] getBBox] yMin] - [[[lindex $tap_banks 2] getBBox] yMax]}]]
set back_gap [um [expr {[[[lindex $tap_banks 2] getBBox] yMin] - [[[lindex $tap_banks 0] getBBox] yMax]}]]
result channels [expr {$south_channel >= $min_channel && $north_channel >= $min_channel && abs($south_channel - $north_channel) <= $row_height && $back_gap < $slit_width}] \
    [format "south %.2f um, north %.2f um, tap rows %.2f um apart (want channels of %.0f um or more)" $south_channel $north_channel $back_gap $min_channel]

# Check that every pin edge faces a channel open at both ends
foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set row_members {}
    foreach other $macros {
        if {[pin_edge $other] eq $edge && (($edge in {N S} && [[$other getBBox] yMin] == [$box yMin]) || ($edge in {E W} && [[$other getBBox] xMin] == [$box xMin]))} {
            lappend row_members [$other getBBox]
        }
    }
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach member $row_members {
        set x0 [expr {min($x0, [$member xMin])}]; set x1 [expr {max($x1, [$member xMax])}]
        set y0 [expr {min($y0, [$member yMin])}]; set y1 [expr {max($y1, [$member yMax])}]
    }
    set depth [expr {round($min_channel * $dbu)}]
    set clearance [expr {round($channel_end_clearance * $dbu)}]
    switch $edge {
        N {set front [list [expr {$x0 - $clearance}] $y1 [expr {$x1 + $clearance}] [expr {$y1 + $depth}]]}
        S {set front [list [expr {$x0 - $clearance}] [expr {$y0 - $depth}] [expr {$x1 + $clearance}] $y0]}
        E {set front [list $x1 [expr {$y0 - $clearance}] [expr {$x1 + $depth}] [expr {$y1 + $clearance}]]}
        W {set front [list [expr {$x0 - $depth}] [expr {$y0 - $clearance}] $x0 [expr {$y1 + $clearance}]]}
    }
    set blocked {}
    foreach other $macros {
        if {[overlaps $front [box_list [$other getBBox]]]} {
            lappend blocked [$other getName]
        }
    }
    lassign $front fx0 fy0 fx1 fy1
    switch $edge {
        N {set inside [expr {$fy1 <= [$core yMax]}]}
        S {set inside [expr {$fy0 >= [$core yMin]}]}
        E {set inside [expr {$fx1 <= [$core xMax]}]}
        W {set inside [expr {$fx0 >= [$core xMin]}]}
    }
    result "channel [$inst getName]" [expr {[llength $blocked] == 0 && $inside}] \
        [expr {[llength $blocked] ? "closed by $blocked" : ($inside ? "open in front of the $edge edge" : "front runs out of the core")}]
}

# Check the halos: a hard blockage around each macro and no cell inside it
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend hard_blockages [box_list [$blockage getBBox]]
    }
}
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set halo [dict create N $halo_other_sides S $halo_other_sides E $halo_other_sides W $halo_other_sides]
    dict set halo $edge $halo_pin_side
    set want [list \
        [expr {max([$core xMin], [$box xMin] - round([dict get $halo W] * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round([dict get $halo S] * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round([dict get $halo E] * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round([dict get $halo N] * $dbu))}]]
    set covered 0
    foreach blockage $hard_blockages {
        lassign $blockage bx0 by0 bx1 by1
        lassign $want wx0 wy0 wx1 wy1
        if {$bx0 <= $wx0 && $by0 <= $wy0 && $bx1 >= $wx1 && $by1 >= $wy1} {
            set covered 1
        }
    }
    lappend halo_boxes $inst $want
    result "halo [$inst getName]" $covered "keep-out of [dict get $halo $edge] um at the pins, $halo_other_sides um elsewhere"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_list [$inst getBBox]]
    foreach {macro halo} $halo_boxes {
        if {[overlaps $box $halo]} {
            incr intruders
            if {$intruders <= 5} {
                puts "        [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
result halo_cells [expr {$intruders == 0}] "$intruders cells inside macro halos"
set soft_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_count
    }
}
result channel_mouths [expr {$soft_count >= [llength $channel_mouth_blockages]}] "$soft_count soft blockages, [llength $channel_mouth_blockages] in the settings"

# Know flops by name, as the layout alone carries no Liberty
set flop_pattern {^sg13g2_s?df}

# Check that the read data capture flops sit in the strip in front of their macro's pins
set far_flops 0
set capture_count 0
set buffered_outputs 0
foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set reach [expr {round(($edge in {N S} ? $halo_pin_side + $capture_strip + $row_height : max($halo_pin_side, $halo_other_sides) + $capture_strip_side + $site_width) * $dbu)}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set direct 0
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![regexp $flop_pattern [[$flop getMaster] getName]]} {
                continue
            }
            set direct 1
            incr capture_count
            set flop_box [$flop getBBox]
            switch $edge {
                N {set distance [expr {[$flop_box yMax] - [$box yMax]}]}
                S {set distance [expr {[$box yMin] - [$flop_box yMin]}]}
                E {set distance [expr {[$flop_box xMax] - [$box xMax]}]}
                W {set distance [expr {[$box xMin] - [$flop_box xMin]}]}
            }
            if {$distance > $reach || $distance < 0} {
                incr far_flops
                if {$far_flops <= 3} {
                    puts [format "        %s lies %.1f um from the pins of %s" [$flop getName] [um $distance] [$inst getName]]
                }
            }
        }
        if {!$direct} {
            incr buffered_outputs
        }
    }
}
result capture_flops [expr {$far_flops == 0 && $capture_count > 0}] \
    "$capture_count capture flops, $far_flops outside the strip, $buffered_outputs read outputs reach their flop through a buffer"

# Check utilization by the plan's definition from the synthesized netlist
set channel [open $netlist_file]
set netlist_area 0.0
set netlist_cells 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+\S+\s*\(} $line -> master_name]} {
        if {[dict exists $scan_cell_map $master_name]} {
            set master_name [dict get $scan_cell_map $master_name]
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            puts "check_floorplan: FAIL, netlist cell $master_name not in the library"
            exit 1
        }
        set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr netlist_cells
    }
}
close $channel
if {$netlist_cells == 0} {
    puts "check_floorplan: FAIL, no cells read from $netlist_file"
    exit 1
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {$netlist_area / $free_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.1f%% (%d cells, %.0f um2 with scan flops, over %.0f um2 beside the macros; want %.0f%% within %.0f points)" \
        [expr {100 * $utilization}] $netlist_cells $netlist_area $free_area [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "        placed cells take %.1f%% of the same area" [expr {100 * $placed_area / $free_area}]]

# Check the local density of the east part
set east_x0 [expr {$buffer_east + round($halo_other_sides * $dbu)}]
set east_box [list $east_x0 [$core yMin] [$core xMax] [$core yMax]]
set east_area [expr {[um [expr {[$core xMax] - $east_x0}]] * $core_height}]
foreach blockage $hard_blockages {
    lassign $blockage bx0 by0 bx1 by1
    set x0 [expr {max($bx0, $east_x0)}]
    if {$bx1 > $x0} {
        set east_area [expr {$east_area - [um [expr {$bx1 - $x0}]] * [um [expr {$by1 - $by0}]]}]
    }
}
set east_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 >= $east_x0} {
        set east_cells [expr {$east_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set east_use [expr {$east_cells / $east_area}]
result east_density [expr {$east_use <= $east_density + $utilization_margin}] \
    [format "%.1f%% of %.0f um2 east of x %.2f um (want %.0f%% or less)" [expr {100 * $east_use}] $east_area [um $east_x0] [expr {100 * $east_density}]]

# Check the pin sides and layers
set north_group_patterns {
    apb {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
    test {mbist_*}
    scan {scan_en scan_mode scan_in* scan_out*}
    core {clk rst_n}
}
proc port_group {name} {
    global north_group_patterns
    if {[string match in_* $name]} {
        return input
    }
    if {[string match out_* $name]} {
        return output
    }
    foreach {group patterns} $north_group_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}
set north_blocked {}
set east_blocked {}
set west_blocked {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] < round($halo_other_sides * $dbu)} {
        lappend north_blocked [list [expr {[$box xMin] - round($halo_other_sides * $dbu)}] [expr {[$box xMax] + round($halo_other_sides * $dbu)}]]
    }
    if {[$core xMax] - [$box xMax] < round($halo_other_sides * $dbu)} {
        lappend east_blocked [list [expr {[$box yMin] - round($halo_other_sides * $dbu)}] [expr {[$box yMax] + round($halo_other_sides * $dbu)}]]
    }
    if {[$box xMin] - [$core xMin] < round($halo_other_sides * $dbu)} {
        lappend west_blocked [list [expr {[$box yMin] - round($halo_other_sides * $dbu)}] [expr {[$box yMax] + round($halo_other_sides * $dbu)}]]
    }
}
set pin_faults {}
set north_order {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend pin_faults "$name unplaced"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend pin_faults "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        incr supply_pins
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -stride 2 -index 1 -integer [list \
        W [expr {$cx - [$die xMin]}] E [expr {[$die xMax] - $cx}] S [expr {$cy - [$die yMin]}] N [expr {[$die yMax] - $cy}]]] 0]
    set group [port_group $name]
    set want_edge [dict get {input W output E apb N test N scan N core N "" ?} $group]
    if {$edge ne $want_edge} {
        lappend pin_faults "$name on the $edge edge (want $want_edge)"
    }
    set want_layer [expr {$edge in {N S} ? $vertical_pin_layer : $horizontal_pin_layer}]
    if {$layer ne $want_layer} {
        lappend pin_faults "$name on $layer (want $want_layer)"
    }
    switch $edge {
        N {set spans $north_blocked; set along $cx}
        E {set spans $east_blocked; set along $cy}
        W {set spans $west_blocked; set along $cy}
        default {set spans {}; set along 0}
    }
    foreach span $spans {
        if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
            lappend pin_faults "$name lies over a macro"
        }
    }
    if {$edge eq "N"} {
        lappend north_order [list $cx $group]
    }
}
set runs 0
set previous ""
set seen {}
foreach item [lsort -integer -index 0 $north_order] {
    set group [lindex $item 1]
    if {$group ne $previous} {
        if {[lsearch -exact $seen $group] >= 0} {
            lappend pin_faults "north group $group is split"
        }
        lappend seen $group
        set previous $group
    }
}
result pins [expr {[llength $pin_faults] == 0 && $supply_pins >= 2}] \
    [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 5] ", "] : "[llength [$block getBTerms]] ports on their edges and layers, north groups [join $seen { }], $supply_pins supply ports on TopMetal1"}]

# Check the routing layers of the settings and of the wiring
set layer_faults {}
if {$signal_layers ne "Metal1-Metal5"} {
    lappend layer_faults "signal layers $signal_layers"
}
set allowed_signal {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
set allowed_supply {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1}
foreach net [$block getNets] {
    set special [$net isSpecial]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set layers [list [[[$sbox getBlockVia] getBottomLayer] getName] [[[$sbox getBlockVia] getTopLayer] getName]]
                if {[$sbox getTechVia] ne "NULL"} {
                    set layers [list [[[$sbox getTechVia] getBottomLayer] getName] [[[$sbox getTechVia] getTopLayer] getName]]
                }
            } else {
                set layers [[$sbox getTechLayer] getName]
            }
            foreach layer $layers {
                if {[lsearch -exact $allowed_supply $layer] < 0} {
                    lappend layer_faults "[$net getName] grid on $layer"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$special} {
        foreach layer [$wire getLayers] {
            if {[lsearch -exact $allowed_signal [$layer getName]] < 0} {
                lappend layer_faults "[$net getName] routed on [$layer getName]"
            }
        }
    }
}
set layer_faults [lsort -unique $layer_faults]
result routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 5] ", "] : "signals on $signal_layers, grid up to TopMetal1, nothing on TopMetal2"}]

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
# Timing repair may drive a scan input through an inverter pair, so inverters are followed
# too and each target carries the number of inversions on its way.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc scan_targets {net {inversions 0} {depth 0}} {
    set targets {}
    if {$depth > 32} {
        return $targets
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend targets [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend targets [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
            set output [$inst findITerm X]
            set step 0
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
                set step 1
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set targets [concat $targets [scan_targets [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]]
            }
        }
    }
    return $targets
}

# Trace a pin back through buffers and clock gates to a port
proc source_port {iterm {through {CLK A}}} {
    set net [$iterm getNet]
    set depth 0
    while {$net ne "NULL" && $depth < 64} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                foreach pin $through {
                    if {[$driver findITerm $pin] ne "NULL"} {
                        set next [[$driver findITerm $pin] getNet]
                        break
                    }
                }
                break
            }
        }
        set net $next
        incr depth
    }
    return ""
}

# Check the scan chains
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set chain_faults {}
set inverted 0
set in_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set want_clock [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] unconnected"
        lappend lengths 0
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while 1 {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            lappend chain_faults "chain $chain branches or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $targets] scan loads)"
            break
        }
        lassign [lindex $targets 0] kind target inversions
        if {$inversions % 2} {
            incr inverted
        }
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $in_chain $target]} {
            lappend chain_faults "chain $chain meets [$target getName] twice"
            break
        }
        dict set in_chain $target $chain
        set clock [source_port [$target findITerm CLK]]
        if {$clock ne $want_clock} {
            lappend chain_faults "chain $chain holds [$target getName] on '$clock'"
        }
        incr length
        set last $target
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$target getName] with no output net"
            break
        }
    }
    if {$last ne "" && [regexp $sync_first_stage_pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$missing > 0} {
    lappend chain_faults "$missing scan flops in no chain"
}
set core_lengths [lreplace $lengths $scan_pclk_chain $scan_pclk_chain]
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
    lappend chain_faults "clk chains unbalanced"
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp $flop_pattern [[$inst getMaster] getName]] && [$inst findITerm SCD] eq "NULL"} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    lappend chain_faults "$plain_flops flops without scan"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] ", "] : "$scan_chain_count chains of [join $lengths { }] flops, [llength $scan_flops] scan flops, $inverted inverting links"}]

# Check the scan enable tree
set enable_faults 0
set enable_pins 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} {
        continue
    }
    incr enable_pins
    if {[source_port $iterm {A}] ne "scan_en"} {
        incr enable_faults
    }
}
set tree_depth 0
set tree_fanout 0
set level_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $level_nets] > 0 && $tree_depth <= 64} {
    incr tree_depth
    set next {}
    foreach net $level_nets {
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
                lappend next [$output getNet]
            }
        }
        set tree_fanout [expr {max($tree_fanout, $loads)}]
    }
    set level_nets $next
}
result scan_enable [expr {$enable_faults == 0 && $enable_pins > 0 && $tree_fanout <= $scan_enable_max_fanout && $tree_depth <= $scan_enable_max_depth}] \
    "$enable_pins scan enable pins, $enable_faults not fed from scan_en, tree of $tree_depth levels with up to $tree_fanout loads a net"

if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
