# Shared stage steps

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
file mkdir $report_dir
set_thread_count $flow_threads

# Read the kit views for both corners
proc read_kit_views {{with_lef 1}} {
    global tech_lef cell_lef kit_dir macro_masters corner_libs
    if {$with_lef} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $macro_masters {
            read_lef $kit_dir/sg13g2_sram/lef/$master.lef
        }
    }
    define_corners {*}[dict keys $corner_libs]
    dict for {corner files} $corner_libs {
        lassign $files cell_lib macro_suffix
        read_liberty -corner $corner $cell_lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/$master$macro_suffix
        }
    }
}

# Read constraints and fail on a line that matches nothing
proc read_constraints {sdc_file} {
    tee -variable ::sdc_log [list read_sdc $sdc_file]
    set misses {}
    foreach line [split $::sdc_log "\n"] {
        if {[regexp -nocase {not found|no match|does nothing|left out|unknown|cannot|error} $line]} {
            lappend misses $line
        }
    }
    if {[llength $misses] > 0} {
        error "unmatched constraints in $sdc_file:\n[join $misses \n]"
    }

    # Drop the setup checks from scan_en where the flow leaves it free
    # Every mode holds scan_en constant, so none of its own paths is timed at sign-off. It is freed
    # only to time the shift paths for hold, and its functional budget can't be met at the core period.
    if {[info exists ::env(FLOW_SCAN_FREE)]} {
        set_false_path -setup -from [get_ports scan_en]
    }
    puts "constraints read: $sdc_file"
}

# Load the previous stage
proc load_stage {previous} {
    global build_dir
    read_kit_views 0
    read_db $build_dir/$previous.odb
    read_constraints $build_dir/1_synth.sdc
}

# Find the macros of one master
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_macro_index $found]
}

# Order macros by the first index in their hierarchical name
proc macro_index {inst} {
    if {[regexp {\[(\d+)\]} [$inst getName] -> index]} {
        return $index
    }
    return 0
}
proc compare_macro_index {a b} {
    return [expr {[macro_index $a] - [macro_index $b]}]
}

# Find the west edge of the east part, east of the buffer rows' halo
proc east_part_x0 {} {
    global buffer_master halo_other_sides
    set east 0
    foreach inst [macros_of $buffer_master] {
        set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$east / double($dbu) + $halo_other_sides}]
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
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr sums $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Connect every supply pin to the two supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# Write a copy of a SPEF file with its capacitance unit scaled
proc write_scaled_spef {from to scale} {
    set input [open $from]
    set output [open $to w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            puts $output "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $output $line
    }
    if {!$found} {
        error "no capacitance unit of 1 PF in $from"
    }
    fcopy $input $output
    close $input
    close $output
}

# Extract the routes and give each corner its own scaled copy
proc extract_corners {name} {
    global build_dir rc_rules corner_capacitance_scale
    file mkdir $build_dir/parasitics
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/parasitics/$name.spef
    dict for {corner scale} $corner_capacitance_scale {
        write_scaled_spef $build_dir/parasitics/$name.spef $build_dir/parasitics/${name}_$corner.spef $scale
        read_spef -corner $corner $build_dir/parasitics/${name}_$corner.spef
    }
    puts "$name: extracted, capacitance scaled by corner ($corner_capacitance_scale)"
}

# Run the stage checks, write the reports and fail on a fault
proc finish_stage {stage {placed 1} {parasitics placement}} {
    global build_dir report_dir
    set faults {}
    set block [ord::get_db_block]

    # Check supply pins
    connect_supplies
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open_supplies
                if {$open_supplies <= 10} {
                    puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open_supplies > 0} {
        lappend faults "$open_supplies unconnected supply pins"
    }

    # Check macro placement
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "macro $name not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name outside the core"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "macro $name overlaps [$other getName]"
            }
        }
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {[$inst getLocation] ne "" && ([lindex [$inst getLocation] 0] % $grid || [lindex [$inst getLocation] 1] % $grid)} {
            lappend faults "macro $name off the manufacturing grid"
        }
    }

    # Check placement legality
    if {$placed} {
        if {[catch {check_placement -verbose -report_file_name $report_dir/$stage.placement.rpt} message]} {
            lappend faults "illegal placement: $message"
        }
    }

    # Check constraints
    tee -file $report_dir/$stage.setup_check.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}

    # An input port that drives nothing is listed too, and is not counted as an endpoint
    tee -variable ::setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
    set listed 0
    set unused 0
    set unconstrained 0
    foreach line [split $::setup_log "\n"] {
        if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
            set listed $count
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            puts "unused input port, not counted as an endpoint: $name"
            incr unused
        } else {
            incr unconstrained
        }
    }
    if {$unconstrained > 0 || $listed > $unused + $unconstrained} {
        lappend faults "[expr {$listed - $unused}] unconstrained endpoints"
    }

    # Report timing at the slow corner
    if {$parasitics eq "extraction"} {
        extract_corners $stage
    } elseif {$placed} {
        estimate_parasitics -$parasitics
    }
    tee -file $report_dir/$stage.timing.rpt {report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format full -fields {slew capacitance fanout} -digits 3}
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    # The limits hold in every mode, so the ports that the modes hold constant are freed for the
    # report, and held again as the constraints hold them: scan_mode at 0, and scan_en at 0 where
    # the flow does not leave it free
    set held_ports {}
    foreach port $::mode_ports {
        if {$port ne "scan_en" || ![info exists ::env(FLOW_SCAN_FREE)]} {
            lappend held_ports $port
        }
    }
    unset_case_analysis [get_ports $held_ports]
    tee -file $report_dir/$stage.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set_case_analysis 0 [get_ports $held_ports]
    set limit_misses [llength [regexp -all -inline {VIOLATED} [read [set channel [open $report_dir/$stage.limits.rpt]]]]]
    close $channel
    set summary [open $report_dir/$stage.summary.rpt w]
    puts $summary "worst setup slack (slow): [format %.3f $worst] ns"
    puts $summary "slew, capacitance and fanout misses: $limit_misses"
    puts "$stage: $limit_misses slew, capacitance and fanout misses"
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        tee -file $report_dir/$stage.hold.rpt {report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -format full -digits 3}
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts $summary "worst hold slack (all corners): [format %.3f $hold] ns"
        puts "$stage: worst hold slack [format %.3f $hold] ns"
    }
    close $summary
    puts "$stage: worst setup slack at slow [format %.3f $worst] ns"

    if {[llength $faults] > 0} {
        puts "$stage failed:"
        foreach fault $faults {
            puts "  $fault"
        }
        exit 1
    }
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def

    # Report the functional worst slack without the scan ports
    # Their port budgets belong to the shift mode, and the functional constraints time them
    # against the 10 ns core period, so they would hide the worst functional path.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
    set functional [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set summary [open $report_dir/$stage.summary.rpt a]
    puts $summary "worst setup slack (slow) without scan ports: [format %.3f $functional] ns"
    close $summary
    tee -file $report_dir/$stage.timing_functional.rpt {report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 3}
    puts "$stage: worst setup slack at slow without scan ports [format %.3f $functional] ns"
    puts "$stage written"
}

# Put a buffer at each port that meets other logic
# Timing repair can take a port's buffer out, and every switching port needs one. An input's
# buffer takes all its loads, and an output's drives the port alone.
proc is_buffer {inst} {
    return [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]
}
proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    set names {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [lsearch -exact $clock_nets $net] >= 0 || [llength [$net getITerms]] == 0} {
            continue
        }
        set name [string map {[ _ ] _} [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set bare 0
            foreach iterm [$net getITerms] {
                if {![is_buffer [$iterm getInst]]} {
                    set bare 1
                }
            }
            if {$bare} {
                insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer_$name -net_name port_net_$name
                lappend names [$bterm getName]
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_buffer [$driver getInst]]} {
                continue
            }
            # Rename the driver's net, which still carries the port's name, because a netlist read
            # back by name would join it to the port again and short the buffer.
            if {[$net getName] eq [$bterm getName]} {
                $net rename driver_net_$name
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_buffer_$name]
            set port_net [odb::dbNet_create $block port_net_$name]
            $bterm connect $port_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $port_net
            set pin [$bterm getBBox]
            $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
            $buffer setPlacementStatus PLACED
            lappend names [$bterm getName]
        }
    }
    puts "port buffers added: [llength $names] [lrange $names 0 19]"
    return [llength $names]
}

# Widen the hold margin at the SRAM clock pins
# Hold into the SRAMs needs about 0.1 ns in hand, more than the other registers, and a hold
# uncertainty on their clock pins lets one repair keep both margins.
proc widen_macro_hold {uncertainty} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no SRAM clock pin found"
    }
    set_clock_uncertainty -hold $uncertainty [get_pins $pins]
    puts "hold uncertainty $uncertainty ns on [llength $pins] SRAM clock pins"
}
