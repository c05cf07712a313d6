# Stage checks on a bad placement

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
load_stage 5_gpl
set block [ord::get_db_block]

# Add a pad cell whose supply pins no connection rule covers
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef
set pad [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_Corner] reject_pad]
$pad setLocation 0 0
$pad setPlacementStatus PLACED

# Move one tap bank onto its neighbour
set banks [macros_of $bank_master]
set moved [lindex $banks 0]
set target [[lindex $banks 1] getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $target 0] [lindex $target 1]
$moved setPlacementStatus FIRM

# Run the checks that end every stage, which must stop on both faults
set report_dir $build_dir/stage_check_rejects
file mkdir $report_dir
finish_stage stage_check_reject 0
puts "stage_check_rejects: the stage passed a bad placement"
exit 2
