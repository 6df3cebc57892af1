run,level,netlist,settings,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
e1,me_engine,first synthesis (12557 cells),outline 820.32 x 706.86,3_place,0.200,0.000,n/a,not run,not run,250155,60.3,engine_first_placement.rst
e1,me_engine,first synthesis (12557 cells),outline 820.32 x 706.86,4_cts,0.932,0.000,0.101,not run,not run,259664,61.9,engine_first_placement.rst
t1,me_top,first synthesis (24966 cells),engine views of e1 4_cts; stock-like adjustments,3_place,-1.198,-22.570,n/a,not run,not run,761983,79.7,top_first_global_route.rst
t1,me_top,first synthesis (24966 cells),engine views of e1 4_cts; stock-like adjustments,5_1_grt,0.493,0.000,0.100,8482,not run,n/a,81,top_first_global_route.rst
t2,me_top,first synthesis (24966 cells),top layer adjustments (Metal2 0.30 Metal3 0.30 TopMetal1 0.10),5_1_grt,0.681,0.000,0.100,1409,not run,n/a,81,top_first_global_route.rst
t3,me_top,first synthesis (24966 cells),as t2 with a 15 um row halo at the bank pin edges,5_1_grt,0.677,0.000,0.072,5623,not run,n/a,81,top_first_global_route.rst
