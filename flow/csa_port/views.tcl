# Port partition views for the top, of the placed or the routed layout

source [file dirname [info script]]/setup.tcl

# Pick the layout: placed by default, routed with VIEW_STAGE final
set stage place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir $layout_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
if {$stage eq "final"} {
  read_db $layout_dir/final.odb
  set ::clock_tree_built 1
} else {
  read_db $layout_dir/3_place.odb
}

# Read the constraints without the port drivers, whose delay would else be
# counted into every arc of the timing view
set ::timing_views 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  read_spef $layout_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Write the abstract once, and the timing view of this session's one corner
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
set view [string tolower $corner]
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
puts "$stage views written to $view_dir"
