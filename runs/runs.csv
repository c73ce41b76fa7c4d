run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
bow_slice-first-synthesis,938bb0b,bow_slice,synth,,,,,,2290.3,16175 cells (14936 logic) at EB_DEPTH 12; 2549.0 um2 after scan; EB_DEPTH 8: 15213; 14: 16562
bow_slice-synthesis-hierarchy,938bb0b+,bow_slice,place,0.0787,0.0,0.0203,0.099,,2505.3,units kept through mapping (kept): 16083 cells
bow_slice-synthesis-hierarchy,938bb0b+,bow_slice,place,0.0681,0.0,0.0203,0.099,,2454.4,flat synthesis: 15116 cells; not kept
bow_slice-first-placement,938bb0b,bow_slice,place,0.0406,0.0,0.0203,0.099,,2516.5,worst map -> u_dbi.data; ideal clocks
bow_slice-first-placement,938bb0b,bow_slice,place,-0.0237,-0.5712,0.0203,0.099,,2633.1,SDC with cfg_ at 470 ps: 45 cfg_ endpoints fail
pisgah_bow-first-floorplan,9a94923+,pisgah_bow,place,-0.0981,-0.1040,0.0566,0.098,,1924.8,partition views 47.088x94.176; die 104.868x414.990; netlist parameters stripped by hand
bow_slice-depth-14,7ec7913,bow_slice,place,0.0202,0.0,0.0203,0.099,,2637.1,EB_DEPTH 14 and registered cfg_ inputs: 16651 cells; die 47.952x95.904
pisgah_bow-depth-14,7ec7913,pisgah_bow,place,-0.0048,-0.0048,0.0582,0.099,,1914.6,packet CRC over two cycles; worst scan_out[12] from partition 3 in func mode; die 105.732x423.360
pisgah_bow-sent-binary,0908670,pisgah_bow,place,-0.0012,-0.0012,0.0587,0.099,,1914.6,sent position decoded a cycle early; worst scan_out[12] from partition 3 in func mode (-26.2 ps before on u_fifo_ctrl.dropped)
