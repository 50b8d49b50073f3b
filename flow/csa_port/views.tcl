# Port partition views for the top

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/3_place.odb

# Read the constraints without the port drivers, whose delay would else be
# counted into every arc of the timing view
set ::timing_views 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the abstract and the slow-corner timing view
write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef
write_timing_model -library_name ${design}_ss $layout_dir/${design}_ss.lib
puts "views written to $layout_dir"
