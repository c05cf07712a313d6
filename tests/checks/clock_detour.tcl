# Clock pin on a long detour

set source_db $::env(GOOD_DB)
set target_db $::env(BAD_DB)
set pin_name [expr {[info exists ::env(DETOUR_PIN)] ? $::env(DETOUR_PIN) : "A_CLK"}]
set inst_name [expr {[info exists ::env(DETOUR_INST)] ? $::env(DETOUR_INST) : "u_table.ram.u_macro"}]
read_db $source_db
set block [ord::get_db_block]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
    puts "clock_detour: no instance $inst_name"
    exit 1
}
set iterm [$inst findITerm $pin_name]
set net [$iterm getNet]
if {$net eq "NULL"} {
    puts "clock_detour: $inst_name/$pin_name is not connected"
    exit 1
}

# Hang the pin behind buffers at opposite corners of the die
set master [[ord::get_db] findMaster sg13g2_buf_8]
set die [$block getDieArea]
set corners [list [list [$die xMin] [$die yMin]] [list [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]]]
$iterm disconnect
set previous $net
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $master "clock_detour_buffer_$index"]
    lassign [lindex $corners [expr {$index % 2}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clock_detour_net_$index"]
    [$buffer findITerm X] connect $previous
}
$iterm connect $previous
write_db $target_db
puts "clock_detour: $inst_name/$pin_name moved behind 4 buffers, written to $target_db"
