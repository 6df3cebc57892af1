..
   ------------------------------------------------------------------
   top_first_global_route.rst
   Top floorplan through global routing, runs t1 and t2
   ------------------------------------------------------------------

Top floorplan through global routing (runs t1 and t2)
=====================================================

1 Floorplan
-----------

The die is 3460.32 x 1640.52 um with 30 um margins. From south to north it
holds the engine row (four 820.32 x 706.86 um engines at an 859.84 um
pitch, 39.52 um channels), a 40 um escape channel, the south bank row
(banks 1, 3, 5, 7 in MX, pins north), the 300 um crossbar channel, the
north bank row (banks 0, 2, 4, 6 in R0, pins south) and a 150.5 um north
strip. Rows exist only in the channel and the north strip. The engine
views came from run e1 at 4_cts.

The grid has TopMetal2 straps (10 um wide, 20 um apart) over the whole die
as the supply pins. TopMetal1 straps stand in the channel, the north strip
and every gap between banks, 20 to a column, and join the Metal1 rails to
TopMetal2. Each bank takes three Metal5 stripe pairs across its Metal4
pins and two TopMetal1 strap pairs at its ends. The engines join
TopMetal2 through a macro grid with only a connect. Both supply nets pass
check_power_grid after the grid step and after global routing.

2 Placement
-----------

At 3_place the top misses 8.474 ns by 1.198 ns (TNS -22.570 ns) at the
slow corner. Two RTL paths fail, both logic of about 30 gates::

    u_loader.beat_data[98]  -> u_ref_stats.half_square[37]   -1.198
    u_merge.g_engine[3].u_fifo.read_index[0]
                            -> u_merge.pair_count[31]        -1.186

The first also starts on a loader register that drives 0.20 pF across the
die (1.13 ns). The repair after the tree closes both (+0.521 ns), but
they hold no margin for routed wires and should be pipelined in the RTL.

3 Global route
--------------

Run t1 used the engine's layer adjustments (Metal2 0.65, Metal3 0.50,
0.15 above) and overflowed 8,482 tracks. The congestion map
(``img/me_top_grt_congestion_before.png``) shows horizontal overflow in
the channel over the two middle columns, where the bank data of all eight
banks crosses to the four return stations, and vertical overflow along the
bank pin edges and in the gaps between banks. Metal2 carried only 30 to
60% of its tracks through the gaps, held back by its 0.65 adjustment.

Since the top's cells stand only in the channel and the north strip, run
t2 gives Metal2 and Metal3 an adjustment of 0.30 and TopMetal1 0.10
(``flow/me_top/fastroute.tcl``). Overflow fell to 1,409 tracks
(``img/me_top_grt_congestion_after.png``); what is left lies at the
middle gaps and along the bank pin edges.

.. list-table:: Global route
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - WNS after repair (ns)
     - Hold (ns)
   * - t1
     - 8,482
     - +0.493
     - +0.100
   * - t2
     - 1,409
     - +0.681
     - +0.100
   * - t3
     - 5,623
     - +0.677
     - +0.072

Run t3 kept the cell rows 15 um away from the bank pin edges instead of
5 um, to give the bank pins more room. Overflow rose to 5,623 tracks,
because the channel lost 20 um of rows and its cells packed closer, so
the 5 um halo stays.

Track use across the floorplan's cut lines in run t2 is listed below
(``flow/common/layer_use.py`` on the global routes).

.. list-table:: Track use in run t2
   :header-rows: 1

   * - Cut line
     - Metal3
     - Metal5
     - Metal5 over south bank row
     - Metal5 over north bank row
   * - columns 0 and 1
     - 47.2%
     - 52.5%
     - 4.2%
     - 4.6%
   * - columns 1 and 2
     - 53.6%
     - 67.4%
     - 19.6%
     - 14.5%
   * - columns 2 and 3
     - 48.2%
     - 54.3%
     - 12.7%
     - 5.5%

Across the middle of the south bank row, TopMetal1 over the banks is at
47 to 52% and Metal2 in the gaps at 43 to 68%, but Metal4 in the gaps of
the middle columns is at 82% and 94%.

4 Open
------

Overflow is not zero yet. The next steps are to move the engines' edge
pins from Metal4 to TopMetal1 tracks over the bank, and to give the
middle gap, where the core clock and scan ports also enter, more room.
Detailed routing, DRC and IR drop were not run.
