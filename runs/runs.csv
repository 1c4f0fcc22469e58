run,date,commit,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,record
core-p1,2026-12-23,da58829,neuron_core,placed (ideal clocks),19.9,0,25.3,15974 (global route probe),not routed,26298 (die 100.000 x 262.980),core_floorplan.rst
top-p1,2026-12-23,da58829,kasai_nc,placed on a stand-in core view (ideal clocks),32.0,0,29.6,19 (global route probe),not routed,230236 (die 230.904 x 997.110),first_placement.rst
top-p2,2026-12-23,76317be,kasai_nc,placed on core-p1's views (ideal clocks),28.6,0,29.6,not measured,not routed,254364 (die 230.904 x 1101.600),first_placement.rst
core-p2,2026-12-23,cb9e477,neuron_core,placed (ideal clocks),21.8,0,20.3,49 (global route probe),not routed,26298 (die 100.000 x 262.980),core_floorplan.rst
top-p3,2026-12-23,cb9e477,kasai_nc,placed on core-p2's views (ideal clocks),32.7,0,12.3,not measured,not routed,254364 (die 230.904 x 1101.600),first_placement.rst
core-r1,2026-12-23,c555445,neuron_core,GDS,15.8,0,9.4,0 (46 to 57 gcell edges one track over derated capacity),0,26298 (die 100.000 x 262.980),routed.rst
top-r1,2026-12-23,c555445,kasai_nc,GDS on core-r1's routed views,5.2,0,1.4,0 (82 to 186 gcell edges one track over derated capacity),0,254364 (die 230.904 x 1101.600),routed.rst
flat-r1,2026-12-23,07d8e46,kasai_nc flat with eight routed cores,flat timing (func and shift at SS and FF),-14.9,-234.7,8.2,not applicable,not applicable,254364 (die 230.904 x 1101.600),../doc/bus_plan.rst
core-r2,2026-12-23,140588c,neuron_core,GDS,18.9,0,9.2,not measured,0,26325 (die 100.000 x 263.250),signoff_whole.rst
core-r3,2026-12-23,368f4f3,neuron_core,GDS; whole sign-off PASS,10.9,0,9.9,not measured,0,26325 (die 100.000 x 263.250),signoff_whole.rst
flat-r2,2026-12-23,ec03409,kasai_nc flat with eight routed cores (layouts of 946e908),flat timing (func and shift at SS and FF),-32.8,-1488.7,8.0,not applicable,not applicable,255922 (die 230.904 x 1108.350),flat_timing.rst
flat-r3,2026-12-23,421234d,kasai_nc flat with eight routed cores,flat timing (func and shift at SS and FF),5.7,0.0,8.4,not applicable,not applicable,255922 (die 230.904 x 1108.350),flat_timing.rst
flat-r4,2026-12-23,95d627b,kasai_nc flat with eight routed cores (layouts of flat-r3; sign-off's parasitics),flat timing (func and shift at SS and FF),5.1,0.0,3.3,not applicable,not applicable,255922 (die 230.904 x 1108.350),flat_timing.rst
top-r2,2026-12-23,421234d,kasai_nc,GDS on core-r3's routed views; whole sign-off PASS,5.1,0,3.3,0 (gcell edges over derated capacity in the spine only),0,255922 (die 230.904 x 1108.350),signoff_whole.rst
top-t2,2026-12-23,ced5766 (trunk script not yet committed),kasai_nc,GDS; sign-off slack and clocks only,3.0,0,8.4,not measured,not checked,255922 (die 230.904 x 1108.350),top_clock_tree.rst
top-t4,2026-12-23,ced5766 (trunk script not yet committed),kasai_nc,GDS; sign-off slack and clocks only,-20.3,-1401,6.9,not measured,not checked,255922 (die 230.904 x 1108.350),top_clock_tree.rst
top-t5,2026-12-23,ced5766 (trunk script not yet committed),kasai_nc,GDS; sign-off slack and clocks only,-8.4,-119.2,5.2,not measured,not checked,255922 (die 230.904 x 1108.350),top_clock_tree.rst
top-t6,2026-12-23,ced5766 (trunk script not yet committed),kasai_nc,GDS; sign-off slack and clocks only,-8.9,-135.2,2.8,not measured,not checked,255922 (die 230.904 x 1108.350),top_clock_tree.rst
top-t7,2026-12-23,ced5766 (trunk script not yet committed),kasai_nc,GDS; sign-off slack and clocks only,-3.8,-23.6,2.4,not measured,not checked,255922 (die 230.904 x 1108.350),top_clock_tree.rst
top-t9,2026-12-23,a9f42aa,kasai_nc,GDS; sign-off slack and clocks and 21 other checks pass (run kasai_nc.pre),2.8,0,0.4,not measured,0 (sign-off routing),255922 (die 230.904 x 1108.350),top_clock_tree.rst
core-r4,2026-12-24,074f09b,neuron_core,GDS; whole sign-off PASS in the closing run,10.9,0,9.9,not measured,0,26325 (die 100.000 x 263.250),closing.rst
top-r3,2026-12-24,074f09b,kasai_nc,GDS on core-r4's routed views; whole sign-off PASS in the closing run,2.8,0,0.4,not measured,0,255922 (die 230.904 x 1108.350),closing.rst
flat-r5,2026-12-24,074f09b,kasai_nc flat with eight routed cores (layouts of core-r4 and top-r3; sign-off's parasitics),flat timing (func and shift at SS and FF) in the closing run,2.8,0.0,0.4,not applicable,not applicable,255922 (die 230.904 x 1108.350),closing.rst
flat-r6,2026-12-24,a818e74,kasai_nc flat with eight routed cores (layouts of core-r4 and top-r3; sign-off's parasitics),flat timing (func and shift at SS and FF) with the scan and reset wires and port net delays,2.8,0.0,0.4,not applicable,not applicable,255922 (die 230.904 x 1108.350),closing.rst
core-rel,2026-12-24,074f09b,neuron_core,whole sign-off with --release on the layout of core-r4: PASS,10.9,0,9.9,not measured,0,26325 (die 100.000 x 263.250),release.rst
top-rel,2026-12-24,074f09b,kasai_nc,whole sign-off with --release on the layout of top-r3: PASS,2.8,0,0.4,not measured,0,255922 (die 230.904 x 1108.350),release.rst
core-r5,2026-12-24,93b6acd,neuron_core,GDS; whole sign-off PASS in the second closing run (layout equal to core-r4),10.9,0,9.9,not measured,0,26325 (die 100.000 x 263.250),closing.rst
top-r4,2026-12-24,93b6acd,kasai_nc,GDS on core-r5's routed views; whole sign-off PASS in the second closing run (layout equal to top-r3),2.8,0,0.4,not measured,0,255922 (die 230.904 x 1108.350),closing.rst
flat-r7,2026-12-24,93b6acd,kasai_nc flat with eight routed cores (layouts of core-r5 and top-r4; sign-off's parasitics),flat timing (func and shift at SS and FF) in the second closing run,2.8,0.0,0.4,not applicable,not applicable,255922 (die 230.904 x 1108.350),closing.rst
top-t10,2026-12-24,2b58d1b (hold margin 6),kasai_nc,GDS; sign-off slack and clocks only,18.9,0,6.2,not measured,not checked,255922 (die 230.904 x 1108.350),top_port_paths.rst
top-t11,2026-12-24,2b58d1b (hold margin 16),kasai_nc,GDS; sign-off slack and clocks only,21.0,0,10.9,not measured,not checked,255922 (die 230.904 x 1108.350),top_port_paths.rst
top-t12,2026-12-24,49e04c3,kasai_nc,GDS; sign-off slack and clocks only,20.5,0,15.2,not measured,not checked,255922 (die 230.904 x 1108.350),top_port_paths.rst
flat-t12,2026-12-24,49e04c3,kasai_nc flat with eight routed cores (layouts of top-t12 and the unchanged core; parasitics of slack-only runs),flat timing (func and shift at SS and FF),12.9,0.0,9.9,not applicable,not applicable,255922 (die 230.904 x 1108.350),top_port_paths.rst
core-r6,2026-12-24,e895b6d,neuron_core,GDS; whole sign-off PASS in the third closing run (layout equal to core-r5),10.9,0,9.9,not measured,0,26325 (die 100.000 x 263.250),closing.rst
top-r5,2026-12-24,e895b6d,kasai_nc,GDS on core-r6's routed views; whole sign-off PASS in the third closing run (layout equal to top-t12),20.5,0,15.2,not measured,0,255922 (die 230.904 x 1108.350),closing.rst
flat-r8,2026-12-24,e895b6d,kasai_nc flat with eight routed cores (layouts of core-r6 and top-r5; sign-off's parasitics),flat timing (func and shift at SS and FF) in the third closing run,12.9,0.0,9.9,not applicable,not applicable,255922 (die 230.904 x 1108.350),closing.rst
core-q1,2026-12-25,09fe3d9 with the macro gates left at ICGx1 where placed (flow not committed),neuron_core,clock tree (flow's estimates only),1.0,0,9.2,not measured,not routed,26325 (die 100.000 x 263.250),core_power.rst
core-q2,2026-12-25,09fe3d9 with hold margin 9 ps (flow not committed),neuron_core,GDS; sign-off slack clocks electrical and power only (electrical failed: slew 0.372 ns on one enable net),13.7,0,7.6,not measured,0,26325 (die 100.000 x 263.250),core_power.rst
core-q3,2026-12-25,09fe3d9 with gates 1 um off the macros (flow not committed),neuron_core,detailed route with 2 shorts (final report stopped),not measured,not measured,not measured,not measured,2,26325 (die 100.000 x 263.250),core_power.rst
core-q4,2026-12-25,ade1cb1,neuron_core,GDS; sign-off slack clocks electrical and power only (43.5 mW),13.4,0,9.5,not measured,0,26325 (die 100.000 x 263.250),core_power.rst
top-q1,2026-12-25,09fe3d9 with the top flow of release 1.1,kasai_nc,GDS on core-q4's routed views; sign-off slack clocks and electrical only,-0.2,-0.2,-2.4,not measured,not checked,255922 (die 230.904 x 1108.350),top_core_taps.rst
top-q2,2026-12-25,ade1cb1 without the routed repair's list of barred cells,kasai_nc,GDS on core-q4's routed views; sign-off slack clocks and electrical only,7.3,0,11.7,not measured,not checked,255922 (die 230.904 x 1108.350),top_core_taps.rst
top-q3,2026-12-25,top-q2 with kept setup margin 18 ps,kasai_nc,GDS on core-q4's routed views; sign-off slack clocks and electrical only,7.3,0,11.7,not measured,not checked,255922 (die 230.904 x 1108.350),top_core_taps.rst
top-q4,2026-12-25,top-q2 with routed setup margin 26 ps,kasai_nc,GDS on core-q4's routed views (sign-off not run; the flow read the same setup as top-q2),not measured,not measured,not measured,not measured,not checked,255922 (die 230.904 x 1108.350),top_core_taps.rst
top-q5,2026-12-25,d61f160 and ade1cb1,kasai_nc,GDS on core-q4's routed views; sign-off slack clocks and electrical only,21.7,0,10.0,not measured,not checked,255922 (die 230.904 x 1108.350),top_core_taps.rst
top-q6,2026-12-25,b72c542,kasai_nc,GDS on core-q4's routed views; sign-off slack clocks and electrical only,19.0,0,15.3,not measured,not checked,255922 (die 230.904 x 1108.350),top_core_taps.rst
core-r7,2026-12-25,b72c542,neuron_core,GDS; whole sign-off PASS in the fourth closing run (layout equal to core-q4),13.4,0,9.5,not measured,0,26325 (die 100.000 x 263.250),closing.rst
top-r6,2026-12-25,b72c542,kasai_nc,GDS on core-r7's routed views; whole sign-off PASS in the fourth closing run (layout equal to top-q6),19.0,0,15.3,not measured,0,255922 (die 230.904 x 1108.350),closing.rst
flat-r9,2026-12-25,b72c542,kasai_nc flat with eight routed cores (layouts of core-r7 and top-r6; sign-off's parasitics),flat timing (func and shift at SS and FF) in the fourth closing run,13.4,0.0,9.5,not applicable,not applicable,255922 (die 230.904 x 1108.350),closing.rst
core-s1b,2026-12-25,b3507b7 with routed hold margin 10,neuron_core,GDS; sign-off slack and clocks only,16.1,0,12.1,not measured,not checked,26325 (die 100.000 x 263.250),correlation.rst
core-s2,2026-12-25,b3507b7 before its hook read the extraction for the port reference,neuron_core,GDS; sign-off slack and clocks only,17.0,0,10.5,not measured,not checked,26325 (die 100.000 x 263.250),correlation.rst
core-s3,2026-12-25,core-s2 with a tree skew bound of 20 ps,neuron_core,GDS; flow only (routed repair read -27.8 ps of setup before repair),not measured,not measured,not measured,not measured,not checked,26325 (die 100.000 x 263.250),correlation.rst
core-s4,2026-12-25,b3507b7 with delay cells allowed,neuron_core,GDS; flow only (routed repair read +20.4 / +10.2 ps),not measured,not measured,not measured,not measured,not checked,26325 (die 100.000 x 263.250),correlation.rst
top-t1,2026-12-25,b3507b7 with repair on global routes and routed hold margin 12,kasai_nc,GDS on core-s1's views; sign-off slack and clocks only,15.1,0,7.0,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-t2,2026-12-25,top-t1 with power recovery after global routing,kasai_nc,stopped in global routing (STA-0103),not measured,not measured,not measured,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-t3,2026-12-25,top-t1 without repair on global routes and routed hold margin 16,kasai_nc,GDS on core-s1's views; sign-off slack and clocks only,14.1,0,8.4,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
core-c6,2026-12-25,b3507b7,neuron_core,GDS; whole sign-off PASS (28) in a closing run stopped at the top,17.0,0,10.5,not measured,0,26325 (die 100.000 x 263.250),correlation.rst
top-c6,2026-12-25,b3507b7,kasai_nc,GDS on core-c6's views; sign-off slack in CI's dry run failed (hold at ingress),-2.4,-2.4,-12.7,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
core-u1,2026-12-25,ebd319c (settings as committed),neuron_core,GDS; flow's last reading only,14.0,0,10.5,not measured,not checked,26325 (die 100.000 x 263.250),correlation.rst
top-u1,2026-12-25,226f341 with routed margins 14 / 12 / 15,kasai_nc,GDS on core-u1's views; flow's last reading only,3.3,not measured,7.4,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-u2,2026-12-25,top-u1 with routed margins 25 / 23 / 19,kasai_nc,GDS on core-u1's views; flow's last reading only,9.5,not measured,1.0,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-u3,2026-12-25,top-u1 with the reference outside u_station0 and margins 25 / 12 / 15,kasai_nc,GDS on core-u1's views; flow's last reading only,13.6,not measured,2.3,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-u4,2026-12-25,top-u3 with hold margin 25,kasai_nc,GDS on core-u1's views; flow's last reading only,13.2,not measured,8.3,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-u5,2026-12-25,top-u4 with more rounds for hold,kasai_nc,GDS on core-u1's views; flow's last reading only,13.2,not measured,8.3,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
top-u6,2026-12-25,ebd319c (top-u5 keeping 6 ps of setup),kasai_nc,GDS on core-u1's views; flow's last reading only,10.8,not measured,12.6,not measured,not checked,255922 (die 230.904 x 1108.350),correlation.rst
core-r8,2026-12-25,ebd319c,neuron_core,GDS; whole sign-off PASS in the fifth closing run (layout equal to core-u1),14.8,0,10.5,not measured,0,26325 (die 100.000 x 263.250),closing.rst
top-r7,2026-12-25,ebd319c,kasai_nc,GDS on core-r8's routed views; whole sign-off PASS in the fifth closing run (layout equal to top-u6),10.7,0,12.6,not measured,0,255922 (die 230.904 x 1108.350),closing.rst
flat-r10,2026-12-25,ebd319c,kasai_nc flat with eight routed cores (layouts of core-r8 and top-r7; sign-off's parasitics),flat timing (func and shift at SS and FF) in the fifth closing run,10.7,0.0,10.5,not applicable,not applicable,255922 (die 230.904 x 1108.350),closing.rst
