run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
trial_synthesis_c40,synthesis,e56674f,,,,,,569894,43285,column count 40
trial_synthesis_c32,synthesis,e56674f,,,,,,491243,36384,column count 32 chosen
placement_c32,detailed placement,43d20a4,-0.345,-28.721,-0.672,4630,,499711,36384,ideal clocks; overflow from one global route of the placement
placement_blockage,clock tree,00b3a4b,-0.026,-0.039,0.000,858,,492167,,south band 40% during global placement; placed WNS -0.062; post-tree figures with placement parasitics
global_route_first,global route,dd811c9,,,,1060,,,,test pins over the west edge bank and gap region adjustment
global_route_pins,global route,e3165b8,,,,294,,,,test pins beside the channel
global_route_c32,global route,e3165b8,-0.460,-23.795,0.000,0,,,,region adjustment dropped; setup with global-route parasitics
signoff_first,signoff,e3165b8,-0.979,,0.000,0,34873,556774,35885,whole run; minimum-area faults from extraction in the final session
signoff_eco_first,signoff,89990d3,-0.123,,-0.015,0,,,,ECO with wire-load estimates; --only slack electrical clocks routing antenna
signoff_second,signoff,d4bb291,-0.281,,0.042,0,0,562930,36569,ring reset fix; ECO on nominal parasitics; DRC and LVS clean
signoff_final,signoff,727fd18,0.021,,0.062,0,0,563239,36594,SIGNOFF OPEN; clocks and electrical open; RTL d4bb291
signoff_ports_a,signoff,2cdc3ed,0.007,,0.032,0,0,557237,36632,port cells at macro pins and clock tree steps; electrical failed on one 300.5 fF load
signoff_ports_b,final,49cde33,-0.412,-1.275,0.000,0,,557307,,ECO loads to 80%; flow's slow extraction; not taken to sign-off
signoff_ports_c,signoff,797a84d,0.218,,0.071,0,0,561188,36822,clean clone of c373523; SIGNOFF PASS; clock report skew 0.365 ns
signoff_ports_d,signoff,7084053,0.200,,0.063,0,0,559173,36676,clean clone; SIGNOFF PASS; own checks 7 of 7
release_rehearsal,signoff,d321d9c,0.160,,0.071,0,0,565050,36758,clone of d321d9c; make stopped once in detailed routing and restarted in the same clone; SIGNOFF PASS; clock report SRAM +0.162 ns failed
release_1_0,signoff,c99b18f,0.179,,0.070,0,0,564957,36741,fresh clone with empty build; SIGNOFF PASS 29 passed; own checks 8 of 8; release 1.0
release_1_0_clone,signoff,7986f0c,0.179,,0.070,0,0,564957,36741,fresh clone with the release run's build folder; extraction to hand-off rebuilt; SIGNOFF PASS 29 passed; own checks 8 of 8; release 1.0
power_a,signoff,0285c98,0.155,,0.035,0,0,546624,36671,working build; gates and leaves sized to loads; 22.54 mW; SIGNOFF FAIL on record only; clock report insertion 2.083 skew 0.520 failed
power_b,signoff,0285c98,,,,0,,572645,,working build with the 1.0 tree; 27.75 mW; clock report skew 0.404 failed; stopped in DRC
power_c1,signoff,34457b5,0.027,,,0,,558302,,working build; 24.58 mW; clock pin slew 167.7 ps and clock report skew 0.364 failed; stopped in DRC
power_c2,signoff,34457b5,-0.326,,,0,,573969,,working build with the 1.0 tree; 28.29 mW; setup failed; clock report passed; stopped in DRC
power_c1_v2,signoff,34457b5,0.002,,,0,,558617,,ECO round of C1 with the far-leaf and slow-pin buffers of 7b54655 but buffered setup repair; clock report passed; clock pin slew met; stopped after the command
power_c1b,signoff,7b54655,0.030,,0.037,0,0,558195,36966,ECO round of C1 without setup buffering; 24.61 mW; SIGNOFF FAIL on record only; own checks 7 of 8; record run SIGNOFF PASS committed as bd113ca
release_1_1,signoff,bd113ca,0.030,,0.037,0,0,558195,36966,fresh clone with empty build; SIGNOFF PASS 29 passed incl. record and goals; own checks 8 of 8; 24.61 mW; release 1.1
rel12_attempt1,route,,,,,0,,,,working copy; tree-stage moves of branch roots on placement parasitics; routed spread before the ECO round 0.631 ns; clock report skew 0.355 slow 0.227 fast and insertion 2.033 failed
rel12_attempt2,route,,,,,0,,,,working copy; ECO moves within the gated trees as well; clock report skew 1.148 ns at slow (subtree buffers on a 1x gate output) failed
rel12_attempt3,route,,,,,0,,,,working copy; ECO moves to nets of 8x and 16x drivers only; clock report skew 0.396 slow 0.190 fast failed
rel12_first_build,signoff,015da35,-0.095,,0.072,0,,,,spare cells and the ECO round of 1.1; skew 0.314 slow 0.201 fast; insertion 2.012 failed; macro pin slew failed; timing clocks and electrical only
rel12_build5,signoff,b45cc86,-0.074,,-0.131,0,,,,late leaves moved to the earliest net; skew 0.426 and insertion 2.023 failed; setup and hold failed; timing clocks and electrical only
rel12_build6,route,,,,,0,,,,working copy; whole-branch moves and gate buffers towards 1.90 ns; skew 0.326 insertion 1.996; flow WNS -0.157 on its own extraction; sign-off command not run
rel12_build7,signoff,,0.062,,0.048,0,,574604,,working copy; late buffers below a branch without a net move in its place; skew 0.235 slow 0.162 fast insertion 1.905; timing clocks and electrical only
rel12_build8,signoff,,0.081,,0.046,0,,575330,,working copy; gate target 1.95 ns; skew 0.246 slow 0.165 fast; timing clocks and electrical only
rel12_candidate,signoff,c8f09d6,0.257,,0.042,0,0,575455,37766,record run on the candidate's build; SIGNOFF PASS 29 passed; own checks 8 of 8; 24.87 mW; skew 0.240 slow 0.166 fast; record committed as 287f6c7
rel12_peak,power,c8f09d6,,,,,,,,make peak_power on the candidate's database; forward pass 62.96 mW typ and 77.62 mW fast (58.80 mA per rail); steady rows 29.22 and 35.87 mW; drop 0.117% at fast
release_1_2,signoff,287f6c7,0.257,,0.042,0,0,575455,37766,fresh clone with empty build; SIGNOFF PASS 30 passed incl. record and goals; own checks 8 of 8; 24.87 mW; skew 0.240 slow 0.166 fast; views equal to the candidate's; first release of 1.2, clock pin slew 147.7 ps; made again as release_1_2_second
rel12_cts_legal,signoff,fba02b1,0.282,,-0.012,0,0,574243,37680,working build from the tree stage; crossings judged on legal places; clock pin slew 74.4 ps; skew 0.370 slow 0.181 fast; SIGNOFF FAIL on hold at fast (edge bank 0 address); reverted in 95d4e94
rel12_candidate2,signoff,7d5e3d0,0.262,,0.034,0,0,575462,37764,record run on the second candidate's build (ECO from the first candidate's routed database); ECO clock pin slew threshold 0.15 ns at slow; SIGNOFF PASS 29 passed; own checks 8 of 8; 24.86 mW; clock pin slew 59.3 ps; skew 0.246 slow 0.166 fast; record committed as 9bc6a04
rel12_peak2,power,7d5e3d0,,,,,,,,make peak_power on the second candidate's database; forward pass 62.96 mW typ and 77.62 mW fast (58.80 mA per rail); steady rows 29.21 and 35.86 mW; drop 0.117% at fast
release_1_2_second,signoff,9bc6a04,0.262,,0.034,0,0,575462,37764,fresh clone with empty build; SIGNOFF PASS 30 passed incl. record and goals; own checks 8 of 8; 24.86 mW; clock pin slew 59.3 ps; skew 0.246 slow 0.166 fast; views equal to the second candidate's; release 1.2
rel13_map1,eco route,,-0.383,-0.572,0.013,,3,575462,37764,release 1.3 mapping 1 on 1.2's database: old label value ORed with the overflow pop in back-end spare group 4 with 1x drivers; flow extraction; worst at label_data[37]; router 3 violations; one tie net hand-edited; not kept; its table and scripts were not committed in this form
rel13_map2,eco route,,-0.167,-0.221,,,1,575462,37764,mapping 2: the same with 4x drivers back from groups 4 and 3; flow extraction; worst at label_data[36]; one spacing pair with a held tie net; sign-off routing check passed; not kept
rel13_map3,eco route,bd9ce81,-0.017,-0.017,,,0,575462,37764,mapping 3 kept: o21ai A inputs of label_data[35:37] masked by the pop (+1.04 to +1.07 ns there) and bit 34 ORed with group 4's inv4 (+0.205 ns); flow worst is 1.2's own -0.017 ns at the pointer read gate; two spacing pairs with held nets; sign-off routing check passed
rel13_candidate,signoff,d0055cf,0.251,,0.034,,0,575462,37764,signoff run signoff/sld_eco.toml --record on the candidate's build; SIGNOFF PASS 31 passed incl. frozen (0 cells added removed resized moved; Via3 to TopMetal2 unchanged; 22 nets rerouted) equiv rtl drc lvs faults goals; 24.857 mW; skew 0.246 slow
rel13_second,signoff,d0055cf,0.251,,0.034,,0,575462,37764,second make signoff on the candidate's build (design of d0055cf); nothing rebuilt; SIGNOFF PASS sld 30 passed and sld_eco 32 passed incl. record; own checks 16 of 16; base GDS SHA-256 equal to 1.2's
release_1_3,signoff,d0055cf,0.251,,0.034,,0,575462,37764,fresh clone with empty build; base rebuilt to 1.2's GDS SHA-256; SIGNOFF PASS sld 30 passed and sld_eco 32 passed incl. record frozen faults and goals; own checks 16 of 16; 107 min; change's hand-off views equal to the candidate's; release 1.3
recursion_bench,mutants,f6a6f55,,,,,,,,signoff run --only design bench coverage mutants with the recursion bench as extra bench; mutants 29 of 30 with all benches (93.3% locked bench alone); control 20 of 20; lines 100% branches 99.6%
grade150_base13,signoff timing,bbac3d5,-0.342,-17.76,0.034,,,,,1.3's base database timed at 6.666 ns by signoff --only timing; 154 endpoints miss (add-compare-select 130 argmin 15 fit divider 9)
run_a_150,signoff,ca3fa33,0.348,,0.030,0,0,588294,37723,first 2.0 layout: new add-compare-select and argmin; 1.3 tree and ECO rules; flow Liberty of the kit; sld_150 setup +0.348 ns 27.05 mW; sld +0.952 ns 24.92 mW; electrical fails on one BIST input slew of code bank 0 (0.758 ns against 0.595 ns)
run_b_150,signoff,2a0c94f,-0.098,-0.166,-0.025,0,0,585126,37723,tree balanced at its stage (100 balance buffers) and ECO round on the tree's own mean (11 clock buffers); flow times with sign-off's Liberty; margins 0.10 and 0.15 ns; 2 setup endpoints and one hold endpoint miss; sld_150 28.27 mW and sld 26.03 mW; register skew 0.337 ns at slow
run_c_150,signoff,0a3d8ee,0.088,,0.040,0,0,586556,37723,tree of 1ed6489 (tree stage 0.192 ns on placement parasitics) and ECO round with no clock buffer; margins 0.20 0.25 0.08 ns; closing round; sld SIGNOFF PASS +0.692 ns 25.83 mW; sld_150 fails its +0.10 ns goal on one long wire (NAND2 driving 317 fF over 548 um) at +0.088 ns; skew 0.212 ns slow
run_d_150,signoff,3cd14b6,0.282,,0.051,0,0,586632,37723,closing round buffers single-load data wires over 200 um; record runs SIGNOFF PASS sld (+0.886 ns 25.83 mW) and sld_150 (+0.282 ns 28.05 mW); own checks pass but the hand-off check (50 unconstrained scan data pins behind spare flip-flops in func); flow timing equal to sign-off on the worst paths
release_2_0,signoff,3cd14b6,0.282,,0.051,0,0,586632,37723,make signoff on a fresh clone with an empty build; 64 min; SIGNOFF PASS sld (+0.886 ns 25.83 mW) and sld_150 (+0.282 ns 28.05 mW) incl. record and goals; own checks 8 passed 1 failed (hand-off check: 50 scan data pins behind spare flip-flops unconstrained in func); views bit for bit the candidate's
run_e_2_1,signoff,99b8ae3,0.189,,0.052,0,0,588287,37640,candidate of 2.1: row order mend, core reset into the ring through one register, spare gates from their first flip-flop; record runs SIGNOFF PASS sld (+0.793 ns 24.13 mW) and sld_150 (+0.189 ns 26.19 mW); own checks pass, hand-off check 125 of 125; locked ring reset sweep open (1768 of 5384 cases, earlier rule)
release_2_1,signoff,99b8ae3,0.189,,0.052,0,0,588287,37640,make signoff on a fresh clone with an empty build; 117 min beside other runs; SIGNOFF PASS sld (+0.793 ns 24.13 mW) and sld_150 (+0.189 ns 26.19 mW) incl. record and goals; own checks 10 passed 0 failed 1 open (locked ring reset sweep, listed); views bit for bit the candidate's
locked_sweep_2_1,signoff,03daafb,0.189,,0.052,0,0,588287,37640,locked ring reset sweep on the rule of 2.1 taken; make signoff on a fresh clone with an empty build; 114 min; SIGNOFF PASS sld (+0.793 ns 24.13 mW) and sld_150 (+0.189 ns 26.19 mW) incl. record; own checks 11 passed 0 failed; views bit for bit release 2.1's
macro_antennas_2_1,signoff,f00d717,0.189,,0.052,0,0,588287,37640,release 2.1 rebuilt bit for bit; stricter antenna deck with the SRAMs' contents: 5 gates over 200 and the gate behind code bank 1 A_BIST_ADDR[0] at 243.2 (check fails)
diodes_c4e1832,signoff,c4e1832,0.140,,0.054,0,0,594162,37640,trial of diodes at macro pins and loads; SIGNOFF PASS sld (+0.744 ns 24.18 mW) and sld_150 (+0.140 ns 26.25 mW); stricter antenna deck clean; clock report failed (skew 0.308 ns; SRAM +0.223 ns) after the diodes moved 130 clock buffers
diodes_6539943,global route,6539943,,,,,,,37640,release run stopped at the end of global route: antenna repair moved a read data register more than 25 um from its diode
release_2_2,signoff,da17055,0.175,,0.059,0,0,594082,37640,make signoff with SIGNOFF_RECORD=1 on a fresh clone with an empty build; 73 min; SIGNOFF PASS sld (+0.779 ns 24.15 mW) and sld_150 (+0.175 ns 26.21 mW); own checks 11 passed 1 failed (clock report: clk skew 0.2504 ns at slow; listed); stricter antenna deck clean
eco_gates_trial,signoff,0ad631f,0.756,,0.057,0,0,594029,37640,ECO round with late clock gates from 2.2's detailed route database; spare_code_unit_1_gate_0 moved to clknet_leaf_24_clk; clock report PASS (clk skew 0.216 ns at slow); stricter antenna deck 2 gates at 200.7 (stand); SIGNOFF PASS sld at 137.5 MHz (+0.756 ns) 30 passed with record compared to 2.2's; final GDS and DEF equal to release_2_3's
release_2_3,signoff,0ad631f,0.152,,0.057,0,0,594029,37640,make signoff with SIGNOFF_RECORD=1 on a fresh clone with an empty build; 72 min; SIGNOFF PASS sld (+0.756 ns 24.13 mW) and sld_150 (+0.152 ns 26.20 mW); own checks 12 passed 0 failed; clock skew 0.216 ns slow 0.106 ns fast; record compared by two more sign-off runs (17 of 17 each)
confirm_2_3,signoff,2f5c7df,0.152,,0.057,0,0,594029,37640,make signoff without record on a fresh clone with an empty build; 64 min; SIGNOFF PASS sld and sld_150 30 passed each with record 17 of 17; own checks 12 passed 0 failed; final GDS equal to release_2_3's
