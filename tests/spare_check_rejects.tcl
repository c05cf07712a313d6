# Spare cell check on a damaged layout

set good_db $::env(GOOD_DB)
set bad_db $::env(BAD_DB)
set record_file $::env(CHECK_SPARES)
read_db $good_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the first two clusters of the record
set clusters {}
set channel [open $record_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^cluster (\S+) } $line -> cluster]} {
        lappend clusters $cluster
    }
}
close $channel
lassign $clusters first second
if {$second eq ""} {
    puts "spare_check_rejects: fewer than two clusters in $record_file"
    exit 2
}
# Find a spare and free it and its tie net, because the database refuses to change either while held
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "spare_check_rejects: no $name in the good layout"
        exit 2
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

# Remove one spare
odb::dbInst_destroy [spare spare_${first}_nand2_1]

# Resize one spare
[spare spare_${first}_inv_1] swapMaster [$db findMaster sg13g2_inv_2]

# Connect one spare's output
set net [odb::dbNet_create $block spare_reject_net]
[[spare spare_${first}_xor2_1] findITerm X] connect $net

# Buffer one tie net in front of the multiplexer
set mux [spare spare_${second}_mux2_1]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] spare_reject_buffer]
set buffered [odb::dbNet_create $block spare_reject_buffered]
[$buffer findITerm A] connect [$block findNet spare_${second}_low]
[$buffer findITerm X] connect $buffered
foreach pin {A0 A1 S} {
    set iterm [$mux findITerm $pin]
    $iterm disconnect
    $iterm connect $buffered
}

# Free one spare for repair
[spare spare_${second}_nor2_1] setDoNotTouch 0

# Free one spare's place and move it 100 um away from its cluster
set moved [spare spare_${second}_buf_1]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 100 * $dbu}] $y

write_db $bad_db
puts "spare_check_rejects: damaged clusters $first and $second in $bad_db"
