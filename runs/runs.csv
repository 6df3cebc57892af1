run,level,netlist,settings,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
e1,me_engine,first synthesis (12557 cells),outline 820.32 x 706.86,3_place,0.200,0.000,n/a,not run,not run,250155,60.3,engine_first_placement.rst
e1,me_engine,first synthesis (12557 cells),outline 820.32 x 706.86,4_cts,0.932,0.000,0.101,not run,not run,259664,61.9,engine_first_placement.rst
t1,me_top,first synthesis (24966 cells),engine views of e1 4_cts; stock-like adjustments,3_place,-1.198,-22.570,n/a,not run,not run,761983,79.7,top_first_global_route.rst
t1,me_top,first synthesis (24966 cells),engine views of e1 4_cts; stock-like adjustments,5_1_grt,0.493,0.000,0.100,8482,not run,n/a,81,top_first_global_route.rst
t2,me_top,first synthesis (24966 cells),top layer adjustments (Metal2 0.30 Metal3 0.30 TopMetal1 0.10),5_1_grt,0.681,0.000,0.100,1409,not run,n/a,81,top_first_global_route.rst
t3,me_top,first synthesis (24966 cells),as t2 with a 15 um row halo at the bank pin edges,5_1_grt,0.677,0.000,0.072,5623,not run,n/a,81,top_first_global_route.rst
e2,me_engine,synthesis of 8cdbdbb (12783 cells),make route-engine; tree skew bound 0.2 ns; memory clock on the root net,4_cts,1.209,0.000,0.100,not run,not run,268430,63.5,engine_route.rst
e2,me_engine,synthesis of 8cdbdbb (12783 cells),make route-engine; tree skew bound 0.2 ns; memory clock on the root net,5_1_grt,1.231,0.000,0.100,0,not run,268876,63.6,engine_route.rst
e2,me_engine,synthesis of 8cdbdbb (12783 cells),make route-engine; tree skew bound 0.2 ns; memory clock on the root net,6_final,1.222,0.000,0.095,0,0,268927,63.6,engine_route.rst
e2,me_engine,synthesis of 8cdbdbb (12783 cells),sign-off me_engine-full (extracted; slow and fast),signoff,1.234,0.000,0.087,0,0,268930,78.4,engine_route.rst
e3,me_engine,synthesis of 85f676c,as e2 with a buffer on each scan output and IR fed at the top's TopMetal2 crossings,5_1_grt,1.517,0.000,0.098,0,not run,270857,63.9,engine_route.rst
e3,me_engine,synthesis of 85f676c,as e2 with a buffer on each scan output and IR fed at the top's TopMetal2 crossings,6_final,1.576,0.000,0.097,0,0 (router),270881,63.9,engine_route.rst
e3,me_engine,synthesis of 85f676c,sign-off me_engine-e3-quick (electrical ir slack clocks power),signoff,1.582,0.000,0.088,0,not run,270881,n/a,engine_route.rst
e4,me_engine,synthesis of c40bf30 (12802 cells),as e3,5_1_grt,1.025,0.000,0.100,0,not run,269672,63.7,engine_route.rst
e4,me_engine,synthesis of c40bf30 (12802 cells),as e3,6_final,1.042,0.000,0.092,0,0,269761,63.7,engine_route.rst
e4,me_engine,synthesis of c40bf30 (12802 cells),sign-off me_engine-e4-full,signoff,0.968,0.000,0.096,0,0,269760,78.4,engine_route.rst
e5,me_engine,synthesis of 5a1ec36 (12837 cells),as e4 with the memory timed by the kit's own Liberty,3_place,0.556,0.000,-0.342,not run,not run,260101,62.0,engine_route.rst
e5,me_engine,synthesis of 5a1ec36 (12837 cells),as e4 with the memory timed by the kit's own Liberty,4_cts,1.496,0.000,0.100,not run,not run,269181,63.6,engine_route.rst
e5,me_engine,synthesis of 5a1ec36 (12837 cells),as e4 with the memory timed by the kit's own Liberty,5_1_grt,1.623,0.000,0.101,0,not run,269544,63.7,engine_route.rst
e5,me_engine,synthesis of 5a1ec36 (12837 cells),as e4 with the memory timed by the kit's own Liberty,6_final,1.637,0.000,0.083,0,0 (router),269555,63.7,engine_route.rst
e5,me_engine,synthesis of 5a1ec36 (12836 cells),sign-off me_engine-e5-full (recorded),signoff,1.613,0.000,0.079,0,0,269555,78.5,engine_route.rst
t4,me_top,synthesis of f1420a1 (20399 cells),t2 settings; engine views of e1 4_cts,3_place,-1.248,-29.884,n/a,not run,not run,705571,78.7,top_global_route_closure.rst
t4,me_top,synthesis of f1420a1 (20399 cells),t2 settings; engine views of e1 4_cts,5_1_grt,0.733,0.000,0.051,1941,not run,751797,79.5,top_global_route_closure.rst
t5,me_top,synthesis of f1420a1 (20399 cells),regions for stations over the columns and bank registers at the pin edges (300 um channel),5_1_grt,not kept,not kept,not kept,12789,not run,not kept,not kept,top_global_route_closure.rst
t6,me_top,synthesis of f1420a1 (20399 cells),as t5 with a 398 um crossbar channel,5_1_grt,not kept,not kept,not kept,1890,not run,not kept,not kept,top_global_route_closure.rst
t7,me_top,synthesis of f1420a1 (20399 cells),as t6 with four TopMetal1 strap pairs a column,5_1_grt,not kept,not kept,not kept,646,not run,not kept,not kept,top_global_route_closure.rst
t8,me_top,synthesis of f1420a1 (20399 cells),as t7 with the station band in the channel's middle,3_place,-1.942,-65.020,n/a,not run,not run,704992,74.0,top_global_route_closure.rst
t8,me_top,synthesis of f1420a1 (20399 cells),as t7 with the station band in the channel's middle,5_1_grt,0.618,0.000,0.096,227,not run,750681,74.8,top_global_route_closure.rst
t9,me_top,synthesis of 85f676c (20829 cells),as t8 with setup repair at placement (make grt-top),3_place,-0.123,-0.123,n/a,not run,not run,717067,74.3,top_global_route_closure.rst
t9,me_top,synthesis of 85f676c (20829 cells),as t8 with setup repair at placement (make grt-top),5_1_grt,0.813,0.000,0.096,427,not run,766715,75.1,top_global_route_closure.rst
t10,me_top,synthesis of 85f676c (20829 cells),as t9 with Metal3 adjustment 0.20,5_1_grt,1.369,0.000,0.098,85,not run,761281,75.0,top_global_route_closure.rst
t12,me_top,synthesis of 85f676c (20829 cells),as t10 with two strap pairs a column and TopMetal1 adjustment 0,5_1_grt,1.241,0.000,0.098,30,not run,not kept,not kept,top_global_route_closure.rst
t14,me_top,synthesis of 85f676c (20829 cells),as t12 with 100 rip-up rounds and stations over the crossbar pins,5_1_grt,1.245,0.000,0.098,7,not run,not kept,not kept,top_global_route_closure.rst
t15,me_top,synthesis of 85f676c (20829 cells),as t14 with the merge's last stage in the north strip,5_1_grt,0.424,0.000,0.100,5,not run,763405,75.1,top_global_route_closure.rst
t17,me_top,synthesis of 85f676c (20829 cells),ten 4 um strap pairs a column (drop 1.15%) and a 440 um channel,3_place,-2.383,-14.530,n/a,not run,not run,not kept,72.5,top_global_route_closure.rst
t17,me_top,synthesis of 85f676c (20829 cells),ten 4 um strap pairs a column (drop 1.15%) and a 440 um channel,5_1_grt,1.308,0.000,0.096,9,not run,773339,73.4,top_global_route_closure.rst
t18,me_top,synthesis of 85f676c (20829 cells),as t17 with setup repair after detailed placement,3_place,0.870,0.000,n/a,not run,not run,723526,72.6,top_global_route_closure.rst
t18,me_top,synthesis of 85f676c (20829 cells),as t17 with setup repair after detailed placement,5_1_grt,1.254,0.000,0.100,10,not run,767620,73.3,top_global_route_closure.rst
t19,me_top,synthesis of 85f676c (20829 cells),as t18 with the bands at a share of the channel height,3_place,0.890,0.000,n/a,not run,not run,719362,72.5,top_global_route_closure.rst
t19,me_top,synthesis of 85f676c (20829 cells),as t18 with the bands at a share of the channel height,5_1_grt,0.834,0.000,0.093,3,not run,772637,73.4,top_global_route_closure.rst
t20,me_top,synthesis of 85f676c (20829 cells),as t19 with the Liberty of engine run e5 on the LEF of e1 (e5's LEF blocks TopMetal2),3_place,0.885,0.000,n/a,not run,not run,719188,72.5,top_global_route_closure.rst
t20,me_top,synthesis of 85f676c (20829 cells),as t19 with the Liberty of engine run e5 on the LEF of e1 (e5's LEF blocks TopMetal2),5_1_grt,0.984,0.000,0.100,8,not run,768437,73.3,top_global_route_closure.rst
e5,me_engine,synthesis of 5a1ec36 (12836 cells),make signoff-engine (build/signoff/me_engine; record compared),signoff,1.613,0.000,0.079,0,0,269555,78.5,engine_route.rst
e6,me_engine,synthesis of 5a1ec36 (12836 cells),as e5 with no metal fill on TopMetal2,6_final,1.638,0.000,0.082,0,0 (router),269555,63.7,engine_route.rst
e6,me_engine,synthesis of 5a1ec36 (12836 cells),sign-off me_engine-e6-full,signoff,1.613,0.000,0.079,0,0,269555,78.5,engine_route.rst
e6,me_engine,synthesis of 5a1ec36 (12836 cells),as e5 with no metal fill on TopMetal2 (d7eb39c); make signoff-engine,signoff,1.613,0.000,0.079,0,0,269555,78.5,engine_route.rst
t21,me_top,synthesis of 85f676c (20829 cells),t20 settings on the engine views of e6,5_1_grt,0.764,0.000,not kept,62,not run,not kept,not kept,top_route.rst
t22,me_top,synthesis of 85f676c (20829 cells),adjustments Metal2 to Metal5 of 0.15 0.10 0.05 0.10,5_1_grt,1.063,0.000,not kept,2,not run,not kept,not kept,top_route.rst
t22,me_top,synthesis of 85f676c (20829 cells),adjustments Metal2 to Metal5 of 0.15 0.10 0.05 0.10,6_final,0.657,0.000,0.095,2,0 (router),773294,73.4,top_route.rst
t23,me_top,synthesis of 85f676c (20829 cells),as t22 with the banks' own Liberty and repeaters above engine pins,5_1_grt,1.227,0.000,0.098,5,not run,773297,73.4,top_route.rst
t24,me_top,synthesis of 85f676c (20829 cells),as t23 with the repeaters above the bank gaps,6_final,0.809,0.000,0.099,5,0 (router),775636,73.5,top_route.rst
t24,me_top,synthesis of 85f676c (20829 cells),sign-off me_top-full (stopped; slack and electrical of t24),signoff,-0.034,n/a,n/a,5,not run,775636,n/a,top_route.rst
t25,me_top,synthesis of 85f676c (20829 cells),as t24 with ECO load limits divided by 1.12,6_final,0.787,0.000,0.099,5,0 (router),776313,73.5,top_route.rst
t25,me_top,synthesis of 85f676c (20829 cells),sign-off me_top-r5 (slack electrical clocks antenna),signoff,-0.034,n/a,n/a,5,not run,776313,n/a,top_route.rst
t26,me_top,synthesis of 85f676c (20829 cells),as t25 with the tree skew bounded at 0.3 ns,6_final,0.840,0.000,0.091,6,0 (router),774569,73.4,top_route.rst
t27,me_top,synthesis of 85f676c (20829 cells),as t26 with the ECO on wires scaled by 1.12 and a reset bypass round,6_final,0.921,0.000,0.090,6,0 (router),780985,73.6,top_route.rst
t27,me_top,synthesis of 85f676c (20829 cells),sign-off me_top-r7 (slack electrical clocks antenna; func setup met),signoff,-14.356,n/a,0.075,6,not run,780985,n/a,top_route.rst
t28,me_top,synthesis of 85f676c (20829 cells),as t27 with tree bound 0.15 ns and setup margin 0.3 ns (not kept),6_final,0.766,0.000,0.062,6,0 (router),786974,73.7,top_route.rst
t29,me_top,synthesis of 85f676c (20829 cells),as t27 with setup margin 0.3 ns and repeated bypass rounds (make route-top),5_1_grt,0.986,0.000,not kept,6,not run,not kept,not kept,top_route.rst
t29,me_top,synthesis of 85f676c (20829 cells),as t27 with setup margin 0.3 ns and repeated bypass rounds (make route-top),6_final,0.896,0.000,0.093,6,0 (router),782074,73.6,top_route.rst
e7,me_engine,synthesis of 5a1ec36 (12836 cells),as e6 with a diode beside each input,6_final,1.622,0.000,0.086,0,0 (router),270708,63.9,signoff_closure.rst
e7,me_engine,synthesis of 5a1ec36 (12836 cells),sign-off me_engine-e7,signoff,1.636,0.000,0.092,0,0,270708,n/a,signoff_closure.rst
t30,me_top,synthesis of 85f676c (20829 cells),e7 views; diodes on engine outputs; resets held in shift; hand-off DEF without regions,6_final,1.118,0.000,0.094,1,0 (router),780163,73.5,signoff_closure.rst
t31,me_top,synthesis of 85f676c (20829 cells),as t30 with the result clock gate moved up the tree,6_final,0.950,0.000,0.093,5,0 (router),779568,73.5,signoff_closure.rst
t31,me_top,synthesis of 85f676c (20829 cells),sign-off me_top-s2b-quick (slack clocks electrical antenna placement routing crossings sdc),signoff,0.279,0.000,0.065,5,not run,779570,n/a,signoff_closure.rst
t32,me_top,synthesis of 85f676c (20829 cells),as t31 with adjustments 0.10 0.10 0 0.05,6_final,1.054,0.000,0.094,1,0 (router),773617,73.4,signoff_closure.rst
t33,me_top,synthesis of 85f676c (20829 cells),as t32 with tree buffers in their sinks' regions,6_final,0.980,0.000,0.097,4,0 (router),775026,73.5,signoff_closure.rst
e8,me_engine,synthesis of 5a1ec36 (12836 cells),as e7 at 211 rows (820.32 x 805.14),6_final,1.192,0.000,0.096,0,0 (router),272178,56.2,signoff_closure.rst
e8,me_engine,synthesis of 5a1ec36 (12836 cells),sign-off build/signoff/me_engine,signoff,1.123,0.000,0.089,0,0,272178,n/a,signoff_closure.rst
t34,me_top,synthesis of 85f676c (20829 cells),as t33 on e8 views with the die 98.28 um higher,6_final,0.963,0.000,0.088,2,0 (router),780363,74.8,signoff_closure.rst
t34,me_top,synthesis of 85f676c (20829 cells),sign-off build/signoff/me_top (SIGNOFF PASS; extra DRC rules left out),signoff,0.229,0.000,0.073,2,0 (216 inside the engines set aside),780363,n/a,signoff_closure.rst
t35,me_top,synthesis of 85f676c (20829 cells),as t34 with the channel strap via stacks at two cuts a layer,6_final,1.030,0.000,0.085,0,0 (router),771122,74.6,release_closure.rst
t35,me_top,synthesis of 85f676c (20829 cells),sign-off without the whole-run checks,signoff,0.323,0.000,0.076,0,0,771122,n/a,release_closure.rst
t36,me_top,synthesis of 85f676c (20829 cells),t35 with tree cells 500 um apart; join to a fixed point with repeaters; ECO clock split,6_final,0.877,0.000,0.099,0,0 (router),783443,74.8,release_closure.rst
e9,me_engine,synthesis of 5640114 (12816 cells),as e8 with the port budgets by group,6_final,0.807,0.000,0.090,0,0 (router),270041,55.9,release_closure.rst
e9,me_engine,synthesis of 5640114 (12816 cells),sign-off build/signoff/me_engine (SIGNOFF PASS),signoff,0.789,0.000,0.092,0,0,270041,n/a,release_closure.rst
t37,me_top,synthesis of 85f676c (20829 cells),t36's flow on e9 views,signoff (slack and clocks only),n/a,n/a,-0.016,0,not run,n/a,n/a,release_closure.rst
t38,me_top,synthesis of 85f676c (20829 cells),t35 with tree cells 500 um apart and the ECO clock split on e9 views,5_1_grt,1.239,0.000,0.099,1,not run,n/a,n/a,release_closure.rst
t39,me_top,synthesis of 85f676c (20829 cells),t38 with the rail stack vias on the Metal3 and Metal5 tracks,5_1_grt,1.239,0.000,0.099,1,not run,n/a,n/a,release_closure.rst
t40,me_top,synthesis of 85f676c (20829 cells),t38 with each channel rail joined at every other strap,6_final,1.126,0.000,0.079,0,0 (router),771922,74.6,release_closure.rst
t40,me_top,synthesis of 85f676c (20829 cells),sign-off without the whole-run checks (IR drop 1.57% over 1.5%),signoff,n/a,n/a,n/a,0,not run,771922,n/a,release_closure.rst
t41,me_top,synthesis of 85f676c (20829 cells),t40 with 16 um TopMetal2 straps,6_final,0.736,0.000,0.079,0,0 (router),n/a,n/a,release_closure.rst
t42,me_top,synthesis of 85f676c (20829 cells),t38 routed with its one track left to detailed routing,6_final,0.980,0.000,0.062,1,0 (router),777684,74.7,release_closure.rst
t42,me_top,synthesis of 85f676c (20829 cells),sign-off build/signoff/me_top (SIGNOFF PASS; recording run; own flat hold -0.024 in the first release run),signoff,0.128,0.000,0.002,1,0 (196 inside the engines set aside),777684,n/a,release_closure.rst
t43,me_top,synthesis of 85f676c (20829 cells),t42 with the ECO's hold margin at 0.1 ns,6_final,1.012,0.000,0.109,1,0 (router),785477,n/a,release_closure.rst
t43,me_top,synthesis of 85f676c (20829 cells),sign-off build/signoff/me_top (SIGNOFF PASS; recording run),signoff,0.130,0.000,0.025,1,0 (196 inside the engines set aside),785477,n/a,release_closure.rst
t44,me_top,synthesis of the frozen RTL (20817 cells),engine clock branch and even trunk split on t43's placement,5_1_grt,1.102,0.000,0.094,0,not run,774306,74.7,engine_clock_branch.rst
t44,me_top,synthesis of the frozen RTL (20817 cells),engine clock branch and even trunk split on t43's placement,6_final,1.017,0.000,0.105,0,0 (router),786252,74.9,engine_clock_branch.rst
t44,me_top,synthesis of the frozen RTL (20817 cells),sign-off timing groups only; 2 engine ports over budget,signoff,0.349,0.000,0.062,0,not run,786252,n/a,engine_clock_branch.rst
t45,me_top,synthesis of the frozen RTL (20817 cells),t44 with the candidate registers and core reset synchronizer in a region over the engine row's middle,5_1_grt,1.088,0.000,0.092,0,not run,775451,74.7,engine_clock_branch.rst
t45,me_top,synthesis of the frozen RTL (20817 cells),t44 with the candidate registers and core reset synchronizer in a region over the engine row's middle,6_final,0.766,0.000,0.126,0,0 (router),798844,75.1,engine_clock_branch.rst
t45,me_top,synthesis of the frozen RTL (20817 cells),sign-off timing groups only; port skew 0.508 ns over 0.5; budget tables stopped on a tree buffer driving nothing,signoff,0.297,0.000,0.030,0,not run,798844,n/a,engine_clock_branch.rst
t46,me_top,synthesis of the frozen RTL (20817 cells),t45 with tree cells that drive nothing removed by the engine step,5_1_grt,0.813,0.000,0.096,0,not run,779751,74.8,engine_clock_branch.rst
t46,me_top,synthesis of the frozen RTL (20817 cells),t45 with tree cells that drive nothing removed by the engine step,6_final,0.479,0.000,0.134,0,0 (router),803346,75.2,engine_clock_branch.rst
t46,me_top,synthesis of the frozen RTL (20817 cells),sign-off timing groups only; port skew 0.619 ns; 6 engine ports over budget,signoff,0.221,0.000,-0.041,0,not run,803346,n/a,engine_clock_branch.rst
t46b,me_top,synthesis of the frozen RTL (20817 cells),t46 with the tree cells held to 60% of their capacitance limit; layout identical to t46,6_final,0.479,0.000,0.134,0,0 (router),803346,75.2,engine_clock_branch.rst
t47,me_top,synthesis of the frozen RTL (20817 cells),t44 laid out against the engine's budget view (flow slack against that view),5_1_grt,0.704,0.000,0.097,0,not run,774919,74.7,engine_clock_branch.rst
t47,me_top,synthesis of the frozen RTL (20817 cells),t44 laid out against the engine's budget view (flow slack against that view),6_final,0.680,0.000,0.133,0,0 (router),788694,74.9,engine_clock_branch.rst
t47,me_top,synthesis of the frozen RTL (20817 cells),sign-off timing groups only; every engine port within its budget,signoff,0.243,0.000,0.115,0,not run,788694,n/a,engine_clock_branch.rst
t47b,me_top,synthesis of the frozen RTL (20817 cells),t47 with the region of t45 (flow slack against the budget view),5_1_grt,0.400,0.000,0.089,0,not run,780346,74.8,engine_clock_branch.rst
t47b,me_top,synthesis of the frozen RTL (20817 cells),t47 with the region of t45 (flow slack against the budget view),6_final,0.488,0.000,0.107,0,0 (router),801723,75.1,engine_clock_branch.rst
t47b,me_top,synthesis of the frozen RTL (20817 cells),sign-off timing groups only; port skew 0.618 ns; budget tables stopped on a tree buffer driving nothing,signoff,0.071,0.000,0.100,0,not run,801723,n/a,engine_clock_branch.rst
t48,me_top,synthesis of the frozen RTL (20817 cells),t47 with tree cells left driving nothing by the gates' move removed (flow slack against the budget view),6_final,0.680,0.000,0.133,0,0 (router),788694,74.9,engine_clock_branch.rst
t48,me_top,synthesis of the frozen RTL (20817 cells),sign-off build/signoff/me_top (SIGNOFF PASS; recording run),signoff,0.243,0.000,0.115,0,0,788694,n/a,engine_clock_branch.rst
e9,me_engine,synthesis of 5640114 (12816 cells),release run of 1.1 from a clean clone of 7530474 (SIGNOFF PASS at the release bars; record check passed),signoff,0.789,0.000,0.092,0,0,270041,n/a,engine_clock_branch.rst
t48,me_top,synthesis of the frozen RTL (20817 cells),release run of 1.1 from a clean clone of 7530474 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t48's),signoff,0.243,0.000,0.115,0,0,788694,n/a,engine_clock_branch.rst
t49,me_top,synthesis of the frozen RTL (20817 cells),designed trunk and region drivers; gates' trees built with the regions' (flow),5_1_grt,0.613,0.000,0.097,2,not run,938562,77.3,clock_distribution.rst
t50,me_top,synthesis of the frozen RTL (20817 cells),t49 with the gates' trees built first (flow),5_1_grt,0.867,0.000,not recorded,0,not run,not recorded,not recorded,clock_distribution.rst
t51,me_top,synthesis of the frozen RTL (20817 cells),one driver for each column's gates and delay buffers to the latest group (flow),5_1_grt,0.966,0.000,not recorded,2,not run,not recorded,not recorded,clock_distribution.rst
t52,me_top,synthesis of the frozen RTL (20817 cells),gates in their regions and late gates moved to the trunk (flow),5_1_grt,1.239,0.000,0.097,1,not run,not recorded,not recorded,clock_distribution.rst
t52,me_top,synthesis of the frozen RTL (20817 cells),stopped in the ECO: 2037 hold misses on cloned tree inverters; legalization 615 sites short (flow),5_route,0.613,0.000,0.041,1,not recorded,not recorded,not recorded,clock_distribution.rst
t53,me_top,synthesis of the frozen RTL (20817 cells),t52 with a tree of buffers only; sign-off timing groups only; spread 0.715 ns,signoff,0.377,0.000,0.056,not recorded,not run,not recorded,n/a,clock_distribution.rst
t54,me_top,synthesis of the frozen RTL (20817 cells),t53 with the trim on the routed database; sign-off timing groups only; spread 0.625 ns,signoff,0.122,0.000,0.097,not recorded,not run,not recorded,n/a,clock_distribution.rst
t55,me_top,synthesis of the frozen RTL (20817 cells),root buffers and measured clock wire; sign-off timing groups only; spread 0.456 ns,signoff,0.204,0.000,0.079,not recorded,not run,not recorded,n/a,clock_distribution.rst
t56,me_top,synthesis of the frozen RTL (20817 cells),groups on column nets only; the ECO split column 1's net; sign-off not completed,6_final,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,clock_distribution.rst
t57,me_top,synthesis of the frozen RTL (20817 cells),a feeder per column; sign-off timing groups only; spread 0.276 ns,signoff,0.746,0.000,0.110,0,not run,not recorded,n/a,clock_distribution.rst
t58,me_top,synthesis of the frozen RTL (20817 cells),t57 with the trim's size changes and 70% steps; sign-off timing groups only; spread 0.322 ns,signoff,0.306,0.000,0.107,0,not run,not recorded,n/a,clock_distribution.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),channel halves on their own drivers and SRAMs trimmed to the plan (flow),5_1_grt,0.521,0.000,0.099,0,not run,811721,75.3,clock_distribution.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),channel halves on their own drivers and SRAMs trimmed to the plan (flow),6_final,0.603,0.000,0.122,0,0 (router),829738,75.6,clock_distribution.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),sign-off timing groups only; spread 0.214 ns,signoff,0.339,0.000,0.120,0,not run,829738,n/a,clock_distribution.rst
t60,me_top,synthesis of the frozen RTL (20817 cells),t59 with the region of t45; 15 tracks accepted at global route; sign-off timing groups only; spread 0.369 ns,signoff,0.292,0.000,0.114,15,not run,not recorded,n/a,clock_distribution.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),sign-off build/signoff/me_top (SIGNOFF PASS; recording run),signoff,0.339,0.000,0.120,0,0,829738,n/a,clock_distribution.rst
e9,me_engine,synthesis of 5640114 (12816 cells),release run of 1.2 from a clean clone of a689242 (SIGNOFF PASS at the release bars; record check passed),signoff,0.789,0.000,0.092,0,0,270041,n/a,clock_distribution.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),release run of 1.2 from a clean clone of a689242 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t59's),signoff,0.339,0.000,0.120,0,0,829738,n/a,clock_distribution.rst
e10,me_engine,synthesis at 7.5 ns (12762 cells),133 MHz grade; settings of e9,5_1_grt,0.304,0.000,0.101,1,not run,269446,55.8,grade_133.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),133 MHz grade; placement density 0.56,5_1_grt,0.140,0.000,0.099,0,not run,270799,56.0,grade_133.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),133 MHz grade; placement density 0.56,6_final,0.248,0.000,0.091,0,0 (router),270799,56.0,grade_133.rst
t61,me_top,synthesis at 7.5 ns (20849 cells),133 MHz grade on e11; one long-haul repeater per column; ECO stopped on 346 capacitance misses,5_1_grt,0.752,0.000,0.101,0,not run,849680,75.9,grade_133.rst
t62,me_top,synthesis at 7.5 ns (20849 cells),long-haul chains of buf_4 at 500 um at most on one trunk row at the loads' height,5_1_grt,0.785,0.000,0.099,1,not run,864681,76.2,grade_133.rst
t63,me_top,synthesis at 7.5 ns (20849 cells),trunk rows over the middle 70% of the channel (flow),6_final,0.620,0.000,0.111,0,0 (router),871164,76.3,grade_133.rst
t63,me_top,synthesis at 7.5 ns (20849 cells),sign-off timing groups only,signoff,0.122,0.000,0.111,0,not run,871164,n/a,grade_133.rst
t64,me_top,synthesis at 7.5 ns (20849 cells),first repeaters beside the register; rows clear of regions; extracted wire estimates,5_1_grt,0.067,0.000,0.097,1,not run,876094,76.3,grade_133.rst
t65,me_top,synthesis at 7.5 ns (20849 cells),first repeaters in the register's region (flow),6_final,0.678,0.000,0.039,0,0 (router),880120,76.4,grade_133.rst
t65,me_top,synthesis at 7.5 ns (20849 cells),sign-off timing groups only,signoff,0.807,0.000,0.028,0,not run,880120,n/a,grade_133.rst
t66,me_top,synthesis at 7.5 ns (20849 cells),ECO round when hold is under its margin (flow),6_final,0.675,0.000,0.114,0,0 (router),896417,76.7,grade_133.rst
t66,me_top,synthesis at 7.5 ns (20849 cells),sign-off timing groups only; clock check failed (engine references 0.106 ns apart),signoff,0.807,0.000,0.112,0,not run,896417,n/a,grade_133.rst
t67,me_top,synthesis at 7.5 ns (20849 cells),trunk rows 60 um from the channel's edges,5_1_grt,0.744,0.000,0.099,1,not run,877150,76.4,grade_133.rst
t68,me_top,synthesis at 7.5 ns (20849 cells),each net's repeaters shifted up to 120 um,5_1_grt,0.081,0.000,0.101,0,not run,881887,76.4,grade_133.rst
t68,me_top,synthesis at 7.5 ns (20849 cells),each net's repeaters shifted up to 120 um (flow),6_final,0.475,0.000,0.115,0,0 (router),900922,76.7,grade_133.rst
t68,me_top,synthesis at 7.5 ns (20849 cells),sign-off timing groups only; clock check passed,signoff,0.519,0.000,0.120,0,not run,900922,n/a,grade_133.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),sign-off build/133/signoff/me_engine (SIGNOFF PASS; recording run),signoff,0.225,0.000,0.094,0,0,270799,n/a,grade_133.rst
t68,me_top,synthesis at 7.5 ns (20849 cells),sign-off build/133/signoff/me_top (SIGNOFF PASS; recording run),signoff,0.519,0.000,0.120,0,0,900922,n/a,grade_133.rst
e9,me_engine,synthesis of 5640114 (12816 cells),release run of 1.3 from a clean clone of 495b39b (SIGNOFF PASS at the release bars; record check passed; final DEF identical),signoff,0.789,0.000,0.092,0,0,270041,n/a,grade_133.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),release run of 1.3 from a clean clone of 495b39b (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t59's),signoff,0.339,0.000,0.120,0,0,829738,n/a,grade_133.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),release run of 1.3 from a clean clone of 495b39b (SIGNOFF PASS at the release bars; record check passed; final DEF identical),signoff,0.225,0.000,0.094,0,0,270799,n/a,grade_133.rst
t68,me_top,synthesis at 7.5 ns (20849 cells),release run of 1.3 from a clean clone of 495b39b (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t68's),signoff,0.519,0.000,0.120,0,0,900922,n/a,grade_133.rst
t69,me_top,synthesis of the frozen RTL (20817 cells),tree builder without buf_8 and buf_16 (buffer list buf_1 buf_2 buf_4),5_1_grt,0.842,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t70,me_top,synthesis of the frozen RTL (20817 cells),tree builder buffer list buf_2 buf_4 buf_8,5_1_grt,0.919,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t71,me_top,synthesis of the frozen RTL (20817 cells),tree builder slew aim 0.15 ns,5_1_grt,0.906,n/a,n/a,2,not run,n/a,n/a,power_recovery.rst
t72,me_top,synthesis of the frozen RTL (20817 cells),tree builder skew bound 0.2 ns,5_1_grt,0.521,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t73,me_top,synthesis of the frozen RTL (20817 cells),every builder cell sized to a 0.15 ns slew,5_1_grt,1.173,n/a,n/a,1,not run,n/a,n/a,power_recovery.rst
t74,me_top,synthesis of the frozen RTL (20817 cells),every builder cell sized to a 0.10 ns slew,5_1_grt,1.187,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t75,me_top,synthesis of the frozen RTL (20817 cells),tree builder sink cluster buffer buf_4,5_1_grt,1.029,n/a,0.100,1,not run,818577,n/a,power_recovery.rst
t76,me_top,synthesis of the frozen RTL (20817 cells),tree builder sink cluster buffer buf_2 and tree buffer buf_8,5_1_grt,0.851,n/a,0.098,1,not run,835090,n/a,power_recovery.rst
t77,me_top,synthesis of the frozen RTL (20817 cells),leaf buffers sized to a 0.10 ns slew,5_1_grt,1.215,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t78,me_top,synthesis of the frozen RTL (20817 cells),leaf buffers sized to a 0.15 ns slew,5_1_grt,0.952,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t79,me_top,synthesis with a gate per staged beat (22165 cells),leaf buffers sized to 0.10 ns; trim taps feeders,6_final,0.606,0.000,0.130,0,not run,832042,n/a,power_recovery.rst
t80,me_top,synthesis of the frozen RTL (20817 cells),builder cells of the two lowest levels sized to 0.10 ns,5_1_grt,0.786,n/a,n/a,0,not run,n/a,n/a,power_recovery.rst
t81,me_top,synthesis with a gate per staged beat (22165 cells) at 7.5 ns,133 MHz grade as t79,3_place,n/a,n/a,n/a,not run,not run,n/a,n/a,power_recovery.rst
t82,me_top,synthesis with a gate per staged beat (22165 cells) at 7.5 ns,133 MHz grade as t79; long-haul nets by bank printed,3_place,n/a,n/a,n/a,not run,not run,n/a,n/a,power_recovery.rst
t83,me_top,synthesis with a gate per staged beat (22165 cells) at 7.5 ns,133 MHz grade; long-haul plan leaves scan hops out,5_1_grt,0.699,n/a,0.097,1,not run,882181,n/a,power_recovery.rst
t84,me_top,synthesis with a gate per staged beat (22165 cells),early gates padded; trim groups of padded gates,6_final,0.961,0.000,0.109,0,not run,841003,n/a,power_recovery.rst
t85,me_top,synthesis with a gate per staged beat (22165 cells) at 7.5 ns,133 MHz grade as t84,5_1_grt,0.721,n/a,n/a,2,not run,n/a,n/a,power_recovery.rst
t86,me_top,synthesis with a gate per staged beat (22165 cells),builder cells of the two lowest levels sized,6_final,0.933,0.000,0.109,0,not run,829542,n/a,power_recovery.rst
t87,me_top,synthesis with a gate per staged beat (22165 cells),trim splits over-limit clock nets in two,6_final,0.977,0.000,0.109,0,not run,839572,n/a,power_recovery.rst
t88,me_top,synthesis with a gate per staged beat (22165 cells),"as t87, two lowest levels sized",6_final,0.889,0.000,0.109,0,not run,828488,n/a,power_recovery.rst
t89,me_top,synthesis with a gate per staged beat (22165 cells) at 7.5 ns,133 MHz grade as t87,5_1_grt,0.721,n/a,n/a,2,not run,n/a,n/a,power_recovery.rst
t90,me_top,synthesis with the staging store (22123 cells),leaf buffers sized to 0.10 ns (buf_2 to buf_16); trim groups apart,signoff (parts),0.276,0.000,0.111,0,not run,823019,n/a,power_recovery.rst
t91,me_top,synthesis with the staging store (22123 cells),"as t90, two lowest levels sized",5_1_grt,0.301,n/a,n/a,1,not run,n/a,n/a,power_recovery.rst
t92,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t90,signoff (parts),0.385,0.000,0.109,0,not run,884538,n/a,power_recovery.rst
t93,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"133 MHz grade, two lowest levels sized",signoff (parts),0.818,0.000,0.109,0,not run,875882,n/a,power_recovery.rst
t95,me_top,synthesis with the staging store (22123 cells),leaves sized only in groups 0.2 ns before the target,5_1_grt,1.047,n/a,n/a,1,not run,n/a,n/a,power_recovery.rst
t96,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t95,signoff (parts),0.660,0.000,0.094,0,not run,904419,n/a,power_recovery.rst
t97,me_top,synthesis with the staging store (22123 cells),clock distribution of release 1.3,signoff (parts),0.217,0.000,0.127,0,not run,854359,n/a,power_recovery.rst
t98,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t97,signoff (parts),0.591,0.000,0.092,0,not run,920358,n/a,power_recovery.rst
t99,me_top,synthesis with the staging store (22123 cells),leaf buffers buf_8 or buf_16,6_final,0.777,0.000,n/a,0,not run,830730,n/a,power_recovery.rst
t100,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t99,signoff (parts),0.774,0.000,0.115,0,not run,894526,n/a,power_recovery.rst
t101,me_top,synthesis with the staging store (22123 cells),"as t99, two lowest levels",signoff (parts),0.119,0.000,0.116,0,not run,829404,n/a,power_recovery.rst
t102,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t101,6_final,0.811,0.000,n/a,0,not run,886844,n/a,power_recovery.rst
t103,me_top,synthesis with the staging store (22123 cells),"as t99; a driver of its own for a gate of 1,024 registers, from the column driver",signoff (parts),0.204,0.000,0.127,0,not run,831937,n/a,power_recovery.rst
t104,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t103,signoff (parts),0.389,0.000,0.042,0,not run,887909,n/a,power_recovery.rst
t105,me_top,synthesis with the store behind four gates,as t103 with four store gates of 512,signoff (parts),0.229,0.000,0.102,0,not run,827662,n/a,power_recovery.rst
t106,me_top,synthesis with the store behind four gates at 7.5 ns,133 MHz grade as t105,signoff (parts),0.514,0.000,0.055,0,not run,895457,n/a,power_recovery.rst
t107,me_top,synthesis with the staging store (22123 cells),"as t103, the large gate's driver from the west driver",signoff (parts),0.258,0.000,0.133,0,not run,832568,n/a,power_recovery.rst
t108,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t107,signoff (parts),0.730,0.000,0.090,0,not run,895120,n/a,power_recovery.rst
t109,me_top,synthesis with the staging store (22123 cells),as t107 with buf_4 leaves,5_1_grt,n/a,n/a,n/a,1,not run,n/a,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),as t107; trim times the DEF read back; 8 trim rounds,signoff (parts),0.228,0.000,0.127,0,not run,833056,n/a,power_recovery.rst
t113,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t112,signoff (parts),0.729,0.000,0.109,0,not run,894853,n/a,power_recovery.rst
t114,me_top,synthesis with the staging store at 7.5 ns (22385 cells),as t113; tree builder without buf_1 and buf_2,signoff (parts),0.837,0.000,0.118,0,not run,891487,n/a,power_recovery.rst
t115,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t114; groups within 0.05 ns of the target keep their leaves,6_final,n/a,n/a,n/a,0,not run,890228,n/a,power_recovery.rst
t116,me_top,synthesis with the staging store at 7.5 ns (22385 cells),133 MHz grade as t114; groups within 0.10 ns of the target keep their leaves,signoff (parts),0.505,0.000,0.115,0,not run,901203,n/a,power_recovery.rst
t117,me_top,synthesis with the staging store (22123 cells),"as t112, two lowest levels sized",6_final,n/a,n/a,n/a,0,not run,833601,n/a,power_recovery.rst
t118,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"as t116, two lowest levels sized",6_final,n/a,n/a,n/a,0,not run,895891,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),sign-off build/signoff/me_top (SIGNOFF PASS; recording run),signoff,0.228,0.000,0.127,0,0,833056,n/a,power_recovery.rst
t116,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"rebuilt from the same inputs, final DEF identical; sign-off build/133/signoff/me_top (recording run; levels failed on an engine run of the earlier RTL, every other check passed)",signoff,0.505,0.000,0.115,0,0,901203,n/a,power_recovery.rst
e9,me_engine,synthesis of 5640114 (12816 cells),sign-off in a second working tree for the record (SIGNOFF PASS; recording run; figures unchanged),signoff,0.789,0.000,0.092,0,0,270041,n/a,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),"sign-off in a second working tree for the record (SIGNOFF FAIL: that tree held no synthesis netlist of the 133 MHz engine, so size, equivalence and gate simulation could not run; every other check passed; figures unchanged)",signoff,0.225,0.000,0.094,0,0,270799,n/a,power_recovery.rst
e9,me_engine,synthesis of 5640114 (12816 cells),release run of 1.4 from a clean clone of 14bf3b0 (SIGNOFF PASS at the release bars; record check passed; final DEF identical; make handoff then failed on the hand-off's run names),signoff,0.789,0.000,0.092,0,0,270041,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),release run of 1.4 from a clean clone of 14bf3b0 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t112's; make handoff then failed on the hand-off's run names),signoff,0.228,0.000,0.127,0,0,833056,n/a,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),release run of 1.4 from a clean clone of 14bf3b0 (SIGNOFF PASS at the release bars; record check passed; final DEF identical; make handoff then failed on the hand-off's run names),signoff,0.225,0.000,0.094,0,0,270799,n/a,power_recovery.rst
t116,me_top,synthesis with the staging store at 7.5 ns (22385 cells),release run of 1.4 from a clean clone of 14bf3b0 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t116's; make handoff then failed on the hand-off's run names),signoff,0.505,0.000,0.115,0,0,901203,n/a,power_recovery.rst
e9,me_engine,synthesis of 5640114 (12816 cells),release run of 1.4 from a clean clone of 8423383 (SIGNOFF PASS at the release bars; record check passed; final DEF identical; make handoff passed),signoff,0.789,0.000,0.092,0,0,270041,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),release run of 1.4 from a clean clone of 8423383 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t112's; make handoff passed),signoff,0.228,0.000,0.127,0,0,833056,n/a,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),release run of 1.4 from a clean clone of 8423383 (SIGNOFF PASS at the release bars; record check passed; final DEF identical; make handoff passed),signoff,0.225,0.000,0.094,0,0,270799,n/a,power_recovery.rst
t116,me_top,synthesis with the staging store at 7.5 ns (22385 cells),release run of 1.4 from a clean clone of 8423383 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t116's; make handoff passed),signoff,0.505,0.000,0.115,0,0,901203,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),as t116; long-haul repeaters sg13g2_buf_2 on every stretch,3_place,0.129,0.000,-0.542,not run,not run,774371,74.7,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),as t116; long-haul repeaters sg13g2_buf_2 on every stretch,5_1_grt,0.137,0.000,0.099,0,not run,855354,76.0,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),as t116; long-haul repeaters sg13g2_buf_2 on every stretch,6_final,0.691,0.000,0.098,0,0 (router),871464,76.3,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),sign-off build/133/signoff/me_engine in a second working tree before t120's (SIGNOFF PASS),signoff,0.225,0.000,0.094,0,0,270799,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"sign-off build/133/signoff/me_top (every check passed but record, whose figures were t116's; own clock arrival, flat timing and IR split passed)",signoff,0.611,0.000,0.102,0,0,871464,n/a,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),sign-off build/133/signoff/me_engine beside t120 (SIGNOFF PASS; recording run; figures unchanged),signoff,0.225,0.000,0.094,0,0,270799,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),sign-off build/133/signoff/me_top (SIGNOFF PASS; recording run),signoff,0.611,0.000,0.102,0,0,871464,n/a,power_recovery.rst
e9,me_engine,synthesis of 5640114 (12816 cells),release run of 1.4 from a clean clone of f8a0ca8 (SIGNOFF PASS at the release bars; record check passed; final DEF identical; make handoff passed),signoff,0.789,0.000,0.092,0,0,270041,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),release run of 1.4 from a clean clone of f8a0ca8 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t112's; make handoff passed),signoff,0.228,0.000,0.127,0,0,833056,n/a,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),release run of 1.4 from a clean clone of f8a0ca8 (SIGNOFF PASS at the release bars; record check passed; final DEF identical; make handoff passed),signoff,0.225,0.000,0.094,0,0,270799,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),release run of 1.4 from a clean clone of f8a0ca8 (SIGNOFF PASS at the release bars; record check passed; final DEF identical to t120's; make handoff passed),signoff,0.611,0.000,0.102,0,0,871464,n/a,power_recovery.rst
e9,me_engine,synthesis of 5640114 (12816 cells),"signoff/me_engine_full_drc.toml --only drc (1,159 s)",drc (extra rules),n/a,n/a,n/a,n/a,"0 (862 rules)",270041,n/a,power_recovery.rst
e11,me_engine,synthesis at 7.5 ns (12762 cells),"signoff/me_engine_133_full_drc.toml --only drc (1,169 s)",drc (extra rules),n/a,n/a,n/a,n/a,"0 (862 rules)",270799,n/a,power_recovery.rst
t59,me_top,synthesis of the frozen RTL (20817 cells),"signoff/me_top_full_drc.toml --only drc (8,555 s; extra deck killed by the memory limit)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; back-end deck 4096 metal1_pin_Offgrid (report cap)",829738,n/a,power_recovery.rst
t68,me_top,synthesis at 7.5 ns (20849 cells),"signoff/me_top_133_full_drc.toml --only drc (3 h 4 min; stopped by hand; layout without engines or SRAMs)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; back-end deck 116 M2.a and 116 M2.b at the engines' north edge",900922,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),"signoff/me_top_full_drc.toml --only drc (3,046 s; extra deck killed by the memory limit)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; back-end deck 4096 metal1_pin_Offgrid (report cap)",833056,n/a,power_recovery.rst
t116,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"signoff/me_top_133_full_drc.toml --only drc (53 min; stopped by hand; layout without engines or SRAMs)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; back-end deck 116 M2.a and 116 M2.b at the engines' north edge",901203,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),"signoff/me_top_full_drc.toml --only drc on the release layout of 8423383 (1 h 35 min; killed by the memory watch)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended",833056,n/a,power_recovery.rst
t116,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"signoff/me_top_133_full_drc.toml --only drc on the release layout of 8423383 (23 min; stopped by hand for t120)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended",901203,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"signoff/me_top_133_full_drc.toml --only drc (23 min; killed by the memory watch)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended",871464,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),"signoff/me_top_full_drc.toml --only drc on the release layout of f8a0ca8 (2 h 6 min; ended when the session that ran it stopped)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; back-end deck 96 M2.a and 100 M2.b inside the engines",833056,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"signoff/me_top_133_full_drc.toml --only drc on the release layout of f8a0ca8 (2 h 6 min; ended when the session that ran it stopped)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; back-end deck 116 M2.a and 116 M2.b inside the engines",871464,n/a,power_recovery.rst
t112,me_top,synthesis with the staging store (22123 cells),"signoff/me_top_full_drc.toml --only drc on the release layout of f8a0ca8, again (4 h 47 min; stopped by hand)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; extra deck at rule Act.c (17th of 272); back-end deck 96 M2.a and 100 M2.b inside the engines",833056,n/a,power_recovery.rst
t120,me_top,synthesis with the staging store at 7.5 ns (22385 cells),"signoff/me_top_133_full_drc.toml --only drc on the release layout of f8a0ca8, again (4 h 47 min; stopped by hand)",drc (extra rules),n/a,n/a,n/a,n/a,"not ended; extra deck at rule Act.c (17th of 272); back-end deck 116 M2.a and 116 M2.b inside the engines",871464,n/a,power_recovery.rst
e12,me_engine,e9's routed netlist with the tie rule ECO (181 cells added),"ECO stage on e9's routed database: the tie term spliced at the best registers' clock gate; 1 round, 247 nets routed again",eco,0.814,n/a,0.088,n/a,0 (router),n/a,n/a,eco_tie_rule.rst
e12,me_engine,e9's routed netlist with the tie rule ECO (181 cells added),"sign-off build/eco/signoff/me_engine (SIGNOFF PASS; recording run, not at the release bars; 278 nets rerouted against 309)",signoff,0.787,0.000,0.092,0,0,271937,n/a,eco_tie_rule.rst
e13,me_engine,e11's routed netlist with the tie rule ECO (179 cells added),"ECO stage on e11's routed database; 1 round, 245 nets routed again",eco,0.253,n/a,0.094,n/a,0 (router),n/a,n/a,eco_tie_rule.rst
e13,me_engine,e11's routed netlist with the tie rule ECO (179 cells added),"sign-off build/133/eco/signoff/me_engine, twice with the same figures, the second on views written again (SIGNOFF PASS; recording runs, not at the release bars; 284 nets rerouted against 312)",signoff,0.223,0.000,0.095,0,0,272686,n/a,eco_tie_rule.rst
t121a,me_top,t112's routed netlist with the tie rule ECO: multiplexers at every changed register input (681 cells),repair on estimates added 139 and 972 buffers; extraction refused the layout,eco,n/a,n/a,n/a,n/a,3502 shorts (router),n/a,n/a,eco_tie_rule.rst
t121b,me_top,t112's routed netlist with the tie rule ECO: splices at the choice nets found by simulation (442 cells),"all new cells at one point; the frozen placement regions kept them out and legalizing moved 478 cells up to 409 um; 3 rounds, 1,384 nets routed",eco,-1.213,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t121c,me_top,"t112's routed netlist with the tie rule ECO: one group per pick, a multiplexer cell at each output (478 cells)","placement regions removed; 3 rounds, about 570 buffers, 1,221 nets routed",eco,-0.168,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t121d,me_top,t112's routed netlist with the tie rule ECO,"the layout tool's own edit steps: changed cells placed, their nets routed, routed-timing repair (stopped as too far from its target)",eco,-2.3,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t121e,me_top,t112's routed netlist with the tie rule ECO: groups at the spliced drivers,"register inputs from the nearest buffered copy; 5 to 8 rounds; +0.031 ns at the flow's extraction, -0.081 ns at sign-off's slow corner (6 endpoints)",eco,-0.081,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t122a,me_top,t120's routed netlist with the tie rule ECO: groups at the spliced drivers (898 cells added),"as t121e, 3 rounds; +0.002 ns at the flow's extraction, -0.049 ns at sign-off's slow corner (6 endpoints)",eco,-0.049,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t122b,me_top,"t120's routed netlist with the tie rule ECO, the merge's logic built for speed",as t122a; stalled after ten rounds,eco,-0.55,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t122c,me_top,t120's routed netlist with the tie rule ECO,as t122a with setup repair without buffers; stalled,eco,-1.9,n/a,n/a,n/a,n/a,n/a,n/a,eco_tie_rule.rst
t122d,me_top,t120's routed netlist with the tie rule ECO (683 cells added),"final method before limits were repaired with scan_en free; 2 rounds, 1,313 nets rerouted; recording sign-off stopped after electrical failed shift-mode capacitance (rebuffer14637/Y 335.2 fF against 300)",eco,0.412,n/a,0.092,n/a,0 (router),n/a,n/a,eco_tie_rule.rst
t121,me_top,t112's routed netlist with the tie rule ECO (638 cells added),"ECO stage on t112's routed database with e12's views: new cells moved after legalizing, slew and capacitance repaired with 15% in hand, 2 rounds (793 and 794 nets routed again)",eco,0.338,n/a,0.138,n/a,0 (router),n/a,n/a,eco_tie_rule.rst
t121,me_top,t112's routed netlist with the tie rule ECO (638 cells added),"sign-off build/eco/signoff/me_top (SIGNOFF PASS; recording run, not at the release bars; 1,118 nets rerouted against 769)",signoff,0.162,0.000,0.127,0,0,839637,n/a,eco_tie_rule.rst
t122,me_top,t120's routed netlist with the tie rule ECO (686 cells added),"ECO stage on t120's routed database with e13's views: as t121, limits repaired with scan_en free, 2 start nets repaired, 2 rounds (700 and 830 nets routed again)",eco,0.395,n/a,0.088,n/a,0 (router),n/a,n/a,eco_tie_rule.rst
t122,me_top,t120's routed netlist with the tie rule ECO (686 cells added),"sign-off build/133/eco/signoff/me_top (SIGNOFF FAIL: drc, lvs and levels, since the engine's views were written again after e13's sign-off; recording run; 1,327 nets rerouted against 854)",signoff,0.410,0.000,0.101,0,4096 metal1_pin_Offgrid (engines merged),880053,n/a,eco_tie_rule.rst
t122,me_top,t120's routed netlist with the tie rule ECO (686 cells added),"sign-off build/133/eco/signoff/me_top after e13's second sign-off (SIGNOFF PASS; recording run, not at the release bars; 1,327 nets rerouted against 854)",signoff,0.410,0.000,0.101,0,0,880053,n/a,eco_tie_rule.rst
t112,me_top,synthesis with the staging store (22123 cells),"scripts/drc/extra_rules.py: the kit's extra deck in deep mode at 4 threads on the merged GDS, 4 h limit (14,615 s; stopped at its limit)","drc (extra rules, stand-in)",n/a,n/a,n/a,n/a,not ended; 0 of 272 rules reported,833056,n/a,eco_tie_rule.rst
release15,both levels and grades,release 1.4 synthesis and the ECO logic,"release run of 1.5 from a clean clone of dcb0037 (make signoff THREADS=6, 4,695 s; SIGNOFF PASS at the release bars on all eight configurations; record checks passed; final DEFs identical to e9, t112, e11, t120, e12, t121, e13, t122; own scripts 13 of 13 on frozen and ECO layouts; make handoff passed with the check of 48ca270)",signoff,n/a,0.000,n/a,0,0,n/a,n/a,eco_tie_rule.rst
