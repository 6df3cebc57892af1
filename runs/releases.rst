..
   ------------------------------------------------------------------
   releases.rst
   Releases of Barbizon-ME, 1.0 to 1.5
   ------------------------------------------------------------------

Releases (1.0 to 1.5)
=====================

1 Releases
----------

Every release of Barbizon-ME is rebuilt by ``make signoff`` and then ``make handoff`` from a clean
clone of its commit, at ``THREADS=6`` on a machine of 15 cores. The releases are listed below with the runs of their final layouts and the
time that ``make signoff`` took in the release run.

=======  ===========  ===========  ===========  ====================================================
Release  Commit       Runs         Time         State
=======  ===========  ===========  ===========  ====================================================
1.5      section 2.2  e12, t121,   section 2.2  the tie rule as an ECO on release 1.4's layouts;
                      e13, t122                 SIGNOFF PASS on the four ECO levels in their
                                                sign-off runs (section 2.2); the tops'
                                                rerouted-net target missed (``signoff/pending``)
1.4      ``f8a0ca8``  e9, t112,    2,186 s      SIGNOFF PASS at the release bars on all four levels
                      e11, t120                 of both grades, every own script passed on both,
                                                ``make handoff`` passed for both; 174.4 and 199.8
                                                mW, clock power targets and the 118 MHz cell area
                                                target missed (``signoff/pending``)
1.3      ``495b39b``  e9, t59,     2,170 s      SIGNOFF PASS at the release bars on all four levels
                      e11, t68                  of both grades, every own script passed on both,
                                                ``make handoff`` passed for both; the 133 MHz grade
                                                and the Liberty check added
1.2      ``a689242``  e9, t59      1,848 s      SIGNOFF PASS at the release bars on both levels,
                                                every own script passed, ``make handoff`` passed;
                                                the top's clock distribution designed from the
                                                floorplan, spread 0.214 ns
1.1      ``7530474``  e9, t48      1,725 s      SIGNOFF PASS at the release bars on both levels,
                                                every own script passed, ``make handoff`` passed;
                                                engine port budgets met in all four placements,
                                                global route without overflow
1.0      ``d452095``  e9, t43      1,687 s      SIGNOFF PASS at the release bars on both levels,
                                                every own script passed; engine port budgets over
                                                by up to 0.750 ns in run t43, one Metal3 track of
                                                overflow at global route
=======  ===========  ===========  ===========  ====================================================

From release 1.3 on, ``make signoff`` builds both grades side by side at ``THREADS=6`` each.
Release 1.4 was run three times (section 3.2), in 2,135 s, 2,183 s and 2,186 s. A clean clone of
commit ``be39f44``, after release 1.0, was run as a new user would run it and took 3,886 s; it
rebuilt the same figures and the top's final DEF byte for byte. The sign-off command's own checks
take most of each run.

The RTL was frozen at commit ``5a1ec36``, and CI runs the coverage checks from commit ``a4a0b46``
on. A later change to the RTL needs a reason from a sign-off report, a review or a failing test,
and that reason is recorded in the run records with the change. Releases 1.1 to 1.3 keep the RTL
of release 1.0, and release 1.4 changes one module (section 3.1). Release 1.5 keeps the committed
RTL of release 1.4 and changes it only by a patch on a copy (section 2.1).

2 Release 1.5
-------------

2.1 Changes
~~~~~~~~~~~

Release 1.5 changes the tie rule of the best candidate. Between equal scores the shorter vector
now wins, and between equal lengths the candidate that came first in the stream (Barbizon-ME
Motion Estimator Specification, section 4.5). The change is made late, as an engineering change
order on release 1.4's routed databases of both levels in both grades, and the committed RTL,
testbench, model, constraints and flow scripts stay those of release 1.4, so that ``make`` still
rebuilds runs e9, t112, e11 and t120. The RTL, model and testbench changes are patches in
``eco/``, applied to a copy. The layout change adds the new logic to each frozen database and
draws again only the nets that it touches, and each ECO level has a sign-off configuration of its
own with a ``[frozen]`` table and the ECO's targets (Barbizon-ME Motion Estimator Specification,
section 14). The engine's LEF abstract and the pins of the top are those of release 1.4.

The release also shortens the README to under 10,000 characters and moves the release history
here. It marks the top's extra-rule DRC rows in ``signoff/pending`` as a case that the sign-off
command cannot serve, with a stand-in run by KLayout in deep mode. The simulation wrapper now
fails a run that the simulator passes after a failure, and the own timing scripts source one
loading preamble (``scripts/signoff/flat_load.tcl``).

2.2 Release run
~~~~~~~~~~~~~~~

``make signoff`` builds and signs off release 1.4's frozen levels, and then the ECO of each level
of each grade, the engine first and the top on the ECO engine's views, with the own scripts on the
ECO layouts. ``make handoff`` packs the ECO layouts of both grades.

The release run of 1.5 is one ``make signoff THREADS=6`` from a clean clone of commit ``dcb0037``
with an empty home folder, which took 4,695 s. It rebuilt release 1.4's four levels, whose final
DEFs are byte-identical to those of runs e9, t112, e11 and t120, and the ECO of each level, whose
final DEFs are byte-identical to those of runs e12, t121, e13 and t122. All eight configurations
gave SIGNOFF PASS at the release bars, their record checks passed, and the own scripts passed 13
of 13 on the frozen and on the ECO layouts of both grades. ``make handoff`` then stopped on a
check of the hand-off script that matched the ECO engine's DEF to the frozen start DEF of the same
name; with that check fixed (commit ``48ca270``) it built both grades' folders from the release
run's ECO layouts, checked against commit ``dcb0037``.

A second ``make signoff THREADS=6`` ran from a clean clone of commit ``35e6bed``, with an empty
home folder. That commit's testbench failed a half-rate figure above 40.70 (Barbizon-ME Motion
Estimator Specification, section 7.3), a check that commit ``01fdd21`` moved to ``tb/half_rate.sh``
so that the testbench stays equal to its locked copy. It took 6,929 s, with a DRC of the top's
extra rules beside it for 32 minutes. All eight configurations gave SIGNOFF PASS at the release
bars, with the lock check not applicable because that clone has no locked limits beside it (29
checks on each frozen engine, 30 on each frozen top and ECO engine, 31 on each ECO top), and the
own scripts passed 13 of 13 on the frozen and on the ECO layouts of both grades. Every bench
printed 40.53 at half input rate (seed 1), and the ECO levels' setup and hold, rerouted nets and IR
drop equal those of section 2.3. Its DEFs were not compared with earlier runs, and ``make handoff``
was not run.

The ECO layouts are engine run e12 and top run t121 at 118 MHz, and engine run e13 and top run
t122 at 133 MHz. Their figures below come from sign-off runs of the four ECO configurations in
recording mode, made before the release run, which record their figures in the table of sign-off
figures without the release bars. Runs e12 and t121 were laid out before the layout change counted
slew and capacitance with ``scan_en`` free (Barbizon-ME Motion Estimator Specification, section
14.4), and e13 and t122 after it. The release run, from a clean clone, lays out all four again
with the committed scripts.

2.3 Figures
~~~~~~~~~~~

The ECO's targets and the figures of both grades are listed below. The Barbizon-ME Motion
Estimator Specification, section 14.6, gives the whole table with release 1.4's figures beside
them.

=============================  =======================  =======================  =======================
Figure                         Target                   118 MHz                  133 MHz
=============================  =======================  =======================  =======================
sign-off, engine and top       SIGNOFF PASS             PASS (e12, t121)         PASS (e13, t122)
cells added, engine and top    at most 400 and 800      181 and 638              179 and 686
nets rerouted, engine          2% of the level's nets   278 against 309          284 against 312
nets rerouted, top             2% of the level's nets   1,118 against 769,       1,327 against 854,
                                                        missed                   missed
top setup, hold                0 ns or more             +0.162, +0.127 ns        +0.410, +0.101 ns
top power, engines included    release 1.4's plus       174.48 mW                199.85 mW
                               1.0 mW
frozen check                   0 changes                0 changes                0 changes
equiv points not proved        0                        0                        0
rtl points, newly unproved     none                     14 in the engine         15 in the engine
engine LEF, top pins           release 1.4's            equal                    equal
testbench on release 1.4's     fails                    3 of 12 runs fail        the same RTL run
RTL
coverage, mutants (top,        90%, 85% and 70%         100%, 29 of 30 and 18    100%, 29 of 30 and 18
patched sources)                                        of 20                    of 20
=============================  =======================  =======================  =======================

2.4 Open at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The items open at release 1.4 (section 3.6) stay open. The Barbizon-ME Motion Estimator
Specification, section 12.3, gives release 1.5's items in full, and the items below are added:

- the tops' rerouted nets, 1,118 against 769 and 1,327 against 854, each in ``signoff/pending``
  with its attempts
- the engine's rtl check, which leaves 14 and 15 points to its random cycles that release 1.4's
  sign-off proved (``signoff/pending``)
- a block that closes in the same cycle as a tied score, which no test reaches (Barbizon-ME
  Design Review, section 6)
- the merge planner's own check, which still simulates only its ideal splices, and the layout
  change's end check of the start cells, which has not been seen to fail on a bad input
  (Barbizon-ME Design Review, section 6, faults 4 and 6)
- the tops' LEF views, which differ from release 1.4's in the antenna areas of 17 (118 MHz) and
  47 (133 MHz) pins, where the router drew their nets again

3 Release 1.4
-------------

3.1 Changes
~~~~~~~~~~~

Release 1.4 recovers power at the top. The reference staging store loads its registers 16 times a
block in place of turning them in 37% of the cycles, the clock tree's leaves are smaller, and the
133 MHz grade's long-haul repeaters are ``sg13g2_buf_2``. This takes the top from 182.3 to
174.4 mW at 118 MHz and from 210.4 to 199.8 mW at 133 MHz, engines included.

The release changes one module of the RTL, the reference staging (``rtl/me_ref_staging.sv``,
commit ``95d8360``), for 7.7 mW of the power breakdown (run record "Power recovery", section 3).
It also changes the top's clock tree scripts and the 133 MHz grade's long-haul script and repeater
size. It keeps the engines' layouts of release 1.3 (runs e9 and e11), the constraints, the
floorplan and the pins.

3.2 Release run
~~~~~~~~~~~~~~~

The release run of 1.4 is one ``make signoff`` from a clean clone of commit ``f8a0ca8``. It
rebuilt both grades side by side, each level to GDS, in 2,186 s and gave SIGNOFF PASS at the
sign-off command's release bars for all four levels: the 118 MHz engine (run e9) and top (run
t112), and the 133 MHz engine (run e11) and top (run t120). Every own sign-off script passed on
both grades (13 of 13 each), and ``make handoff`` then built a hand-off folder for each grade.
``make own-bad-cases`` in the same clone gave 10 of 10 own scripts failing on their bad input.
Two earlier release runs, from commits ``14bf3b0`` (2,135 s) and ``8423383`` (2,183 s), gave the
final DEFs of runs t112 and t116 before run t120 replaced t116. Every release run of 1.4 is
recorded in the run record "Power recovery", section 6.

Run e9 is the engine at its outline of 820.32 x 805.14 um with its port budgets set by port
group, and run t112 the top on its views. The run record "Power recovery" gives where the power
went in release 1.3, the steps that recovered it and every run from t69 to t120. The run record
"Top clock distribution" gives the changes from run t48 to run t59 and their reasons, with the
clock figures before and after, and the run records "Engine clock branch and port budgets" and
"Release closure" give those that led to runs t48 and e9. Every run is listed in the table of runs,
and the recorded sign-off figures, which the release run matched in its record check, in the
table of sign-off figures. The top's power at 118 MHz includes 11.8 mW of
clock power, against 15.1 mW in run t59 and 8.5 mW in run t48.

3.3 Figures at 118 MHz
~~~~~~~~~~~~~~~~~~~~~~

The targets are the specification's and the locked limits'. Runs e9, t112, e11 and t120 are the
release run's, signed off by the sign-off command on extracted wires, which gives every figure in
sections 3.3 and 3.4 that names them unless it says "flow". The testbench figures come from the
bench runs of those sign-offs. The 118 MHz grade's targets and results are listed below.

========================  ============================  =================================  ================
Figure                    Target                        Measured                           Run
========================  ============================  =================================  ================
engine sign-off           SIGNOFF PASS, release bars    SIGNOFF PASS, 30 checks passed     e9
engine timing             setup and hold of 0 ns or     setup +0.789 ns (slow), hold       e9
                          more, every mode and corner   +0.092 ns (fast)
engine clock              port skew at most 0.5 ns      port skew 0.087 ns, skew 0.144     e9
                                                        ns, latency 1.378 ns (slow)
top sign-off              SIGNOFF PASS, release bars    SIGNOFF PASS, 31 checks passed     t112
top timing                setup and hold of 0 ns or     setup +0.228 ns (slow), hold       t112
                          more, every mode and corner   +0.127 ns (fast)
top clock                 port skew at most 0.30 ns     port skew 0.072 ns (``func``),     t112
                          (0.5 ns locked), clock-pin    0.094 ns (``shift``), clock-pin
                          slew 150 ps                   slew 71.1 ps (typical)
top clock spread          at most 0.25 ns (slow) and    0.187 ns and 0.104 ns over the     t112
                          0.12 ns (fast) over the       top's 8,376 registers (own check)
                          top's registers
top insertion delay       no longer than 1.1's,         2.831 ns, mean over the registers  t112 with e9
                          2.838 ns (slow)               of both levels (own check)
bank SRAM advance         0.80 ns (slow), 0.35 ns       0.768 to 0.842 ns (slow), 0.321    t112
                          (fast), within 0.1 ns         to 0.361 ns (fast) (own check)
flat timing, both levels  setup and hold of 0 ns or     setup +0.229 ns, hold              t112 with e9
                          more, six-cycle read path     +0.109 ns; 80 read-path stages
                                                        met
engine port budgets       hold in all four placements   every port within its budget, by   t112 with e9
                                                        +0.494 ns at least; the
                                                        engines' references within 0.030
                                                        ns (slow) and 0.021 ns (fast)
top global route          0 tracks of overflow          0 (flow)                           t112
top detailed route        0 router violations           0                                  t112
throughput, full rate     40 cycles per candidate       40.00                              bench of e9
throughput, half rate     40 cycles per candidate       40.53 (77% input rate or more      bench of e9
                                                        holds 40.00)
read latency              6 cycles, every bank and      6 cycles, no tag or valid          bench of e9
                          engine                        mismatch at any bank and engine
coverage and mutants      90% lines and branches,       100% and 100% at both levels;      e9, t112
                          85% of mutants, 70% control   engine 27 of 30 and 19 of 20, top
                                                        28 of 30 and 18 of 20
cells, engine             15,000 (limit 30,000)         12,310 without buffers and ties,   e9, synthesis
                                                        12,816 after synthesis
cells, top                13,000 (limit 26,000)         20,430 without buffers and ties,   t112, synthesis
                                                        22,111 after synthesis
engine utilization        52% at the start              51.9% at the floorplan, 55.9%      e9
                                                        routed (flow)
die area                  661,000 um2 (engine),         660,472 um2 and 6,508,170 um2      e9, t112
                          6,510,000 um2 (top)
channels between engines  at most 40 um                 39.52 um                           t112
static IR drop, engine    1.5% (3% for both levels)     0.034% (0.40 mV)                   e9
static IR drop, top       1.5% (3% for both levels)     0.99% VDD (11.9 mV), VSS 0.70%,    t112
                                                        each TopMetal2 strap fed at its
                                                        two ends
engine power              none                          19.4 mW on the workload            e9
top power                 at most 175.0 mW on the       174.4 mW, engines included         t112
                          workload (182.3 in t59)
top clock power           at most 10.0 mW (15.14 in     11.76 mW, missed                   t112
                          t59)                          (``signoff/pending``)
top cell area             no larger than 829,738 um2    833,056 um2 (flow), missed by      t112
                          (t59, flow)                   0.4% (``signoff/pending``)
engine DRC and LVS        clean, no waiver              clean; the kit's extra rules       e9
                                                        clean in a run of their own
top DRC and LVS           clean, no waiver              clean, the kit's extra DRC rules   t112
                                                        left out (section 3.6)
========================  ============================  =================================  ================

3.4 Figures at 133 MHz
~~~~~~~~~~~~~~~~~~~~~~

The 133 MHz grade's targets, those of its locked limits (``me_engine_133`` and ``me_top_133``)
and of the Barbizon-ME Motion Estimator Specification, section 13, are listed below with its
results.

========================  ============================  =================================  ================
Figure                    Target                        Measured                           Run
========================  ============================  =================================  ================
engine sign-off           SIGNOFF PASS, release bars    SIGNOFF PASS, 30 checks passed     e11
engine timing             setup and hold of 0 ns or     setup +0.225 ns (slow), hold       e11
                          more at 7.5 ns                +0.094 ns (fast)
top sign-off              SIGNOFF PASS, release bars    SIGNOFF PASS, 31 checks passed     t120
top timing                setup and hold of 0 ns or     setup +0.611 ns (slow), hold       t120
                          more at 7.5 ns                +0.102 ns (fast)
flat timing, both levels  0 ns or more in both modes    setup +0.271 ns, hold +0.097 ns;   t120 with e11
                          at slow and fast, all 80      80 read-path stages met
                          read-path stages
engine port budgets       every port within its 7.5 ns  every port within its budget, by   t120 with e11
                          budget in all four            +0.667 ns at least (``rst_n``
                          placements                    into ``u_engine3``)
top clock spread          at most 0.25 ns (slow) and    0.231 ns and 0.099 ns (own check)  t120
                          0.12 ns (fast)
engines' references       within 0.05 ns                0.029 ns (slow), 0.030 ns (fast)   t120 with e11
bank SRAM advance         0.80 ns (slow), 0.35 ns       0.783 to 0.819 ns (slow), 0.336    t120
                          (fast), within 0.1 ns         to 0.348 ns (fast) (own check)
port skew                 at most 0.30 ns in both       0.124 ns (``func``), 0.125 ns      t120
                          modes                         (``shift``)
top insertion delay       at most 2.838 ns (slow)       2.784 ns (own check)               t120 with e11
top global route          0 tracks of overflow          0 (flow)                           t120
top detailed route        0 router violations; DRC and  0; DRC and LVS clean, the kit's    t120
                          LVS clean                     extra DRC rules left out
static IR drop            1.5% each level, 3% summed,   engine 0.041%, top 0.561% VDD      e11, t120
                          on the workload at 133 MHz    and 0.534% VSS; 0.602% summed
engine power              none                          22.0 mW on the workload at 7.5 ns  e11
top power                 at most 202.0 mW (210.4 in    199.8 mW, engines included         t120
                          t68)
top clock power           at most 11.3 mW (17.98 in     13.85 mW, missed                   t120
                          t68)                          (``signoff/pending``)
top cell area             no larger than 900,922 um2    871,464 um2 (flow)                 t120
                          (t68, flow)
engine utilization        52% at the start              51.9% at the floorplan, 56.0%      e11
                                                        routed (flow)
own scripts               every one passes              13 of 13 passed or skipped with    e11, t120
                                                        their reason
========================  ============================  =================================  ================

Against the 118 MHz grade, setup is +0.611 against +0.228 ns at the top and +0.225 against
+0.789 ns at the engine, hold +0.102 against +0.127 ns and +0.094 against +0.092 ns, the top's
power 199.8 against 174.4 mW and its clock power 13.9 against 11.8 mW. The run record "133 MHz
grade" gives where the time went at 7.5 ns in release 1.2's layouts, the runs that built the
grade and their before-and-after tables.

3.5 Closed in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The items below were closed in release 1.4:

- the breakdown of the top's power by group, unit, clock tier and clock gate, and the memories'
  use on the workload (Barbizon-ME Motion Estimator Specification, section 11.3)
- power recovered at the top: 174.4 against 182.3 mW at 118 MHz and 199.8 against 210.4 mW at
  133 MHz, with every clock and timing target of release 1.3 held (run record "Power recovery")
- the 133 MHz grade's cell area, 871,464 um2 against 900,922 um2 in release 1.3, with its
  long-haul repeaters of ``sg13g2_buf_2`` (run t120)
- the two grades' static IR drops explained: release 1.3's 118 MHz figure was one via stack under
  a cluster of repair buffers, and the grids and analyses are the same (Barbizon-ME Motion
  Estimator Specification, section 11.2)
- the kit's extra DRC rule sets, run once on each level of the release layouts (section 3.6 for
  the top)

3.6 Open at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The items below were open at release 1.4. The Barbizon-ME Motion Estimator Specification, section
12.3, gives each in full.

- the clock power targets of release 1.4, missed in both grades: 11.76 mW at 118 MHz against
  10.0 and 13.85 mW at 133 MHz against 11.3 (13.19 mW in run t116); and the 118 MHz grade's cell
  area, over release 1.3's by 3,318 um2 (0.4%). Each stands in ``signoff/pending`` with its
  three attempts and its limit: a clock tree leaf smaller than ``sg13g2_buf_8`` spreads the
  registers over the limit, and the staging store's read select adds area that the smaller
  leaves give back only in part (Barbizon-ME Motion Estimator Specification, section 11.5).
- the kit's extra DRC rule sets: clean on the engine of both grades (runs e9 and e11), but their
  deck did not end on the top (in eleven runs, the longest 4 h 47 min on the release layouts of
  ``f8a0ca8``, stopped by hand at the 17th of its 272 rules, Act.c); where the engines are merged
  with their SRAMs, the 118 MHz top's back-end deck in that configuration marks the off-grid Metal1
  pin shapes of the kit's 256x64 SRAM inside each engine (``signoff/pending``; run record "Power
  recovery", section 8)
- density is checked at neither level; it is for the chip after fill, and the Barbizon-ME
  Integration Notes give the kit's density rules.
- the throughput at half the pixel input rate, 40.53 cycles per candidate against 40. The
  sustained figure needs ``px_valid`` high in at least 77% of cycles (Barbizon-ME Interface
  Specification, section 2.5).
- the frozen RTL from a random start state, whose runs pass only because the testbench holds
  ``test_mode`` high across its first reset edge
- the raw reset pins are timed through the synchronizers' bypass in neither mode, since the
  ``shift`` constraints hold both resets at 1 (Barbizon-ME Design Review, fault 15)
- the designed clock distribution keeps its spread only while no region's tree balances a very
  large gate against many others: with the region of run t45 the placement moved the reference
  staging's 2,048 registers, and the spread rose to 0.369 ns (run t60)
- in the 133 MHz grade the core reset's path from the top's reset synchronizer crosses the die
  and is not repeated by plan; it keeps 0.667 ns of its budget in run t120 (0.952 ns in run
  t116, 0.136 ns in run t68)
- the 133 MHz grade's long-haul repeaters (4,919 of ``sg13g2_buf_2``) take 12.7 mW, of which
  10.9 mW is their wires' switching
- a bank read whose word no lane takes (6.4% of them) still enables its bank, and the SRAMs'
  read enable pin is high in cycles without an access (0.08 mW; Barbizon-ME Design Review,
  section 5, fault 9)
- the Liberty check reads only each arc's first table point and leaves out the typical view,
  ``shift``, the LEF and the clock and reset pins' own arcs
- the top's mutant survivors 0 and 6 are registers never reset that no port shows, since each is
  loaded before it is read (``signoff/pending``); survivor 35 of release 1.3 is no longer drawn

4 Release 1.3
-------------

Release 1.3 keeps the RTL, the testbench, the 118 MHz grade's constraints and layouts (its final
DEFs are those of runs e9 and t59), and adds the 133 MHz grade with its own constraints, flow
settings, sign-off configurations and long-haul script, the top's views timed on sign-off's
extraction, and the Liberty check. Its release run, from commit ``495b39b`` in 2,170 s, is
recorded in the run record "133 MHz grade", section 5. The items below were closed in release
1.3:

- the 133 MHz grade of both levels, signed off at 7.5 ns with every own script passing (runs e11
  and t68). Its request and return buses are repeated by plan, which takes release 1.2's worst
  return stage at 7.5 ns from 7.17 to 3.57 ns (run record "133 MHz grade").
- the check of the top's Liberty views against flat timing of the same layout, at the slow and
  fast corners, with the views now timed on sign-off's extraction (open since release 1.0)

5 Release 1.2
-------------

Release 1.2 keeps the RTL, the testbench (locked from this release on), the engine, its
constraints, port budgets and views, and the top's constraints of release 1.1. It changes the
top's clock distribution and adds the project's clock check. Its release run, from commit
``a689242`` in 1,848 s, is recorded in the run record "Top clock distribution", section 7. The
items below were closed in release 1.2:

- the top's clock distribution, designed from the floorplan and measured across both levels by
  the project's clock check: the spread over the top's registers is 0.214 ns at the slow corner
  and 0.081 ns at the fast corner, against 0.589 and 0.223 ns in release 1.1, and each bank SRAM
  is clocked at a planned advance over its data registers (run record "Top clock distribution")
- no clock net over its capacitance limit, so the ECO splits none (Barbizon-ME Design Review,
  fault 16 closed)

6 Release 1.1
-------------

Release 1.1 kept the RTL, the engine's constraints, its port budgets and its views of release
1.0, and changed the top's clock tree, its layout against the budgets and the global route's
gate. Its release run, from commit ``7530474`` in 1,725 s, is recorded in the run record "Engine
clock branch and port budgets", section 6. The items below were closed in release 1.1:

- the engine port budgets in all four placements. The engines have their own branch of the top's
  clock tree, built to equal lengths from one tap, and the top is laid out against a view of the
  engine that holds every port to its budget (run record "Engine clock branch and port budgets").
- the top's global route without overflow, from run t44 on
- the top's hold margin, +0.115 ns at sign-off and +0.109 ns in flat timing, against +0.025 ns and
  +0.009 ns in release 1.0

7 Release 1.0
-------------

Release 1.0 is the first release run, from commit ``d452095`` in 1,687 s, recorded in the run
record "Release closure", section 8. The items below were closed in release 1.0 and are still met:

- the RTL of both levels at full size, all twelve testbench runs, the register port's reset
  sweeps, and the four-state reset check on the RTL and the synthesized netlists
- the engine's and the top's whole sign-off at the release bars, with the die-area goals of the
  locked limits, in one run from a clean clone
- every own script (``make own-signoff``): the scan flush and reset capture of every chain, flat
  timing in both modes, the engine's start utilization, the channels, TopMetal2 spacing, the
  IR-drop split and the north pin order, and from release 1.2 the clock arrival check
- the hand-off views, the pin list as built and the bank map (Barbizon-ME Integration Notes)
