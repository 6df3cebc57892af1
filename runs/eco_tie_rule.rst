..
   ------------------------------------------------------------------
   eco_tie_rule.rst
   Tie rule ECO of release 1.5, runs e12 to t122
   ------------------------------------------------------------------

Tie rule ECO (runs e12, t121, e13 and t122)
===========================================

1 The change
------------

Release 1.5 changes the tie rule of the best candidate (Barbizon-ME Motion Estimator
Specification, section 4.5) as an ECO on release 1.4's routed databases: e9 and t112 at 118 MHz,
e11 and t120 at 133 MHz. Between equal scores the shorter vector now wins, and between equal
lengths the earlier candidate. The engine is changed first, and the top then takes the ECO
engine's views. No port, pin or register is added, and no start cell is moved or removed.

1.1 Engine
~~~~~~~~~~

The best registers load through the clock gate ``u_best.u_gate_best.u_gate``. An OR cell
(``sg13g2_or2_2``) is spliced in front of the gate's GATE pin, so the frozen enable still opens the
gate and the tie term opens it as well. The tie term is ``score_valid`` AND equal scores AND a
shorter retired vector than the best one, and it reads only registers that the frozen netlist
already holds: ``u_norm.score_valid``, ``u_norm.score[15:0]``, ``u_read_seq.retired_dx`` and
``retired_dy``, and ``u_best.best_score``, ``best_dx`` and ``best_dy``. The term
(``eco/logic/me_eco_engine.sv``) was synthesized for area at a virtual period of 2 ns into 176
cells (1,881 um2) with no negative slack. The stage bound its 67 port bits and spliced one pin in
both grades.

1.2 Top merge
~~~~~~~~~~~~~

The merge picks the better of engines 0 and 1 (pick 0) and of engines 2 and 3 (pick 1), and then
the better of the two pairs (final pick). The planner (``eco/plan_merge.py``) simulates the frozen
top netlist on 1,024 patterns and matches the nets in front of the pair and result registers (936
at 118 MHz, 1,093 at 133 MHz) with each pick's terms. Each pick then gets a module of new logic,
spliced at the net that carries its choice, and reuses the compares that already exist. The plans
of ``build/eco/plan/me_top/plan.rpt`` and ``build/133/eco/plan/me_top/plan.rpt`` are listed below.
A net marked ``~`` carries the complement of the term.

=====  ===========  ==========================================  ===========================================
Grade  Pick         Spliced nets                                Reused nets
=====  ===========  ==========================================  ===========================================
118    pick 0       ``_10986_`` (take_a, inverted) and          equal ``net14201``, found_a ``~_10966_``,
                    ``_10990_`` (take_b, inverted)              take ``~_01852_``
118    pick 1       ``_09002_`` (win)                           found_a ``~_08876_``, found_b ``~_09001_``,
                                                                take ``~_01852_``
118    final        ``_10727_`` (win, inverted)                 equal ``~_10679_``
133    pick 0       ``_10927_`` and ``net12223`` (take_a),      found_a ``~_10896_``, found_b ``~_10922_``,
                    ``net12968`` (take_b, inverted)             take ``~_01787_``
133    pick 1       ``_11208_`` (win)                           equal ``~_11136_``, found_a ``~_11083_``,
                                                                found_b ``_11077_``, take ``~_01787_``
133    final        ``_10649_`` (win)                           equal ``_10554_``
=====  ===========  ==========================================  ===========================================

The planner checks a plan by simulating the frozen netlist with each spliced net forced to the new
rule's value. At 118 MHz its first two plans spliced pick 0 at its win net, and 109 register inputs
differed from the new rule. The third spliced pick 0 at the loads of its pair, and none differed. At
133 MHz the first plan passed. The stage bound 160 port bits and spliced 4 nets at 118 MHz, and 147
port bits and 5 nets at 133 MHz.

The added logic is listed below by module, as synthesized (``cells.rpt`` and ``wns.rpt`` of each
module). The merge's modules were built for speed at 118 MHz and for area at 133 MHz, and none of
them meets its virtual period.

===================  ======  ===========  ======  ======  ======  =========
Module               Grade   Build        Period  Cells   Area    Slack
                                          (ns)            (um2)   (ns)
===================  ======  ===========  ======  ======  ======  =========
``me_eco_engine``    both    area         2.0     176     1,881   0.000
``me_eco_merge_p0``  118     speed        1.5     201     2,096   -0.761
``me_eco_merge_p1``  118     speed        1.5     225     2,357   -0.731
``me_eco_merge_pf``  118     speed        1.5     194     1,998   -0.698
``me_eco_merge_p0``  133     area         2.0     188     2,061   -0.557
``me_eco_merge_p1``  133     area         2.0     161     1,729   -0.433
``me_eco_merge_pf``  133     area         2.0     156     1,720   -0.480
===================  ======  ===========  ======  ======  ======  =========

2 Cells and nets
----------------

The stage places each module's cells in free sites around the old driver of its splice, with the
start cells fixed, and moves the new cells to shorten their own wires after legalizing. It then
repairs slew and capacitance with 15% in hand, repairs setup and hold on the change's nets only, and
routes again every net that a new cell touches, in rounds, until setup holds 0.15 ns at the flow's
extraction (wires times 1.12 at the top). The rounds of each run are listed below, from the
stage's log (``change.log``).

=====  ===================  ============  ============  ======  ==============  ===========
Run    Before, setup and    Cells by      Nets routed   Rounds  After, setup    Cells added
       hold (ns)            group         by round              and hold (ns)
=====  ===================  ============  ============  ======  ==============  ===========
e12    +0.807, +0.090       176           247           1       +0.814, +0.088  181
e13    +0.248, +0.091       176           245           1       +0.253, +0.094  179
t121   +0.291, +0.135       201, 225,     793, 794      2       +0.338, +0.138  638
                            194
t122   +0.497, +0.101       188, 161,     700, 830      2       +0.395, +0.088  686
                            156
=====  ===================  ============  ============  ======  ==============  ===========

At 118 MHz round 1 of the top ended at -0.366 ns, and at 133 MHz at -0.469 ns with 4 slew and
capacitance misses. Two start nets of the 133 MHz top, the scan-enable net ``net14348`` and
``net3962``, went over a limit after they were routed again and were repaired in round 2 (section
9 gives the reason).

Sign-off's [frozen] check counts what each run changed against its start database. Its figures are
listed below, with the bound of 2% of the start's nets. The last three columns split the same nets
by a comparison of the NETS sections of the start and ECO DEFs: nets that are new, start nets with
a new connection, and start nets that the router drew again without one (clock nets in brackets).
That comparison counts 277, 283, 1,127 and 1,337 nets, against the check's 278, 284, 1,118 and
1,327.

=====  =====  =======  =======  =====  ========  ======  ====  ==========  ==========
Run    Cells  Cells    Cells    Cells  Nets      Bound   New   New         Redrawn
       added  removed  resized  moved  rerouted          nets  connection
=====  =====  =======  =======  =====  ========  ======  ====  ==========  ==========
e12    181    0        0        0      278       309     181   66          30 (3)
e13    179    0        0        0      284       312     179   66          38 (5)
t121   638    0        0        0      1,118     769     638   156         333 (10)
t122   686    0        0        0      1,327     854     686   144         507 (21)
=====  =====  =======  =======  =====  ========  ======  ====  ==========  ==========

Both engines stay within their bounds (1.80% and 1.82% of 15,468 and 15,611 nets). Both tops miss
theirs, with 2.90% of 38,494 and 3.11% of 42,717 nets, and the miss stands in ``signoff/pending``.
The new nets alone take 83% and 80% of the tops' bounds. The cells added stay within 400 at the
engine and 800 at the top. Of them, 176 at the engine and 620 and 505 at the top are the
synthesized logic, and the rest are repair buffers (5, 3, 18 and 181). The ECO engine's LEF
abstract equals release 1.4's in both grades.

The routed top of run t121 is shown below.

.. figure:: img/me_top_t121_routed.png
   :width: 100%

   Run t121, the 118 MHz top after the ECO, drawn from its final DEF by the ECO stage. The three
   groups of added cells stand around x = 2,730 to 3,050 um and y = 1,720 to 1,760 um, in the
   east half of the die near its north edge.

3 The frozen check
------------------

Each ECO configuration includes its level's locked limits and keeps the start's ports, pins, pin
order, outline, clock tree and placement. The 118 MHz top's table is shown below. The engines'
tables bound the rerouted nets with ``max``, and the tops' tables record them without a bound.

.. code-block:: toml

   [frozen]
   start  = "build/place/me_top/views/me_top.def"
   keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
   reason = "functional ECO of the tie rule on release 1.4's routed top"

   [[goal]]
   figure = "cells_added"
   max    = 800

   [[goal]]
   figure = "eco_nets_rerouted"
   value  = "nets_rerouted"

   [[goal]]
   figure = "power_mw"
   max    = 175.419

The check's lines of the four ECO sign-offs are listed below, with those of runs e13 and t122 from
their second sign-offs (section 9). No check wrote a note, and each of the six kept items reads
``0 changes``.

.. code-block:: text

   e12   PASS  frozen       6 of 6 items passed, 51 s
   e13   PASS  frozen       6 of 6 items passed, 61 s
   t121  PASS  frozen       6 of 6 items passed, 214 s
   t122  PASS  frozen       6 of 6 items passed, 286 s

4 Timing and power
------------------

The ECO sign-offs are compared with release 1.4's below. Every figure is sign-off's: setup at the
slow corner, hold at the fast corner, workload power and clock power at the typical corner, and
static IR drop on VDD. Port skew is the clock check's figure for ``clk`` at the slow corner, the
same in both modes at the engine, and clock latency is the mean arrival of ``clk`` at the slow
corner.

=============================  ===========  ===========  ===========  ===========
Figure                         e9           e12          e11          e13
=============================  ===========  ===========  ===========  ===========
grade, MHz                     118          118          133          133
setup, ns                      +0.789       +0.787       +0.225       +0.223
hold, ns                       +0.092       +0.092       +0.094       +0.095
workload power, mW             19.423       19.433       22.008       22.016
clock power, mW                2.725        2.728        3.249        3.253
cell area, um2                 270,041      271,937      270,799      272,686
static IR drop, VDD            0.034%       0.034%       0.041%       0.041%
port skew, ns                  0.087        0.089        0.090        0.092
clock latency, ns              1.378        1.380        1.562        1.564
=============================  ===========  ===========  ===========  ===========

=============================  ===========  ===========  ===========  ===========
Figure                         t112         t121         t120         t122
=============================  ===========  ===========  ===========  ===========
grade, MHz                     118          118          133          133
setup, ns                      +0.228       +0.162       +0.611       +0.410
hold, ns                       +0.127       +0.127       +0.102       +0.101
workload power, mW             174.42       174.48       199.76       199.85
clock power, mW                11.76        11.77        13.85        13.87
cell area, um2                 833,056      839,637      871,464      880,053
static IR drop, VDD            0.992%       0.993%       0.561%       0.561%
port skew, func, ns            0.072        0.072        0.124        0.125
port skew, shift, ns           0.094        0.094        0.125        0.125
clock latency, ns              2.643        2.643        2.591        2.594
=============================  ===========  ===========  ===========  ===========

The workload power rises by 0.010 mW (e12), 0.007 mW (e13), 0.057 mW (t121) and 0.091 mW (t122),
within the 1.0 mW allowed. Each top counts each engine with the power of its own ECO run.

The setup of run t121 falls by 0.066 ns on a path that the change does not touch, from
``u_xbar.phase[1]`` to ``u_xbar.read_select[0]``. The router drew net ``_14510_`` on that path
again without a new connection, and its load rose from 96.6 to 106.0 fF, so the path arrives 0.107
ns later (0.270 ns of slack in t112, 0.162 ns in t121). The worst path of run t122 is the merge's
own, from ``u_merge.g_engine[0].u_fifo.head_data[62]`` to ``u_merge.pair_best[14]``.

5 Equivalence
-------------

The equiv check compares each ECO netlist with the synthesized patched RTL, and the rtl check with
the patched RTL. Each check writes the points that it did not prove to ``points.txt``, and the files
of release 1.4's and the ECO's sign-offs were compared with ``sort`` and ``comm``. The counts are
listed below, with the points grouped by register.

=========  ======  ======  ======  ======  ==================================  ==================================
Level      equiv   equiv   rtl     rtl     Newly unproved                      Newly proved
           1.4     ECO     1.4     ECO
=========  ======  ======  ======  ======  ==================================  ==================================
e9, e12    0       0       130     131     14: ``u_best.best_dx`` (8 bits),    13: ``u_lanes`` lane products
                                           ``best_dy`` (6)                     (12), ``u_norm.digit_product`` (1)
e11, e13   0       0       135     132     15: ``u_best.best_dx`` (8),         18: lane products (12),
                                           ``best_dy`` (6),                    ``u_lanes.pixel_sum`` (4),
                                           ``u_lanes.pixel_sum`` (1)           ``u_norm.digit_product`` (2)
t112,      0       0       8       8       none                                none
t121
t120,      0       0       8       8       none                                none
t122
=========  ======  ======  ======  ======  ==================================  ==================================

The equiv check proves every point at every level. The rtl check passes at every level, since it
lets the points that it did not prove rest on 64 random runs of 20,000 cycles, which found no
difference. Its note in run e12 reads as follows.

.. code-block:: text

   not a full proof: 131 of 7291 compare points rest on 20000 random cycles
   (u_best.best_dx[0], u_best.best_dx[1], u_best.best_dx[2] and 128 more)

The best vector's bits are the registers that the tie term loads, and the rtl check leaves 14 of
them unproved in both grades that release 1.4's sign-off proved. Three builds of the engine's term
were tried at 118 MHz. Built for area at high effort it left 22 points newly unproved, with the
rewrites that are hardest to prove left out 14, and at the lowest effort with those rewrites left
out 21. The second is the one built.

6 Attempts at the top
---------------------

Five methods of laying out the merge's change were tried before the final one, on the frozen
118 MHz top and, where the run name says so, on the 133 MHz top. They are listed below with their
outcome, with the flow's setup slack at its own extraction unless sign-off is named.

=============  ==============================================  ======  ===========================================
Run            Method                                          Cells   Outcome
=============  ==============================================  ======  ===========================================
t121a          multiplexers at every changed register input    681     repair on estimates added 139 and 972
               (pair dx, dy and number, result dx and dy)              buffers, routing left 3,502 shorts, and
                                                                       extraction refused the layout
t121b          splices at the choice nets found by             442     legalizing moved 478 cells up to 409 um,
               simulation, all new cells at one point                  since the frozen placement regions kept
                                                                       the new cells out, and setup was -1.213
                                                                       ns after 3 rounds (1,384 nets routed)
t121c          one group per pick, placement regions           478     -0.168 ns after 3 rounds, with about 570
               removed, a multiplexer cell at each output              buffers and 1,221 nets routed
t121d          the layout tool's own edit steps: the changed   n/a     -2.3 ns after its routed-timing repair,
               cells placed, their nets routed, then its               which stopped as too far from its target
               routed-timing repair
t121e, t122a   groups at the spliced driver, register inputs   898     setup swung between -0.06 and +0.11 ns
               taken from the nearest buffered copy, 5 to 8    (133)   over the rounds; tops that ended at
               rounds                                                  +0.031 ns (118) and +0.002 ns (133) read
                                                                       -0.081 and -0.049 ns at sign-off's slow
                                                                       corner, 6 endpoints each
t122b          as t122a, with the merge's logic built for      n/a     stalled at -0.55 ns
               speed
t122c          as t122a, with setup repair without buffers     n/a     stalled at -1.9 ns
t121, t122     the new cells moved to shorten their own        638,    2 rounds in both grades (section 2)
               wires after legalizing, slew and capacitance    686
               repaired with 15% in hand, rounds until setup
               holds 0.15 ns
=============  ==============================================  ======  ===========================================

In t121e and t122a the rounds also routed only the nets whose wires repair had taken out, which
stalled 0.1 to 0.2 ns short of setup, since the repair's estimates of those nets ran ahead of their
routes. The final method adds its moves after legalizing because the legalizer spread each group
from one point in no order of its connections, and repair then put inverter pairs behind nearly
every cell. A first layout of t122 by the final method (683 cells, 1,313 nets) failed sign-off's
capacitance limit in shift mode, as section 9 describes.

7 Testbench
-----------

The patched testbench was run on the frozen RTL (``make eco-bench-frozen``), where it must fail.
Three of its 12 runs fail on the old rule, each at its first tied block, as the log lines below
show. In block 5 both candidates score 0, and the frozen RTL keeps (17, -5), which came first,
where the new rule takes (-3, 2).

.. code-block:: text

   scores       FAIL       0.08  BENCH FAIL result mismatch: got block 5 count 7 dx 17 dy -5
                                 score 0, expected block 5 count 7 dx -3 dy 2 score 0
   random       FAIL       0.38  BENCH FAIL result mismatch: got block 10 count 33 dx 0 dy 29
                                 score 0, expected block 10 count 33 dx -19 dy 6 score 0
   engine_ports FAIL       2.33  BENCH FAIL engine_ports: block 13 result 50006000220a80000,
                                 expected 50006000bfc030000
   total run time 14.24 s, 3 of 12 failed
   eco-bench-frozen: the bench fails on rtl, as it must

All 12 runs pass on the patched RTL. Each ECO sign-off runs the same testbench on the patched RTL
(bench) and on the ECO's synthesized and final netlists (gatesim), with the lines below. The
engine's runs test it through the top, as ``u_engine0`` to ``u_engine3`` and the port engine.

.. code-block:: text

   e12   PASS  bench        15 of 15 items passed, 182 s
   e12   PASS  gatesim      24 of 24 items passed, 370 s
   e13   PASS  bench        15 of 15 items passed, 184 s
   e13   PASS  gatesim      24 of 24 items passed, 443 s
   t121  PASS  bench        16 of 16 items passed, 42 s
   t121  PASS  gatesim      24 of 24 items passed, 412 s
   t122  PASS  bench        16 of 16 items passed, 34 s
   t122  PASS  gatesim      24 of 24 items passed, 213 s

The workload keeps 40.00 cycles per candidate at both levels. Line and branch coverage stay at
100% at both levels. The mutants are caught 29 of 30 and 18 of 20 at the top and 27 of 30 and 19
of 20 at the engine. Every survivor is a mutation that release 1.4 also left, and none lies in the
tie logic.

8 Stand-in DRC run
------------------

The kit's extra rules never ended on the top within the sign-off command (run record "Power
recovery", section 8). The stand-in, ``scripts/drc/extra_rules.py``, runs the kit's extra deck
(``sg13g2_maximal.drc``) in KLayout's deep mode at 4 threads under a limit of four hours, and fails
on a deck that does not end, a report that it cannot read or any marker. It was started at 19:32:50
on release 1.4's 118 MHz top of run t112, with the engines and SRAMs merged
(``/var/cache/s7-drc/t112/me_top.gds``), and writes to ``/var/cache/s10-drc/x118-t112/``.

The run did not end within its limit. The wrapper stopped the deck at the limit, KLayout exited
3 min 35 s later, and the wrapper wrote the summary below at 23:36:25.

.. code-block:: text

   layout: /var/cache/s7-drc/t112/me_top.gds
   top cell: me_top
   deck: /opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
   mode: deep, 4 threads
   time: 14615 s
   rules in the deck: 272
   rules reached: 0
   NOT ENDED: stopped at the limit of 4.0 h
   markers of the rules reached: none
   extra rules: FAIL

Its other markers of progress are listed below.

=====================================  ===============================================================
Item                                   Seen
=====================================  ===============================================================
deck log (``deck.log``)                8 lines, the last at 19:32:55: layout loaded, 4 threads, deep
                                       mode enabled
wrapper log (``extra_rules.log``)      the command line only, no rule's result line
report (``extra_rules.lyrdb``)         not written
process at 23:14                       4.1 GB resident, 13,941 s of processor time in 13,275 s
=====================================  ===============================================================

The deck prints each rule's result line on its standard output, which the wrapper keeps as
``extra_rules.log``. That output may have stayed in KLayout's buffer when the deck was stopped, so
"rules reached: 0" shows only that no line reached the file, and the rules that the deck ended are
not known. The processor time shows about one thread at work on average, although four were asked
for. The run gives no result for the extra rules on the top, and it fails.

9 Not checked, and weaknesses
-----------------------------

- Run t122's first recording sign-off ended in SIGNOFF FAIL, with the drc, lvs and levels checks
  failed. The 133 MHz ECO engine's views had been written again when the ECO stage of the top ran
  again, after run e13's sign-off had read them. Their GDS then differed from the one that e13's
  report names, so the top's sign-off found no run that had judged the engine. LVS stopped on the
  engine (``nothing shows that this macro is clean``), DRC merged the engines with their SRAMs and
  marked the 4,096 off-grid Metal1 pin points of the kit's SRAM inside them (run record "Power
  recovery", section 8), and the power check counted the engines only by their Liberty views.
  Run e13 was signed off again on the current views (SIGNOFF PASS, the same figures), and then run
  t122 (SIGNOFF PASS). The figures of this record are those of the second sign-offs. Whenever the
  stage writes the engine's views again, the engine must be signed off again before the top.
- Both tops miss the bound of 2% rerouted nets (1,118 against 769 in t121 and 1,327 against 854 in
  t122), and the miss stands in ``signoff/pending`` with its attempts. The 686 cells added in t122
  leave 114 of the 800 allowed.
- The rtl check leaves 14 points (e12) and 15 points (e13) unproved that release 1.4's sign-off
  proved (section 5), so the target of no newly unproved point is missed at the engine in both
  grades, and the rows stand in ``signoff/pending``. These points rest on the check's random
  cycles, and the equiv check proves them against the synthesized patched RTL.
- The router drew again nets that the change does not connect to: 30 and 38 in the engines and 333
  and 507 in the tops, among them 3, 5, 10 and 21 clock nets. The [frozen] check's ``clock_tree``
  item still reads 0 changes, so it does not compare the clock nets' wires. One such net costs run
  t121 0.066 ns of setup (section 4). The engine's clock skew rose from 0.146 ns in e11 to 0.165 ns
  in e13, and the cause was not traced.
- A block that closes in the same cycle as a tied score is not tested. When ``block_done`` and
  ``score_valid`` meet, the frozen term already opens the best registers' gate, so the tie term
  adds nothing (Barbizon-ME Design Review, section 6). No testbench run is shown to reach that
  cycle.
- The planner's own check forces each spliced net to the new rule's ideal value. It never
  simulates the synthesized modules or the reused nets, and it compares only the pair registers and
  result bits 0 to 31 (Barbizon-ME Design Review, section 6, fault 4). Sign-off's equivalence
  checks cover the built netlists, but a wrong plan would show only after the whole layout stage.
- Every module of the merge's added logic misses its virtual period, by 0.43 to 0.76 ns, and its
  synthesis does not fail on the miss (Barbizon-ME Design Review, section 6, fault 2). The top's
  setup is closed by the layout's repair alone.
- The first layout of t122 by the final method failed sign-off's capacitance limit in shift mode,
  at ``rebuffer14637/Y`` (335.2 fF against 300 fF at the slow corner). That cell drives the
  scan-enable net ``net14348``, a start net that went over the limit after the change's routing.
  The stage counted and repaired its
  limits with ``scan_en`` held at 0, where that tree is constant. It now counts and repairs them
  with ``scan_en`` free, and repairs a start net that the rerouting pushed over a limit.
- The stand-in DRC ran on release 1.4's 118 MHz top t112, not on run t121 or on either 133 MHz top,
  and stopped at its limit of four hours with no rule's result (section 8). The kit's extra rules
  stay unchecked on the top, the ECO's cells and wires included, in both grades. The stand-in
  reads the rules reached from the deck's buffered output, so a stopped run may not show the rules
  that it ended.
- The split of the rerouted nets (section 2) comes from a comparison of the DEFs, which counts 9
  and 10 nets more than sign-off at the tops and 1 net less at the engines. Sign-off's rule for
  counting a rerouted net was not read.

10 Release run
--------------

The release run is one ``make signoff THREADS=6`` from a clean clone of commit ``dcb0037`` with an
empty home folder (4,695 s). The final DEFs of the frozen levels are byte-identical to those of
runs e9, t112, e11 and t120, and those of the ECO to runs e12, t121, e13 and t122. Every
configuration ended as below, with its record check passed.

::

  [118] SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  [118] SIGNOFF PASS me_top: 31 passed; not applicable: frozen, rebuilt, faults
  [118] SIGNOFF PASS me_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  [118] SIGNOFF PASS me_top_eco: 32 passed; not applicable: rebuilt, faults
  [133] SIGNOFF PASS me_engine_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  [133] SIGNOFF PASS me_top_133: 31 passed; not applicable: frozen, rebuilt, faults
  [133] SIGNOFF PASS me_engine_133_eco: 31 passed; not applicable: rebuilt, levels, faults
  [133] SIGNOFF PASS me_top_133_eco: 32 passed; not applicable: rebuilt, faults
  own-signoff: 13 of 13 checks passed or skipped with a reason   (frozen and ECO, both grades)

``make handoff`` then stopped: its check matched the ECO engine's DEF by name against the sign-off
inputs, where the frozen start DEF of the ECO configuration has the same name. With that check
fixed (commit ``48ca270``), ``make handoff HANDOFF_COMMIT=dcb0037`` in the release clone built
both folders (25 files each, engines e12 and e13, tops t121 and t122). The release clone ran the
fixed hand-off script over its own tree, which the hand-off's commit check does not cover.
