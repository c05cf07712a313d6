# Metal ECO fill and checks

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit_views
read_def $build_dir/11_metal_eco_spliced.def
read_constraints $build_dir/1_synth.sdc
set block [ord::get_db_block]

# Fill the row gaps, which the change leaves as they were
proc fill_count {} {
    global fill_cells
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
            incr count
        }
    }
    return $count
}
set fill_before [fill_count]
filler_placement $fill_cells
connect_supplies
set fill_added [expr {[fill_count] - $fill_before}]
puts "11_metal_eco: $fill_before fill cells, $fill_added added"
if {$fill_added != 0} {
    puts "11_metal_eco failed: fill changed, so a cell has moved"
    exit 1
}

# Check the routing and the antennas of the whole layout
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $report_dir/11_metal_eco.check.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set channel [open $report_dir/11_metal_eco.check.rpt]
set route_faults [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_faults [check_antennas -report_file $report_dir/11_metal_eco.antenna.rpt]
puts "11_metal_eco: $route_faults router violations, $antenna_faults antenna faults"
if {$route_faults > 0 || $antenna_faults > 0} {
    puts "11_metal_eco failed: $route_faults router violations, $antenna_faults antenna faults"
    exit 1
}

# Time the layout after the change against the start
# The change may add no miss and make no miss worse. A miss that the start layout already has is
# not the change's to mend, since no cell may be added, and sign-off judges it in both layouts.
set before [dict create]
set channel [open $report_dir/11_metal_eco.before.rpt]
foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\w+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$} $line -> corner setup hold]} {
        puts "11_metal_eco failed: unread line in 11_metal_eco.before.rpt: $line"
        exit 1
    }
    dict set before $corner [list $setup $hold]
}
close $channel
extract_corners 11_metal_eco_after
set timing [open $report_dir/11_metal_eco.after.rpt w]
set missed {}
foreach corner {slow fast} {
    if {![dict exists $before $corner]} {
        puts "11_metal_eco failed: no timing of the $corner corner before the change"
        exit 1
    }
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $timing [format "%s setup %.3f hold %.3f" $corner $setup $hold]
    puts [format "11_metal_eco: after, %s corner: worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
    foreach check {setup hold} after [list $setup $hold] start [dict get $before $corner] {
        if {$after < 0 && $after < $start - 0.0005} {
            lappend missed [format "%s %s %.3f ns, %.3f before" $corner $check $after $start]
        } elseif {$after < 0} {
            puts [format "11_metal_eco: %s %s %.3f ns, as in the start layout" $corner $check $after]
        }
    }
}
close $timing
if {[llength $missed] > 0} {
    puts "11_metal_eco failed: timing missed after the change: [join $missed {; }]"
    exit 1
}

finish_stage 11_metal_eco 1 extraction
