# Spare cell listing and check

source [file join [file dirname [info script]] .. flow settings.tcl]
set spare_plan_only 1
source [file join [file dirname [info script]] .. flow spares.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/12_final.odb"}]
set record_file [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "$build_dir/7_dpl.spares"}]
foreach file [list $database $record_file] {
    if {![file exists $file]} {
        puts "spare-cells: FAIL, missing input $file"
        exit 1
    }
}

# Placement puts a cluster's cells on the free sites within six rows of its centre and fixes them,
# so a cell further from the centre than this has been moved since.
set spread_limit 50.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare-cells: $database against the clusters placed in $record_file"
set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "  FAIL  $text"
}

# Read the clusters and cells that placement made
set clusters [dict create]
set cells [dict create]
set channel [open $record_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^cluster (\S+) ([\d.]+) ([\d.]+)$} $line -> cluster x y]} {
        dict set clusters $cluster [list $x $y]
    } elseif {[regexp {^cell (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> cluster kind name master net]} {
        if {![dict exists $clusters $cluster]} {
            fault "line $line_number: cell $name of cluster $cluster before the cluster's line"
            continue
        }
        dict set cells $name [list $cluster $kind $master $net]
    } else {
        fault "line $line_number of $record_file not understood: $line"
    }
}
close $channel
if {[dict size $clusters] == 0} {
    fault "no cluster in $record_file"
}

# Hold every cluster to the plan's kinds and counts
set plan [concat $spare_ties $spare_kinds]
dict for {cluster centre} $clusters {
    foreach {kind cell count level} $plan {
        set found 0
        dict for {name entry} $cells {
            lassign $entry owner cell_kind master net
            if {$owner eq $cluster && $cell_kind eq $kind} {
                incr found
                if {$master ne $cell || $net ne "spare_${cluster}_$level"} {
                    fault "$name is planned as $cell on spare_${cluster}_$level, recorded as $master on $net"
                }
            }
        }
        if {$found != $count} {
            fault "cluster $cluster has $found $kind, the plan $count"
        }
    }
}

# Check each cell in the database: present, same master, held, near its cluster, inputs tied, output free
set loads [dict create]
set spread 0.0
dict for {name entry} $cells {
    lassign $entry cluster kind master net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "$name missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        fault "$name is [[$inst getMaster] getName], planned $master"
    }
    if {![$inst isDoNotTouch]} {
        fault "$name is not marked dont_touch"
    }
    if {![$inst isPlaced]} {
        fault "$name is not placed"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [dict get $clusters $cluster] centre_x centre_y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y)}]
    set spread [expr {max($spread, $distance)}]
    if {$distance > $spread_limit} {
        fault [format "%s lies %.1f um from its cluster's centre, more than %.0f um" $name $distance $spread_limit]
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                fault "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
            }
            dict incr loads $net_name
        } elseif {[$iterm isOutputSignal]} {
            if {[string match tie* $kind]} {
                if {$net eq "NULL" || [$net getName] ne $net_name} {
                    fault "$name/$pin drives [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
                }
            } elseif {$net ne "NULL"} {
                fault "$name/$pin is connected to [$net getName]"
            }
        }
    }
}

# Check that each tie net holds its tie and the inputs of its cluster and nothing more
dict for {cluster centre} $clusters {
    foreach level {high low} {
        set net_name spare_${cluster}_$level
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fault "$net_name missing"
            continue
        }
        if {![$net isDoNotTouch]} {
            fault "$net_name is not marked dont_touch"
        }
        set inputs 0
        foreach iterm [$net getITerms] {
            set owner [[$iterm getInst] getName]
            if {![dict exists $cells $owner] || [lindex [dict get $cells $owner] 3] ne $net_name} {
                fault "$net_name reaches $owner/[[$iterm getMTerm] getName], which is no cell of its cluster"
            } elseif {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        set planned [expr {[dict exists $loads $net_name] ? [dict get $loads $net_name] : 0}]
        if {$inputs != $planned} {
            fault "$net_name holds $inputs inputs of its cluster, not $planned"
        }
    }
}

# Find spares that the record lacks
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $cells [$inst getName]]} {
        fault "[$inst getName] is not in the record"
    }
}

# List the spares by cluster and kind, with each cell's centre in um
proc centre {name} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
        return "unplaced"
    }
    set box [$inst getBBox]
    return [format "%.2f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc list_cluster {cluster} {
    global clusters cells plan
    lassign [dict get $clusters $cluster] x y
    puts [format "  %-5s centre %.2f,%.2f um" $cluster $x $y]
    foreach {kind cell count level} $plan {
        set names {}
        dict for {name entry} $cells {
            if {[lindex $entry 0] eq $cluster && [lindex $entry 1] eq $kind} {
                lappend names "$name [centre $name]"
            }
        }
        puts [format "        %-6s %-15s %s" $kind $cell [join $names "  "]]
    }
}
puts "spare-cells: [dict size $clusters] clusters, [dict size $cells] cells"
dict for {cluster centre} $clusters {
    list_cluster $cluster
}

# List the clusters nearest the instances that SPARES_NEAR names, as a glob in which brackets stand for themselves
if {[info exists ::env(SPARES_NEAR)]} {
    set pattern [string map {[ \\[ ] \\]} $::env(SPARES_NEAR)]
    set sum_x 0.0
    set sum_y 0.0
    set matched 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst isPlaced]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr matched
        }
    }
    if {$matched == 0} {
        fault "SPARES_NEAR '$::env(SPARES_NEAR)' matches no placed instance"
    } else {
        set x [expr {$sum_x / $matched}]
        set y [expr {$sum_y / $matched}]
        set ranked {}
        dict for {cluster centre} $clusters {
            lassign $centre cx cy
            lappend ranked [list $cluster [expr {abs($cx - $x) + abs($cy - $y)}]]
        }
        puts [format "spare-cells: clusters nearest %s (%d instances, centre %.2f,%.2f um)" $::env(SPARES_NEAR) $matched $x $y]
        foreach item [lrange [lsort -real -index 1 $ranked] 0 2] {
            puts [format "  %.0f um away:" [lindex $item 1]]
            list_cluster [lindex $item 0]
        }
    }
}

puts [format "spare-cells: widest spread %.1f um from a cluster's centre" $spread]
if {[llength $faults] > 0} {
    puts "spare-cells: FAIL, [llength $faults] faults"
    exit 1
}
puts "spare-cells: PASS"
