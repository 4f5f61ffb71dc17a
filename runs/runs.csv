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
