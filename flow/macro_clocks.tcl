# Capture gate copies and macro clock shadows
# Sourced by the clock tree stage when macro_clock_shadows is set (run record Capture gate copies
# and macro clock shadows).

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

# Trim each shadowed macro port's clock to the mean clock of its capture flops, on the placement
# estimates once the tree is timed
# A shadow copies its branch's levels, but not their loads and wires, so a port can come up to
# 0.3 ns before or after its flops. A port that comes more than trim_limit ns early gets a buffer
# of branch_buffer in front of its pin, placed at the pin; one that comes more than trim_limit ns
# late moves up to the input net of its shadow buffer where that net has room. Up to rounds rounds,
# each timed again. Returns the number of changes.
proc trim_macro_clocks {block branch_buffer trim_limit max_fanout rounds} {
    set changes 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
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
                if {$early > $trim_limit} {
                    set name clkbuf_trim_[shadow_name $inst]_${pin_name}_$round
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] $name]
                    set output [odb::dbNet_create $block clknet_shadow_trim_[shadow_name $inst]_${pin_name}_$round]
                    $output setSigType CLOCK
                    $iterm disconnect
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm X] connect $output
                    $iterm connect $output
                    set box [$iterm getBBox]
                    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                    $buffer setPlacementStatus PLACED
                    puts [format "8_cts: round %d, %s/%s %.3f ns before its flops, a buffer added" $round [$inst getName] $pin_name $early]
                    incr changed
                } elseif {$early < -$trim_limit} {
                    set driver [[$net getFirstOutput] getInst]
                    set parent [[$driver findITerm A] getNet]
                    if {$parent eq "NULL" || [load_count $parent] >= $max_fanout} {
                        puts [format "8_cts: round %d, %s/%s %.3f ns after its flops, left: no room above" $round [$inst getName] $pin_name [expr {-$early}]]
                        continue
                    }
                    $iterm disconnect
                    $iterm connect $parent
                    puts [format "8_cts: round %d, %s/%s %.3f ns after its flops, moved up one level" $round [$inst getName] $pin_name [expr {-$early}]]
                    incr changed
                }
            }
        }
        incr changes $changed
        if {$changed == 0} {
            break
        }
    }
    puts "8_cts: $changes trims of the macro clocks"
    return $changes
}
