# Synthesis of mangaba_dfe

set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN)
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
file delete -force $build_dir/synth_stages
file mkdir $build_dir/reports $build_dir/synth_stages

# Take a list of strings from a top-level key of a JSON file
proc json_strings {path key} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set depth 0
    set found {}
    set inside 0
    foreach token [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]{}]|:|,} $text] {
        switch -- $token {
            "\{" - "\[" { incr depth }
            "\}" - "\]" { incr depth -1; if {$inside && $depth == 1} { return $found } }
            default {
                if {$inside && [string index $token 0] eq "\""} {
                    lappend found [string range $token 1 end-1]
                } elseif {$depth == 1 && $token eq "\"$key\""} {
                    set inside 1
                }
            }
        }
    }
    if {!$inside} { error "$path has no top-level key $key" }
    return $found
}

set rtl_files [json_strings $design_json files]
set include_dirs [json_strings $design_json inc]
puts "synth: [llength $rtl_files] RTL files from $design_json"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, SRAM macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layout views for wire estimates
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Keep antenna diodes, fill and bus keepers out of the logic
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold}

# Allow the test-enabled clock gate, which the library marks dont_use, because every gate wrapper places it
unset_dont_use sg13g2_slgcp_1

# Keep every register as written, storing its source value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set include_options {}
foreach dir $include_dirs {
    lappend include_options -include $dir
}
# Take a feedback tap count other than the top's default, for floorplan trials
set parameter_options {}
if {[info exists ::env(FB_TAPS)] && $::env(FB_TAPS) ne ""} {
    lappend parameter_options -parameter FB_TAPS=$::env(FB_TAPS)
    puts "synth: FB_TAPS $::env(FB_TAPS)"
}
read_rtl -top $top {*}$include_options {*}$parameter_options {*}$rtl_files
link_design $top

# Keep the instantiated clock gates, the always-enabled ones too
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $build_dir/synth_stages

# Write the reference for the equivalence proof from the sources that synthesis read
write_reference -findings $build_dir/1_synth_ref.findings $build_dir/1_synth_ref.v

# Write the reports
report_results > $build_dir/reports/synth_results.rpt
report_cell_usage > $build_dir/reports/synth_cells.rpt
report_design_area > $build_dir/reports/synth_area.rpt
report_checks -path_count 20 > $build_dir/reports/synth_timing.rpt
report_worst_slack -max > $build_dir/reports/synth_slack.rpt
report_tns -max >> $build_dir/reports/synth_slack.rpt

write_netlist $build_dir/1_synth.v

# Record cells and worst slack of this run
set cell_count [llength [get_cells *]]
set slack [format %.3f [worst_slack -max]]
set summary [open $build_dir/reports/synth_summary.txt w]
puts $summary "cells $cell_count"
puts $summary "worst_slack_ns $slack"
close $summary
puts "synth: $cell_count cells, worst slack $slack ns"

# Write the constraints as used, with their shared part inlined
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set output [open $build_dir/1_synth.sdc w]
puts $output "# Written by synthesis from $sdc_file"
foreach line $lines {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> part]} {
        set channel [open [file join [file dirname $sdc_file] $part]]
        puts -nonewline $output [read $channel]
        close $channel
    } else {
        puts $output $line
    }
}
close $output
puts "synth: wrote $build_dir/1_synth.v and $build_dir/1_synth.sdc"
