# Slack at the changed register

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_kit_views 0
read_db $::env(CHECK_DB)
read_constraints $build_dir/1_synth.sdc
extract_parasitics -ext_model_file $rc_rules -for_timing

# Find the register of the plan by its name without escapes
set channel [open $::env(METAL_ECO_PLAN)]
regexp -line {^register (\S+) (\S+)$} [read $channel] -> register_name register_pin
close $channel
set pin ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $register_name} {
        set pin [get_pins [$inst getName]/$register_pin]
    }
}
if {$pin eq ""} {
    puts "metal-eco-slack: FAIL, no register $register_name in $::env(CHECK_DB)"
    exit 1
}

# Report the worst setup and hold slack into its data pin at each corner
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        tee -variable report [list report_checks -to $pin -path_delay $delay -corner $corner -format end -digits 3]
        if {![regexp {(-?\d+\.\d+)\s+\(?(MET|VIOLATED)} $report -> slack]} {
            puts "metal-eco-slack: FAIL, no $check slack at $corner in:\n$report"
            exit 1
        }
        puts [format "metal-eco-slack: %s/%s %s at %s: %.3f ns" $register_name $register_pin $check $corner $slack]
    }
}
