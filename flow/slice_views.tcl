# Views of the routed slice for the top: the abstract, or one corner's timing model

source flow/load.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/dir_slice.lef
} else {
  # One corner a session, so that each view keeps its own clock-to-output.
  # The clock is propagated, so the model carries the tree's insertion.
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_timing_model -library_name dir_slice_$::env(VIEW) -cell_name dir_slice \
    $::env(VIEWS)/dir_slice_$::env(VIEW).lib
}
