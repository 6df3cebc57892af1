..
   ------------------------------------------------------------------
   engine_clock_branch.rst
   Engine clock branch and port budgets, runs t44 to t48
   ------------------------------------------------------------------

Engine clock branch and port budgets (runs t44 to t48)
======================================================

1 Result
--------

Run t48 is the top of release 1.1, on the views of engine run e9, which
are unchanged. The engines have their own branch of the top's clock
tree, and the top is laid out against a view of the engine that holds
every port to its budget. Every engine port now meets its group's budget
in all four placements, and the engines' mean register arrivals lie
within 0.018 ns of each other at the slow corner and 0.013 ns at the
fast corner (``make timing-tables``). The global route has no overflow.
The figures below are sign-off's, and the budget figures come from the
generated tables (integration notes, section 6). The routed top is
``img/me_top_t48_routed.png`` (also ``img/me_top_routed.png``), and its
global-route congestion map ``img/me_top_t48_grt_congestion.png``, which
marks no gcell over its capacity, each drawn from the run's DEF.

==============================  ==================  ==================
Figure                          t43 (release 1.0)   t48 (release 1.1)
==============================  ==================  ==================
engine references, slow         2.239 to 2.700 ns   2.666 to 2.684 ns
engine references, fast         not tabled          1.120 to 1.133 ns
ports over their budget         9                   0
least budget margin             -0.750 ns           +0.531 ns
setup, slow corner              +0.130 ns           +0.243 ns
hold, fast corner               +0.025 ns           +0.115 ns
port skew, ``func``, slow       0.395 ns            0.276 ns
flat timing (own), setup/hold   +0.131 / +0.009 ns  +0.245 / +0.109 ns
global-route overflow           1 track             0
==============================  ==================  ==================

Seven runs led there. Each was judged from the engines' clock-pin
arrivals after the tree, and then from sign-off's timing groups
(``signoff run signoff/me_top.toml --only
parasitics,slack,clocks,electrical``) and the budget tables on their
parasitics, before any whole sign-off. The port skew in the table below
is sign-off's ``port_skew_ns``, the worst of both modes. For runs t47
and t48 that is the ``shift`` mode's 0.309 ns, against 0.276 ns in
``func`` (section 6 and the table above).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Engine references, slow (ns)
     - Sign-off setup / hold / port skew, worst mode (ns)
     - Ports over budget
   * - t43
     - release 1.0
     - 2.239 to 2.700
     - +0.130 / +0.025 / 0.395
     - 9
   * - t44
     - engine branch and even trunk split, on t43's placement
     - 2.443 to 2.463
     - +0.349 / +0.062 / 0.432
     - 2, both into ``u_engine3``
   * - t45
     - t44 with the candidate registers and the core reset synchronizer in a
       region over the middle of the engine row
     - not read
     - +0.297 / +0.030 / 0.508
     - tables failed on a tree buffer left driving nothing
   * - t46
     - t45 with that buffer removed
     - 2.764 to 2.783
     - +0.221 / -0.041 / 0.619
     - 6
   * - t46b
     - t46 with the tree builder's cells held to 60% of their capacitance
       limit
     - as t46
     - as t46
     - as t46
   * - t47
     - t44 laid out against the budget view of the engine
     - 2.666 to 2.684
     - +0.243 / +0.115 / 0.309
     - 0
   * - t47b
     - t47 with the region of t45
     - not read
     - +0.071 / +0.100 / 0.618
     - tables failed on a tree buffer left driving nothing
   * - t48
     - t47 with tree buffers left driving nothing removed after the clock
       gates' move; the recording run
     - 2.666 to 2.684
     - +0.243 / +0.115 / 0.309
     - 0

2 Cause
-------

The tree of run t43 was traced from the clock port to each engine pin
(``flow/me_top/clock_branches.tcl``, now part of the top's reports). After
the tree, with placement estimates, the four pins were within 0.04 ns::

    engine    driver             cell            x_um    y_um loads span_um slow_ns
    u_engine0 clkbuf_2_0_0_clk   sg13g2_buf_16 1860.5  1289.0     2  1428.1   0.981
    u_engine0 clkbuf_3_0_0_clk   sg13g2_inv_16 1182.7  1213.4     2  1162.1   5.307
    u_engine0 clkbuf_4_0__f_clk  sg13g2_inv_16  714.7  1096.2     3   861.5   1.284
    u_engine0 clkbuf_leaf_0_clk  sg13g2_buf_16  282.2  1096.2     1   264.0   1.449
    u_engine0 pin clk                                                         1.512
    u_engine3 pin clk                                                         1.472

One trunk net, driven from the middle of the channel, parts the tree
into its west half (``u_engine0`` and ``u_engine1``) and its east half,
and spans 1,428 um. At sign-off's slow corner it drove 310 fF, over the
300 fF limit, and the ECO split it. The ECO buffers the far half of a
net's loads, which for a net of two loads is one side, so the west half
of the die took an extra ``sg13g2_buf_8``. On the final layout, with
extracted wires::

    u_engine0 clkbuf_2_0_0_clk   sg13g2_buf_16 1860.5  1289.0     2   742.6   0.836
    u_engine0 clkeco16839        sg13g2_buf_8  1860.5  1285.2     1   744.7   1.048
    u_engine0 pin clk                                                         1.568
    u_engine3 pin clk                                                         1.263

So the imbalance did not come from the rule that holds the tree's cells
500 um apart, as the release 1.0 record supposed, but from the ECO's
split of the trunk net that the rule did not shorten. The engines also
hung on four different leaves, each 264 um above its pin, behind
branches of the stock tree of 3 and 4 loads that were not matched.

3 The engines' branch
---------------------

``flow/me_top/engine_clock.tcl`` runs after the stock tree and the
clock gates' move. It finds the engines and their clock pins, takes the
pins off the stock tree (with the four leaves that then drive nothing),
and builds one branch of ``sg13g2_buf_16``: two drivers side by side
above the middle of the engine row, one buffer over the middle of each
engine pair, 860 um away, and one over each pin, 430 um further and 264
um above it. Every path from the branch's root to a pin has the same
cells and wire lengths. The root is an ``sg13g2_buf_16``, ``_8`` or
``_4`` on a trunk net of the clock's own polarity, and the tap and the
size are those that bring the engines' registers, behind the 1.000 ns
insertion delay of the engine's slow view, nearest the mean arrival of
the 2,879 top registers that face the engine ports. In run t48 that was
an ``sg13g2_buf_8`` on ``clknet_4_0_0_clk``, 0.016 ns from the mean. The
branch keeps the tree's non-default rule and is held from later repair.
Its longest nets, the 860 um runs from the middle to the pairs, carry
0.128 pF of wire at sign-off's slow corner (its SPEF), so with their
loads' pins they stay near 0.15 pF, half the 300 fF limit that the 500
um rule was made for.

``flow/me_top/clock_trunk.tcl`` gives a trunk net of more than 1,250 um
one buffer for each of its loads, beside its driver, so that each side
takes the same delay before the ECO has to split it. In run t48 that was
the 1,379 um net ``clknet_4_0_0_clk``. The ECO still splits the clock
nets that are over their limit at sign-off's corner, one in run t48,
the first net behind the reference staging's clock gate
(``u_ref_staging.u_beats_gate``), whose far registers then take one
more buffer.

4 Attempts
----------

Run t44 put the branch on t43's placement. The engines' references came
within 0.020 ns, and the global route had no overflow, but two inputs of
``u_engine3`` stayed over their budgets, ``cand_data[10]`` by 0.432 ns
and ``rst_n`` by 0.219 ns. The clock was no longer the cause. The
dispatcher's candidate registers stood at x = 242 um, above
``u_engine0``, and the path to ``u_engine3`` crossed 2.6 mm on small
cells with slews over 1 ns, while its flat slack was +0.369 ns::

     0.959    1.015    3.650 ^ u_dispatcher.engine_cand_data[10]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     1.211    1.142    4.792 ^ load_slew5681/X (sg13g2_buf_1)
     1.367    1.755    6.547 v rebuffer10756/Y (sg13g2_inv_1)
     1.136    1.567    8.114 ^ rebuffer10757/Y (sg13g2_inv_1)
     1.082    1.132    9.246 ^ load_slew5683/X (sg13g2_buf_1)

The top's flow timed the engine through its own view, which asks of an
input only what the engine's first register needs, about 1 ns less than
the budget, so repair had no reason to speed the path up.

Runs t45 and t46 moved the candidate registers and the core reset
synchronizer into a region over the middle of the engine row. The whole
placement moved with them, the stock tree came out 0.3 ns later with
0.82 to 0.88 ns of skew, port skew rose to 0.508 and 0.619 ns over the
0.5 ns limit, hold fell to -0.041 ns, and six ports of three engines
missed their budgets. The region was taken out again. Run t45's budget
tables also stopped on ``clkbuf_4_0__f_clk``, a tree buffer whose only
loads were two engine leaves; the engine step now removes such cells
up the tree. Run t46b held the tree builder's cells to 60% of their
capacitance limit (``-sink_buffer_max_cap_derate 0.6``) and gave a
layout identical to t46's, so the option was dropped.

Run t47 went back to t44's placement and laid the top out against a
budget view of the engine (``flow/me_top/budget_view.tcl``): a copy of
its slow view in which each input's setup is the period less the setup
uncertainty, the insertion delay and the input's budget, and each
output's clock-to-output is the insertion delay plus the period less the
output's budget. The top's repair then sees each budget as a timing
check. Every port met its budget, by 0.531 ns at least
(``rreq_valid`` out of ``u_engine0``), and sign-off's hold rose to
+0.115 ns. The hold arcs and the fast view are the engine's own, and
sign-off and the hand-off views use the engine's own views. The tree
also changed, since the tree builder looks at the data paths. Run t47b
added the region of t45 again and lost port skew (0.618 ns), so t47's
placement stays. Its tables stopped on a tree buffer that the clock
gates' move had left driving nothing, which the gates' move now removes
too. Run t48 is t47 with that change, and came out identical to it.

5 Global route
--------------

Every run from t44 on reached zero overflow at global route, first
route and after the repairs, with Metal3 and Metal5 at most 59.9% at
the column boundaries. The row ``global_route_overflow`` is removed
from ``signoff/pending``, and ``make signoff`` again starts detailed
routing only from a global route without overflow.

6 Sign-off of run t48
---------------------

Run t48 was signed off as a whole with ``signoff run signoff/me_top.toml
--record``, which wrote its figures to ``runs/signoff.csv``, and gave
SIGNOFF PASS with 30 checks passed. Its main figures, from
``build/signoff/me_top/report.json``, are below, with run t43's.

======================  ===================  ===================
Figure                  t43                  t48
======================  ===================  ===================
setup, slow corner      +0.130 ns            +0.243 ns
hold, fast corner       +0.025 ns            +0.115 ns
port skew, ``func``     0.395 ns             0.276 ns
clock skew              0.857 ns             0.561 ns
clock-pin slew, typ.    72.8 ps              74.5 ps
static IR drop, VDD     1.04% (12.4 mV)      1.03% (12.3 mV)
power on the workload   174.9 mW             175.6 mW
cell area               785,477 um2          788,694 um2
router violations       0                    0
DRC and LVS             clean                clean
======================  ===================  ===================

The worst setup path is still the long haul from the data register of
bank 0 to the return station of engine 3, and the worst hold path at
the fast corner is now a window write from a pair queue into the pins
of bank 7. The project's own scripts (``make own-signoff``) passed 11 of
11, the two clock-slew checks skipping as before because no constraint
sets a clock-path slew limit::

    PASS flat_timing: me_top in 4 mode and corner sessions: setup WNS 0.245 TNS 0.000, hold WNS 0.109 TNS 0.000 ns, 80 read-path stages
    PASS ir_split: VDD 0.034 + 1.028 = 1.061%; VSS 0.030 + 0.731 = 0.761% (engine + top, limits 1.5 + 1.5 = 3%)
    own-signoff: 11 of 11 checks passed or skipped with a reason

The release run of 1.1 was one ``make signoff THREADS=6`` from a clean
clone of commit ``7530474``, with an empty home folder, on a machine of
15 cores. It rebuilt the engine and the top from synthesis, took
1,725 s, and ended::

    SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS me_top: 31 passed; not applicable: frozen, rebuilt, faults
    own-signoff: 11 of 11 checks passed or skipped with a reason

Both reports hold ``"release": true``, and both record checks compared
their figures with ``runs/signoff.csv`` and passed. The top's final DEF
is byte for byte that of run t48, and its figures are those above. ``make
handoff`` then passed on the same clone::

    PASS handoff: 22 files in build/handoff, engine e9 and top t48 in SIGNOFF PASS, listed in build/handoff/manifest.csv

and ``make timing-tables`` wrote the engine port and bank tables of the
integration notes from the release run.

7 Not checked
-------------

The budget view raises every table entry to at least the budgeted
value, so the top's flow no longer sees how the engine's output delay
grows with load below that value; sign-off, with the engine's own view,
does. The budget tables judge the ports at the slow corner for setup and
the fast corner for hold, and not the typical corner. The region
experiment was judged on one placement only.
