# Supply grid shapes

set database $::env(CHECK_DB)
set output $::env(SHAPES_FILE)
if {![file exists $database]} {
    puts "grid-em: FAIL, missing input $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set out [open $output w]
puts $out "units [$block getDbUnitsPerMicron]"

# Give the cut layer, cut count and cut size of a via
proc via_cuts {via} {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        return [list [[$params getCutLayer] getName] $count [$params getXCutSize] [$params getYCutSize]]
    }
    set count 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr count
            set cut_layer [$layer getName]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
        }
    }
    if {$count == 0} {
        error "via [$via getName] has no cut"
    }
    return [list $cut_layer $count $width $height]
}

# Write every supply net's wires, vias and macro pins
set counts [dict create wire 0 via 0 pin 0 cellpin 0]
foreach net [$block getNets] {
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set bounds "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [via_cuts $via] cut_layer count width height
                puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $count $width $height $bounds"
                dict incr counts via
            } else {
                puts $out "wire $name [[$box getTechLayer] getName] $bounds"
                dict incr counts wire
            }
        }
    }
    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cellpin"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $out "$kind $name [$layer getName] [[$iterm getInst] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
            dict incr counts $kind
        }
    }
}
close $out
puts "grid-em: shapes of $database: [dict get $counts wire] wires, [dict get $counts via] vias, [dict get $counts pin] macro pin shapes, [dict get $counts cellpin] cell pin shapes"
