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
