# Final views

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 11_fill

# Write the layout, the netlist without fill and the constraints
finish_stage 12_final 1 extraction
write_verilog -remove_cells $fill_cells $build_dir/12_final.v
file copy -force $build_dir/1_synth.sdc $build_dir/12_final.sdc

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
