# Clock insertion and macro read balance

source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/12_final.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$build_dir/1_synth.sdc"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/checks/clock_skew/${design}_$corner.spef"}]
if {![dict exists $corner_libs $corner]} {
    puts "clock-skew: FAIL, unknown corner '$corner'"
    exit 1
}
foreach file [list $database $sdc_file $spef_file] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "clock-skew: FAIL, missing or empty input $file"
        exit 1
    }
}

# Refuse parasitics older than the layout
if {[file mtime $spef_file] < [file mtime $database]} {
    puts "clock-skew: FAIL, $spef_file is older than $database, extract it again"
    exit 1
}

# Read the SPEF header and hold its units to the standard's
# The sign-off command scales its corner files by the unit (*C_UNIT 1.12 PF), which the standard
# does not allow and which another reader may take as 1 PF.
set header {}
set channel [open $spef_file]
for {set count 0} {$count < 200 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\M} $line]} {
        break
    }
    if {[regexp {^\*(DESIGN|T_UNIT|C_UNIT|R_UNIT)\s+(.*?)\s*$} $line -> keyword value]} {
        dict set header $keyword $value
    }
}
close $channel
set allowed_units {T_UNIT {NS PS} C_UNIT {PF FF} R_UNIT {OHM KOHM}}
dict for {keyword units} $allowed_units {
    if {![dict exists $header $keyword]} {
        puts "clock-skew: FAIL, $spef_file has no *$keyword in its header"
        exit 1
    }
    set value [dict get $header $keyword]
    if {![regexp {^(1|10|100)\s+(\S+)$} $value -> scale unit] || [string toupper $unit] ni $units} {
        puts "clock-skew: FAIL, $spef_file gives *$keyword $value, which is not a SPEF unit"
        exit 1
    }
}
if {![dict exists $header DESIGN]} {
    puts "clock-skew: FAIL, $spef_file has no *DESIGN in its header"
    exit 1
}

# Read one corner only, because pin arrival properties span every corner loaded
define_corners $corner
lassign [dict get $corner_libs $corner] cell_lib macro_suffix
read_liberty -corner $corner $cell_lib
foreach master $macro_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/$master$macro_suffix
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file

# Require a routed layout and parasitics of the same design
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    puts "clock-skew: FAIL, $database is not routed"
    exit 1
}
set spef_design [string trim [dict get $header DESIGN] {"}]
if {$spef_design ne [$block getName]} {
    puts "clock-skew: FAIL, $spef_file is extracted from $spef_design, the database holds [$block getName]"
    exit 1
}
if {[catch {read_spef $spef_file} message]} {
    puts "clock-skew: FAIL, $spef_file can't be read: $message"
    exit 1
}
puts "clock-skew: $database, routed, $routed_nets nets with wires"
puts "clock-skew: $sdc_file"
puts "clock-skew: $spef_file, [dict get $header C_UNIT] and [dict get $header R_UNIT], at the $corner corner"

# Hold every driver with loads to its parasitics
# A driver whose net has no load has no wire, so it is left out of the count.
tee -variable ::annotation -quiet {report_parasitic_annotation -report_unannotated}
set section ""
set counts {}
set missing {}
foreach line [split $::annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
    } elseif {[string trim $line] ne "" && $section ne ""} {
        set driver [string trim $line]
        set object [get_pins -quiet $driver]
        if {$object eq ""} {
            set object [get_ports -quiet $driver]
        }
        set net [get_nets -quiet -of_objects $object]
        if {$section eq "partially unannotated" || $net eq ""} {
            lappend missing "$section $driver"
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {$loads > 0} {
            lappend missing "$section $driver"
        }
    } elseif {[string trim $line] ne ""} {
        puts "clock-skew: FAIL, unparsed annotation report line: $line"
        exit 1
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    puts "clock-skew: FAIL, the parasitic annotation report lacks a section"
    exit 1
}
if {[llength $missing] > 0} {
    puts "clock-skew: FAIL, [llength $missing] drivers with loads lack parasitics, first [lindex $missing 0]"
    exit 1
}
puts "clock-skew: every driver with loads annotated, [dict get $counts unannotated] drivers without load left out"

# Give the late clock arrival at a pin, or an empty string when no clock reaches it
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc is_macro {cell} {
    global macro_masters
    return [expr {[lsearch -exact $macro_masters [get_property $cell ref_name]] >= 0}]
}

proc summary {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$total / [llength $values]}] $high]
}

set failures 0
set balance_pct [expr {[info exists ::env(CHECK_BALANCE_PCT)] ? $::env(CHECK_BALANCE_PCT) : 3.0}]

# Report insertion delay per clock
set macro_clock_pins {}
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    set period [get_property $clock period]
    set register_arrivals {}
    set macro_arrivals {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [arrival $pin]
        if {$value eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {[is_macro [get_cells -of_objects $pin]]} {
            lappend macro_arrivals $value
            lappend macro_clock_pins [list $pin $name $period]
        } else {
            lappend register_arrivals $value
        }
    }
    if {[llength $register_arrivals] == 0} {
        puts "  FAIL  clock $name reaches no register"
        incr failures
        continue
    }
    foreach group {registers macros} values [list $register_arrivals $macro_arrivals] {
        if {[llength $values] == 0} {
            continue
        }
        lassign [summary $values] low mean high
        puts [format "  info  clock %-4s %-9s %5d pins  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
            $name $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $unclocked] > 0} {
        puts "  FAIL  clock $name has [llength $unclocked] register clock pins with no arrival, first [lindex $unclocked 0]"
        incr failures
    }
}

# Hold each macro clock pin to the flops that capture its read data
# Read data is followed through buffers only, since every DOUT bit has its own capture flop.
proc capture_clock_pins {macro_pin} {
    set cell [get_cells -of_objects $macro_pin]
    set port [string index [get_property $macro_pin lib_pin_name] 0]
    set dout [get_pins -quiet -of_objects $cell -filter "lib_pin_name=~${port}_DOUT*"]
    set found {}
    set other 0
    set pending [get_nets -quiet -of_objects $dout]
    set depth 0
    while {[llength $pending] > 0 && $depth < 4} {
        set next {}
        foreach load [get_pins -quiet -of_objects $pending -filter "direction==input"] {
            set load_cell [get_cells -of_objects $load]
            set library_cell [get_lib_cells -of_objects $load_cell]
            if {[get_property $library_cell is_buffer]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
            } elseif {[get_property $library_cell is_sequential] && [get_property $load lib_pin_name] eq "D"} {
                lappend found [get_pins -of_objects $load_cell -filter "lib_pin_name==CLK"]
            } else {
                incr other
            }
        }
        set pending $next
        incr depth
    }
    return [list [llength $dout] $found $other]
}

foreach entry $macro_clock_pins {
    lassign $entry macro_pin clock period
    set macro_name [get_full_name $macro_pin]
    set macro_arrival [arrival $macro_pin]
    lassign [capture_clock_pins $macro_pin] dout_count capture other
    if {[llength $capture] == 0} {
        if {$other > 0} {
            puts "  FAIL  $macro_name read data reaches $other pins and no capture flop"
            incr failures
        } else {
            puts "  info  $macro_name has no read data in use"
        }
        continue
    }
    set bound [expr {$balance_pct / 100.0 * $period}]
    set differences {}
    set worst 0.0
    set worst_pin ""
    foreach clock_pin $capture {
        set value [arrival $clock_pin]
        if {$value eq ""} {
            puts "  FAIL  $macro_name capture flop [get_full_name $clock_pin] has no clock arrival"
            incr failures
            continue
        }
        set difference [expr {$value - $macro_arrival}]
        lappend differences $difference
        if {abs($difference) >= abs($worst)} {
            set worst $difference
            set worst_pin [get_full_name $clock_pin]
        }
    }
    if {[llength $differences] == 0} {
        continue
    }
    lassign [summary $differences] low mean high
    set status [expr {abs($worst) <= $bound ? "pass" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "  %-4s  %-42s macro %.3f ns  %3d capture flops  flop minus macro %+.3f to %+.3f ns  limit %.3f" \
        $status $macro_name $macro_arrival [llength $differences] $low $high $bound]
    if {$status eq "FAIL"} {
        puts "        worst capture flop $worst_pin"
    }
    if {$other > 0} {
        puts "  info  $macro_name read data also reaches $other pins that are neither buffers nor capture flops"
    }
}
if {[llength $macro_clock_pins] == 0} {
    puts "  FAIL  no macro clock pin has a clock"
    incr failures
}

if {$failures > 0} {
    puts "clock-skew: FAIL, $failures misses at the $corner corner"
    exit 1
}
puts "clock-skew: PASS at the $corner corner, [llength $macro_clock_pins] macro clock pins balanced within $balance_pct% of their period"
