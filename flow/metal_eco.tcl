# Metal ECO on spare cells

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set from_dir $::env(METAL_ECO_FROM)
set plan_file $::env(METAL_ECO_PLAN)
set started [clock seconds]
read_kit_views 0
read_db $from_dir/12_final.odb
read_constraints $build_dir/1_synth.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the layout before the change
extract_corners 11_metal_eco_before
set timing [open $report_dir/11_metal_eco.before.rpt w]
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $timing [format "%s setup %.3f hold %.3f" $corner $setup $hold]
    puts [format "11_metal_eco: before, %s corner: worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
}
close $timing

# Find an instance by its name without escapes
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "metal ECO: no instance $name"
}

# Read the plan of the change
set signals [dict create]
set gates {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
        register {
            set register [find_inst [lindex $line 1]]
            set register_pin [lindex $line 2]
        }
        input {
            set net [$block findNet [lindex $line 2]]
            if {$net eq "NULL"} {
                error "metal ECO: no net [lindex $line 2]"
            }
            dict set signals [lindex $line 1] $net
        }
        gate {
            lappend gates [lrange $line 1 end]
        }
        default {
            error "metal ECO: plan line not understood: $line"
        }
    }
}
close $channel
set old_net [[$register findITerm $register_pin] getNet]
if {$old_net ne [dict get $signals 0]} {
    error "metal ECO: [$register getName]/$register_pin is on [$old_net getName], the plan says [[dict get $signals 0] getName]"
}

# Find the centre of the logic that the change joins: the register and the drivers of its inputs
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set joined [list $register]
dict for {index net} $signals {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend joined [$driver getInst]
    }
}
set sum_x 0.0
set sum_y 0.0
foreach inst $joined {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set logic_x [expr {$sum_x / [llength $joined]}]
set logic_y [expr {$sum_y / [llength $joined]}]
puts [format "11_metal_eco: the change joins %d cells around %.2f,%.2f um" [llength $joined] \
    [expr {$logic_x / $dbu}] [expr {$logic_y / $dbu}]]

# List the free spares of each cluster by kind
# A spare is free while every input is on its cluster's tie net and its output drives nothing.
set free [dict create]
set cluster_cells [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
        continue
    }
    dict lappend cluster_cells $cluster $inst
    set is_free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
            set is_free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match tie* $kind]} {
            set is_free 0
        }
    }
    if {$is_free && ![string match tie* $kind]} {
        dict lappend free $cluster $kind $inst
    }
}
if {[dict size $cluster_cells] == 0} {
    puts "11_metal_eco failed: the layout holds no spare cells"
    exit 1
}

# Take the nearest cluster that holds every kind the change needs
# METAL_ECO_AVOID names clusters whose wiring failed to route or to splice in an earlier attempt,
# since only the router and the splice can tell whether the held wires suit a cluster.
set avoid [expr {[info exists ::env(METAL_ECO_AVOID)] ? $::env(METAL_ECO_AVOID) : {}}]
set needed [dict create]
foreach gate $gates {
    dict incr needed [lindex $gate 1]
}
set ranked {}
dict for {cluster insts} $cluster_cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set distance [expr {(abs($sum_x / [llength $insts] - $logic_x) + abs($sum_y / [llength $insts] - $logic_y)) / $dbu}]
    lappend ranked [list $cluster $distance]
}
set chosen ""
foreach item [lsort -real -index 1 $ranked] {
    lassign $item cluster distance
    if {[lsearch -exact $avoid $cluster] >= 0} {
        puts [format "11_metal_eco: cluster %s, %.1f um from the logic, left out: its wiring failed in an earlier attempt" $cluster $distance]
        continue
    }
    set kinds [expr {[dict exists $free $cluster] ? [dict get $free $cluster] : {}}]
    set short {}
    dict for {kind count} $needed {
        set have 0
        foreach {free_kind inst} $kinds {
            if {$free_kind eq $kind} {
                incr have
            }
        }
        if {$have < $count} {
            lappend short "$kind $have of $count"
        }
    }
    if {[llength $short] == 0} {
        set chosen $cluster
        puts [format "11_metal_eco: cluster %s, %.1f um from the logic, holds every kind needed" $cluster $distance]
        break
    }
    puts [format "11_metal_eco: cluster %s, %.1f um from the logic, lacks %s" $cluster $distance [join $short ", "]]
}
if {$chosen eq ""} {
    puts "11_metal_eco failed: no cluster holds the kinds [dict keys $needed]"
    exit 1
}
set channel [open $build_dir/11_metal_eco.cluster w]
puts $channel $chosen
close $channel

# Remember every net's pins, to find the nets that the change touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set pins_before [net_pins]

# Wire each gate of the plan on a spare of the chosen cluster
# Spares and their tie nets are dont_touch, which blocks any change of their pins, so the mark
# is lifted for the rewiring and set again after it.
set kinds [dict get $free $chosen]
set used {}
set tie_nets {}
set spare_record [open $report_dir/11_metal_eco.spares.rpt w]
foreach gate $gates {
    lassign $gate index kind cell output_pin
    set spare ""
    foreach {free_kind inst} $kinds {
        if {$free_kind eq $kind && [lsearch -exact $used $inst] < 0} {
            set spare $inst
            break
        }
    }
    if {[[$spare getMaster] getName] ne $cell} {
        error "metal ECO: [$spare getName] is [[$spare getMaster] getName], the plan needs $cell"
    }
    lappend used $spare
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend tie_nets $net
        }
    }
    set output_net [odb::dbNet_create $block metal_eco_net_$index]
    [$spare findITerm $output_pin] connect $output_net
    dict set signals $index $output_net
    set wiring {}
    foreach assignment [lrange $gate 4 end] {
        lassign [split $assignment =] pin signal
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $signals $signal]
        lappend wiring "$pin [[dict get $signals $signal] getName]"
    }
    lassign [centre_of $spare] x y
    set line [format "%s %s %s at %.2f,%.2f um: %s, %s %s" $kind [$spare getName] $cell [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [join $wiring ", "] $output_pin [$output_net getName]]
    puts $spare_record $line
    puts "11_metal_eco: $line"
}
close $spare_record

# Move the register's data input to the last gate
set register_iterm [$register findITerm $register_pin]
$register_iterm disconnect
$register_iterm connect $output_net
puts "11_metal_eco: [$register getName]/$register_pin moves from [$old_net getName] to [$output_net getName]"
foreach spare $used {
    $spare setDoNotTouch 1
}
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# Drop the wires of every net whose pins changed, and list them
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set channel [open $build_dir/11_metal_eco.nets w]
puts $channel [join [lsort $changed] "\n"]
close $channel
puts "11_metal_eco: [llength $changed] nets to route: [lsort $changed]"

write_db $build_dir/11_metal_eco_patched.odb
write_def $build_dir/11_metal_eco_patched.def
write_verilog -remove_cells $fill_cells $build_dir/11_metal_eco_patched.v
puts "11_metal_eco: patched netlist written in [expr {[clock seconds] - $started}] s"
