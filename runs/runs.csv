run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice_place_1,2026-12-22,hjp_slice,placed and repaired,-100.8,-301.7,13.2,not run,not run,4689,slice_place_1.rst
slice_place_2,2026-12-22,hjp_slice,placed and repaired,-100.8,-301.7,13.2,not run,not run,4689,slice_place_1.rst
