run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_place_1,2026-12-21,b6740dd+worktree,slic_tile (9 units),placement,-89.3,-29254.7,3.1,0,n/a,5774.4,47385
tile_place_2,2026-12-21,8f18291+worktree,slic_tile (9 units),placement,-156.8,-6621.4,3.1,0,n/a,5613.7,46974
tile_synth_units,2026-12-21,57a743b+worktree,slic_tile (9 units),synthesis,n/a,n/a,n/a,n/a,n/a,5475.5,42539
tile_synth_units,2026-12-21,57a743b+worktree,slic_tile (5 units),synthesis,n/a,n/a,n/a,n/a,n/a,4063.4,30880
tile_place_3,2026-12-21,57a743b+worktree,slic_tile (5 units),placement,24.0,0.0,3.2,0,n/a,4019.6,30154
engine_place_1,2026-12-21,ee2e057+worktree,slic_engine,placement,-834.8,-5085.6,-15.9,192697,n/a,7870.0,52440
engine_place_2,2026-12-21,3d4b42c+worktree,slic_engine,placement,-692.3,-3401.7,-15.6,231499,n/a,7794.6,51922
engine_spine140,2026-12-21,3d4b42c+worktree,slic_engine (140 um spine),placement,-799.5,-3552.9,-19.4,855,n/a,7817.8,51650
tile_cts_trial,2026-12-21,57a743b+worktree,slic_tile (5 units),clock tree (trial),0.5,n/a,3.5,n/a,n/a,n/a,n/a
tile_scan_1 (run 1),2026-12-21,dbabd39+worktree,slic_tile (5 units),clock tree (stopped in global route),-27.5,n/a,n/a,188,n/a,n/a,31366
tile_scan_1 (run 2),2026-12-21,9735db7,slic_tile (5 units),global route,-0.7,-1.3,7.9,0,n/a,4736.6,34958
engine_trial_1,2026-12-21,9735db7,slic_engine (placed tile views),placement,-527.8,-4265336.8,-10.5,3036,n/a,9031.1,52642
tile_route_1,2026-12-21,9735db7,slic_tile (5 units),GDS and sign-off,3.6,n/a,-0.3,0,0,4907.3,34958
tile_route_2,2026-12-21,1b86eb4,slic_tile (5 units),GDS and sign-off,-3.0,-3.0,0.8,0,0,4873.1,34506
engine_cts_1,2026-12-21,1b86eb4,slic_engine,clock tree (failed in hold repair),-128.4,-624.8,-55.6,n/a,n/a,9385.2,64047
engine_cts_1 (placed global route),2026-12-21,1b86eb4,slic_engine,placement,-128.4,-624.8,-55.6,238,n/a,9058.5,52844
tile_eco_1,2026-12-22,239d01b,slic_tile (5 units),GDS and sign-off (SIGNOFF PASS),7.1,0.0,0.8,0,0,4873.1,34506
engine_cts_2 (run 3),2026-12-22,e0245d3,slic_engine,clock tree,-161.5,-8595.4,-113.8,n/a,n/a,n/a,n/a
engine_cts_2 (run 4),2026-12-22,9df0256,slic_engine,clock tree,-142.4,-408.2,3.2,n/a,n/a,10595.5,63546
engine_cts_2 (global route),2026-12-22,9df0256,slic_engine,global route (repair stopped),-83.6,-454.8,-195.3,0,n/a,n/a,n/a
engine_route_1 (40 ps margin),2026-12-22,348d5de,slic_engine,clock tree (failed: RSZ-0060 in hold repair),n/a,n/a,n/a,n/a,n/a,n/a,n/a
engine_route_1 (30 ps margin),2026-12-22,7b24590,slic_engine,clock tree,-142.4,n/a,-95.2,n/a,n/a,n/a,n/a
engine_route_1 (global route),2026-12-22,7b24590,slic_engine,global route (hold repair stopped),-181.4,n/a,-348.3,0,n/a,n/a,n/a
engine_route_2,2026-12-22,ca11ccd,slic_engine,GDS and sign-off (stopped before drc),-104.6,-11201.6,-223.0,0,3,91739.1,87922
tile_eco_1 (rebuilt),2026-12-22,ca11ccd,slic_tile (5 units),GDS and sign-off (SIGNOFF PASS),7.1,0.0,0.8,0,0,4873.1,34506
engine_route_3,2026-12-22,8c73000 (flow inputs),slic_engine,GDS and whole sign-off in four parts (repeats engine_route_2),-104.6,-11201.6,-223.0,0,3,91739.1,87922
engine_rebalance_probe,2026-12-22,b68ccd9,slic_engine,global route (probe: rebalance and hold chains),-182.9,n/a,-67.1,n/a,n/a,n/a,n/a
engine_rebalance_probe (setup repair),2026-12-22,b68ccd9,slic_engine,global route (probe: then setup repair),-135.9,-855.8,-67.2,n/a,n/a,n/a,n/a
engine_grt_4,2026-12-23,30b58be,slic_engine,global route (stopped after setup repair; not routed),-359.1,-6728.8,-104.6,0,n/a,n/a,n/a
engine_grt_4 (probe: gated branches left alone),2026-12-23,718c8d8,slic_engine,global route (probe: rebalance and hold chains),-416.5,n/a,-235.9,0,n/a,n/a,n/a
engine_cts_5 (clock gate clones; reverted),2026-12-23,5b3b2b1,slic_engine,clock tree (setup repair; stopped in hold repair),-201.3,-23999.1,n/a,n/a,n/a,n/a,n/a
tile_route_3,2026-12-23,8a4803c,slic_tile (5 units; one gate level),GDS and sign-off (SIGNOFF PASS),9.6,0.0,6.4,0,0,n/a,n/a
engine_cts_6,2026-12-23,123b4c1 (RTL 60cbee2),slic_engine (tile views after the tree),global route (setup repair not finished; not routed),-212.0,n/a,-139.8,0,n/a,n/a,n/a
engine_cts_7,2026-12-23,3fcab85 (RTL 60cbee2),slic_engine (routed tile's views),clock tree (setup +0.039 ps; 87 hold buffers),0.039,n/a,-44.6,n/a,n/a,n/a,n/a
engine_grt_7,2026-12-23,3fcab85 (RTL 60cbee2),slic_engine (routed tile's views),global route (stopped in setup repair after 1420 moves; not routed),-171.7,-14228.7,-155.3,0,n/a,n/a,n/a
engine_grt_8,2026-12-23,ceda811 (RTL 60cbee2),slic_engine (routed tile's views),global route (stopped in setup repair after 2586 moves; not routed),-296.6,-11055.7,-130.9,0,n/a,n/a,n/a
engine_grt_9 (global route),2026-12-23,281765c,slic_engine (routed tile's views),global route (bounded setup repair),-99.7,n/a,-168.7,0,n/a,n/a,n/a
engine_grt_9 (routed),2026-12-23,281765c,slic_engine (routed tile's views),GDS (timing checks of sign-off only),-117.2,-3838.0,-132.1,0,3,91063.6,77250
engine_eco_9,2026-12-24,3dd7203 with the naming fix of the next commit,slic_engine (routed tile's views),ECO to GDS and sign-off,-101.7,-1728.4,-111.1,0,3,91155.3,78225
engine_grt_10,2026-12-24,f06aad3,slic_engine (routed tile's views),global route (not routed),-127.0,n/a,-59.0,0,n/a,n/a,n/a
engine_grt_10 (routed),2026-12-24,f06aad3,slic_engine (routed tile's views),final report (no ECO),-114.5,-3403.3,-64.8,0,3,n/a,n/a
release_1_0 (global route),2026-12-24,9afb7aa,slic_engine (routed tile's views with input slew limit),global route (bounded setup repair),-719.1,n/a,-26.2,0,n/a,n/a,n/a
release_1_0 (routed),2026-12-24,9afb7aa,slic_engine (routed tile's views with input slew limit),GDS before ECO (sign-off slack check),-781.9,-32920.0,-32.9,0,3,n/a,n/a
probe early run register,2026-12-24,9afb7aa with the run register clocked early,slic_engine (release run's placement),global route (stopped on 14 overflows),n/a,n/a,n/a,14,n/a,n/a,n/a
probe tiles closed,2026-12-24,9afb7aa with tiles closed to global routing and 100 um wire split,slic_engine (release run's placement),global route (stopped on 34 overflows),n/a,n/a,n/a,34,n/a,n/a,n/a
probe critical nets,2026-12-24,70ead95,slic_engine (release run's tree),first global route (same routes as the release run),n/a,n/a,n/a,0,n/a,n/a,n/a
probe release derating,2026-12-24,9afb7aa (scratch script),slic_engine (release run's tree),first global route before repair,-871.2,n/a,-104.2,0,n/a,n/a,n/a
probe less derating,2026-12-24,9afb7aa (scratch script),slic_engine (release run's tree),first global route before repair,-727.3,n/a,-104.4,0,n/a,n/a,n/a
probe tiles closed 5 um,2026-12-24,9afb7aa (scratch script),slic_engine (release run's tree),first global route before repair,-145.5,n/a,-93.8,0,n/a,n/a,n/a
probe ECO locked,2026-12-24,0b6b860 and 7ece20c,slic_engine (release run's routed database),ECO (stopped at DRT-1231 in detailed route),-753.1,n/a,n/a,n/a,n/a,n/a,n/a
probe ECO repairs,2026-12-24,923c467 (branch of 9afb7aa),slic_engine (release run's routed database),ECO after setup repair,-584.8,n/a,-62.9,n/a,n/a,n/a,n/a
engine route 4,2026-12-24,1420bc5 (branch of 9afb7aa),slic_engine,detailed route before the ECO,-125.0,n/a,-31.0,0,11,n/a,n/a
engine route 4 ECO,2026-12-24,1420bc5 (branch of 9afb7aa),slic_engine,ECO edits (detailed route stopped),0.2,n/a,n/a,n/a,n/a,n/a,n/a
release run 2,2026-12-24,21377c3 (ECO 3a0bf85),slic_engine,detailed route before the ECO (sign-off --only),-68.2,n/a,-17.2,0,2,n/a,n/a
probe of 20bc73c (engine_route_5),2026-12-24,20bc73c (working tree),slic_engine,detailed route then swap-only ECO (sign-off --only),-20.6,-95.7,-17.6,0,15,n/a,68868
release run 3 (first start),2026-12-25,dbfaf3b,slic_engine,global route after hold chains at the instance origin,-976.5,n/a,n/a,0,n/a,n/a,n/a
release run 3 (second start),2026-12-25,012c8ae (pulled to da70ca7),slic_engine,end of global route (OpenROAD estimate),-59.7,n/a,2.2,0,n/a,n/a,n/a
release run 4,2026-12-25,da70ca7,slic_tile,sign-off of the ECO database,9.6,0.0,6.4,0,0,4824.2,32797
release run 4,2026-12-25,da70ca7,slic_engine,sign-off of the ECO database,-57.7,-167.9,5.0,0,0,11900,79449
