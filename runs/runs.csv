run,date,commit,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,std_area_um2,utilization_pct,note
S1,2026-12-22,0a0e58d~,TAPS 4,synthesis,,,,,,52096,838245,,first synthesis of the full RTL; 58% over the planned 33000
P1,2026-12-22,0a0e58d~,TAPS 4,global placement + repair + scan,0.984,0.000,,0,,58694,1009240,52.62,first placement of the full netlist; ideal clocks; slow corner
S2,2026-12-22,0a0e58d,TAPS 3,synthesis,,,,,,48651,801158,,TAPS set to 3 from S1
P2,2026-12-22,0a0e58d,TAPS 3,global placement + repair + scan,0.906,0.000,,2,,55600,974079,52.84,core 2716.32 x 1345.68 um; 2 Metal2 gcell edges over the adjusted capacity with free tracks
S3,2026-12-23,1c257d5,TAPS 3,synthesis,,,,,,53963,882571,,after the bench fixes: delay-line read-ahead and labeler inbox add about 900 flops
P3,2026-12-23,1c257d5,TAPS 3,global placement + repair + scan,0.824,0.000,,1,,61065,1072147,52.83,die 2804.76 x 1402.38 um; 1 Metal2 track over the adjusted capacity; early sign-off passes sdc/constrained/exceptions
P4,2026-12-23,1c257d5,TAPS 3,global placement + repair + scan,0.958,0.000,,0,,61065,1072193,52.83,partial blockages at the COEF ends clear the overflow
R1,2026-12-23,1c257d5,TAPS 3,routed + GDS,1.012,0.000,0.035,0,0,,1118238,54.03,signoff slack/electrical/clocks pass; own clk_core skew 0.642 ns over 0.6
R2,2026-12-23,c0c85cc,TAPS 3,routed + GDS,0.888,0.000,0.049,0,0,,1116618,53.98,tree held to 0.2 ns bound; own clk_core skew 0.357 ns and insertion 1.593 ns; blockages 15%; scan_out gated by scan_mode
F1,2026-12-23,34e87cd~,TAPS 3,whole sign-off,,,,,,,,,"R1 layout; failed structure (unread APB inputs), gatesim/power/ir (scan_out toggling in func) and mutants"
F2,2026-12-23,de07b49,TAPS 3,whole sign-off,0.908,0.000,0.033,0,0,53953,1116604,53.98,R2 layout; 27 passed; power and ir failed on the workload's lane period
F3,2026-12-23,9171a46,TAPS 3,whole sign-off,0.908,0.000,0.033,0,0,53953,1116604,53.98,SIGNOFF PASS; 69.75 mW; IR drop 0.093% at the chip strap crossings
R3,2026-12-23,c55f3bf,TAPS 3,routed + fill + GDS,0.875,0.000,0.071,0,0,,1116618,53.98,metal fill on Metal1 to TopMetal1 (260505 shapes); own clk_core skew 0.346 ns and insertion 1.623 ns
F4,2026-12-23,c55f3bf,TAPS 3,whole sign-off,0.908,0.000,0.033,0,0,53953,1116604,53.98,R3 layout; SIGNOFF PASS; fill leaves sign-off slack unchanged
F5,2026-12-23,f487cc7,TAPS 3,whole sign-off,0.908,0.000,0.033,0,0,53953,1116604,53.98,SIGNOFF PASS with the new cases; mutants 27 of 30 and 16 of 20
D1,2026-12-23,bd7d28f,TAPS 3,DRC with the extra rules,,,,,0,,,,R3 GDS; main and extra rules without a marker in 2614 s
M1,2026-12-23,bd7d28f,TAPS 3,make signoff from a clean clone,0.908,0.000,0.033,0,0,53953,1116604,53.98,SIGNOFF PASS with the outline goal and the extra DRC rules; own checks pass; 52 min
H1,2026-12-23,9bb3269,TAPS 3,hand-off check,,,,,,,,,R3 views; annotation fails on 85 drivers of one-pin nets; models within 0.7 ps of flat at nominal RC
R4,2026-12-23,40db887,TAPS 3,routed + fill + GDS,0.875,0.000,0.071,0,0,,1116613,53.98,one dangling inverter removed; at corner RC (690fd42) 0.753 / 0.036 ns and clk_core 1.687 / 0.358 ns
H2,2026-12-23,73eefb9,TAPS 3,hand-off check,,,,,,,,,R4 views with a SPEF per corner; every item passes; models within 2.6 ps of flat
G1,2026-12-23,690fd42,TAPS 3,Gray bus report,,,,,,,,,R4 at max RC; worst bus 0.490 ns delay and 0.077 ns skew
B1,2026-12-23,b5a7e18,,bench lane_errors,,,,,,,,,+200 and -200 ppm lanes with skew to +/-8 samples; 6144 of 6144 pixels matched; no slip
T1,2026-12-23,1aa420b,,bench + coverage + mutants,,,,,,,,,cases timeout_emission and buffer_depth; mutants 28 of 30 and 16 of 20; coverage 98.92% and 96.94%
D2,2026-12-23,a327f38,TAPS 3,DRC with density rules (probe),,,,,11,,,,R4 GDS; main and extra rules pass; density fails: Metal1-5 22.5-34.9% and Activ 32.9% below 35%; TopMetal2 0%
M2,2026-12-23,a327f38,TAPS 3,make signoff from a clean clone (release 1.0),0.908,0.000,0.033,0,0,53953,1116613,53.98,SIGNOFF PASS; every own check passes including the hand-off check; mutants 28 of 30 and 16 of 20; 57 min
F6,2026-12-23,a327f38,TAPS 3,release sign-off,0.908,0.000,0.033,0,0,53953,1116613,53.98,SIGNOFF PASS with --release on the M2 database; record compared 17 of 17
S5,2026-12-23,a327f38,TAPS 3,scan shift simulation (team's simulator),,,,,,,,,release 1.0 placed and routed netlists: 12 of 12 chains shift with seeds 1-4; scan_bad fails on 5 9 11 only; 11.6 s and 10.7 s against 48.4 s and 55.7 s in Verilator
W1,2026-12-23,a327f38,TAPS 3,power analysis of release 1.0,,,,,,,,,M2 power by class/unit/register group: flops 37.53 mW and clock tree 16.31 mW of 69.75; labeler 3708 free-running flops 18.36 mW; label table/inbox/merge log 2733 flops 13.7 mW load almost never
C1,2026-12-23,a505080,TAPS 3,route + power/slack/clocks (gated labeler),0.762,0.000,0.035,0,0,54298,1116558,53.98,120 labeler gates at the centre of their registers; power 53.13 mW; clk_core skew 0.500 ns (limit 0.6) from the channel gates' centred branches
C2,2026-12-23,a505080,,clock gate coverage (RTL bench),,,,,,,,,299 of 300 gates open in the 12 bench runs; inbox entry 23 never; no unknown enable
E1,2026-12-23,4fa411a,TAPS 3,equivalence with the release 1.0 RTL,,,,,,54298,,,gated netlist equivalent to the 1.0 RTL with gates read as enables; wrong case (inbox take term removed) gives no proof
C3,2026-12-23,e112e49,TAPS 3,route + power/slack/clocks (spread gates kept),0.762,0.000,0.061,0,0,54298,1118681,54.04,291 of 300 gates moved; power 51.91 mW; clk_core insertion/skew 1.838/0.382 ns; worst enable setup 1.408 ns; IR 0.084%
M3,2026-12-23,662a5f2,TAPS 3,make signoff from a clean clone,0.762,0.000,0.061,0,0,54288,1118681,54.04,"SIGNOFF PASS (29 checks, 5 goals, 51.91 mW) but make signoff FAIL: check-floorplan orientation of COEF2 (42% north); every other step passed"
C4,2026-12-23,381dc0e,TAPS 3,route + sign-off record (COEF2 south strip blockage),0.872,0.000,0.048,0,0,54288,1116444,53.98,M3 failed the floorplan orientation check (42% of resampler 2 north of COEF2); 30% blockage on the strip up to ALN2 gives 75%; power 51.72 mW; skew 0.377 ns; IR 0.128%
M4,2026-12-23,48e22be,TAPS 3,make signoff from a clean clone (release 1.1),0.872,0.000,0.048,0,0,54288,1116444,53.98,SIGNOFF PASS with power 51.72 mW against the 56.0 goal; every own check passes; 50 min; release run in F7
F7,2026-12-23,48e22be,TAPS 3,release sign-off (release 1.1),0.872,0.000,0.048,0,0,54288,1116444,53.98,SIGNOFF PASS with --release on the M4 database; 5 of 5 goals; record compared 17 of 17; 753 s
U1,2026-12-23,e94a96f,RTL,slip unit bench and lane_errors case on release 1.1 and patched RTL,,,,,,,,,1.1 fails (5217 losses late at 1/3 lane rate; ERROR 0000 in the case); patched RTL passes at 7 ratios with clock stops/clears/resets
E2,2026-12-23,a333110,ECO on 1.1 routed DB,ECO patch/place/scan/route/final + sign-off (in M5),0.872,0.000,0.048,0,0,54307,1117055,54.00,45 cells added 26 removed 0 moved 0 resized; 164 nets rerouted; power 51.79 mW; IR 0.128%; ECO steps 41 s against 215 s for the 1.1 build
M5,2026-12-23,a333110,TAPS 3 + ECO,make signoff from a clean clone (1.1 and ECO),0.872,0.000,0.048,0,0,54307,1117055,54.00,1.1 SIGNOFF PASS with record 17/17 and DEF equal to M4's; ECO passed 29 checks and 10 goals but failed record (no pteropod_eco row yet); every own check passed
F8,2026-12-23,a333110,TAPS 3 + ECO,sign-off --record of the ECO on M5's database,0.872,0.000,0.048,0,0,54307,1117055,54.00,SIGNOFF PASS (29 checks and 10 goals); 15 figures written to runs/signoff.csv under pteropod_eco
M6,2026-12-23,1410088,TAPS 3 + ECO,make signoff from a clean clone (release 1.2),0.872,0.000,0.048,0,0,54307,1117055,54.00,both sign-offs SIGNOFF PASS with records compared 17/17; ECO goals 10/10; every own check passes on both databases; DEFs equal to M4's and M5's; 94 min
F9,2026-12-24,1410088,TAPS 3 + ECO,release sign-off of the ECO (release 1.2),0.872,0.000,0.048,0,0,54307,1117055,54.00,SIGNOFF PASS with --release on M6's database; 10 of 10 goals; record compared 17 of 17
U2,2026-12-24,30a397a / 8fea5ac,TAPS 3 (release 1.2 RTL),bench only,,,,,,54207,,,new lane_errors parts fail on the RTL with the old bench clock (a_emit_has_window in resampler 1; pixel column 36 twice); cause: clk_core raised in the time step of a hold's release and dropped by Verilator for flops on clk_core only; bench fix: half a period low after a hold; RTL unchanged
R5,2026-12-24,e2d9562,TAPS 3 (release 1.2 RTL folded),route + whole sign-off,0.853,0.000,0.058,0,0,64738,1124342,54.19,first run at 4b91be2 stopped on 1 track of Metal2 overflow at ALN1's corner; 30% blockage there; sign-off 29 passed; record failed only against 1.1's rows; 51.63 mW; IR 0.088%
P5,2026-12-24,daddee7,TAPS 3 + 38 spare clusters,route + checks,0.838,0.000,0.038,0,0,65737,1137041,54.52,flow's figures; 878 spare cells; floorplan check with spare rules passes; clk_core 1.816/0.379 ns; lane 0.780/0.102 ns; Gray 0.464/0.114 ns; first spare placement stacked two pairs of clusters (18.9 and 22.7 um)
F10,2026-12-24,daddee7 (sources of a08fdb2),TAPS 3 + spares,whole sign-off --record,0.905,0.000,0.025,0,0,65737,1137041,54.52,SIGNOFF PASS 29 checks; 17 figures written under pteropod; 53.49 mW; IR 0.128%; worst hold at the label table's A_ADDR[1]
M7,2026-12-24,a08fdb2,TAPS 3 + spares,make signoff from a clean clone (release 1.3),0.905,0.000,0.025,0,0,65737,1137041,54.52,every step PASS in 60 min; SIGNOFF PASS 30 checks with lock and record 17/17; DEF equal to F10's (ff17cd3b3be8); no ECO (eco/ holds no patch); every own check passes
F11,2026-12-24,a08fdb2,TAPS 3 + spares,release sign-off on M7's database (release 1.3),0.905,0.000,0.025,0,0,65737,1137041,54.52,SIGNOFF PASS with --release; release true; not_run empty; 5 of 5 goals; record compared 17 of 17
R6,2026-12-24,5f74bd2,TAPS 3 + spares (release 1.3 RTL) at 7.5 ns,route trial with 2 tracks let through,-0.061,-2.900,0.057,2,0,66945,1149724,54.85,release 1.3's flow with only the period at 7.5 ns; 70 SRAM reads fail (-0.072 after the tree); Metal2 overflow west of COEF2; layout is no result
F12,2026-12-24,eee917b,TAPS 3 + spares at 7.5 ns,whole sign-off of pteropod_133 --record on a superseded layout,0.149,0.000,0.035,0,0,65635,1138039,54.54,SIGNOFF PASS 29 checks; rows not kept: the floorplan check then failed on two spare rules and the layout was rebuilt (R7)
R7,2026-12-24,8dbaff4 + COEF2 blockage,TAPS 3 + spares at 7.5 ns,route + checks,0.038,0.000,0.045,0,0,65091,1135357,54.47,flow's figures; SRAM read clusters (11 ports) and planned core reset tree (1318 buffers); clk_core 1.878/0.557 ns; every own check passes at both grades
F13,2026-12-24,ace54a7 (layout of R7),TAPS 3 + spares at 7.5 ns,whole sign-off of pteropod_133 --record,0.143,0.000,0.059,0,0,65091,1135357,54.47,SIGNOFF PASS 29 checks; 57.31 mW (63.5); IR 0.100%; mutants 27/30 and 14/20 (survivor 91 at 7.5 ns only); bench check 41 s
F14,2026-12-24,ace54a7 (layout of R7),TAPS 3 + spares at 8.51 ns,whole sign-off of pteropod --record,0.904,0.000,0.059,0,0,65091,1135357,54.47,SIGNOFF PASS 29 checks; 53.71 mW (56.0); IR 0.089%; data setup +1.122 ns; mutants 27/30 and 15/20
M8,2026-12-24,5516dc1,TAPS 3 + spares at 7.5 ns,make signoff from a clean clone (release 2.0),0.904 / 0.143,0.000,0.059,0,0,65091,1135357,54.47,every step PASS in 80 min; SIGNOFF PASS 30 checks at 8.51 ns and at 7.5 ns with lock and record compared; DEF equal to F13/F14 (ab0e8dc7c0be); own checks at both grades; no ECO
B2,2026-12-24,5516dc1 RTL,TAPS 3,bench core_stop_sweep,,,,,,,,,longest lossless clk_core stop of one lane receiver over 40 phases: 43.0 ns (8.51 ns) and 45.0 ns (7.5 ns) worst; 24.5 and 27.5 ns after one period of each clock for late synchronizers; claim two lane periods; two wrong cases fail
F15,2026-12-24,5516dc1 (M8's database),TAPS 3 + spares at 7.5 ns,signoff run pteropod --release,0.904,0.000,0.059,0,0,65091,1135357,54.47,SIGNOFF PASS 30 checks with release bars; figures equal F14's; 53.71 mW; IR 0.089%; 945 s at 14 threads
F16,2026-12-24,5516dc1 (M8's database),TAPS 3 + spares at 7.5 ns,signoff run pteropod_133 --release,0.143,0.000,0.059,0,0,65091,1135357,54.47,SIGNOFF PASS 30 checks with release bars; figures equal F13's; 57.31 mW; IR 0.100%; control mutants 14/20; 983 s at 14 threads
K1,2026-12-24,42b488f + mtbf (layout of R7; M8 database),TAPS 3 + spares,make mtbf (ngspice; slow and typical),,,,,,,,,sdfrbpq_1 first stages (38): tau 102 ps slow / 55 ps typical; T_w 70 / 33 ps; block MTBF 2.4e15 years at 8.51 ns and 1.4e11 years at 7.5 ns (slow); bar 1000 years; four wrong cases refused
M9,2026-12-24,4fa0f34,TAPS 3 + spares at 7.5 ns,make signoff from a clean clone (release 2.0 + stop sweep + MTBF check),0.904 / 0.143,0.000,0.059,0,0,65091,1135357,54.47,every step PASS in 96 min; SIGNOFF PASS 30 checks at both grades; DEF equal to M8 (ab0e8dc7c0be); core-stop-sweep and mtbf pass with B2's and K1's figures
T2,2026-12-24,3099f59 + eco/tests.patch,TAPS 3,release 2.1 benches (eco-unit eco-case and -previous; function group on the patched copy),,,,,,,,,new checks fail on release 2.0's RTL on the release's 7 checks alone and pass on the patched copy at both grades; mutants 27/30 and control 15/20 at both grades with mutant 91 caught; lines 98.92% branches 97.10%
E3,2026-12-24,main (release 2.0 database ab0e8dc7c0be),TAPS 3 + spares at 7.5 ns,metal-only ECO: rectify + spares + reroute + final,0.904 / 0.143,0.000,0.059,0,0,65091,1135357,54.47,6 spare gates (2 delay2 and 4 regs_0); 0 cells added/removed/resized/moved; 14 nets routed again (15 in sign-off); proved equal to the patched RTL before routing; masks Via1-Via4 and Metal2-Metal5; 53 s of layout steps
F17,2026-12-24,main (E3's database),TAPS 3 + spares at 7.5 ns,signoff run pteropod_eco --record,0.904,0.000,0.059,0,0,65091,1135357,54.47,SIGNOFF PASS 30 checks with every ECO goal; 53.71 mW; IR 0.089%; record written; 38 min at 14 threads
H3,2026-12-24,main,TAPS 3 + spares at 7.5 ns,make check-handoff (stand-alone SDCs),,,,,,,,,each hand-off SDC reads on the hand-off views alone and gives the helper's port slacks within 0.0 ps at both grades on release 2.0's and 2.1's views; wrong case fails on source read and unmatched
F18,2026-12-24,main (E3's database),TAPS 3 + spares at 7.5 ns,signoff run pteropod_eco_133 --record --only function logic timing layout project,0.143,0.000,0.059,0,0,65091,1135357,54.47,28 checks PASS with every ECO goal (decks not run: F17 ran them on the same GDS); 57.31 mW; IR 0.100%; control mutants 15/20; record written; 12 min
M10,2026-12-25,ac5716e,TAPS 3 + spares at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 2.0 + ECO),0.904,0.000,0.059,0,0,65091,1135357,54.47,FAIL: ECO sign-off at 8.51 ns PASS 31 checks with release bars and record 17/17; the 7.5 ns sign-off found no build/eco/src/design_133.json (make eco did not write it); DEFs equal E3's; stopped
M11,2026-12-25,711dfcd,TAPS 3 + spares at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 2.1: release 2.0 + ECO),0.904 / 0.143,0.000,0.059,0,0,65091,1135357,54.47,every step PASS in 82 min; ECO SIGNOFF PASS 31 checks at 8.51 and 7.5 ns with release bars and records 17/17; DEFs equal M8 (ab0e8dc7c0be) and E3 (3c459adead9a); every own check on the ECO database at both grades
T3,2026-12-25,6da2daa,,function group on the folded sources at 8.51 and 7.5 ns (lock design bench coverage mutants) + xcheck slip-unit core-stop-sweep unittest,,,,,,,,,bench 12 of 12 runs (19/19 items) at both grades; lines 98.92% branches 97.10%; mutants 27/30 and control 15/20 at both grades with mutant 91 caught and the survivors of T2; run sums 39.1 s and 30.8 s; gatesim not run (no layout of the folded sources)
L1,2026-12-25,f11eac3,TAPS 3 + spares at 7.5 ns,route stage (global route),0.137,0.000,0.067,32,,62039,1092666,68.48,compact part: the plan's floorplan; placed overflow 3; overflow at COEF0's corners; stopped
L2,2026-12-25,f11eac3+,TAPS 3 + spares at 7.5 ns,route stage (global route),0.095,0.000,0.073,2,,61856,1090440,68.40,COEF0 and COEF1 30 um lower; overflow at the COEF west ends; stopped
L3,2026-12-25,f11eac3+,TAPS 3 + spares at 7.5 ns,route stage (global route),0.122,0.000,0.073,1,,61932,1090286,68.40,west column 250 um and blockage at the pair's west end; overflow at BLOB0's south-west corner; stopped
L4,2026-12-25,7fd8b3f,TAPS 3 + spares at 7.5 ns,routed,0.017,0.000,0.022,0,0,61806,1090687,68.41,BLOB0 corner blockage; routed but the placed design overflowed 3 beside the COEF pair's east end
L5,2026-12-25,7fd8b3f+,TAPS 3 + spares at 7.5 ns,route stage (global route),0.074,0.000,0.062,4,,61849,1089761,68.38,pair's turn blockage up to the north row; placed overflow 0; route overflow at the turn region's west edge; stopped
L6,2026-12-25,7fd8b3f+,TAPS 3 + spares at 7.5 ns,route stage (global route),0.071,0.000,0.059,1,,,,,Metal3 adjustment 0.35; one track on Metal5; stopped
L7,2026-12-25,7fd8b3f+,TAPS 3 + spares at 7.5 ns,route stage (global route),0.075,0.000,0.067,1,,,,,upper layers at 0.10 (dropped); placed overflow 2; tightest area beside the lane pins; stopped
L8,2026-12-25,829cbc8,TAPS 3 + spares at 7.5 ns,routed,-0.024,-0.061,0.038,0,0,61929,1090857,68.42,lane groups centred at y = 515 um; sign-off timing at 7.5 ns +0.088 / +0.037; floorplan check 2 faults (COEF2 orientation and a normalizer 2 spare cluster)
L9,2026-12-25,829cbc8+,TAPS 3 + spares at 7.5 ns,route stage (global route),-0.149,-1.126,0.088,0,,61905,1092416,68.47,COEF2 turned south over a 181 um strip and lanes at 556 um; floorplan check passes on the placement; BLOB0 port A read -0.085 ns behind the tree; stopped
L10,2026-12-25,829cbc8+,TAPS 3 + spares at 7.5 ns,routed,-0.002,-0.003,0.048,0,0,61905,1092416,68.47,cluster lead step (6 threads); sign-off timing at 7.5 ns +0.024 / +0.060; one decap cell from the router's diode refill
L11,2026-12-25,66d281e,TAPS 3 + spares at 7.5 ns,routed,-0.002,-0.003,0.048,0,0,61905,1092416,68.47,decap swapped for a filler (8 threads); clock check fails on delay line 1's read port 0.101 ns behind its registers
L12,2026-12-25,fd0ee7e,TAPS 3 + spares at 7.5 ns,routed,-0.081,-0.081,0.044,0,0,61905,1092416,68.47,cluster lead for lag over 0.05 ns too; clock check passes (skew 0.572 ns); sign-off timing at 7.5 ns +0.035 / +0.058; whole sign-off at 8.51 ns PASS; MTBF check fails on the APB core-reset indicator (254.6 fF)
L13,2026-12-25,84ae608,TAPS 3 + spares at 7.5 ns,routed,0.062,0.000,0.047,0,0,61876,1092652,68.48,second stages follow their first stages on the scan chains (52 moved); MTBF passes; clk_core skew 0.504 ns; the compact layout
F19,2026-12-25,84ae608 (L13),TAPS 3 + spares at 7.5 ns,signoff run pteropod_compact --record,1.082,0.000,0.042,0,0,65167,1133107,69.83,SIGNOFF PASS 29 checks at 8.51 ns with every goal; 53.17 mW; IR 0.081% / 0.103%; record written; 29 min at 12 threads
F20,2026-12-25,84ae608 (L13),TAPS 3 + spares at 7.5 ns,signoff run pteropod_compact_133 --record,0.102,0.000,0.042,0,0,65167,1133107,69.83,SIGNOFF PASS 29 checks at 7.5 ns with every goal; 56.73 mW; IR 0.090% / 0.111%; record written; 28 min at 10 threads
K2,2026-12-25,84ae608 (L13),TAPS 3 + spares at 7.5 ns,own checks on the compact layout at both grades,,,,,,,,,every own check of make signoff passes: scan (12 chains placed and routed) xcheck slip-unit stop sweep flag units floorplan (placed and routed) and wrong cases equivalence and equivalence with release 2.0 (3 registers) clocks (skew 0.504 ns) Gray hand-off gate enables and MTBF (2.72e15 / 1.65e11 years)
C5,2026-12-25,1a31aaa,TAPS 3 + spares at 7.5 ns,.ci/run on a clean clone with an empty HOME,,,,0,,,,68.48,CI passed in 6 min 51 s: unit tests; compact lock design bench mutants coverage at 8.51 ns and lock design bench at 7.5 ns; unit benches and wrong cases; placement; equivalence of the placed netlist; early sign-off; floorplan check and its wrong cases
M12,2026-12-25,35ff1d8,TAPS 3 + spares at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 3.0: compact part),1.082 / 0.102,0.000,0.042,0,0,65167,1133107,69.83,every step PASS in 59 min; SIGNOFF PASS 30 checks at 8.51 and 7.5 ns with release bars and records 17/17; DEF equal to L13 (bcf9378582a2); every own check at both grades
C6,2026-12-25,ff2590b,TAPS 3 + spares at 7.5 ns,.ci/run on a clean clone with an empty HOME,,,,0,,,,68.48,CI passed in 5 min 15 s on the release 3.0 records commit (the same steps as C5)
T4,2026-12-25,2ef223f,RTL,bench presetn_slow_core and the bridge's unit bench on 35ff1d8 and on the repair,,,,,,,,,presetn_slow_core fails on 35ff1d8 (12 wrong reads at 26.9 ns) and passes on the repair (480 cases); unit bench 6 to 45 of 100 cases failed from 24 ns on 35ff1d8 and 0 after; sign-off bench 19 of 19
T5,2026-12-25,6da66dc,RTL,bench scan_end on rtl/ and on 35ff1d8's RTL; synthesis,,,,,,55012,,,emitter join: scan_end_stall 45/54 to 54/54 and sizer_backlog 679/714 to 714/714; fails on 35ff1d8 on the new checks alone; sign-off bench 19 of 19; +354 cells
T6,2026-12-25,fc935cf,RTL,make gap-merge (cases gap_merge_511 and gap_merge_100) on rtl/,,,,,,,,,open fault: pixels differ after the first merge line at delay 511 (both grades) and after the second block at delay 100 (8.51 ns); a 30-pair pass of 389 cycles holds the lockstep for 378; not repaired
T7,2026-12-25,3386edb,RTL,bench-asserts and bench-asserts-previous (line_length_one and coef_stopped) + sign-off bench + unittest,,,,,,,,,release 3.0 fails on deskew_hunt_drained (32) and a_no_fix_on_emit (2) alone with bench checks passing; fixed RTL passes at 8.51 and 7.5 ns; mended assertions fire on broken copies; sign-off bench 19/19
L14,2026-12-25,a33e635,release 3.1 at 7.5 ns,layout from synthesis on release 3.0's floorplan,-0.101,-0.217,0.036,0,0,55011,1145028,70.23,diode-gap decap_8 replaced by fillers; sign-off slack at 7.5 ns +0.099 / +0.071; make check-clocks fails: clk_core skew 0.724 ns (tree builder kept to buffers; BLOB0 port B led by 0.309 ns)
F21,2026-12-25,e996cc0 (L14),release 3.1 at 7.5 ns,signoff run pteropod_compact --record (stopped in drc),,,,,,,,,stopped once L14 was set aside: 27 checks passed before drc (LVS IR power routing mutants gatesim among them); no record written
L15,2026-12-25,521cd20,release 3.1 at 7.5 ns,layout with the tree's cells named and the cluster lead bound,-0.120,-0.629,0.040,0,0,55011,1136972,69.96,clk_core insertion 1.993 ns skew 0.578 ns; SRAM lag at most 0.085 ns; sign-off slack at 7.5 ns +0.089 / +0.076; DEF 0d58da683497
F22,2026-12-25,521cd20 (L15),release 3.1 at 8.51 ns,signoff run pteropod_compact --record,0.306,0.000,0.076,0,0,55001,1136972,69.96,SIGNOFF PASS 29 checks at 8.51 ns; 52.61 mW; IR 0.089% / 0.098%; record replaced by F23 once L15's 7.5 ns clock check failed
L16,2026-12-25,b9c0e5d,release 3.1 at 7.5 ns,ECO stage on extracted wires after route,0.003,0.000,0.040,0,0,55001,1137000,69.96,24 cells resized and one hold buffer; check-clocks passes at both grades (skew 0.578 ns; SRAM lag at most 0.085 ns); DEF 92e62bae3bac
F23,2026-12-25,b9c0e5d (L16),release 3.1 at 8.51 ns,signoff run pteropod_compact --record,0.306,0.000,0.076,0,0,55001,1137000,69.96,SIGNOFF PASS 29 checks at 8.51 ns with every goal; setup on data +1.069 ns; 52.61 mW; IR 0.089% / 0.098%; lines 98.92% branches 96.98%; mutants 27/30 and 15/20; record written
F24,2026-12-25,b9c0e5d (L16),release 3.1 at 7.5 ns,signoff run pteropod_compact_133 --record,0.089,0.000,0.076,0,0,55001,1137000,69.96,SIGNOFF PASS 29 checks at 7.5 ns with every goal; BLOB0 port A read; 56.08 mW; IR 0.096% / 0.104%; record written
K5,2026-12-25,b9c0e5d (L16),release 3.1 at 7.5 ns,own checks on L16 at both grades,,,,,,,,,every own check of make signoff passes incl. release 3.1's checks and their runs on 35ff1d8; clocks 1.993 / 0.578 ns; Gray 0.517 / 0.141 ns; hand-off within 1.1 ps; MTBF 2.1e15 / 1.3e11 years; equivalence with release 2.0 (1666 points in the listed scopes); make gap-merge fails as listed (T6)
C7,2026-12-25,2053a95,release 3.1,.ci/run on a clean clone with an empty HOME,,,,,,,,,"CI passed in 9 min 7 s beside the 7.5 ns sign-off F24, with release 3.1's checks and their runs on release 3.0's RTL"
M13,2026-12-25,d8e6f21,release 3.1 at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 3.1),0.306 / 0.089,0.000,0.076,0,0,55001,1137000,69.96,every step PASS in 67 min; SIGNOFF PASS 30 checks at 8.51 and 7.5 ns with release bars and records 17/17; DEF equal to L16 (92e62bae3bac); every own check and release 3.1's checks at both grades
C8,2026-12-25,46178ee,release 3.1,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed in 7 min 1 s on the commit with release 3.1's records (the same steps as C7)
T8,2026-12-25,c2ea974,release 3.2,labeler line ends and moves under merge load (counters on a copy of the labeler),,,,,,,,,a pixel waited at most 8 cycles at a line end and the inbox held at most 8; labeler_ready never low; 32 moves in at most 140 cycles; no line end waited for moves; empty short line after a full line needs 18 samples at 8.51 ns and 8 at 7.5 ns without pairs
L17,2026-12-25,9e04ffb,release 3.2 at 7.5 ns,layout of the first labeler (moves in free update slots),0.030,0.000,0.066,0,0,58091,,72.59,clk_core insertion 1.894 ns skew 0.549 ns; set aside after the review found M1 and M2
F25,2026-12-25,9e04ffb (L17),release 3.2 at 8.51 ns,signoff run pteropod_compact --record (stopped),,,,,,,,,stopped for the second labeler; bench and the checks it reached passed; record not kept
L18,2026-12-25,18f3020,release 3.2 at 7.5 ns,update once per cycle on port B; 8 SRAM read clusters,0.032,0.000,0.044,1,0,59310,,73.48,placed design overflowed one Metal4 track and placed utilization 71.95% outside 68.4% +/- 1.5%
L19,2026-12-25,972e8ac,release 3.2 at 7.5 ns,placer density 0.67 and the spare trial at the same density,0.057,0.000,0.033,0,0,59310,,73.48,every floorplan check passes; clk_core skew 0.545 ns
F26,2026-12-25,972e8ac (L19),release 3.2 at 8.51 ns,signoff run pteropod_compact --record (stopped),,,,,,,,,every check reached passed (bench to sdc); stopped for the second review's repairs; record not kept
L20,2026-12-25,6d31a4a,release 3.2 at 7.5 ns,a move done once its root is written; emitter waits only for a bank that can close,-0.007,-0.007,0.069,4,0,59374,,73.43,placed design overflowed four tracks; set aside when merge_short_after found the line-end wait
L21,2026-12-25,c2ea974,release 3.2 at 7.5 ns,a line end waits only for its own run records,0.035,0.000,0.052,0,0,59236,,73.39,every floorplan check and check-clocks pass (skew 0.478 ns); set aside when scan-end lost four sizer_backlog records
F27,2026-12-25,c2ea974 (L21),release 3.2 at 8.51 ns,signoff run pteropod_compact --record (stopped),,,,,,,,,every check reached passed (up to rtl); stopped for the emitter repair; record not kept
L22,2026-12-25,e140e5d,release 3.2 at 7.5 ns,the emitter's read goes ahead of a run record,0.045,0.000,0.055,1,0,59234,,73.36,route stage stopped on one Metal2 track over the reduced capacity; COEF2 lagged its capture registers by 0.110 ns
L23,2026-12-26,aae8a6e,release 3.2 at 7.5 ns,100 router rounds; two tracks in the margin; lead moves on the COEF ports past inverter pairs,0.026,0.000,0.082,0,0,59234,1238711,73.37,route stage started with two tracks over the reduced capacity where free; 0 DRC; clk_core insertion 2.059 ns skew 0.542 ns; SRAM lag at most 0.020 ns
F28,2026-12-26,44c7aa4 (L23),release 3.2 at 8.51 ns,signoff run pteropod_compact --record,0.845,0.000,0.084,0,0,59224,1239000,73.37,SIGNOFF PASS 29 checks at 8.51 ns; setup on data +1.072 ns; 55.65 mW; IR 0.122% / 0.126%; lines 99.32% branches 98.07%; mutants 28/30 and 16/20; record written
F29,2026-12-26,44c7aa4 (L23),release 3.2 at 7.5 ns,signoff run pteropod_compact_133 --record,0.115,0.000,0.084,0,0,59224,1239000,73.37,SIGNOFF PASS 29 checks at 7.5 ns; setup on BLOB0's port B read; 59.52 mW; IR 0.137% / 0.141%; lines 99.32% branches 98.07%; mutants 28/30 and 16/20; record written
K7,2026-12-26,44c7aa4 (L23),release 3.2,own checks on L23 at both grades,,,,,,,,,37 of 38 steps pass incl. the checks of releases 2.1 to 3.2 on the RTL before; clocks 2.059 / 0.542 ns; SRAM lag at most 0.020 ns; Gray 0.462 / 0.071 ns; hand-off within 2.5 ps; MTBF 2.1e15 / 1.3e11 years; equivalence with release 2.0 (2835 points in the listed registers); make short-line-stall fails as listed
T9,2026-12-26,5187e2e,release 3.2,cases for the labeler's mutant survivors 12 and 90,,,,,,,,,bank_late_read and short_joins_after pass on rtl/ at both grades and each fails on its mutant (3 record errors); survivor 95 has no case (its other terms never all true while the emitter is busy; zero such cycles in eight cases)
C9,2026-12-26,c791414,release 3.2,.ci/run on a clean clone with an empty HOME,,,,,,,,,"CI passed in 9 min 16 s beside the layout of M14, with the merge cases on rtl/ and on release 3.1's RTL"
C10,2026-12-26,d6f4bac,release 3.2,.ci/run on a clean clone with an empty HOME,,,,,,,,,"CI passed in 11 min 24 s beside M14's sign-offs, with mutant-cases and mutant-cases-bad added"
M14,2026-12-26,c791414,release 3.2 at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 3.2),0.845 / 0.115,0.000,0.084,0,0,59224,1239000,73.37,every step PASS in 87 min; SIGNOFF PASS 30 checks at 8.51 and 7.5 ns with release bars and records 17/17; DEF equal to L23 (d6d6a96961e2); every own check at both grades
T10,2026-12-26,74775a7,release 3.3,line ends moves and the line-period rule,,,,,,,,,32 moves end at most 115 cycles after the close in the line-end cases and 190 in merge_dense_0875 at 8.51 ns; queue peak 53 of 57; inbox at most 9; rows of short lines outside the rule and 24/24/24/184 at pitch 0.875 leave pixels late at 8.51 ns
L24a,2026-12-26,ee57dd0~,release 3.3 at 7.5 ns,release 3.3's first RTL at placer density 0.67,-0.221,-7.516,0.241,12,,,,,route stage stopped on overflow and setup
L24c,2026-12-26,564205a~,release 3.3 at 7.5 ns,a clock gate of few registers moves to them,0.054,0.000,0.065,0,0,,,,routed; power 57.025 mW at 8.51 ns against 56.0 (P24c)
L24e,2026-12-26,000253c,release 3.3 at 7.5 ns,placer density 0.72 with clock-gated new registers,0.121,0.000,0.076,6,,,,,route stage stopped (limit 2)
L24f,2026-12-26,000253c,release 3.3 at 7.5 ns,route stage margin 8 tracks,0.058,0.000,0.076,6,0,,,,routed with 0 DRC from six tracks over
L24h,2026-12-26,ccb1b04,release 3.3 at 7.5 ns,swelling aimed at 0.75 and route stage margin 16,0.057,0.000,0.041,14,0,62062,1360043,77.41,routed; floorplan check failed the spare spread (98.3 um) and two columns over 72%
L24i,2026-12-26,cf228f9~,release 3.3 at 7.5 ns,spare clusters kept 105 um apart after legalizing,0.042,0.000,,4,0,62062,,,placed design overflowed two tracks above COEF0's west end
L24j,2026-12-26,cf228f9,release 3.3 at 7.5 ns,swelling aimed at 0.72,0.049,0.000,0.059,5,0,62062,1358496,77.36,placed without overflow; 0 DRC; clk_core skew 0.472 ns at the tree; DEF d2f3903d26be
T11,2026-12-26,be1a161,release 3.3,cases for the delay line's mutant survivors,,,,,,,,,delay_in_line kills survivor 23 at both grades; 26 cannot matter; 24 has no case; delay_keep_early and delay_in_line after run 11's cases are listed misses (make delay-keep)
L24k,2026-12-26,7978e29,release 3.3 at 7.5 ns,ECO stage turns LBL's cluster leaf buffers into delay cells,0.049,0.000,0.048,5,0,62062,1358510,77.36,clk_core skew 0.602 ns on L24j -> 0.574 ns in the own clock check; LBL lags its capture registers by at most 0.013 ns; DEF 9c2ea6a94bb6; sign-off at 8.51 ns read 56.01 mW against 56.0 (not kept)
L24l,2026-12-26,ce3711e,release 3.3 at 7.5 ns,two more clock gates and swelling aimed at 0.73,0.017,0.000,0.045,0,0,62006,1353640,77.20,placed without overflow; route stage 0 tracks over; 0 DRC; clk_core skew 0.568 ns in the own clock check; DEF b87393580aaf; MTBF check refused three synchronizer structures; sign-off at 8.51 ns passed every check it reached (power 54.12 mW by the instance table) before it was stopped (not kept)
L24m,2026-12-26,88ba6f3,release 3.3 at 7.5 ns,ECO stage puts the synchronizers back,0.017,0.000,0.045,0,0,62006,1353635,77.20,three first stages back to sdfrbpq_1; hold buffer between lane 0's slip synchronizer stages taken out; core reset first stage's scan path on its own buffer; 0 DRC; DEF 316832a745a8
F30,2026-12-26,88ba6f3 (L24m),release 3.3 at 8.51 ns,signoff run pteropod_compact --record,0.436,0.000,0.060,0,0,61996,1353600,77.20,SIGNOFF PASS 29 checks at 8.51 ns; recovery of the core reset synchronizer's second stage +0.436 ns and data +1.027 ns; 54.12 mW; IR 0.104% / 0.117%; lines 99.29% branches 97.96%; mutants 26/30 and 15/20; record written
K8,2026-12-26,88ba6f3 (L24m),release 3.3,own checks on release 3.3's RTL and on L24m at both grades,,,,,,,,,every step passes but make mtbf (core reset synchronizer's first stage 193.1 fF against 50 fF) and make delay-keep (listed miss); clocks 1.954 / 0.568 ns; SRAM lag at most 0.093 ns; Gray 0.467 / 0.094 ns; hand-off within 1.9 ps; gate cover 415 of 416 gates open
C11,2026-12-26,64e3c4e,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed in 42 min 12 s under nice beside F30 and the own checks
F31,2026-12-26,88ba6f3 (L24m),release 3.3 at 7.5 ns,signoff run pteropod_compact_133 --record,0.117,0.000,0.060,0,0,61996,1353600,77.20,SIGNOFF PASS 29 checks at 7.5 ns; setup on BLOB0's port B read; 57.74 mW; IR 0.119% / 0.132%; lines 99.29% branches 97.96%; mutants 26/30 and 15/20; record written
F32,2026-12-26,88ba6f3 (L24m),release 3.3 at 8.51 ns,signoff run pteropod_compact --release,0.436,0.000,0.060,0,0,61996,1353600,77.20,SIGNOFF PASS 30 checks with the release bars; record 17 of 17 figures within 2%; extra DRC rules left out by the release run
L25,2026-12-27,99801a7,release 3.3 at 7.5 ns,first stages put beside their second stages after global placement,0.042,0.000,0.036,0,0,62006,1348970,77.04,L24m rebuilt first with the same DEF 316832a745a8; largest first-stage load 14.8 fF (was 193.1 fF); MTBF 2.13e15 / 1.29e11 years; clk_core skew 0.557 ns; DEF 6084e44c80e9; replaced by L26 before its 7.5 ns sign-off
F33,2026-12-27,99801a7 (L25),release 3.3 at 8.51 ns,signoff run pteropod_compact --record,0.743,0.000,0.057,0,0,61996,1348970,77.04,SIGNOFF PASS 29 checks; recovery from the core reset synchronizer into the bridge's core reset synchronizer +0.743 ns and data +1.033 ns; 53.65 mW; IR 0.098% / 0.126%; mutants 26/30 and 15/20; record written (replaced by F34)
L26a,2026-12-27,7c19128,release 3.3 with the delay line repair at 7.5 ns,L25's flow,0.043,0.000,0.045,25,0,62027,,77.17,placed design overflowed by 25 tracks below the COEF2 and COEF1 west ends; clk_core skew 0.550 ns; east column routed 79.4%; synchronizer pairs up to 201 um apart (31.9 fF); DEF 25a19a2e6108
L26b,2026-12-27,7c19128,release 3.3 with the delay line repair at 7.5 ns,first stages put back after repair's legalization,0.058,0.000,0.044,,0,62027,,,clk_core skew 0.628 ns (register file active copies late at 2.046 ns and SRAM clock pins early at 1.418 ns); pairs within 25 um
L26c,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,register file active copies on four gates (RTL trial),0.076,0.000,0.045,,0,61676,,,clk_core skew 0.612 ns; the tree builder moved channel 0's gate 300 um from its registers; not kept
L26d,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,ECO skew rounds on any SRAM pin behind its own buffer with a hold guard,0.058,0.000,0.044,,0,62027,,,BLOB1 port A kept 0.034 ns of hold with the delay cell so the change was undone; clk_core skew 0.622 ns
L26e,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,tree builder allowed to copy clock gates,0.058,0.000,0.044,,0,62027,,,no gate copied; same result as L26d
L26f,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,clock gates held in place through the tree,0.022,0.000,0.058,,0,62027,,,clk_core skew 0.654 ns by the ECO stage; not kept
L26g,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,L26a with L26d's ECO rounds,0.043,0.000,0.045,25,0,62027,,77.17,same DEF as L26a (25a19a2e6108)
L26h,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,COEF west blockages 200 um along the pin edge,0.078,0.000,0.018,0,0,62027,,,clk_core skew 0.617 ns then 0.588 ns after two ECO rounds by the ECO stage
L26i,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,SRAM write ports on a delay cell before hold repair,0.083,0.000,0.056,0,0,62027,,77.23,clk_core skew 0.575 ns; east column routed 80.1%
L26j,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,wider COEF west blockage on the south side only,0.101,0.000,0.031,0,0,62027,,77.40,clk_core skew 0.563 ns; east column routed 80.8%
L26k,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,partial blockage over the east column (placement only),,,,319442,,62027,,,placement left the east column empty; dropped
L26l,2026-12-27,7c19128 + trial,release 3.3 with the delay line repair at 7.5 ns,L26j without the write ports' delay cells,0.019,0.000,0.045,0,0,62027,,,clk_core skew 0.565 ns; east column routed 80.7%; pairs up to 232 um (41.7 fF)
L26m,2026-12-27,777be36,release 3.3 with the delay line repair at 7.5 ns,L26j with first stages put back after repair,0.035,0.000,0.046,0,0,62027,1365537,77.59,placed 75.74% without overflow; route stage 1 track over; 0 DRC; clk_core skew 0.563 ns; largest first-stage load 10.1 fF; MTBF 1.86e15 / 1.13e11 years; east column routed 80.6% against 80% (make check-floorplan-routed fails); DEF 31a79ff039c5
F34,2026-12-27,777be36 (L26m),release 3.3 at 8.51 ns,signoff run pteropod_compact --record,0.982,0.000,0.031,0,0,62017,1365537,77.59,SIGNOFF PASS 29 checks; recovery from the core reset synchronizer into the bridge's +0.982 ns and data +1.079 ns; hold into COEF0's address; 55.88 mW; IR 0.103% / 0.141%; lines 99.47% branches 97.82%; mutants 26/30 and 15/20; record written
F35,2026-12-27,777be36 (L26m),release 3.3 at 7.5 ns,signoff run pteropod_compact_133 --record,0.100,0.000,0.031,0,0,62017,1365537,77.59,SIGNOFF PASS 29 checks; setup on BLOB0's port B read; 59.73 mW; IR 0.118% / 0.159%; mutants 26/30 and 15/20; record written
K9,2026-12-27,777be36 (L26m),release 3.3,own checks on L26m in the working build,,,,,,,,,check-floorplan; check-clocks and check-gray at both grades; make mtbf; equivalence of the placed netlist; early sign-off of the placed DEF; check-floorplan-bad and delay-keep / delay-keep-previous pass; check-floorplan-routed fails (east column 80.6% against 80%); clocks 2.101 / 0.563 ns; SRAM lag at most 0.026 ns; Gray 0.482 / 0.053 ns; MTBF 1.86e15 / 1.13e11 years
C12,2026-12-27,777be36,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,failed at sign-off's mutant check: 25 of 30 against 85% because mutant 0 was not set aside on the clone; with delay_in_line in the bench's eleventh run the same check on a clone gave 26 of 30
C13,2026-12-27,a5ccbcf,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed in 17 min 35 s under nice beside M15; mutants 27 of 30 (mutant 0 set aside on this clone) and 15 of 20
M15,2026-12-27,a5ccbcf,release 3.3 at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 3.3),0.982 / 0.100,0.000,0.031,0,0,62017,1365537,77.59,make signoff FAIL in 63 min: SIGNOFF PASS 30 checks at 8.51 and 7.5 ns with release bars and records 17/17; DEF equal to L26m (31a79ff039c5); every own check passes but check-floorplan-routed (east column 80.6% against 80%) and equivalence-previous-bad (its 40000000-step sweep decided every point; passes on the same clone with 20000000 from 60a401d); hand-off within 2.5 ps
C14,2026-12-27,4204fd4,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed in 10 min 30 s alone; mutants 27 of 30 and 15 of 20
L27a,2026-12-27,1d08dcb + trial,release 3.3 with the delay line repair at 7.5 ns,95% partial blockage over the east room for global placement alone,,,,0,,62027,1316403,75.95,placed columns 64.4/69.9/59.8/73.8/75.1%; clock tree stage stopped at 0.669 ns of skew (channel 2's gate on a late leaf); not routed
L27b,2026-12-27,1d08dcb + trial,release 3.3 with the delay line repair at 7.5 ns,clock gate of the latest pin moved up the tree while the skew falls,,,,0,0,62027,,77.39,east column routed 77.6%; ECO stage's skew 0.599 ns; a synchronizer pair 155.8 um apart after the tree stage's repair
L27c,2026-12-27,1d08dcb + trial,release 3.3 with the delay line repair at 7.5 ns,first stages put back after the tree stage's repair,,,,0,0,62027,,,own clock check 0.671 ns (fails); ECO stage undid its SRAM delay cell (hold 0.036 ns); farthest pair 28.7 um
L27d,2026-12-27,1d08dcb + trial,release 3.3 with the delay line repair at 7.5 ns,earliest read cluster's root one size weaker while the skew falls,,,,0,0,62027,,,own clock check 0.619 ns (fails); a delay cell as the root read 0.815 ns and was refused
L27e,2026-12-27,1d08dcb + trial,release 3.3 with the delay line repair at 7.5 ns,every read cluster's root weaker while the skew does not rise,0.025,0.000,0.026,0,0,62027,,,own clock check 0.583 ns; sign-off slack/clocks/electrical at 7.5 ns: setup +0.092 ns hold +0.060 ns; at 8.51 ns 54.69 mW and recovery +0.681 ns; DEF 6047630bf021
L27f,2026-12-27,9fcf6d0,release 3.3 with the delay line repair at 7.5 ns,a COEF port's own buffer weaker too while its read keeps 0.4 ns,0.056,0.000,0.060,0,0,62027,1360688,77.43,placed 75.95% without overflow; route stage 1 track over; 0 DRC; east column 75.1% placed and 77.8% routed; clk_core 2.181 / 0.552 ns; farthest synchronizer pair 26.3 um; pins as on L26m; DEF e630054850bd
F36,2026-12-27,9fcf6d0 (L27f),release 3.3 at 8.51 ns,signoff run pteropod_compact --record,0.137,0.000,0.057,0,0,62017,1360688,77.43,SIGNOFF PASS 29 checks; recovery from rst_n into lane 2's reset synchronizer +0.137 ns and data +1.071 ns; hold into COEF2's address; 54.74 mW (clock tree 13.67 mW); IR 0.094% / 0.129%; lines 99.47% branches 98.11%; mutants 27/30 and 15/20; record written
F37,2026-12-27,9fcf6d0 (L27f),release 3.3 at 7.5 ns,signoff run pteropod_compact_133 --record,0.091,0.000,0.057,0,0,62017,1360688,77.43,SIGNOFF PASS 29 checks; setup on BLOB0's port B read; 58.41 mW; IR 0.100% / 0.147%; mutants 26/30 (mutant 0 not set aside) and 15/20; record written
K10,2026-12-27,9fcf6d0 (L27f),release 3.3,own checks on L27f in a working build of the same DEF,,,,,,,,,check-floorplan and check-floorplan-routed (east column 77.8%); check-clocks check-gray check-handoff report-gates at both grades; check-handoff-bad; check-floorplan-bad; make mtbf; scan-sim-routed; gate-cover; equivalence-previous-routed and equivalence-previous-bad all pass; clocks 2.181 / 0.552 ns; SRAM lag at most 0.064 ns; Gray 0.700 / 0.254 ns; MTBF 1.88e15 / 1.14e11 years (12.5 fF); hand-off within 3.4 ps
C15,2026-12-27,e8fee24,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed in 17 min 6 s under nice beside M16; mutants 26 of 30 (mutant 0 alive on this clone) and 15 of 20
M16,2026-12-27,e8fee24,release 3.3 at 7.5 ns,make signoff RELEASE=1 from a clean clone (release 3.3),0.137 / 0.091,0.000,0.057,0,0,62017,1360688,77.43,make signoff PASS in 71 min (C15 beside it for 17 min): SIGNOFF PASS 30 checks at 8.51 and 7.5 ns with release bars and records 17/17; DEF equal to L27f (e630054850bd); every own check passes (check-floorplan-routed east column 77.8%; clocks 2.181 / 0.552 ns; MTBF 1.88e15 / 1.14e11 years; hand-off within 3.4 ps); mutants 26/30 at 8.51 ns and 27/30 at 7.5 ns
C16,2026-12-27,ecef5e2,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed (exit 0) in 14 min 27 s alone; mutants 27 of 30 (mutant 0 set aside) and 15 of 20
K11,2026-12-27,2cd3f8c,release 3.3,the routed floorplan check on L26m's and L27f's DEFs,,,,,,,,,check_floorplan.py of 2cd3f8c: L26m (31a79ff039c5 from M15) fails with exit 1 (east column 0.806 > 0.8); L27f (e630054850bd from M16) passes with exit 0 (east column 0.778; columns 0.664 0.724 0.616 0.764 0.778)
C17,2026-12-27,4b83338,release 3.3,.ci/run on a clean clone with an empty HOME,,,,,,,,,CI passed (exit 0) in 12 min 17 s alone; the floorplan check's wrong cases fail as they must
