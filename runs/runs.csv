run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
trial_synthesis_c40,synthesis,e56674f,,,,,,569894,43285,column count 40
trial_synthesis_c32,synthesis,e56674f,,,,,,491243,36384,column count 32 chosen
placement_c32,detailed placement,43d20a4,-0.345,-28.721,-0.672,4630,,499711,36384,ideal clocks; overflow from one global route of the placement
placement_blockage,clock tree,00b3a4b,-0.026,-0.039,0.000,858,,492167,,south band 40% during global placement; placed WNS -0.062; post-tree figures with placement parasitics
