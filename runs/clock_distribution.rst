..
   ------------------------------------------------------------------
   clock_distribution.rst
   Top clock distribution, runs t49 to t60
   ------------------------------------------------------------------

Top clock distribution (runs t49 to t60)
========================================

1 Result
--------

Run t59 is the top of release 1.2, on the views of engine run e9, which
are unchanged, as are the RTL, the testbench and the constraints. The
top's clock tree of release 1.1 was the tree builder's own, corrected
after it was built by four passes. Run t59 distributes ``clk`` from the
floorplan: a root where the pin's wire enters the crossbar channel, two
root buffers, a west and an east driver, a driver and a feeder for each
column, a driver for each region, the tree builder below the drivers
and the gates, a balance step at placement and a trim step on the
routed database (specification, section 8.1). The figures below come
from the project's clock check (``make own-signoff``, flat across both
levels on sign-off's parasitics, ``func``) and from sign-off. The routed
top is ``img/me_top_t59_routed.png`` (also ``img/me_top_routed.png``),
drawn from the run's DEF.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - t48 (release 1.1)
     - t59 (release 1.2)
   * - spread over the top's 8,376 registers, slow / fast (own check)
     - 0.589 / 0.223 ns
     - 0.214 / 0.081 ns
   * - earliest and latest top register, slow
     - 2.607, 3.197 ns
     - 2.660, 2.874 ns
   * - spread of the engines' means, slow / fast (own check)
     - 0.019 / 0.014 ns
     - 0.023 / 0.015 ns
   * - insertion delay, mean over both levels, slow / fast (own check)
     - 2.838 / 1.184 ns
     - 2.789 / 1.199 ns
   * - bank SRAM advance, slow (own check)
     - 0.278 to 0.442 ns
     - 0.759 to 0.833 ns (plan 0.80)
   * - bank SRAM advance, fast (own check)
     - 0.105 to 0.165 ns
     - 0.333 to 0.361 ns (plan 0.35)
   * - sign-off ``clock_skew_ns``
     - 0.561 ns
     - 0.204 ns
   * - sign-off ``clock_latency_ns``
     - 2.735 ns
     - 2.620 ns
   * - sign-off clock power (``clock_power_mw``)
     - 8.49 mW
     - 15.14 mW
   * - port skew, ``func`` / ``shift``, slow
     - 0.276 / 0.309 ns
     - 0.065 / 0.118 ns
   * - setup (slow), hold (fast)
     - +0.243 / +0.115 ns
     - +0.339 / +0.120 ns
   * - clock nets split by the ECO
     - 1
     - 0
   * - cell area (flow, final)
     - 788,694 um2
     - 829,738 um2

The insertion delay at the fast corner is 15 ps longer than in run t48,
because the engines' branch is matched to the top at the slow corner and
the engines' registers come 0.03 ns after the top's at the fast corner.
The specification limits the insertion delay at the slow corner, where
sign-off reads the clock latency. The cell area grew by 41,044 um2 (5%):
the delay buffers ahead of the region drivers, the feeders and trunk
cells, and the tree builder's buffers below 20 drivers in place of one
tree. The same cells raise sign-off's clock power from 8.49 to 15.14 mW
and the top's power on the workload from 175.6 to 182.3 mW. No target
limits power, and the trade buys the spread, the planned bank advance
and 0.096 ns of setup.

2 Cause
-------

The project's clock check, run first on run t48, reads the spread of
the top's registers as 0.589 ns at the slow corner. Its earliest
registers are the bank bands' and the merge's, its latest the return
stations' data registers. The stock tree is 8 to 17 levels deep from
the pin (``CTS-0102``), its gated branches hang at whatever depth the
builder reached, and the four correcting passes of release 1.1 each
moved part of the tree after it was built. Nothing planned the banks'
advance, which came out between 0.28 and 0.44 ns.

3 Runs
------

Every run was judged first on the tree report
(``build/place/me_top/*_clock_regions.rpt``: arrivals by region driver
and clock gate, at global route on estimated and at the end on extracted
wires), then on sign-off's timing groups (``signoff run
signoff/me_top.toml --only parasitics,slack,clocks,electrical``) and the
clock check on their parasitics. The figures are at the slow corner.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Top spread, slow / fast (ns)
     - Sign-off setup / hold / skew / port skew, worst mode (ns)
   * - t49
     - root, centre, west and east, column and region drivers; gates'
       trees built in the same call as the regions'
     - 2.340 / 0.920, global route (flow)
     - not run
   * - t50
     - t49 with the gates' trees built first
     - 1.867 / 0.838, global route (flow)
     - not run
   * - t51
     - a driver for each column's gates, delay buffers to the latest
       group at placement
     - 0.862 / 0.423, global route (flow); the latest group 3.73 ns
     - not run
   * - t52
     - gates back in their regions, late gates moved to the trunk, delay
       buffers for each group
     - 0.654 at global route (flow)
     - stopped in the ECO: 2,037 hold misses and 3,969 hold buffers that
       did not fit (cloned tree inverters, 48 loads a net)
   * - t53
     - t52 with a tree of buffers only
     - 0.715 / 0.290
     - +0.377 / +0.056 / 0.680 / 0.406
   * - t54
     - t53 with the trim on the routed database
     - 0.625 / 0.235
     - +0.122 / +0.097 / 0.594 / 0.361
   * - t55
     - root buffers, the clock wire estimate from t54's extraction, taps
       held to the capacitance limit, each bank's data gate on its own
       driver
     - 0.456 / 0.201
     - +0.204 / +0.079 / 0.435 / 0.286
   * - t56
     - groups on the column drivers' nets only
     - not read
     - the ECO split column 1's net (sign-off not completed)
   * - t57
     - a feeder per column for the north strip and north bank
     - 0.276 / 0.099
     - +0.746 / +0.110 / 0.263 / 0.184
   * - t58
     - t57 with the trim's size changes, which t57 had lost, and 70% steps
     - 0.322 / 0.114
     - +0.306 / +0.107 / 0.307 / 0.206
   * - t59
     - t58 with each half of the channel on its own driver, delay buffers
       kept in their driver's placement region, and the trim moving each
       bank SRAM to its planned advance
     - 0.214 / 0.081
     - +0.339 / +0.120 / 0.204 / 0.118
   * - t60
     - t59 with the region of t45 for the broadcast registers
     - 0.369 / 0.219
     - +0.292 / +0.114 / 0.351 / 0.255

Runs t49 and t50 showed that the builder balances a gate against the
free registers of a tree only when the gate's own tree stands before it
is built. Run t51 put each column's gates on one driver, whose tree the
builder delayed to its slowest gate, and the latest group came at
3.73 ns, far over the insertion delay of release 1.1. From run t52 on
the gates stay in their regions' trees. In run t52 the stock tree step
cloned the builder's inverters beside their loads, since it runs
``repair_clock_inverters`` after the plan, and the ECO then met 2,037
hold misses on nets of 48 loads; from run t53 the builder takes buffers
only.

Run t53 balanced the groups on estimated wires, and the routed trunk
came out up to 0.4 ns away from that estimate: the platform estimates
clock wires at 2.49 ohm/um and 0.145 fF/um, and the routed trunk nets
read about 0.5 ohm/um and 0.25 fF/um. Run t54 added the trim on the
routed database, but the ECO after it split the root's net and the west
and east drivers' nets over their capacitance limit and moved half the
die by 0.3 ns (design review, section 3, fault 1). Runs t55 to t57
removed each such split: root buffers, the measured wire figures for the
tree's own estimates, taps checked for fanout and capacitance, taps on
column nets only, and a feeder per column. From run t57 on the ECO
splits no clock net.

Run t57's spread of 0.276 ns came from the latest free registers of the
channel of column 1 (``u_loader.pair_strips_pending``, 2.92 ns), 600 um
from their region's driver, and from the trim, which had lost its size
changes in an edit and moved in steps of one whole buffer. Run t58
restored them and aims each step at 70% of the distance, since the
trim's estimated steps and the extracted result differ by a third or
so. Its bank 6 still swung about the target, because the delay buffers
of a driver inside a placement region were legalized outside it and
moved at each change. Run t59 keeps them in the region, gives each half
of each column's channel its own driver, and moves each SRAM to its
planned advance in the trim.

4 Passes removed
----------------

The trunk split of release 1.1 (one buffer per load on every trunk net
over 1,250 um) is gone: no net of the designed trunk is longer than
1,060 um, and the root buffers keep the root's own net short. The clock
gates' move of release 1.1 is gone too: the builder balances each
region's gates against its free registers, and the balance step moves a
gate that is still late to its column driver's or feeder's net with
delay buffers (two gates of the merge in run t59). The joining of the
builder's buffers to their sinks' placement regions stays, and the
engines' branch stays, with its tap held to the capacitance limit and
its root trimmed as one of the groups.

5 Dependence on placement
-------------------------

Run t60 puts the region of run t45 (the registers that drive the
engines' candidate inputs and the core reset synchronizer, on the
channel's south rows over the middle of the engine row) on the designed
distribution, with everything else as in run t59. The region does not
help, and it is not kept. Its figures miss the targets:

- the spread over the top's registers is 0.369 ns at the slow corner
  and 0.219 ns at the fast corner, 0.119 and 0.099 ns over the limits;
- the insertion delay is 2.976 ns, 0.138 ns over release 1.1's;
- the engines' means lie within 0.019 ns, each bank SRAM's advance
  within 0.05 ns of the plan, and port skew is 0.255 ns at most, all
  within their limits;
- sign-off reads setup +0.292 ns and hold +0.114 ns;
- the global route left 15 tracks of overflow, which detailed routing
  cleared (accepted for this run only).

The cause is the placement that the region moves. The reference
staging's 2,048 registers moved from column 1 to the west half of
column 2's channel, where its gate joined twelve other gates below one
region driver. That region's tree spread its registers over 0.338 ns
(flow extraction), and one net of the staging gate's own tree came
over its capacitance limit, which the ECO split. The trim keeps the
group means within 58 ps of its target of 2.896 ns, but it cannot
narrow a region's own tree. The distribution's figures therefore hold
only as long as no region's tree has to balance a gate of 2,048
registers against a dozen others. A region driver for each large gate
would remove that dependence, and was not tried.

6 Reports
---------

Lines of the tree report at the end of run t59
(``6_final_clock_regions.rpt``, the flow's extraction, arrivals in ns,
the fast corner's columns cut off):

::

  region           sinks   slow     min    mean     max  spread    fast
  all              all     8376   2.591   2.661   2.788   0.197    8376
  all              free    1438   2.618   2.685   2.788   0.170    1438
  all              gated   6938   2.591   2.656   2.754   0.163    6938
  channel1_west    free     379   2.641   2.681   2.715   0.074     379
  channel1_west    gated   2314   2.598   2.634   2.671   0.073    2314
  strip3           free     140   2.618   2.659   2.733   0.116     140
  trunk            gated     96   2.658   2.716   2.747   0.089      96
  
  clock pin                     slow      fast
  u_engine0/clk                1.656     0.689
  clock_root                   0.332     0.134
  clock_root_west              0.603     0.231
  clock_root_east              0.603     0.231
  clock_west                   0.804     0.322
  clock_column0                1.014     0.414
  clock_feed0                  1.193     0.483
  clock_region_strip0          1.885     0.748

The clock check on the sign-off parasitics of run t59:

::

  func slow: clk arrival (ns), late
    unit     registers     min    mean     max  spread
    top         8376   2.660   2.751   2.874   0.214
    engine0     2315   2.720   2.812   2.871   0.151
    engine1     2315   2.734   2.826   2.884   0.151
    engine2     2315   2.744   2.835   2.894   0.151
    engine3     2315   2.727   2.818   2.877   0.151
    all        17636   2.660   2.789   2.894   0.234
    engine references (mean of each engine): 2.812 2.826 2.835 2.818, spread 0.023 ns
    insertion delay (mean over both levels): 2.789 ns, at most 2.838
    bank SRAM advance over its data registers (ns), planned 0.80 within 0.1
    bank      sram registers     min    mean     max
    0        1.974        64   0.757   0.759   0.762
    1        1.963        64   0.778   0.781   0.785
    2        1.951        64   0.821   0.824   0.826
    3        1.920        64   0.830   0.833   0.838
    4        1.929        64   0.826   0.831   0.836
    5        1.924        64   0.819   0.823   0.827
    6        1.942        64   0.803   0.813   0.822
    7        1.964        64   0.769   0.771   0.775
  func fast: clk arrival (ns), late
    unit     registers     min    mean     max  spread
    top         8376   1.142   1.181   1.223   0.081
    engine0     2315   1.168   1.209   1.240   0.072
    engine1     2315   1.176   1.218   1.249   0.072
    engine2     2315   1.183   1.224   1.255   0.072
    engine3     2315   1.172   1.214   1.245   0.072
    all        17636   1.142   1.199   1.255   0.113
    engine references (mean of each engine): 1.209 1.218 1.224 1.214, spread 0.015 ns
    insertion delay (mean over both levels): 1.199 ns, no limit at this corner
    bank SRAM advance over its data registers (ns), planned 0.35 within 0.1
    bank      sram registers     min    mean     max
    0        0.837        64   0.332   0.333   0.335
    1        0.832        64   0.338   0.340   0.343
    2        0.834        64   0.358   0.361   0.363
    3        0.823        64   0.359   0.361   0.365
    4        0.822        64   0.355   0.360   0.364
    5        0.818        64   0.356   0.358   0.361
    6        0.827        64   0.343   0.349   0.358
    7        0.837        64   0.336   0.338   0.340
  PASS clock_arrival: 2 corners, every clk arrival figure within the specification's limits

The trim's log, first and last rounds:

::

  [INFO FLW-0921] clock trim round 1: target 2.681 ns, 21 groups, farthest 0.143 ns off
  [INFO FLW-0926] clock trim round 1: bank SRAMs up to 0.092 ns from the planned advance
  [INFO FLW-0926] clock trim round 6: bank SRAMs up to 0.051 ns from the planned advance
  [INFO FLW-0921] clock trim round 7: target 2.681 ns, 21 groups, farthest 0.023 ns off
  [INFO FLW-0926] clock trim round 7: bank SRAMs up to 0.051 ns from the planned advance
  [INFO FLW-0988] eco: 0 clock nets over their capacitance limit split
  [INFO FLW-0988] eco: 0 clock nets over their capacitance limit split

7 Release run
-------------

Run t59 was recorded by ``make signoff-top ENGINE_SIGNED_OFF=1
SIGNOFF_ARGS=--record`` (SIGNOFF PASS, 30 checks passed, 1,294 s). Its
final DEF is identical, byte for byte, to that of the run of section 3. The release run is one ``make signoff THREADS=6`` from a
clean clone of commit ``a689242`` with an empty ``HOME``, then ``make
handoff``. It rebuilt both levels from synthesis and gave SIGNOFF PASS
at the release bars on both levels, the engine with 30 checks passed
and the top with 31, both with their record checks passed against
``runs/signoff.csv``, in 1,848 s. All 12 own scripts passed,
among them the clock check with the figures of section 6 and flat
timing with setup +0.340 ns and hold +0.109 ns and all 80 read-path
stages met, and ``make handoff`` passed. The port budget and bank
tables of the integration notes were generated from it (``make
timing-tables``).

A release run from commit ``4b8ff43`` was stopped during the top's
sign-off, because its hand-off would have named run t48. A second, from
commit ``7e6972b``, passed ``make signoff`` in
1,981 s and stopped in ``make handoff``, because the committed pin list
still named run t48 and its DEF. The list was generated again from run
t59's DEF (commit ``a689242``), whose pins stand where run t48 had them,
and the release run was repeated.

8 Not checked
-------------

The distribution was designed and checked in ``func``; ``shift`` uses
the same tree at 25 MHz, and sign-off's ``shift`` figures are given
above. The trim estimates each change on placement wires and judges it
on the next extraction, so it ends within 20 to 23 ps of its target,
not on it. The flow's extraction and sign-off's differ, so the groups
that the trim left within 23 ps spread over 0.214 ns at sign-off, with
the trees below the drivers. The review's fault 2 (the engines' branch)
did not appear in the built design, and its estimate with the
platform's clock wire was not repeated with the measured one.
