# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_kit_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $build_dir/1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros
set buffer_banks [macros_of $buffer_master]
set tap_banks    [macros_of $bank_master]
set table        [lindex [macros_of $table_master] 0]
if {[llength $buffer_banks] != 4 || [llength $tap_banks] != 4 || $table eq ""} {
    error "expected 4 buffer banks, 4 tap banks and 1 table, found [llength $buffer_banks], [llength $tap_banks] and [llength [macros_of $table_master]]"
}
proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [lindex $buffer_banks 0]] buffer_width buffer_height
lassign [master_size [lindex $tap_banks 0]] bank_width bank_height
lassign [master_size $table] table_width table_height

# Measure the cell area with scan flops unless it is pinned
set cell_area $frozen_cell_area
if {$cell_area eq ""} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $scan_cell_map [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_cell_map [$master getName]]]
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "cell area with scan flops %.0f um2, measured on the netlist" $cell_area]
}

# Size the core from the cell area
set macro_area [expr {4 * $buffer_width * $buffer_height + 4 * $bank_width * $bank_height + $table_width * $table_height}]
set core_area [expr {$macro_area + $cell_area / $target_utilization}]
set margin_term [expr {2.0 * ($aspect_ratio * $core_margin_y - $core_margin_x)}]
set core_height [expr {(-$margin_term + sqrt($margin_term * $margin_term + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set target_rows [expr {$core_height / $row_height}]

# Keep the die exactly 2:1 with whole sites in every row
set best_rows 0
for {set rows [expr {int($target_rows) - 8}]} {$rows <= int($target_rows) + 8} {incr rows} {
    set sites [expr {($aspect_ratio * ($rows * $row_height + 2.0 * $core_margin_y) - 2.0 * $core_margin_x) / $site_width}]
    if {abs($sites - round($sites)) < 1e-6 && ($best_rows == 0 || abs($rows - $target_rows) < abs($best_rows - $target_rows))} {
        set best_rows $rows
    }
}
if {$best_rows == 0} {
    error "no row count near $target_rows gives a 2:1 die of whole sites"
}
set core_height [expr {$best_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, macros %.0f um2, core %.0f um2" \
    $core_width $core_height $die_width $die_height $macro_area [expr {$core_width * $core_height}]]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Snap a coordinate to the site and row grid
proc snap_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {y} {
    global core_y0 row_height
    return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}
proc snap_y_up {y} {
    global core_y0 row_height
    return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

# Place the buffer rows
set buffer_x0 [snap_x [expr {$core_x0 + $west_strip}]]
set buffer_x1 [snap_x [expr {$buffer_x0 + $buffer_width + $macro_gap}]]
set buffer_north_y [snap_y [expr {$core_y1 - $buffer_height}]]
set buffer_east [expr {$buffer_x1 + $buffer_width}]
set macro_places [list \
    [lindex $buffer_banks 0] $buffer_x0 $core_y0 MX \
    [lindex $buffer_banks 1] $buffer_x1 $core_y0 MX \
    [lindex $buffer_banks 2] $buffer_x0 $buffer_north_y R0 \
    [lindex $buffer_banks 3] $buffer_x1 $buffer_north_y R0]

# Place the tap banks back to back, facing the buffer rows
set channel_height [expr {($core_height - 2.0 * $buffer_height - 2.0 * $bank_height - $tap_row_gap) / 2.0}]
set bank_x1 [snap_x [expr {$buffer_east - $bank_width}]]
set bank_x0 [snap_x [expr {$bank_x1 - $macro_gap - $bank_width}]]
set bank_south_y [snap_y [expr {$core_y0 + $buffer_height + $channel_height}]]
set bank_north_y [snap_y_up [expr {$bank_south_y + $bank_height + $tap_row_gap}]]
lappend macro_places \
    [lindex $tap_banks 0] $bank_x0 $bank_south_y R0 \
    [lindex $tap_banks 1] $bank_x1 $bank_south_y R0 \
    [lindex $tap_banks 2] $bank_x0 $bank_north_y MX \
    [lindex $tap_banks 3] $bank_x1 $bank_north_y MX
puts [format "channels %.2f um high, buffer rows end at x %.2f" $channel_height $buffer_east]

# Turn the table onto the east edge with its pins facing west
set table_x [snap_x [expr {$core_x1 - $table_east_margin - $table_height}]]
lappend macro_places $table $table_x $core_y0 R270

foreach {inst x y orientation} $macro_places {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Cut the rows around the macros
cut_rows -halo_width_x $halo_other_sides -halo_width_y $halo_pin_side -row_min_width $row_min_width

# Keep cells out of the macro halos
proc add_blockage {x0 y0 x1 y1} {
    global block dbu core_x0 core_y0 core_x1 core_y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return
    }
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach {inst x y orientation} $macro_places {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set edge [pin_edge $inst]
    set halo [dict create N $halo_other_sides S $halo_other_sides E $halo_other_sides W $halo_other_sides]
    dict set halo $edge $halo_pin_side
    add_blockage [expr {$x0 - [dict get $halo W]}] [expr {$y0 - [dict get $halo S]}] \
        [expr {$x1 + [dict get $halo E]}] [expr {$y1 + [dict get $halo N]}]

    puts [format "%-40s %-6s at %8.2f %8.2f, pins %s" [$inst getName] $orientation $x0 $y0 $edge]
}

# Close the slits between macros of one row to routing, so that no wire squeezes through them
set macro_boxes {}
foreach {inst x y orientation} $macro_places {
    lappend macro_boxes [$inst getBBox]
}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        set gap [expr {[$second xMin] - [$first xMax]}]
        set overlap_y0 [expr {max([$first yMin], [$second yMin])}]
        set overlap_y1 [expr {min([$first yMax], [$second yMax])}]
        if {$gap > 0 && $gap < round($slit_width * $dbu) && $overlap_y1 > $overlap_y0} {
            foreach layer {Metal1 Metal2 Metal3 Metal4} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$first xMax] $overlap_y0 [$second xMin] $overlap_y1
            }
        }
        set gap [expr {[$second yMin] - [$first yMax]}]
        set overlap_x0 [expr {max([$first xMin], [$second xMin])}]
        set overlap_x1 [expr {min([$first xMax], [$second xMax])}]
        if {$gap > 0 && $gap < round($slit_width * $dbu) && $overlap_x1 > $overlap_x0} {
            foreach layer {Metal1 Metal2 Metal3 Metal4} {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $overlap_x0 [$first yMax] $overlap_x1 [$second yMin]
            }
        }
    }
}

# Add soft blockages over the channel mouths
foreach box $channel_mouth_blockages {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
        [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
    $blockage setSoft
}

# Spread a group of ports along one edge between two coordinates
proc place_port_row {ports edge from to} {
    global die_width die_height horizontal_pin_layer vertical_pin_layer pin_pitch pin_size_along pin_size_depth
    global track_pitch_x track_pitch_y
    set count [llength $ports]
    if {$count == 0} {
        error "no ports for the $edge edge between $from and $to"
    }
    set span [expr {($count - 1) * $pin_pitch}]
    if {$span > $to - $from} {
        error "$count ports do not fit on the $edge edge between $from and $to"
    }
    set start [expr {($from + $to - $span) / 2.0}]
    set step [expr {$edge eq "N" || $edge eq "S" ? $track_pitch_x : $track_pitch_y}]
    set index 0
    foreach port $ports {
        set along [expr {round(($start + $index * $pin_pitch) / $step) * $step}]
        switch $edge {
            N {place_pin -pin_name $port -layer $vertical_pin_layer -location [list $along [expr {$die_height - $pin_size_depth / 2.0}]] -pin_size [list $pin_size_along $pin_size_depth]}
            S {place_pin -pin_name $port -layer $vertical_pin_layer -location [list $along [expr {$pin_size_depth / 2.0}]] -pin_size [list $pin_size_along $pin_size_depth]}
            E {place_pin -pin_name $port -layer $horizontal_pin_layer -location [list [expr {$die_width - $pin_size_depth / 2.0}] $along] -pin_size [list $pin_size_depth $pin_size_along]}
            W {place_pin -pin_name $port -layer $horizontal_pin_layer -location [list [expr {$pin_size_depth / 2.0}] $along] -pin_size [list $pin_size_depth $pin_size_along]}
        }
        incr index
    }
    puts [format "%3d ports on the %s edge from %.2f to %.2f" $count $edge $start [expr {$start + $span}]]
}
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        foreach port [lsort -dictionary $matched] {
            if {[lsearch -exact $names $port] < 0} {
                lappend names $port
            }
        }
    }
    return $names
}

# Place the symbol input on the west edge at the framer
place_port_row [ports_matching {in_*}] W [expr {$core_y0 + $core_height / 2.0 - 100}] [expr {$core_y0 + $core_height / 2.0 + 100}]

# Place the equalized output on the east edge above the table
set table_top [expr {[[$table getBBox] yMax] / double($dbu)}]
place_port_row [ports_matching {out_*}] E [expr {$table_top + $halo_other_sides}] $core_y1

# Place scan on the north edge over the west strip
place_port_row [ports_matching {scan_en scan_mode scan_in* scan_out*}] N [expr {$core_x0 + 10}] [expr {$buffer_x0 - $halo_other_sides - 10}]

# Place the test port, clock, reset and APB over the east part
set east_x0 [expr {$buffer_east + $halo_other_sides + 10}]
set east_x1 [expr {$core_x1 - 10}]
set test_ports [ports_matching {mbist_*}]
set core_ports [ports_matching {clk rst_n}]
set apb_ports [ports_matching {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set group_gap 10.0
set needed [expr {([llength $test_ports] + [llength $core_ports] + [llength $apb_ports] - 3) * $pin_pitch + 2 * $group_gap}]
set slack [expr {($east_x1 - $east_x0 - $needed) / 3.0}]
set x $east_x0
foreach group [list $test_ports $core_ports $apb_ports] {
    set width [expr {([llength $group] - 1) * $pin_pitch + $slack}]
    place_port_row $group N $x [expr {$x + $width}]
    set x [expr {$x + $width + $group_gap}]
}

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports left unplaced: $unplaced"
}

finish_stage 2_floorplan 0
