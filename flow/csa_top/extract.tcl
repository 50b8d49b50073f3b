# Top extraction of a routed stage

source [file dirname [info script]]/setup.tcl
set_thread_count 8
read_db $layout_dir/$::env(STAGE).odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$::env(STAGE).spef
