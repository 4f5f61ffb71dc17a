# Settings of the hand-made top: no macros, no chains, the top's supply layers
set slice_places {}
set regfile_orient R0
set macro_halo 2.0
set channel_max 12.0
set macro_flush none
set utilization_window {0.0 0.90}
set grid_pin_layers {M9}
set grid_top_layer M9
set routing_layers M2-M7
set scan_chain_map {}
set sync_first_stage {*metastable*}
set scan_enable_fanout 16
