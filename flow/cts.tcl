# Clock tree

source [file join [file dirname [info script]] common.tcl]

# Leave scan_en free, so that hold repair also sees the shift paths
set ::env(FLOW_SCAN_FREE) 1
load_stage 7_dpl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The procedures on macro clocks, the strips and load counts
source [file join [file dirname [info script]] macro_clocks.tcl]

# Take the macro clock pins off the clock nets
# The tree builder clocks the SRAMs ahead of the flops that capture their read data, which
# hold repair then pays for on the read bits. They are hung on the register tree once it is built.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact $clock_nets [$iterm getNet]] >= 0} {
            dict lappend macro_clock_pins $inst $iterm
            $iterm disconnect
        }
    }
}
puts "8_cts: [dict size $macro_clock_pins] macros taken off the clock nets"

# Give shared capture gates a copy for each macro's capture flops
if {$macro_clock_shadows} {
    if {[copy_capture_gates $block $scan_enable_max_fanout [lindex $scan_enable_buffers 0]] > 0} {
        connect_supplies
        detailed_placement -max_displacement $max_displacement
    }
}

# Build the clk and pclk trees within the kit's fanout limit of eight
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_max_fanout -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew

# Tell whether a clock net reaches its port through buffers alone
proc ungated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# Find the ungated leaf buffers whose parent net has room for one more load
set free_leaves {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set parent [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $parent eq "NULL" || [load_count $parent] >= $cts_max_fanout} {
        continue
    }
    set drives_flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm D] ne "NULL"} {
            set drives_flops 1
            break
        }
    }
    if {$drives_flops && [ungated $parent]} {
        lappend free_leaves $inst
    }
}
puts "8_cts: [llength $free_leaves] ungated leaf buffers with room on their parent"

# Clock the macro ports by shadows of their capture flops' gated branches
if {$macro_clock_shadows} {
    set macro_clock_pins [shadow_macro_ports $block $macro_clock_pins $shadow_gate_buffer $shadow_branch_buffer $cts_max_fanout]
}

# Hang each macro on a copy of the nearest ungated leaf buffer
# The copy hangs on the same parent net, so the macro is clocked like a register leaf, as its
# read capture flops are. A gated leaf would gate the macro too.
set hung 0
set dbu [$block getDbUnitsPerMicron]
dict for {inst iterms} $macro_clock_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set chosen ""
    set nearest 0
    foreach leaf_buffer $free_leaves {
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[load_count $parent] >= $cts_max_fanout} {
            continue
        }
        lassign [$leaf_buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$chosen eq "" || $distance < $nearest} {
            set chosen $leaf_buffer
            set nearest $distance
        }
    }
    if {$chosen eq ""} {
        error "macro [$inst getName]: no ungated leaf buffer has room on its parent net"
    }
    set parent [[$chosen findITerm A] getNet]
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$chosen getMaster] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr hung
    puts "8_cts: [$inst getName] hung beside leaf [$chosen getName], [format %.0f [expr {double($nearest) / $dbu}]] um away"
}
hold_clock_cells_in_strips $block
detailed_placement -max_displacement $max_displacement
puts "8_cts: $hung macros hung on the register tree"

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $build_dir/1_synth.sdc
widen_macro_hold $macro_hold_uncertainty
if {$macro_clock_shadows} {
    if {[trim_macro_clocks $block $shadow_branch_buffer $shadow_trim_limit $cts_max_fanout 3] > 0} {
        connect_supplies
        hold_clock_cells_in_strips $block
        detailed_placement -max_displacement $max_displacement
    }
}
estimate_parasitics -placement
tee -file $report_dir/8_cts.skew.rpt {report_clock_skew -digits 3}
tee -file $report_dir/8_cts.skew_hold.rpt {report_clock_skew -hold -digits 3}

# Repair setup, then hold with a margin for the SRAM inputs
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $max_displacement

finish_stage 8_cts
