..
   ------------------------------------------------------------------
   top_global_route_closure.rst
   Top global route from 1,941 to 3 tracks, runs t4 to t19
   ------------------------------------------------------------------

Top global route closure (runs t4 to t19)
=========================================

1 Result
--------

Run t19 is ``make grt-top`` at commit "Keep the station and queue bands at
their share of the crossbar channel's height". It leaves 3 tracks of
overflow, one short of zero in each of three gcells, so the target of zero
overflow is not met yet. Metal3 and Metal5 stay at or under 65.2% at every
column boundary and under 9% over both bank rows, both supply nets pass
``check_power_grid`` after the grid step and after global route, and setup
holds at placement and at global route. The table below compares it with
run t4, which had the floorplan and settings of run t2.

.. list-table:: Before and after, slow corner
   :header-rows: 1

   * - Figure
     - t4
     - t19
   * - Overflow (tracks)
     - 1,941
     - 3
   * - Metal3 / Metal5 at the worst column boundary
     - 54.1% / 64.8%
     - 56.0% / 65.2%
   * - Metal4 in the worst south gap
     - 91.7%
     - 65.0%
   * - TopMetal1 over the worst south bank
     - 50.6%
     - 63.4%
   * - WNS at placement (ideal clocks)
     - -1.248 ns
     - +0.890 ns
   * - WNS / TNS after global route repair
     - +0.733 / 0 ns
     - +0.834 / 0 ns
   * - Hold after global route (fast)
     - +0.051 ns
     - +0.093 ns
   * - Utilization at global route
     - 79.5%
     - 73.4%
   * - Static drop, flow's own estimate
     - 1.16% (t2 grid)
     - 1.21%

Runs t4 to t8 read the top netlist synthesized before the pipelining of
commit 85f676c, runs t9 to t19 the one after it. Every run used the engine
views of run e1 (placed engine at 4_cts), because the routed engine's views
were not written yet. The drop is the flow's ``analyze_power_grid`` at the
slow corner with default activity and the engines left out, not sign-off's
``ir`` check.

2 Causes
--------

The congestion map of run t4 (``img/me_top_t4_grt_congestion.png``) and its
placement by group (``img/me_top_t4_place_groups.png``, stations red, bank
registers green, write queues yellow, merge blue, reference staging
magenta) showed four causes. The pictures were drawn by
``flow/common/congestion_map.py`` from each run's DEF and congestion
report.

Every bank's data register feeds all four return stations, so 512 bank
bits cross each column boundary beside the requests, the result queues,
the loader and the stream buses, about 1,150 wires in all. The 300 um
channel has 714 tracks on each of Metal3 and Metal5, and the router was
given 70% of Metal3. With the stations pulled over their own columns
(run t5) overflow rose to 12,789 tracks, because the placer had hidden the
demand by clustering all stations in the middle two columns, where their
returns then ran 1.7 mm to the engines.

The channel's TopMetal1 straps, 20 a column, each joined every Metal1 rail
through a via stack from Metal2 to Metal5. The stacks take about a sixth
of the horizontal tracks in each gcell they stand in, and in run t7 half
of the overflowing gcells held a strap where a third of the gcells do.

The adjustment of 0.10 on TopMetal1 rounded each two-track gcell over the
banks down to one track, so that 1,213 tracks overflowed over the south
banks at their pin edge in run t5, where TopMetal1 carried only 48% on
average.

The router led station 2's returns down the middle gap on Metal4 because
the station's registers stood at the west end of their column, pulled
there by the pair select's inputs, and not over the engine's ``rret_``
pins.

3 Fixes
-------

The runs below decided the present settings. Each changes one thing
against the run before it.

.. list-table:: Deciding runs
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Kept
   * - t5
     - Regions for the stations over each engine column, the write
       queues, and the bank data registers within 20 um of the bank pins
       (300 um channel)
     - 12,789
     - yes, sized
   * - t6
     - Crossbar channel 398 um (die 1,740.5 um high)
     - 1,890
     - yes
   * - t7
     - Four TopMetal1 strap pairs a column instead of twenty
     - 646
     - no, see t16
   * - t8
     - Station band in the channel's middle, queue band above it
     - 227
     - yes
   * - t9
     - New netlist, setup repair at placement
     - 427
     - yes
   * - t10
     - Metal3 adjustment 0.20
     - 85
     - yes
   * - t12
     - TopMetal1 adjustment 0
     - 30
     - yes
   * - t13
     - 100 rounds of rip-up at global route
     - 10
     - yes
   * - t14
     - Station regions over the engine's crossbar pins, not the column
     - 7
     - yes
   * - t15
     - Merge's last stage in the north strip by the result pins
     - 5
     - yes
   * - t16
     - Metal2 adjustment 0.20, two 2 um strap pairs a column
     - 5
     - Metal2 yes, straps no
   * - t17
     - Ten 4 um strap pairs a column, crossbar channel 440 um
     - 9
     - yes
   * - t18
     - Setup repair again after detailed placement
     - 10
     - yes
   * - t19
     - Station and queue bands at a fixed share of the channel height
     - 3
     - yes

Run t16 showed why the straps cannot be thinned: the flow's drop estimate
rose to 10.75% with two pairs a column, against 1.10% with ten (run t17)
and 1.11% with eight, whose overflow was 50. Run t17 restored ten pairs and
took the tracks back with a channel of 440 um, so the die is now
3,460.32 x 1,782.52 um (aspect 1.94), still under the plan's 1,815 um.

Five ideas were tried and dropped. Cells held to 30% density beside the
straps raised overflow from 7 to 28 tracks. A region adjustment of 0.20 on
Metal4 in the bank gaps raised it from 30 to 396, since it also cut the
gcells at the gap mouths. Result queues in regions over their engine
columns raised it from 56 to 93. Metal5 at 0.10 gave 8 against 9, and the
clock's non-default rule on the root nets alone gave 9 against 10; neither
was kept for a gain within the run-to-run spread.

The maps of runs t7 and t19 (``img/me_top_t7_grt_congestion.png``,
``img/me_top_t19_grt_congestion.png``) and the placement of run t19
(``img/me_top_t19_place_groups.png``) show the stations over the engines'
crossbar pins, the queues over each column, and the bank registers along
both pin edges. The three gcells left are beside the strap at
x = 1,806 um above the south bank registers and at the north-west corner
of bank 3, where the gap between banks 1 and 3 opens into the channel::

    H 23 24 1 1807.2000 1000.8000 u_xbar.g_bank[3].u_bank.data[61] ...
    H 23 24 1 1814.4000 1029.6000 clknet_leaf_3__01001_ ...
    V 7 7 1 907.2000 964.8000 u_xbar.g_return[1].u_station.rret_data[34] ...

4 Timing
--------

The crossbar's long-wire stages at global route, slow corner, are listed
below from ``5_1_grt_crossbar.rpt`` (flow/me_top/crossbar_report.tcl). At
placement, with ideal clocks, the request stages had 3.46 to 4.90 ns and
the return stages 2.67 to 3.28 ns.

.. list-table:: Long-wire stages, run t19
   :header-rows: 1

   * - Stage
     - Worst slack (ns)
   * - request station 0 to 3 -> bank select -> SRAM pins
     - 3.657, 3.903, 4.302, 3.264
   * - bank data register -> pair select -> return station 0 to 3
     - 1.571, 2.446, 2.626, 1.894
   * - SRAM read of bank 0 to 7 -> bank data register
     - 1.547, 1.473, 1.701, 1.643, 1.654, 1.698, 1.563, 1.477

The bank read is the SRAM's clock-to-output (6.79 ns with the 5% derate)
and one repeater into a register in the band along the pin edge. Its
margin is 0.89 to 1.00 ns with ideal clocks and 1.47 to 1.70 ns after the
tree, which clocks every bank 0.58 to 1.00 ns ahead of its data registers.

The clock arrivals at global route are listed below. The engines' own tree
is 1.451 ns in their slow view, so the engines' registers are clocked at
2.71 to 2.86 ns against 2.70 to 3.21 ns for 98% of the top's registers.

.. list-table:: Clock arrivals, run t19, slow corner
   :header-rows: 1

   * - Sink
     - At the pin (ns)
     - At the registers (ns)
   * - engines 0 to 3
     - 1.311, 1.258, 1.395, 1.407
     - 2.762, 2.709, 2.845, 2.857
   * - bank clocks 0 to 7 and their data registers
     - 2.094 to 2.321
     - 2.810 to 3.210
   * - top registers on clk, 1% and 99%
     -
     - 2.702, 3.209

The worst path after repair at global route is arithmetic in the
reference statistics (``u_ref_stats.input_data[2]`` to ``word_square[16]``,
+0.834 ns), and hold is met by +0.093 ns at the SRAM write-data pins. The
tree builder reports a skew of 1.85 ns because it counts the engine pins
without their own tree. The top's tree is long (2.7 to 3.3 ns), because its
registers wait for the engines' 1.45 ns tree.

5 Routed engine's views
-----------------------

The routed engine's views of run e5 stop the top's grid step::

    [ERROR PDN-0006] VDD on TopMetal1 is blocked by obstructions on TopMetal2 for u_engine0

Its LEF covers the whole engine with an obstruction on TopMetal2, because
the engine's metal fill reaches TopMetal2, the top's supply layer, over
which the top's straps must reach the engine's TopMetal1 pins. The engine's
fill must stop at TopMetal1. Run t20 therefore reads e5's slow and fast
Liberty with e1's LEF, whose pins and size are the same, to see the top's
timing against the routed engine's 0.88 ns tree.

.. list-table:: Run t20 against run t19, slow corner
   :header-rows: 1

   * - Figure
     - t19 (e1 views)
     - t20 (e5 Liberty)
   * - Overflow (tracks)
     - 3
     - 8
   * - Worst Metal3 or Metal5 at a boundary
     - 65.2%
     - 64.8%
   * - WNS placement / global route (ns)
     - +0.890 / +0.834
     - +0.885 / +0.984
   * - Hold after global route (ns)
     - +0.093
     - +0.100
   * - Engines' registers / 98% of top registers (ns)
     - 2.71-2.86 / 2.70-3.21
     - 2.41-2.50 / 2.49-2.88
   * - Bank read margin after the tree (ns)
     - 1.47-1.70
     - 1.38-1.74
   * - Return stage / request stage worst (ns)
     - 1.571 / 3.264
     - 1.413 / 3.001

The remaining overflow of t20 lies beside the strap pair at x = 1,806 um,
where engine 0's result queue and the bank data of both middle columns
cross, and at the north-west corner of bank 3. Three later ideas were
judged on t20 and dropped: more rounds of rip-up (250 ran the same as
100), cells kept out of the first 20 um of the south gap mouths (9 tracks,
and setup fell to -0.007 ns), and the result queues over their columns
(112).

6 Not run
---------

Detailed routing, DRC, antenna repair, extraction and sign-off's ``ir``
check were not run. All timing rests on the engine views of run e1, which
are estimates of a placed engine, and on global-route parasitics.
