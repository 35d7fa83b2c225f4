run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
trial_synthesis_c40,synthesis,e56674f,,,,,,569894,43285,column count 40
trial_synthesis_c32,synthesis,e56674f,,,,,,491243,36384,column count 32 chosen
