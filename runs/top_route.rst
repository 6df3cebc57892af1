..
   ------------------------------------------------------------------
   top_route.rst
   Top from global route to GDS, runs t21 to t29
   ------------------------------------------------------------------

Top routed to GDS (runs t21 to t29)
===================================

1 Result
--------

Run t29 is ``make route-top THREADS=8 TOP_OVERFLOW_ACCEPTED=6
TOP_ENGINE_VIEWS=$PWD/build/place/me_engine/views`` on the views of
engine run e6, at commit "Repair the top's setup to a margin of 0.3 ns
on the scaled wires". It takes the top from its floorplan through the
clock tree, global and detailed routing, antenna repair, filler cells,
the timing ECO, metal fill, the final DEF and netlist, and the GDS with
the four engines and the kit's eight 512x64 banks merged in, in about
three and a half minutes. Each stage keeps its database in
``build/place/me_top/flow/results`` (``4_cts``, ``5_1_grt``,
``5_2_route``, ``5_3_fillcell``, ``5_route``, ``6_1_fill``,
``6_final``), and the final DEF, netlist and GDS are copied to
``build/place/me_top/views``, where ``signoff/me_top.toml`` reads them.

Global route leaves 6 tracks of overflow, each a single track in one
gcell, and the detailed router clears them: its first pass has 4,425
violations and its last none. No net breaks the router's own antenna
check. The figures of the last run before the engine's fill fix (t20)
and of run t29 are compared below, setup at the slow corner and hold at
the fast one.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - t20
     - t29
   * - Engine views
     - e1 LEF, e5 Liberty
     - e6 LEF and Liberty
   * - Grid step
     - stops with PDN-0006 on e5's LEF
     - both nets reach every cell
   * - Overflow at global route (tracks)
     - 8
     - 6, all single tracks
   * - Worst Metal3 / Metal5 at a column boundary
     - 64.8%
     - 54.6% / 62.0%
   * - Setup at global route (ns)
     - +0.984
     - +0.986
   * - Router violations / antenna nets (flow)
     - not routed
     - 0 / 0
   * - Setup / hold after the ECO, wires at 1.12 (ns)
     - not routed
     - +0.450 / +0.092
   * - Setup / hold, flow's final report (ns)
     - not routed
     - +0.896 / +0.093
   * - Cell area
     - 768,437 um2
     - 782,074 um2 (34,843 cells)
   * - Utilization (cells and macros over the core)
     - 73.3%
     - 73.6%

The routed layout is ``img/me_top_t29_routed.png`` (also
``img/me_top_routed.png``), drawn by ``flow/common/picture.tcl`` from
the final DEF, and the congestion map of its global route is
``img/me_top_t29_grt_congestion.png``.

2 Engine views
--------------

The top's grid needs TopMetal2 free over the engines, and the views of
engine run e6 leave it free (``engine_route.rst``). With them the grid
step joins every engine's TopMetal1 straps to the top's TopMetal2
straps::

    [INFO FLW-0931] grid: VDD connected
    [INFO FLW-0991] grid: VDD reaches every cell

The e6 LEF has the same size and pin shapes as the e1 LEF of runs t4 to
t20, and adds the pins' antenna figures. On the settings of t20 the
placement moved with the new views, and global route left 62 tracks
(t21). Run t20 itself, repeated on its own views, gave its 8 tracks
again.

3 Overflow
----------

Two fixes were tried, both in the router's layer adjustments
(``flow/me_top/fastroute.tcl``). Metal3 and Metal5 carry at most 65% of
their tracks at every column boundary, so the horizontal overloads
beside the straps' via stacks came from the adjustment and not from the
channel's width. With 85 to 90% of Metal3 and 90% of Metal5 given to the
router they went away, and the vertical ones left stood where a bank's
edge cuts a gcell at its pin side, so Metal2 and Metal4 were given 85%
and 95%. The trials below read the e6 views and the same netlist, with
the banks on the platform's Liberty.

.. list-table:: Adjustment trials
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - Overflow
   * - 0.20 / 0.20 / 0.15 / 0.15 (t21)
     - 62
   * - 0.20 / 0.15 / 0.15 / 0.15
     - 37
   * - 0.20 / 0.15 / 0.15 / 0.10
     - 9
   * - 0.20 / 0.10 / 0.15 / 0.10
     - 14
   * - 0.20 / 0.15 / 0.15 / 0.05
     - 9
   * - 0.10 / 0.15 / 0.10 / 0.10
     - 5
   * - 0.15 / 0.15 / 0.05 / 0.10
     - 3
   * - 0.10 / 0.15 / 0.05 / 0.10
     - 5
   * - 0.15 / 0.10 / 0.05 / 0.10 (kept, t22)
     - 2

The step from one setting to its neighbour moves overflow as much as the
gain, so zero was not reached, and no further trial was made because of
the deadline. Later changes moved it between 2 and 6 tracks (5 with the
banks' own Liberty in t23, 6 with the bounded tree from t26), always
single overloads in vertical gcells at the south bank row's pin edge or
in the channel, for example::

    Vertical comment: capacity:12 usage:13 congestion:1 (1728.0000, 964.8000) (1735.2000, 972.0000)
    Vertical comment: capacity:7 usage:7 congestion:1 (907.2000, 964.8000) (914.4000, 972.0000)

``make grt-top`` still stops on any overflow. ``TOP_OVERFLOW_ACCEPTED``
lets ``make route-top`` start detailed routing from a few tracks, and
runs t22 to t29 used it. Every one of them ended with zero router
violations.

4 Other fixes
-------------

The runs after t21 changed one thing each, listed below. Sign-off
figures come from ``--only`` runs on each layout (t26 to t28 from copies
of ``signoff/me_top.toml`` with their own DEF and GDS), and those of t24
from a whole run that was stopped once t25 had rewritten its views.

.. list-table:: Runs t22 to t29
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - t22
     - adjustments of section 3
     - routed; 513 loads over the limit in the flow, 2 antenna nets
   * - t23
     - banks timed by the kit's Liberty; repeaters for engine inputs
       above their pins
     - no load over the limit in the flow; 1 antenna net
   * - t24
     - repeaters above the bank gaps
     - flow clean; sign-off: 75 loads over 300 fF, setup -0.034 ns, port
       skew 0.583 ns, shift recovery -0.946 ns, 2 antenna nets
   * - t25
     - ECO load limits divided by 1.12
     - sign-off: 1 load over (a clock buffer), setup -0.034 ns
   * - t26
     - tree skew bounded at 0.3 ns
     - sign-off port skew 0.519 ns
   * - t27
     - ECO on wires scaled by 1.12, one reset bypass round
     - sign-off: loads and functional setup met, shift recovery -0.133 ns,
       port skew 0.525 ns, 3 antenna nets
   * - t28
     - tree bound 0.15 ns, setup margin 0.3 ns
     - sign-off port skew 0.527 ns (48 registers over), recovery
       -0.550 ns; not kept
   * - t29
     - bound 0.3 ns, setup margin 0.3 ns, bypass rounds repeated
     - flow setup +0.450 ns, bypass +0.128 ns

The platform's copy of the banks' Liberty states the read data's
capacitance limit in the wrong unit, as the engine found before, so
repair gave up on all 512 read data nets (``RSZ-9601``). From t23 the
top reads the kit's own Liberty for the banks.

Engine inputs whose pins face the escape channel broke the antenna rule
after every round of the router's own repair, because that channel has
no rows for a diode or a repeater::

    [WARNING GRT-0243] Unable to repair antennas on 2 net(s), net5724 among them. 2 lead into blocks ...

``flow/me_top/antenna.tcl`` runs after detailed routing and buffers each
such input from the channel's lowest row. Placed straight above the pin
(t23), the buffer's wire came down over the bank on Metal5 and one net
stayed at a ratio of 222 against 200. Placed above the gap beside the
bank (from t24), the wire runs down the gap on Metal2 to Metal4::

    [INFO FLW-0955] antennas: 1 engine inputs to buffer
    [INFO FLW-0958] antennas: 0 nets left after buffering

The first sign-off (t24) showed that the flow's timing was far from
sign-off's on the long crossbar wires: one return path met by
+0.814 ns in the flow and missed by 0.034 ns in sign-off, whose slow
corner scales the extracted capacitance by 1.12, where weak inverters
drive 0.2 pF. The ECO (``flow/me_top/eco.tcl``) now reads its
extraction with that scale, so it saw +0.075 ns before repair, and it
repairs to a margin of 0.3 ns. It then times the reset bypass of shift
mode, which the functional constraints hide by holding test_mode at 0,
and repairs it in rounds of its own::

    [INFO FLW-0981] eco before: setup 0.075 ns (tns 0.000), hold 0.077 ns, slew 2, capacitance 109, fanout 0
    [INFO FLW-0981] eco after round 1: setup 0.450 ns (tns 0.000), hold 0.092 ns, slew 0, capacitance 2, fanout 0
    [INFO FLW-0959] eco: setup with the reset bypass -1.037 ns
    [INFO FLW-0959] eco: setup with the reset bypass 0.128 ns after round 1

The top's clock tree is bounded at 0.3 ns of skew from t26
(``tools/tools.mk``). The registers at the ports then spread 0.519 and
0.525 ns about their mean in sign-off (t26, t27), against 0.583 ns
unbounded; a
bound of 0.15 ns (t28) gave 0.527 ns with 48 registers over, and was
not kept.

The top's metal fill follows the platform's rules on every layer. The
engines' and banks' obstructions keep it out of the macros, which
``flow/me_top/fill_check.tcl`` confirms after fill (188,274 shapes in
t29, none on a layer that a macro obstructs or holds a pin on).

5 Timing
--------

The crossbar's long-wire stages of the final layout at the slow corner
are listed below from ``6_final_crossbar.rpt``, which estimates wires
from placement.

.. list-table:: Long-wire stages, run t29
   :header-rows: 1

   * - Stage
     - Worst slack (ns)
   * - request station 0 to 3 -> bank select -> SRAM pins
     - 3.266, 3.911, 4.850, 3.812
   * - bank data register -> pair select -> return station 0 to 3
     - 2.536, 3.005, 2.888, 2.302
   * - SRAM read of bank 0 to 7 -> bank data register
     - 1.207, 1.251, 1.253, 1.167, 1.186, 1.227, 1.266, 1.309

The engines' clock pins are reached at 1.56 to 1.65 ns, their registers
at 2.44 to 2.53 ns with the view's own tree, and 98% of the top's
registers at 2.56 to 2.89 ns.

6 Sign-off
----------

The whole sign-off of t29 was ``signoff run signoff/me_top.toml --out
build/signoff/me_top-full -j 10``, started at 07:01. The checks are
listed below with their result.

.. list-table:: Sign-off of run t29
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, crossings, equiv, coverage,
       parasitics, corners, macros, power, constrained, exceptions, sdc,
       rtl, mutants
     - pass
   * - electrical
     - pass (no load over 300 fF)
   * - grid
     - pass
   * - routing
     - pass, zero router markers
   * - ir
     - pass, VDD 0.34% (4.11 mV), VSS 2.68 mV
   * - lvs
     - pass, engines and banks as black boxes
   * - slack
     - fail: shift setup from scan_en (-14.314 ns), shift recovery
       -0.090 ns at 6 endpoints; functional setup and every hold met
   * - clocks
     - fail: port skew 0.525 ns against 0.5 (16 of 238 port registers)
   * - antenna
     - fail: 3 engine inputs (ratios 330.5, 354.4 on Metal4, 218.1 on
       Metal5, limit 200)
   * - gatesim
     - fail: the engines' return check at 4 ns from random start states,
       on the synthesized netlist as well
   * - drc
     - not finished at 07:52: the kit's main tables (front, back, wells)
       and extra rule sets 1, 2, 3 and 5 found no marker; sets 0 and 4
       were still running after 42 minutes
   * - placement, levels, record
     - not reported by 07:52 (they follow DRC in the run's report)

The report lines of the failing checks::

    fail setup/shift/slow_1p08V_125C: -14.314 ns (at least 0), scan_en to u_merge.pair_best[32]$_DFFE_PP0P_/SCE
    fail recovery/shift/slow_1p08V_125C: -0.089742 ns (at least 0), rst_n to u_merge.pair_best[13]$_DFFE_PP0P_/RESET_B; 6 of 8430 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.52549 ns (at most 0.5), u_merge.res_data[41]$_DFF_PP0_/CLK at 3.115, mean 2.59
    fail nets: 3 nets break an antenna rule: net10988 on Metal4 at u_engine2/cand_data[0] (ratio 330.54, at most 200.00), ...

Each failing item stands in ``signoff/pending`` with its reason. The
shift setup from scan_en fails by the constraints: they give scan_en a
10 ns input delay on ctl_clk and bound every ctl_clk to clk path at
8.474 ns, so no layout meets it. The gate-level runs fail on the
synthesized netlist as on the final one, so their cause lies before the
layout.

7 Not checked
-------------

No verdict line of the whole sign-off was seen before the deadline,
because two of DRC's extra rule sets were still running; its report is
``build/signoff/me_top-full/report.json`` once the run ends. The overflow
target of zero was not met at global route (6 tracks
left, cleared by the detailed router). The drop was computed with the
top's TopMetal2 pin shapes as ideal sources, not with bumps or pads. The
router's antenna check and sign-off's disagree on nets that end on an
engine pin, so the three antenna nets were found only by sign-off, and
the kit's stricter antenna deck from the closing notes was not run. The
ECO's reset bypass repair sees the bypass 0.22 ns better than sign-off
does, and the port skew was tried with two tree bounds only. Flat timing
across the engines and the top was not run by the flow. The records of
t22 and t23 hold flow figures only, and runs t25 to t28 were checked by
``--only`` runs, not by a whole sign-off.

8 After run t29
---------------

The whole sign-off run of t29 was stopped with the session before DRC's
two remaining rule sets ended, so it left no report. Two of its failures
were then closed without a new layout. The shift constraints now time
``clk`` and ``ctl_clk`` together, as one tester source drives both in
that mode (commit ``292bb4c``): an ``--only
sdc,constrained,exceptions,slack,crossings`` run on the t29 layout
passed shift setup, which had missed by 14.314 ns on ``scan_en``, with
hold at +0.075 ns and the crossings check clean::

    PASS  crossings    9 of 9 items passed, 22 s
    fail recovery/shift/slow_1p08V_125C: -0.089742 ns (at least 0), rst_n to u_merge.pair_best[13]$_DFFE_PP0P_/RESET_B; 6 of 8430 endpoints miss
    figures: period_ns=8.474 setup_slack_ns=-0.089742 hold_slack_ns=0.075243

The testbench now holds ``test_mode`` high across its first reset edge
(commit ``27207a6``), and a ``--only gatesim`` run passed all 22
gate-level runs from random starts. The project's own checks on t29:
the nine scan chains flush, the channels are 39.52 um, the 230 north
pins stand in the neighbour's order, the 57 TopMetal2 straps keep
20 um apart on long runs, and flat timing meets in ``func`` (setup
+0.456 ns, hold +0.059 ns) but misses by 4.895 ns in ``shift`` on
``rst_n``, which stands in ``signoff/pending``.
