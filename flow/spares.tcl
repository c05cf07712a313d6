# Spare cells

# Plan: kind, cell, count in each cluster and the tie that holds its inputs
# The high tie takes the first three kinds and the low tie the rest, eight inputs each, which is
# the kit's fanout limit. No spare flop, because a flop that nothing may touch stops the tree builder.
set spare_kinds {
    nand2 sg13g2_nand2_1 2 high
    xor2  sg13g2_xor2_1  1 high
    inv   sg13g2_inv_1   2 high
    nor2  sg13g2_nor2_1  2 low
    mux2  sg13g2_mux2_1  1 low
    buf   sg13g2_buf_2   1 low
}
set spare_ties {
    tiehi sg13g2_tiehi 1 high
    tielo sg13g2_tielo 1 low
}

# Plan: cluster pitch in um along each channel, down the west strip and across the east part
set spare_channel_pitch 280.0
set spare_west_pitch    200.0
set spare_east_pitch    120.0

# Plan: no cluster within this distance of a channel's end, where global routing overflows, or of
# the line through a slit between two macros of a row, which carries the nets between the channels
set spare_mouth_depth   150.0
set spare_slit_clearance 50.0

# Stop here when a check reads the plan alone
if {[info exists spare_plan_only]} {
    return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the four macro rows around the channels, in um
proc row_box {insts} {
    global dbu
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]]
}
set rows [dict create N {} S {}]
foreach inst [macros_of $buffer_master] {
    dict lappend rows [pin_edge $inst] $inst
}
lassign [row_box [dict get $rows N]] buffer_west - buffer_east south_floor
lassign [row_box [dict get $rows S]] - north_ceiling - -
set rows [dict create N {} S {}]
foreach inst [macros_of $bank_master] {
    dict lappend rows [pin_edge $inst] $inst
}
lassign [row_box [dict get $rows S]] taps_west south_ceiling - -
lassign [row_box [dict get $rows N]] - - - north_floor
set channels [list [list $south_floor $south_ceiling] [list $north_floor $north_ceiling]]
puts [format "spares: channels from x %.2f to %.2f um, south y %.2f to %.2f um, north y %.2f to %.2f um" \
    $taps_west $buffer_east $south_floor $south_ceiling $north_floor $north_ceiling]

# Mark each end of both channels as a mouth
set mouths {}
foreach channel $channels {
    lassign $channel y0 y1
    foreach end [list $taps_west $buffer_east] {
        lappend mouths [list [expr {$end - $spare_mouth_depth}] [expr {$y0 - $spare_mouth_depth}] \
            [expr {$end + $spare_mouth_depth}] [expr {$y1 + $spare_mouth_depth}]]
    }
}

# Collect the macros with their widest halo, the slits between them and the capture strips, in um
# The legalizer keeps every cell but the capture flops out of a strip's region.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] / double($dbu) - $halo_other_sides}] \
            [expr {[$box yMin] / double($dbu) - $halo_other_sides}] \
            [expr {[$box xMax] / double($dbu) + $halo_other_sides}] \
            [expr {[$box yMax] / double($dbu) + $halo_other_sides}]]
    }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach west $macros {
    foreach east $macros {
        set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
        if {[[$west getBBox] yMin] == [[$east getBBox] yMin] && $gap > 0 && $gap < $slit_width} {
            lappend keep_out [list [expr {[[$west getBBox] xMax] / double($dbu) - $spare_slit_clearance}] $core_y0 \
                [expr {[[$east getBBox] xMin] / double($dbu) + $spare_slit_clearance}] $core_y1]
        }
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Split a span into equal tiles no longer than the pitch and return their centres
proc tile_centres {from to pitch} {
    set count [expr {max(1, int(($to - $from) / $pitch))}]
    set step [expr {($to - $from) / $count}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [expr {$from + ($index + 0.5) * $step}]
    }
    return $centres
}

# Keep a site whose cluster clears the core edge, the macros, the capture strips and the mouths
# A cluster takes two rows and about 13 um of each.
set cluster_half_x 7.0
set cluster_half_y [expr {$row_height}]
proc site_free {x y} {
    global cluster_half_x cluster_half_y core_x0 core_y0 core_x1 core_y1 keep_out mouths
    set x0 [expr {$x - $cluster_half_x}]
    set y0 [expr {$y - $cluster_half_y}]
    set x1 [expr {$x + $cluster_half_x}]
    set y1 [expr {$y + $cluster_half_y}]
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        return 0
    }
    foreach box [concat $keep_out $mouths] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Lay the cluster grid: a row along each channel's middle, a column down the west strip and tiles
# across the east part
set sites {}
foreach channel $channels region {s n} {
    lassign $channel y0 y1
    foreach x [tile_centres $taps_west $buffer_east $spare_channel_pitch] {
        lappend sites $region $x [expr {($y0 + $y1) / 2}]
    }
}
set west_x1 [expr {$buffer_west - $halo_other_sides}]
foreach y [tile_centres $core_y0 $core_y1 $spare_west_pitch] {
    lappend sites w [expr {($core_x0 + $west_x1) / 2}] $y
}
set east_x0 [east_part_x0]
foreach x [tile_centres $east_x0 $core_x1 $spare_east_pitch] {
    foreach y [tile_centres $core_y0 $core_y1 $spare_east_pitch] {
        lappend sites e $x $y
    }
}

# Map the row segments and the cells already placed in each row, in dbu
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
# Fixed cells, such as the taps, are also kept apart for spares that go over logic
set occupied [dict create]
set spare_occupied [dict create]
set spares_over_logic 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$inst isFixed]} {
            dict lappend spare_occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

# Find the free sites nearest x in the row at y for a cell width, in dbu, as {x orient}
# A place in a keep-out box is refused, and an empty list means that the row has none.
proc free_place {y x width {taken_map occupied}} {
    global row_segments keep_out dbu row_height
    upvar #0 $taken_map map
    set taken [expr {[dict exists $map $y] ? [lsort -integer -index 0 [dict get $map $y]] : {}}]
    set best {}
    set best_distance {}
    foreach segment [dict get $row_segments $y] {
        lassign $segment x0 x1 site orient
        set start $x0
        foreach span [concat $taken [list [list $x1 $x1]]] {
            lassign $span taken_x0 taken_x1
            set end [expr {min($taken_x0, $x1)}]
            set low [expr {$x0 + ($start - $x0 + $site - 1) / $site * $site}]
            set high [expr {$x0 + ($end - $width - $x0) / $site * $site}]
            if {$high >= $low} {
                set place [expr {$x0 + round((min(max($x, $low), $high) - $x0) / double($site)) * $site}]
                set place [expr {min(max($place, $low), $high)}]
                set clear 1
                foreach box $keep_out {
                    lassign $box bx0 by0 bx1 by1
                    if {$place < $bx1 * $dbu && $bx0 * $dbu < $place + $width && $y < $by1 * $dbu && $by0 * $dbu < $y + $row_height * $dbu} {
                        set clear 0
                    }
                }
                if {$clear && ($best eq "" || abs($place - $x) < $best_distance)} {
                    set best [list $place $orient]
                    set best_distance [expr {abs($place - $x)}]
                }
            }
            set start [expr {max($start, $taken_x1)}]
        }
    }
    return $best
}

# Put a spare on the free sites nearest a place in um, in the rows within six of it, and fix it
# Spares go only where no cell stands, so the placement that repair starts from is unchanged.
# Where spare_reach is set and those sites lie further than spare_reach um from the place, the
# spare goes on the sites nearest the place that no other spare takes, over the logic that
# global placement put there, which the legalizer then moves aside. In a strip as full as the
# final revision's west strip the free sites lay up to 74 um from the cluster's centre, against
# the 50 um that the spare cell check allows (run record Interpolator repair).
proc put_cell {inst x y} {
    global row_ys occupied spare_occupied dbu spare_reach spares_over_logic
    set width [[$inst getMaster] getWidth]
    set x_dbu [expr {round($x * $dbu)}]
    set nearest 0
    for {set index 1} {$index < [llength $row_ys]} {incr index} {
        if {abs([lindex $row_ys $index] - $y * $dbu) < abs([lindex $row_ys $nearest] - $y * $dbu)} {
            set nearest $index
        }
    }
    set best {}
    set best_distance {}
    foreach row_y [lrange $row_ys [expr {max(0, $nearest - 6)}] [expr {$nearest + 6}]] {
        set place [free_place $row_y $x_dbu $width]
        if {$place eq ""} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x_dbu) + abs($row_y - $y * $dbu)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [concat $place $row_y]
            set best_distance $distance
        }
    }
    if {$spare_reach ne "" && ($best eq "" || $best_distance > $spare_reach * $dbu)} {
        incr spares_over_logic
        set best {}
        foreach row_y [lrange $row_ys [expr {max(0, $nearest - 6)}] [expr {$nearest + 6}]] {
            set place [free_place $row_y $x_dbu $width spare_occupied]
            if {$place eq ""} {
                continue
            }
            set distance [expr {abs([lindex $place 0] - $x_dbu) + abs($row_y - $y * $dbu)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [concat $place $row_y]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName] within six rows of $x $y um"
    }
    lassign $best place_x orient place_y
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $place_y [list $place_x [expr {$place_x + $width}]]
    dict lappend spare_occupied $place_y [list $place_x [expr {$place_x + $width}]]
    return [expr {($place_x + $width) / double($dbu)}]
}

# Make each cluster: the high tie and its loads in the row above the site, the low tie and its
# loads in the row below
set record [open $build_dir/7_dpl.spares w]
set cells {}
set nets {}
set counts [dict create]
set area 0.0
foreach {region x y} $sites {
    if {![site_free $x $y]} {
        continue
    }
    dict incr counts $region
    set cluster [format "%s%02d" $region [dict get $counts $region]]
    puts $record [format "cluster %s %.2f %.2f" $cluster $x $y]
    foreach {level row_y} [list high [expr {$y + $row_height / 2}] low [expr {$y - $row_height / 2}]] {
        set net [odb::dbNet_create $block spare_${cluster}_${level}]
        lappend nets [$net getName]
        set next [expr {$x - $cluster_half_x}]
        foreach {kind cell count tie_level} [concat $spare_ties $spare_kinds] {
            if {$tie_level ne $level} {
                continue
            }
            set master [$db findMaster $cell]
            for {set index 1} {$index <= $count} {incr index} {
                set spare [odb::dbInst_create $block $master spare_${cluster}_${kind}_${index}]
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal] || ([string match tie* $kind] && [$iterm isOutputSignal])} {
                        $iterm connect $net
                    }
                }
                set next [put_cell $spare $next $row_y]
                lappend cells [$spare getName]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                puts $record "cell $cluster $kind [$spare getName] $cell [$net getName]"
            }
        }
    }
}
close $record
connect_supplies

# Keep repair, resizing and buffering off the spares and their tie nets
set_dont_touch [get_cells $cells]
set_dont_touch [get_nets $nets]
puts [format "spares: %d clusters (%s), %d cells, %.0f um2, %d over logic" [expr {[llength $nets] / 2}] \
    [join [lmap {region count} $counts {format "%s %d" $region $count}] ", "] [llength $cells] $area $spares_over_logic]
