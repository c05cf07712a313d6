# Hand-off view check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_settings.tcl]
set ::clock_tree_built 1
set step $::env(CHECK_STEP)
set corner $::env(VIEW_CORNER)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$views_dir/check"}]
file mkdir $check_dir

# Fail the check with a reason
proc check_failed {message} {
    puts "views-check failed: $message"
    exit 1
}

# Split an SDC file into whole commands
proc sdc_commands {path} {
    set commands {}
    set current ""
    foreach line [split [read_text $path] "\n"] {
        if {$current eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append current [string range $line 0 end-1] " "
            continue
        }
        append current $line
        lappend commands [regsub -all {\s+} [string trim $current] " "]
        set current ""
    }
    return $commands
}

# Tell a timed slack from an untimed one, which the timer gives as INF
proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# Find the time at an input port after its driving cell, on the port's worst path
proc driven_arrival {port delay_type} {
    tee -variable ::path_text -quiet [list report_checks -from [get_ports $port] -path_delay $delay_type -format full -digits 6]
    set pattern "^\\s*\\S+\\s+(\\S+)\\s+\\S\\s+[string map {[ \\[ ] \\]} $port] \\(in\\)"
    foreach line [split $::path_text "\n"] {
        if {[regexp $pattern $line -> time]} {
            return $time
        }
    }
    return -
}

# Write the slack of every port to a table
proc write_port_slacks {path} {
    set channel [open $path w]
    puts $channel "port\tdirection\tsetup_ns\thold_ns\tlate_ns\tearly_ns"
    foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
        if {$port eq "VDD" || $port eq "VSS"} {
            continue
        }
        set object [get_ports $port]
        set direction [get_property $object direction]
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        set late -
        set early -
        if {$direction eq "input"} {
            if {[timed $setup]} {
                set late [driven_arrival $port max]
            }
            if {[timed $hold]} {
                set early [driven_arrival $port min]
            }
        }
        puts $channel "$port\t$direction\t$setup\t$hold\t$late\t$early"
    }
    close $channel
}

switch $step {
    block {
        set spef $views_dir/${design}_$corner.spef
        set sdc $views_dir/${design}_$model_mode.sdc
        require_inputs $build_dir/12_final.odb $spef $sdc
        read_corner_libs $corner
        read_db $build_dir/12_final.odb
        read_spef $spef

        # Time the block at its budgets as written
        read_sdc $sdc
        write_port_slacks $check_dir/block_reference_$corner.tsv

        # List the ports for the small top
        set channel [open $check_dir/ports.tsv w]
        foreach bterm [[ord::get_db_block] getBTerms] {
            set type [$bterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                puts $channel "[$bterm getName]\t[string tolower [$bterm getIoType]]"
            }
        }
        close $channel

        # Count the port budgets from the clock port
        # A model has no inner register to refer to, so each budget gets the clock arrival at its
        # reference register as a number: the late arrival where the launch is outside, the early
        # one where the capture is. Block and model are then timed against the same budgets, but
        # these lose the common clock path credit that the reference register gives at outputs.
        set budget_lines {}
        set top_lines {}
        set references {}
        foreach command [sdc_commands $sdc] {
            if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $command -> kind value head pin tail]} {
                set late [get_property [get_pins $pin] arrival_max_rise]
                set early [get_property [get_pins $pin] arrival_min_rise]
                set is_max [string match "* -max*" " $head$tail"]
                if {$kind eq "set_input_delay"} {
                    set value [expr {$value + ($is_max ? $late : $early)}]
                } else {
                    set value [expr {$value - ($is_max ? $early : $late)}]
                }
                set command "$kind [format %.4f $value] $head$tail"
                dict set references $pin [list $early $late]
            }
            lappend budget_lines $command
            if {![regexp {get_cells|get_pins|^current_design} $command]} {
                lappend top_lines $command
            }
        }
        if {[dict size $references] == 0} {
            check_failed "no port budget in $sdc refers to a register clock pin"
        }
        dict for {pin arrivals} $references {
            puts "views-check: $corner reference $pin early [format %.4f [lindex $arrivals 0]] late [format %.4f [lindex $arrivals 1]] ns"
        }
        write_text $check_dir/budgets_block_$corner.sdc [join $budget_lines "\n"]
        write_text $check_dir/budgets_top_$corner.sdc [join $top_lines "\n"]
    }

    budgets {
        require_inputs $check_dir/budgets_block_$corner.sdc
        read_corner_libs $corner
        read_db $build_dir/12_final.odb
        read_spef $views_dir/${design}_$corner.spef
        read_sdc $check_dir/budgets_block_$corner.sdc
        write_port_slacks $check_dir/block_$corner.tsv
        puts "views-check: $corner block timed at the clock-port budgets"
    }

    top {
        set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views_dir/$design.lef"}]
        set lib [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views_dir/${design}_$corner.lib"}]
        set pins [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "$views_dir/$design.pins"}]
        require_inputs $lef $lib $pins $check_dir/ports.tsv $check_dir/budgets_top_$corner.sdc $check_dir/block_$corner.tsv
        set faults {}

        # Read the abstract
        read_lef $tech_lef
        read_lef $lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            check_failed "$lef holds no macro $design"
        }

        # Compare the abstract's pins with the pin file
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set lef_shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    dict lappend lef_shapes [$mterm getName] [list [[$box getTechLayer] getName] $x $y $width]
                }
            }
        }
        set pin_rows 0
        set channel [open $pins]
        while {[gets $channel line] >= 0} {
            if {[string match "#*" $line] || [string match "pin *" $line] || [string trim $line] eq ""} {
                continue
            }
            if {[llength $line] != 8} {
                check_failed "unparsed pin file line: $line"
            }
            lassign $line name shape direction layer edge x y width
            incr pin_rows
            set found 0
            foreach candidate [expr {[dict exists $lef_shapes $name] ? [dict get $lef_shapes $name] : {}}] {
                lassign $candidate lef_layer lef_x lef_y lef_width
                if {$lef_layer eq $layer && abs($lef_x - $x) <= $pin_position_tolerance && abs($lef_y - $y) <= $pin_position_tolerance \
                        && abs($lef_width - $width) <= $pin_position_tolerance} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                lappend faults "pin $name shape $shape ($layer at $x $y) is not in the abstract"
            }
        }
        close $channel
        set lef_count 0
        dict for {name shapes} $lef_shapes {
            incr lef_count [llength $shapes]
        }
        if {$lef_count != $pin_rows} {
            lappend faults "the abstract has $lef_count pin shapes, the pin file $pin_rows"
        }
        puts "views-check: $pin_rows pin file shapes compared with the abstract's $lef_count"

        # Check the abstract's obstructions and supply pins
        set obstruction_layers {}
        foreach box [$master getObstructions] {
            lappend obstruction_layers [[$box getTechLayer] getName]
        }
        set obstruction_layers [lsort -unique $obstruction_layers]
        if {$obstruction_layers ne [lsort $abstract_obstruction_layers]} {
            lappend faults "obstructions on $obstruction_layers, expected $abstract_obstruction_layers"
        }
        foreach supply {VDD VSS} {
            set layers [lsort -unique [lmap shape [expr {[dict exists $lef_shapes $supply] ? [dict get $lef_shapes $supply] : {}}] {lindex $shape 0}]]
            if {$layers ne $abstract_supply_layer} {
                lappend faults "supply pin $supply on '$layers', expected $abstract_supply_layer"
            }
        }

        # Build the small top from the block's ports
        set buses {}
        set port_names {}
        set channel [open $check_dir/ports.tsv]
        while {[gets $channel line] >= 0} {
            lassign [split $line "\t"] name direction
            lappend port_names $name
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                dict lappend buses $base $index
                dict set directions $base $direction
            } else {
                dict set buses $name {}
                dict set directions $name $direction
            }
        }
        close $channel
        foreach name $port_names {
            if {![dict exists $lef_shapes $name]} {
                lappend faults "port $name has no pin in the abstract"
            }
        }
        set declarations {}
        set connections {}
        dict for {base indices} $buses {
            set range ""
            if {[llength $indices] > 0} {
                set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            }
            lappend declarations "  [dict get $directions $base] $range$base;"
            lappend connections "    .$base\($base\)"
        }
        set top_file $check_dir/$model_top_name.v
        write_text $top_file "module $model_top_name (\n  [join [dict keys $buses] ",\n  "]\n);\n[join $declarations \n]\n  $design $model_instance (\n[join $connections ",\n"]\n  );\nendmodule\n"

        # Read the model and link the top
        define_corners $corner
        read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view_corners $corner cells].lib
        read_liberty $lib
        set library ""
        foreach candidate [get_libs *] {
            if {[llength [get_lib_cells -quiet [get_name $candidate]/$design]] > 0} {
                set library [get_name $candidate]
            }
        }
        if {$library eq ""} {
            check_failed "$lib holds no cell $design"
        }
        foreach name $port_names {
            if {[llength [get_lib_pins -quiet $library/$design/$name]] == 0} {
                lappend faults "port $name has no pin in the timing model"
            }
        }
        read_verilog $top_file
        link_design $model_top_name

        # Apply the budgets without the block's inner exceptions
        read_sdc $check_dir/budgets_top_$corner.sdc
        write_port_slacks $check_dir/model_$corner.tsv

        # Compare port slacks with the routed block
        # The model lumps each input's net into one pin capacitance, so the driving cell outside takes
        # a different delay there than into the routed net. That difference is measured at the port
        # and taken out, and the rest must lie within the tolerance.
        foreach side {block model} {
            set channel [open $check_dir/${side}_$corner.tsv]
            gets $channel
            while {[gets $channel line] >= 0} {
                set fields [split $line "\t"]
                dict set slacks $side [lindex $fields 0] [lrange $fields 1 end]
            }
            close $channel
        }
        set compared 0
        set worst {setup {0 -} hold {0 -}}
        set worst_drive {setup {0 -} hold {0 -}}
        dict for {name block_fields} [dict get $slacks block] {
            if {[dict exists $model_exempt_ports $name]} {
                set model_fields [expr {[dict exists $slacks model $name] ? [dict get $slacks model $name] : {- - - - -}}]
                puts "views-check: $corner $name not compared ([dict get $model_exempt_ports $name]): block setup [lindex $block_fields 1] hold [lindex $block_fields 2], model setup [lindex $model_fields 1] hold [lindex $model_fields 2]"
                continue
            }
            if {![dict exists $slacks model $name]} {
                lappend faults "port $name is missing from the small top"
                continue
            }
            lassign $block_fields direction block_setup block_hold block_late block_early
            lassign [dict get $slacks model $name] - model_setup model_hold model_late model_early
            foreach check {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
                set block_timed [timed $block_slack]
                set model_timed [timed $model_slack]
                if {$block_timed != $model_timed} {
                    lappend faults "$check at $name: block $block_slack, model $model_slack (arc missing)"
                    continue
                }
                if {!$block_timed} {
                    continue
                }
                incr compared
                set difference [expr {$model_slack - $block_slack}]
                set drive 0.0
                if {$direction eq "input"} {
                    set arrivals [expr {$check eq "setup" ? [list $model_late $block_late] : [list $block_early $model_early]}]
                    if {![timed [lindex $arrivals 0]] || ![timed [lindex $arrivals 1]]} {
                        lappend faults "$check at $name: no time found after the driving cell"
                        continue
                    }
                    set drive [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
                }
                set residual [expr {$difference + $drive}]
                if {abs($residual) > abs([lindex [dict get $worst $check] 0])} {
                    dict set worst $check [list $residual $name]
                }
                if {abs($difference) > abs([lindex [dict get $worst_drive $check] 0])} {
                    dict set worst_drive $check [list $difference $name]
                }
                if {abs($residual) > $model_tolerance} {
                    lappend faults "$check at $name: block [format %.4f $block_slack], model [format %.4f $model_slack], drive [format %+.4f $drive] ns"
                }
            }
        }
        foreach check {setup hold} {
            lassign [dict get $worst_drive $check] difference name
            puts "views-check: $corner $check model minus block, largest [format %+.4f $difference] ns at $name"
            lassign [dict get $worst $check] residual name
            puts "views-check: $corner $check the same without the drive difference, largest [format %+.4f $residual] ns at $name"
        }
        puts "views-check: $corner $compared port slacks compared, tolerance $model_tolerance ns"

        if {[llength $faults] > 0} {
            puts "views-check: $corner FAIL, [llength $faults] faults"
            foreach fault [lrange $faults 0 29] {
                puts "  $fault"
            }
            exit 1
        }
        puts "views-check: $corner PASS"
    }

    default {
        check_failed "unknown step $step"
    }
}
