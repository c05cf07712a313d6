# Hand-off view settings

set views_dir  $::env(VIEWS_DIR)
set views_work $views_dir/work
set python     [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set script_dir [file normalize [file join [file dirname [info script]] .. scripts]]

# Corners: cell library, SRAM library and capacitance scale
# The platform's extraction rules are nominal. The slow and fast files scale their capacitance by
# 1.12 and 0.88, the factors of the sign-off run's corner parasitics. The kit's own min, nom and
# max rules are not used, because this extractor read twice the wire capacitance from them.
set view_corners [dict create \
    slow [dict create cells slow_1p08V_125C srams slow_1p08V_125C cap_scale 1.12] \
    typ  [dict create cells typ_1p20V_25C   srams typ_1p20V_25C   cap_scale 1.00] \
    fast [dict create cells fast_1p32V_m40C srams fast_1p32V_m55C cap_scale 0.88]]

# Abstract
set abstract_obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set abstract_supply_layer TopMetal1

# Timing model
set model_mode func

# Model check
# Slack of the model in the small top against the routed block, in ns, once the drive difference
# at each input is taken out. The model lumps each port net, the clock's too, into one pin
# capacitance, and its arcs take the wire inside from an ideal driver. On the base layout that left
# up to 31 ps at the longest port nets (0.25 pF) at the slow corner, and 9 to 14 ps elsewhere.
set model_tolerance 0.035
set model_top_name  views_top
set model_instance  u_block
set pin_position_tolerance 0.001
# Ports whose slack a model cannot stand for, with the reason
set model_exempt_ports [dict create \
    clk     "clock source, whose slack is that of inner paths" \
    pclk    "clock source, whose slack is that of inner paths" \
    rst_n   "budget is a maximum delay without clock latency, which the model's arcs contain" \
    presetn "budget is a maximum delay without clock latency, which the model's arcs contain"]

# Read the cell and SRAM libraries of one corner
proc read_corner_libs {corner} {
    global kit_dir macro_masters view_corners
    set names [dict get $view_corners $corner]
    define_corners $corner
    read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $names cells].lib
    foreach master $macro_masters {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $names srams].lib
    }
}

# Stop on a missing input
proc require_inputs {args} {
    foreach path $args {
        if {![file exists $path] || [file size $path] == 0} {
            puts "views failed: input $path is missing or empty"
            exit 1
        }
    }
}

# Stop on a view that came out empty
proc require_view {path} {
    if {![file exists $path] || [file size $path] == 0} {
        puts "views failed: $path was not written or is empty"
        exit 1
    }
    puts "views: [file tail $path] written, [file size $path] bytes"
}

# Read a whole file
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Write a whole file
proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}
