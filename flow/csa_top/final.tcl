# Top fill and final timing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count 8
read_db $layout_dir/5_eco.odb

# Fill every gap in the rows with plain fillers, as in the partitions
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $layout_dir/final.v

# Time the extracted layout at both corners, the partitions by their views
read_func_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_scenes
report_trees
report_stage final
