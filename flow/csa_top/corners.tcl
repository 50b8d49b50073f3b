# Timing scenes at the slow and fast corners

# Read the cell libraries of one corner
proc corner_libraries {corner} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Add the SRAMs, which have one view, and the partition's view of the corner
proc scene_libraries {corner} {
  global lib_dir port_dir
  set files [corner_libraries $corner]
  foreach macro {fakeram7_64x256 fakeram_256x128} {
    lappend files $lib_dir/$macro.lib
  }
  lappend files $port_dir/csa_port_[string tolower $corner].lib
  return $files
}

foreach library [corner_libraries FF] {
  read_liberty $library
}
read_liberty $port_dir/csa_port_ff.lib

# Time setup and hold at both corners
proc define_func_scenes {} {
  define_scene ss -liberty [scene_libraries SS]
  define_scene ff -liberty [scene_libraries FF]
}

# Read the functional constraints on the built tree, at both corners
proc read_func_constraints {} {
  global platform_dir
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  define_func_scenes
  source $platform_dir/setRC.tcl
}

# Open a stage after the tree for routing or repair
proc open_routed_stage {stage} {
  global layout_dir dont_use_cells min_layer max_layer
  set_thread_count 8
  read_db $layout_dir/$stage.odb
  read_func_constraints
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}

# Report clock trees and slack scene by scene
proc report_trees {} {
  foreach scene {ss ff} {
    puts "clock trees at $scene"
    report_clock_latency -include_internal_latency -scenes $scene
    report_clock_skew -scenes $scene
    report_clock_skew -hold -scenes $scene
  }
}

proc report_scenes {} {
  foreach scene {ss ff} {
    puts "timing at $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
  }
  report_tns
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
}
