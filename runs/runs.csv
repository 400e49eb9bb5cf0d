run,commit,level,stage,columns,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,std_cell_area_um2,cells,note
synth-columns,5186207,me_part,synthesis,6,-12,,,,,8392,51445,estimate of the layout; record columns.rst
synth-columns,5186207,me_part,synthesis,8,15,,,,,9827,60602,estimate of the layout; record columns.rst
synth-columns,5186207,me_part,synthesis,12,0,,,,,12668,78580,estimate of the layout; record columns.rst
place-1,e37f817,me_part,global placement,6,-40.6,-46.9,,,,,,outline 182.25 x 171.18 um; utilization 54.49%; record place-1.rst
place-1,e37f817,me_part,global route,6,-78.4,-172.9,,154,,,,overflow at the pin channels' mouths; record place-1.rst
place-1,e37f817,me_top,global placement,6,-347.3,-361.1,,,,,,die 777 x 352 um; port registers far from pins; record place-1.rst
place-1,e37f817,me_top,global route,6,-410,,,1227,,,,west spine near column 0; record place-1.rst
place-2,5021df8,me_part,global placement,6,10.1,0,,,,9408,50956,outline 218.65 x 143.91 um; utilization 54.84%; record place-2.rst
place-2,5021df8,me_part,global route,6,-10.1,-35.6,,227,,,,logic column and SAD-column sums; record place-2.rst
place-2,5021df8,me_top,global placement,6,96.3,0,,,,,13144,die 943.11 x 297.81 um; record place-2.rst
place-2,5021df8,me_top,global route,6,8.2,0,,225,,,,spread over the slice positions; record place-2.rst
top-1,732de7e,me_top,global placement,6,6.0,0,,,,,,stand-in partition views; record top-1.rst
top-1,732de7e,me_top,clock tree,6,2.8,0,10.0,,,,,registers 615 to 630 ps at SS; partition pins 414 ps; record top-1.rst
top-1,732de7e,me_top,global route,6,8.4,0,10.2,2,,,,stand-in partition views; record top-1.rst
top-1,732de7e,me_top,detailed route,6,,,,,27,,,metal spacing at the partition pins; record top-1.rst
top-1,732de7e,me_top,final,6,-8.0,-8.0,10.3,,27,3136,21009,extracted; result chain from the partition pins; record top-1.rst
top-1,8697abf,me_top,detailed route,6,,,,4,3495,,,partition views as written; shorts at every pin; extraction refused; record top-1.rst
route-1,66d1502,me_part,clock tree,6,26.0,0,10.0,,,,,latency 236.8 to 251.4 ps; record route-1.rst
route-1,66d1502,me_part,global route,6,24.8,0,10.4,249,,,,over the 25% reserve with free tracks; record route-1.rst
route-1,66d1502,me_part,detailed route,6,,,,,0,,,no antenna violation; record route-1.rst
route-1,66d1502,me_part,final,6,25.0,0,11.1,,0,9953,55964,extracted; utilization 54.72%; record route-1.rst
signoff-1,c2cdda4,me_part,sign-off,6,65.4,,-54.6,,1,9968,,first whole run: scan-input hold, slew, port buffers, one M4 spacing, drop 2.29%; record route-1.rst
top-2,8a6fe45,me_top,global placement,6,-87.1,-87.1,,,,,17219,lockup latch paths under ideal clocks; new partition views; record top-2.rst
top-2,8a6fe45,me_top,clock tree,6,0.0,0,10.0,,,,,latches on the partition taps; record top-2.rst
top-2,8a6fe45,me_top,global route,6,0.0,0,12.9,1,,,,record top-2.rst
top-2,8a6fe45,me_top,detailed route,6,,,,,31,,,pins west of x = 30 um in the partition; record top-2.rst
top-2,8a6fe45,me_top,final,6,0.0,0,10.1,,31,,23506,extracted; sign-off slack met (hold +10.7 ps); slew over at scan_in_7_repeater_3; record top-2.rst
top-3,ae6e897,me_top,global placement,6,-87.1,-87.1,,,,,17267,lockup latch paths under ideal clocks; record top-3.rst
top-3,ae6e897,me_top,global route,6,0.0,0,10.4,0,,,,record top-3.rst
top-3,ae6e897,me_top,detailed route,6,,,,,31,,,three pins a partition at the merged pin edge; record top-3.rst
top-3,ae6e897,me_top,final,6,0.0,0,12.8,,31,,23171,extracted; sign-off slack and electrical met (hold +12.6 ps); record top-3.rst
signoff-1,66d1502,me_part,sign-off,6,31.9,0,6.2,,0,9953,55964,whole run FAIL on one item: slew of 63 write-data inverters; drop 0.73%; record signoff-1.rst
signoff-1,0e67b6b,me_top,sign-off,6,0.0,,-7.6,,21,3268,,whole run FAIL on twelve checks; drop 43.4%; record signoff-1.rst
hold-1,895df14,me_top,final,6,0.0,0,13.2,0,30,,22833,scratch build of the flow as it stands on the reference netlist; 4780 hold buffers; record hold-1.rst
hold-1,895df14,me_top,final,6,0.0,0,10.6,1,31,,20484,hold repair pads only ends that miss the margin; 3309 hold buffers; sign-off slack hold +7.8 ps; record hold-1.rst
hold-1,895df14,me_top,final,6,0.0,0,12.4,2,30,,21321,port registers on their own tap came out 26 ps late; 4101 hold buffers; record hold-1.rst
pins-1,4539892,me_part,global route,6,9.5,0,10.1,192,,,,M6 keep-out 0.2 um along the pin edge; record pins-1.rst
pins-1,4539892,me_part,detailed route,6,,,,,0,,,no M6 within 0.2 um of the pin edge; record pins-1.rst
pins-1,4539892,me_part,final,6,29.3,0,9.4,,0,,,extracted; sign-off routing, slack (+34.2/+9.3 ps) and electrical passed; record pins-1.rst
pins-1,4539892,me_top,detailed route,6,,,,,0,,,keep-out views; 10 on the views without it, all at res_data[0]; record pins-1.rst
pins-1,4539892,me_top,final,6,0.0,0,11.1,,0,,,extracted; sign-off routing and lvs: 0 violations, 0 shorts; record pins-1.rst
scan-1,9ae5afd,me_top,synthesis,6,6,,,,,2019,13082,72 lockup latches in the RTL; estimate of the layout; record scan-1.rst
scan-1,9ae5afd,me_top,clock tree,6,0.0,0,10.1,,,,,partition taps 19 clock pins within 5.7 um; record scan-1.rst
scan-1,9ae5afd,me_top,global route,6,0.0,0,10.1,0,,,,record scan-1.rst
scan-1,9ae5afd,me_top,detailed route,6,,,,,10,,,router faults at the partition pins; record scan-1.rst
scan-1,9ae5afd,me_top,final,6,0.0,0,9.9,,10,3136,21915,extracted; partition tap nets 23 to 25 um; record scan-1.rst
scan-1,9ae5afd,me_top,sign-off,6,0.0,,10.0,,,,,seven checks pass (equiv rtl clocks structure crossings slack electrical); lockup clock slew 19.0 ps at TT; record scan-1.rst
ir-1,856d359,me_top,global route,6,-1.2,-2.1,10.1,3,,,,bumps every 38.02 um; one track over on 3 spine gcell edges where the d40f9f2 grid had 0 on the same inputs; record ir-1.rst
ir-1,856d359,me_top,detailed route,6,,,,,10,,,same 10 faults at the partition pin edges as the d40f9f2 grid; record ir-1.rst
ir-1,856d359,me_top,final,6,0.0,0,6.4,,10,3213,,extracted; sign-off ir VDD 1.69% VSS 1.08%; record ir-1.rst
release-1,4539892,me_part,final,6,40.6,0,9.6,,0,9852,57100,first release with x1 flops; 13581 SDFHx1 and 57 SLVT inverted and-or cells; utilization 54.17%; record release-1.rst
release-1,4539892,me_part,sign-off,6,47.0,,9.6,,0,9852,57100,whole run FAIL only on two stale pending rows and the record check; record release-1.rst
eco-1,d19c0dd,me_part,final,6,38.9,0,10.7,,0,,,trial ECO on the layout of 4539892: 13638 cells swapped, none of 43462 unreplaced cells moved, 55.27%; record eco-1.rst
eco-2,2ee6781,me_part,final,6,21.6,0,10.3,0,0,10056,57125,ECO on the first release: 13770 cells swapped, none of 43342 unreplaced cells moved, 55.28%; sign-off subset passes; record eco-2.rst
eco-2,2ee6781,me_top,final,6,0.0,0,11.0,0,0,3182,21937,ECO on the first release: 3467 cells swapped, none of 17346 unreplaced cells moved; sign-off routing fails at 14 partition edges; record eco-2.rst
signoff-2,2ee6781,me_part,sign-off,6,34.2,,9.3,,0,9849,57112,whole run from a clean checkout: SIGNOFF PASS; drop 0.73%; utilization 54.15%; record signoff-2.rst
signoff-2,2ee6781,me_top,sign-off,6,0.0,,8.7,,0,3044,20813,whole run from a clean checkout: SIGNOFF PASS; drop 1.51%; flat timing misses hold at FF by 2.8 ps; record signoff-2.rst
eco-2,44526e9,me_part,sign-off,6,26.5,,10.2,,0,10056,57125,whole run of the post-ECO partition with --record: SIGNOFF PASS; drop 0.74%; utilization 55.28%; record eco-2.rst
hold-2,56b293e,me_top,final,6,0.0,0,11.2,0,0,,,variant c of six: input hold guard 15 ps in repair and setup repair again after hold; sign-off slack hold +11.2 ps; flat timing passes (FF hold +9.3 ps; SS inputs +17.0 ps); record hold-2.rst
eco-3,56b293e,me_top,final,6,0.0,0,11.2,0,0,,,top ECO on the post-ECO abstract: routing and frozen pass; flat timing of the post-ECO hierarchy fails at SS (inputs -7.8 ps); record eco-3.rst
eco-3,455037b,me_top,final,6,0.0,0,11.2,0,0,,,with setup repair after hold and a 75 ps input setup guard in the ECO's repair: flat timing passes (SS inputs +22.7 ps; FF hold +10.2 ps); record eco-3.rst
signoff-3,455037b,me_part,sign-off,6,34.2,,9.3,,0,9849,57112,whole run of both releases from a clean checkout: SIGNOFF PASS; drop 0.73%; utilization 54.15%; record signoff-3.rst
signoff-3,455037b,me_top,sign-off,6,0.0,,11.2,,0,3135,21975,whole run of both releases: SIGNOFF PASS; drop 1.59%; flat timing passes; record signoff-3.rst
signoff-3,455037b,me_part_eco,sign-off,6,26.5,,10.2,,0,10056,57125,post-ECO partition: SIGNOFF PASS; drop 0.74%; utilization 55.28%; record signoff-3.rst
signoff-3,455037b,me_top_eco,sign-off,6,0.0,,11.2,,0,3205,22230,post-ECO top: SIGNOFF PASS; drop 1.57%; record signoff-3.rst
study-1,f529a30,me_part,clock tree,6,,,,,,9913,55460,baseline: release 1.0 RTL on release 1.1's flow; logic 32.07 mW at the tree; record study-1.rst
study-1,f529a30,me_part,route,6,31.3,0.0,10.2,,0,9948,55802,baseline routed; sign-off power 127.35 mW of which logic 32.33; record study-1.rst
study-1,f529a30,me_part,clock tree,6,,,,,,9336,49187,synthesis clock gates; logic 26.66 mW; record study-1.rst
study-1,f529a30,me_part,clock tree,6,,,,,,9985,56299,pipeline clock gates; logic 32.91 mW; not taken; record study-1.rst
study-1,f529a30,me_part,clock tree,6,,,,,,9474,53660,one vector per record in the cost unit; logic 30.53 mW; record study-1.rst
study-1,f529a30,me_part,route,6,84.9,0.0,6.4,,0,8915,47905,all three changes; logic 24.95 mW at the tree; record study-1.rst
study-1,b8b5cb5,me_part,route,6,49.9,,5.8,,0,8922,48012,release 1.1 partition (gates and cost unit): sign-off slack and power 120.15 mW of which logic 25.24; record study-1.rst
hold-3,adbe41e,me_top,final,6,0.0,,11.5,,144,3373,23634,release 1.1 top with hold padding; flat shift FF hold -5.5; record hold-3.rst
hold-3,adbe41e,me_top,final,6,0.0,,11.4,,160,3222,21761,padding off; flat passes; record hold-3.rst
hold-3,adbe41e,me_top,final,6,0.0,,0.8,,155,3114,21109,padding off and no input hold guard; slew fails; record hold-3.rst
hold-3,710b69d,me_top,final,6,0.0,,10.7,,0,3121,21209,padding off and grid halo at the partitions: chosen; flat shift FF hold +5.3; record hold-3.rst
signoff-4,0134519,me_part_release11,sign-off,6,20.3,,9.7,,0,8845,47176,release 1.1 partition from a clean checkout: SIGNOFF PASS; drop 0.93%; utilization 54.40%; logic power 25.3 mW; record signoff-4.rst
signoff-4,0134519,me_top_release11,sign-off,6,0.0,,12.2,,0,3296,22469,release 1.1 top: SIGNOFF PASS; drop 1.63%; flat timing passes; record signoff-4.rst
guard-1,84b5acd,me_top_release12,final,6,0.0,,-2.9,,0,,,release 1.2 top variant g (guard settings not committed): result slice hold; record guard-1.rst
guard-1,7646ddc,me_top_release12,final,6,0.0,,0.3,,0,3410,23199,release 1.2 top with guards by port and a last hold pass: chosen; flat FF hold -0.3; record guard-1.rst
signoff-5,7646ddc,me_part_release12,sign-off,6,47.0,,9.9,,0,9059,48825,release 1.2 base partition: 28 checks pass; record check has no row; drop 0.99%; utilization 54.53%; record signoff-5.rst
signoff-5,7646ddc,me_top_release12,sign-off,6,0.0,,0.3,,0,3410,23199,release 1.2 base top: 28 checks pass; level check reads the partition's FAIL; drop 1.48%; flat FF hold -0.3; record signoff-5.rst
signoff-5,7646ddc,me_part_release12_eco,sign-off,6,47.0,,9.9,,0,9059,48825,release 1.2 post-ECO partition: SIGNOFF PASS (29); frozen: 0 cells added/removed/moved, 25 nets rerouted; record signoff-5.rst
signoff-5,7646ddc,me_top_release12_eco,sign-off,6,0.0,,7.7,,,3410,23199,release 1.2 post-ECO top: 29 checks pass, DRC not run; frozen: 0 cells added/removed/moved, 21 nets rerouted; flat timing passes; record signoff-5.rst
tap-1,239390e,me_top_release12,slack and electrical,6,0.0,,13.1,,,,,release 1.2 base top with column taps by module; flat hold +9.0 ps at FF; record tap-1.rst
signoff-6,239390e,me_part_release12,sign-off,6,47.0,,9.9,,0,9059,48825,release 1.2 base partition: SIGNOFF PASS (28); drop 0.99%; utilization 54.53%; record signoff-6.rst
signoff-6,239390e,me_top_release12,sign-off,6,0.0,,13.1,,0,3285,21915,release 1.2 base top: SIGNOFF PASS (29); drop 1.47%; flat hold +9.0 ps at FF; record signoff-6.rst
signoff-6,239390e,me_part_release12_eco,sign-off,6,47.0,,9.9,,0,9059,48825,release 1.2 post-ECO partition: SIGNOFF PASS (29); frozen: 0 cells added/removed/moved/resized, 25 nets rerouted; record signoff-6.rst
signoff-6,239390e,me_top_release12_eco,sign-off,6,0.0,,13.1,,0,3285,21915,release 1.2 post-ECO top: SIGNOFF PASS (30); frozen: 0 cells added/removed/moved/resized, 11 nets rerouted; record signoff-6.rst
speed-1,239390e,me_part_release12,first read at 833 ps,6,-29.1,-517,9.9,,,9059,48825,release 1.2's routed partition timed with release 1.3's constraints; SAD sums -29.1 cost unit -22.8; record speed-1.rst
speed-1,239390e,me_top_release12,first read at 833 ps,6,-41.2,-1465,13.1,,,3285,21915,release 1.2's routed top at 833 ps; rc_data inputs -39.3 own; record speed-1.rst
speed-1,239390e,flat_release12,first read at 833 ps,6,-62.0,,9.0,,,,,flat timing of release 1.2's hierarchy at 833 ps; inputs -62.0 and partitions -29.1; record speed-1.rst
ir-2,4c8e5ab,me_part_release13,power and drop,6,24.8,,10.8,,,,,first release 1.3 partition: drop 1.49% VDD 1.38% VSS; record ir-2.rst
ir-2,4c8e5ab,me_part_release13,power and drop,6,,,,,,,,write-data drivers padded by 6: drop 1.16% VDD; record ir-2.rst
ir-2,4c8e5ab,me_part_release13,power and drop,6,19.8,,10.0,,,,48089,padded by 12 and a column VDD strap: drop 0.90%; record ir-2.rst
top-4,be3dd13,me_top_release13,slack and clocks,6,0.0,,4.8,,,,,layout d: clock report within 8.5 ps SS 5.1 ps FF; flat -2.0 setup -1.0 hold on inputs; record top-4.rst
top-4,81472a2,me_top_release13,slack and clocks,6,0.0,,,,,,,layout i: clock report within 9.3 ps SS; flat -4.7 ps on inputs; record top-4.rst
release13-1,fecdc9a,me_part_release13,sign-off,6,16.6,,10.3,,0,9197,50133,working build: SIGNOFF FAIL (27 pass; ir 1.071% VDD; no record row); utilization 55.36%; record release13-1.rst
release13-1,fecdc9a,me_top_release13,sign-off,6,0.0,,4.8,,0,3404,24193,working build: SIGNOFF FAIL (28 pass; levels while the partition fails; no record row); drop 1.48% VDD; clock report within 6.8 ps; record release13-1.rst
power-1,068a03a,me_top_release13,power and drop,6,,,,,,,,working build with the partitions at 135.07 mW each: 1094.4 mW; drop 1.68% VDD 1.18% VSS; record power-1.rst
signoff-7,7f71a9c,me_part_release13,sign-off,6,16.6,,10.3,,0,9197,50133,release run: SIGNOFF OPEN (26 pass; ir 1.071% VDD pending); utilization 55.36%; record signoff-7.rst
signoff-7,7f71a9c,me_top_release13,sign-off,6,0.0,,4.8,,0,3404,24193,release run: SIGNOFF OPEN (27 pass with DRC; levels open); 1094.4 mW with the partitions; drop 1.68% VDD 1.18% VSS; record signoff-7.rst
