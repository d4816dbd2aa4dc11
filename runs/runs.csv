run,level,stage,rtl,flow,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,slvt_pct,note
r01,fru_slice,synthesis,2efeb2a,64b02f9,,,,,,19547,55891,,first full-size synthesis at LANES 2; timing met by the synthesis estimate with 1 ps
r01,fru_top,synthesis,c09c59e,64b02f9,,,,,,15413,19079,,slices as black boxes; timing met by the synthesis estimate with 4 ps
r02,fru_slice,placement,2efeb2a,64b02f9,-2.5,-6.8,0.0,,,21392,61297,8.8,first placement; worst path rst_n into the back end
r02,fru_top,placement,c09c59e,64b02f9,-2065.6,-1202842.0,0.0,,,156368,63378,36.7,edge cells in regions far from the pins and a slew-driven repair: see r02_top_placement.rst
r03,fru_top,placement,0c2c0f4,64b02f9,-356.0,-931.0,-7.2,,,,26935,12.9,edge cells locked at the slice pins; reset fan-out to the slice edges
r03,fru_slice,placement,1bf0b43,64b02f9,-44.9,-796.7,0.0,,,,58767,8.6,rst_n straight into thousands of synchronous resets
r04,fru_slice,placement,d06e62d,b32c97b,0.0,0.0,0.0,,,21036,57954,9.8,slice reset registered at its pin; worst path a vertical filter product at +13.7 ps; no barred cells from the floorplan repair
r04,fru_top,placement,d06e62d,b32c97b,0.0,0.0,-4.5,,,150576,26915,13.0,rst_core_n beside the fabric port; slice reset registers and band registers of the returns locked; see r04_edge_registers.rst
r05,fru_slice,placement,6c9068e,6c9068e,0.0,0.0,0.0,,,21036,57954,9.8,CI run on a clean clone; same as r04
r05,fru_top,placement,6c9068e,6c9068e,-1.2,-1.2,-7.6,,,150521,26623,12.4,CI run on a clean clone after test mode gates rail_off_req; the return hop into output buffer 1 moved from +8.7 to -1.2 ps
r06,fru_slice,route,0a965ab,36924b6,18.4,0.0,6.8,,1,21392,62588,9.4,first routed slice and whole sign-off (108 min); fails equiv rtl structure routing ir record; see r06_slice_routed.rst
r08,fru_slice,route,0a965ab,36924b6,20.2,0.0,0.9,,0,21531,64259,9.4,floorplan at 60.5% (final 63.4%); M5 straps every 2.7 um; SRAM stack gap; partial sign-off passes the r06 failures; clock slew 75.9 ps at TT open
r09,fru_top,route,0a965ab,36924b6,-66.5,,,59600,122078,,,,25 um bands overflow; see r09_top_routed.rst
r11,fru_top,route,0a965ab,36924b6,-1618.4,-24130,,91,3,,47569,26.7,40 um bands and a soft blockage over the slices; whole sign-off with scan inputs timed at speed; IR 3.08% VDD
r15,fru_top,route,373380d,373380d,-123.0,-40320,-0.7,,0,,47569,28.6,committed flow: isolation nets kept, SRAM gap, functional modes false into scan inputs; partial sign-off
r17,fru_slice,route,301d1ed,08c3274,19.2,0.0,2.9,,0,21514,62517,9.9,tree from BUFx8 up; whole sign-off SIGNOFF PASS on its second run (the first failed only on a stale pending row); see r17_r22_closure.rst
r18,fru_top,route,301d1ed,e3d3c7a,-47.0,,-26.5,,0,,,,own STA of the final SPEF; 480 of 491 setup misses from disp_ready; trunk trial on its placement
r20,fru_top,route,301d1ed,c95af70,-44.5,,-44.1,,0,,,,disp_ready pin first and a buffer at every port pin: 331 fab_tdata misses; both taken back
r21,fru_top,route,301d1ed,87b2f97,-42.7,,-32.2,,0,,,,area price 20; every ECO round undone
r22,fru_top,route,301d1ed,7d799d0,-25.2,-440.2,4.2,,0,,44800,28.9,r18's flow with the ECO stage; own STA of the final SPEF; whole sign-off in runs/r17_r22_closure.rst
r23,fru_top,route,,,-232.9,-43241.4,7.1,,0,,,,first display queue change and the wider M8 and M9 (uncommitted; commit 34a9df0 and 43e485a hold their later form); slice 3 clock enable register 640 um from its gate; ECO estimate; see r23_r27_closure.rst
r24,fru_top,global route,,,-171.0,,,,,,,,as r23 with the enable registers locked beside their gates: their input from the sequencer misses; stopped
r25,fru_top,route,,,-41.4,,,,,,,,as r23 with the enable registers two fifths of the way to the sequencer: slice 2 enable -96 ps at global route; ECO estimate; stopped
r26,fru_top,route,34a9df0,3b1d0d0,-28.0,-865.8,3.2,,0,,44709,28.1,enable copies beside the gates; sign-off figures after the ECO's clock step; whole sign-off FAIL on M9 width (DRC) and the slice's stale report (levels); see r23_r27_closure.rst
r27,fru_top,route,,,-72.3,-9236.1,7.6,,0,,,,head reset in its source multiplexer and fabric entries ungated; ECO estimate; stopped and taken back
r28,fru_top,route,34a9df0,ee5d333,-126.1,-20573.2,-24.7,,0,,,,new grid alone (M8 and M9 2 um every 6 um over the slices); same placement as r26, routed 100 ps worse on the transport hop into slice 3; see r28_r31_closure.rst
r29,fru_top,route,34a9df0,,-73.3,,10.7,,0,,,,trunk figures and rule, fabric entries without gates, slices 60 ps later; a first try with transport regions broke the tree and was stopped; uncommitted, taken back
r30,fru_top,route,34a9df0,b36e7d3,9.6,0.0,5.6,,0,156621,,,no inferred gates, tree balanced to the slice pins, trunk rule; ECO aims at 25 ps; own timing of the final extraction
r31,fru_top,route,34a9df0,ea51358,35.6,0.0,4.4,,0,,,20.4,r30 with the tree's skew bound at 30 ps and the ECO's hold aim at 22 ps; the final layout; slack from the sign-off command's timing (func and slice_off)
r32,fru_top,route,34a9df0,,6.0,0.0,-8.2,,0,,,,input buffers kept from placement on and SRAM clock pins on buffers of their own; placement changed; ECO estimate; not carried on
r33,fru_top,route,34a9df0,,26.3,0.0,10.3,,0,,,,r31's flow with SRAM clock pins on buffers of their own and the input buffers kept after the tree; partial sign-off timing; clocks and electrical verdicts not reached; not landed
r34,fru_top,route,34a9df0,a3b2608,26.3,0.0,10.3,,0,,51018,23.2,r31 with SRAM clock pins on BUFx8s of their own and fab_tvalid buffered again after the tree; byte for byte r33; the release run from a clean checkout; whole sign-off SIGNOFF OPEN (28 passed; open only on the two IR tool: rows); see release_1_0.rst
r35,fru_top,route,c3eccc3,c3eccc3,-59.8,-3272.0,7.6,,0,,52328,20.5,first layout of the mended RTL (fall wait; SRAM enables held off by the core reset; clk_reg side asserting synchronously); 217 of 240 failing endpoints fabric inputs padded for hold against an estimated reference register; make check-routed figures; see r35_r37_mend.rst
r36,fru_top,route,c3eccc3,,-66.9,-2080.5,16.6,,0,,52327,20.5,r35's routed database; the ECO extracts before it reads the constraints; ECO's own timing; not carried on
r37,fru_top,route,c3eccc3,c90d6f5,9.4,0.0,11.6,,0,,52190,20.7,r35's routed database; the ECO first takes 246 surplus hold buffers off late paths; whole sign-off SIGNOFF OPEN (28 passed; open only on the two IR tool: rows); the final layout; see r35_r37_mend.rst
