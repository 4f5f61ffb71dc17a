run,level,stage,ways,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
trial_ways_6,dir_slice,synthesis,6,,,,,,2483.8,17278,way trial; synthesis estimate met
trial_ways_8,dir_slice,synthesis,8,,,,,,3087.2,21397,way trial; synthesis estimate met
trial_ways_10,dir_slice,synthesis,10,,,,,,3652.6,25131,way trial; synthesis estimate met
slice_place_adders,dir_slice,detailed placement,8,-52.35,-52.35,22.55,0.099,not routed,3623,23286,FAx1 and HAxp5 in synthesis; one endpoint (s1_hit[2]) fails
slice_place,dir_slice,detailed placement,8,16.26,0,22.77,0.099,not routed,3683,23705,adder cells barred in synthesis
top_place,dir_top,detailed placement,8,-4.80,-4.80,9.99,0.100,not routed,5566,33686,u_slice2/rsp_ready through the response crossbar
slice_place_latest,dir_slice,detailed placement,8,25.27,0,19.98,0.099,not routed,3685,23705,later slice RTL; worst end s2_word[75]
top_place_latest,dir_top,detailed placement,8,-7.16,-7.16,8.46,0.100,not routed,5669,32774,later top RTL on the later slice views; same rsp_ready path
slice_ten_way_no_repair,dir_slice,detailed placement,10,-26.09,-26.09,23.58,0.098,not routed,4391,27957,five SRAMs in one row; no setup repair; worst end s1_hit[5]
slice_ten_way,dir_slice,detailed placement,10,43.07,0,23.13,0.098,not routed,4367,27530,two setup repair rounds; worst end s1_hit[7]; SLVT 8.8%
top_ten_way,dir_top,detailed placement,10,59.16,0,16.46,0.099,not routed,5954,33950,ten-way slice views; rsp_ready from the crossbar's full flag; SLVT 7.3%
slice_route_adjacent_srams,dir_slice,detailed route,10,,,,0,2,,,back-to-back SRAMs 20 nm apart; two M4 spacing faults along their edges
slice_final_skew25,dir_slice,final (extracted),10,55.50,0,10.40,0,0,,,max_skew 25; routed skew 30.0 ps at SS; ECO added 250 hold buffers (hold 3.57 to 10.39 ps at FF)
slice_final,dir_slice,final (extracted),10,48.90,0,8.57,0,0,4660,29779,max_skew 12; insertion 224 to 247 ps and skew 22 ps at SS; SLVT 0.7%; no ECO needed
top_cts_own_trunk,dir_top,clock tree,10,-599.37,,10.01,,,,,hand-built trunk and -clk_nets with 252 gated nets listed; registers up to 871 ps late at SS; 5347 hold buffers
top_cts_scan_en,dir_top,clock tree,10,-314.37,,10.00,,,,,plain tree; scan_en to link-domain clock gate SE counts from the tree's mean arrival; flow-only setup false path from scan_en and scan_mode
top_route_ctx24,dir_top,detailed route,10,-26.87,,-57.12,0,98,,,context memory at +24 um; overflow at 25% adjustment (893 nets for 848 tracks); 0 at 10%; clock leaf detoured (130 ps)
top_route_ctx56,dir_top,detailed route,10,64.14,,1.36,0,496,,,context memory at +56 um; all faults at its pin edge; aligned to M5 tracks 455; soft pin channel 481
top_route_ctx96_on_track,dir_top,detailed route,10,65.91,,6.60,0,177,,,context memory at +96 um with an M5 track over its pins; vias from M5 reached the supply rails
top_final,dir_top,final (extracted),10,45.90,0,9.12,0,0,,44849,context memory at +96 um half an M5 pitch off the tracks; link_clk setup 240.98 ps; SLVT 4.0%; no ECO needed
slice_signoff,dir_slice,sign-off,10,57.53,0,8.64,0,0,4586,29779,every layout and timing check passed; SIGNOFF FAIL on RTL and bench checks of the working tree (signoff/pending)
top_check_slack,dir_top,sign-off (slack electrical clocks),10,55.35,0,8.86,0,0,,44849,sign-off timing on the final top: passed; clock_skew 21.2 ps and mean insertion 394 ps at SS over the top's own registers
top_pdn_regfile_straps,dir_top,detailed route,10,53.10,,8.59,0,64,,,M5 straps every 1.08 um over the spine SRAMs against the 2.9% drop; routing no longer closed; reverted
top_signoff,dir_top,sign-off,10,55.35,0,8.86,0,0,6462,44849,layout and timing checks and drc passed; failed ir (2.93% at the recall queue) crossings bench coverage mutants gatesim levels record (signoff/pending)
top_grid_dense,dir_top,sign-off (slack routing),10,90.46,0,8.47,,0,,,M5 straps every 2.7 um in the spine and M7 to M9 at half pitch; routing clean; flow's extracted setup 25.72 ps
top_ir_bumps,dir_top,sign-off (power ir),10,,,,,,,,1.38% on VDD and 1.15% on VSS at the recall queue SRAM; 48 VDD and 47 VSS bumps as 564 feed points on M9; 29.93 mW
top_crossings,dir_top,sign-off (crossings),10,,,,,,,,543 crossings under six entries; the raw core reset's arc through the bypass mux listed as other (not verified)
gatesim_armed,both,sign-off (gatesim),10,,,,,,,,assertions armed by reset_seen and link monitor waits for the link reset; 20 of 20 runs pass at each level (were 0)
slice_power_ir,dir_slice,sign-off (power ir rtl),10,,,,,,,,35.08 mW at TT on the workload; IR 0.388% VDD and 0.357% VSS; RTL proved against the final netlist
flat_annotation,both,own checks (flat),10,53.0,0,8.6,,,,,unloaded drivers listed not failed; flat timing 16 of 16 and clock insertion 11 of 11 pass
top_grid_m8m9,dir_top,sign-off (ir drc),10,,,,,0,,,M8 and M9 at 5.4 um pitch; VDD drop 2.29% to 1.56% with each slice at its own 35.08 mW; drc routing lvs grid pass
slice_whole_pass,dir_slice,sign-off,10,57.53,0,8.64,0,0,4585.6,29779,SIGNOFF PASS; mutants 27/30 and 19/20; IR 0.39%; recorded in runs/signoff.csv
top_whole_pass,dir_top,sign-off,10,90.06,0,8.53,0,0,6552.6,45099,SIGNOFF PASS with levels; mutants 30/30 and 17/20; IR 1.56%; recorded in runs/signoff.csv
eco940_slice_round1,dir_slice,ECO round 1 (Vt swap),10,50.1,0,8.6,,,,29779,296 LVT cells swapped to SLVT (0.99%); flow extraction at 1.064 ns was +1.9 ps
eco940_top_round1,dir_top,ECO round 1 (Vt swap),10,54.0,0,8.7,,,,45099,5 LVT cells swapped to SLVT (0.01%); flow extraction at 1.064 ns was +29.2 ps
slice_eco940_pass,dir_slice,sign-off 940 MHz,10,51.4,0,8.64,0,0,4585.6,29779,SIGNOFF PASS dir_slice-eco940; power 35.92 mW; IR 0.41%; SLVT 1.65%
top_eco940_pass,dir_top,sign-off 940 MHz,10,62.1,0,8.53,0,0,,45099,SIGNOFF PASS dir_top-eco940 with levels; power 174.57 mW; IR 1.59%; flat +49.1/+8.5 ps
release_slice_base,dir_slice,release sign-off,10,57.53,0,8.64,0,0,4585.6,29779,make signoff from a clean checkout of eadbd99; SIGNOFF PASS under --release; mutants 29/30 and 19/20
release_top_base,dir_top,release sign-off,10,90.06,0,8.53,0,0,6552.6,45099,make signoff from a clean checkout of eadbd99; SIGNOFF PASS under --release; mutants 30/30 and 19/20
release_slice_eco940,dir_slice,release sign-off 940 MHz,10,51.4,0,8.64,0,0,4585.6,29779,make signoff from a clean checkout of eadbd99; SIGNOFF PASS under --release
release_top_eco940,dir_top,release sign-off 940 MHz,10,62.11,0,8.53,0,0,6552.6,45099,make signoff from a clean checkout of eadbd99; SIGNOFF PASS under --release
release11_slice_base,dir_slice,release sign-off,10,57.53,0,8.64,0,0,4585.6,29779,make signoff from a clean checkout of dd32e8f; SIGNOFF PASS under --release; mutants 29/30 and 20/20
release11_top_base,dir_top,release sign-off,10,90.06,0,8.53,0,0,6552.6,45099,make signoff from a clean checkout of dd32e8f; SIGNOFF PASS under --release; shift bound 10 ns; scan_en to link chain +4565 ps
release11_slice_eco940,dir_slice,release sign-off 940 MHz,10,51.4,0,8.64,0,0,4585.6,29779,make signoff from a clean checkout of dd32e8f; SIGNOFF PASS under --release; mutants 29/30 and 20/20
release11_top_eco940,dir_top,release sign-off 940 MHz,10,62.11,0,8.53,0,0,6552.6,45099,make signoff from a clean checkout of dd32e8f; SIGNOFF PASS under --release; make signoff: every step passed
recovery1_slice_base,dir_slice,sign-off,10,,0,8.23,0,0,4469.7,28431,hold recovery attempt 1 (record Hold recovery); SIGNOFF FAIL on record only; power 35.202 mW over release 1.1
recovery1_top_base,dir_top,sign-off,10,110.01,0,5.92,0,0,6341.6,43335,hold recovery attempt 1; SIGNOFF FAIL on levels and record; power 170.312 mW
recovery2_slice_base,dir_slice,sign-off,10,65.78,0,9.53,0,0,4474.7,28370,hold recovery attempt 2; SIGNOFF PASS; power 35.078 mW
recovery2_top_base,dir_top,sign-off,10,72.06,0,9.37,0,0,6358.9,42965,hold recovery attempt 2; SIGNOFF PASS; own checks failed: flat skew 116.6 ps and flat hold -7.5 ps
release12_slice_base,dir_slice,release sign-off,10,48.37,0,9.14,0,0,4485.7,28441,make signoff from a clean checkout of 947c9de; SIGNOFF PASS under --release; hold buffers 375
release12_top_base,dir_top,release sign-off,10,104.44,0,7.76,0,0,6430.9,43648,make signoff from a clean checkout of 947c9de; SIGNOFF PASS under --release; hold buffers 1294
release12_slice_eco940,dir_slice,release sign-off 940 MHz,10,50.29,0,9.14,0,0,4485.7,28441,make signoff from a clean checkout of 947c9de; SIGNOFF PASS under --release; 140 Vt swaps
release12_top_eco940,dir_top,release sign-off 940 MHz,10,67.5,0,7.76,0,0,6430.9,43648,make signoff from a clean checkout of 947c9de; SIGNOFF PASS under --release; make signoff: every step passed
bin1000_read_slice_base,dir_slice,read at 1.000 ns,10,-70.2,-841.2,10.1,0,0,4485.7,28441,make read-bin1000 on release 1.2's base layout; 39 endpoints miss with 482 cells on their paths
bin1000_read_slice_eco940,dir_slice,read at 1.000 ns,10,-13.9,-309.6,10.1,0,0,4485.7,28441,make read-bin1000 on the 940 MHz layout; 33 endpoints miss with 423 cells; 48 within 20 ps with 519
bin1000_read_top_base,dir_top,read at 1.000 ns,10,-14.2,-56.0,7.3,0,0,6430.9,43648,make read-bin1000 on release 1.2's base layout; 4 endpoints miss with 35 cells
bin1000_read_top_eco940,dir_top,read at 1.000 ns,10,-5.1,-16.4,7.3,0,0,6430.9,43648,make read-bin1000 on the 940 MHz layout; 4 endpoints miss; 9 within 20 ps with 88 cells
bin1000_round2_t30_slice,dir_slice,ECO round 2 trial,10,23.3,0,10.1,0,0,4485.7,28441,target 30 ps: 660 swaps; 3 endpoints with no cell left; 800 touched with round 1 (2.81%); not taken
bin1000_round2_t15_slice,dir_slice,ECO round 2 trial,10,15.1,0,10.1,0,0,4485.7,28441,target 15 ps: 389 swaps; 529 touched with round 1 (1.86%); not taken
bin1000_round2_slice,dir_slice,ECO round 2,10,20.0,0,10.1,0,0,4485.7,28441,target 20 ps: 478 swaps; 618 touched with round 1 (2.17%); equivalent to the frozen RTL
bin1000_round2_top,dir_top,ECO round 2,10,20.1,0,7.3,0,0,6430.9,43648,target 20 ps against the 1.0 GHz slice views: 13 swaps; 14 touched with round 1 (0.03%); equivalent
signoff_slice_bin1000,dir_slice,sign-off 1.0 GHz,10,21.54,0,9.14,0,0,4485.7,28441,SIGNOFF PASS recorded with --record; power 37.262 mW; IR 0.53%
signoff_top_bin1000,dir_top,sign-off 1.0 GHz,10,30.75,0,7.76,0,0,6430.9,43648,SIGNOFF PASS recorded with --record; power 181.243 mW; IR 1.65%; flat +20.4 / +7.0 ps
release13_slice_bin1000,dir_slice,release sign-off 1.0 GHz,10,21.54,0,9.14,0,0,4485.7,28441,make signoff from a clean checkout of afaef2b; SIGNOFF PASS under --release; 618 Vt swaps with round 1
release13_top_bin1000,dir_top,release sign-off 1.0 GHz,10,30.75,0,7.76,0,0,6430.9,43648,make signoff from a clean checkout of afaef2b; SIGNOFF PASS under --release on all six runs; make signoff: every step passed
retire_attempt1_bin1000,dir_slice,way retirement patch 1.0 GHz,10,-323.07,,10.1,0,not routed again,,,masks after the stage 1 registers and cells at their neighbours' centre; repair to 0 ps changed 2542 cells; not kept
retire_attempt2_bin1000,dir_slice,way retirement repair 1.0 GHz,10,4.2,0,10.1,0,0,,,masks merged into the gates before stage 1 and cells at their registers; before repair -54.2 ps; 90 cells changed
retire_base,dir_slice,way retirement repair 900 MHz,10,6.6,0,10.1,0,0,4507.7,28652,patch 303 cells and 21 scan buffers; 12 cells changed by the repair; touched 455 (1.60%)
retire_eco940,dir_slice,way retirement repair 940 MHz,10,6.3,0,10.1,0,0,4508.0,28651,13 cells changed by the repair; touched 454 (1.60%)
retire_bin1000,dir_slice,way retirement repair 1.0 GHz,10,5.0,0,10.1,0,0,4508.4,28651,104 cells changed by the repair; touched 535 (1.88%); 4.00% against release 1.2's base with both rounds
signoff_slice_retire_base,dir_slice,sign-off 900 MHz,10,13.74,0,9.16,0,0,4507.7,28652,make signoff with --record from a clean checkout of a49df6f; SIGNOFF PASS; power 35.112 mW
signoff_slice_retire_eco940,dir_slice,sign-off 940 MHz,10,9.84,0,9.64,0,0,4508.0,28651,make signoff with --record; SIGNOFF PASS; power 35.944 mW
signoff_slice_retire_bin1000,dir_slice,sign-off 1.0 GHz,10,7.64,0,9.31,0,0,4508.4,28651,make signoff with --record; SIGNOFF PASS; power 37.285 mW
signoff_top_retire_base,dir_top,sign-off 900 MHz,10,104.4,0,7.8,0,0,6430.9,43648,make signoff with --record; SIGNOFF PASS; power 170.252 mW with the patched slices
signoff_top_retire_eco940,dir_top,sign-off 940 MHz,10,67.5,0,7.8,0,0,6430.9,43648,make signoff with --record; SIGNOFF PASS; power 174.543 mW
signoff_top_retire_bin1000,dir_top,sign-off 1.0 GHz,10,30.7,0,7.8,0,0,6430.9,43648,make signoff with --record; SIGNOFF PASS; power 181.335 mW; flat +4.8 / +7.0 ps
release14_slice_base,dir_slice,release sign-off 900 MHz,10,13.74,0,9.16,0,0,4507.7,28652,make signoff from a clean checkout of 95849f9; SIGNOFF PASS under --release; way retirement patched; layouts byte for byte those of the --record run
release14_top_bin1000,dir_top,release sign-off 1.0 GHz,10,30.75,0,7.76,0,0,6430.9,43648,make signoff from a clean checkout of 95849f9; SIGNOFF PASS under --release on all six runs; make signoff: every step passed
spares_sites_first,dir_slice,spare islands,10,,,,,,,,site picker with farthest register first; 7 of 40 islands piled up by a register in the SRAM channel; not kept
spares_sites_settled,dir_slice,spare islands,10,,,,,,,,site picker leaves a register that a new island brings under 1 um closer; 40 islands reach every register within 20.8 um (top: 60 within 16.5 um)
spares_insert_bin1000,dir_slice,spare insertion 1.0 GHz,10,7.61,0,9.64,0,0,4570.2,29251,600 spare cells in 40 islands; no functional instance changed; 101 nets rerouted; sign-off timing as release 1.4 within 0.4 ps
spares_insert_top_bin1000,dir_top,spare insertion 1.0 GHz,10,30.75,0,7.76,0,0,6523.6,44548,900 spare cells in 60 islands; no functional instance changed; 186 nets rerouted
metal_trial_bin1000,dir_slice,metal-only trial 1.0 GHz,10,7.60,0,9.64,0,0,4570.2,29251,spare BUFx4 splits net1615 and two spare BUFx2 lengthen a hold path (12.2 to 40.1 ps at FF); metal-only check and sign-off frozen base_layers pass; not shipped
release15_record,dir_slice,release record run,10,13.76,0,9.44,0,0,4569.5,29252,make signoff SIGNOFF_FLAGS=--record from a clean checkout of 4bc9f72; six runs SIGNOFF PASS; make signoff: every step passed in 2 h 42 min; layouts of release 1.4 byte for byte
release15_slice_base,dir_slice,release sign-off 900 MHz,10,13.76,0,9.44,0,0,4569.5,29252,signoff run --release beside the project on the recorded build; SIGNOFF PASS (30); spares 600 cells in 40 islands
release15_top_bin1000,dir_top,release sign-off 1.0 GHz,10,30.75,0,7.76,0,0,6523.6,44548,signoff run --release on all six runs SIGNOFF PASS (slice 30/30/30, top 30/31/31); lock and record pass in each
flow_r15rtl_slice,dir_slice,flow to spares (release 1.5 RTL),10,40.90,0,,0,0,,,release 1.5's RTL through the flow that synthesizes the slice; flow extraction setup at 900 MHz; 940 MHz +50.2 and 1.0 GHz +15.7 ps; hold not kept
flow_r15rtl_top,dir_top,flow to spares (release 1.5 RTL),10,116.45,0,,0,0,,,as above; 940 MHz +76.8 and 1.0 GHz +20.1 ps
flow_snapshot_top,dir_top,flow to 1.0 GHz round (changed RTL snapshot),10,105.28,0,6.33,0,0,5665.2,33811,snapshot of the engine change before its last edits; 940 MHz +58.4 and 1.0 GHz +20.9 ps; stopped once: the top's 940 MHz round started before its slice views (dependency added)
flow_mends_slice,dir_slice,flow to spares,10,37.52,0,8.63,0,0,,25780,changed RTL; flow extraction; 940 MHz +50.0 and 1.0 GHz +10.5 ps after 331 and 465 Vt swaps
flow_mends_top,dir_top,flow to spares,10,80.67,0,8.91,0,0,,31954,changed RTL; flow extraction; 940 MHz +50.8 and 1.0 GHz +20.0 ps after 4 and 64 Vt swaps
signoff_mends_top_base_1,dir_top,sign-off 900 MHz,10,,,,,,,,FAIL crossings: reset pins to u_reset.link_reset_n in func mode through the bypass muxes' consensus terms (new mapping); listed with its reason; make signoff started again
signoff_mends_slice_base,dir_slice,sign-off 900 MHz,10,34.64,0,8.93,0,0,4666.3,29818,make signoff --record at 981308a; SIGNOFF PASS (29); utilization 55.34% fails the own level-figures check; 35.853 mW
signoff_mends_top_base,dir_top,sign-off 900 MHz,10,88.40,0,5.68,0,0,6889.5,48055,SIGNOFF PASS (29); 173.719 mW with slices; 1459 hold buffers
signoff_mends_slice_eco940,dir_slice,sign-off 940 MHz,10,48.60,0,8.93,0,0,4666.3,29818,SIGNOFF PASS (29); 331 swaps (1.13%); 36.720 mW
signoff_mends_top_eco940,dir_top,sign-off 940 MHz,10,61.90,0,5.68,0,0,6889.5,48055,SIGNOFF PASS (30); 4 swaps; 178.172 mW
signoff_mends_slice_bin1000,dir_slice,sign-off 1.0 GHz,10,16.00,0,8.93,0,0,4666.3,29818,SIGNOFF PASS (29); 796 swaps over both rounds (2.72%); 38.115 mW
signoff_mends_top_bin1000,dir_top,sign-off 1.0 GHz,10,28.80,0,5.68,0,0,6889.5,48055,SIGNOFF PASS (30); 68 swaps (0.14%); 185.212 mW
cts_gates_r16_placement,dir_slice,clock tree (mends' placement),10,40.89,0,10.11,,,,,clock gates free: 457 clock buffers; gates 172.6 um2 (ICGx4DC to ICGx8DC); stage added 208 um2
cts_gates_r16_small,dir_slice,clock tree (mends' placement),10,35.38,0,10.21,,,,,clock gates ICGx3 at most: 323 clock buffers; gates 73.4 um2; stage added 77 um2; skew 12.8 ps
cts_gates_r15_placement,dir_slice,clock tree (release 1.5 placement),10,43.03,0,10.07,,,,,clock gates free: 354 clock buffers; gates 93.3 um2; with ICGx3 at most 370 buffers
cts_gates_notiming,dir_slice,clock tree (mends' placement),10,,,,,,,,built with -no_timing: 201 gates ICGx8DC; the gate sizes follow the builder's balancing
cts_slew45,dir_slice,clock tree (new placement),10,,,,,,,,slew aim 45 ps: 223 clock buffers; at FF with default activity the clock group drew 12% less but sequential 6% and combinational 12% more; not kept
flow_gates_slice,dir_slice,flow to 1.0 GHz round,10,29.19,0,9.76,0,0,,,clock gates ICGx3 at most; utilization 54.78%; 1.0 GHz round -14.7 ps at s1_hit[6] with nothing left to swap (867 swaps)
flow_derate12_vt,dir_slice,flow to 1.0 GHz round,10,,,,0,0,,,read cones repaired 12% slower with Vt swaps: 1.0 GHz -22.8 ps; 124 swaps; two endpoints all SLVT
flow_late_hit,dir_slice,flow to 1.0 GHz round,10,40.61,0,9.65,0,0,,,s1_hit registers one clock buffer later: 1.0 GHz +6.0 ps (sign-off +12.7); 583 swaps; top then 1922 hold buffers; not kept
flow_no_late_hit_top,dir_top,flow to final,10,,,,0,0,,,clock gates ICGx3 at most and no late clock: top 1281 hold buffers
flow_hoist_sram,dir_slice,flow to 1.0 GHz round,10,19.83,0,10.25,0,0,,,SRAM clock pins moved up past their own buffer: 940 MHz -27.1 ps before round 1; 1.0 GHz +1.3 ps on 883 swaps (3.0%); not kept
flow_derate12_size,dir_slice,flow to 1.0 GHz round,10,53.49,0,8.05,0,0,,,read cones repaired 12% slower by size and buffers: 1.0 GHz -6.9 ps; 768 swaps
flow_derate18_size,dir_slice,flow to 1.0 GHz round,10,38.55,0,7.65,0,0,,,read cones 18% slower: 1.0 GHz +2.9 ps; 830 swaps
flow_derate25_size,dir_slice,flow to 1.0 GHz round,10,53.32,0,6.49,0,0,,,read cones 25% slower (kept): 1.0 GHz +6.2 ps (sign-off +12.5); 679 swaps (2.34%); utilization 54.73%; top 1667 hold buffers
