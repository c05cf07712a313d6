# Count the clock cells on the two rows that one supply rail feeds
# CHECK_DB names the database, RAIL_Y the rail's height in um, and RAIL_X0 and RAIL_X1 an optional
# span along it. A clock cell drives a clock net, or is a clock gate. Used by the run records to
# show where the clock's switching current meets the grid.

set database $::env(CHECK_DB)
if {![file exists $database] || [file size $database] == 0} {
    puts "rail-clock-cells: FAIL, missing or empty database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail [expr {round($::env(RAIL_Y) * $dbu)}]
set x0 [expr {[info exists ::env(RAIL_X0)] ? round($::env(RAIL_X0) * $dbu) : [[$block getCoreArea] xMin]}]
set x1 [expr {[info exists ::env(RAIL_X1)] ? round($::env(RAIL_X1) * $dbu) : [[$block getCoreArea] xMax]}]

# The rows whose lower or upper edge is the rail
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $rail || [$box yMax] == $rail} {
        lappend rows [list [$box yMin] [$box yMax]]
    }
}
if {[llength $rows] == 0} {
    puts "rail-clock-cells: FAIL, no row has an edge at y = $::env(RAIL_Y) um"
    exit 1
}

set clock_cells 0
set cells 0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set on_rows 0
    foreach row $rows {
        if {[$box yMin] == [lindex $row 0] && [$box yMax] == [lindex $row 1]} {
            set on_rows 1
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {!$on_rows || $x < $x0 || $x > $x1} {
        continue
    }
    incr cells
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    set gate [string match sg13g2_*lgcp* [$master getName]]
    if {$gate || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
        incr clock_cells
        dict incr masters [$master getName]
    }
}
puts [format "rail-clock-cells: rail y = %.2f um, x = %.2f to %.2f um, %d rows: %d cells, %d of them clock cells %s" \
    $::env(RAIL_Y) [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [llength $rows] $cells $clock_cells $masters]
