date,level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
2026-12-21,tcc_port,first synthesis depth 2,a03c0ac,synthesis,,,,,,2786,20191,,queue-depth record
2026-12-21,tcc_port,first synthesis depth 4,a03c0ac,synthesis,,,,,,3315,22755,,queue-depth record
2026-12-21,tcc_port,trial placement depth 2,a03c0ac,placement,0.0064,0,-0.0019,,,,21807,55,ideal clocks; core 152.28 x 76.14
2026-12-21,tcc_port,trial placement depth 4,0b12cec,placement,0.0035,0,-0.0020,,,,24163,55,ideal clocks; core 158.76 x 79.38
2026-12-21,tcc_top,trial synthesis,0b12cec,synthesis,,,,,,4738,25444,,own logic only
2026-12-21,tcc_top,trial placement,0b12cec,placement,0.0890,0,-0.0009,,,,27285,76,ideal clocks; partitions by their placed views
2026-12-21,tcc_port,CTS run D,e153e9b,clock tree,0.0094,0,0.0022,,,,,,hold buffers 6.50% of cell area; placement parasitics
2026-12-21,tcc_port,global route run D,e153e9b,global route,-0.2681,-43.273,-0.0332,0,,,,,stopped before repair; loop spread across the macro array
2026-12-21,tcc_port,loop region (scratch),143cf2f,global route,-0.0474,-3.821,-0.0896,87,,,,,shortened global route; region east of the array; not in the flow
2026-12-21,tcc_port,run E placement,63505a3,placement,0.0444,0,,,,,23925,54,array 24 um from west edge; loop region 40 x 54 um; ideal clocks
2026-12-21,tcc_port,run E CTS,63505a3,clock tree,0.0098,0,0.0028,,,,,,hold buffers 6.72%
2026-12-21,tcc_port,run E global route,bd0b852,global route,0.0010,0,0.0022,0,,3929,,,after repair; -0.0333 before; hold buffers 7.85%
2026-12-21,tcc_port,run E detailed route,bd0b852,detailed route,-0.0129,-0.0731,-0.0005,0,0,3929,,,extracted; 2462 s; signoff first run capture setup -0.0722
2026-12-21,tcc_port,run E ECO and sign-off,e3ddd7f,final,0.0020,0,0.0014,0,0,3931,,58,SIGNOFF PASS; signoff figures (runs/signoff.csv)
2026-12-21,tcc_top,run T2 scan,4ec6255,scan,,,,,,,,,8 chains 1091 to 1092; frozen RTL; routed partition views
2026-12-21,tcc_top,run T2 CTS,4ec6255,clock tree,0.0089,0,-0.0855,,,6047,,,hold repair stopped RSZ-0060; hold buffers 8.97%
2026-12-21,tcc_top,run T2 global route,63bbb10,global route,0.0197,0,-0.0152,0,,6251,,,after repair at global route; hold buffers 11.93%
2026-12-22,tcc_top,run T3 scan,aa3ec01,scan,,,,,,,,,8 chains 1091 to 1092; scan share 9.50%; gate-grouped order
2026-12-22,tcc_top,run T3 CTS,aa3ec01,clock tree,-0.0004,,0.0033,,,,,,hold SS +8.7 ps; hold buffers 4.64%
2026-12-22,tcc_top,run T3 global route,aa3ec01,global route,0.0013,0,-0.0063,0,,,,,after repair at global route; hold buffers 5.63%
2026-12-22,tcc_top,run T3 detailed route,aa3ec01,detailed route,0.0013,0,-0.0063,0,0,,,,router estimate; 16951 s at 8 threads; 0 antenna
2026-12-22,tcc_top,run T3 extraction,0848db9,extracted,0.0113,0,-0.0040,0,0,,,,135 clock nets renamed before extraction; hold TNS -12.2 ps FF
2026-12-22,tcc_port,run E rebuilt,107bb4c,final,0.0020,0,0.0014,0,0,3931,,58,SIGNOFF PASS again on an empty build folder; same figures as e3ddd7f; droute 2820 s
2026-12-22,tcc_top,run T4 global route,107bb4c,global route,0.0013,0,-0.0063,0,,,,,same as T3; net names apart from cells at the source
2026-12-22,tcc_top,run T4 detailed route,107bb4c,detailed route,0.0113,0,-0.0040,0,0,5821,,,extracted; 10114 s at 14 threads; same pass counts as T3
2026-12-22,tcc_top,run T4 sign-off,582002e,final,-0.0702,,-0.0771,0,0,5821,,,SIGNOFF FAIL: structure crossings ir slack clocks electrical constrained; final views without ECO
2026-12-23,tcc_top,run T5 CTS,de0156a,clock tree,-0.0713,-0.1199,-0.0861,,,,,,rst_core_n into the partitions and the reset synchronizer; lockups on their feeding registers' leaves
2026-12-23,tcc_top,run T5 global route,de0156a,global route,-0.1465,-0.3403,0.0036,0,,,,,second global route; setup misses all rst_core_n into partitions; hold FF +3.6 ps
2026-12-23,tcc_top,run T5 detailed route,de0156a,detailed route,,,,0,0,,,,0 violations after 10676 s; database lost to a Tcl error at the session's end (script edited during the run)
2026-12-23,tcc_top,run T6 global route,9c41e43,global route,-0.0064,-0.0064,0.0036,0,,,,,second global route in a scratch session; reset path to the partitions held from repair; only u_port3/rst_core_n misses
2026-12-23,tcc_top,run T7 detailed route,80cef44,detailed route,0.0156,0,0.0019,0,0,,,,second global route setup/hold SS +15.6/+7.3 ps FF hold +1.9 ps; 0 router violations in 9167 s (T5 10407 s); extracted before ECO setup +7.7 ps hold FF -6.8 ps; ECO unfinished at session end
2026-12-23,tcc_top,run T7 final without ECO,80cef44,final,0.0077,0,-0.0068,0,0,,,,final views from 6_route (TOP_FINAL_FROM=6_route); sign-off: setup met in every mode; hold -19.4 ps SS at tap_tdi; 22 slew pins over at SS; ir 0.60/0.96% traffic and 0.60/1.05% MBIST; ECO routing unfinished (runs/2026-12-23-top-eco-routing.rst)
2026-12-23,tcc_port,run E rebuilt (session 9),da98bfd,final,0.0020,0,0.0014,0,0,3931,,58,SIGNOFF PASS on an empty build folder; runs/signoff.csv unchanged; hand-off SDCs within 0.0005 ps of the flow's
2026-12-23,tcc_top,run T8 global route,c6f1fa9,global route,0.0153,0,0.0099,0,,,,,second global route; TAP inputs +30 ps hold margin; hold margin 15 ps and slew margin 40% at global route; hold buffers 8.25% (6764 cells); partition pins 10.0 ps apart
2026-12-23,tcc_top,run T8 detailed route,c6f1fa9,detailed route,0.0204,0,-0.0011,0,0,5977,,,extracted; 0 router violations in 3702 s of the router (detail step 3892 s; T7 9167 s); partition pins 0.8/1.2 ps; 4 slew pins over at SS
2026-12-23,tcc_top,run T8 ECO,c6f1fa9,ECO,,,,,530,,,,3 cells added 12 nets rerouted; first pass 554 markers (M2/M1 spacing) then 530; DRT-1231 at a log-buffer SE pin; stopped by hand after 41 min
2026-12-23,tcc_top,run T8 final without ECO,c6f1fa9,final,0.0204,0,-0.0011,0,0,5977,,,SIGNOFF FAIL (sign-off at 425808a): electrical 4 slew pins; slack hold -1.075 ps FF one scan link; DRC and LVS pass
2026-12-23,tcc_top,run T8 swap and sign-off,bd80c46,final,0.0204,0,0.0054,0,0,5977,,,"one flop swapped to RVT; SIGNOFF OPEN: 28 passed, electrical open (signoff/pending); hold +5.4 ps; IR 0.60/0.96% traffic and 0.59/1.05% MBIST"
2026-12-24,tcc_top,run T9 global route,5b78842,global route,0.0450,0,0.0138,0,,,,,third global route (detail step); partition views with 320 ps input max_transition; global-route estimates from the top's own layer RC; second global route repairs slew then hold (15 nets; 222 hold buffers); hold buffers 9.15% (7604 cells); partition pins 1.3 ps apart
2026-12-24,tcc_top,run T9 detailed route,5b78842,detailed route,0.0480,0,-0.0044,0,0,,,,extracted; 0 router violations in 3483 s of the router (detail step 3603 s); no pin over 280 ps slew at SS; partition pins 24.7 ps SS / 22.3 ps FF apart; hold -4.4 ps FF at u_port2 descriptor inputs and scan links between clock leaves
2026-12-24,tcc_top,run T9 swap,4e71242,final,0.0480,0,0.0002,0,0,,,,swap stage: 4 branch-cell VT twins (partition pins 10.9 ps) then 40 hold swaps (31 input buffers and 8 scan flops to RVT; clk_partition_tap_2 to SLVT); hold +0.2 ps FF; 1405 s; partition pins 12.2 ps SS / 9.2 ps FF
2026-12-24,tcc_top,run T10 global route,c14f3ec,global route,0.0232,0,0.0100,0,,,,,third global route (detail step); clock stage with far-sink buffers (tap_tdo and six u_tap.dr_q flops) and the partition trunk and branch nets at double spacing; hold buffers 9.25% (7707 cells); partition pins 0.9 ps apart
2026-12-24,tcc_top,run T10 detailed route,c14f3ec,detailed route,0.0196,0,-0.0081,0,0,,,,extracted; 0 router violations in 58 min 24 s of the router (detail step 3622 s); partition pins 5.9 ps SS / 6.0 ps FF apart; TT clock slew at most 45.2 ps
2026-12-24,tcc_top,run T10 swap,b31cdbb,final,0.0196,0,0.0003,0,0,,,,"swap stage: 2 branch-cell VT twins (partition pins 4.2 ps SS / 4.3 ps FF); 8 launching flops to RVT; TAP inputs timed from each corner's own reference and 20 tck capture-path buffers to SLVT (u_tap.state_q[3] -13.3 -> +1.0 ps FF); 942 s; sign-off PASS, hold +0.3 ps"
2026-12-24,tcc_top,run T11 clock stage,b623eb3,cts,-0.0435,-0.0604,-0.0096,,,,,,first top on the corrected partition views; partition pins 1.5 ps SS / 2.7 ps FF; misses are the paths into the partitions' inputs (u_reset_sync.sync_q and bist_mode into u_port3); hold buffers 3.84%
2026-12-24,tcc_top,run T11 global route,b623eb3,global route,0.0004,0,-0.0195,0,,,,,before repair; after the slew repair resized bist_results[104] the leaf net to clk_far_sink_0 read 146 ps of wire (estimate artefact) and hold repair started at -117.8 ps and made no progress in 46 min; stopped
2026-12-24,tcc_top,run T10 on corrected views,b623eb3,final,-0.0082,-0.0099,-0.0085,0,,,,,signoff run --only timing on run T10's final databases with the views of b623eb3: slack FAIL (setup bist_mode into u_port3 SS; mbist -1.6 ps into u_port3/rst_core_n; hold ctx_data into the log buffer FF 90 endpoints TNS -239.7 ps); flat timing -5.3 / -7.1 ps
2026-12-24,tcc_top,run T11 hold first (scratch),b623eb3,global route,0.0086,0,0.0081,0,,,,,"route step with hold repaired before slew and setup in both repair sessions; first session hold repair from -19.5 ps to the 15 ps margin in about 19 min; second global route before its repairs: setup +8.6 SS, hold +22.0 SS / +8.1 FF; hold buffers 8939 cells 10.59% against 10%"
2026-12-24,tcc_top,run T12 clock stage,7a2f595,cts,-0.0435,-0.0604,-0.0049,,,,,,hold repaired with the kit's delay cells HB1xp67-HB4xp67 one call per cell; hold buffers 1812 2.21% (run T11 3.84%); partition pins 2.7 ps
2026-12-24,tcc_top,run T12 second global route,7a2f595,global route,0.0152,0,0.0068,0,,5970.1,,,before its repairs; hold buffers 7821 473.1 um2 7.92% against 10% (run T11 10.59%); partition pins 8.7 ps balanced again to 1.3 ps; first session 387-483 s (run T11 about 30 min)
2026-12-24,tcc_top,run T12 detail,7a2f595,detail route,0.0112,0,-0.0085,0,0,,,,router 1 h 15 min 03 s at 14 threads passes 12235 2201 1521 46 5 3 3 0; extracted setup +11.2 SS hold -8.5 SS (TAP input) +1.3 FF
2026-12-24,tcc_top,run T12 sign-off,7a2f595,final,0.0112,0,-0.0057,0,0,5970.2,,,signoff run --record: SIGNOFF FAIL on electrical (place6932/A 343.1 ps at SS: its 139 um channel run moved from M5 to M3 at the detail step's global route) and slack (hold TT -5.7 ps tap_tms into u_tap.state_q[3]); check_targets: clk_core registers -56.7 ps against 55.6 ps
2026-12-24,tcc_top,run T13 detail,13e151e,detail route,0.0053,0,-0.0098,0,0,5976.4,38082,,slew repaired with M5 as M3 and M6 as M4 at the second global route (29 nets buffered); router 56 min 33 s passes 12095 2239 1625 39 3 3 0; extracted hold from the flow SDC's TAP reference
2026-12-24,tcc_top,run T13 sign-off,2005839,final,0.0053,0,0.0012,0,0,5976.4,38082,58.11,"swap stage with TT loaded: 6 swaps (3 clk_core leaf buffers to RVT, 3 tck buffers to SLVT); signoff run --record SIGNOFF PASS 29 checks: setup +5.3 SS hold +5.6 SS +1.2 TT +5.6 FF slew worst 242.5 ps clock slew 55.8 ps IR 0.60/0.96% 292.3 mW; MBIST IR 0.59/1.05% 316.0 mW; check_flat +5.3/+1.4 ps; check_sim check_targets pass"
2026-12-24,tcc_port,run F (make signoff from empty),cda5dfc,final,0.0020,0,-0.00006,0,0,3935.8,,59,SIGNOFF FAIL: slew 13 pins (worst 349.4 ps SS) and hold -0.055 ps FF; clock stage differs from run E through optimize_mirroring; droute 1793 s; runs/2026-12-24-make-signoff-timed.rst
2026-12-24,tcc_port,run F with slew-margin ECO probe,cda5dfc+probe,final,0.0110,0,-0.0215,0,0,3942.9,,59,repair_design -slew_margin 20 removed hold buffers; not kept
2026-12-24,tcc_port,run F with upsizing ECO,a81266d,final,0.0026,0,0.0007,0,0,3938.6,,59,signoff run signoff/tcc_port.toml: SIGNOFF PASS 29; 42 drivers upsized; hold buffers 7.96%
2026-12-24,tcc_top,run T14 (make signoff from empty),cda5dfc,final,0.0096,0,0.0006,0,0,5974.2,,77,"on run F's failing views; signoff run signoff/tcc_top.toml -j 6: 28 passed, only levels failed; hold buffers 7.78%; droute 3112 s router"
2026-12-24,tcc_port,run E with upsizing ECO,a81266d,final,0.0029,0,0.0013,0,0,3931.9,,59,run E's routed block through the ECO stage of a81266d: 15 drivers upsized; signoff run signoff/tcc_port.toml: SIGNOFF PASS 29; not the release block
2026-12-25,tcc_port,run G (release grid and hold repair),365c207,droute,0.0001,0,-0.0031,0,0,4140.3,,,global route after repairs; hold buffers 8.41%; droute 0 violations in 22 min 29 s; extracted -0.1177 setup; stopped in the ECO
2026-12-25,tcc_port,study M6 (0.576 um M6 straps),365c207+pdn,global_route,-0.0071,-0.0188,-0.0027,0,,4126.1,,,five extra GR iterations; M6 usage 25.1%; IR estimate 0.27% VDD 0.25% VSS at the crossings; hold buffers 8.10%
2026-12-25,tcc_port,study HB (delay-cell hold repair),365c207+hold,global_route,0.0001,0,0.0040,0,,4015.9,,,release grid; hold buffers 5.58%
2026-12-25,tcc_port,run H0,8309c97 without setup limit,global_route,-0.0307,-0.5643,-0.0027,0,,4033.9,,,three HB1xp67 on the update loop's shared fan-out; hold buffers 5.96%; stopped
2026-12-25,tcc_port,run H1,8309c97 (comments differ),global_route,-0.0000,0,0.0036,0,,4018.1,,,hold buffers 5.61%; stopped to finish comments
2026-12-25,tcc_port,run H,8309c97,final,-0.0381,-0.7849,-0.0063,0,0,4106.8,,,GR +0.8/+1.6 ps 7.54%; extracted -114.8 ps (reset into a clock-gate enable); ECO DRT-1231 then 3108 stuck; with the pin list routed clean; not kept
2026-12-25,tcc_port,run J first draw,db591ca,final,0.0046,0,0.0001,0,0,4049.9,,59,signoff: 26 passed; failed electrical (scan_en port buffer) and clocks (60.6 ps at TT); IR traffic 0.279% MBIST 0.347% VDD
2026-12-25,tcc_port,run J,8d97a94,final,0.0013,0,0.0001,0,0,4050.0,,59,signoff run signoff/tcc_port.toml and tcc_port_mbist.toml --record: SIGNOFF PASS 28 each; hold buffers 6.28%; utilization at synthesis 54.32%
2026-12-25,tcc_top,run T15 probe (run H views),db591ca,slew,0.0045,0,-0.0463,0,,6147.4,,,scratch through the second global route; hold buffers 10.30%; not kept
2026-12-25,tcc_top,run T15,8d97a94,global_route,-0.0407,-0.1831,-0.0134,7,,6026.1,,,figures before the first session's repairs; that session routed with 0 overflow and ended at 8.57% hold buffers; second session's global route left 7 wire overflow on 15 nets and the flow stopped
2026-12-25,tcc_top,run T16,8d4639a,global_route,0.0153,0,0.0127,10,,6056.5,,,"T15's first session repeated exactly; second session 7 tracks of overflow at one gcell, third 10 (allowed below 20 from 8d4639a); figures of the third session's global route (hold at FF); hold buffers 8.91%"
2026-12-25,tcc_top,run T16,8d4639a,detail_route,,,,,0,,,,"0 violations in 1 h 09 min 43 s at 14 threads (12,117 markers after the first pass)"
2026-12-25,tcc_top,run T16,3ceccd9,swap,0.0115,0,-0.0547,,,,,,"extracted before the swaps: hold -54.7 ps SS, -27.4 ps FF on scan links out of the MBIST result registers; 17 swaps (RVT twins on their launch clock among them) to hold +1.1 SS, +6.9 TT, +1.5 FF in 3,673 s"
2026-12-25,tcc_top,run T16 first sign-off draw,3ceccd9,final,,,,,,,,,"stopped after 551 s: slack failed (capture setup -302.6 ps, scan_en into an hclk register's SI) and gatesim failed (test=tap expected unreset MBIST result bits clear); both mended in 15cb540"
2026-12-25,tcc_top,run T16,15cb540,final,0.0115,0,0.0011,0,0,6056.6,,58.51,"signoff run signoff/tcc_top.toml --record -j 12: SIGNOFF FAIL, 28 passed, clocks failed (port_skew of clk_core in capture 125.9 ps SS against 55.6); IR 0.66% VDD 0.96% VSS at 296.1 mW; MBIST IR 0.65% / 0.88% at 316.8 mW"
2026-12-26,tcc_top,run T17 first attempt,88b2ed0,clock,,,,,,,,,"clock stage: clk_core registers -17.7 to +39.6 ps SS, -12.4 to +40.3 ps FF from the mean (estimate); first global route +62.4 ps at FF, stopped in the second session"
2026-12-26,tcc_top,run T17,86f3461,clock,,,,,,5768.0,,,"clk_core registers -19.6 to +36.4 ps SS, -12.9 to +31.1 ps FF from the mean (estimate); 17 late-subtree buffers; hold buffers 4.86%"
2026-12-26,tcc_top,run T17,86f3461,global_route,-0.0104,-0.011,0.0105,0,,6496.5,,,"no overflow in any session; hold buffers 14.60% (8,467 HB1 at the first session); setup miss on a log macro input; registers -17.6 to +40.0 ps SS, -15.2 to +44.4 ps FF"
2026-12-26,tcc_top,run T17,86f3461,detail_route,,,,,0,,,,"0 violations in 1 h 12 min 10 s at 14 threads"
2026-12-26,tcc_top,run T17,9f03bb6,swap,0.0032,0,0.0021,,,,,,"extracted before the swaps: setup -32.5 ps SS on u_log_b wd_in[126], hold -0.2 ps FF; 4 swaps (3 SLVT for setup, 1 RVT for hold) in 1,432 s; clk_core registers -35.1 to +31.9 ps SS, -13.4 to +42.3 ps FF"
2026-12-26,tcc_top,run T17,9f03bb6,final,0.0032,0,0.0021,0,0,6496.5,44885,60.72,"signoff run signoff/tcc_top.toml --record -j 12: SIGNOFF PASS, 29 checks; port_skew clk_core capture 35.1 ps SS, 30.4 TT, 42.3 FF; IR 0.64% VDD 0.96% VSS at 296.6 mW"
2026-12-26,tcc_port,run K,7dae862,eco,0.0122,0,-0.0072,,0,4067.9,,,"mended RTL (0ad50d9); first ECO stopped on DRT-1231 at u_queue.entry_q[901] SE and its same-session retry left 1,083 violations; with that net routed afresh 0 violations; hold buffers 6.47%"
2026-12-26,tcc_port,run K,7dae862,final,0.0047,0,0.000077,,0,4067.9,24700,,"signoff run signoff/tcc_port.toml and tcc_port_mbist.toml --record -j 3: SIGNOFF FAIL, 27 passed, clocks failed: port_skew capture 77.4/77.3/79.3 ps SS/TT/FF, 200 registers under clkbuf_3_1_0_clk_core_regs (+27 ps at the clock stage's estimate)"
2026-12-26,tcc_top,scratch on run T17's scan stage,1381c47,global_route,,,,1,,,,,"log macros on a tree builder buffer through a repeater beside its driver: hold buffers 2.32% after the clock stage, about 10.0% after the first global route (run T17: 4.86% and 13.61%); route.tcl at six threads, overflow limit raised for the study"
2026-12-26,tcc_top,scratch on run K's views,3c4c30f,global_route,-0.0126,-0.0595,,0,,6069.7,,,"mended RTL's placement: log macros 37.4/34.4 ps ahead of the mean at FF; hold buffers 7.08% after the first and 7.34% after the second global route; the first try stopped on RSZ-0074 in the setup repair (buffer removal)"
2026-12-26,tcc_port,run L,32e5dc3,global_route,0.0043,0,0.0044,0,,4100.0,,,"clock stage judged on a global route: 13 leaves over 40 ps keep their path, 16 buffers ahead of the other loads; registers -42.2 to +25.3 ps SS, -34.8 to +29.0 ps FF on the routes (run K: +61.8/+65.3 ps); hold buffers 7.22%"
2026-12-26,tcc_port,run L,9ede711,final,0.0080,0,-0.0138,,0,4105.9,24700,,"signoff run signoff/tcc_port.toml and tcc_port_mbist.toml --record -j 6: SIGNOFF FAIL, 26 passed; port_skew capture 43.8/41.5/40.5 ps SS/TT/FF (pass); slack: hold -13.8 ps FF scan_in[3] to s0_first_q SI (flow +3.9 ps); clocks: slew 91.0 ps TT at prev_desc_q[72]"
2026-12-27,tcc_port,run L rebuilt to its routes,f261634,route,,,,0,0,,,,"run L's clock stage rebuilt exactly on a new machine; extraction (probe): prev_desc_q[72] clock slew 90.1 ps TT, 94.7 ps SS, leaf wire 29.6 ps round register file g_bank[3].g_slice[2] on M2/M3; prev_desc_q[72]/[81] +51.0 ps SS from the mean"
2026-12-27,tcc_port,scratch: split in the ECO stage,f261634,swap,0.0092,0,-0.0099,,0,,,,"ECO-stage split of clkbuf_4_3__f__22468_ (2 registers) on the extraction; ECO stopped on DRT-1231 at u_queue.entry_q[765] SE (retry 1,307 violations), then routed; extraction after it: hold -23.3 ps FF at s3_prior_q[150] SI, -9.9 ps after 7 swaps; kept out"
2026-12-27,tcc_port,run M,cdc0cb6,global_route,0.0203,0,0.0020,0,,4099.5,,,"port budgets from a register picked on the estimate; split on the last routes: 2 leaves, 9 registers (prev_desc_q[72] 106.5 ps, [81] 105.0 ps at SS), none left over 55 ps; hold buffers 7.21%"
2026-12-27,tcc_port,run M,cdc0cb6,route,,,,0,0,,,,"1,975 s; extraction (probe): worst register clock pin 38.3 ps TT; registers -41.5/+31.4 ps SS, -34.2/+40.7 ps FF from the mean"
2026-12-27,tcc_port,run M,da4367a,eco,0.0096,0,0.0011,,0,4107.0,,,"first ECO stopped on DRT-1231 at u_queue.entry_q[302] SI (retry did not converge); with that pin routed afresh: 0 violations, 67 cells added, 1,080 nets rerouted, hold buffers 7.27%; before its repairs hold -26.9 ps FF; swap stage: no swap"
2026-12-27,tcc_port,run M,da4367a,final,0.0066,0,0.0006,,0,4107.0,24700,60.04,"signoff run signoff/tcc_port.toml and tcc_port_mbist.toml --record -j 6: SIGNOFF PASS, 28 passed each; hold +2.6 SS/+0.6 TT/+1.1 FF ps; clock slew 38.4 ps TT; port_skew capture 41.6/33.9/40.7 ps; drop 0.286/0.279% (66.6 mW), MBIST 0.347/0.367% (74.0 mW)"
2026-12-27,tcc_top,run T18 front end,5d6ff9e,global_route,0.0046,0,0.0016,0,,5993.3,,,"top on release 1.2 RTL and run M views, up to the second global route (6_slew.odb), not routed; hold buffers 6.47% after the first, 6.63% after the second global route; clk_core registers -20.1/+38.2 ps SS, -16.1/+32.2 ps FF; log macros -63.4/-84.3 ps SS from the mean"
2026-12-27,tcc_top,run T18,e2a933c,route,0.0008,0,-0.0028,0,0,,,,"detailed route 4,765 s at 14 threads, passes 9565 2009 1353 47 5 5 0; extraction setup +0.8 ps SS, hold -2.8 ps FF (flow SDC)"
2026-12-27,tcc_top,run T18,e2a933c,final,0.0156,0,0.0025,0,0,5993.4,25098,58.20,"make signoff: SIGNOFF PASS (29 checks), port_skew clk_core capture 38.7/32.8/31.6 ps, IR 0.63/0.96% at 296.2 mW, MBIST 0.64/0.88% at 317.8 mW; make check_targets FAILED: log macro clock pins -77.5 to -56.0 ps SS from the mean against 55.6 ps; hold buffers 6.63%"
2026-12-27,tcc_top,run T19,a552302,global_route,0.0308,0,-0.0022,0,,6008.3,,,"log macros 1 and 2 delay buffers at the first global route; second global route: macros -36.8/-32.0 ps SS, -20.8/-19.9 ps FF from the mean; hold repair 441 cells; hold buffers 6.86%"
2026-12-27,tcc_top,run T19,a552302,route,0.0156,0,-0.0009,0,0,,,,"detailed route 5,121 s at 14 threads (beside a CI run for 45 min), passes 9796 1997 1523 44 17 17 0; extraction setup +15.6 ps SS, hold -0.9 ps FF (flow SDC)"
2026-12-27,tcc_top,run T19,0e8d42f,final,0.0156,0,0.0053,0,0,6008.3,25098,58.27,"make signoff at a552302: partition PASS twice, top SIGNOFF FAIL (grid, ir: 3 delay buffers unpowered); after the final stage's supply tie: signoff run signoff/tcc_top.toml --record: SIGNOFF PASS (29 checks), port_skew 34.5/28.4/30.3 ps, IR 0.63/0.96% at 296.2 mW, MBIST 0.64/0.88% at 317.8 mW; check_targets PASSED (hold buffers 6.86%, log macros -31.1 to -27.6 ps SS); check_reset_x_sim_netlist FAILED"
2026-12-27,tcc_port,run M rebuilt,a950e1f,final,0.0066,0,0.0006,,0,4107.0,24700,60.04,"make -j 3 signoff from an empty build folder (clone of db15b45, moved to a950e1f as the partition's detailed routing began): every stage repeated run M; final netlist, DEF, LEF and timing views byte-identical, SPEFs identical but for the date line; SIGNOFF PASS both configurations, 27 checks each (lock not applicable outside the project folder), the same figures as run M"
2026-12-27,tcc_top,run T20,a950e1f,global_route,0.0308,0,-0.0022,0,,6008.4,,,"same make signoff from empty; placement database differs in bytes from T19's (report the same), scan HPWL 360549.0 against 360548.1 um; hold repair 4992 then 444 cells; hold buffers 6.86%; log macros -36.8/-32.0 ps SS, -20.8/-19.9 ps FF at the second global route; delay buffers' supply pins tied in this session"
2026-12-27,tcc_top,run T20,a950e1f,route,0.0156,0,-0.0032,0,0,,,,"detailed route 3,645 s at 14 threads, passes 9609 1998 1417 46 13 13 0; extraction setup +15.6 ps SS, hold -3.2 ps FF (flow SDC); swap stage 1 swap, hold +5.9 ps FF"
2026-12-27,tcc_top,run T20,a950e1f,final,0.0156,0,0.0059,0,0,6008.4,25098,,"make signoff from empty reached its end at 17:52 (3 h 07 min): SIGNOFF PASS, 28 checks (lock not applicable outside the project folder); hold +5.9 FF/+10.6 SS/+15.4 TT ps, port_skew 33.7/27.8/30.2 ps, clock slew 41.8 ps TT, pin slew 312.1 ps SS, IR 0.63/0.96% at 296.2 mW, MBIST 0.64/0.88% at 317.85 mW; check_targets PASSED (hold buffers 6.86%, macros -30.5 to -27.5 ps SS), check_flat, check_chains, check_rdc, check_scan_enable, check_sim, hand-off of both levels pass; make signoff again in the project checkout: stages up to date, SIGNOFF PASS 28/28/29 with lock"
