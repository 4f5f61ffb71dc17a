# Views of the placed slice for the top: the abstract, or one corner's timing model

source flow/load.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/dir_slice.lef
} else {
  # One corner a session, so that each view keeps its own clock-to-output
  estimate_parasitics -placement
  write_timing_model -library_name dir_slice_$::env(VIEW) -cell_name dir_slice \
    $::env(VIEWS)/dir_slice_$::env(VIEW).lib
}
