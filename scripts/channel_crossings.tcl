# Channel crossing counts

source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "channel_crossings: FAIL, no database (set CHECK_DB)"
    exit 1
}
set cut_step [expr {[info exists ::env(CROSSING_STEP)] ? $::env(CROSSING_STEP) : 100.0}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "channel_crossings: $::env(CHECK_DB)"

proc fail {message} {
    puts "channel_crossings: FAIL, $message"
    exit 1
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Check that the cells are placed
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr placed
    }
}
if {$placed == 0} {
    fail "no placed standard cell"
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

# Find the two macro rows on each side of both channels
set rows {buffer_south {} buffer_north {} taps_south {} taps_north {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $buffer_master} {
        set row [expr {[pin_edge $inst] eq "N" ? "buffer_south" : "buffer_north"}]
    } elseif {$master eq $bank_master} {
        set row [expr {[pin_edge $inst] eq "S" ? "taps_south" : "taps_north"}]
    } else {
        continue
    }
    dict lappend rows $row $inst
}
dict for {row insts} $rows {
    if {[llength $insts] != 2} {
        fail "found [llength $insts] macros in the row $row, expected 2"
    }
}
proc row_extent {insts} {
    set x0 {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
        lappend y0 [$box yMin]
        lappend y1 [$box yMax]
    }
    return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}
lassign [row_extent [dict get $rows buffer_south]] - - buffer_east south_floor
lassign [row_extent [dict get $rows taps_south]] taps_west south_ceiling - -
lassign [row_extent [dict get $rows taps_north]] - - - north_floor
lassign [row_extent [dict get $rows buffer_north]] - north_ceiling - -
set channels [list south [list $taps_west $south_floor $buffer_east $south_ceiling] \
    north [list $taps_west $north_floor $buffer_east $north_ceiling]]
foreach {name box} $channels {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y0 || $x1 <= $x0} {
        fail "the $name channel is empty, [um $x0] [um $y0] [um $x1] [um $y1] um"
    }
    puts [format "%s channel: x %.2f to %.2f um, y %.2f to %.2f um, %.2f um high" $name [um $x0] [um $x1] [um $y0] [um $y1] [um [expr {$y1 - $y0}]]]
}

# Place the cuts at both mouths and every cut_step between them, on gcell edges once routed
set gcell_grid [$block getGCellGrid]
set gcell_x [expr {$gcell_grid eq "NULL" ? {} : [$gcell_grid getGridX]}]
proc snap_to_gcell {x direction} {
    global gcell_x
    set best $x
    foreach edge $gcell_x {
        if {($direction eq "down" && $edge <= $x) || ($direction eq "up" && $edge >= $x)} {
            if {$best == $x || abs($edge - $x) < abs($best - $x)} {
                set best $edge
            }
        }
    }
    return $best
}
set step [expr {round($cut_step * $dbu)}]
set cuts {}
for {set x [expr {$buffer_east - $step}]} {$x > $taps_west} {incr x -$step} {
    lappend cuts $x
}
set cuts [concat [list $taps_west] [lsort -integer $cuts] [list $buffer_east]]
if {[llength $gcell_x] > 0} {
    set cuts [lsort -integer -unique [concat [list [snap_to_gcell [lindex $cuts 0] up]] [lmap x [lrange $cuts 1 end] {snap_to_gcell $x down}]]]
}
set west_cut [lindex $cuts 0]
set east_cut [lindex $cuts end]

# Count the free tracks of the routing layers across each cut
# A net that runs along a channel passes every TopMetal1 strap, whose via stacks close tracks at
# each rail, so the tracks are counted at the cut and at the worst place within half a cut step
# on either side. Halos keep cells out and leave the tracks free. The derating is the global
# router's own layer adjustment.
set adjustment [dict create {*}$layer_adjustments]
set horizontal_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
        lappend horizontal_layers $name
    }
}
set blocking_boxes [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                if {[$box getTechLayer] ne "NULL"} {
                    dict lappend blocking_boxes [[$box getTechLayer] getName] $rect
                }
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            lassign [$box getViaXY] origin_x origin_y
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    dict lappend blocking_boxes [$layer getName] [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                        [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
                }
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        dict lappend blocking_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set window [expr {$step / 2}]
proc blocked_spans {layer_name x} {
    global blocking_boxes
    set spans {}
    if {[dict exists $blocking_boxes $layer_name]} {
        foreach box [dict get $blocking_boxes $layer_name] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x && $bx1 >= $x} {
                lappend spans [list $by0 $by1]
            }
        }
    }
    return $spans
}
proc nearby_columns {layer_name x y0 y1} {
    global blocking_boxes window
    set columns [list $x]
    if {[dict exists $blocking_boxes $layer_name]} {
        foreach box [dict get $blocking_boxes $layer_name] {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 >= $x - $window && $bx0 <= $x + $window && $by1 > $y0 && $by0 < $y1} {
                lappend columns [expr {($bx0 + $bx1) / 2}]
            }
        }
    }
    return [lsort -integer -unique $columns]
}
proc free_tracks {layer_name x y0 y1} {
    global block tech
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no tracks on $layer_name"
    }
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set spans [blocked_spans $layer_name $x]
    set free 0
    set all 0
    foreach y [$grid getGridY] {
        if {$y <= $y0 || $y >= $y1} {
            continue
        }
        incr all
        set open 1
        foreach span $spans {
            if {$y + $half > [lindex $span 0] && $y - $half < [lindex $span 1]} {
                set open 0
                break
            }
        }
        incr free $open
    }
    return [list $all $free]
}

# Find the unit that a cell belongs to, tracing unnamed logic to its nearest named registers
# Synthesis keeps hierarchical names on registers, clock gates and macros only. The unit met most
# often at the first depth that meets one wins.
proc unit_of_name {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return ""
    }
    set top [lindex $parts 0]
    if {$top eq "u_trainer"} {
        switch [lindex $parts 1] {
            u_half_low {return "trainer feedforward half"}
            u_half_high {return "trainer feedback half"}
            default {return "trainer control"}
        }
    }
    set names {u_buffer buffer u_banks {tap banks} u_interp interpolator u_equalizer equalizer \
        u_framer framer u_test {test port} u_registers registers u_table table u_core_reset reset u_apb_reset reset}
    return [expr {[dict exists $names $top] ? [dict get $names $top] : $top}]
}
proc trace_unit {inst direction} {
    global unit_memo
    set key "$direction $inst"
    if {[info exists unit_memo($key)]} {
        return $unit_memo($key)
    }
    set frontier [list $inst]
    set seen [dict create $inst 1]
    set found {}
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0 && [llength $found] == 0} {incr depth} {
        set next {}
        foreach cell $frontier {
            set unit [unit_of_name [$cell getName]]
            if {$unit ne ""} {
                lappend found $unit
                continue
            }
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                if {($direction eq "back") != [$iterm isInputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {($direction eq "back") != [$other isOutputSignal]} {
                        continue
                    }
                    set peer [$other getInst]
                    if {![dict exists $seen $peer]} {
                        dict set seen $peer 1
                        lappend next $peer
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend found port
                }
            }
        }
        set frontier $next
    }
    set unit unknown
    if {[llength $found] > 0} {
        set tally [dict create]
        foreach name [lsort $found] {
            dict incr tally $name
        }
        set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $tally] 0]
    }
    set unit_memo($key) $unit
    return $unit
}

# Name the bus that a net belongs to
proc bus_of {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    set driver [$net getFirstOutput]
    set source [expr {$driver eq "NULL" ? "port" : [trace_unit [$driver getInst] back]}]
    set sinks {}
    set scan_pins 0
    set loads 0
    set macro_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SE SCE SCD}} {
            incr scan_pins
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $pin
        }
        lappend sinks [trace_unit [$iterm getInst] forward]
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend sinks port
    }
    set units [lsort -unique [concat [list $source] $sinks]]
    if {$loads > 0 && $scan_pins == $loads} {
        return scan
    }
    if {"test port" in $units || [lsearch -glob $macro_pins *BIST*] >= 0} {
        return "test port"
    }
    if {$source eq "buffer" || "buffer" in $units} {
        return "buffer read and write"
    }
    if {$source eq "tap banks" || "tap banks" in $units} {
        return "tap bus"
    }
    if {[lsearch -glob $units "trainer f*"] >= 0} {
        return "trainer lanes"
    }
    return control
}

# Collect the nets that cross each cut inside each channel
# Routed wires count where a net has them, global route guides where it has none, and pin
# boxes on a placed database. Pin boxes give a rough figure only, because they miss the nets that
# go round through the east part and keep the nets that pass over the macros on Metal5.
proc guide_crossings {net cuts y0 y1} {
    set left {}
    set right {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        foreach x $cuts {
            if {[$box xMin] < $x && [$box xMax] >= $x} {
                dict lappend left $x [list [$box yMin] [$box yMax]]
            }
            if {[$box xMin] <= $x && [$box xMax] > $x} {
                dict lappend right $x [list [$box yMin] [$box yMax]]
            }
        }
    }
    set crossed {}
    foreach x $cuts {
        if {![dict exists $left $x] || ![dict exists $right $x]} {
            continue
        }
        set joined 0
        foreach a [dict get $left $x] {
            foreach b [dict get $right $x] {
                if {[lindex $a 0] < [lindex $b 1] && [lindex $b 0] < [lindex $a 1]} {
                    set joined 1
                }
            }
        }
        if {$joined} {
            lappend crossed $x
        }
    }
    return $crossed
}
proc wire_segments {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set previous {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $previous] == 2 && [lindex $previous 1] == [lindex $point 1]} {
                lappend segments [list [expr {min([lindex $previous 0], [lindex $point 0])}] \
                    [expr {max([lindex $previous 0], [lindex $point 0])}] [lindex $point 1]]
            }
            set previous $point
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $segments
}
proc wire_crossings {segments cuts y0 y1} {
    set crossed {}
    foreach x $cuts {
        foreach segment $segments {
            lassign $segment xa xb y
            if {$y > $y0 && $y < $y1 && $xa < $x && $xb > $x} {
                lappend crossed $x
                break
            }
        }
    }
    return $crossed
}
proc pin_crossings {net cuts y0 y1} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$ys] < $y0 || [tcl::mathfunc::min {*}$ys] > $y1} {
        return {}
    }
    set crossed {}
    foreach x $cuts {
        if {[tcl::mathfunc::min {*}$xs] < $x && [tcl::mathfunc::max {*}$xs] > $x} {
            lappend crossed $x
        }
    }
    return $crossed
}
proc sink_units {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [trace_unit [$iterm getInst] forward]
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend sinks port
    }
    return [lsort -unique $sinks]
}

set sources {wires 0 guides 0 pins 0}
set counts [dict create]
set buses {clock scan "test port" "buffer read and write" "tap bus" "trainer lanes" control}
set pairs [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set kind wires
        set segments [wire_segments $net]
    } elseif {[llength [$net getGuides]] > 0} {
        set kind guides
    } else {
        set kind pins
    }
    set any 0
    foreach {channel box} $channels {
        lassign $box x0 y0 x1 y1
        switch $kind {
            wires {set crossed [wire_crossings $segments $cuts $y0 $y1]}
            guides {set crossed [guide_crossings $net $cuts $y0 $y1]}
            pins {set crossed [pin_crossings $net $cuts $y0 $y1]}
        }
        if {[llength $crossed] == 0} {
            continue
        }
        set any 1
        set bus [bus_of $net]
        foreach x $crossed {
            dict incr counts "$channel $x $bus"
            dict incr counts "$channel $x total"
        }
        if {[lsearch -exact $crossed $east_cut] >= 0} {
            set driver [$net getFirstOutput]
            set source [expr {$driver eq "NULL" ? "port" : [trace_unit [$driver getInst] back]}]
            dict incr pairs [list $channel "$source -> [join [sink_units $net] {, }]"]
        }
    }
    if {$any} {
        dict incr sources $kind
    }
}
puts "crossing nets read from: [dict get $sources wires] by routed wires, [dict get $sources guides] by global route guides, [dict get $sources pins] by pin boxes"
if {[dict get $sources wires] + [dict get $sources guides] + [dict get $sources pins] == 0} {
    fail "no net crosses any cut"
}

# Print the table of each channel
set failures 0
foreach {channel box} $channels {
    lassign $box x0 y0 x1 y1
    puts ""
    puts [format "%s channel, %.2f um high" [string totitle $channel] [um [expr {$y1 - $y0}]]]
    set header [format "%-10s %6s" "cut x (um)" nets]
    foreach bus $buses {
        append header [format " %7s" [lindex [split $bus] 0]]
    }
    foreach layer $horizontal_layers {
        append header [format " %14s" $layer]
    }
    append header [format " %8s %6s" derated ratio]
    puts $header
    foreach x $cuts {
        set label [expr {$x == $east_cut ? "east mouth" : ($x == $west_cut ? "west mouth" : "")}]
        set nets [expr {[dict exists $counts "$channel $x total"] ? [dict get $counts "$channel $x total"] : 0}]
        set line [format "%-10s %6d" [format %.1f [um $x]] $nets]
        foreach bus $buses {
            append line [format " %7d" [expr {[dict exists $counts "$channel $x $bus"] ? [dict get $counts "$channel $x $bus"] : 0}]]
        }
        set derated 0.0
        foreach layer $horizontal_layers {
            lassign [free_tracks $layer $x $y0 $y1] all free
            set worst $free
            foreach column [nearby_columns $layer $x $y0 $y1] {
                set worst [expr {min($worst, [lindex [free_tracks $layer $column $y0 $y1] 1])}]
            }
            set derated [expr {$derated + $worst * (1.0 - [dict get $adjustment $layer])}]
            append line [format " %4d/%4d/%-4d" $free $worst $all]
        }
        set ratio [expr {$derated > 0 ? $nets / $derated : 1e9}]
        append line [format " %8.0f %5.0f%% %s" $derated [expr {100 * $ratio}] $label]
        puts $line
        if {$derated <= 0} {
            incr failures
        }
    }
}
puts ""
puts "Bus columns: clock, scan, test port, buffer read and write, tap bus, trainer lanes, control."
puts "Tracks on each horizontal layer: free at the cut / free at the worst place within [format %.0f [um $window]] um / all."
puts "Derated keeps [join [lmap layer $horizontal_layers {format "%s %.0f%%" $layer [expr {100 * (1 - [dict get $adjustment $layer])}]}] {, }] of the worst free tracks."

# List the source and sink units of the nets through each east mouth
foreach {channel box} $channels {
    puts ""
    puts "Nets through the $channel east mouth by source and sinks:"
    set listed {}
    dict for {key count} $pairs {
        if {[lindex $key 0] eq $channel} {
            lappend listed [list $count [lindex $key 1]]
        }
    }
    foreach item [lrange [lsort -integer -decreasing -index 0 $listed] 0 14] {
        puts [format "  %5d  %s" {*}$item]
    }
}
if {$failures > 0} {
    fail "$failures cuts with no derated track"
}
puts "channel_crossings: done"
