run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_r1,LANES 16,synth,,,,,,15607,133682,2.5 times the planned cells; SLVT 36.2%
place_r1,synth_r1,global place,,,,,,,,timing-driven placement stopped after 10 min in its first rebuffering
place_r2,synth_r1,resize,0.0,0.0,6.8,,,16845,,routability-driven placement then repair; WNS -195.9 before repair
cts_r1,synth_r1,cts,,,,,,,,insertion 586.7 ps skew 74.8 ps; seven-stage trunk 231.7 ps
cts_r2,synth_r1,cts,,,,,,,,insertion 520.6 ps skew 80.6 ps; four-stage trunk 187.9 ps
cts_r3,synth_r1,cts,,,,,,,,insertion 468.1 ps skew 85.1 ps; SLVT trunk and tree (not kept)
synth_r2,LANES 16,synth,,,,,,15609,133653,control RTL update; SLVT 36.2%
place_r3,synth_r2,resize,0.0,0.0,6.8,,,16858,,WNS -270.8 before repair (sequencer read enables to 16 macros)
cts_r4,synth_r2,cts,,,,,,,,insertion 529.2 ps skew 111.8 ps; macros on copies of the nearest leaf buffer
repair_r1,synth_r2,repair,5.6,0.0,12.7,,,17648,,after a tree with the settings of cts_r2 (insertion 527.8 ps skew 110.9 ps); 5939 hold buffers
grt_r1,synth_r2,global route,-1.0,-1.0,,0,,,,no overflow; power recovery stopped after 8 min
cts_r5,synth_r2,cts,,,,,,,,insertion 529.2 ps skew 68.8 ps; early leaves delayed
cts_r6,synth_r2,cts,,,,,,,,insertion 525.3 ps skew 54.2 ps; each clock measured on its own
repair_r2,synth_r2,repair,5.5,0.0,11.3,,,17688,,after cts_r6; 5804 hold buffers; SLVT 34.2%
grt_r2,synth_r2,global route,2.6,0.0,15.0,0,,17725,,after repair_r2; repair with global-route parasitics (WNS -36.4 TNS -722.4 before); 290 hold buffers
scan_r1,synth_r2,global route,,,,,,,,scan shift PASS on grt_r2: 8 chains 9936 flops 0 mismatches
route_r1,synth_r2,detailed route,,,,,7,,,ended with its session in the late iterations (7 markers); no routed database
route_r2,synth_r2,detailed route,,,,,7,,,same stage at 14 threads; 7 markers (6 metal spacing) after the 15th stubborn-tile iteration; 744921 um of wire; stopped with the session
place_r4,synth_r2,resize,0.0,0.0,30.1,,,16958,,scan_en free in the flow (buffer tree) and 488 port buffers; WNS -270.8 before repair
cts_r7,synth_r2,cts,,,,,,,,insertion 521.3 ps skew 60.9 ps; as cts_r6 on place_r4
cts_r8,synth_r2,cts,,,,,,,,insertion 487.5 ps skew 59.9 ps; unit gates copied to 486 leaf clusters (not kept)
repair_r3,synth_r2,repair,5.2,0.0,12.6,,,17765,149942,after cts_r7; 5627 hold buffers
grt_r3,synth_r2,global route,2.3,0.0,14.1,0,,17810,,after repair_r3; WNS -58.6 before repair; 399 hold buffers
route_r3,synth_r2,detailed route,,,,,0,,,0 router markers after 10 iterations (43 min at 8 threads); 746845 um of wire
eco_r1,synth_r2,eco,14.4,0.0,5.2,,,,,extracted route met at SS and FF; no repair
signoff_r1,synth_r2,sign-off,14.4,0.0,5.2,,,17611,143605,full run on d9a1980: 24 pass; routing drc lvs ir fail (patches lost; grid short; IR 62.2%)
signoff_r2,synth_r2,sign-off,,,,,,,,routing drc lvs on b7b8392: one VDD-VSS short; DRC M6.AUX.3 2342 V1.S.3 111 V6.S 17 M5.W.3 12
grid_r1,synth_r2,power grid,,,,,,,,tie straps over the SRAMs and M7 every 2 um on route_r3's repaired placement: drop 4.2% VDD 4.6% VSS with sign-off's script (was 27.5% and 62.2%); grid share M6 39.0% M7 35.2%
cts_r17,synth_r2,clock tree,,,,,,,,H-tree to 491 copied clock gates; 421.1 ps insertion and 50.5 ps skew at placement (cts_r7 521.3 ps)
repair_r5,synth_r2,repair,5.0,0.0,14.6,,,,141089,route_r4 flow; 4613 hold buffers; SLVT 34.50% to 34.00% (707 swapped to LVT)
grt_r4,synth_r2,global route,-84.6,,14.8,0,,,,+5.0 after setup repair and -84.6 after hold repair and legalization; M2 37.1% M3 31.1%
route_r4,synth_r2,detailed route,,,,,0,17822,141948,0 markers after 9 iterations (56 min at 8 threads); 768809 um of wire; clock 382.6 ps skew 74.6 ps on the final SPEF
eco_r2,synth_r2,eco,5.9,0.0,5.1,,0,,,extracted -34.9/+3.0 before the repair round; DRT-1231 retried once; 15 markers routed again before fill
signoff_r3,synth_r2,sign-off,6.0,0.0,5.1,,16,17822,141948,full run on route_r4 (flow 5da3689): 24 pass; fail clocks (3 clock pins over 60 ps slew at TT) and electrical (7 pins over 0.32 ns at SS); open ir (4.22% VDD 4.63% VSS) and drc (V1.S.3 16); lvs and routing pass
release_1_0,synth_r2,sign-off,6.0,0.0,5.1,0,16,17822,141948,make signoff from a clean checkout of 19294ea (4 h 43 min): SIGNOFF OPEN with 24 pass and open ir drc clocks electrical as in signoff_r3; clock report FAIL 382.6 ps; other own checks pass; tagged v1.0
drc_r1,synth_r2,place,,,,,0,,,sign-off drc on the placed database with the grid (126 windows): V1.S.3 22 with the kit's M2_M1 rule and 0 with its M2 enclosure at 6 nm; 91525 stock markers in both; on the release route with the pads widened afterwards V1.S.3 16 to 0 and drc PASS (111893 stock markers); not routed with the new stack
grid_r2,synth_r2,power grid,,,,,30,,,M7 in bands of 2 to 5 um a net and three tie strap sets: drop estimate 2.58% VDD 2.70% VSS on the placed design (4.19% and 4.58% for the grid of grid_r1 against 4.22% and 4.63% in signoff_r3); grid share M6 39.7% M7 39.7%; drc on the placed design V1.S.3 only (30; 22 with the old grid)
cts_r20,synth_r2,clock tree,,,,,,,,trunk root and first-level nets at double width for M6-M7; 421.1 ps insertion and 50.5 ps skew at placement as cts_r17
repair_r6,synth_r2,repair,5.0,0.0,14.6,,,,141089,after cts_r20; 4613 hold buffers; SLVT 34.50% to 34.00% (707 swapped to LVT) as repair_r5
grt_r5,synth_r2,global route,-34.5,-40.0,14.6,0,,17795,141586,trunk and H-tree held to M6-M7; +5.0 after setup repair and -34.5 after hold repair and legalization (grt_r4 -84.6); 344 hold buffers; clock 366.7 ps skew 65.3 ps with global-route parasitics (461.2 ps and 102.8 ps with the tree on M4-M5); SLVT 33.9%
cts_r21,synth_r2,clock tree,,,,,,,,as cts_r20 with a tap part split where its leaves lie on both sides of a macro (one part; 161 tree buffers); 421.1 ps and 50.5 ps at placement
repair_r7,synth_r2,repair,5.0,0.0,14.6,,,,141040,after cts_r21; 4561 hold buffers; SLVT 34.51% to 34.00% (722 swapped to LVT)
grt_r6,synth_r2,global route,3.7,0.0,14.6,0,,17787,141463,after repair_r7; +3.7 after hold repair and legalization; 262 hold buffers; clock 360.0 ps skew 58.6 ps with global-route parasitics (cts_r20 366.7 ps and 65.3 ps); SLVT 34.0%
grt_r7,synth_r2,global route,-29.6,,-13.1,0,,,,banded grid of grid_r2 with the rail stack end cap of drc_r1 (flow 3c73a33) and the clock tree of route_r4; resizer -369.7 to -23.5 ps at SS; 1164 hold buffers; signoff --only ir cannot run before routing; not routed
eco_r3,synth_r2,eco,-0.7,-0.7,3.5,,99,,141951,ECO round with slew repair and split clock nets (19983fe) on release 1.0's route: sign-off electrical and clocks pass; setup -0.7 ps at one endpoint; 99 markers after the round and 0 after the fill stage's clean-up
eco_r4,synth_r2,eco,5.3,0.0,3.5,,95,,,repair to 8 ps above the 0 ps trigger with further rounds on a miss (eco4) on release 1.0 route: eco_r3 -0.7 to +5.3 ps at SS; one round; 95 markers left for the fill stage clean-up
grt_r8,synth_r2,global route,-55.7,-226.6,14.8,0,,,,route_r5's global route: banded grid with the tree of cts_r21 (bf1af0b); -305.0 before repair and +5.0 after it; 351 hold buffers; clock 403.3 ps skew 102.2 ps with global-route parasitics
route_r5,synth_r2,detailed route,-3.7,,2.8,0,0,,,banded grid and tree on M6-M7 routed together (bf1af0b); 0 markers after 18 iterations; 785132 um; extracted clock 411.4 ps skew 96.0 ps before the ECO round
eco_r5,synth_r2,eco,7.7,0.0,3.5,,0,,141706,route_r5's ECO round: setup -3.7 to +7.7 ps; 2 hold buffers; 3 clock nets split; 24 nets routed again; 0 markers; SLVT 33.91%
signoff_r4,synth_r2,signoff,7.7,0.0,3.5,0,10,17618,141706,SIGNOFF FAIL: ir (VDD 3.11% at one tree buffer at a row end; VSS 2.54% passes) and drc (M6.W.3 10 at double-width clock pads); slack fails only on the stale pending row; clock 398.0 ps skew 82.6 ps; SLVT 33.9%
cts_r22,synth_r2,clock tree,,,,,,,,second-level H-tree nets at the double-width rule (clk4 41141e5); global route -31.2 ps setup and +14.8 ps hold; detailed route stopped when M6.W.3 showed the rule's width breaks the deck
cts_r23,synth_r2,clock tree,,,,,,,,tree's wide rule at three times the minimum width on M6-M7 with the second level included (clk4 6530b17)
grt_r9,synth_r2,global route,-3.3,-3.3,14.8,0,,,,after cts_r23; clock 355.0 ps skew 64.6 ps with global-route parasitics (grt_r8 403.3 ps and 102.2 ps)
route_r6,synth_r2,detailed route,33.1,,-14.5,0,0,,,after grt_r9; extracted clock 409.6 ps skew 86.8 ps before the ECO round (route_r5 411.4 ps and 96.0 ps): the first-level net left M6-M7 for M5-M4; not taken
eco_r6,synth_r2,eco,33.8,0.0,2.8,,68,,,route_r6's ECO round: hold -14.5 to +2.8 ps; 77 nets routed again; 68 markers to the fill stage's clean-up (0 left); final clock 409.5 ps skew 86.8 ps; sign-off drc check PASS (no M6.W.3) on its GDS
cts_r24,synth_r2,clock tree,,,,,,,,cts_r23's tree with tree and trunk buffers 5 um beyond a macro's halo (commit 130dbdc); sign-off's IR solver on the clock-tree database with signoff_r4's powers: VDD 17.4 mV (20.1 mV at 1 um)
grt_r10,synth_r2,global route,-9.9,,14.8,0,,,,route_r7's global route (clean checkout of 130dbdc); 316 hold buffers
route_r7,synth_r2,detailed route,10.4,,-4.4,0,0,,,one make signoff from a clean checkout of commit 130dbdc; 0 markers after 4 optimization iterations; 783002 um of wire
eco_r7,synth_r2,eco,10.4,0.0,5.3,,0,,141774,route_r7's ECO round: hold -4.4 to +5.3 ps; 18 hold buffers; three clock nets split; 49 nets routed again; 0 markers; SLVT 33.93%
signoff_r5,synth_r2,signoff,10.4,0.0,5.3,0,0,17623,141774,SIGNOFF PASS (28 passed); IR VDD 2.76% VSS 2.54%; own clock report FAIL: insertion delay 408.2 ps (limit 350) and skew 76.3 ps; SLVT 33.9%; grid share M6 39.7% M7 39.7%
cts_r25,synth_r2,clock tree,,,,,,,,one buffer a branch of the H-tree (223 tree buffers; commit 7aa0061); latest leaf 355.3 ps by the stage's estimate (375.2 ps in route_r7)
grt_r11,synth_r2,global route,4.8,,14.8,0,,,,cts_r25's global route; clock report with global-route parasitics 346.4 ps skew 79.8 ps (wide rule: the estimate scales its resistance)
cts_r26,synth_r2,clock tree,,,,,,,,the second level's buffers as taps (not committed); latest leaf 377.7 ps; 162 of 560 leaves delayed; rejected
cts_r27,synth_r2,clock tree,,,,,,,,cts_r25 with the trunk and tree at the minimum width and SLVT gate copies and leaf buffers (commit da221d7); latest leaf 349.5 ps; 5370 hold buffers in repair; SLVT 34.00% after 1045 swaps
grt_r12,synth_r2,global route,-78.4,,14.4,0,,,,cts_r27's global route; clock report 405.8 ps skew 84.3 ps; median clock pin 344.9 ps
cts_r28,synth_r2,clock tree,,,,,,,,cts_r27 with branch buffers moved to their child's side of a macro and taps at their leaves' mean (commit c5551d1 on branch clk8); latest leaf 349.9 ps
grt_r13,synth_r2,global route,-38.3,,14.6,0,,,,cts_r28's global route; clock report 404.5 ps; median clock pin 344.9 ps
route_r8,synth_r2,detailed route,-18.2,,-4.8,0,0,,,cts_r27 routed (branch clk6); routed extraction: clock 383.4 ps skew 90.3 ps; median clock pin 322.1 ps (360.9 ps in route_r7 final)
eco_r8,synth_r2,eco,-18.3,,5.2,,0,,142775,route_r8's ECO (commit 574898d): RSZ-0074 caught and repaired without rebuffering; three rounds leave setup -18.3 ps at one endpoint; SLVT 33.91%
eco_r9,synth_r2,eco,-17.9,,4.1,,0,,142773,route_r8's ECO (commit 906f33b): failed in round 2 on RSZ-0074; round 1 saved; final SPEF of that database: clock 370.0 ps skew 76.3 ps; SLVT 33.9%
route_r9,synth_r2,detailed route,-22.0,,,0,0,,,cts_r28 routed; routed extraction: setup -22.0 ps at one endpoint; clock 379.5 ps skew 86.6 ps; not taken further
ir_r1,synth_r2,ir estimate,,,,,,,,release 1.1's clock tree database fed at the M7 pins (make ir-estimate): VDD 18.2 mV (2.89%) at sign-off's row end (signoff_r5 17.4 mV); VSS 14.9 mV (2.36%) at clock_tree_36 (signoff_r5 16.0 mV at the north-west K macro 63 to 78 um from a VSS bump)
rebuild_r1,synth_r2,signoff,10.4,,5.3,0,0,,,clean rebuild of 91c6cd9 (flow of 130dbdc) to the views at 8 threads: route_r7's figures again; clock report from the clk pin 387.6 ps (408.2 ps from the driver's input) skew 76.3 ps; sign-off timing only (PASS; clock_skew_ns 85.3 ps)
cts_r29,synth_r2,clock tree,,,,,,,,cts_r27 built again from rebuild_r1's resized placement (branch tree5); placement estimate 377.1 ps from the clk pin skew 41.5 ps; repair +5.5 ps hold +14.8 ps SLVT 34.00%
grt_r14,synth_r2,global route,-78.4,-351.2,14.4,0,,,,cts_r29's global route; clock report 384.5 ps from the pin (405.8 ps from the driver's input) skew 84.3 ps
cts_r30,synth_r2,clock tree,,,,,,,,H-tree nodes at the mean of their leaves (commit a3185e2); placement estimate 372.4 ps from the pin skew 44.7 ps; repair +5.7 ps hold +14.6 ps SLVT 34.00%
grt_r15,synth_r2,global route,-12.0,-48.1,14.4,0,,,,cts_r30's global route; clock report 375.0 ps from the pin (396.3 ps from the driver's input) skew 85.8 ps; root north-west branch slew 125.0 ps
cts_r31,synth_r2,clock tree,,,,,,,,H-tree nodes at the middle of their leaves' box (not kept); placement estimate 375.7 ps from the pin skew 40.0 ps
cts_r32,synth_r2,clock tree,,,,,,,,cts_r30 with each node's buffers 4 um apart in x and five rows in y around a point 7 um clear of the macros (commit a8292be); placement estimate 373.3 ps from the pin skew 44.9 ps
ir_r2,synth_r2,ir estimate,,,,,,,,cts_r29: VDD 17.28 mV (2.74%) VSS 17.59 mV (2.79%) at clock_tree_39 and 44 below the lane column
ir_r3,synth_r2,ir estimate,,,,,,,,cts_r30: VDD 19.07 mV (3.03%) at clock_tree_208 and 199 moved onto one point beside the west bank column; VSS 16.98 mV (2.69%) at the root
ir_r4,synth_r2,ir estimate,,,,,,,,cts_r32: VDD 15.81 mV (2.51%) at clock_tree_96; VSS 16.00 mV (2.54%) at the root
drc_r2,synth_r2,signoff drc,,,,,1,,,rebuild_r1's routed design with the release draw and seeds 1 to 3: V1.S.2 at 135.75 97.37 um in seeds 1 and 2; 325 of 630 windows drawn
grt_r16,synth_r2,global route,-6.2,,14.1,0,,,,clean build of commit a8292be (route_r10); clock report 379.3 ps from the pin skew 85.7 ps; the 20 ps setup margin not reached
route_r10,synth_r2,detailed route,17.0,,0.2,0,0,,,clean build of commit a8292be (branch tree5): 0 markers after 2467 s; routed extraction clock 358.1 ps from the pin (378.7 ps from the driver's input) skew 92.7 ps
eco_r10,synth_r2,eco,17.0,,0.2,,,,143035,route_r10's ECO: round 1 read hold -1.4 ps and was undone; the fill stage then stopped on the undone round's route report; fill and final run by hand: clock 358.1 ps from the pin skew 92.7 ps; SLVT 33.9%; not signed off
eco_r11,synth_r2,eco,17.0,,5.2,,,,,route_r10's routed database with the ECO stage of commit b40a8cb: round 1 kept (hold -1.4 ps; 0 clock nets over 55 ps); round 2 met the margins (setup 17.0 ps hold 5.2 ps); fill and final not recorded
grt_r18,synth_r2,global route,19.6,,15.0,0,,,,route_r10's repaired tree database with the trunk and H-tree routed before the signals (225 nets): clock 356.6 ps from the pin skew 64.7 ps; setup -21.2 19.9 19.6 ps after repair rounds 1 to 3; a gate copy's net at 133.7 ps of slew
grt_r17,synth_r2,global route,19.6,,15.0,0,,,,route_r10's repaired tree database with every clock net routed before the signals (791 nets): clock 331.3 ps from the pin skew 39.4 ps; setup -66.1 6.1 19.6 ps after repair rounds 1 to 3
route_r11,synth_r2,detailed route,,,,0,0,,,grt_r17 routed at 7 threads: 0 markers after 2758 s; routed extraction clock 315.4 ps from the pin (336.0 ps from the driver's input) skew 44.8 ps; no tree net over 1.3x its plan; ECO stage not run
grt_r19,synth_r2,global route,20.1,0.0,15.0,0,,,,clean build of commit 504f58e (route_r12): 791 clock nets routed first; setup -66.1 3.4 20.1 ps after repair rounds 1 to 3
route_r12,synth_r2,detailed route,10.3,,3.2,0,0,,,one make signoff from a clean checkout of commit 504f58e; 0 markers after 2299 s; routed extraction clock 315.6 ps from the pin skew 45.2 ps; one clock net over 55 ps
eco_r12,synth_r2,eco,10.3,0.0,5.2,,0,,142703,route_r12's ECO round: one reg_clk leaf net split; hold 3.2 to 5.2 ps; one DRT-1231 stop routed again; fill clean-up 24 markers on 13 nets to 0; SLVT 34.02%
signoff_r6,synth_r2,signoff,10.3,0.0,5.2,0,0,17711,142703,SIGNOFF PASS (27 passed; lock not applicable outside the project folder); IR VDD 2.58% VSS 2.55%; own clock report PASS: 319.1 ps from the pin (339.7 ps from the driver's input) skew 45.2 ps; SLVT 34.0%; grid share M6 39.7% M7 39.7%
release_1_2,synth_r2,sign-off --release,10.3,0.0,5.2,0,0,17711,142703,signoff run --release on route_r12's views: SIGNOFF PASS (29 passed; lock and record pass); drc seeds 1 and 2 on the same GDS pass
v1eco_r1,synth_r2,V1 ECO,10.5,0.0,5.3,,0,17711,142703,V1 ECO at commit cdaaf64 on a copy of route_r12's build: 20 V1 pairs under 23 nm (router cut against cell cut) to 0; 20 nets routed again and 1 moved by the router; 0 markers after 1774 s at 8 threads; clock 319.1 ps from the pin skew 45.0 ps
signoff_r7,synth_r2,signoff,10.5,0.0,5.3,0,0,17711,142703,sign-off of v1eco_r1 on signoff/abg_tile_v1eco.toml: FAIL on the frozen check only (27 passed) because the frozen table named every routing layer; with no layer named the frozen check passed (8 of 8) on the same views; IR VDD 2.58% VSS 2.55%; routing check 0 violations with the V1 rule
route_r13,synth_r2,V1 ECO,10.5,0.0,5.3,0,0,17711,142703,make final at b63f7d0 (9936 s) then make signoff at 98a59ab (7470 s) in one build folder that started empty; final database of the frozen stages identical to route_r12's; ECO database identical to v1eco_r1's; 0 V1 pairs; clock 319.1 ps from the pin skew 45.0 ps
signoff_r8,synth_r2,signoff,10.5,0.0,5.3,0,0,17711,142703,SIGNOFF PASS on signoff/abg_tile_v1eco.toml (28 passed; lock and record not applicable outside the project folder); frozen check 0 cells added removed resized or moved; IR VDD 2.58% VSS 2.55%; every project check PASS; SLVT 34.0%; grid share M6 39.7% M7 39.7%
release_1_3,synth_r2,sign-off --release,10.5,0.0,5.3,0,0,17711,142703,signoff run --release on route_r13's views at 1e22ebe: SIGNOFF PASS (30 passed; lock and record pass)
drc_r3,synth_r2,drc draws,,,,,0,,,sign-off's drc on route_r13's GDS: default draw and seeds 1 to 4 pass; 360 of 630 windows drawn in all
synth_r3,LANES 16,synth,,,,,,13946,118411,Brent-Kung carries (Kogge-Stone map dropped); ORFS speed script
synth_r4,LANES 16,synth,,,,,,13869,117849,synth_r3 with Booth multipliers
synth_r5,LANES 16,synth,,,,,,16079,144841,ABC_AREA 1 with Kogge-Stone; multipliers grow
synth_r6,LANES 16,synth,,,,,,14638,128316,synth_r4 with ABC_AREA 1
synth_r7,LANES 16,synth,,,,,,14113,123779,synth_r6 with constants across module boundaries (-hieropt)
synth_r8,LANES 16,synth,,,,,,13323,112968,synth_r4 with -hieropt; ORFS speed script
synth_r9,LANES 16,synth,,,,,,12464,103857,own synthesis script: one restructuring round in ABC
synth_r10,LANES 16,synth,,,,,,10531,83883,own synthesis script: one area mapping in ABC without buffering or sizing; compact outline 267.840 x 190.080 um (50911 um2)
place_r5,synth_r9,resize,-2.6,-10.5,,,,13552,,trial with every buffer removed at the floorplan and release 1.3's grid (check relaxed); WNS -7374.2 before repair
place_r6,synth_r10,resize,-4.1,-25.4,,,,12113,,trial with every buffer removed at the floorplan and release 1.3's grid (check relaxed); WNS -6584.0 before repair
place_r7,synth_r10,resize,-7.4,-69.4,,,,12128,88171,compact outline with the committed flow; grid M6 39.7% M7 39.8%; clock tree 346.7 ps from the pin skew 46.3 ps (placement parasitics); SLVT 2.0%; IR estimate VDD 2.88% VSS 2.23% at 133 mW
drc_r4,synth_r2,drc draws,,,,,0,,,sign-off drc on route_r13 GDS: seeds 18 9 17 16 21 20 25 24 10 7 15 8 14 23 pass with no marker outside the stock classes; 499 of 630 windows drawn in all; 123 windows in none of the draws of seeds 0 to 29
grt_r20,synth_r10,global route,17.7,0.0,15.0,0,,13098,95765,compact outline; no overflow; one repair round; 3242 hold buffers at the repair stage; clock 316.1 ps from the pin skew 46.6 ps on global-route parasitics; SLVT 4.2%
route_r14,synth_r10,detailed route,,,,0,0,13098,95765,compact outline; 0 markers 0 antenna violations; wire 484941 um; 2123 s; 0 V1 pairs under 23 nm without an ECO
route_r15,synth_r10,detailed route,37.0,0.0,5.7,0,0,12925,95768,first full run of the compact outline: make signoff from a clean checkout of a0e51a8; routed setup 37.0 hold -3.3 ps; ECO round hold 5.7 ps; wire 484944 um; clock 291.4 ps from the pin skew 42.2 ps; SLVT 4.2%; grid M6 39.7% M7 39.8%; 0 V1 pairs without an ECO
signoff_r9,synth_r10,signoff,37.0,0.0,5.7,0,0,12925,95768,sign-off of route_r15 on signoff/abg_tile_compact.toml: FAIL on rtl only (26 passed; 466 registers differ through registers that synthesis removes merges or renumbers); IR VDD 2.79% VSS 2.33%; power 135.1 mW; every project check PASS
rtl_r1,synth_r10,signoff rtl,,,,,,,,signoff run --only rtl on route_r15 with three [[retimed]] lists in turn: the sign bits of P and exponent bit 13 (462 differ); with the probability queue (7 differ); with the LSE subtracter's special value PASS (597 of 32796 points on random runs)
route_r16,synth_r10,detailed route,37.0,0.0,5.7,0,0,12925,95768,release build of release 1.4: make signoff from a clean checkout of 413bb91 into an empty build folder (1 h 51 min); final DEF netlist and abstract identical to route_r15; clock 291.4 ps from the pin skew 42.2 ps; SLVT 4.2%; grid M6 39.7% M7 39.8%; 0 V1 pairs without an ECO
signoff_r10,synth_r10,signoff,37.0,0.0,5.7,0,0,12925,95768,SIGNOFF PASS on signoff/abg_tile_compact.toml (27 passed; lock and record not applicable outside the project folder); rtl 7 of 7 with 597 of 32796 points on random runs; IR VDD 2.79% VSS 2.33%; power 135.1 mW; every project check PASS
release_1_4,synth_r10,sign-off --release,37.0,0.0,5.7,0,0,12925,95768,signoff run --release on route_r16's views at 85da8cf: SIGNOFF PASS (29 passed; lock and record pass) in 1276 s
drc_r5,synth_r10,drc draws,,,,,0,,,sign-off drc on route_r15 GDS (layout identical to route_r16): default draw and seeds 1 2 3 4 61 11 18 68 65 64 27 15 35 38 40 20 16 51 28 52 14 53 33 41 pass with no marker outside the stock classes; 424 of 540 windows drawn in all; seeds 0 to 77 reach 450
timing_r1,synth_r10,timing at 1.0 ns,-74.0,-39357.6,,,,,,route_r16's routed database timed at a 1.0 ns clk period (scripts/timing_classes.tcl): 1388 failing endpoints; multipliers 444 (-74.0) FP32 adders 593 (-67.4) accumulate loop 198 (-67.2) exponent unit 45 (-71.0) ports 108 (-65.6); no macro or control path fails
place_r8,synth_r10,resize,-35.4,-11637.4,,,,,88855,release 1.4's netlist at 1.0 ns with the committed flow (THREADS=8); 766 failing endpoints; SLVT 4.4%
cts_r30,synth_r10,repair,3.1,0.0,10.1,,,,96056,place_r8 after the tree and repair: -81.5 ps before repair; 2401 VT swaps 632 upsizes 748 buffers 1810 hold buffers; SLVT 7.12%; clock 346.7 ps from the pin skew 46.3 ps (placement parasitics); IR estimate at 152 mW VDD 3.26% VSS 2.52%
place_r9,synth_r10,resize,,,,,,,,place_r8 with repair_design -buffer_gain 4.0 at the placement stage: 16484 buffers (+10.5% of area) in the first round; stopped
synth_r11,LANES 16,synth,,,,,,,84276,half select copies per lane and bank (kept) and drain buffer written on every push (THREADS=4); outline 268.704 x 190.080 um
place_r10,synth_r11,resize,-33.7,,,,,,,synth_r11 placed and repaired (THREADS=4): 588 failing endpoints; multipliers 111 (264 in place_r8)
cts_r31,synth_r11,repair,-5.6,-5.6,10.5,,,,95817,place_r10 after the tree and repair: 722 endpoints under 20 ps (791 in cts_r30) of which ports 6 (86); SLVT 6.79%; 1924 hold buffers
cts_r32,synth_r10,repair,3.1,0.0,,,,,,cts_r30 rebuilt with the speed grade's grid (THREADS=4): IR estimate at 152 mW VDD 2.34% VSS 2.52%; grid M6 39.7% M7 39.7%
route_r17,synth_r10,detailed route,11.8,0.0,5.0,0,0,13082,97207,routing trial of release 1.4's netlist and grid at 1.0 ns (make signoff from a clean checkout of bca703e): grt -1.0 ps after three repair rounds (2208 s); routed +5.0 ps setup -1.6 ps hold; ECO round +11.8 ps setup +5.0 ps hold; clock 293.2 ps from the pin skew 43.0 ps; SLVT 12.0%
signoff_r11,synth_r10,signoff,11.8,0.0,3.3,0,0,13082,97207,sign-off of route_r17 on signoff/abg_tile_1ghz.toml: FAIL on ir (VDD 3.06% 19.3 mV at the register file) and record only; slack clocks sdc rtl drc and every other check PASS; power 150.6 mW (macros 112.3 clock 10.1 leakage 4.9)
synth_r12,LANES 16,synth,,,,,,,86687,the speed grade's netlist: synth_r11 with the skid FIFO written on every push and the constant and duplicated bits dropped; lane adders 1793 cells each (1405 in synth_r11); outline 268.704 x 192.240 um (51656 um2)
route_r18,synth_r12,detailed route,15.8,0.0,5.2,0,0,,,first full run of the speed grade (make signoff from a clean checkout of cf378a0 pulled to 8c1b2cf before the flow read the changed files): placed -19.9 ps then +3.7 ps after repair (SLVT 7.39%); grt -9.1 ps after three rounds (2567 s); routed setup +15.8 hold -8.0 ps 0 markers; ECO round 1 hold +5.2 ps; 50 slew violations left on one tie net of lane group 3 (TIELOx1 with 125 loads; 328 ps against 320 ps); sign-off not reached at landing
signoff_r12,synth_r12,signoff,15.8,0.0,2.9,0,0,13488,99982,sign-off of route_r18 on signoff/abg_tile_1ghz.toml: FAIL on electrical only (slew of one tie net of lane group 3 at 328.3 ps against 320 ps); slack ir rtl equiv drc clocks sdc and 26 checks PASS; IR VDD 2.80% VSS 2.60%; power 151.2 mW; rtl 582 of 32680 points on random runs; clock 304.6 ps from the pin skew 42.1 ps; SLVT 9.7%; grid M6 39.3% M7 39.5%
synth_r13,LANES 16,synth,,,,,,,83561,synth_r12's RTL with the abort guards of ld_ready and dp_ready and constants taken across the kept modules again after the fine run (opt -hier); lane adders lose the 128 flops and constant product-bit logic that synth_r12 kept; outline back to 267.840 x 190.080 um (50911 um2)
route_r19,synth_r13,detailed route,19.3,0.0,5.9,0,0,13040,96574,full run of the 1 GHz speed grade (make signoff from a clean checkout of 3ae5bde into an empty build folder; views after 2 h 33 min; sign-off 32 min): placed -42.2 ps then -6.0 ps after the tree and repair (SLVT 6.30%); grt -9.4 ps after three rounds (2595 s); routed setup +19.3 hold +2.9 ps 0 markers; ECO round 1 (2 hold buffers) hold +5.9 ps; clock 284.6 ps from the pin skew 38.8 ps; SLVT 8.9%; grid M6 39.7% M7 39.7%
signoff_r13,synth_r13,signoff,19.3,0.0,5.9,0,0,13040,96574,sign-off of route_r19 on signoff/abg_tile_1ghz.toml: SIGNOFF PASS with 27 checks; IR VDD 2.76% VSS 2.58%; power 150.2 mW (macros 112.3 clock 10.2 leakage 4.7); rtl 610 of 32308 points on random runs; port skew 18.8 ps; two control mutants survive (bias macro 1 read and loader stale_q stuck at 0; make directed kills the second)
route_r20,synth_r13,detailed route,19.3,0.0,5.9,0,0,13040,96574,rebuild of route_r19 from a clean checkout of f418115 on another machine (make signoff THREADS=8): route_r19's figures at every stage (synth 83561 cells; placed -42.2 ps; repair -6.0 ps SLVT 6.30%; grt -18.1 -16.6 -9.4 ps; routed +19.3 hold +2.9 ps 0 markers; ECO 2 hold buffers hold +5.9 ps); views after 4 h 35 min; every project check passed on its own final files (grid M6 39.7% M7 39.7%; clock 284.6 ps skew 38.8 ps; SLVT 8.9%)
signoff_r14,synth_r13,signoff,19.3,0.0,5.9,0,0,13040,96574,sign-off of route_r20 on signoff/abg_tile_1ghz.toml: SIGNOFF PASS with 28 checks (record against signoff_r13's rows included); IR VDD 2.76% VSS 2.58%; power 150.2 mW; rtl 610 of 32308 points on random runs; port skew 18.8 ps
synth_r14,LANES 16,synth,,,,,,,84021,synth_r13's RTL with the load port closed after a reset of one domain alone until the next accepted start (core control +13 cells; loader +3); BF16 multipliers +400 exponent unit +37 sequencer +6 cells from a different mapping of unchanged RTL; 10251 um2 of standard cells; outline one 0.432 um step wider: 268.272 x 190.080 um
route_r21,synth_r14,detailed route,2.8,0.0,4.1,0,0,13100,96946,full run of the speed grade with the closing of the load port (make signoff THREADS=8 from a clean checkout of 8919971 into an empty build folder; bump feed points and outline goal pulled in from ba66b41 before sign-off; views after 3 h 58 min): placed -37.6 ps; repair -18.5 ps SLVT 6.55%; grt -28.7 -21.9 -21.5 ps; routed +1.6 hold -11.3 ps 0 markers; ECO 13 hold buffers +2.8 hold +4.1 ps; clock insertion 316.9 ps skew 49.1 ps (clk_trunk_net_1 routed 88 um on M5)
signoff_r15,synth_r14,signoff,2.8,0.0,4.1,0,0,13100,96946,sign-off of route_r21 on signoff/abg_tile_1ghz.toml with --record: SIGNOFF PASS with 27 checks; IR VDD 2.76% VSS 2.59%; power 150.4 mW (macros 112.3 clock 10.2 leakage 4.8); rtl 604 of 32317 points on random runs; port skew 23.3 ps; two control mutants survive (bias macro 1 read and loader stale_q stuck at 0; make directed kills the second)
