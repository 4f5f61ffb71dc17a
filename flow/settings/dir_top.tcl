# Top level: floorplan and scan settings, by stage

# Floorplan
# Two mirrored pairs of slices, a spine between the rows, plain channels at
# the centre; the die follows from the slice's outline.
set core_margin 1.08
set spine_height 40.0
set centre_channel 8.0
set edge_gap 2.0
set slice_master dir_slice
# Quadrant and orientation of each slice
set slice_places {
  u_slice0 {west north R0}
  u_slice1 {west south MX}
  u_slice2 {east north MY}
  u_slice3 {east south R180}
}
# SRAMs in the spine: {instance pattern, x from the die's centre in um}; a
# negative x counts from the east edge of the core
# The context memory stands well east of the centre, where fewer of the
# spine's nets cross it. Its 212 pins face west, and at 24 or 56 um the
# crossing nets climbed to M6 right at that edge: global routing overflowed
# at 24 um and detailed routing left about 450 faults there at 56 um.
set regfile_places {
  {*u_deferred_memory* 56.0}
  {*u_context_memory* 96.0}
  {*u_recall_queue* -36.0}
}
set regfile_orient R0
set macro_halo 2.0
set channel_max 12.0
set macro_flush none
# Ports by edge, {pattern edge layers}: the home agent, core clock, resets and
# test at the west end of the spine, the link layer at the east. The link
# chain's scan pins stand on the west edge, where the first layouts put them.
# Each pattern that is not * must match a port.
set pin_sides {
  {lk_* right {M4 M6}}
  {link_* right {M4 M6}}
  {scan_in\\\[19\\\] left {M4 M6}}
  {scan_out\\\[19\\\] left {M4 M6}}
  {* left {M4 M6}}
}
# The top's core follows from the slices, so its utilization only has a ceiling
set utilization_window {0.0 0.90}

# Power grid
# Straps {layer width spacing pitch offset}: M5 and M6 in the spine, then M7
# to M9 over the whole die, fed from the bumps on M9. M5 has twice the slice's
# density and M7 to M9 half the pitch of the first top grid, because each spine
# SRAM draws about 10 mA through the straps right above it, and the first grid
# dropped 2.9% there with its M9 fed along its whole length. M8 and M9 carry
# no signals, so they run at M7's pitch with the spacing that their width
# needs: with each slice drawing its own 35 mW, the top dropped 2.29% at the
# slices' pins with them at twice the pitch.
set grid_straps {
  {M5 0.12 0.072 2.7 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.544 5.4 1.0}
  {M8 1.6 1.1 5.4 2.0}
  {M9 1.6 1.1 5.4 2.0}
}
set grid_pin_layers {M9}
set grid_top_layer M9
# V6 and V8 arrays need a wider cut pitch than pdngen's default
set grid_cut_pitch {M7 {0.34 0.08} M9 0.114}
set macro_grids {
  {regfiles {fakeregfile_128x64 fakeregfile_64x64} {M4 M5} {}}
  {slices {dir_slice} {M6 M7} {0.34 0.08}}
}

# Placement
set routing_layers M2-M7
set place_density 0.62

# Scan
# Chains 16 to 18 on core_clk and 19 on link_clk; the slices hold 0 to 15
set scan_chain_map {core_clk {16 17 18} link_clk {19}}
set scan_band 9.72
set sync_first_stage {*metastable*}
set scan_enable_fanout 16

# Clock tree
# core_clk runs as a trunk of single buffers from its west port to the die's
# centre before its first branch; the flow stops if that branch lies further
# than the tolerance, in um, from the centre. link_clk serves only the east
# end of the spine.
set clock_layers M5-M6
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_ports {core_clk}
set clock_trunk_tolerance 20.0
set clock_max_skew 12
# The recovered flow hangs each memory clock pin on the deepest ungated
# branch that most of its launching registers share, through up to six
# buffers. At FF the first buffer moves the pin by 12 to 17 ps and each
# further one by about 8 ps, so the pin may land up to 6 ps from the
# registers' median arrival, or that much further than where the tree
# builder put it.
set memory_clock_masters {fakeregfile_128x64 fakeregfile_64x64}
set memory_clock_buffer BUFx4f_ASAP7_75t_L
set memory_clock_most 6
set memory_clock_tolerance 6.0
# Hold slack kept at both corners, in ps
set hold_margin 10

# Routing
# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, in kohm per um.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
set route_adjustment 0.10
# Rows hold LVT and SLVT cells, and each implant needs fillers of its own.
set fill_cells [concat {*}[lmap vt {L SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
# Hold slack that the ECO on extracted parasitics keeps, in ps
set eco_hold_margin 5
