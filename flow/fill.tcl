# Fill

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_drt

# Fill the row gaps
filler_placement $fill_cells
connect_supplies

# Count the fill
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        incr fill_count
    }
}
if {$fill_count == 0} {
    puts "11_fill failed: no fill cell placed"
    exit 1
}
puts "11_fill: $fill_count fill cells"

finish_stage 11_fill 1 extraction
