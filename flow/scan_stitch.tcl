# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

load_stage 5_gpl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    global clock_port_cache
    set net [$iterm getNet]
    set path {}
    while {$net ne "NULL"} {
        if {[info exists clock_port_cache($net)]} {
            set port $clock_port_cache($net)
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                foreach input {CLK A} {
                    set input_iterm [$driver findITerm $input]
                    if {$input_iterm ne "NULL"} {
                        set next [$input_iterm getNet]
                        break
                    }
                }
                break
            }
        }
        set net $next
        set port ""
    }
    foreach traced $path {
        set clock_port_cache($traced) $port
    }
    return $port
}

# Collect the scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "[$inst getName] is clocked from '$port', not from clk or pclk"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops pclk]] on pclk"

# Order flops along upright columns, up one column and down the next
proc serpentine {entries} {
    global scan_band_width dbu
    set band [expr {round($scan_band_width * $dbu)}]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set column [expr {$x / $band}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $entry]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split the clk flops into equal chains and give pclk its own
set chains [dict create]
set core_chains [expr {$scan_chain_count - 1}]
set ordered [serpentine [dict get $flops clk]]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [lrange $ordered $first $last]
}
dict set chains $scan_pclk_chain [serpentine [dict get $flops pclk]]

# Start each chain at the end nearer its scan input pin
proc port_center {name} {
    set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {entry point} {
    return [expr {abs([lindex $entry 1] - [lindex $point 0]) + abs([lindex $entry 2] - [lindex $point 1])}]
}
dict for {chain members} $chains {
    set pin [port_center "scan_in\[$chain\]"]
    if {[distance [lindex $members end] $pin] < [distance [lindex $members 0] $pin]} {
        dict set chains $chain [lreverse $members]
    }
}

# Find the read capture flops, whose data pin a macro output drives, through repair buffers too
set capture_flops [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[[$load getMTerm] getName] eq "D"} {
                        dict set capture_flops [$load_inst getName] 1
                    } elseif {[is_buffer $load_inst]} {
                        set output [$load_inst findITerm X]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
}
puts "read capture flops kept off the chain ends: [dict size $capture_flops]"

# Keep capture flops off both ends of a chain, and a synchronizer's first stage off its end
# A chain's first and last flops are port registers of scan_in and scan_out. The capture flops
# are clocked with their macro, apart from the mean arrival that the port budgets count from.
proc head_allowed {entry} {
    global capture_flops
    return [expr {![dict exists $capture_flops [[lindex $entry 0] getName]]}]
}
proc tail_allowed {entry} {
    global sync_first_stage_pattern
    return [expr {[head_allowed $entry] && ![regexp $sync_first_stage_pattern [[lindex $entry 0] getName]]}]
}
dict for {chain members} $chains {
    set position 0
    while {$position < [llength $members] - 1 && ![head_allowed [lindex $members $position]]} {
        incr position
    }
    if {$position != 0} {
        set moved [lindex $members $position]
        set members [linsert [lreplace $members $position $position] 0 $moved]
    }
    set position [expr {[llength $members] - 1}]
    while {$position > 1 && ![tail_allowed [lindex $members $position]]} {
        incr position -1
    }
    if {$position != [llength $members] - 1} {
        set moved [lindex $members $position]
        set members [lreplace $members $position $position]
        lappend members $moved
    }
    dict set chains $chain $members
}

# Find or make the net on a flop output
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Place a buffer at a port, inside the core
proc place_at_port {buffer port_x port_y} {
    set core [[ord::get_db_block] getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min($port_x, [$core xMax] - [[$buffer getMaster] getWidth]))}] \
        [expr {max([$core yMin], min($port_y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setPlacementStatus PLACED
}

# Wire each chain from scan_in to scan_out
set buffer_master [$db findMaster $scan_output_buffer]
set report [open $report_dir/6_stitch.chains.rpt w]
set listing [open $build_dir/6_stitch.chains w]
dict for {chain members} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_${chain}_chain"]
        $in_port connect $in_net
    }
    set wire 0
    set last_point [port_center "scan_in\[$chain\]"]

    # Drive the chain from a buffer beside scan_in, held as built
    # The timing model lumps the net from a pin to its first cell into the pin's capacitance, which
    # is optimistic on hold where that net is long, as the west inputs' buffers also answer.
    set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_${chain}_buffer"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm X] connect $previous
    place_at_port $in_buffer {*}$last_point
    $in_buffer setDoNotTouch 1
    $in_net setDoNotTouch 1
    foreach entry $members {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        set wire [expr {$wire + [distance $entry $last_point]}]
        set last_point [lrange $entry 1 2]
        puts $listing "$chain [$inst getName]"
    }

    # Drive scan_out through a buffer, away from the tie cell that held it low
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old_net
            } elseif {[$old_net getName] eq [$out_port getName]} {
                # Rename a tie net that other loads keep, because a netlist read back by name would
                # join it to the port again and let the tie fight the chain's buffer.
                $old_net rename scan_tie_$chain
            }
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_chain"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [port_center "scan_out\[$chain\]"] port_x port_y
    place_at_port $buffer $port_x $port_y
    set wire [expr {$wire + [distance [list {} $port_x $port_y] $last_point]}]

    set clock [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    puts $report [format "chain %d  clock %-4s  flops %5d  first %s  last %s  wire %.0f um" $chain $clock [llength $members] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName] [expr {$wire / double($dbu)}]]
}
close $report
close $listing
puts [exec cat $report_dir/6_stitch.chains.rpt]

# Legalize the output buffers
connect_supplies
detailed_placement -max_displacement $max_displacement

finish_stage 6_stitch
