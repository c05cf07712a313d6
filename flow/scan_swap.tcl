# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

# Swap every plain flop for its scan twin and hold its scan input on the enable net
# The kit's scan flops have two more pins, which dbInst swapMaster refuses, so each
# flop is rebuilt under its own name with the same connections.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_cell_map $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_cell_map $master_name]]
    if {$scan_master eq "NULL"} {
        error "scan cell [dict get $scan_cell_map $master_name] not in the library"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan cell [$scan_master getName] has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    # Loop the scan input back from the flop's own output until the chains are stitched
    set loop_net [[$scan_inst findITerm Q] getNet]
    if {$loop_net eq "NULL" && [$scan_inst findITerm Q_N] ne "NULL"} {
        set loop_net [[$scan_inst findITerm Q_N] getNet]
    }
    if {$loop_net eq "NULL"} {
        set loop_net [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_inst findITerm Q] connect $loop_net
    }
    [$scan_inst findITerm SCD] connect $loop_net
    dict incr swapped $master_name
}

# Report the swap and any flop left without scan
dict for {master count} $swapped {
    puts [format "%-20s -> %-20s %6d" $master [dict get $scan_cell_map $master] $count]
}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL" && [$inst findITerm GATE] eq "NULL"} {
        puts "no scan twin: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

finish_stage 4_scan 0
