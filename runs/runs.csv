run,level,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC,area (um2),record
lane-place-1,kano_lane,63f858b,detailed placement,-92.1,-60727,not timed,not routed,not run,6349,lane_scan_enable_budget.rst
lane-place-2,kano_lane,8447f9f,detailed placement,0.0,0,not timed,not routed,not run,6349,lane_scan_enable_budget.rst
lane-place-2,kano_lane,8447f9f,clock tree,23.7,0,10.0,not routed,not run,6629,lane_scan_enable_budget.rst
lane-place-2,kano_lane,8447f9f,global route,not timed,not timed,not timed,0,not run,6917,lane_scan_enable_budget.rst
lane-place-2,kano_lane,8447f9f,detailed route (stopped),not timed,not timed,not timed,0,3,6917,lane_bank_gap.rst
lane-route-1,kano_lane,c40a5fe,GDS,8.8,0,10.0,0,0,6910,lane_bank_gap.rst
top-place-1,kano_ed,bf90282,detailed placement,-243.7,-53548,not timed,not routed,not run,81053,top_first_placement.rst
top-place-2,kano_ed,70e4a3e,detailed placement,-74.6,-8699,not timed,not routed,not run,81058,top_first_placement.rst
top-place-3,kano_ed,201e26b,detailed placement,-47.7,-981,not timed,not routed,not run,81067,top_first_placement.rst
top-cts-1,kano_ed,201e26b,global route (stopped),-21.9,-108,-27.3,0,not run,81631,top_clock_entry.rst
top-cts-2,kano_ed,8c57ce7,clock tree (stopped),-3.9,-4,-99.7,not routed,not run,81637,top_clock_entry.rst
top-cts-3,kano_ed,9156a71,clock tree,-57.3,-57,-40.5,not routed,not run,81646,top_clock_entry.rst
lane-signoff-3,kano_lane,026599f,sign-off PASS,7.9,0,5.0,0,0,6870,lane_signoff.rst
top-route-1,kano_ed,9156a71,detailed route (unfinished),-201.6,-799,-50.9,0,12813 after pass 1,82543,top_route.rst
top-early-1,kano_ed,201e26b,early sign-off of the placement,not timed,not timed,not timed,not routed,not run,81067,top_route.rst
lane-signoff-4,kano_lane,f713372,sign-off PASS,28.1,0,6.6,0,0,4001,lane_signoff.rst
top-cts-4,kano_ed,23b8bd4,clock tree (trial on lane clock tree views),-2.0,not recorded,-25.5,not routed,not run,not recorded,top_region_clock.rst
top-cts-5,kano_ed,d58b950,clock tree (trial on lane clock tree views),0.1,0,-27.3,not routed,not run,not recorded,top_region_clock.rst
top-cts-6,kano_ed,d58b950,clock tree (trial on lane clock tree views),0.1,0,-22.3,not routed,not run,not recorded,top_region_clock.rst
top-cts-7,kano_ed,5b14a5b,clock tree (trial on lane clock tree views),-0.9,-1,-9.7,not routed,not run,not recorded,top_region_clock.rst
top-route-2,kano_ed,5b14a5b,detailed route pass 2 (stopped),-0.1,-0.2,1.7,0,11029 after pass 1,not recorded,top_region_clock.rst
top-route-3,kano_ed,9054aa5,GDS (detailed route stopped after pass 7),-28.75,-65.2,passes,0,20,not recorded,top_route_3.rst
top-signoff-1,kano_ed,9054aa5,sign-off FAIL (routing faults and setup),-28.7,-35.1,passes,0,20,not recorded,top_signoff.rst
lane-signoff-5,kano_lane,cb83616,sign-off PASS,28.1,0,6.6,0,0,4001,lane_signoff.rst
top-route-4,kano_ed,a447cdc,detailed route pass 0 (stopped: lane stack M7 pads 0.858 um),-1.4,-2.3,not timed,0,not recorded,not recorded,top_route_5.rst
top-route-5,kano_ed,d0fd654,GDS (detailed route to pass 8),0.0,0,not timed,0,3,not recorded,top_route_5.rst
top-signoff-2,kano_ed,d0fd654,partial sign-off of top-route-5 (stopped in DRC; IR 5.27% on VDD),6.3,0,3.0,0,3,not recorded,top_route_5.rst
top-route-6,kano_ed,1c34f68,detailed route pass 0 (stopped: same rail fault as top-route-5),0.0,0,not timed,0,not recorded,not recorded,top_route_5.rst
top-route-7,kano_ed,7a8d459,GDS (detailed route to pass 8),0.0,0,not timed,0,1,not recorded,top_route_5.rst
top-signoff-3,kano_ed,7a8d459,sign-off FAIL (1 routing fault; hold -2.9 ps FF; 2 slew pins),5.8,0,-2.9,0,1,5027,top_signoff.rst
top-signoff-4,kano_ed,3cb47bc,sign-off FAIL (1 routing fault; 2 slew pins) after the Vt-swap ECO,5.8,0,0.2,0,1,5027,top_signoff.rst
top-route-8,kano_ed,55d0003,global route (stopped: overflow after 30 extra rounds; 7375 hold buffers at a hold margin of 20 ps),not timed,not timed,not timed,over 0,not run,not recorded,top_route_8.rst
top-route-9,kano_ed,e9b6b3c,GDS (detailed route clean at pass 4),4.0,0,not timed,0,0,not recorded,top_route_8.rst
release-1,kano_lane,c457f53,make signoff: lane layout and views then sign-off PASS (stopped before the top),28.1,0,6.6,0,0,4001,top_route_8.rst
top-eco-9,kano_ed,8db52b9,GDS after the ECO (slew and hold repair then routing again; clean at pass 4),3.3,0,not timed,0,0,not recorded,top_route_8.rst
top-signoff-5,kano_ed,8db52b9,sign-off FAIL (IR 2.48% on VSS; routing and electrical pass),3.1,0,7.1,0,0,5046,top_signoff.rst
top-place-10,kano_ed,d1c17be,detailed placement (placed setup at SS with ideal clocks; make top-timing REPORT_STAGE=3_place),-105.8,not recorded,2.7,not routed,not run,not recorded,top_route_10.rst
top-grt-10,kano_ed,d1c17be,global route,-18.7,-211.7,not timed,0,not run,not recorded,top_route_10.rst
top-route-10,kano_ed,fbaa55b,GDS (detailed route clean at pass 4),-2.7,-4.8,not timed,0,0,not recorded,top_route_10.rst
ir-base-10,kano_ed,3b54d5a,signoff --only ir on the routed database before the ECO: PASS (VDD 1.58% and VSS 1.42% at the lane pins),not timed,not timed,not timed,0,not run,not recorded,top_route_10.rst
lane-signoff-6,kano_lane,fa60c8a,sign-off PASS (29 passed) on the layout of lane-signoff-4,28.1,0,6.6,0,0,4001,top_route_10.rst
top-eco-10,kano_ed,fa60c8a,GDS after the ECO (slew repair; useful skew on 7 registers; hold repair; clean at pass 4),3.1,0,not timed,0,0,not recorded,top_route_10.rst
top-signoff-6,kano_ed,68718d7,sign-off FAIL on the first ECO round (hold -7.9 ps FF on a merger scan hop; ir only on its stale pending row),3.2,0,-7.9,0,0,5042,top_route_10.rst
top-eco-hold-10,kano_ed,c14dac1,GDS after the hold round (1 cell; clean at pass 1; report and GDS run by hand from make -n),3.1,0,not timed,0,0,not recorded,top_route_10.rst
top-signoff-7,kano_ed,7d8f6fb,sign-off PASS (29 passed),3.2,0,3.4,0,0,5042,top_route_10.rst
own-checks-7,kano_ed,7d8f6fb,make own-checks on the netlists of top-signoff-7 and lane-signoff-6: all pass (flat hold +0.1 ps FF),3.2,0,0.1,not routed here,not run,not recorded,top_route_10.rst
drc-seed-2,kano_ed,da980b1,signoff --only drc --seed 2 on the final of top-signoff-7: PASS (215 windows; 0 judged markers; 138106 stock markers),not timed,not timed,not timed,0,0,not recorded,top_route_10.rst
drc-seed-3,kano_ed,da980b1,signoff --only drc --seed 3 on the final of top-signoff-7: PASS (215 windows; 0 judged markers; 141935 stock markers),not timed,not timed,not timed,0,0,not recorded,top_route_10.rst
release-2,kano_lane,eb3682c,make signoff from a clean clone: lane layout (3841 s) and views then sign-off PASS; cut off in the top's detailed routing when the machine was shut down,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,release_1_0.rst
release-3-lane,kano_lane,08f7e6b,make signoff from a clean clone: lane layout (3803 s) and views then sign-off PASS (28 passed; lock n/a in the clone),28.1,0,6.6,0,0,4001,release_1_0.rst
release-3-top,kano_ed,08f7e6b,make signoff from a clean clone: top layout with ECO and hold round (8237 s; clean at route pass 4 and ECO pass 4) then sign-off PASS (29 passed; lock n/a in the clone),3.2,0,3.4,0,0,5042,release_1_0.rst
release-3-views,kano_ed,08f7e6b,make views and make views-check on the build of release-3: 16 of 16 within 1 ps of both sign-off runs,3.2,not timed,3.4,not routed here,not run,not recorded,release_1_0.rst
release-3-own,kano_ed,08f7e6b,make own-checks and both floorplan checks on the final netlists and databases of release-3: all pass (flat hold +0.1 ps FF),3.2,0,0.1,not routed here,not run,not recorded,release_1_0.rst
release-3-lane-release,kano_lane,08f7e6b,signoff --release on the build of release-3: PASS (28 passed),28.1,0,6.6,0,0,4001,release_1_0.rst
release-3-top-release,kano_ed,08f7e6b,signoff --release on the build of release-3: PASS (29 passed),3.2,0,3.4,0,0,5042,release_1_0.rst
lane-place-11a,kano_lane,87c181d with the 32-bit detect and early words in the work tree,detailed placement (OpenSTA at SS: ideal clocks and 5% derate),14.8,0,not timed,not routed,not run,not recorded,decoder_1_1.rst
lane-place-11b,kano_lane,87c181d with the landing queue added in the work tree,detailed placement (OpenSTA at SS: ideal clocks and 5% derate),21.0,0,not timed,not routed,not run,not recorded,decoder_1_1.rst
lane-preview-11,kano_lane,b6abe47,make lane-eco lane-views then signoff --only timing groups: slack and clocks PASS,2.2,0,6.6,0,0,7470,decoder_1_1.rst
ci-dry-10,kano_ed,2f585cf,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed (12 min),not timed,not timed,not timed,not routed,not run,not recorded,release_1_1.rst
release-4-lane,kano_lane,9063363,make signoff from a clean clone: lane layout (3103 s) and views pass; its lane sign-off FAIL on record alone (release 1.0 figures),2.2,0,6.6,0,0,7470,release_1_1.rst
release-4-top,kano_ed,9063363,make signoff from a clean clone: top layout with ECO and first hold round (5605 s) pass; its top sign-off stopped after a run of the same database missed hold by 0.9 ps,-7.6 (flow after routing),not recorded,-0.9,0,0,not recorded,release_1_1.rst
release-4-hold-2,kano_ed,c159e9b,last hold round on the release-4 build: one BUFx2 ahead of a merger scan hop's SI pin (15 min),3.2 (flow),0,5.1 (flow),0,0,not recorded,release_1_1.rst
release-4-lane-release,kano_lane,388a2de,signoff --release on the release-4 build: PASS (29 passed),2.2,0,6.6,0,0,7470,release_1_1.rst
release-4-top-record,kano_ed,c159e9b,signoff --record on the release-4 build: PASS (29 passed),0.4,0,5.1,0,0,5041,release_1_1.rst
release-4-top-release,kano_ed,70253ef,signoff --release on the release-4 build: PASS (30 passed),0.4,0,5.1,0,0,5041,release_1_1.rst
release-4-own,kano_ed,70253ef,views-check 16 of 16 within 1 ps; own checks: flat timing scan shift SLVT floorplan and 256x64 pass; four-state reset of the netlists FAIL (1645 of 6081 unknown),0.4,0,5.1,not routed here,not run,not recorded,release_1_1.rst
ci-dry-11,kano_ed,e0e2fbe,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed (15 min),not timed,not timed,not timed,not routed,not run,not recorded,release_1_1.rst
release-5-lane,kano_lane,f917f56,make signoff from a clean clone: lane layout (2759 s) and views pass; its lane sign-off FAIL on slack alone (-1.95 ps at SS; record passed); stopped in the top's detailed routing,-1.95,-3.2 (flow),5.5,0,0,7489,release_1_1.rst
release-5-lane-eco,kano_lane,b58c1d7,make signoff again in the same clone from the lane's new setup ECO (504 s: 7 cells resized; 24 nets rerouted; 0 violations) then views and sign-off PASS (29 passed; record passing),12.4,0,5.5,0,0,7489,release_1_1.rst
release-5-top,kano_ed,b58c1d7,same invocation: top layout with ECO and both hold rounds (5152 s) pass; top sign-off FAIL on electrical alone (2 slew pins at 329.2 and 320.9 ps against 320),2.2,0,5.2,0,0,5040,release_1_1.rst
release-5-own-1,kano_ed,b58c1d7,same invocation: views-check 16 of 16 within 1 ps; own checks all pass (four-state reset of the netlists 0 of 6081 unknown); lane floorplan FAIL on the pending row's 56.2% (56.3% measured),2.2,0,5.2,not routed here,not run,not recorded,release_1_1.rst
release-5-slew,kano_ed,2234ad6,last ECO round on the release-5 build: slew repair at 5% (2 buffers; 4 nets rerouted; 16 min),3.26 (flow),0,5.23 (flow),0,0,not recorded,release_1_1.rst
release-5-lane-record,kano_lane,b58c1d7,signoff --record on the release-5 build: PASS (28 passed),12.4,0,5.5,0,0,7489,release_1_1.rst
release-5-lane-release,kano_lane,306dab8,signoff --release on the release-5 build: PASS (29 passed),12.4,0,5.5,0,0,7489,release_1_1.rst
release-5-top-record,kano_ed,2234ad6,signoff --record on the release-5 build after the slew round: PASS (29 passed),3.0,0,5.2,0,0,5040,release_1_1.rst
release-5-own,kano_ed,c9ba4c8,views-check 16 of 16 within 1 ps; own checks all pass (flat setup +3.0 ps hold +5.2 ps; scan 29 chains 37339 flops; four-state reset 0 of 6081 unknown on RTL and netlists; SLVT 0%); both floorplan checks and 256x64 pass,3.0,0,5.2,not routed here,not run,not recorded,release_1_1.rst
ci-dry-13,kano_ed,ef6c3d3,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed (13 min),not timed,not timed,not timed,not routed,not run,not recorded,release_1_1.rst
release-5-top-release,kano_ed,c9ba4c8,signoff --release on the release-5 build: PASS (30 passed),3.0,0,5.2,0,0,5040,release_1_1.rst
ci-dry-14,kano_ed,ac229e5,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed (11 min),not timed,not timed,not timed,not routed,not run,not recorded,release_1_1.rst
release-6,kano_ed,81c94c4,one make signoff from an empty build folder: every step passes (lane SIGNOFF PASS 29; top SIGNOFF PASS 30; views-check 16 of 16; own checks; floorplans; 256x64) in 192 min,3.0,0,5.2,0,0,5040,release_1_1.rst
release-6-lane-release,kano_lane,81c94c4,signoff --release on the release-6 build: PASS (29 passed),12.4,0,5.5,0,0,4600,release_1_1.rst
release-6-top-release,kano_ed,81c94c4,signoff --release on the release-6 build: PASS (30 passed),3.0,0,5.2,0,0,5040,release_1_1.rst
lane-place-12,kano_lane,bb0accc (work tree before the commit),detailed placement (OpenSTA at SS: ideal clocks and 5% derate; make lane-timing REPORT_STAGE=3_place),9.8,0,not timed,not routed,not run,not recorded,release_1_2.rst
top-place-12,kano_ed,bb0accc (work tree before the commit),detailed placement against the lane's clock tree views (make top-timing REPORT_STAGE=3_place),-101.9,-5227,3.7,not routed,not run,not recorded,release_1_2.rst
lane-route-12,kano_lane,bb0accc (work tree before the commit),make lane-eco: routed -10.58 ps (TNS -41.5); ECO resized 67 cells to +18.46 ps,18.5,0,not timed,0,0,4622,release_1_2.rst
lane-record-12,kano_lane,bb0accc,signoff --record on the lane-route-12 build: PASS (28 passed),18.5,0,3.4,0,0,4622,release_1_2.rst
ci-dry-16,kano_ed,bb0accc,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,release_1_2.rst
top-route-12,kano_ed,d2951e7,make top-eco against lane-route-12's views: routed +11.06 ps (flow); after the hold rounds -0.60 ps (flow),-0.6,-0.6 (flow),3.8 (flow),0,0,5035,release_1_2.rst
top-record-12a,kano_ed,d2951e7,signoff --record on top-route-12: FAIL on slack alone (setup -2.1 ps coef_ready to the skid stage's read pointer); figures not kept,-2.1,-2.5,2.8,0,0,5035,release_1_2.rst
top-record-12,kano_ed,8ad59a0,last ECO round again with setup swaps (flow +10.00 ps); signoff --record: PASS (29 passed),8.5,0,2.8,0,0,5035,release_1_2.rst
own-checks-12,kano_ed,8ad59a0,make own-checks on the netlists of lane-record-12 and top-record-12: all pass (flat setup +8.5 ps hold +2.8 ps); both floorplan checks and 256x64 pass,8.5,0,2.8,0,0,not recorded,release_1_2.rst
views-12,kano_ed,8ad59a0,make views and make views-check on the working build: 16 of 16 within 1 ps,8.5,0,2.8,0,0,not recorded,release_1_2.rst
release-12-lane,kano_lane,8ad59a0,signoff --release on the lane-route-12 build: PASS (29 passed),18.5,0,3.4,0,0,4622,release_1_2.rst
release-12-top,kano_ed,8ad59a0,signoff --release on the top-route-12 build: PASS (30 passed),8.5,0,2.8,0,0,5035,release_1_2.rst
ci-dry-17,kano_ed,a11c175,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,release_1_2.rst
release-7,kano_ed,e8b2cb4,one make signoff from an empty build folder: every step passes (lane SIGNOFF PASS 29; top SIGNOFF PASS 30; views-check 16 of 16; own checks; floorplans; 256x64) in 255 min,8.5,0,2.8,0,0,5035,release_1_2.rst
release-7-lane-release,kano_lane,e8b2cb4,signoff --release on the release-7 build: PASS (29 passed),18.5,0,3.4,0,0,4622,release_1_2.rst
release-7-top-release,kano_ed,e8b2cb4,signoff --release on the release-7 build: PASS (30 passed),8.5,0,2.8,0,0,5035,release_1_2.rst
ci-dry-18,kano_ed,3baf18e,.ci/run in a fresh clone with an empty HOME: 18 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,release_1_2.rst
reset-beats-1,kano_ed,127c0e5,reset_sim rtl and netlist with beats by phase against the release-7 netlists: compare PASS (233 313 169 168); release 1.2 RTL FAIL,not timed,not timed,not timed,not routed,not run,not recorded,reset_beats.rst
lane-place-spares-1,kano_lane,d530916 (work tree before the commit),detailed placement with 336 spare cells in 16 clusters; lane-check-floorplan PASS (52.3%),18.9,0,not timed,not routed,not run,6915,spares.rst
lane-grid-spares-1,kano_lane,d530916 (work tree),floorplan with a 4 x 3 spare grid (stopped: FLW-0993 reach 27.3 um),not timed,not timed,not timed,not routed,not run,not recorded,spares.rst
lane-early-spares-1,kano_lane,d530916 (work tree),early sign-off of lane-place-spares-1: PARTIAL (5 passed),not timed,not timed,not timed,not routed,not run,6915,spares.rst
lane-structure-spares-1,kano_lane,d530916 (work tree),signoff --only structure and equiv on lane-place-spares-1 given as the final database: both pass,not timed,not timed,not timed,not routed,not run,6915,spares.rst
lane-cts-spares-1,kano_lane,5a3c532 (work tree),clock tree on lane-place-spares-1,3.3,0,10.0,not routed,not run,7245,spares.rst
lane-place-nospares-1,kano_lane,73e2d09 (work tree before the commit),detailed placement without spares (POST_PDN_TCL empty); lane-check-floorplan 52.0% and spares FAIL,9.8,0,not timed,not routed,not run,6864,spares.rst
top-place-spares-1,kano_ed,5a3c532 (work tree),detailed placement with spares counted in the region widths (die 426.60 um wide): DPL-0036 on five tie cells; placed after the fences change,-190.8,-10411,not timed,not routed,not run,87346,spares.rst
top-place-nospares-1,kano_ed,73e2d09 (work tree before the commit),detailed placement without spares on the release 1.2 lane views,-102.1,-5318,not timed,not routed,not run,87307,spares.rst
top-place-spares-2,kano_ed,73e2d09 (work tree before the commit),detailed placement with spares and REGION_UTILIZATION 40.3 (release 1.2 widths),-105.8,-4857,not timed,not routed,not run,87346,spares.rst
top-place-spares-3,kano_ed,73e2d09 (work tree before the commit),detailed placement with spares; top-check-floorplan PASS; scan shift of both placed netlists PASS,-105.8,-4857,not timed,not routed,not run,87346,spares.rst
top-cts-spares-1,kano_ed,82a7dc4,clock tree on top-place-spares-3 against the release 1.2 lane views,-8.1,-42.6,-15.7,not routed,not run,not recorded,spares.rst
top-cts-nospares-1,kano_ed,82a7dc4 (POST_PDN_TCL empty),clock tree on top-place-nospares-1,-8.8,-35.5,-10.5,not routed,not run,not recorded,spares.rst
eco-rules-lane,kano_lane,40e45e2,lane ECO on a copy of lane-route-12's routed database (4 threads): 2787 of 2787 clock rule marks kept; DEF as release 1.2 apart from TAPER,18.5 (flow),0,not timed,0,0,not recorded,eco_clock_rules.rst
eco-rules-top,kano_ed,55c94f5,top ECO and its three hold rounds on a copy of top-route-12's routed database (4 threads): 9145 of 9145 clock rule marks kept in each round; DEF as release 1.2 apart from TAPER,10.0 (flow),0,not timed,0,0,not recorded,eco_clock_rules.rst
eco-access-1,kano_lane,a108753,lane ECO with a V1 obstruction on a kept via's access point: no DRT-1231; the V1 short mended in pass 3,not timed,not timed,not timed,0,0,not recorded,eco_clock_rules.rst
eco-access-2,kano_lane,a108753,lane ECO with a V1 obstruction over a pin: no DRT-1231; 3 V1 shorts for 43 passes; stopped,not timed,not timed,not timed,0,3,not recorded,eco_clock_rules.rst
lane-place-13a,kano_lane,7be4793,detailed placement with four refill select copies,19.8 (window paths),0,not timed,not routed,not run,not recorded,release_1_3.rst
lane-place-13b,kano_lane,6ba4c1b,detailed placement with eight copies each with its own shifter (54.0% starting utilization),10.4,0,not timed,not routed,not run,not recorded,release_1_3.rst
lane-place-13c,kano_lane,6afb3ab,detailed placement with eight copies sharing one shifter (52.0%),15.7,0,not timed,not routed,not run,not recorded,release_1_3.rst
top-place-13a,kano_ed,7be4793,detailed placement with the output register on the release 1.2 lane views,-255.6,-55594,not timed,not routed,not run,not recorded,release_1_3.rst
top-place-13b,kano_ed,1f92be2,detailed placement with flag copies and setup repair after resizing,-2.5,-14.9,not timed,not routed,not run,not recorded,release_1_3.rst
top-place-13c,kano_ed,b71d2b7,detailed placement with setup repair at a 20 ps margin,9.3,0,not timed,not routed,not run,not recorded,release_1_3.rst
lane-route-13a,kano_lane,1dcdbb0,make lane-eco without spares (6 threads); detailed route +24.52 before the ECO,24.5,0,7.7,0,0,not recorded,release_1_3.rst
lane-signoff-13a,kano_lane,fba4421,signoff run on lane-route-13a: FAIL on record alone (28 passed),21.1,0,7.7,0,0,not recorded,release_1_3.rst
ci-dry-20,kano_ed,5e10e10,.ci/run in a fresh clone with an empty HOME: 23 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,release_1_3.rst
b13-lane,kano_lane,1bb1758 (ECO of f38b42b),make lane-eco with spares (8 threads; ECO rerun with hold pin buffers and the DRT-1231 retry),22.5,0,7.4,0,0,not recorded,release_1_3.rst
lane-record-13,kano_lane,f38b42b,signoff run --record on the b13 lane: PASS (28 passed),22.5,0,7.4,0,0,4658,release_1_3.rst
b13-top,kano_ed,9cc57c9 (ECO scripts of f38b42b),make top-eco with spares against the b13 lane views (8 threads; 14 in detailed routing); detailed route -42.63 and hold -5.87 before the ECO,-36.8,not recorded,-2.4,0,0,not recorded,release_1_3.rst
ci-dry-21,kano_ed,23efaf2,.ci/run in a fresh clone with an empty HOME: 23 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,release_1_3.rst
top-signoff-13,kano_ed,9cc57c9 (ECO of f38b42b),signoff run on b13-top: FAIL (27 passed) on slack (setup -43.3 on coef_ready; 167 endpoints) clocks (slew 82 ps at 5 pins behind useful skew buffers) and record,-43.3,-1782,5.1,0,0,5126,release_1_3.rst
lane-repair-1,kano_lane,0392727,make lane-eco lane-views (8 threads); placed -11.33 ideal; GRT +19.62; detailed route +23.26 and hold +6.15; ECO 0 Vt swaps and 3 hold pin buffers with a DRT-1231 retry,23.3,0,7.2,0,0,4840,rtl_repair.rst
lane-record-14,kano_lane,5b04c8f (build of 0392727),signoff run --record on lane-repair-1: PASS (28 passed),23.3,0,7.2,0,0,4840,rtl_repair.rst
top-repair-1,kano_ed,0392727,placed +11.98 ideal and global route +6.87 against the lane's clock tree views; detailed routing stopped in its fourth pass at 1279 violations,6.9,not recorded,-16.1,0,not run,not recorded,rtl_repair.rst
ci-dry-22,kano_ed,20a90cf,.ci/run in a fresh clone with an empty HOME: 26 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,rtl_repair.rst
ci-dry-23,kano_ed,2e33385,.ci/run in a fresh clone with an empty HOME: 22 passed 3 failed (bit reader and count decoder unit benches without the slack ports; lane mutants 25 of 30 before the pending row),not timed,not timed,not timed,not routed,not run,not recorded,bank_grants.rst
ci-dry-24,kano_ed,b1ceeda,.ci/run in a fresh clone with an empty HOME: 25 passed 0 failed in about 24 minutes beside the lane's ECO,not timed,not timed,not timed,not routed,not run,not recorded,bank_grants.rst
lane-grants-1,kano_lane,d00bd77,make lane-eco lane-views (8 threads); placed -21.82 ideal; CTS repair +20.08 / hold +10.00; GRT +16.48; detailed route -0.14 with 0 violations; ECO 2 cells resized,19.9,0,8.2,0,0,4858,bank_grants.rst
lane-record-15,kano_lane,d8d5e9e (build of d00bd77),signoff run --record on lane-grants-1: OPEN (27 passed; mutants 25 of 30 pending),19.9,0,8.2,0,0,4858,bank_grants.rst
top-grants-1,kano_ed,d00bd77,placed +13.78 ideal; CTS setup +0.72 and hold -19.08; GRT +2.58 with no overflow and hold -1.14; detailed routing (rerun from the global route database on 14 threads) 104 minutes in seven passes to 0 violations at +11.31; ECO and three rounds to +9.50 with no hold miss,9.5,0,not timed,0,0,5047,bank_grants.rst
ci-dry-25,kano_ed,3e7791c,.ci/run in a fresh clone with an empty HOME: 25 passed 0 failed in about 24 minutes beside the top's ECO,not timed,not timed,not timed,not routed,not run,not recorded,bank_grants.rst
top-record-15,kano_ed,working build of d00bd77,signoff run --record on top-grants-1: OPEN (28 passed; levels open on the lane's verdict),8.1,0,5.5,0,0,5047,bank_grants.rst
ci-dry-26,kano_ed,6adab1e,.ci/run in a fresh clone with an empty HOME: 25 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,padding_words.rst
ci-dry-27,kano_ed,7506f5a,.ci/run in a fresh clone with an empty HOME: 25 passed 0 failed; lane mutants 26 of 30 and top 26 of 30,not timed,not timed,not timed,not routed,not run,not recorded,padding_words.rst
lane-pad-1,kano_lane,7506f5a,make lane-eco lane-views (8 threads); CTS repair +20.21 / hold +10.00; GRT +19.85 with no overflow; detailed route +11.76 with 0 violations in six passes; ECO 2 cells resized,11.8,0,not timed,0,0,5011,padding_words.rst
lane-record-16,kano_lane,working build of 7506f5a,signoff run --record on lane-pad-1: PASS (28 passed),9.7,0,7.0,0,0,5011,padding_words.rst
top-record-16,kano_ed,working build of 7506f5a,signoff run --record on the top of top-grants-1 remerged with lane-pad-1: FAIL (28 passed; levels failed: no lane run has judged the lane GDS),8.1,0,5.5,0,0,5047,padding_words.rst
lane-clean-1,kano_lane,bb9b63c,make lane-eco lane-views (8 threads) from a clean build: detailed route +11.76 with 0 violations in six passes; ECO 2 hold pin buffers; the layout of lane-pad-1,11.8,0,not timed,0,0,5011,clean_build.rst
lane-signoff-17,kano_lane,working build of bb9b63c,signoff run on lane-clean-1: PASS (29 passed; record compared),9.7,0,7.0,0,0,5011,clean_build.rst
ci-dry-28,kano_ed,bb9b63c with the hold pin change of e2e3c32,.ci/run in a fresh clone with an empty HOME: 25 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,clean_build.rst
top-clean-1,kano_ed,bb9b63c,make top-eco (8 threads; 14 in detailed routing) from a clean build: GRT +4.88 with no overflow; detailed route 0 violations in seven passes at +13.57; ECO and the released rounds to +5.63 (flow),5.6,0,5.0,0,0,not recorded,clean_build.rst
top-timing-old,kano_ed,working build of bb9b63c,signoff run --only timing on top-clean-1: FAIL on slack alone (coef_ready to the read pointer),-1.9,-1.9,6.4,0,not run,not recorded,clean_build.rst
top-timing-pins,kano_ed,working build of bb9b63c,signoff run --only timing on top-clean-1 with hold pins along the path (rounds eco_hold_2n and eco_slew_n): FAIL on slack alone (coef_ready to entry_valid[1]),-2.5,-2.5,6.4,0,not run,not recorded,clean_build.rst
top-clean-2,kano_ed,e2e3c32,make -o top-final top-eco (8 threads) on the routed top of top-clean-1 with the port budgets read again in every ECO round: +16.96 and hold +5.60 in the flow with no pin buffer,17.0,0,5.6,0,0,5053,clean_build.rst
top-timing-new,kano_ed,working build of e2e3c32,signoff run --only timing on top-clean-2: PARTIAL with every timing check passed,16.9,0,6.1,0,not run,5053,clean_build.rst
top-record-17,kano_ed,working build of e2e3c32,signoff run --record on top-clean-2: PASS (29 passed; levels on lane-signoff-17),16.9,0,6.1,0,0,5053,clean_build.rst
ci-dry-29,kano_ed,e2e3c32,.ci/run in a fresh clone with an empty HOME: 25 passed 0 failed,not timed,not timed,not timed,not routed,not run,not recorded,clean_build.rst
own-checks-17,kano_ed,working build of e2e3c32,make own-checks; make views and views-check; both floorplan checks and the 256x64 check on the netlists of lane-signoff-17 and top-record-17: all pass; flat timing worst setup +16.9 and hold +6.1; views within 1 ps of sign-off,16.9,0,6.1,0,not run,not recorded,clean_build.rst
top-early-1,kano_ed,bb9b63c,make top-grt against the lane's clock tree views (6 threads): CTS repair +4.43 on coef_ready to a read pointer copy; GRT +0.32 and hold -2.10 on the read pointer; routing stopped,0.3,not recorded,-2.1,0,not run,not recorded,clean_build.rst
top-skid-trial,kano_ed,bb9b63c with a one-gate selection of coef_ready in the skid stage (not kept),make top-grt against the lane's clock tree views: CTS repair -6.50 on a read pointer copy; stopped after the clock tree,-6.5,not recorded,9.7,not routed,not run,not recorded,clean_build.rst
ct-padding-1,kano_lane,e054e16 and 51b4037,tests/column_time.sh on fourteen cases: e054e16 misses padding_short_packets (29 of 40 columns; by up to 5 cycles) and padding_geometry (7 of 120; by up to 2); 51b4037 keeps every column within its limit,not timed,not timed,not timed,not routed,not run,not recorded,short_packet_padding.rst
fn-padding-1,kano_ed,working tree of 51b4037,signoff --only lock;design;bench;coverage;mutants at both levels (PARTIAL; every check run passes); rate check; count decoder and bit reader testbenches; model self-test: all pass,not timed,not timed,not timed,not routed,not run,not recorded,short_packet_padding.rst
lane-release-8,kano_lane,51b4037,make signoff lane step (lane-eco and lane-views; 69 min): detailed routing to 0 violations; flow +17.07; ECO of five hold pin buffers,17.1,0,not timed,0,0,5055,short_packet_padding.rst
lane-signoff-18,kano_lane,51b4037 (release-8),signoff run -j 4 inside make signoff: PASS (28 passed; lock not applicable),17.1,0,7.1,0,0,5055,short_packet_padding.rst
top-release-8,kano_ed,51b4037,make signoff top step: detailed routing to 0 violations and flow +15.06; first ECO round stopped with FLW-0978 on a net that the hold repair left without wires,15.1,0,not timed,0,0,not recorded,short_packet_padding.rst
lane-eco-recheck,kano_lane,afdfde4,make -o lane-final lane-eco on a copy of the lane of release-8: odb and def byte-identical; GDS identical but for header dates,17.1,0,not timed,0,0,5055,short_packet_padding.rst
top-release-8-eco,kano_ed,afdfde4,make -o top-final top-eco resumed in release-8 (61 min; four rounds): flow setup +11.08 and hold +5.08,11.1,0,5.1,0,0,not recorded,short_packet_padding.rst
top-signoff-18,kano_ed,afdfde4 (release-8),signoff run -j 8: PASS (29 passed; levels on lane-signoff-18; lock not applicable),11.5,0,5.1,0,0,5048,short_packet_padding.rst
views-18,kano_ed,afdfde4 (release-8),make views and make views-check: 16 of 16 within 1 ps of the sign-off runs,11.5,0,5.1,0,not run,not recorded,short_packet_padding.rst
top-scan-settle-8,kano_ed,afdfde4 (release-8),make top-scan-settle: scan_en settles 2105.6 ps before a core_clk edge and 911.2 ps before an rx_clk edge (SS),not timed,not timed,not timed,0,not run,not recorded,short_packet_padding.rst
ci-dry-30,kano_ed,afdfde4,.ci/run in a fresh clone with an empty HOME (beside the top's ECO): 25 passed 0 failed in 25 min,not timed,not timed,not timed,not routed,not run,not recorded,short_packet_padding.rst
ci-dry-31,kano_ed,26f875e,.ci/run in a fresh clone with an empty HOME on an idle machine: 25 passed 0 failed in 22 min,not timed,not timed,not timed,not routed,not run,not recorded,short_packet_padding.rst
