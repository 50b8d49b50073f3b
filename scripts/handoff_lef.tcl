# Abstract of the routed top

set layout_dir $::env(LAYOUT_DIR)
set lef_file $::env(LEF)
set_thread_count 3
file delete $lef_file

read_db $layout_dir/final.odb
write_abstract_lef -bloat_occupied_layers $lef_file
if {![file exists $lef_file]} {
  puts "handoff: FAIL no abstract was written to $lef_file"
  exit 1
}
puts "handoff: abstract written to $lef_file"
