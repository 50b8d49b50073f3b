# Timing model of the flat top, one mode at one corner

set timing_tag handoff
source [file dirname [info script]]/timing_session.tcl
set_thread_count 3

set model [setting MODEL]
file delete $model
set header {view}
set rows {}
set title "Timing model of $level in mode $mode at $corner"

# Load both netlists and every partition copy's parasitics
# The constraints come without set_driving_cell, because the model would else
# count the port driver into every arc.
set ::timing_views 1
if {![load_design]} {
  finish_run $title $header $rows
}

# Write the model of this session's one corner
# With several corners loaded, every model would get the slow clock-to-output.
set library [file rootname [file tail $model]]
write_timing_model -library_name $library -cell_name $level $model
if {![file exists $model]} {
  timing_fail "no model was written to $model"
} else {
  timing_note "model: $model"
  lappend rows [list $model]
}
finish_run $title $header $rows
