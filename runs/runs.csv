run,date,commit,level,stage,pfifo_depth,cells,area_um2,utilisation_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,2026-12-20,8c3be10,tlr_tile,synthesis,4,12338,2317.2,,,,,,,first synthesis; tile far under the 24000 estimate
r01,2026-12-20,8c3be10,tlr,synthesis,4,28919,6162.6,,,,,,,top's own logic with the SRAMs; 226327 cells with 16 tiles
r02,2026-12-20,8c3be10,tlr_tile,placement,4,13949,2855,58.0,41.8,0,,,,78.624 x 66.960 um; ideal clocks
r02,2026-12-20,8c3be10,tlr,placement,4,41271,,,25.4,0,,,,350.352 x 345.600 um; tile by its SS view
r03,2026-12-20,8c3be10,tlr_tile,clock tree trial,4,,,68,10.9,0,-79,,,stock tree 108 ps skew; hold repair stopped at 3017 buffers with 281 misses
r06,2026-12-20,235a9a2,tlr_tile,synthesis,6,13360,2568.5,,,,,,,PFIFO_DEPTH 6
r06,2026-12-20,235a9a2,tlr,synthesis,6,29017,6154,,,,,,,242777 cells with 16 tiles
r06,2026-12-20,235a9a2,tlr_tile,placement,6,15457,,59.8,37.8,0,,,,82.512 x 69.120 um
r06,2026-12-20,235a9a2,tlr_tile,clock tree repair,6,,3390,63,0.3,0,6.3,,,hold at FF
r06,2026-12-20,235a9a2,tlr_tile,global route,6,,3410,64,-1.3,-2.2,8.1,0,,
r06,2026-12-20,235a9a2,tlr_tile,detailed route,6,,3412,64,7.4,0,6.9,0,0,extracted
r06,2026-12-20,235a9a2,tlr,placement,6,41107,,75.8,29.8,0,,,,365.904 x 365.040 um; strip 49.68 um
r06,2026-12-20,235a9a2,tlr,clock tree repair,6,,,,1.4,0,6.0,,,
r06,2026-12-20,235a9a2,tlr,global route,6,,,,-7.8,-32.1,-12.0,0,,hold at register-file inputs
r06,2026-12-20,235a9a2,tlr,detailed route,6,51025,,,-7.3,,-3.0,,1748,flow estimate; markers at register-file pins
r06,2026-12-20,235a9a2,tlr,sign-off timing,6,51025,,,6.6,0,4.1,,1748,signoff slack 36 of 36
r07,2026-12-20,7035bb7,tlr,detailed route,6,,,,19.4,0,5.9,0,0,V4 kept off the register files' pin columns; flow estimate
r07,2026-12-20,7035bb7,tlr,sign-off,6,,,,23.6,0,5.5,0,,slack 36 of 36; routing and lvs pass; clock slew 33 pins over 60 ps at TT
r07,2026-12-20,7e0e295,tlr_tile,sign-off,6,13360,3385.1,63.7,10.8,0,6.2,0,0,SIGNOFF PASS
r08,2026-12-20,548e0f5,both,clean rebuild,6,,,,19.4,0,5.9,,,tile and top byte-equal to the first full pass; 4 threads give the same result as 8
r09,2026-12-21,090c6d1,tlr,global route,6,,,,-64.6,,1.3,,,trial of -max_skew 20 on the top tree; stopped; bound stays 30
r10,2026-12-21,a32f467,tlr,sign-off,6,,,,14.1,0,5.0,0,,grid stacks of two cut columns; M9 at 10.8 um; bank M5 straps; IR 1.42% VDD 1.32% VSS; power ir routing grid lvs slack pass; drc not run
r11,2026-12-21,754d5a6,tlr,eco,6,,,,2.9,0,6.2,0,0,delay cells at u_in.write_slot and u_in.prim_ready; flat hold at FF -5.0 to +1.5 ps (sign-off SPEF)
r12,2026-12-21,ed53d31,tlr_tile,sign-off,6,13360,3385.3,63.7,8.2,0,5.7,0,0,SIGNOFF PASS 27 checks
r12,2026-12-21,ed53d31,tlr,sign-off,6,28997,7905.3,76.3,11.1,0,5.5,0,0,SIGNOFF PASS 30 checks; flat +3.3/+1.5 ps; IR 1.89%
r13,2026-12-21,f9584b8,tlr_tile,release,6,13360,3385.3,63.7,8.2,0,5.7,0,0,SIGNOFF PASS 29 checks with --release; make signoff from a clean clone; tile mutants 26/30 and 19/20 led to four new cases
r13,2026-12-21,f9584b8,tlr,release,6,28997,7905.3,76.3,11.1,0,5.5,0,0,SIGNOFF PASS 32 checks with --release; own reports clean; layouts equal to r12
r14,2026-12-21,d09bcf1,tlr_tile,release,6,13360,3385.3,63.7,8.2,0,5.7,0,0,release 1.0: SIGNOFF PASS 29 checks with --release; tile mutants 30/30 and 19/20
r14,2026-12-21,d09bcf1,tlr,release,6,28997,7905.3,76.3,11.1,0,5.5,0,0,release 1.0: SIGNOFF PASS 32 checks with --release; own reports clean; layouts equal to r12 and r13
r15,2026-12-21,bfc1529,tlr,eco1,6,29127,7932.1,76.3,6.9,0,5.5,0,0,ECO 1 on release 1.0's routed top: SIGNOFF PASS 32 checks (tlr-eco1) with --record; 466 cells added 256 removed 0 moved; 1935 nets rerouted; own reports clean
r16,2026-12-21,6c70167,tlr_tile,release,6,13360,3385.3,63.7,8.2,0,5.7,0,0,release 1.1: SIGNOFF PASS 29 checks with --release; tile of release 1.0
r16,2026-12-21,6c70167,tlr,release,6,29127,7932.1,76.3,6.9,0,5.5,0,0,release 1.1: tlr-eco1 SIGNOFF PASS 33 checks with --release; release 1.0 rebuilt equal to its manifest; own reports clean; layouts equal to r15
r17,2026-12-21,0e969e7,tlr,trials,6,29556,7766.6,76.4,24.6,0,8.4,0,0,power trials: release 1.1 idle 2.146/77.08 mW; bank gates 127.4 mW but 2205 router violations beside bank 2 (taken out); tile gates 4.071 mW; top closure with 15 ps routed margin; fold proof passed
r18,2026-12-21,0870da6,tlr_tile,record,6,13328,3391.1,63.8,4.7,0,6.6,0,0,release 1.2 figures recorded: SIGNOFF PASS 28 checks with --record; 4.071 mW
r18,2026-12-21,0870da6,tlr,record,6,29556,8117.2,76.4,30.8,0,7.0,0,0,release 1.2 figures recorded (11 checks with --record); 121.74 mW
r19,2026-12-21,0870da6,tlr_tile,release,6,13328,3391.1,63.8,4.7,0,6.6,0,0,release 1.2: SIGNOFF PASS 28 checks with --release; 4.071 mW workload
r19,2026-12-21,0870da6,tlr,release,6,29556,8117.2,76.4,30.8,0,7.0,0,0,release 1.2: SIGNOFF PASS 31 checks with --release; 121.74 mW workload; own reports clean; CI dry run 10 passed
r20,2026-12-22,7d40fbe,tlr_tile,route,6,13709,3466.0,64,-2.4,-28.4,-0.2,0,0,baseline at 800 ps: release 1.2 RTL and flow; placed +38.1 ps; routed miss on dn_in/rt_in behind hold cells (50 ps early arrival)
r20,2026-12-22,7d40fbe,tlr,route,6,30003,101246.0,76,-16.2,-16.2,6.3,0,0,baseline at 800 ps: placed +43.8 ps; routed miss prim_valid to u_in.write_slot behind the fixed ECO delay cell
r21,2026-12-22,e1a6d2a,tlr_tile,route,6,13709,3456.0,64,5.1,0,3.7,0,0,early arrival 40 ps: sign-off slack +7.8/+3.2 ps
r21,2026-12-22,fe8ec1e,tlr,route,6,30003,101150.0,76,28.1,0,8.2,0,0,ECO delay cell taken out; flat +7.6 ps SS and +8.2 ps FF
r21,2026-12-22,de292c9,tlr,route,6,30003,100929.0,76,-2.0,-2.0,8.2,0,0,fixed outlines (drop-in passes); admission to column 0 send gate enable -2.0 ps
r21,2026-12-22,86d0c0c,tlr,route,6,30003,100802.0,76,15.6,0,7.2,0,0,dispatch gates on the held item; flat +9.3/+7.2 ps
r21,2026-12-22,86d0c0c,tlr_tile,signoff,6,13709,3437.9,64,3.8,0,5.1,0,0,first full tile sign-off: 4.791 mW against 4.75 (goals fail); 26 checks passed
r21,2026-12-22,26eed3e,tlr_tile,power,6,13709,3428.0,64,2.7,0,1.5,0,0,power recovery and 40 ps leaf slew: 4.607 mW; port buffer of dn_in[407] lost
r21,2026-12-22,343920c,tlr_tile,record,6,13709,3423.9,64,2.2,0,3.5,0,0,routed setup margin 10 ps: SIGNOFF PASS 28 checks with --record; 4.588 mW
r21,2026-12-22,343920c,tlr,record,6,29951,7886.8,76,21.8,0,4.1,0,0,SIGNOFF PASS 31 checks with --record; 134.99 mW; IR sum 1.83%/2.03%
r22,2026-12-22,bc79f7b,tlr_tile,release,6,13709,3423.9,64,2.2,0,3.5,0,0,release 2.0: SIGNOFF PASS 29 checks with --release; 4.588 mW workload; idle 0.525 mW
r22,2026-12-22,bc79f7b,tlr,release,6,29951,7886.8,76,21.8,0,4.1,0,0,release 2.0: SIGNOFF PASS 32 checks with --release; 134.99 mW workload; idle 52.49 mW; own reports clean; drop-in check passes
r23,2026-12-22,3e1bdae,tlr_tile,base,6,13709,,65,8.6,0,3.65,,,spare-bearing tile before the hold recovery stage; --only slack
r23,2026-12-22,ec6deeb,tlr_tile,hold_recovery,6,13709,3475.2,65,16.9,0,3.65,0,0,stage 16_hold_recovery: 293 cells changed on 264 port paths; --only slack electrical placement routing clocks passed
r24,2026-12-22,a5074d8,tlr,record,6,29951,8055.1,76,26.1,0,6.4,0,0,SIGNOFF PASS 31 checks with --record; flat hold failed -7.9 ps SS and -1.75 ps FF; top ECO stage takes a flat hold list (7028426)
r24,2026-12-22,ed99694,tlr,record,6,29951,8060.4,76,21.6,0,6.4,0,0,SIGNOFF PASS 31 checks; flat met (hold +11.6 SS +1.5 FF); spare report failed the tile's reach (10.5 um)
r24,2026-12-22,93478c1,tlr_tile,record,6,13709,3452.0,65,12.7,0,1.66,0,0,candidate of release 2.1: SIGNOFF PASS 28 checks with --record; 495 spares in 35 clusters; 4.656 mW; idle 0.620 mW misses 0.53 mW
r24,2026-12-22,93478c1,tlr,record,6,29951,7946.6,76,11.6,0,7.5,0,0,candidate of release 2.1: SIGNOFF PASS 31 checks with --record; 135.32 mW; idle 53.45 mW; own reports clean up to the tile's idle goal; spare report PASS
r25,2026-12-22,93478c1,tlr_tile,fix trial,6,13709,3452.0,65,6.6,0,2.32,0,0,tile trial: SIGNOFF PASS tlr_tile_fix 28 checks in the frozen configuration; 19 of 19 nets rerouted; 13 cells reconnected; 3 spare hold repairs
r25,2026-12-22,93478c1,tlr,fix trial,6,29951,7946.6,76,11.6,0,1.93,0,0,top trial: SIGNOFF PASS tlr_fix 31 checks in the frozen configuration; 11 of 11 nets rerouted; 5 cells reconnected; 1 spare hold repair (+1.93 ps FF at sign-off)
r26,2026-12-23,9d565c9,tlr_tile,idle trial,6,13442,3446.3,65,9.2,0,1.0,0,0,mended credit charge and idle tree (BUFx2; clusters 30 within 40 um; 50 ps leaf slew): idle 0.485 mW against 0.53; flow timing at finish
r26,2026-12-23,ab3dec3,tlr_tile,record,6,13442,3458.5,65,4.9,0,1.0,0,0,release layouts: SIGNOFF PASS 28 checks with --record; 4.517 mW; idle 0.486 mW; tile hold list of 15 endpoints
r26,2026-12-23,ab3dec3,tlr,record,6,30275,8285.4,77,24.6,0,8.5,0,0,release layouts: SIGNOFF PASS 31 checks with --record; 133.57 mW; idle 51.42 mW; flat setup +12.2 ps SS hold +2.6 ps FF; own reports all pass
r26,2026-12-23,ab3dec3,tlr_tile,fix trial,6,13442,3458.5,65,4.7,0,0.2,0,0,tile trial: SIGNOFF PASS tlr_tile_fix 28 checks in the frozen configuration; 20 nets rerouted; 13 cells reconnected; 3 spare hold repairs
r26,2026-12-23,ab3dec3,tlr,fix trial,6,30275,8285.4,77,24.6,0,8.5,0,0,top trial: SIGNOFF PASS tlr_fix 31 checks in the frozen configuration; 11 of 11 nets rerouted; 6 cells reconnected; 1 spare hold repair
r26,2026-12-23,dd99413,tlr,release,6,30275,8285.4,77,24.6,0,8.5,0,0,release run from a clean clone: SIGNOFF PASS tlr_tile 29 and tlr 32 checks with --release; every own report and fault test passed
r27,2026-12-24,96c8e98,tlr_tile,sign-off,6,13442,3458.5,65,4.9,0,1.0,0,0,case close_run in run 4: make signoff on a clean clone: SIGNOFF PASS 29 checks; figures equal to r26's; 4.517 mW; idle 0.486 mW
r27,2026-12-24,96c8e98,tlr,sign-off,6,30275,8285.4,77,24.6,0,8.5,0,0,case close_run in run 4: make signoff on a clean clone: SIGNOFF PASS 32 checks; gatesim 24 of 24 with the case; 133.57 mW; idle 51.42 mW; own reports and fault tests pass
