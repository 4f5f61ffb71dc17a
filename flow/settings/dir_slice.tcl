# Slice partition: floorplan and scan settings, by stage

# Floorplan
# The SRAM height fixes the core at 340 rows; the width follows from the
# cell area at the planned utilization.
set core_rows 340
set core_margin 1.08
set core_utilization 0.54
# Taps and repair added 7.5% to the netlist's cell area at placement
set cell_growth 0.075
set macro_master fakeram_256x128
# The SRAM row, west to east: {name orientation} for each SRAM, in the order
# of its ways, and {name share} for each logic region, whose width is that
# share of what the SRAMs leave. Each SRAM's pins face the region that decodes
# its ways. Region B, in the middle, also holds the merge of the ten ways, the
# decision cycle and the forward register, so its reach to A and to C is even.
# Region C holds the port registers and output queues under the pins, at the
# end that faces the die's centre.
set macro_row {
  {S0 MY} {A 0.31} {S1 R0} {S2 MY} {B 0.36} {S3 R0} {S4 MY} {C 0.33}
}
set macro_orients [lmap item $macro_row {expr {[string is double [lindex $item 1]] ? [continue] : [lindex $item 1]}}]
set macro_flush north
set macro_halo 2.0
set channel_max 12.0
# Pins on the south edge from the west side of S3 to the east end, the clock
# in the middle of that span
set pin_edge bottom
set pin_layer M5
set pin_span {S3 C}
# Placed utilization, {pattern edge layers} of the pins, checked after placement
set utilization_window {0.50 0.58}
set pin_sides {
  {* bottom {M5}}
}

# Power grid
# Straps {layer width spacing pitch offset} above the M1 and M2 rails; the
# M6 straps are the partition's supply pins.
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_pin_layers {M6}
set grid_top_layer M6
set grid_cut_pitch {}
# {name masters layers cut_pitch} of each macro grid
set macro_grids {
  {srams {fakeram_256x128} {M4 M5} {}}
}

# Placement
set routing_layers M2-M6
set place_density 0.62

# Scan
# Chains by clock port, the band height of the serpentine in um, and the
# names of synchronizer first stages, which may not end a chain
set scan_chain_map {core_clk {0 1 2 3}}
set scan_band 9.72
set sync_first_stage {*metastable*}
set scan_enable_fanout 16

# Clock tree
# The tree's inner nets run on M5 and M6; its leaf nets reach the flops from
# the signal layers.
set clock_layers M5-M6
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 12
# The pseudo-LRU array's 256 set clock gates drive nine flops each. Given the
# larger gates, the tree builder sized most of them ICGx4DC to ICGx8DC, which
# took about 100 um2 and clock power, since a gate's clock pin switches every
# cycle. The plain gates up to ICGx3 balance the tree as well.
set clock_gate_dont_use {ICGx2p67DC* ICGx4* ICGx5* ICGx6* ICGx8*}
# Hold slack kept at both corners, in ps
set hold_margin 10
# The SRAM reads into the stage-1 hit and sharer registers are the slice's
# longest paths, and at 1.0 GHz the threshold swaps of the timing rounds ran
# out of cells on them. Setup repair sees their logic this much slower and
# mends it by size and buffers alone, and the rounds keep the swaps.
set read_cone_endpoints {s1_hit* s1_sharer_match*}
set read_cone_derate 1.25

# Routing
set route_adjustment 0.25
# Rows hold LVT and SLVT cells, and each implant needs fillers of its own.
set fill_cells [concat {*}[lmap vt {L SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
set layer_resistance {}
# Hold slack that the ECO on extracted parasitics keeps, in ps
set eco_hold_margin 5
