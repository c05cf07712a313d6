# Final revision floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_kit_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $build_dir/1_synth.sdc
set block [ord::get_db_block]

# Make the supply nets and ports
# The floorplan reader updates only nets and ports that exist, so without them it would drop the
# base's grid and its TopMetal1 supply pins.
foreach {net_name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $net_name] ne "NULL"} {
        error "the netlist already has a net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType $type
    $port setSpecial
}

# Cut the base's database down to its floorplan
# Its standard cells are unplaced there and its signal nets are those of the base netlist, so only
# the placed components (the macros) are kept and the NETS section is left out.
if {![info exists ::env(BASE_BUILD_DIR)]} {
    error "BASE_BUILD_DIR must name the base's build folder"
}
set base_def $::env(BASE_BUILD_DIR)/3_pdn.def
set floorplan_def $build_dir/3_pdn.base.def
set input [open $base_def]
set head {}
set tail {}
set components {}
set section ""
set statement ""
while {[gets $input line] >= 0} {
    if {$section eq "" && [regexp {^COMPONENTS\s} $line]} {
        set section components
        continue
    }
    if {$section eq "" && [regexp {^NETS\s} $line]} {
        set section nets
        continue
    }
    if {$section eq "components"} {
        if {[regexp {^END COMPONENTS} $line]} {
            set section ""
            continue
        }
        append statement $line "\n"
        if {[regexp {;\s*$} $line]} {
            if {[regexp {\+\s+(FIXED|FIRM|COVER|PLACED)\s} $statement]} {
                lappend components $statement
            }
            set statement ""
        }
        continue
    }
    if {$section eq "nets"} {
        if {[regexp {^END NETS} $line]} {
            set section ""
        }
        continue
    }
    if {[llength $components] == 0} {
        lappend head $line
    } else {
        lappend tail $line
    }
}
close $input
if {[llength $components] == 0} {
    error "no placed component in $base_def"
}
set output [open $floorplan_def w]
puts $output [join $head "\n"]
puts $output "COMPONENTS [llength $components] ;"
puts -nonewline $output [join $components ""]
puts $output "END COMPONENTS"
puts $output [join $tail "\n"]
close $output
puts "3_pdn: floorplan of $base_def with [llength $components] placed components"

# Read the base's floorplan, grid and pins
read_def -floorplan_initialize $floorplan_def

# Check that every base macro found its instance and every port its pin
set missing {}
foreach statement $components {
    regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "base components missing from the final netlist: $missing"
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] has no place in the base floorplan"
        }
        incr macros
    }
}
set unplaced {}
foreach port [$block getBTerms] {
    if {[llength [$port getBPins]] == 0} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin in the base floorplan: $unplaced"
}
foreach net_name {VDD VSS} {
    set shapes 0
    foreach wire [[$block findNet $net_name] getSWires] {
        incr shapes [llength [$wire getWires]]
    }
    if {$shapes == 0} {
        error "no grid on $net_name after reading $floorplan_def"
    }
    puts "3_pdn: $net_name grid of $shapes shapes"
}
puts "3_pdn: $macros macros, [llength [$block getBTerms]] ports, [llength [$block getRows]] rows"

# Check both supplies
connect_supplies
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $report_dir/3_pdn.$net_name.rpt
}

finish_stage 3_pdn 0
