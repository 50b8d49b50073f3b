# Port partition views for the top

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/3_place.odb

# Read the constraints without the port drivers, whose delay would else be
# counted into every arc of the timing view
set ::timing_views 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the abstract once, and the timing view of this session's one corner
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
set view [string tolower $corner]
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef
}
write_timing_model -library_name ${design}_$view $layout_dir/${design}_$view.lib
puts "views written to $layout_dir"
