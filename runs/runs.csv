run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,vdsp_lane,synthesis,77035,3.1,,,,,11989.9,first_synthesis.rst
first_synthesis,vdsp_top,synthesis,43318,2.6,,,,,7397.7,first_synthesis.rst
2026-12-23_placement_first,vdsp_lane,synthesis,77035,3.1,,,,,11989.9,2026-12-23_placement.rst
2026-12-23_placement_first,vdsp_lane,placement,86832,32.8,0.0,18.4,,,14101.4,2026-12-23_placement.rst
2026-12-23_placement_first,vdsp_top,synthesis,43568,1.7,,,,,7403.1,2026-12-23_placement.rst
2026-12-23_placement_first,vdsp_top,placement,61642,-62.0,-1588.0,16.6,,,10259.5,2026-12-23_placement.rst
2026-12-23_placement_first,vdsp_top,global route,61642,-62.0,-1588.0,16.6,2,,10259.5,2026-12-23_placement.rst
2026-12-23_placement,vdsp_lane,synthesis,77035,3.1,,,,,11989.9,2026-12-23_placement.rst
2026-12-23_placement,vdsp_lane,placement,86832,32.8,0.0,18.4,,,14101.4,2026-12-23_placement.rst
2026-12-23_placement,vdsp_top,synthesis,47245,2.3,,,,,7986.0,2026-12-23_placement.rst
2026-12-23_placement,vdsp_top,placement,65805,-50.3,-636.8,10.3,,,11051.9,2026-12-23_placement.rst
2026-12-23_placement,vdsp_top,global route,65805,-50.3,-636.8,10.3,33,,11051.9,2026-12-23_placement.rst
2026-12-23_top_timing,vdsp_lane,synthesis,77035,3.1,,,,,11989.9,2026-12-23_top_timing.rst
2026-12-23_top_timing,vdsp_lane,placement,86832,32.8,0.0,18.4,,,14101.4,2026-12-23_top_timing.rst
2026-12-23_top_timing,vdsp_top,synthesis,47245,2.3,,,,,7986.0,2026-12-23_top_timing.rst
2026-12-23_top_timing,vdsp_top,placement,71172,52.2,0.0,19.6,,,11907.2,2026-12-23_top_timing.rst
2026-12-23_top_timing,vdsp_top,global route,71172,-158.1,-6938.3,19.3,0,,11907.2,2026-12-23_top_timing.rst
2026-12-23_first_pass,vdsp_lane,synthesis,77051,,,,,,15659.1,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_lane,placement,86723,37.8,0.0,17.9,,,14210.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_lane,clock tree,95490,30.5,0.0,9.8,,,15083.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_lane,global route,97528,22.7,0.0,10.0,0,,15243.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_lane,routed ECO,97528,30.5,0.0,6.0,0,0,15243.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_top,synthesis,49307,,,,,,,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_top,placement,71573,30.3,0.0,18.3,,,12089.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_top,clock tree,84430,-3.8,-47.7,-51.2,,,13092.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_top,global route,118061,-56.2,-10838.3,10.0,0,,15890.0,2026-12-23_first_pass.rst
2026-12-23_first_pass,vdsp_top,routed ECO,118284,-13.0,-216.5,0.9,0,0,15900.0,2026-12-23_first_pass.rst
2026-12-24_top_signoff,vdsp_top,placement,71573,30.3,0.0,18.3,,,,2026-12-24_top_signoff.rst
2026-12-24_top_signoff,vdsp_top,clock tree,84654,-3.8,-47.7,-51.2,,,,2026-12-24_top_signoff.rst
2026-12-24_top_signoff,vdsp_top,shift hold,90280,,,10.0,,,,2026-12-24_top_signoff.rst
2026-12-24_top_signoff,vdsp_top,global route,119451,-63.9,-7993.8,10.3,0,,,2026-12-24_top_signoff.rst
2026-12-24_top_signoff,vdsp_top,routed ECO,122144,-8.5,-90.8,0.9,0,0,15831.0,2026-12-24_top_signoff.rst
2026-12-24_lane_grid_top_tree,vdsp_lane,placement,87453,39.3,0.0,17.8,,,14234.7,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_lane,clock tree,95278,34.0,0.0,10.0,,,14985.8,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_lane,global route,97739,30.7,0.0,10.0,,,15228.8,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_lane,routed ECO,97740,19.9,0.0,5.0,,0,15228.9,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_top,placement,70594,77.5,0.0,13.9,,,11774.8,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_top,clock tree,81997,1.3,0.0,-35.7,,,12599.5,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_top,shift hold,,,,10.0,,,,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_top,global route,113396,-15.2,-627.7,-38.1,,,15322.7,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_grid_top_tree,vdsp_top,routed ECO,114282,-25.1,-405.8,4.9,,0,15387.2,2026-12-24_lane_grid_top_tree.rst
2026-12-24_lane_hops,vdsp_top,global route,,3.4,0.0,-39.1,2,,,2026-12-24_lane_hops.rst
2026-12-24_lane_hops,vdsp_top,routed ECO,111894,-21.1,-651.1,5.1,,0,,2026-12-24_lane_hops.rst
2026-12-25_top_grid,vdsp_top,placement,,43.8,0.0,13.4,,,,2026-12-25_top_grid.rst
2026-12-25_top_grid,vdsp_top,clock tree,,-108.3,-1191.8,-13.2,,,,2026-12-25_top_grid.rst
2026-12-25_top_grid,vdsp_top,shift hold,,,,10.0,,,,2026-12-25_top_grid.rst
2026-12-25_top_grid,vdsp_top,global route,,-32.1,-2769.2,0.1,4,,,2026-12-25_top_grid.rst
2026-12-25_top_grid,vdsp_top,routed ECO,117776,-24.4,-1506.8,4.6,,0,,2026-12-25_top_grid.rst
2026-12-26_reset_layout,vdsp_lane,placement,,47.2,0.0,13.9,,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_lane,clock tree,,32.0,0.0,10.0,,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_lane,global route,,29.8,0.0,10.0,0,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_lane,routed ECO,,28.5,0.0,5.9,,0,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_top,placement,,36.6,0.0,15.4,,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_top,clock tree,,0.0,0.0,-87.1,,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_top,shift hold,,,,10.0,,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_top,global route,,-63.7,-8934.2,-18.0,0,,,2026-12-26_reset_layout.rst
2026-12-26_reset_layout,vdsp_top,routed ECO,,-56.5,-4802.0,5.1,,0,,2026-12-26_reset_layout.rst
2026-12-26_host_window,vdsp_top,global route,,-82.2,-7384.9,0.7,0,,,2026-12-26_host_window.rst
2026-12-26_host_window,vdsp_top,routed ECO,126924,-16.6,-374.1,5.5,,0,,2026-12-26_host_window.rst
