# Port partition views of the routed layout for the top

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/final.odb

# Read the constraints without the port drivers, whose delay would else be
# counted into every arc of the timing view
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

# Write the abstract once, and the timing view of this session's one corner
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set view [string tolower $corner]
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
puts "routed views written to $view_dir"
