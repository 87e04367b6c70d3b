run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
001-first-placement,48fd61d,detailed placement,-0.92,-5.57,-0.56,0 (trial global route),not run,928203,73557,PHASOR_BITS 5 netlist; detector cycle fails
002-delay-mapping,73e6be3,detailed placement,-2.56,-63.49,-0.55,not run,not run,,61281,ABC delay script; products registered; repair_timing strung rebuffer chains on the filter path
003-detector-and-filter,647f3bf,detailed placement,-0.44,-1.79,-0.44,not run,not run,849740 (synthesis),61467,difference back in the detector cycle; Kogge-Stone adders
004-lane-seeds-and-code-copy,7d355aa,detailed placement,-0.26,-0.49,-0.54,not run,not run,1530432 (synthesis with the SRAMs),60632,lanes seeded in their bands; code register per column; ports buffered
005-first-routed,dafff64,routed and signed off (SIGNOFF FAIL),-3.44,-107.8,-0.32,0,0,1873742 (design area after routing),148563 (with fill cells),first full pass; hold cells at SRAM pins with slow slews; ECO did not converge
006-sram-clock-advance (A),60ccfcc,global route with repair,-0.82,-27.65,+0.006,0,not run,,148476 (with fill cells),SRAM clock pins 1.0 ns early by their delay chains; 517 delay cells (56 at SRAM pins)
006-sram-clock-advance (B),60ccfcc,global route with repair,-0.86,-30.80,-0.017,0,not run,,148238 (with fill cells),delay cells moved onto the SRAM pins; 1061 delay cells (232 at SRAM pins)
006-sram-clock-advance (E),0b67966,global route with repair,-0.85,-26.02,-0.059,0,not run,,148476 (with fill cells),last SRAM branch buffer kept at the pins; SDC read before parasitics (review R3-2)
006-sram-clock-advance (F),fd6ddae,clock tree and repair,-0.35,-10.02,-0.021,not run,not run,,62826,SDC read on parasitics; readout branch mean 2.09 ns; rd_ outputs -0.35 ns
007-closing-pass,7e58fbc,detailed route (ECO stopped),-1.17,,-0.08,0,0 (before ECO),,,clean clone; routed and extracted before the ECO; ECO left 15 to 32 markers and was stopped; no sign-off run
008-eco-cause (A),c0275b3,routed ECO,,,,,15 markers,,,resized cells stayed LOCKED; check_placement found 77 overlaps; stopped
008-eco-cause (B),2732bd2,signoff (ECO),-1.41,-35.68,-0.039,,0 markers; 144 clock nets open,,,ECO converged; router patched trunk-rule clock nets into opens
008-eco-cause (D),2732bd2,signoff (no ECO),-1.70,-44.83,-0.001,,DRC pass; routing and LVS pass,1109000,,run 007 routed design finished as it is; SIGNOFF FAIL; output hold rd_img_sel -0.089
008-eco-cause (C),3cc2564,signoff (ECO),-1.75,-44.08,met,,0 markers; routing and parasitics pass,,,trunk-rule clock nets routed again whole; 10 antenna nets; rd_ output setup -0.34
009-corner-rc (r1),d7bcadf on 91dad9e,global route (scaled RC),-1.271,-33.90,-0.056,0,not run,,147989,flow times sign-off's 1.12/0.88 capacitance; same view as sign-off
009-window-gates (g1),a15285d on 91dad9e,global route (nominal RC),-0.916,-7.71,-0.023,0,not run,,,window gates on the register tree; window paths -0.96 -> -0.30; carrier loop now worst
009-window-gates (g2),g1 tree,global route (nominal RC),-0.916,-7.71,-0.023,0,not run,,,repair without -skip_last_gasp; setup report identical to g1
009-both (r2),a15285d,global route (scaled RC),-1.197,-22.62,-0.091,0,not run,,147878,corner RC and window gates together; carrier loop -1.20 worst; FIFO read word -0.80
009-clean (r3),6435458,global route (scaled RC),-1.189,-14.87,0.029,0,not run,,148190,clean run of both changes from synthesis; carrier loop -1.19 worst; detailed routing not finished in the session
010-release-1.0,91dad9e,signoff (clean make signoff),-1.78,-43.33,-0.007,0,DRC pass; LVS and routing pass,1111000,,release v1.0; SIGNOFF FAIL; antenna clean; readout output hold met; 122 slew pins
011-routed (6435458),6435458,signoff (make signoff),-1.76,-17.12,-0.023,0,DRC pass; LVS and routing pass,1115170,148522,lane 2 window paths only; carrier loop closed by the ECO; typical clock slew 136 ps; 81 slew pins after the ECO
011-E1,bd6a046 synth and shift.sdc on 6435458,global route (scaled RC),-1.233,-15.21,0.002,0,not run,,148644,carrier loop on the platform ABC script -1.19 -> -0.64; FIFO read word clear; lane windows worst
011-E2,E1 with the lane modules on the platform ABC script,placement,,,,,not run,,,stopped in placement once the lane paths were found to be placement; no figure
011-E3,E1 with lane regions,global placement,,,,,not run,,,GPL-0305 diverged: regions got a negative utilization; not kept
011-E4,E1 with the code loads detached during global placement,global route,,,,overflow,not run,,,lane windows compact and met at the clock tree stage (-1.30 loop_ki to loop_freq); global route overflow after 50 iterations; stopped
012-clean (bd6a046),bd6a046,signoff (clean make signoff),-0.81,-6.00,-0.127,0,DRC pass; LVS and routing pass,1109224,149141,SIGNOFF FAIL: lane 2 window paths only; crossings failed on the stitching (fixed in 580b391); 128 slew pins after the ECO
012-eco-rerun,eco.tcl without buf_1 and buf_2 on runs/012 route,signoff electrical and slack only,-0.819,-7.89,-0.087,0,not run,,149067,slew pins 128 -> 60 (worst 2.146 -> 1.119 ns); capacitance miss gone
013-V2,c6e2f4d lanes.py with repeaters held over the middle of the band,clock trees,-2.926,-19.48,-0.071,not run,not run,,65376,lanes in their bands; lane 0 second sum-tree stage; stopped
013-V2b,c6e2f4d lanes.py with repeaters free,detailed placement,-0.44,-2.13,-0.45,not run,not run,,61230,lanes still interleave; stopped
013-V3,c6e2f4d lanes.py with repeaters held at the inner end,detailed placement,-2.37,-6.27,-0.59,not run,not run,,,rebuffer chain of 46 in the carrier loop (-0.47 without the chains); clock tree stage crashed in repair_design after chain removal
013-B0,runs/012 anchored database with c6e2f4d clock tree,clock trees,-0.270,-5.27,-0.063,not run,not run,,63163,readout gated registers 0.115 ns earlier; global route stopped on chain removal (GRT-0267)
013-eco-rounds,c6e2f4d eco.tcl (two rounds) on runs/012 route,signoff electrical and slack only,-0.758,,met,0,not run,,,hold met; slew pins 128 -> 13 (worst 1.684 ns at antenna diodes); output setup -0.047 ns
013-V4,V3 stitched database with c6e2f4d flow,global route,-2.257,-41.40,-0.099,congestion (GRT-0116),not run,,66596,setup after the clock tree stage: loop_ki to loop_freq -2.26 and lane 0 second sum-tree stage -1.50; global route stopped with congestion
014-clean (c6e2f4d; ECO from ea6785b),c6e2f4d,signoff (clean make signoff; ECO onward at ea6785b),-0.944,-7.83,0.028,0,DRC pass; LVS and routing pass,1113800,149227,SIGNOFF FAIL: lane 2 window paths; hold and readout outputs met; crossings pass; 20 slew pins (ECO delay cell on a long net)
015-eco3,6561e49 eco.tcl (sizing-only setup),ECO round 1 on runs/014 route (routed and extracted),-1.021,-10.6,,0,not run,,,sizing-only setup read -1.025 -> -0.588 in the resizer; routed -1.021 (runs/014 round 1 with every move: -0.895); round 2 stopped on a port in the slew buffering
015-V5,working tree before 6561e49 (CODE_REPEATERS=fixed; sg13g2_buf_1 barred in setup repair),detailed placement,-0.78,-8.14,-0.59,,not run,,63475,rebuffer chains of 42 and 19 sg13g2_buf_2; stopped in the clock tree stage
015-V6,working tree before 6561e49 (V5 and CODE_REGISTER_PLACE=centre),clock tree stage,-2.189,-18.97,-0.275,,not run,,65852,placement -0.38; 11 rebuffer chains up to 50; stopped
015-V5b,6561e49 (CODE_REPEATERS=fixed; setup repair without the rebuffer move),global route,-1.389,-30.69,-0.049,0,not run,,148580,lanes in their bands; lane 7 write_q to peak compare; lane 0 second sum-tree stage; loop; no chain
015-V7,1297159 settings on runs/014 placement (repair_setup; sg13g2_buf_8 leaves),global route,-0.753,-4.64,0.019,0,not run,,150521,lane 2 rot_i to loop error_value; no chain; hold met
015-clean (1297159; from detailed placement at 101ef88),101ef88,signoff (clean make signoff; from detailed placement at 101ef88),-0.385,-3.73,0.052,0,DRC pass; LVS and routing pass,1103610,151047,SIGNOFF FAIL: setup -0.385 (rotators; rotated values to the loop detector; lane 2 window); 3 slew pins at 0.606 ns; hold and readout outputs met; record failed on runs/014's figures (re-recorded); power 130.86 mW
016-E1,working tree before a3d658d (useful skew after setup repair),ECO round 2 (stopped),,,,,0 markers round 1,,,no register skewed: after repair_timing the resizer read no failing endpoint
016-E2,working tree before a3d658d (useful skew first in round 2; slew buffers at drivers),ECO round 2 (flow extraction),-0.02,-0.07,-0.03,,0 markers,,151143,74 skew buffers at 32 registers; 6 setup endpoints; hold at a skewed register's scan input; slew 1.09 ns on a buffer placed 95 um from its driver
016-E3,a3d658d round 3 on E2,ECO round 3 (flow extraction),-0.01,-0.01,0.06,,0 markers,,151158,6 more skew buffers; one setup endpoint; slew 0.87 ns on the same driver in lane 0's rotator (rows 98 to 99 % used)
016-routed (537fab8 to the routed database; a3d658d from its extraction),a3d658d,signoff (make route then make signoff in one fresh build),-0.0085,-0.0085,0.062,0,DRC pass; LVS and routing pass,1089603,151150,SIGNOFF FAIL: setup one endpoint; slew one net at 0.868 ns in lane 0's rotator (rows 98 to 99 % used); useful skew 80 buffers at 38 registers; trunk report 3637.9 um and 78 faults on skew nets; transition report fails on the same net; power 131.35 mW
016-E4,cbecc82 with trunk nets rerouted only near ECO cells and skew below 0.05 ns,ECO round 2 (stopped),,,,,DRT-0206 checkConnectivity on kept trunk nets,,,not kept
016-P1,PLACE_DENSITY=0.50 (placer raised it to 0.60),detailed placement,0.08,0.00,-0.50,,not run,,61230,46 tiles of 40 um over 90 % used; same as the routed run
016-P5,global placement overflow 0.05,detailed placement,-0.01,-0.01,,,not run,,,49 tiles over 90 %; legalization 11.6 um average and 269 um at most
017-X1,4d9bf3c draft: logic cells freed round every new slew buffer,ECO round 1 (stopped),,,,,GRT-0183 in the incremental global route,,,325 cells moved or resized; 1192 nets rerouted; not kept
017-X2,4d9bf3c draft: cells freed round far slew buffers (registers included),ECO round 1 (stopped),,,,,GRT-0183,,,294 moved; 1140 nets rerouted; not kept
017-X3,4d9bf3c draft: as X2 with skew cells in round 2,ECO round 2 (stopped),,,,,GRT-0183,,,skew cells still up to 94.4 um away; not kept
017-X4,4d9bf3c draft: logic cells freed in the far buffer's rows only,ECO round 1 (stopped),,,,,GRT-0183,,,225 moved; 1028 nets rerouted; not kept
017-X5,4d9bf3c draft: one-cell skew ladder only,ECO rounds 1 to 3 and finish (own STA on the flow extraction),0.02,0.00,0.05,,0 markers,,,slew 0.78 ns at _35565_ (its buffer 121.7 um away)
017-X6,4d9bf3c draft: ladder and far slew buffers to buf_4 then buf_2,ECO round 1 (stopped),,,,,,,,13 buffers still over 15 um as buf_2; buf_2 step dropped
017-routed (5d6b8e1 to the routed database; 4d9bf3c from its extraction),4d9bf3c,signoff (make route then make signoff in one fresh build),0.0186,0.0,0.055,0,DRC pass; LVS and routing pass,1088921,151087,SIGNOFF FAIL: clocks (304.55 ps at typical at 4 lane 0 registers whose skew delay cells landed 92.6 to 112.1 um away); setup and slews met; trunk report 2893.6 um; transition report clock 0.495 ns; power 131.18 mW
017-X7,harness on 6_1_eco: far skew cell back to its register with neighbours freed,legalization only (own harness),,,,,not run,,,delay cell 46.5 um away with 0 1 or 5 cells freed; not kept
017-P8,second global placement after the placement stage's repair_design,detailed placement (from 3_2_stitch),-0.24,-0.24,-0.49,,not run,,,48 tiles over 90 % (46 without); legalization 12.2 um average and 236.3 um at most; not kept
017-P9,partial channel blockages dropped before the placement stage's legalization,global route (from 3_2_stitch),-0.791,-11.67,0.025,0,not run,,,first legalization 2.4 um average (11.5 before); tiles over 90 %: 3 (46); wire length 5.04 m (5.34 m); taken into flow/place.tcl
017-P10,partial channel blockages made full for global placement,detailed placement (from 2_pdn),-0.28,-0.66,,,not run,,,density target raised (GPL-0302); 83 tiles over 70 % (P9: 19); stopped; not kept
017-clean-27bd038 (partial; stopped in sign-off with the session),27bd038,signoff (clean make signoff; DRC LVS power IR gatesim mutants and scripts not reported),-0.0945,-0.0994,,0,0 markers after each ECO round,,,clock slew and data slews met; setup 2 endpoints into u_loop.error_value[12]; readout output setup -0.0384 ns on 3; detailed route 1049 s; ECO rounds 557 607 402 s
018-pause-reset-input-hold,fc6e261 layout; 6dcda65 sign-off,signoff (signoff run whole on the layout of fc6e261),-1.6621,-21.41,0.0406,0,0,1080380,,readout and scan inputs miss setup at the slow corners with hold from the clock port met (pending); every other check passes; clock slew 117.08 ps at typical; trunk report 1363.5 um off layer; detailed route 1451 s at 8 threads; ECO rounds 803 1039 546 s
018-T1,6dcda65 SDC from runs/018 placement,tree stage and shift hold (trial),0.005,0,-0.212,,not run,,,functional hold repair leaves readout inputs hold -0.21 ns at fast with setup met; shift-mode hold stage inserts 92 delay cells incl. the readout inputs: their functional setup -2.11 ns on the placement estimate
019-readout-inputs-from-the-port,19a6ae0 layout; e62d6f5 sign-off and scripts,signoff (clean make signoff of 19a6ae0 to GDS; make signoff of e62d6f5 in the same build with no stage rebuilt),0.0456,0,0.0559,0,0,1080450,,SIGNOFF PASS; readout inputs from the core_clk port: setup +0.176 ns (aged slow) and hold at least +0.388 ns (fast); clock slew 104.45 ps at typical; trunk report 1265.5 um off layer; detailed route 1777 s at 8 threads; ECO rounds 1061 1098 816 s; port hold stage 0 cells
020-trunk-via-stacks-trial,c837a2a stage; trials on runs/019 6_4_ports,trunk reroute on the routed database (trial; no sign-off),,,,,not clean,,,trunk nets rerouted on the usual layers: same wire (1265.5 um off layer); Metal4 lowest layer: stalls at 30 markers; stage c837a2a pass 2 stalled at 69 markers (stopped); leaf nets held out: 11 markers then router crash; leaf nets routed in pass 1: 28556 markers
021-A-sram-antenna-diodes,5be7411 layout; cbc48a9 sign-off,signoff (make signoff from the tree stage of a fresh 44c56b3 build),-0.0135,-0.0135,0.0615,0,0,1095600,,SIGNOFF FAIL on slack alone: u_loop.error_value[11] to loop_freq[5] at aged slow; 2720 SRAM diodes before global route; strict antenna check at detailed route passes (201.5 worst)
021-B-sram-antenna-diodes,674fda9,signoff (fourth ECO round from layout A's port stage; scripts in a second clone of the same build),0.0330,0,0.0615,0,0,1095700,,SIGNOFF PASS; strict antenna check passes (three standard-cell gates stand at 200.5 to 202.7; baseline 44c56b3: 247.4 242.1 229.3 in lane 0's SRAM); trunk report 1207.7 um off layer in 132 nets
