# Port partition: checks of the placed design

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl
read_db $layout_dir/3_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Check the placed design
check_constraints $layout_dir/check_setup.rpt
check_supplies
check_macros
check_placement
check_verdict
