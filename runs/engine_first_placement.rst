..
   ------------------------------------------------------------------
   engine_first_placement.rst
   Engine outline and first placement, run e1
   ------------------------------------------------------------------

Engine outline and first placement (run e1)
===========================================

1 Outline
---------

The engine is 820.32 um wide, so that a 784.48 um bank sits over each
engine column at the top's 860 um pitch. Its first synthesis (12,557
cells) holds 202,250 um2 of standard cells without synthesis buffers and
93,181 um2 of reference memory. At 52% of the core this gives 568,135 um2,
which is 185 rows over the 814.56 um core width. The outline is therefore
820.32 x 706.86 um with a core of 814.56 x 699.30 um (51.9%).

The memory lies along the south edge in MX, so that its pins face north
to the logic, with a 10 um halo. All 328 signal pins sit on the north
edge on Metal4 at a 2.34 um pitch, grouped west to east as status,
candidates, requests, phase, clock, reset and scan, returns, results and
configuration. The grid is Metal1 rails under TopMetal1 straps (the
engine's supply pins), with Metal5 stripes over the memory crossing its
Metal4 supply pins.

2 Results
---------

The run used the functional constraints of the engine (8.474 ns, 0.25 ns
setup uncertainty, 5% derate on cells and wires) with every flop swapped
for a scan flop and two chains stitched by location. Figures below are
at the slow corner with placement parasitics.

.. list-table:: Run e1
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cell area (um2)
     - Utilization
   * - 3_place
     - +0.200
     - 0.000
     - not judged (ideal clocks)
     - 250,155
     - 60.3%
   * - 4_cts
     - +0.932
     - 0.000
     - +0.101
     - 259,664
     - 61.9%

The worst path at placement runs from a lane product register through the
sum over the eight lanes into the cross-product accumulator::

    Startpoint: u_lanes.g_lane[0].u_lane.product[2]$_DFF_PP0_
    Endpoint: u_lanes.cross_sum[22]$_DFF_PP0_
      7.664   data arrival time
      7.884   data required time
      0.200   slack (MET)

It is logic alone (about 40 gates, no wire over 0.05 pF). The tree then
gives 0.93 ns by spending 554 ps of skew, which the top will see as
latency in the engine's views. The lane sum is the first path to fail
once routed wires are added, so a register between the lane products'
sum and the accumulator is the cheaper fix (an RTL change).

Both supply nets pass check_power_grid after the grid step and after the
tree. The layout picture is ``img/me_engine_place.png``.

3 Not run
---------

Global and detailed routing of the engine, DRC, antenna and IR drop were
not run. The abstract for the top was written from 4_cts, one corner per
session, from the constraints without their driving cells.
