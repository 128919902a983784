run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,d2c56df,cad_port,synthesis,,,,,,5211.0,36515 cells (33256 logic) at ROB_DEPTH 12; SLVT 6.9%
r02,d2c56df,cad_port,placement,0.0354,0.0,-0.0162,,,,ideal clocks; SS; 5% OCV; 10% macro derate; 52.0% utilization; SLVT 2.0%
r03,d2c56df,cad_top,synthesis,,,,,,6855.8,47025 cells (43358 logic); cad_port as black box; SLVT 7.9%
r04,d2c56df,cad_top,floorplan,,,,,,,die 461.052 x 230.526 um; four partitions and twelve macros placed
r05,89f7135,cad_top,bench,,,,,,,12 of 12 runs pass in 20.5 s; hit_beats_per_kcycle 967 at ROB_DEPTH 12
r06,89f7135,cad_port,signoff function,,,,,,,lock design bench mutants PASS; 5 survivors noted; 3.5 min
r07,89f7135,cad_top,bench depths,,,,,,,ROB_DEPTH 8: random fails (OVERFLOW) and 774 beats per kcycle; ROB_DEPTH 24: 12 of 12 pass and 966
r08,3335313,cad_port,placement,0.0580,0.0,-0.0162,,,,CI run at 8 threads after the deskew change: 36582 cells synthesized; 34802 placed; 51.7% utilization; SLVT 2.2%
r09,898d6d6,both,coverage and mutants,,,,,,,coverage lines 100% at both levels and branches 99.68% and 99.82%; cad_port mutants pass with survivors 10 28 100; cad_top mutants control draw 13 of 20 (fail); four-state run passes
r10,5c74fdb,cad_top,synthesis,,,,,,6176.2,38791 cells (35821 logic) after the size changes; bench 12 of 12 and hit_beats_per_kcycle 967
r11,cd5ef14,both,scan shift,,,,,,,8 of 8 partition chains and 36 of 36 top chains pass on development netlists; a broken link fails chain 5 alone
r12,0967936,cad_top,clock first form,,,,,,,trunk 308 ps at each partition pin at SS; own flops 566-705 ps before repair; gated branches not balanced
r13,b6df0ea,both,mutants,,,,,,,cad_top control draw 13 to 16 of 20 (bar 14) and all modules 27 of 30; cad_port 28 of 30 and 19 of 20 unchanged; bench 12 of 12 in 26.4 s; recorded in r09 section 7
r14,5e7a2a1,cad_top,request path timing,0.0990,0.0,,,,,placed trial at SS with ideal clocks: WNS -307 ps to +99 ps and 193 failing endpoints to 0; 38318 logic cells; bench 12 of 12 and 967
r15,5939a23,cad_port,routed and signed off before ECO,-0.0042,-0.0044,-0.0396,0,0,6388.1,detailed route 105 min at 8 threads with 0 violations; signoff 23 checks pass; slack clocks electrical sdc fail; power 26.5 mW; IR 0.46%; core_clk mean 208 ps at SS
r16,646c7af,cad_top,clock trees,-0.2002,-1.7804,0.0094,,,,partition pins 361 ps; latest partition sink 609 ps; own flops 551-602 ps; 23 endpoints short; not routed
r17,17ffac9,cad_port,ECO round and sign-off,0.0031,0.0,-0.0002,,0,6637.5,405 test-net 208 tie and 1535 hold buffers; 20532 nets routed again in 71 min to 0 violations; signoff OPEN with 24 checks passed; hold -0.18 ps at FF on 2 endpoints; data slew 0.332 ns on 18 pins; clock pin slew 88.3 ps at TT on 12 pins; Gray bits 162 ps spread 23 ps buffer data 254 ps; utilization 59.3%; 8 chains shift
r17,e45082e,cad_top,global route,-0.1995,-2.3742,0.0082,0,,,clock layers M4-M7 and adjustment 0.15 on early partition views; 0 overflow; 988 hold buffers; failing endpoints are the scan pins' functional budgets; trunk guides on M4 and M5
r17,e45082e,cad_top,detailed route,,,,,2,,64 passes in 3 h 48 min; 31224 violations after the first and 2 from the 25th on; both M4 spacing where the stacked tag memories meet; no routed top
r18,2c1af66,cad_top,detailed route,-0.2185,-3.6034,0.0004,0,0,,tag memories 1.08 um apart; global route 13.5 min with repair on early views; detailed route 2 h 19 min at 8 threads to 0 violations; 651 nets renamed at commit 38fa85b so that no wire shares a cell's name
r18,72dccc7,cad_port,third ECO round and sign-off,0.0031,0.0,-0.0019,,0,6668.0,456 slew and test-net buffers; 4 clock pin buffers; 1753 hold buffers at 4 ps; 21411 nets routed again in 82 min to 0 violations; signoff OPEN with 24 checks passed; clock pin slew passes; port skew 56.1 ps; hold -1.9 ps at FF on 4 endpoints; slew 0.342 ns on 1 pin; Gray bits 161 ps spread 23 ps buffer data 259 ps; utilization 59.6%; 8 chains shift
r18,38fa85b,cad_top,sign-off at 6_1_names,-0.1902,,-0.4037,,12,8952.1,signoff FAIL with 19 checks passed and then OPEN with 22 once the allowed constants and the crossings were listed at 61b9e1a; power 223.6 mW; IR 6.06%; hold at FF -84.7 ps on 6171 endpoints with no ECO round; flat timing and own clock tree run; core_clk 754.5 ps insertion and 178.8 ps skew at SS; all chains of both levels shift
r20,aadf295,cad_port,mutants,,,,,,,28 of 30 and 19 of 20 in 431 s; survivors 10 28 100 unchanged; zero bytes without an enable now checked; coverage 100% lines 99.68% branches
r20,aadf295,cad_top,mutants,,,,,,,27 of 30 and 17 of 20 in 1375 s; survivor 97 caught by the bench-built stall frame of distances; +stall_lone_word overflows on the RTL (10 words after the stall and 9 held); coverage 100% lines 99.66% branches
r19,64e1c46,cad_port,tree and global route,0.0013,0.0,0.0,,,,core_clk flops 218.1-254.4 ps at SS after 19 branch delay buffers (was 196.1-254.4); register-file pins 218.8-260.3 ps; hold at SS and FF with 0 ps margin: 1854 tree and 1087 shift hold buffers; 10 ps took 7728 and global route overflowed
r19,64e1c46,cad_top,tree and global route,-0.0272,-0.0288,-0.0009,0,,,own sinks in four region trees on the H-tree; partition pins 282.9-285.8 ps; own flops 465.2-503.0 ps against a partition mean sink of 487.0 ps; 444 branch and 5 region delay buffers; 2433 tree and 1452 global-route hold buffers at SS and FF; trunk at three times the minimum width on M4-M7
r19,28ab40f,cad_port,ECO round,0.0081,0.0,0.0040,,,,detailed route 2 h 20 min to 0 violations; routed WNS -170.4 ps from 10.7 ns slew on unbuffered test nets; 450 test-net buffers; 1 clock pin buffer; 1040 hold buffers at FF; ECO route stopped twice on DRT-1231 at u_lane1.read_data_q[60] SI in its third pass (6666 s); no 7_final
r19,64e1c46,cad_top,detailed route,,,,,97,,over 4 h at 8 threads beside the partition; 97 violations after eight passes at the session's end; no routed database
r21,a9df215,cad_port,tree and global route,0.0023,0.0,0.0027,0,,,RTL 8139973 (deskew upper-half fill); 350 test-net buffers at placement; 1695 tree and 1138 shift hold buffers; 1363 global-route hold buffers at the routed margin of 4 ps; view 169.3-230.7 ps from the pin; M2 0.50 and M3 0.40 took the core flops to 188.4-297.4 ps at global route against 187.4-242.2 ps at 0.25
r21,f3bef9e,cad_top,tree and global route,-0.0660,-0.3076,-0.0045,0,,,partition pins 283.4-286.0 ps; own flops 469.0-515.0 ps; memories 488.2-501.2 ps after 2 memory delay buffers; latest partition sink 516.7 ps; 421 branch and 5 region delay buffers with the target fixed before the first; 2899 global-route hold buffers at 2 ps; worst path u_miss.fifo_read into the bank write data (-66.0 ps)
r21,a9df215,cad_port,detailed route and ECO round,0.0153,0.0,0.0040,,0,,detailed route 85 min to 0 violations (18461; 3583; 2834; 128; 3; 0); routed hold -8.1 ps; ECO round 342 hold buffers at 4 ps and 5 test-net buffers; 7606 nets routed again; ECO route stopped on DRT-1231 at u_window.assembly[24] SE in its third pass; the retry without that cell's wires stopped on the same pin; no 7_final
r22,d016ed5,cad_port,ECO round,0.0012,0.0,0.0003,,0,,reused r21 detailed route; 342 hold buffers at 4 ps; 208 tie cells; 5 slew and 1 clock pin buffers; every wire taken away and 41870 nets routed again from guides in 82 min (19184; 3705; 3032; 149; 6; 0); sign-off passed all checks but goals (die_area 12591 over 12561)
r22,f2a8f2b,cad_port,tree and global route,0.0012,0.0,0.0040,0,,,outline fixed at 111.564 x 112.590 um (52.05%); core flops 210.7-244.0 ps; detailed route 17795 then 3460 violations after two passes; not finished
r22,07dbe02,cad_top,tree and global route,0.0002,0.0,-0.0001,0,,,registered fill FIFO head; 42699 cells (38991 logic); partition pins 283.4-285.9 ps; own flops 472.4-501.3 ps; memories 485.0-506.8 ps; latest partition sink 505.2 ps; 412 branch and 5 region delay buffers; WNS -52.7 ps before repair; 2013 hold buffers at 2 ps; detailed route not finished
r24,0590cd5,cad_port,mutants,,,,,,,28 of 30 and 20 of 20 in 514 s; survivor 100 caught by the lane gap frames of overflow; survivors 10 29; coverage 100% lines 99.68% branches
r24,0590cd5,cad_top,mutants,,,,,,,29 of 30 and 17 of 20 in 1232 s; survivors 10 90 93 100 unchanged; bench 33 of 33 items; coverage 100% lines 99.66% branches
r23,86d3161,cad_port,rebuild to ECO route,0.0088,0.0,0.0040,0,0,,empty build folder; every stage of r22 repeated exactly at 8 threads; detailed route 95 min (17795; 3460; 2701; 175; 25; 7; 6; 6; 0); ECO round 135 hold buffers at 4 ps; 208 tie cells; 7 slew buffers; every net routed again in 91 min (18282; 3691; 3039; 142; 24; 6; 6; 0)
r23,cdd4178,cad_port,sign-off of 7_final,0.0005,0.0,-0.0014,,0,,27 checks pass; slack fails on hold/func/FF -1.4 ps at scan_in[5] into u_window.tgt_data[114] SI (1 of 17100 endpoints); port skew 18.8 ps; clock slew 40.1 ps; IR 0.46%; 26.51 mW; mutants 28/30 and 20/20
r23,710db47,cad_port,hold touch-up,0.0005,0.0,0.0013,,,,rerouted extraction read hold +1.3 ps; 66 hold buffers at 4 ps; 132 nets routed in place; first pass 1049 violations; second pass stopped on DRT-1231 at u_parser.skid_q[0][86] SI after 59 min; stage taken out (3da93bf)
r23,86d3161,cad_top,detailed route,,,,,348,,8 passes (33588; 8411; 6831; 1316; 765; 500; 396; 348) in about 4 h beside the partition; not finished at the record
r25,2528b78,cad_port,ECO round and route,0.0088,0.0,0.0040,,0,,SDC read after the extraction and input hold from the FF mean register; before the round -4.8 ps setup and -5.6 ps hold (-1.8 ps with the old reference); 135 hold buffers at 4 ps; 208 tie cells; 7 slew buffers; every net routed again in 119 min beside the top (18263; 3871; 2931; 105; 2; 2; 0)
r25,10565b7,cad_port,sign-off of 7_final (r25a),-0.0041,-0.0041,0.0023,,0,,26 checks pass; hold +2.3 ps at FF; setup -4.1 ps at u_parser.window_q[97] (+8.8 ps after repair); slew 0.338 ns on 15 loads of net1557 (45 loads); IR 0.46%; 26.51 mW
r25,10565b7,cad_top,tree and global route,0.0003,0.0,0.0018,0,,,scan chains stitched again by clock leaf after the tree: 1427 of 11911 links across leaves (8685 of 11861 before); hold buffers 883 at the tree stage; 230 in shift mode; 215 at global route (4779 in all before); 965395 um of global-route wire
r25,10565b7,cad_top,detailed route,,,,,,,first pass 36342 violations in 53 min (33588 in r23); second pass at 8760 at 100% when stopped after 3 h; no routed database
r25,19ce791,cad_port,ECO round and route (r25b),0.0227,0.0,0.0040,,0,,ECO margins 20 ps setup; 4 ps hold; 25% slew; 6 VT swaps; 35 slew buffers; 135 hold buffers; 535 changed cells; every net routed again in 121 min (18268; 3750; 2953; 116; 20; 2; 2; 0)
r25,68f3e7c,cad_port,sign-off of 7_final (r25b),-0.0068,-0.0333,-0.0001,,0,,27 checks pass; setup -6.8 ps on 7 endpoints (u_parser.window_q[7] to window_q[41] through a BUFx10 on 58 loads); hold -0.1 ps at scan_in[4] into u_rob.req_valid SI; slew passes; IR 0.46%; 26.51 mW; clock slew 41.2 ps; mutants 28/30 and 20/20; shift simulation SCAN PASS
r26,a12924f,cad_port,threshold trim of the ECO route,0.0035,0.0,0.0015,,,,r25b's ECO route kept as 7_2_route; 12 OA211x2 RVT to LVT on the window select paths; 1 BUFx2 LVT to RVT behind scan_in[4]; flow session at SS and FF with sign-off's port budgets; 170 s
r26,662d00f,cad_port,sign-off of 7_final,0.0035,0.0,0.0015,,0,,SIGNOFF PASS with 28 checks; IR 0.46%; 26.51 mW; clock slew 41.2 ps; mutants 28/30 and 20/20; shift simulation SCAN PASS
r26,10565b7,cad_top,detailed route (repeat with per-pass reports),,,,,,,stopped in its tenth pass after 4 h 37 min: 36342; 9444; 7644; 1671; 1079; 886; 615; 543; 476; from pass 1 on most markers in the crossbar strip y = 80 to 125 um; gated root nets with the tree builder's double spacing named most
r26,8e8d888,cad_top,clock stage without the builder's rule (scratch),-0.0021,-0.0021,0.0020,0,,,r25 placement; 11 non-default nets instead of 645; global route 962080 um; detailed passes 0 and 1: 31940 and 6702 violations in 17.6 and 16.2 min at 7 threads; peak 11.0 GB
r26,10565b7,cad_top,global placement at density 0.45 (scratch),-0.0143,-0.0777,-0.0009,0,,,strip bins 40 to 50% (34 bins over 60% fell to 1); global route 1026354 um; detailed pass 0 31123 violations in 44 min at 7 threads; not kept
r26,8e8d888,cad_top,tree and global route (make grt-top),-0.0021,-0.0021,0.0020,0,,,clock stage 447 s and global route 527 s at 8 threads; 962080 um; same figures as the 7-thread scratch build; detailed route not started
r27,434c005,cad_top,detailed route (r27a),,,,,1,,converged in 52.6 min at 8 threads (31940; 6702; 5377; 413; 4; then 1 to 4 for 59 passes); one M6 spacing marker between u_port0's leaf net on the trunk rule and the partition's blockage; routing in place stopped on DRT-1231 with and without -no_pin_access
r27,d7d7cd4,cad_top,tree and global route (clock layers M6-M7),0.0001,0.0,0.0020,0,,,leaf stubs on the default rule; global route 961078 um in 2 min 49 s; tree-stage figures unchanged (partition pins 283.4 to 285.9 ps)
r27,d7d7cd4,cad_top,detailed route,,,,,0,,36.7 min at 8 threads (31658; 7116; 5173; 364; 56; 30; 0); trunk on M6 and M7 but its first 117 um on M3
r27,d7d7cd4,cad_top,ECO round,0.0203,0.0,0.0020,,,,first top round; before -49.7 ps setup (TNS -1600.6 ps) and -10.0 ps hold at SS and FF; 596 changed cells; tie cells split; 216 s
r27,d7d7cd4,cad_top,ECO route and threshold trim,,,,,0,,every net routed again in 41.5 min (31890; 6789; 5208; 468; 89; 38; 0); before the trim -20.6 ps setup and -4.2 ps hold; 10 setup swaps; no hold swap left at u_miss.g_fifo[7].place[26]
r27,d7d7cd4,cad_top,sign-off of 6_final (no function checks),-0.0497,-1.6006,-0.0463,,0,,before the ECO round; setup -49.7 ps on 132 endpoints; data slew 1.79 ns at 111 pins (tie nets); 28 unlisted crossings from scan_in; IR 5.22% and 5.76%; DRC clean of M6.W.3
r27,a0af161,cad_top,sign-off of 7_final,0.0051,0.0,-0.0491,,0,,"22 checks pass; hold -4.2 ps func FF (31), -9.2 ps shift FF (58), output hold -49.1 ps shift FF; IR 5.22% and 5.76%; 16 scan outputs and 12 scan inputs of the lane chains unconstrained in shift; 225.07 mW; own clock tree 555.0 and 62.6 ps at SS; flat setup -34.4 ps and shift hold -171.3 ps"
r28,04e2f76,cad_top,IR on copies of r27's routed top (scratch),,,,,,,bumps as 16 um pads: M8/M9 straps every 25 um 2.65% and 3.11%; every 12.5 um 1.73% and 1.88%; every 6.25 um 1.19% and 1.24% (single-point feeds at 25 um: 5.22% and 5.76%)
r28,3aaa31f,cad_top,build with views of both modes (stopped),,,,20732,,,global route 14 min of overflow iterations; repair at -2686 ps on u_port3/scan_in[2] removed 693 buffers; legalization failed (DPL-0036)
r28,d44fcff,cad_top,tree and global route,0.0001,0.0,0.0020,0,,,trunk rise at x = 8.82 um; 969652 um in 340 s; partition pins 289.8 to 292.2 ps
r28,d44fcff,cad_top,detailed route,,,,,0,,41.3 min at 8 threads (31457; 7165; 5787; 358; ...; 0 in 17 passes); trunk segment 1 still on M3 (115.7 um)
r28,d44fcff,cad_top,ECO round (levels' round then shift and functional sessions),0.0206,0.0,0.0080,,,,before -76.1 ps setup (TNS -4311.1 ps) and -6.8 ps hold; round +21.5/+2.0 (605 cells); shift hold -49.6 to +8.1 (175 cells); functional -18.4 to +20.6 setup and +8.0 hold (429 cells)
r28,d44fcff,cad_top,ECO route and threshold trim,,,,,0,,51368 nets routed again in 42.7 min; before the trim -32.6 ps setup and -4.6 ps hold; 7 setup swaps; no hold swap left at u_miss.g_fifo[4].place[17]
r28,d44fcff,cad_port,sign-off of 7_final,0.0035,0.0,0.0015,,0,,SIGNOFF PASS (28 checks) from a clean clone; run r26's results
r28,d44fcff,cad_top,sign-off of 7_final,0.0031,0.0,-0.0046,,0,,25 checks pass; hold -4.6 ps FF both modes (8); data slew 0.326 ns at 5 pins; IR 0.98% and 1.33%; output hold in shift passes; DRC and LVS pass with the 6.25 um mesh; 225.08 mW; own flat setup +3.1 ps SS; flat shift hold -8.0 ps FF at apb_prdata[22]; core_clk 572.0 and 70.9 ps at SS
r28,7008d4e,cad_top,ECO round with 16 ps of hold margin (scratch),,,,,0,,mode sessions at 16 ps and repair_design: 1541 and 5097 cells; reroute 51.0 min; before the trim -41.2 ps setup and -3.6 ps hold; 12 swaps; fresh session hold -3.6 ps at u_miss.g_fifo[4].place[118]; not committed and not signed off
r29,8453289,cad_top,threshold trim and flop trim (7_final),0.0031,0.0,0.0019,,0,,levels' trim as in r28 (7 setup swaps); flop trim: 12 flops LVT to RVT for hold (-4.6 to +1.9 ps at FF) and place10886 BUFx5 LVT to SLVT for slew (0.326 ns cleared); 13.1 min
r29,8453289,cad_port,make signoff and release,0.0035,0.0,0.0015,,0,,make signoff SIGNOFF PASS (29 checks); --record PASS (28); --release PASS (29); figures equal to r28
r29,8453289,cad_top,make signoff,0.0031,0.0,0.0019,,0,,SIGNOFF OPEN (28 pass; open constrained and port_buffers on pending rows); hold +1.9 ps FF func and +2.2 ps shift; IR 1.33%; 225.08 mW; own flat hold shift FF -8.0 ps at apb_prdata[22]; scan shift of final netlists passes (8 and 36 chains)
r30,0e27af0,cad_top,final stage in both modes (7_final),0.0031,0.0,0.0022,,0,,functional session 12 flops and 1 input buffer for hold plus 1 slew swap; shift session 14 swaps (12 APB flops and 2 buffers) for 14 ps of output hold; 17.2 min
r30,0e27af0,cad_top,sign-off of 7_final,0.0031,0.0,0.0022,,0,,SIGNOFF OPEN (27 pass and record; open constrained and port_buffers on pending rows); every own script passes (flat hold shift FF +1.9 ps at apb_prdata[26]); scan shift of final netlists passes
r31,f4317f6,cad_top,rebuild from the floorplan with final views of both modes,0.0045,0.0,0.0020,0,0,,same as r30 to 6_final; ECO round 607 cells (6 clock pin buffers with u_port0 and u_port3 scan_clk); ECO route 58.3 min; final stage 9 and 16 hold swaps; slew 0.344 ns at SS on net10778 left (SLVT swap undone)
r31,f4317f6,cad_top,make signoff,0.0045,0.0,0.0020,,0,,"cad_port SIGNOFF PASS (29); cad_top SIGNOFF FAIL (28 pass; electrical slew not yet pending, record exceptions 30 and 1572 excepted endpoints); constrained 19 of 19 with no pending row"
r31,e7827ac,cad_top,sign-off --record,0.0045,0.0,0.0020,,0,,SIGNOFF OPEN (28 pass; open electrical: slew and port_buffers); own scripts pass (flat hold shift FF +5.0 ps; core_clk 570.5/65.3 ps SS); scan shift of final netlists passes
r32,663bba4,both,RTL repairs,,,,,,,APB side cleared asynchronously; OVERFLOW only while aligned; BLOCK_ERROR from every popped row; regs and rst_min fail on the RTL of d55c4a6 and pass after; top mutant 6 killed by regs (21f9bb5)
r32,ab22112,cad_port,rebuild from synthesis without the tree builder's rule,0.0097,0.0,0.0021,0,0,,36673 cells (33336 logic); grt +3.0/+3.7 ps; detailed route 19.9 min; ECO 624 cells -6.1 to +21.9 ps; reroute 18.3 min; no trim swap
r32,ebfe766,cad_port,make signoff-port --record,0.0097,0.0,0.0021,,0,,SIGNOFF PASS (28); IR at SS 0.57% VDD 0.54% VSS; 25.6 mW at SS
r32,ebfe766,cad_top,rebuild from synthesis,-0.1233,-0.4051,0.0026,0,0,,global route 34 overflow iterations (23.5 min) and DPL-0036 on 3 repeaters above u_port2 until the wider legalizer search; ECO round -187.9 to +20.8 ps (788 cells); reroute 46.4 min; final -123.3 ps at u_port3/reg_write; 31 slew violations left
r32,21f9bb5,cad_top,sign-off --record,-0.1233,-0.4051,-0.0954,,0,,SIGNOFF FAIL (25 pass; failed slack lvs exceptions; open electrical); IR at SS 1.05% VDD 1.35% VSS; 218.9 mW; own scripts fail flat setup (-420.0 ps) core_clk skew SS (108.6 ps) and the shift exception proof; scan shift of final netlists passes
r33,6fa46fc,cad_port,rebuild from synthesis and make signoff-port --record,0.0097,0.0,0.0021,0,0,,repeats run r32: detailed route 17.7 min; ECO 624 cells; reroute 20.2 min; SIGNOFF PASS (28)
r33,6cc11a3,cad_top,rebuild with the post-route round; sign-off not recorded,0.0044,0.0,-0.0451,0,0,,ECO round -92.9 to +20.8 ps; reroute 54.6 min; post-route round -31.3 to -21.5 ps (42 cells; route in place 0 violations but 2 H-tree nets open); trim +4.4 ps; final shift session aborted (OpenSTA); SIGNOFF FAIL (23 pass; routing lvs parasitics slack exceptions record); IR 1.04%/1.32%; 218.8 mW
r34a,6821398,cad_top,7_3_eco and 7_final from run r33's rerouted database,0.0057,0.0,-0.0166,0,0,,post-route round with shift session (margin 10 ps; 59 cells); trunk nets FIXED; route in place 0 violations in 7 passes; no open net; -16.8 ps after the round and +5.7 ps after the trim; shift hold -16.6 ps at FF at u_port2/scan_in[2]; not signed off
r34,702967e,cad_top,7_3_eco and 7_final from run r33's rerouted database,0.003,0.0,0.0024,0,0,,shift session with 25 ps more hold uncertainty on the partition clock pins (65 cells); functional round 78 cells; route in place 0 violations in 5 passes (15.4 min); no open net; trim 14 swaps; SIGNOFF FAIL on stale pending rows and 6 M6 spacing markers beside the fixed trunk (24 pass); IR 1.04%/1.32%; 218.9 mW
r35a,aa92b27,cad_top,rebuild from synthesis with the trunk routed again in the post-route round,,,,0,0,,post-route round 78 cells; trunk's 7 nets taken up and routed again with 307 nets; 0 violations and no open net (26.5 min); routing check of the final layout 0 markers; flat shift hold -45.4 ps at FF into u_port2/u_lane3.u_read_gray_sync.stage1_q[0] through u_port2/scan_in[3]; views without an arc at scan_in[3]; not signed off
r35,00d5a05,cad_port,rebuild from synthesis and make signoff run,0.0097,0.0,0.0021,0,0,,repeats run r33; SIGNOFF PASS (29); IR 0.57%; 25.6 mW
r35,e2f517e,cad_top,rebuild from the tree with a scan_clk tree and views with scan_en free; sign-off --record,0.0038,0.0,0.0024,0,0,,scan_clk pins 296 to 357 ps at FF on global route (core_clk pins 210 to 213 ps); global route 7.5 min; ECO round 595 cells; reroute 44.4 min; post-route round 58 cells and 16 slew buffers with the trunk routed again (one retry for DRT-1231); trim 31 swaps; SIGNOFF OPEN (28 pass; open electrical on port_buffers); routing 0 markers; IR 1.32%; 218.7 mW
