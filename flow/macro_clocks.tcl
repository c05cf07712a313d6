# Capture gate copies, macro clock shadows and their trims
# Sourced by the clock tree stage, and by the detailed routing stage for the trims on extracted
# routes (run records Capture gate copies and macro clock shadows, and Macro clock trims on the
# routed layout).

# Count the loads of a net
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Keep the clock cells that stand in a capture strip inside it
# Each strip in front of a macro's pins is a region for the flops that capture its read data, and
# the legalizer keeps every other cell out of a region. So the clock cells that the tree builder
# sets down among those flops, the capture gates' copies and the macros' own clock buffers were
# pushed onto the first rows past the strip's far edge, and the supply rail between those rows
# carried the most current of the grid (run record Clock cells in the capture strips). Once the
# tree is built, a clock cell, or a clock gate, within halo_pin_side of a strip joins the strip's
# region, so that it is legalized among the flops it clocks. Not before: the tree builder moves
# each gate to its flops, and a gate held in a strip that it only passed stays there. Returns
# the number of cells that joined.
proc hold_clock_cells_in_strips {block} {
    global halo_pin_side
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($halo_pin_side * $dbu)}]
    set strips {}
    foreach region [$block getRegions] {
        if {[string match capture_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend strips [list $region [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        set gate [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
        if {!$gate && ($output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK")} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strip $strips {
            lassign $strip region x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                $region addInst $inst
                incr joined
                break
            }
        }
    }
    puts "8_cts: $joined clock cells held in the capture strips"
    return $joined
}

# Give the macro whose read data a flop's D pin takes through buffers, or an empty string
proc capture_macro {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set inst [$output getInst]
        if {[[$inst getMaster] isBlock]} {
            return $inst
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# Give a clock gate and its copies a scan enable buffer of their own where its net has no room
# The gate's test enable net comes from the scan enable tree, built to max_fanout loads a net, so
# the copies would take it over the limit. The new buffer takes the gate's place on that net and
# drives the gate and its copies. The buffer is kept as built, like the tree, but its net is left
# to the repair of the later stages: the copies sit beside their macros' capture flops, across the
# die, and in release 1.4 that net came to 0.7 pF and a 2.64 ns slew at two test enable pins at
# sign-off, against 2.507 ns, where the mark had kept the repair off it. Returns the net to connect.
proc scan_enable_with_room {block gate copy_count max_fanout master_name} {
    set input [[$gate findITerm SCE] getNet]
    if {$input eq "NULL" || [load_count $input] + $copy_count <= $max_fanout} {
        return $input
    }
    set name [shadow_name $gate]_scan_enable
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    [$gate findITerm SCE] disconnect
    [$buffer findITerm A] connect $input
    $input setDoNotTouch $held
    [$buffer findITerm X] connect $net
    [$gate findITerm SCE] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "8_cts: [$gate getName] and its $copy_count copies take the scan enable from $name"
    return $net
}

# Give each macro's capture flops a copy of their clock gate, before the tree is built
# One gate that clocks the capture flops of several macros gets a gated branch across them all,
# which the tree builder balances only coarsely. The flops of each further macro get a copy of the
# gate, placed at their centre, with the same enable and clock, and a test enable from a net with
# room for it (scan_enable_with_room). A gate that also clocks other flops is left as it is.
# Returns the number of copies.
proc copy_capture_gates {block enable_max_fanout enable_buffer} {
    set copies 0
    foreach gate [$block getInsts] {
        if {![is_clock_gate $gate]} {
            continue
        }
        set groups [dict create]
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] ne "CLK"} {
                continue
            }
            set macro [capture_macro [$load getInst]]
            dict lappend groups [expr {$macro eq "" ? "" : [$macro getName]}] $load
        }
        if {[dict size $groups] < 2 || [dict exists $groups ""]} {
            continue
        }
        set enable_net [scan_enable_with_room $block $gate [expr {[dict size $groups] - 1}] $enable_max_fanout $enable_buffer]
        set first 1
        dict for {macro loads} $groups {
            if {$first} {
                set first 0
                continue
            }
            set name [string map {. _ \\ {} [ _ ] _ / _} $macro]
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
            # The test enable's buffer tree is dont_touch, so its mark is lifted for the connection
            foreach pin {GATE SCE CLK} {
                set input [expr {$pin eq "SCE" ? $enable_net : [[$gate findITerm $pin] getNet]}]
                set held [$input isDoNotTouch]
                $input setDoNotTouch 0
                [$copy findITerm $pin] connect $input
                $input setDoNotTouch $held
            }
            set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$name]
            [$copy findITerm GCLK] connect $net
            set x 0
            set y 0
            foreach load $loads {
                $load disconnect
                $load connect $net
                lassign [[$load getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
            $copy setPlacementStatus PLACED
            incr copies
            puts "8_cts: [$gate getName] copied for the [llength $loads] capture flops of $macro"
        }
    }
    return $copies
}

# Give the flops that a macro port's read data reaches through buffers
proc port_capture_flops {macro port} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
            set next {}
            foreach net $pending {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
                        lappend next [[$load_inst findITerm X] getNet]
                    } elseif {[[$load getMTerm] getName] eq "D"} {
                        lappend flops $load_inst
                    }
                }
            }
            set pending $next
        }
    }
    return $flops
}

# Give the branch from a clock gate down to a flop, gate first, or nothing if no gate is met
proc gated_branch {flop} {
    set branch {}
    set net [[$flop findITerm CLK] getNet]
    while {[set output [$net getFirstOutput]] ne "NULL"} {
        set driver [$output getInst]
        set branch [linsert $branch 0 $driver]
        if {[is_clock_gate $driver]} {
            return $branch
        }
        if {[llength $branch] > 40 || [$driver findITerm A] eq "NULL"} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc shadow_name {inst} {
    return [string map {. _ \\ {} [ _ ] _ / _} [$inst getName]]
}

# Clock each macro port like the flops that capture its read data, once the tree is built
# The port gets a shadow of one capture flop's gated branch, the flop of median depth: a buffer of
# gate_buffer in place of the gate on the gate's own clock input, then a buffer of branch_buffer
# for each buffer of the branch, each placed where the cell it stands for stands. Where the gate's
# clock net already has max_fanout loads, the shadow starts one level higher. Ports that share a
# part of a branch share its shadow. Takes and returns the dictionary of macro clock pins; pins
# without a gated capture flop stay in it, for the nearest ungated leaf.
proc shadow_macro_ports {block macro_clock_pins gate_buffer branch_buffer max_fanout} {
    set shadow_of [dict create]
    set shadowed 0
    dict for {inst iterms} $macro_clock_pins {
        set left {}
        foreach iterm $iterms {
            set port [string index [[$iterm getMTerm] getName] 0]
            set branches {}
            foreach flop [port_capture_flops $inst $port] {
                set branch [gated_branch $flop]
                if {[llength $branch] > 0} {
                    lappend branches [list [llength $branch] $branch]
                }
            }
            if {[llength $branches] == 0} {
                lappend left $iterm
                continue
            }
            set branches [lsort -integer -index 0 $branches]
            set branch [lindex $branches [expr {[llength $branches] / 2}] 1]
            set net [[[lindex $branch 0] findITerm CLK] getNet]
            # Start one level higher where the gate's clock net has no room for the shadow
            while {![dict exists $shadow_of [shadow_name [lindex $branch 0]]] && [load_count $net] >= $max_fanout} {
                set output [$net getFirstOutput]
                if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
                    break
                }
                set branch [linsert $branch 0 [$output getInst]]
                set net [[[$output getInst] findITerm A] getNet]
            }
            foreach original $branch {
                set name [shadow_name $original]
                if {[dict exists $shadow_of $name]} {
                    set net [[[dict get $shadow_of $name] findITerm X] getNet]
                    continue
                }
                set master [[ord::get_db] findMaster $branch_buffer]
                if {[is_clock_gate $original]} {
                    set master [[ord::get_db] findMaster $gate_buffer]
                }
                set shadow [odb::dbInst_create $block $master clkbuf_shadow_$name]
                set output [odb::dbNet_create $block clknet_shadow_$name]
                $output setSigType CLOCK
                [$shadow findITerm A] connect $net
                [$shadow findITerm X] connect $output
                lassign [$original getLocation] x y
                $shadow setLocation $x $y
                $shadow setPlacementStatus PLACED
                dict set shadow_of $name $shadow
                set net $output
            }
            $iterm connect $net
            incr shadowed
            puts "8_cts: [$inst getName] port $port clocked by a shadow of [llength $branch] levels from [[lindex $branch 0] getName], [llength $branches] capture flops"
        }
        if {[llength $left] > 0} {
            dict set macro_clock_pins $inst $left
        } else {
            dict unset macro_clock_pins $inst
        }
    }
    puts "8_cts: $shadowed macro ports clocked by shadows, [dict size $shadow_of] shadow buffers"
    return $macro_clock_pins
}

# Give the next larger of a list of buffer masters, or an empty string
proc larger_buffer {master sizes} {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0} {
        return [lindex $sizes [expr {$index + 1}]]
    }
    set number [lindex [split $master _] end]
    foreach size $sizes {
        if {[lindex [split $size _] end] > $number} {
            return $size
        }
    }
    return ""
}

# Give the first cell other than inst and buffers that a clock net reaches through buffers, or an
# empty string
proc clocks_other_than {net inst depth} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} {
            continue
        }
        set cell [$load getInst]
        set output [$cell findITerm X]
        if {$depth == 0 || ![string match sg13g2_buf_* [[$cell getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            return $cell
        }
        set other [clocks_other_than [$output getNet] $inst [expr {$depth - 1}]]
        if {$other ne ""} {
            return $other
        }
    }
    return ""
}

# Take one level out of a late macro port's shadow on a routed layout
# A macro pin whose net changes after routing needs a new access point among the repair buffers
# that now stand in front of the macro, and the router found none for u_buffer.bank[1] A_CLK in
# trial t24. So the pin stays on its net, and the shadow buffer that drives it moves up instead,
# from its input net to the input net of the buffer that drives that net, where the buffer clocks
# pins of this macro alone, directly or through buffers (the port's other clock pins, such as its
# BIST clock, move with it), and the net above has room. The step is the level's delay on the
# extracted wires, and a move that would leave the port further from its flops than it is is not
# made: in trial t24 one level of 0.75 ns took u_banks.ram[1] B_CLK from 0.19 ns late to 0.55 ns
# early. Such a level, one that takes more than long_level ns, is a shadow buffer driving long
# wires to the capture gate copies of several macros, and it is sized one step up among sizes
# instead, which speeds every port below it, all of them late in trial t24; ::macro_clock_resized
# counts these, for the legalizer. A buffer left without loads is removed.
# Returns what was done, for the log.
proc routed_trim_late {block inst net max_fanout late sizes long_level} {
    set last [[$net getFirstOutput] getInst]
    set other [clocks_other_than $net $inst 6]
    if {$other ne ""} {
        return "left: its shadow buffer [$last getName] also clocks [$other getName]"
    }
    set parent [[$last findITerm A] getNet]
    set output [expr {$parent eq "NULL" ? "NULL" : [$parent getFirstOutput]}]
    if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
        return "left: no level above [$last getName]"
    }
    set skipped [$output getInst]
    set above [[$skipped findITerm A] getNet]
    if {$above eq "NULL" || [load_count $above] >= $max_fanout} {
        return "left: no room above [$skipped getName]"
    }
    # A level that drives long wires can take 0.5 to 0.75 ns, so its step is timed first
    set step [expr {[get_property [get_pins [$last getName]/A] arrival_max_rise] - \
        [get_property [get_pins [$skipped getName]/A] arrival_max_rise]}]
    if {abs($late - $step) >= $late} {
        set larger [larger_buffer [[$skipped getMaster] getName] $sizes]
        if {$step > $long_level && [string match clkbuf_shadow_* [$skipped getName]] && $larger ne ""} {
            replace_cell [$skipped getName] $larger
            incr ::macro_clock_resized
            return [format "upsized %s to %s, the level above, which takes %.3f ns" [$skipped getName] $larger $step]
        }
        return [format "left: the level above, %s, takes %.3f ns" [$skipped getName] $step]
    }
    [$last findITerm A] disconnect
    [$last findITerm A] connect $above
    set result "moved [$last getName] up past [$skipped getName]"
    if {[load_count $parent] == 0} {
        foreach iterm [$skipped getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $skipped
        odb::dbNet_destroy $parent
        append result ", which was removed"
    }
    return $result
}

# Give the stage that a trim's label stands for, for the log
proc trim_stage {label} {
    return [expr {$label eq "" ? "8_cts" : "10_drt $label"}]
}

# Trim each shadowed macro port's clock to the mean clock of its capture flops
# A shadow copies its branch's levels, but not their loads and wires, so a port can come up to
# 0.3 ns before or after its flops. A port that comes more than trim_limit ns early gets a buffer
# of branch_buffer in front of its pin, placed at the pin; one that comes more than trim_limit ns
# late moves up to the input net of its shadow buffer where that net has room. Up to rounds rounds,
# each timed again after the command parasitics, which gives the wires: the placement estimates
# once the tree is built, or nothing where the caller has read extracted routes. The label keeps
# the names of the buffers of each call apart; a call with a label trims a routed layout, where
# the macro pins keep their nets (routed_trim_late, with the buffer sizes and long_level).
# Returns the number of changes.
proc trim_macro_clocks {block branch_buffer trim_limit max_fanout rounds {parasitics {estimate_parasitics -placement}} {label ""} {sizes {}} {long_level 0}} {
    set changes 0
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[llength $parasitics] > 0} {
            {*}$parasitics
        }
        set changed 0
        # The macros are listed first, since a routed trim may remove a buffer
        set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
        foreach inst $macros {
            foreach iterm [$inst getITerms] {
                set pin_name [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {![string match {[AB]_CLK} $pin_name] || $net eq "NULL" || ![string match clknet_shadow_* [$net getName]]} {
                    continue
                }
                set flops [port_capture_flops $inst [string index $pin_name 0]]
                set sum 0.0
                set count 0
                foreach flop $flops {
                    set value [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
                    if {$value ne "" && $value ne "INF"} {
                        set sum [expr {$sum + $value}]
                        incr count
                    }
                }
                set macro_arrival [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
                if {$count == 0 || $macro_arrival eq "" || $macro_arrival eq "INF"} {
                    continue
                }
                set early [expr {$sum / $count - $macro_arrival}]
                if {$early > $trim_limit && $label ne ""} {
                    puts [format "%s: round %d, %s/%s %.3f ns before its flops, left: no buffer is added at a routed macro pin" [trim_stage $label] $round [$inst getName] $pin_name $early]
                } elseif {$early < -$trim_limit && $label ne ""} {
                    set result [routed_trim_late $block $inst $net $max_fanout [expr {-$early}] $sizes $long_level]
                    puts [format "%s: round %d, %s/%s %.3f ns after its flops, %s" [trim_stage $label] $round [$inst getName] $pin_name [expr {-$early}] $result]
                    if {[regexp {^(moved|upsized)} $result]} {
                        incr changed
                    }
                } elseif {$early > $trim_limit} {
                    set name clkbuf_trim_[shadow_name $inst]_${pin_name}_$label$round
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] $name]
                    set output [odb::dbNet_create $block clknet_shadow_trim_[shadow_name $inst]_${pin_name}_$label$round]
                    $output setSigType CLOCK
                    $iterm disconnect
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm X] connect $output
                    $iterm connect $output
                    set box [$iterm getBBox]
                    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                    $buffer setPlacementStatus PLACED
                    puts [format "%s: round %d, %s/%s %.3f ns before its flops, a buffer added" [trim_stage $label] $round [$inst getName] $pin_name $early]
                    incr changed
                } elseif {$early < -$trim_limit} {
                    set driver [[$net getFirstOutput] getInst]
                    set parent [[$driver findITerm A] getNet]
                    if {$parent eq "NULL" || [load_count $parent] >= $max_fanout} {
                        puts [format "%s: round %d, %s/%s %.3f ns after its flops, left: no room above" [trim_stage $label] $round [$inst getName] $pin_name [expr {-$early}]]
                        continue
                    }
                    $iterm disconnect
                    $iterm connect $parent
                    puts [format "%s: round %d, %s/%s %.3f ns after its flops, moved up one level" [trim_stage $label] $round [$inst getName] $pin_name [expr {-$early}]]
                    incr changed
                }
            }
        }
        incr changes $changed
        if {$changed == 0} {
            break
        }
    }
    puts "[trim_stage $label]: $changes trims of the macro clocks"
    return $changes
}
