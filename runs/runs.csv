run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,cells
01-grid-m6-straps,before 8019de1,tlsu_part (stand-in),floorplan,,,,,,,
02-standin-placement,before 8019de1,tlsu_part (stand-in),detailed placement,90.2,0.0,19.7,,,3811.4,23278
03-rtl-placement,8791757,tlsu_part,detailed placement,-48.1,-273.5,14.5,0.099,,3297.0,19611
04-tie-grouping,before 04b1b18,tlsu_part,detailed placement,36.7,0.0,15.2,,,3297.2,19646
05-floorplan-check,2345075,tlsu_part,detailed placement,-49.0,-268.4,13.7,0.099,,3295.6,19597
06-early-signoff,8791757,tlsu_part,detailed placement,-48.1,-273.5,14.5,0.099,,3297.0,19611
07-top-constraints-early,39b2db4,tlsu,synthesis,,,,,,,
08-abstract,adb7da6,tlsu_part,detailed placement,-48.1,-273.5,14.5,0.099,,3297.0,19611
09-top-floorplan,20dd9a7,tlsu,floorplan and grid,,,,,,,
10-top-placement,20dd9a7,tlsu,placement repair,-362.4,-109334.2,0.9,0.099,,12915.1,103818
11-top-placement-control-fixes,966fd64,tlsu,placement repair,-148.9,-10482.5,5.9,0.099,,13719.3,111172
12-top-route-trial,966fd64,tlsu,global route (trial),-347.1,-343512.6,,687677,,13719.3,111172
14-part-bank-select,9bf18e2,tlsu_part,detailed placement,8.4,0.0,15.9,,,3363.6,20437
15-part-route,deeb78f,tlsu_part,detailed route and fillers,24.3,0.0,7.9,0,0,3887.7,25589
20-rob-entries,1644b83,tlsu_part,synthesis,,,,,,,16141
16-part-full-signoff,deeb78f,tlsu_part,sign-off (gatesim and mutants open),63.1,0.0,8.3,0,0,3887.7,25589
13-top-buses-on-tracks,3af4185 (netlist 33b9aa0),tlsu,global route trial,57.8,0.0,1.8,9837,,8862.1,62412
17-top-clock-and-route,ed9478f (netlist 33b9aa0),tlsu,detailed route (not closed),-115.6,-39405.6,9.9,1757,38069,11775.4,94296
21-part-slew-ir (rerun before the fixes),5c547a1,tlsu_part,sign-off (slew and IR drop open),55.3,0.0,3.1,0,0,3693.5,26826
21-part-slew-ir,d947d53,tlsu_part,sign-off (passed),16.3,0.0,8.5,0,0,3599.0,25753
18-top-routed,e97bdbd (netlist 33b9aa0),tlsu,detailed route (not closed),-27.2,,-41.3,1659,6309,12001.6,94620
19-top-sixteen-slots,f6f72d9 (netlist 0d963f2),tlsu,detailed route (not closed),-136.8,,9.5,3497,15884,13419.1,102399
22-top-pin-access (b21: edge pins cleared; chain register),f13f117 (netlist 33500ab),tlsu,detailed route (not closed),-91.7,,10.6,3360,3296,,
22-top-pin-access (b23: return bus kept whole),2a0705e (netlist 33500ab),tlsu,detailed route (not closed),-47.8,,12.7,3286,2236,,
22-top-pin-access (b24: top scan chains),a9c7a5f with 2a0705e (netlist 33500ab),tlsu,detailed route (not closed),-136.0,,2.3,4378,4999,13935.7,113963
23-top-signoff,fec028e (layout of run 22 b24),tlsu,sign-off (failed),-553.8,-38180,-6.7,,49587,16446.1,113955
24-chain-through-partitions (p24b: chain in the partition),44c2e20,tlsu_part,detailed route,-0.5,,-3.1,0,0,10059.2,27052
24-chain-through-partitions (p24d: every other M6 track reserved),9675fed,tlsu_part,detailed route,-0.3,,-1.1,1306,0,10089.3,27840
24-chain-through-partitions (t24a: chain hops),f17eef9 (netlist 0615d21),tlsu,global route,-88.9,,,776,,,
24-chain-through-partitions (t24b: ports and taps),f17eef9 (netlist 0615d21),tlsu,detailed route (not closed),,,,,11949,,
24-chain-through-partitions (t24c: clock branch aligned),93988a8 (netlist 0615d21),tlsu,global route,-34.4,,,780,,,
24-chain-through-partitions (t24d: chain tracks closed),93988a8 (netlist 0615d21),tlsu,global route,-219.5,,-70.6,670,,,
24-chain-through-partitions (t24g: every other track reserved),93988a8 (netlist 0615d21),tlsu,detailed route,-76.7,,,1275,0,,
25-make-signoff (attempt 5; release run),24898a9,tlsu_part,sign-off (passed),32.4,0.0,5.8,616,0,10088.9,28111
25-make-signoff (attempt 5; release run),24898a9,tlsu,sign-off (failed),-66.6,-9829,10.1,979,0,159953.4,164340
26-top-return-repeaters (26a: repeaters in every channel),0e89ddd (with 506d03d),tlsu,sign-off --only slack and electrical,-66.5,,,979,,,
26-top-return-repeaters (26b: SLVT in the repairs),0e89ddd,tlsu,global route (stopped),-192.5,,,,,,
26-top-return-repeaters (26c: hold cells off failing paths),598d3be,tlsu,routed repair (flow's timing),-77.0,,11.1,979,0,,
27-top-routed-skew (exp1: hold cells taken back),before baa9362,tlsu,routed repair (flow's timing),-76.8,-7408,11.1,979,0,,
27-top-routed-skew (exp2: both steps with a delay estimate),before baa9362,tlsu,routed repair (flow's timing),-55.7,-1239,11.1,979,0,,
27-top-routed-skew (exp4: both steps as committed),baa9362,tlsu,routed repair (flow's timing),-39.3,-566,11.1,979,0,,
28-top-edge-abstract (28a: routed repair with both steps),144565e,tlsu,routed repair (flow's timing),-39.3,-566,11.1,979,0,,
28-top-edge-abstract (28a: sign-off --only),144565e,tlsu,final (sign-off checks with --only),-37.2,-150,10.1,979,,159953.4,163725
28-top-edge-abstract (28b: port registers kept in the window; sign-off --only),f7b9254,tlsu,final (sign-off checks with --only),-32.3,-216,10.1,979,,159953.4,163666
29-store-data-enable (run 29: ready as the line registers' data enable),591d7f0,tlsu,final (flow's timing),-107.4,-13440,11.2,1468,0,,
29-store-data-enable (run 30: count formed ahead of the ready),906a051,tlsu,final (flow's timing),-91.8,-58508,11.5,1282,0,,
31-fast-clock-gates (run 31: clock gates with a failing enable on the low-threshold cell; final layout),721ce2c,tlsu,final (flow's timing),-17.3,-90,,979,0,,
31-fast-clock-gates (run 31: sign-off --only),721ce2c,tlsu,final (sign-off checks with --only),-13.2,-28,10.1,979,,,163380
31-fast-clock-gates (run 31b: 100 ps slew limit on the output ports; dropped),426a4f6,tlsu,final (flow's timing),-34.0,-487,,979,0,,
31-fast-clock-gates (run 31c: area weighed as in the placement repair; dropped),b320623,tlsu,final (flow's timing),-17.2,-100,,979,0,,
33-fast-paths (run 32: empty build; the partition's sign-off),2156520,tlsu_part,final (sign-off),32.4,0,5.8,,,10089,
33-fast-paths (run 32: empty build; the top's routed repair as in run 31),2156520,tlsu,routed repair (flow's timing),-20.5,,11.1,979,0,,
33-fast-paths (try 2: clock buffers swapped too),73eeeff,tlsu,routed repair (flow's timing),4.0,,-16.3,979,,,
33-fast-paths (try 3: reference clock tree swapped),b63960f,tlsu,routed repair (flow's timing),-32.4,,4.2,979,,,
33-fast-paths (try 4: launching registers only),4ca84a1,tlsu,routed repair (flow's timing),-20.5,,9.7,979,,,
33-fast-paths (try 5: as meant; final layout),876eb78,tlsu,final (flow's timing),1.1,0,9.7,979,0,,
33-fast-paths (try 5: sign-off --only),876eb78,tlsu,final (sign-off checks with --only),0.1,0,9.4,979,,159953.4,163380
34-port-reset-mends (partition),a50eac5,tlsu_part,sign-off (SIGNOFF PASS),32.4,0,5.8,,0,10089,
34-port-reset-mends (34a: first form of the mends),not kept,tlsu,final (flow's timing),-115.2,-14270,5.3,,0,,
34-port-reset-mends (flow),c8c3d51,tlsu,final (flow's timing),-119.8,-2887,8.1,1368,0,,
34-port-reset-mends (sign-off --only),c8c3d51,tlsu,final (sign-off checks with --only),-103.3,-2747,8.1,1368,,159953.4,159462
34-port-reset-mends (34b: rst_core_n on the west edge),c8c3d51 and a pin move,tlsu,routed repair (flow's timing),-64.9,,5.1,1176,0,,
35-top-timing-rtl (flow),74fac3e,tlsu,final (flow's timing),-79.3,-253,5.1,2316,0,,
35-top-timing-rtl (36: tree compares and port_open copies),a062360 (reverted),tlsu,final (flow's timing),-133.5,-876,5.5,4118,0,,
37-replay-lanes (partition: empty build; whole sign-off),67348d0,tlsu_part,sign-off (SIGNOFF PASS),31.0,0,5.7,,0,10089,
37-replay-lanes (flow),67348d0,tlsu,final (flow's timing),-129.8,-3860,5.1,2128,0,,
37-replay-lanes (whole sign-off run; see the record for checks that did not end),67348d0,tlsu,final (sign-off),-112.3,-808,3.2,2128,,,156974
37-replay-lanes (second whole sign-off run from a clean clone; killed when memory ran out),67348d0,tlsu,final (sign-off),-112.3,-808,3.2,2128,,,156974
38-start-rule-ahead (flow),1bb382a,tlsu,final (flow's timing),-3.7,-10,9.3,3218,0,,
38-start-rule-ahead (sign-off checks with --only; no drc or constraint audit),1bb382a,tlsu,final (sign-off),3.9,0,9.3,3218,,,152087
39-edge-strips (partition: clean checkout; whole sign-off),6826fd0,tlsu_part,sign-off (SIGNOFF PASS),32.4,0,5.8,,0,10089,28111
39-edge-strips (flow: clean checkout),6826fd0,tlsu,final (flow's timing),-0.3,-0.3,12.0,1608,0,,
39-edge-strips (whole sign-off run; stopped at 3 h 21 min before the constraint audit ended),6826fd0,tlsu,final (sign-off),-7.4,-25,10.7,1608,,,152848
