..
   ------------------------------------------------------------------
   release_closure.rst
   Release closure, runs t35 to t43 and e9
   ------------------------------------------------------------------

Release closure (runs t35 to t43 and e9)
========================================

1 Result
--------

Run e9 is the engine with its port budgets set by port group, and run t43
the top on e9's views. Both were recorded by ``signoff run
signoff/LEVEL.toml --record``, which wrote the figures in
``runs/signoff.csv``, and then rebuilt and signed off at the release bars
by one ``make signoff THREADS=6`` from a clean clone of commit
``d452095`` (section 8). The routed top is
``img/me_top_t43_routed.png`` (also ``img/me_top_routed.png``), its
global-route congestion map ``img/me_top_t43_grt_congestion.png``, and
the routed engine ``img/me_engine_e9_route.png``, each drawn from the
final DEF.

The recording runs of e9 and t43 both gave SIGNOFF PASS. Their main
figures are below, from ``build/signoff/me_engine/report.json`` and
``build/signoff/me_top/report.json``.

======================  ===================  ===================
Figure                  e9 (engine)          t43 (top)
======================  ===================  ===================
setup, slow corner      +0.789 ns            +0.130 ns
hold, fast corner       +0.092 ns            +0.025 ns
port skew, slow         0.087 ns             0.395 ns
static IR drop, VDD     0.034%               1.04% (12.4 mV)
power on the workload   19.4 mW              174.9 mW
router violations       0                    0
DRC and LVS             clean                clean
flat timing (own)       setup +0.788 ns,     setup +0.131 ns,
                        hold +0.092 ns       hold +0.009 ns
======================  ===================  ===================

Against runs e8 and t34 the engine lost 0.33 ns of setup to its larger
port budgets, and the top 0.10 ns of setup and 0.048 ns of hold. The
top's IR drop tripled because the straps are now fed only at their ends.
Two items stay open: the global route's one track (section 2) and the
engine budgets in run t43's placements (section 4).

The runs on the way are listed below. Flow figures are the slow corner's
setup and the fast corner's hold from the flow's final report, and
sign-off figures are the command's own. Runs t35 and t36 were built on
e8's views, the others on e9's.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ns)
     - Overflow at global route
     - Sign-off
   * - t34
     - the signed-off top before these runs, on e8
     - +0.963 / +0.088
     - 2
     - SIGNOFF PASS, setup +0.229, hold +0.073, IR drop 0.30% with ideal straps
   * - t35
     - channel strap via stacks at two cuts a layer
     - +1.030 / +0.085
     - 0
     - all but the whole-run checks pass, except two clock nets at 320 fF (limit 300);
       setup +0.323, hold +0.076; IR drop 0.97% fed at the strap ends
   * - t36
     - tree cells at most 500 um apart, join until no buffer joins, repeaters behind far
       moves, ECO splitting clock nets over their limit
     - +0.877 / +0.099
     - 0
     - capacitance, DRC and LVS pass; port skew 0.88 ns (limit 0.5)
   * - e9
     - engine port budgets by group
     - +0.807 / +0.090
     - 0
     - SIGNOFF PASS, setup +0.789, hold +0.092
   * - t37
     - t36's flow on e9's views
     - not kept
     - 0
     - hold -0.016 ns at the fast corner into a bank address; dropped with t36's clock changes
   * - t38
     - t35 with the tree's 500 um and the ECO's clock split, join back at three passes
     - not routed
     - 1
     - not run
   * - t39
     - t38 with the rail stacks' vias on the Metal3 and Metal5 tracks
     - not routed
     - 1 (no change)
     - not run
   * - t40
     - t38 with each channel rail joined at every other strap
     - +1.126 / +0.079
     - 0
     - IR drop 1.57% on VDD (limit 1.5%); timing, clocks and capacitance pass
   * - t41
     - t40 with TopMetal2 straps of 16 um
     - +0.736 / +0.079
     - 0
     - IR drop 1.58%; dropped with t40's rails
   * - t42
     - t38 routed, its one track left to detailed routing
     - +0.980 / +0.062
     - 1
     - SIGNOFF PASS (30 checks, recording run), setup +0.128, hold +0.002; the first release
       run's own flat timing missed hold by 0.024 ns
   * - t43
     - t42 with the ECO's hold margin at 0.1 ns
     - +1.012 / +0.109
     - 1
     - SIGNOFF PASS (30 checks, recording run), setup +0.130, hold +0.025; release run below

2 Global route without overflow
-------------------------------

Run t34 left 2 single tracks of overflow, both vertical on Metal2, in the
gcells (2,318.4, 1,195.2) and (2,664.0, 1,310.4) of the crossbar channel::

    violation type: Vertical congestion
            srcs: net:clknet_0__00992_ net:clknet_11_35__f_clk ... rret_data[88] ...
            comment: capacity:11 usage:12 congestion:1
            bbox = (2318.4000, 1195.2000) - (2325.6000, 1202.4000) on Layer -

Both lie under a channel VDD strap (x = 2,322.56 and 2,666.56 um). Each
strap met every Metal1 rail through a via stack as wide as the strap, and
the stack's 4 um Metal2 and Metal4 bars closed eight vertical tracks on
every rail. Run t35 gives each stack two cuts a layer (``add_pdn_connect
-max_columns 2``): Metal2's capacity rose from 598,083 to 633,851 tracks,
Metal4's from 797,783 to 846,466, and t35 routed with no overflow. A rail
carries some 10 uA into a strap, so two cuts serve.

On e9's views the placement moved, and run t38 left one horizontal track
on Metal3 at (2,671.2, 1,303.2), beside the VSS strap at x = 2,676.56 um::

    violation type: Horizontal congestion
            comment: capacity:27 usage:28 congestion:1
            bbox = (2671.2000, 1303.2000) - (2678.4000, 1310.4000) on Layer -

The stacks' Metal3 and Metal5 pads, one on each rail, close about two
horizontal tracks each there. Run t39 put the stack vias on the Metal3 and
Metal5 tracks (``-ongrid``), which changed no capacity and left the same
track. Run t40 joined each channel rail to every other strap of its net,
neighbouring rails taking turns: 2,222 stacks left the channel, Metal3 and
Metal5 gained 2,535 and 8,289 tracks, and the route ended with no
overflow. The rails' own drop then took the top's static IR drop from
0.97% to 1.57%, over its 1.5%::

    fail drop/VDD: 1.5701 % (at most 1.5), 18.8 mV at load_slew7102 (1454.81, 1235.78)

Run t41 widened the TopMetal2 straps from 10 to 16 um to win that back,
and read 1.58%, so the drop lies in the rails and not in the straps. Both
changes were taken out. The three attempts at this track are therefore
the two-cut stacks, the stacks on the tracks and the rails at every other
strap, and none clears it within the IR-drop limit. Runs t42 and t43
are t38 routed: ``make signoff`` lets detailed routing start from this one track,
which it clears with no router violation, and the item stands in
``signoff/pending`` as ``global_route_overflow``.

The global-route gate now also reads the overflow that the repairs'
incremental routes leave, and its failure stops make: before, the recipe
ignored the gate's exit status. ``make signoff`` lets detailed routing
start from one track at most, where it let it start from six.

3 Clock nets over their capacitance limit
-----------------------------------------

Run t35's sign-off failed on two clock nets, both driven by
``sg13g2_buf_16``::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst clkbuf_2_0_0_clk/X
    320.5 fF (at most 300), clkbuf_leaf_23_clk/X 320.1 fF (at most 300)

The first is an upper net of the tree that spans 1.6 mm from x = 845 to
2,445 um. The second drives tree buffers that had joined their sinks'
regions in the north strip and the channel, 750 um apart. Run t34 had
passed with 297.9 fF on its worst net, so the tree stood at the limit.
Three changes followed: the tree's cells stand at most 500 um apart
(``-distance_between_buffers``), the ECO splits any clock net still over
its limit behind a repeater beside the driver, with the farther half of
the loads on the repeater, and the ECO now runs while any check fails and
stops the flow with the failing pins named if one is left after its
rounds (five at the top). Run t43's ECO split two clock nets in its first
round and ended its second with no miss.

Run t36 also tried two changes to the clock buffers' join (design review
fault 16): the join repeated until a pass joined none, and a buffer that
moved over 200 um into its sinks' region got a repeater where the tree
had put it. The result gate's branch then came 0.86 ns late, and port
skew reached 0.88 ns::

    fail port_skew/func/slow_1p08V_125C/clk: 0.50086 ns (at most 0.5),
    u_merge.res_data[55]$_DFF_PP0_/CLK at 3.089, mean 2.588; 14 of 236 port registers over

Both were taken out again, and the join keeps its three passes. With
them out, run t40's clock checks passed.

4 Engine port budgets by group
------------------------------

The flat timing of run t34 put up to 6.37 ns outside the engine on the
ports that all four engines share, over the single budget of 4.2 ns
(design review fault 14). The worst were ``cand_data[23]`` into
``u_engine3`` (6.10 ns), ``sts_data`` out of ``u_engine3`` (6.37 ns) and
``rreq_valid`` (6.13 ns). The engine's constraints now budget these ports
by group for the farthest placement, with about 0.3 ns or more to spare,
and the engine signs off against them (run e9: setup +0.789 ns, against
+1.123 ns in e8). The budgets, the figures of each placement and how they
are measured are in the integration notes, section 6.

In run t43 they do not hold everywhere. Its tree reaches the clock pins
of ``u_engine2`` and ``u_engine3`` at 1.44 and 1.43 ns and those of
``u_engine0`` and ``u_engine1`` at 1.65 ns (flow report), where run t34
had all four within 0.05 ns, and each engine's port times count from its
own clock. ``make timing-tables`` then finds nine port paths over their
budget::

    broadcast_budget  input   6.4   3.676  2.208   0.163  -0.258  cand_data[21] (u_engine3)
    reset_budget      input   5.4   2.077  0.478  -0.219  -0.750  rst_n (u_engine3)
    result_budget     input   5.0   0.840  1.943   1.299  -0.130  scan_in[1] (u_engine3)
    result_budget     output  5.0  -0.359 -0.028   2.007   2.218  res_valid (u_engine0)

Every flat slack across the boundary is positive, since the engine uses
less than its own side. The imbalance was taken to come with the tree
cells held 500 um apart, and balancing the engines' clock pins is the
next work. It stood in ``signoff/pending`` as ``engine_port_budgets``.
The tree was traced later (run record "Engine clock branch and port
budgets", section 2): the cause was the ECO's split of one trunk net on
one side only, and release 1.1 closes the item.

5 IR drop fed at the strap ends
-------------------------------

Sign-off took every TopMetal2 strap of the top as an ideal source over its
whole length (design review fault 17). No layer lies above TopMetal2, so
the chip's ring can meet the straps only at their west and east ends. The
top's sign-off configuration now feeds each strap there, at 122 points.
The drop rose from 0.30% to 0.97% on run t35's layout, within the top's
1.5%, and is 1.04% in run t43.

6 Engine power and the spare engine
-----------------------------------

The testbench's ``engine_ports`` run drives a spare engine outside the
design. In run e9's first sign-off the engine's power check failed::

    fail period: no clock of the mode func runs in the workload test=workload

The check takes the clock period from the last engine instance of the
workload run, which was the spare engine, whose clock ran only in
``engine_ports``. Its clock now runs in the workload run too, and the
check passes on the same activity as before (19.42 mW).

7 Hold at the top's inputs
--------------------------

The first release run, a clean clone of commit ``6593358`` with run t42,
gave SIGNOFF PASS at the release bars on both levels, but the project's
flat timing missed hold at the fast corner::

    func   fast       3.130      0.000     -0.024     -0.024
    Startpoint: px_valid (input port clocked by clk)
    Endpoint: u_loader.beat_valid$_DFF_PP0_
           -0.024   slack (VIOLATED)

The loader's ``beat_valid`` register is clocked 0.42 ns after the mean of
the port registers, from which the 0 ns minimum input delay counts, and
sign-off read the same path at +0.002 ns. The ECO had repaired hold to
+0.05 ns on nominal extraction, where sign-off's fast corner takes 0.88 of
the capacitance. With a hold margin of 0.1 ns (run t43) the ECO reads
+0.101 ns, sign-off +0.025 ns and the flat timing +0.009 ns.

8 Release run
-------------

The release run is a clean clone of commit ``d452095``
with ``build/`` empty and an empty ``HOME``, the README's commands in
order: ``make signoff THREADS=6``, then ``make handoff``. It started at
17:45 and ``make signoff`` ended with status 0 after 1,687 s; ``make
handoff`` took 2 s more. It rebuilt both levels from synthesis to GDS,
with the final DEF of both levels byte for byte those of the recording
runs e9 and t43, and signed both off at the release bars::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS me_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``report.json`` files carry ``"release": true``. The own scripts then
gave::

    PASS flat_timing: me_engine in 4 mode and corner sessions: setup WNS 0.788 TNS 0.000, hold WNS 0.092 TNS 0.000 ns
    PASS flat_timing: me_top in 4 mode and corner sessions: setup WNS 0.131 TNS 0.000, hold WNS 0.009 TNS 0.000 ns, 80 read-path stages
    PASS ir_split: VDD 0.034 + 1.035 = 1.069%; VSS 0.030 + 0.665 = 0.695% (engine + top, limits 1.5 + 1.5 = 3%)
    own-signoff: 11 of 11 checks passed or skipped with a reason
    PASS handoff: 22 files in build/handoff, engine e9 and top t43 in SIGNOFF PASS, listed in build/handoff/manifest.csv

The scan shift check, with the reset capture, passed on both levels, as
did the engine's utilization (51.9%), the channels (39.52 um), TopMetal2
spacing, the IR-drop split and the north pin order. The clock-slew check
skipped at both levels, since no constraint sets a clock-path slew limit
of its own. The top's global route left its one track, and detailed
routing cleared it with no router violation.

Two earlier attempts at this run did not count. At commit ``049d55d``
``make signoff`` asked the release run to record its figures too, which
the sign-off command refuses ("CI and releases compare figures with the
record"), so the figures are written by the recording runs first. At
commit ``6593358``, with run t42, both levels passed their sign-off at the
release bars and the own flat timing failed (section 7).

9 Not checked
-------------

The kit's extra DRC rule sets were not run on the top (the release bars
leave them out over 10,000 cells). Runs t37 to t41 were not signed off
whole: each stopped at the check named in its row.
The clock-pin slew limit is not set by any constraint, so the own
clock-slew check has nothing to measure. No flow check lists clock
buffers that stand outside their sinks' region.
