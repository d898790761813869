run,commit,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-256,7a70f71,synthesis,58319,,,,,,537071,synthesis_1.rst
synth-320,7a70f71,synthesis,58698,,,,,,526839,synthesis_1.rst
synth-stock,7a70f71,detailed placement,44691,-2.72,-149.66,0.05,,,527834,synthesis_1.rst
place-1,uncommitted,detailed placement,58319,-0.65,-13.50,0.10,,,,placement_1.rst
place-2,7a70f71,detailed placement,58319,0.00,0.00,0.05,,,832672,placement_1.rst
scan-1,3810e91,scan stitching,,,,,,,,clock_tree_1.rst
cts-stock,3810e91,clock tree,,0.00,0.00,0.09,,,928936,clock_tree_1.rst
cts-trunk-1,3810e91,clock tree,,,,,,,,clock_tree_1.rst
grt-1,3810e91,global route,,,,,164303,,,routing_1.rst
grt-2,3810e91,global route,,,,,157752,,,routing_1.rst
grt-045,3810e91,global route,,,,,50049,,,routing_1.rst
grt-pad,29929af,global route,,0.00,0.00,0.10,not read,,,routing_1.rst
d25,1c0b44a,global route,,-0.05,,0.10,16689,,,routing_2.rst
d30,1c0b44a,global route,,-0.24,,0.10,29729,,,routing_2.rst
d35,1c0b44a,global route,,0.46,,0.10,56950,,,routing_2.rst
t30,ef44e16,global route,,0.17,,0.10,198835,,,routing_2.rst
t35,ef44e16,global route,,0.08,,0.10,218903,,,routing_2.rst
t45,ef44e16,global route,,0.08,,0.10,265126,,,routing_2.rst
cts-own-1,df91a3d,clock tree,,0.05,0.00,0.10,,,,clock_tree_2.rst
r1,df91a3d,global route,,0.05,0.00,0.10,192728,,,routing_2.rst
n25,f040624,global route,,0.08,0.00,0.09,271,,,routing_2.rst
n20,f040624,global route,,0.20,0.00,0.09,0,,,routing_2.rst
route-1,f79b716,detailed route,,-1.06,-15.30,-0.079,0,21693,,signoff_1.rst
route-2,c050281,detailed route,,,,,0,192,,routing_3.rst
route-3,c050281,global route,,0.05,,0.10,0,,,routing_3.rst
rc1,091aace,clock tree,,0.03,0.00,0.09,,,,routing_3.rst
route4,3b725c4,detailed route (lost at iteration 10),,0.05,,0.10,0,396,1083988,routing_4.rst
clk5,d5023a6,clock tree,,,,,,,,routing_4.rst
clk6,uncommitted,clock tree,,,,,,,,routing_4.rst
route5,9e88993,detailed route (first route; antenna rounds not ended),,0.02,,0.10,0,0,1084005,routing_5.rst
route5r,55c552c,detailed route (first route) and fill,,-0.227,-1.03,0.05,0,0,1089080,routing_6.rst
clk7,553716e,clock tree (trial),,,,,,,,routing_6.rst
clk8,uncommitted,clock tree (trial),,,,,,,,routing_6.rst
route6,395c649,global route,59472,0.06,0.00,0.02,0,,1076404,routing_6.rst
clk9,uncommitted,clock tree (trial),,,,,,,,routing_6.rst
route6b,44c4389,global route,59472,-0.118,-0.56,0.01,0,,1073542,routing_6.rst
route6b-r,6580f79,"detailed route, two antenna rounds, fill and GDS; whole sign-off at 78d7029",59472,-0.153,-0.32,-0.024,0,21,1077320,routing_7.rst
eco5r,e92d9fc,post-route ECO on route5r (stopped in the detailed route),,0.016,,0.10,,,,routing_7.rst
route8,defb7ea,"global route (detailed route stopped after 12 iterations, 292 violations)",,0.111,0.0,0.135,0,,,routing_8.rst
route9,6f67907,"detailed route, three antenna rounds, fill and GDS (antenna stage at 073ddd4); sign-off run not finished, slack met at sign-off",,0.341,0.0,0.070,0,0,,routing_9.rst
route10,b6306e9,"detailed route, four antenna rounds, fill and GDS (antenna stage at acf2033); whole sign-off: routing, antenna, DRC and LVS clean, electrical open (579 slew pins, 1 SRAM output)",,0.341,0.0,0.070,0,0,,routing_10.rst
eco4,0ae377b,"post-route ECO on route10 with bounded guides (a script not committed, removed after the trial) for 324 rerouted nets; detailed route stopped after 10 iterations (5,093 violations)",,,,,,,,routing_11.rst
route11,31da7aa,"global route with the slew stage at a 30% margin (no pin over, slack on the global-route estimate); detailed route stopped after 9 iterations (13,219 violations, clock-gate strip)",,0.124,,0.180,0,,,routing_11.rst
route11k,1bce5e1,"as route11 with the met1 room for the kit update (38,485 obstructions), slack on the global-route estimate; detailed route stopped after 5 iterations (15,558 violations)",,-0.049,,0.169,0,,,routing_11.rst
route12,acd30a5,"slew stage at 15% with the met1 room; first detailed route stopped after 24 iterations, the last four at 114 violations, all in the clock-gate strip",,0.081,,0.169,0,,,routing_11.rst
route13,924633f,"global route with the densest bins spread by two sites and the trunk rule after the slew stage (kit what-if -0.704 ns setup at global route); first detailed route stopped after 9 iterations (4,537 violations, the same block); spreading taken out",,0.129,,0.153,0,,,routing_12.rst
abc,3f53d27,"trial: synthesis's buffers removed at the floorplan (REMOVE_ABC_BUFFERS=1, not committed); no bin above 85% after placement, but setup -6.88 ns after placement and -1.20 ns after the tree, insertion 4.584 ns, and the global route still at 554 overflowing edges after 30 rounds; stopped",,-1.20,,0.07,554,,,routing_12.rst
route14,111d6bf,"flow from synthesis to GDS with synthesis's trees rebuilt by place; first detailed route clean in 12 iterations; sign-off (copy, not recorded): all but electrical (4 slew pins) and record pass; floorplan check stopped on a delay cell between synchronizer stages",59472,0.014,0.0,0.072,0,0,1106000,routing_13.rst
ecoT,111d6bf,"trial: kit update ECO on route14 (14,356 swaps, route converged, two antenna rounds); setup -0.814 ns on the update's extraction, 34 slew pins; no sign-off run",,-0.814,-2.346,0.073,,0,,routing_13.rst
route15,667fdee,"flow with synchronizer nets held and the slew stage at 25% with setup repair; three antenna rounds, fill and GDS; whole sign-off at c09ebd9: SIGNOFF PASS (recorded); line-clock insertion 3.594 ns and skew 0.612 ns missed",59472,0.205,0.0,0.077,0,0,1118506,routing_13.rst
eco15,c09ebd9,"kit update ECO on route15: 14,282 swaps, 154,005 cells unchanged, route converged (22.7 min), two antenna rounds; sign-off of signoff/rtoh_eco.toml: setup -0.161 ns (10 endpoints) and 8 slew pins open",,-0.161,-0.802,,,0,,routing_13.rst
eco16,cf61028,"kit update ECO on route15 with its own repairs (slew pins split or driven harder, weak drivers of rerouted nets resized, one clock buffer ahead of the read-back registers below 0 ns): setup -0.131 ns and 2 slew pins on the update's extraction; no sign-off run",,-0.131,-0.153,0.077,,0,,routing_14.rst
eco17,0ef0d19,"as eco16 with setup repair to 0.2 ns and the clock buffer below 0.25 ns: resized read-back logic came back from the route with detours; setup -1.735 ns, 26 slew and 5 capacitance pins; no sign-off run",,-1.735,-5.503,0.074,,0,,routing_14.rst
eco18,828bb32,"as eco16 with a clkbuf_2 and a clkbuf_4 ahead of the read-back registers below 0.25 ns (about 0.43 ns) and slew repair after the steps; sign-off of signoff/rtoh_eco.toml: SIGNOFF PASS rtoh_eco (recorded); line-clock insertion 3.808 ns and skew 0.654 ns missed",,0.134,0.0,0.055,0,0,1184738,routing_14.rst
