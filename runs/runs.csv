run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,vdsp_lane,synthesis,77035,3.1,,,,,11989.9,first_synthesis.rst
first_synthesis,vdsp_top,synthesis,43318,2.6,,,,,7397.7,first_synthesis.rst
