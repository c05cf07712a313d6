# Stand-in spare cluster on a routed layout

source [file join [file dirname [info script]] .. flow common.tcl]
set spare_plan_only 1
source [file join [file dirname [info script]] .. flow spares.tcl]

# One cluster of the spare plan takes the place of fill cells next to the named instance, on sites
# that no Metal1 signal wire crosses. Only its two tie nets need wires, so a routed layout without
# spares can try the metal ECO stage.
set ::clock_tree_built 1
set from_dir $::env(STANDIN_FROM)
set near_name $::env(STANDIN_NEAR)
set cluster [expr {[info exists ::env(STANDIN_CLUSTER)] ? $::env(STANDIN_CLUSTER) : "t01"}]
read_kit_views 0
read_db $from_dir/12_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {80 * $dbu}]

# Find the instance that the cluster goes beside
set near "NULL"
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $near_name} {
        set near $inst
    }
}
if {$near eq "NULL"} {
    puts "standin failed: no instance $near_name"
    exit 1
}
set box [$near getBBox]
set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
set target_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Collect the Metal1 shapes of signal wires around it
set metal1 {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set bounds [$wire getBBox]
    if {[$bounds xMax] < $target_x - $reach || [$bounds xMin] > $target_x + $reach || \
            [$bounds yMax] < $target_y - $reach || [$bounds yMin] > $target_y + $reach} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
            continue
        }
        lappend metal1 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}

# Collect the fill cells around it by row
set rows [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) <= $reach && abs([$box yMin] - $target_y) <= $reach} {
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

# Check that a cell outline keeps 0.48 um from every Metal1 wire
proc clear_of_metal1 {x0 y0 x1 y1} {
    global metal1
    foreach rect $metal1 {
        lassign $rect a b c d
        if {$x0 < $c + 480 && $a - 480 < $x1 && $y0 < $d && $b < $y1} {
            return 0
        }
    }
    return 1
}

# Put a spare on the nearest run of fill cells that is wide enough and clear
set replaced {}
proc place_spare {name cell} {
    global rows replaced target_x target_y block db dbu
    set master [$db findMaster $cell]
    set width [$master getWidth]
    set best {}
    dict for {y list} $rows {
        set list [lsort -integer -index 0 $list]
        for {set first 0} {$first < [llength $list]} {incr first} {
            set run {}
            set x0 [lindex $list $first 0]
            set x1 $x0
            foreach item [lrange $list $first end] {
                lassign $item left right inst
                if {$left != $x1 || [lsearch -exact $replaced $inst] >= 0} {
                    break
                }
                lappend run $inst
                set x1 $right
                if {$x1 - $x0 >= $width} {
                    break
                }
            }
            set row_box [[lindex $list $first 2] getBBox]
            if {$x1 - $x0 < $width || ![clear_of_metal1 $x0 [$row_box yMin] [expr {$x0 + $width}] [$row_box yMax]]} {
                continue
            }
            set distance [expr {abs($x0 - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x0 $run]
            }
        }
    }
    if {$best eq ""} {
        puts "standin failed: no room for $name"
        exit 1
    }
    lassign $best distance x run
    set first [lindex $run 0]
    lappend replaced {*}$run
    set spare [odb::dbInst_create $block $master $name]
    $spare setOrient [$first getOrient]
    $spare setLocation $x [lindex [$first getLocation] 1]
    $spare setPlacementStatus FIRM
    puts [format "standin: %s %s at %.2f,%.2f um" $name $cell [expr {$x / double($dbu)}] \
        [expr {[lindex [$first getLocation] 1] / double($dbu)}]]
    return $spare
}

# Place the plan's ties and gates and tie their inputs
set tie_nets [dict create]
set spares {}
foreach {kind cell count level} [concat $spare_ties $spare_kinds] {
    if {![dict exists $tie_nets $level]} {
        dict set tie_nets $level [odb::dbNet_create $block spare_${cluster}_$level]
    }
    for {set index 1} {$index <= $count} {incr index} {
        set spare [place_spare spare_${cluster}_${kind}_$index $cell]
        lappend spares $spare
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] || ([string match tie* $kind] && [$iterm isOutputSignal])} {
                $iterm connect [dict get $tie_nets $level]
            }
        }
    }
}
foreach inst $replaced {
    odb::dbInst_destroy $inst
}
filler_placement $fill_cells
connect_supplies
foreach spare $spares {
    $spare setDoNotTouch 1
}

# Hand the tie nets to the ECO's routing step
set channel [open $build_dir/11_metal_eco.nets w]
dict for {level net} $tie_nets {
    $net setDoNotTouch 1
    puts $channel [$net getName]
}
close $channel
write_def $build_dir/11_metal_eco_patched.def
puts "standin: [llength $spares] spares in place of [llength $replaced] fill cells"
