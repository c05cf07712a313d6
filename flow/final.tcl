# Final views

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 11_fill

# Write the layout, the netlist without fill and the constraints
finish_stage 12_final 1 extraction
write_verilog -remove_cells $fill_cells $build_dir/12_final.v
file copy -force $build_dir/1_synth.sdc $build_dir/12_final.sdc

# Write the vias that the grid made from generate rules as plain rectangles
# A reader that takes another copy of the technology LEF, whose rules bear other names, then still
# finds every via.
proc plain_via {line} {
    if {![regexp {^(\s*- \S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s*;$} \
            $line -> name cut_x cut_y bottom cut top space_x space_y bottom_x bottom_y top_x top_y rows columns]} {
        error "via definition not understood: $line"
    }
    set width [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
    set height [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
    set x0 [expr {-$width / 2}]
    set y0 [expr {-$height / 2}]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    set rects [list \
        "+ RECT $bottom ( [expr {$x0 - $bottom_x}] [expr {$y0 - $bottom_y}] ) ( [expr {$x1 + $bottom_x}] [expr {$y1 + $bottom_y}] )" \
        "+ RECT $top ( [expr {$x0 - $top_x}] [expr {$y0 - $top_y}] ) ( [expr {$x1 + $top_x}] [expr {$y1 + $top_y}] )"]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {$x0 + $column * ($cut_x + $space_x)}]
            set cy [expr {$y0 + $row * ($cut_y + $space_y)}]
            lappend rects "+ RECT $cut ( $cx $cy ) ( [expr {$cx + $cut_x}] [expr {$cy + $cut_y}] )"
        }
    }
    return "$name\n      [join $rects "\n      "] ;"
}
set channel [open $build_dir/12_final.def]
set lines [split [read $channel] "\n"]
close $channel
set inside 0
set changed 0
set index 0
foreach line $lines {
    if {[string match "VIAS *" $line]} {
        set inside 1
    } elseif {[string match "END VIAS*" $line]} {
        break
    } elseif {$inside && [string match "*+ VIARULE *" $line]} {
        lset lines $index [plain_via $line]
        incr changed
    }
    incr index
}
set channel [open $build_dir/12_final.def w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "12_final: $changed rule vias written as rectangles"

# Merge the cells' and macros' GDS into the layout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge_args [list --def $build_dir/12_final.def --map $layer_map --out $build_dir/12_final.gds --gds $stdcell_gds]
foreach lef [list $tech_lef $cell_lef] {
    lappend merge_args --lef $lef
}
foreach master $macro_masters {
    lappend merge_args --lef $kit_dir/sg13g2_sram/lef/$master.lef --gds $macro_gds_dir/$master.gds
}
if {[catch {exec $python [file join [file dirname [info script]] merge_gds.py] {*}$merge_args >@ stdout 2>@ stderr}]} {
    puts "12_final failed: GDS merge"
    exit 1
}
puts "12_final: GDS written"
