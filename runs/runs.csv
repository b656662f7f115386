run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
amo_slice_first_route_a,amo_slice,cts,30.1,0,6.3,,,2085,c5fdd7b,hold margin 6 ps; barred INVxp33 from the floorplan repair
amo_slice_first_route_a,amo_slice,grt,25.6,0,7.0,0,,2097,c5fdd7b,hold margin 6 ps
amo_slice_first_route_a,amo_slice,route,30.9,0,2.6,0,0,2097,c5fdd7b,hold margin 6 ps; extracted
amo_slice_first_route_b,amo_slice,route,29.1,0,8.7,0,0,2137,c5fdd7b,hold margin 10 ps; sign-off FAIL only on the testbench build and runs/signoff.csv
amo_slice_first_route_c,amo_slice,route,29.4,0,3.2,0,0,2159,c5fdd7b,barred cells set before the floorplan repair; hold margin 10 ps
amo_slice_first_route_d,amo_slice,route,13.0,0,11.3,0,0,2244,c5fdd7b,hold margin 14 ps; 2706 hold buffers
amo_slice_first_route,amo_slice,place,54.3,0,,,,1980,c5fdd7b,ideal clocks
amo_slice_first_route,amo_slice,cts,7.1,0,12.0,,,2179,c5fdd7b,hold margin 12 ps; insertion 196 ps slow and 117 ps fast
amo_slice_first_route,amo_slice,grt,28.1,0,12.0,0,,2210,c5fdd7b,192 tracks over on the first routes and none after
amo_slice_first_route,amo_slice,route,32.0,0,10.4,0,0,2210,c5fdd7b,extracted; 68% utilization
pincoya_amo_first_route_a,pincoya_amo,grt,2.0,0,,16,,5549,baa6cb7,placed floorplan before scan; M6 over at the M5 strap columns under the M8 straps
pincoya_amo_first_route,pincoya_amo,place,2.4,0,,,,6256,684df65,ideal clocks; 8852 scan flip-flops in three chains; clamps held at the slice pins
pincoya_amo_first_route,pincoya_amo,grt,36.3,0,,1,,6256,684df65,global route of the placed top; one M6 track over; worst spine bin 96%
pincoya_amo_first_route,pincoya_amo,cts,13.2,0,12.0,,,7178,684df65,"hold margin 12 ps; 800 port buffers added after the repair, mostly bank outputs behind the held clamps"
pincoya_amo_first_route,pincoya_amo,grt,19.7,0,12.0,5,,7550,684df65,after the tree; 5 edges over the adjusted capacity with free tracks
pincoya_amo_first_route,pincoya_amo,route,32.2,0,9.8,0,0,7550,684df65,extracted; insertion 444 ps and spread 94 ps derated at SS; SLVT 5.7%
amo_slice_shared_scan,amo_slice,route,32.9,0,8.6,0,0,2150,4931c62,shared scan scripts; 33 of 3992 scan inputs moved; SIGNOFF PASS at +39.6 ps setup and +8.7 ps hold
pincoya_amo_power_grid,pincoya_amo,place,-2.1,-2.1,,,,6257,43f28f4,ideal clocks; M9 straps between the bump columns and the SRAM's own M5 grid
pincoya_amo_power_grid,pincoya_amo,grt,-4.4,-4.4,,0,,6257,43f28f4,global route of the placed top; no overflow; worst spine bin 95%
pincoya_amo_power_grid,pincoya_amo,cts,21.7,0,12.0,,,7042,43f28f4,hold margin 12 ps
pincoya_amo_power_grid,pincoya_amo,route,30.9,0,9.8,0,0,7476,43f28f4,extracted; SIGNOFF PASS at +30.9 ps setup and +9.4 ps hold; drop 1.62% on VDD
signoff_final_limits,amo_slice,signoff,39.6,0,8.7,0,0,2150,e1ea377,whole run with the outline goal (3496 of 3500 um2); SIGNOFF PASS
signoff_final_limits,pincoya_amo,signoff,30.9,0,9.4,0,0,7264,e1ea377,whole run with the outline goal (65450 of 65500 um2); SIGNOFF PASS; 141 of 703 DRC windows
release_1_0,amo_slice,signoff,39.6,0,8.7,0,0,2150,e3846bd,release run on a clean clone (signoff run --release); SIGNOFF PASS
release_1_0,pincoya_amo,signoff,30.9,0,9.4,0,0,7264,e3846bd,release run on a clean clone (signoff run --release); SIGNOFF PASS; 141 of 703 DRC windows; make handoff passed
pincoya_amo_whole_die_drc,pincoya_amo,drc,,,,,0,,3cc29bd,layout of release 1.0 (e3846bd); 190 tiles of 20 um and a second pass; 24692 markers all in the 13 known rules plus 17 inside kit cells; none beyond a stock block's
release_1_0_rebuild,amo_slice,signoff,39.6,0,8.7,0,0,2150,fba6d50,rebuild of the release 1.0 design on an empty build; SIGNOFF PASS with the record passing; power 5.426 mW
release_1_0_rebuild,pincoya_amo,signoff,30.9,0,9.4,0,0,7264,fba6d50,same rebuild; every figure of release 1.0 but power since the slice's own run lay in another build (27.291 + 8 x 5.426 = 70.70 mW)
recovery_hold_trials,amo_slice,cts,,,,,,,857751c,make hold-trial on the release 1.0 database: 1427 buffers at 12 ps as released; 451 at 0 ps; 1226 at 12 ps with delay cells; 248 at 5 ps with delay cells
recovery_hold_trials,pincoya_amo,cts,,,,,,,857751c,make hold-trial on the release 1.0 database: 5142 at 12 ps; 4127 at 0 ps; 3581 at 12 ps with delay cells; 2711 at 5 ps with delay cells
recovery_repair_trial,pincoya_amo,cts,21.4,,,,,6505,857751c,make repair-trial TRIAL_THRESHOLD=250 on the release 1.0 database: 9170 repair buffers in place of 14365
recovery_attempt_1a,amo_slice,signoff,48.9,0,6.5,0,0,2049,fba6d50,on fba6d50 with changes: variant before the request budget and the outline hold: delay cells and 5 ps hold margin; 5.232 mW; 10004 functional; outline 68.202 um wide
recovery_attempt_1b,amo_slice,signoff,49.5,0,5.7,0,0,2031,fba6d50,on fba6d50 with changes: variant before the outline hold: and the 25 ps request hold budget; 5.214 mW; 9719 functional; outline 68.202 um wide
recovery_spend_slack,amo_slice,signoff,48.6,0,6.7,0,0,2031,fba6d50,on fba6d50 with changes: 1b with slack over 30 ps spent for area and power; 5.226 mW
recovery_small_clock_buffers,amo_slice,signoff,46.1,0,5.7,0,0,2027,fba6d50,on fba6d50 with changes: 1b with a tree of BUFx8 x6f x4f under BUFx12f; 5.283 mW
recovery_attempt_3,amo_slice,signoff,50.4,0,5.5,0,0,1983,fba6d50,on fba6d50 with changes: 1b with the platform's small logic cells freed; 4.971 mW; 10528 functional; outline shrank to 3378 um2
recovery_small_gates,amo_slice,signoff,35.2,0,3.4,0,0,2059,fba6d50,on fba6d50 with changes: 1b with only INVxp NAND2xp NOR2xp freed; 5.254 mW
recovery_no_rebuild,pincoya_amo,route,46.6,0,8.1,,,7247,fba6d50,on fba6d50 with changes: delay cells and 5 ps margin without the rebuild; 23418 repair and 6332 hold buffers; block 132410 functional
recovery_attempt_1,pincoya_amo,route,46.3,0,3.9,,,6984,fba6d50,on fba6d50 with changes: and the rebuild of buffers over 235 ps after the tree; 19546 repair and 5937 hold buffers; block 128162 functional
recovery_attempt_2,pincoya_amo,route,47.1,0,7.9,,,6995,fba6d50,on fba6d50 with changes: and hold once on the global routes with port trees kept; 19897 repair and 5739 hold buffers; block 128305 functional; own power 23.663 mW
recovery_attempt_3,pincoya_amo,route,35.6,0,6.0,,,6967,fba6d50,on fba6d50 with changes: 2 with the small logic cells freed at both levels; block 138691 functional; own power 23.671 mW
recovery_signoff,amo_slice,signoff,38.9,0,5.5,0,0,2034,98baf10,whole run with the release 1.1 goals on layouts built at b613e9e; SIGNOFF OPEN on power 5.227 mW; cell area goal met
recovery_signoff,pincoya_amo,signoff,47.8,0,5.5,0,0,7000,98baf10,whole run with the release 1.1 goals; SIGNOFF OPEN on power 68.365 mW and cell area; flat +38.8 ps setup and +0.6 ps hold; 129233 functional instances
recovery_attempt_4_cures,pincoya_amo,route,49.9,0,-4.8,,,,ad8bc63,recovery layouts of 9df793a with the crosstalk cures off from the tree on; 10609 repair and 4549 hold buffers; block 118497 functional; one router input -4.8 ps hold on the final extraction
recovery_attempt_4_rtl,amo_slice,route,19.9,0,4.7,,,2032,113e33c,RTL of 816744e; partial sign-off: power 4.531 mW; setup +30.3 ps and hold +5.0 ps in sign-off
recovery_attempt_4_rtl,pincoya_amo,route,58.6,0,7.1,,,6157,113e33c,RTL of 816744e with the cures off; partial sign-off: own power and SRAM 21.349 mW; setup +62.8 ps; hold +6.5 ps; block 118321 functional; flat +20.0 ps setup and +4.8 ps hold
recovery_attempt_4_unpacked,amo_slice,signoff,47.2,0,4.1,0,0,2033,ad3565b,whole slice run with the release 1.1 goals: SIGNOFF FAIL on rtl; the unpacked ring and stage copies were read as memories that the comparison could not map; power 4.595 mW; setup margin 30 ps
recovery_attempt_4_margin30,amo_slice,signoff,50.0,0,4.8,0,0,2044,8d14f24,whole slice run with the release 1.1 goals: SIGNOFF FAIL on cell area 2044 um2; power 4.687 mW; setup margin 30 ps
recovery_attempt_4_margin15,amo_slice,route,32.3,0,6.1,,,2034,edf97a3,setup margin 15 ps; sign-off placement check 2034.1 um2; with hold margin 3 ps 2023.8 um2 and at 30 ps with hold margin 3 ps 2038.7 um2
release_1_1_record,amo_slice,signoff,52.0,0,5.4,0,0,2034,edf97a3,whole run with --record on a clean clone: SIGNOFF PASS with the release 1.1 goals; power 4.551 mW
release_1_1_record,pincoya_amo,signoff,61.2,0,8.8,0,0,6077,edf97a3,whole run with --record on a clean clone: SIGNOFF PASS with the release 1.1 goals; block 60.05 mW; flat +47.7 ps setup and +5.8 ps hold; 118447 functional instances; make signoff exit 0 in 7516 s
release_1_1_release,amo_slice,signoff,52.0,0,5.4,0,0,2034,fbd9250,whole run with --release on a clean clone: SIGNOFF PASS; record 23 of 23 equal to runs/signoff.csv; power 4.551 mW
release_1_1_release,pincoya_amo,signoff,61.2,0,8.8,0,0,6077,fbd9250,whole run with --release on a clean clone: SIGNOFF PASS; record 24 of 24 equal to runs/signoff.csv; make signoff exit 0 in 1992 s at 12 jobs; make handoff exit 0 in 35 s
release_1_1_drc_full,pincoya_amo,drc,,,,,0,6077,fbd9250,make top-drc-full on the release run layout: exit 0 in 5404 s at 10 jobs; 24807 markers in 14 of the 16 known stock rules and 47 inside kit cells; no rule beyond a stock block's
release_1_2_record,pincoya_amo_eco,signoff,61.1,0,8.8,0,0,6079,7f8d500,make eco-signoff with --record: SIGNOFF PASS with the release 1.2 goals; 17 cells added; 47 nets rerouted; block 60.07 mW; record-field 4.000 atomics a cycle; make eco-checks all pass
release_1_2_crosstalk,pincoya_amo,crosstalk,-72.7,,-0.4,,,6077,7f8d500,make crosstalk on release 1.1 with sign-off extraction: setup bound -72.7 ps (func); hold at 0x -0.4 ps; 52 glitch nets over 25% VDD; fails
release_1_2_eco_crosstalk,pincoya_amo_eco,crosstalk,-52.0,,-0.3,,,6079,7f8d500,make eco-crosstalk: setup bound -52.0 ps (func) and -54.5 ps (slices_off); hold at 0x -0.3 ps (slices_off); 53 glitch nets over 25% VDD; fails; no cure applied
release_1_2_release,amo_slice,signoff,52.0,0,5.4,0,0,2034,d5905fe,whole run with --release on a clean clone: SIGNOFF PASS; record 23 of 23 equal to runs/signoff.csv
release_1_2_release,pincoya_amo_eco,signoff,61.1,0,8.8,0,0,6079,d5905fe,whole run with --release on a clean clone: SIGNOFF PASS; record 26 of 26; make signoff exit 0 in 1773 s at 10 jobs; make handoff exit 0 in 40 s
release_1_2_crosstalk_trial,pincoya_amo_eco,signoff,61.1,0,8.8,0,0,6081,working tree before 062268d,make eco-signoff of the ECO with sizes and spacing on all layers (4 nets over 25% VDD): SIGNOFF FAIL on goals (nets_rerouted 575 of at most 500) and levels (no slice sign-off in that build); not committed
release_1_2_eco_crosstalk_cured,pincoya_amo_eco,crosstalk,10.1,,3.5,,,6081,062268d,make eco-crosstalk: setup bound +10.1 ps (func) and +13.2 ps (slices_off); hold at 0x +3.5 ps (slices_off); 3 glitch nets over 25% VDD (net22280 26.1%; u_slice*/_04654_ 25.5%; _12953_ 25.4%); fails on those three
release_1_2_record_crosstalk,pincoya_amo_eco,signoff,61.2,0,8.9,0,0,6081,062268d,make eco-signoff with --record: SIGNOFF PASS with the release 1.2 goals; 17 cells added; 69 resized; 396 nets rerouted; block 60.06 mW; make eco-checks all pass (flat +47.7/+5.8 ps)
release_1_2_record_crosstalk,amo_slice,signoff,52.0,0,5.4,0,0,2034,062268d,make signoff-slice: SIGNOFF PASS (release 1.1's slice rebuilt)
release_1_2_release_crosstalk,amo_slice,signoff,52.0,0,5.4,0,0,2034,ba41fee,whole run with --release on a clean clone: SIGNOFF PASS; record 23 of 23 equal to runs/signoff.csv
release_1_2_release_crosstalk,pincoya_amo_eco,signoff,61.2,0,8.9,0,0,6081,ba41fee,whole run with --release on a clean clone: SIGNOFF PASS; record 26 of 26; make signoff exit 0 in 1943 s at 10 jobs; make handoff exit 0 in 37 s
release_2_0_trial_a,pincoya_amo,crosstalk,-71.3,,-1.3,,,,working tree of 243d1f5,release 1.2's flow at 833 ps: flat nominal +26.7 ps; bound -71.3/-71.3 ps; hold at 0x -1.3 ps; 42 glitch nets; 122278 functional instances
release_2_0_trial_b,pincoya_amo,crosstalk,-53.5,,-1.9,,,,working tree of 2629f37,twice the spacing on the glitch screen's nets from the first global route: nominal +26.1 ps; 9 glitch nets; 121478 functional instances
release_2_0_trial_c,pincoya_amo,route,-55.9,,4.9,,0,,trial tree from main,b with slow-corner wire capacitance 1.6x and fast 0.4x in every repair: flow's own timing -55.9 ps at the top and -4.2 ps in the slice; not judged further
release_2_0_trial_d,pincoya_amo,crosstalk,-27.4,,-8.2,,,,trial tree from main,b and a 100 ps slew limit: nominal +32.3 ps; bound -27.4/-14.9 ps; 7 glitch nets; 135510 functional instances
release_2_0_trial_e,pincoya_amo,crosstalk,-25.9,,0.2,,,,trial tree from main,d with hold on fast-corner wires at half capacitance and spacing before detailed routing on new nets; clock nets and long late nets: bound -16.8/-25.9 ps; 6 glitch nets; 138288 functional instances
release_2_0_trial_f1,pincoya_amo,route,-11.8,,6.9,,0,,trial tree from main,e with the output FIFO's head registers in a region at the spine's west end: flow's own timing -11.8 ps; router inputs miss
release_2_0_trial_f2,pincoya_amo,crosstalk,-33.9,,0.2,,,,trial tree from main,e with three times the spacing on the glitch nets at the top: bound -22.5/-33.9 ps; 6 glitch nets
release_2_0_trial_f3,pincoya_amo,crosstalk,-55.1,,-3.6,,,,trial tree from main,f2 with the head registers in the middle of the spine: nominal +39.3 ps; bound -55.1/-37.3 ps; 12 glitch nets
release_2_0_trial_g,pincoya_amo,crosstalk,-71.1,,-3.3,,,,working tree of dedc6b5,the release's flow with a 150 ps slew limit: nominal +48.4 ps; 7 glitch nets; 128737 functional instances
release_2_0_record,amo_slice_1200mhz,signoff,27.1,0,4.8,0,0,2118,47b1df2,whole run with --record at dedc6b5's configuration: SIGNOFF PASS; 5.440 mW
release_2_0_record,amo_slice,signoff,63.4,0,4.8,0,0,2118,47b1df2,whole run with --record at 941 ps: SIGNOFF PASS; 4.887 mW
release_2_0_record,pincoya_amo_1200mhz,signoff,26.4,0,8.2,0,0,7274,47b1df2,whole run with --record: SIGNOFF FAIL on goals (cell area 7274.5 um2); 72.19 mW; flat +26.9/+4.9 ps; 139326 functional instances
release_2_0_record,pincoya_amo,signoff,81.4,0,8.2,0,0,7274,47b1df2,whole run with --record at 941 ps: SIGNOFF FAIL on goals (cell area 7274.5 um2); 64.98 mW; flat +81.9/+4.9 ps
release_2_0_crosstalk,pincoya_amo_1200mhz,crosstalk,-0.2,,1.5,,,7274,47b1df2,make crosstalk at 1200mhz: bound -0.2/-0.2 ps; hold at 0x +1.5 ps; 4 glitch nets over 25% (worst net16284 29.5%)
release_2_0_drc_full,pincoya_amo_1200mhz,drc,,,,,0,7274,47b1df2,make top-drc-full on two workers then make top-drc-judge (17 min): 22466 markers in 14 of the 16 known stock rules and 247 inside kit cells; no rule beyond a stock block's
register_port_repair_record,amo_slice_1200mhz,signoff,27.1,0,4.8,0,0,2118,ed62a96,whole run with --record on the rebuilt (unchanged) slice: SIGNOFF PASS; 5.440 mW
register_port_repair_record,amo_slice,signoff,63.4,0,4.8,0,0,2118,ed62a96,whole run with --record at 941 ps: SIGNOFF PASS; 4.887 mW
register_port_repair_record,pincoya_amo_1200mhz,signoff,28.5,0,8.5,0,0,7220,ed62a96,top rebuilt from synthesis with the register-port repair; whole run with --record: SIGNOFF OPEN on goals (cell area 7220.3 um2 pending); 71.83 mW; flat +31.6/+4.9 ps; 138777 functional instances
register_port_repair_record,pincoya_amo,signoff,83.5,0,8.5,0,0,7220,ed62a96,whole run with --record at 941 ps: SIGNOFF OPEN on goals (cell area 7220.3 um2 pending); 64.66 mW; flat +86.6/+4.9 ps
register_port_repair_crosstalk,pincoya_amo_1200mhz,crosstalk,-11.2,,-3.5,,,7220,ed62a96,make crosstalk at 1200mhz: bound -11.2/-10.7 ps; hold at 0x -3.5/-3.6 ps; 1 glitch net over 25% (net22268 26.6%)
register_port_repair_drc_full,pincoya_amo_1200mhz,drc,,,,,0,7220,ed62a96,make top-drc-full (eight jobs and a second worker of six) and the judge's summary with the known rules of sign-off's default draw and of a drc run with --seed 2: 24190 markers in 13 of 14 known stock rules and 276 inside kit cells; no rule beyond a stock block's
register_port_repair_drc_seed2,pincoya_amo_1200mhz,drc,,,,,0,7220,ed62a96,signoff run --only drc --seed 2: pass; 56275 markers in 14 stock rules (GATE.S.1 among them) not judged
crosstalk_stage_sizes,pincoya_amo_1200mhz,crosstalk,-11.2,,-3.5,,,7220,0795b20,make crosstalk-sizes on the layout before the stage: 18 late-path sizes to +10 ps at 2x; glitch driver BUFx3 to BUFx5; 141 hold swaps to the hold buffer of the same width (worst hold at 0x +5.1 ps)
crosstalk_stage_run1,pincoya_amo_1200mhz,crosstalk,-34.8,,4.1,,0,,0795b20,stage with 19 sizes and 141 swaps on sign-off's slack extraction: bound -34.8/-37.2 ps on 19 bank read-data paths through HB3xp67 (248.5 ps at SS on their wires); hold at 0x +4.1 ps; no glitch net over 25% (24.5%)
crosstalk_stage_run2,pincoya_amo_1200mhz,crosstalk,7.1,,4.1,,0,7222,7685c53,stage with 19 sizes and 118 swaps and 23 HB1xp67 ahead of the larger read-data buffers; 318 nets routed again: bound +7.1/+4.3 ps; hold at 0x +4.1/+4.8 ps; no glitch net over 25% (24.5%)
crosstalk_stage_record,pincoya_amo_1200mhz,signoff,27.4,0,8.5,0,0,7222,7685c53,whole run with --record: SIGNOFF OPEN on goals (cell area 7221.96 um2 pending); 71.82 mW; flat +31.5/+4.9 ps; 138800 functional instances
crosstalk_stage_record,pincoya_amo,signoff,82.4,0,8.5,0,0,7222,7685c53,whole run with --record at 941 ps: SIGNOFF OPEN on goals (cell area 7221.96 um2 pending); 64.64 mW; flat +86.5/+4.9 ps
crosstalk_stage_crosstalk,pincoya_amo_1200mhz,crosstalk,7.1,,4.1,,,7222,7685c53,make crosstalk at 1200mhz on sign-off's extraction: 7 of 7 pass; bound +7.1/+4.3 ps; hold at 0x +4.1 ps; worst glitch net11099 24.5%
crosstalk_stage_drc_seed2,pincoya_amo,drc,,,,,0,7222,7685c53,signoff run --only drc --seed 2: pass; 56279 markers in 14 stock rules (GATE.S.1 among them) not judged
crosstalk_stage_drc_full,pincoya_amo_1200mhz,drc,,,,,0,7222,7685c53,make top-drc-full on six jobs (144 min); its judge failed on 44 GATE.S.1 markers against the default draw's 13 rules; the summary step with the known rules of both draws passed: 24270 markers in 13 of 14 known stock rules and 276 inside kit cells
