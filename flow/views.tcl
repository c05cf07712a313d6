# Hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_settings.tcl]
set ::clock_tree_built 1
set step $::env(VIEW_STEP)
file mkdir $views_dir $views_work
set final_db $build_dir/12_final.odb
require_inputs $final_db

switch $step {
    layout {
        require_inputs $build_dir/12_final.gds
        read_db $final_db
        set block [ord::get_db_block]

        # Write the abstract with each used layer closed over the die
        write_abstract_lef -bloat_occupied_layers $views_work/abstract.lef

        # Drop the TopMetal1 obstruction
        # Every TopMetal1 shape of the block is a supply strap, and each strap is a pin, so an
        # obstruction there would only hide the pins from the chip's grid.
        set lines {}
        set inside_obstruction 0
        set skip 0
        set dropped 0
        foreach line [split [read_text $views_work/abstract.lef] "\n"] {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set inside_obstruction 1
            } elseif {$inside_obstruction && [regexp {^\s*END\s*$} $line]} {
                set inside_obstruction 0
                set skip 0
            } elseif {$inside_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                set skip [expr {$layer ni $abstract_obstruction_layers}]
                incr dropped $skip
            }
            if {!$skip} {
                lappend lines $line
            }
        }
        if {$dropped != 1} {
            puts "views failed: expected one obstruction layer outside $abstract_obstruction_layers, found $dropped"
            exit 1
        }
        write_text $views_dir/$design.lef [join $lines "\n"]
        require_view $views_dir/$design.lef

        # Write the netlist with supply connections, without fill
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/$design.v
        require_view $views_dir/$design.v
        set expected 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $fill_cells} {
                incr expected
            }
        }
        set written [llength [regexp -all -line -inline {^\s*(?:sg13g2_\w+|RM_\w+)\s+\S+\s*\(} [read_text $views_dir/$design.v]]]
        if {$written != $expected} {
            puts "views failed: netlist holds $written instances, the layout $expected without fill"
            exit 1
        }
        puts "views: netlist holds $written instances"

        # Copy the merged layout and read its top cell back
        file copy -force $build_dir/12_final.gds $views_dir/$design.gds
        require_view $views_dir/$design.gds
        set top [exec $python -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv\[1\]); print(' '.join(cell.name for cell in layout.top_cells()))" $views_dir/$design.gds]
        if {$top ne $design} {
            puts "views failed: GDS top cells are '$top', expected $design"
            exit 1
        }
        puts "views: GDS top cell $top"
    }

    extract {
        set corner $::env(VIEW_CORNER)
        read_db $final_db

        # Extract with the platform's rules and scale to the corner
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rc_rules
        write_spef $views_work/$corner.nominal.spef
        require_view $views_work/$corner.nominal.spef
        set scale [dict get $view_corners $corner cap_scale]
        if {[catch {exec $python $script_dir/scale_spef.py --factor $scale $views_work/$corner.nominal.spef $views_dir/${design}_$corner.spef} message]} {
            puts "views failed: $message"
            exit 1
        }
        puts $message
        file delete $views_work/$corner.nominal.spef
        require_view $views_dir/${design}_$corner.spef
    }

    constraints {
        set mode $::env(VIEW_MODE)
        require_inputs $views_dir/${design}_slow.spef $views_dir/${design}_fast.spef
        read_kit_views 0
        read_db $final_db
        read_spef -corner slow $views_dir/${design}_slow.spef
        read_spef -corner fast $views_dir/${design}_fast.spef

        # Resolve the mode's constraints on the routed block
        # The port budgets then count from one register clock pin, chosen near the mean arrival at
        # both corners, and the file no longer needs the sign-off command's procedures that the project's SDC sources.
        read_constraints constraints/$mode.sdc
        write_sdc -digits 4 $views_work/$mode.written.sdc

        # Take the library name off the driving cells, so that the file reads at every corner
        set lines {}
        set model_lines {}
        foreach line [split [read_text $views_work/$mode.written.sdc] "\n"] {
            if {[regexp {^# (generated-by|libraries):} $line]} {
                continue
            }
            regsub { -library \S+} $line {} line
            lappend lines $line
            if {![string match "set_driving_cell *" $line]} {
                lappend model_lines $line
            }
        }
        set title "# Mangaba-DFE $mode mode, written for the routed block"
        write_text $views_dir/${design}_$mode.sdc [join [linsert $lines 0 $title] "\n"]
        require_view $views_dir/${design}_$mode.sdc

        # Write the copy for the timing model without driving cells
        # The model writer counts the clock port's driving cell into every arc.
        write_text $views_work/$mode.model.sdc [join $model_lines "\n"]
        set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [join $lines]]]
        puts "views: $mode constraints with [llength $references] reference pins"
    }

    model {
        set corner $::env(VIEW_CORNER)
        set spef $views_dir/${design}_$corner.spef
        set sdc $views_work/$model_mode.model.sdc
        require_inputs $spef $sdc
        read_corner_libs $corner
        read_db $final_db
        read_spef $spef
        read_sdc $sdc

        # Write the model in a session of this corner alone
        # With several corners loaded, the fast model takes the slow clock-to-output times.
        set lib $views_dir/${design}_$corner.lib
        write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $lib
        require_view $lib

        # Read the model back and check its ports
        read_liberty $lib
        set missing {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set type [$bterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[llength [get_lib_pins -quiet ${design}_$corner/$design/[$bterm getName]]] == 0} {
                lappend missing [$bterm getName]
            }
        }
        if {[llength $missing] > 0} {
            puts "views failed: [llength $missing] ports missing from [file tail $lib]: [lrange $missing 0 9]"
            exit 1
        }
        puts "views: [file tail $lib] holds every port of the block"
    }

    default {
        puts "views failed: unknown step $step"
        exit 1
    }
}
