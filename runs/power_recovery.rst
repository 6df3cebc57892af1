..
   ------------------------------------------------------------------
   power_recovery.rst
   Power recovery of release 1.4, runs t69 to t120
   ------------------------------------------------------------------

Power recovery (runs t69 to t120)
=================================

1 Where the power went
----------------------

The sign-off power of release 1.3's layouts (t59 with e9 at 118 MHz, t68 with e11 at 133 MHz) was
broken down on the testbench's workload by ``make power-breakdown``, from each run's own power
analysis (``power/instances.tsv``), clock groups and toggle rates. The specification's section
11.3 holds the whole tables. The lines that set the plan are listed below, in mW at the typical
corner.

=====================================  ========  ========
Item                                   t59       t68
=====================================  ========  ========
top, engines included                  182.28    210.40
engines (4, from their own runs)       77.69     88.03
bank SRAMs                             51.68     58.04
clock tree cells and nets              15.14     17.97
builder's trees below the drivers      12.77     15.21
staging ring's registers               5.96      6.71
staging ring's gate tree (347, 363)    3.29      3.83
registers                              24.71     25.26
long-haul repeaters                    0.00      13.98
=====================================  ========  ========

1,322 of the builder's 1,603 cells in run t59 are ``sg13g2_buf_16``, which the tree builder
chose for clusters of at most eight registers. The builder's trees have 1,157 leaf buffers and
446 cells above them, of which 89 drive a single load. The staging ring's 2,048 registers turn by
one beat every second cycle of each broadcast, so their gate is open in 37.1% of the cycles.

The memories were counted on the same workload by a monitor beside the testbench (``make
memory-use``, 90,430 cycles). Every bank is enabled in 82.78% of the cycles, for a read in 74.31%
and a write in 8.47%, and each engine's reference queue in 86.70% (74.31% read, 12.39% write).
The monitor's fractions agree with the sign-off's toggle rates to 2e-6. 6.36% of the bank reads
return a word that no lane takes, since 12.71% of the candidates have a horizontal offset that
is a multiple of 8. No bank and no queue is enabled without an access.

2 Static IR drop of the two grades
----------------------------------

The 133 MHz top drops 0.570% on VDD in run t68, the 118 MHz top 1.073% in run t59, at 210.4 and
182.3 mW. The worst point of run t59 is ``rebuffer10693`` at (1485.0, 1236.4 um), 12.88 mV down.
The placement repair put 1,484 repair buffers (4.76 mW) on two channel rails there, which draw
0.31 to 0.35 mA against a median of 0.008 mA a rail segment. Their current leaves through the
Metal1-to-TopMetal1 via stack at x = 1462.455 um, 216 uA through about 42 ohm (9.07 mV), after
22.6 um of rail (0.50 mV), and then along the TopMetal2 strap at y = 1240.24 um to its fed ends
(3.25 mV). In run t68 the long-haul repeaters spread that work over the channel, the largest
stack current is 68 uA, those two rails drop 5.87 and 6.66 mV, and the worst point is bank 3's
SRAM pin ``VDD!`` at (1300.2, 1042.8 um), 6.84 mV down, whose 6.05 mA leave over three Metal5
stripes of about 385 um to the bank's TopMetal1 straps. The same points compare as the power
does, listed below in mV.

===================================  ======  ======
Point                                t59     t68
===================================  ======  ======
bank 3 SRAM pin                      6.03    6.84
TopMetal2 strap at (1462, 1240 um)   3.25    3.85
engine 1                             1.82    2.06
===================================  ======  ======

The two DEFs' special nets are identical, every rail has its 39 via stacks, both analyses read
the same 122 supply points, and the solver's command line is the same. The grid and the analysis
are therefore not at fault: the 118 MHz figure is the drop of one via stack under a cluster of
repair buffers. The split between rail, stack and strap comes from the solver's own currents and
voltages, and the TopMetal2 share at 133 MHz is an estimate from ``VDD.current.csv``, since the
solver writes no voltage inside the grid.

3 Reference staging store (runs t79 to t106)
--------------------------------------------

The staging ring was replaced by a store of the same 16 beats whose read select gives word w of
the block as half w mod 2 of beat w div 2, which is the word that the ring's head held. The
testbench, its coverage and the mutants passed on each version, with the same survivors
as release 1.3 except that survivor 35 of the top's mutants is now killed and survivor 11
(``return_tag_odd`` never reset, which no port shows) is new.

The first version gave each beat a clock gate of its own, opened by that beat's write only.
Each beat's 128 registers then feed 64 slices of the 64-bit read select, so each of the 16
gates' trees spans the whole store. At sign-off the ECO split six of those trees' nets over
their capacitance limit by giving the far half a repeater, which put half of a beat's registers
0.25 ns behind the other half (run t84, beat 7), and the top's registers spread over 0.40 to
0.51 ns (runs t84, t87, t88). The trim now splits such nets before its rounds, with a repeater
for each half, but the beat gates' own spreads stayed at up to 0.34 ns (run t87).

The second version, which this release takes, keeps the ring's single gate and its shift from
the tail, but shifts only on a reference beat, so its registers load 16 times a block in place
of about 89 times, and reads by the word counter. Only the tail's 128 data pins see the loader's
input register (review fault 2). A third version split that gate in four, to make the store's
trees shallower, and made them later still at 133 MHz (insertion delay 3.374 ns, run t106), so
it was dropped.

With the second version the staging store's gate tree takes 0.35 mW at 118 MHz against 3.29 mW,
and its registers 1.22 mW against 5.96 mW (run t112), and 0.76 and 1.38 mW against 3.83 and 6.71
mW at 133 MHz (run t116). The read select adds 12,800 um2 of cells at the flow, and about 15,100
um2 more of slew repair than run t59 (run t97), from the longer wires between the store's
registers and the select.

4 Clock distribution (runs t69 to t119)
---------------------------------------

The tree builder's own choices were tried first. Without ``sg13g2_buf_16`` in its list it built
more levels of smaller cells and took as much power (2,512 and 1,740 cells, 13.1 and 12.9 mW of
builder trees at placement against 12.9 mW, runs t69 and t70). Smaller cluster drivers left 1,557
``sg13g2_buf_16`` above them (run t75). A slew aim or a looser skew bound changed nothing or
spread the registers (runs t71 and t72). Replacing every builder ``sg13g2_buf_16`` of run t59 by
``sg13g2_buf_4`` in place cut the estimate from 15.35 to 10.00 mW, so the cells' size, not the
tree's shape, holds the power.

Sizing after the builder was then tried at every level (runs t73 and t74, 8.3 and 9.5 mW at
placement), at the leaves (t77, t78, t90, t92) and at the two lowest levels (t80, t93, t101). The
estimates of power came true: run t90 signs off 10.00 mW of clock power at 118 MHz and run t92
11.39 mW at 133 MHz. But every size below ``sg13g2_buf_8`` turns the differences between a leaf's
loads and wires into arrival differences that the builder never balanced, and no group's delay
buffers can remove them. The sign-off figures of the main attempts are listed below (slow
corner, own clock check).

======  =======================================  ========  ========  ==========  ==========
Run     Leaves and levels sized                  Spread    Spread    Insertion   Clock
                                                 slow      fast      delay       power, mW
======  =======================================  ========  ========  ==========  ==========
t59     none (release 1.3, 118 MHz)              0.214     0.081     2.789       15.14
t90     leaves, buf_2 to buf_16                  0.307     0.168     2.827       10.00
t92     the same, 133 MHz                        0.286     0.122     2.933       11.39
t93     two levels, buf_8, 133 MHz               0.381     0.144     2.920       10.63
t101    two levels, buf_8                        0.291     0.144     2.847       11.34
t100    leaves, buf_8, 133 MHz                   0.230     0.110     2.942       13.27
t103    leaves, buf_8, store's own driver        0.194     0.113     2.790       11.70
t112    t103, driver from the west driver,       0.187     0.104     2.831       11.76
        trim on the DEF read back
t114    t112 at 133 MHz, no buf_1 or buf_2 in    0.160     0.102     2.843       n/a
        the builder
t116    t114, the two latest groups unsized      0.182     0.093     2.795       13.19
======  =======================================  ========  ========  ==========  ==========

Three causes were found and fixed on the way. The staging store's single gate, 2,048 registers
deep, set the latest group at 133 MHz (t100), so a gate of 1,024 registers or more gets a driver
of its own, fed from the west or east driver (t103, t107). The trim timed its groups on the
flow's own extraction, in which the routed trunk nets read 411 to 513 ohm where sign-off's
extraction of the same DEF reads 710 to 832 ohm (t108), so the trim now times the DEF read back
as sign-off does (t112). At 133 MHz one of the builder's delay chains of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` in the north strip came out 0.28 ns over its estimate (t113), so the grade's
builder takes ``sg13g2_buf_4`` and up (t114). That run's insertion delay came out 2.843 ns, 5 ps
over, so the groups within 0.1 ns of the balance's target keep their leaves in that grade
(t116). Sizing the two lowest levels as well gave back no area at 118 MHz (833,601 um2, run t117)
and moved the 133 MHz trim's target 0.07 ns later (run t118). Run t119 rebuilt t116 from the same
inputs in another working tree for its recording sign-off, and its final DEF is identical.

The leaves of ``sg13g2_buf_8`` saved less than the estimates promised. Leaving the staging
store's tree out, the builder's trees take 8.98 mW in run t112 against 9.48 mW in run t59, and
9.68 against 11.38 mW at 133 MHz (runs t116 and t68). The estimate at placement had put the same
change at about 2.5 mW, because at the slews and loads of the sign-off extraction the two sizes'
internal energy differs far less than at the Liberty tables' middle point.

5 The 133 MHz grade's long-haul plan (runs t81 to t83, t120)
-------------------------------------------------------------

With the new RTL the long-haul plan stopped the placement, since bank 1 had 70 planned return nets
and the others 69 (run t81). The net it had in excess was ``u_xbar.g_bank[1].u_bank.read_phase[1]``,
whose only other load in the synthesized netlist is its bank's data phase register: after the
scan chains were stitched by location, bank 1's read phase also fed a chain's scan data input in
another column (run t82). A scan chain's hop is no bus, so the plan now counts only the loads that
are not scan data pins when it decides whether a net spans columns, and leaves the hop to the
placement repair like any other (run t83 on). Every bank then has 69 return nets again.

The repeaters' size was then taken for the 133 MHz grade's cell area, which run t116 missed by
281 um2. Run t116 has 3,981 repeaters of ``sg13g2_buf_4`` and 938 of ``sg13g2_buf_2`` at the
chains' ends, 66,295 um2 in all. Each stretch is at most 500 um, about 0.13 pF of extracted wire
with the loads of its column, where the Liberty at the slow corner gives ``sg13g2_buf_2`` 0.45 ns
against 0.34 ns for ``sg13g2_buf_4``, within its 0.6 pF limit and the constraints' 0.3 pF. The
request and return stages that cross the channel kept 2.854 and 2.515 ns of slack in t116's flat
timing, and a chain has at most eight repeaters, so every stretch takes ``sg13g2_buf_2`` (run
t120, ``config_133.mk``). The figures are listed below (sign-off, slow corner and workload), and
the two runs' whole breakdowns are ``doc/generated/power_t116.rst`` and ``power_t120.rst``.

=======================================  ==========  ==========
Figure                                   t116        t120
=======================================  ==========  ==========
repeaters' area, um2                     66,295      44,625
cell area, um2 (flow)                    901,203     871,464
repeaters' power, mW (internal)          14.00       12.69
                                         (3.03)      (1.76)
top power, mW (engines included)         200.36      199.76
clock power, mW                          13.19       13.85
combinational power, mW                  21.22       19.94
setup, ns (slow)                         +0.505      +0.611
flat timing setup, hold, ns              +0.271,     +0.271,
                                         +0.097      +0.097
top register spread, ns (slow, fast)     0.182,      0.231,
                                         0.093       0.099
insertion delay, ns (slow)               2.795       2.784
=======================================  ==========  ==========

The cell area falls by 29,739 um2 (flow): by 21,669 um2 in the repeaters, 8,722 um2 in the clock
tree and 3,516 um2 of timing repair, against 3,329 um2 more of slew repair (cells counted by name
in the two final DEFs). The repeaters' internal power falls by 1.27 mW, as the plan estimated, but
the clock power rises by 0.66 mW. The clock distribution's scripts and settings are those of run
t116, and on the new placement the clock tree has 1,233 cells of ``sg13g2_buf_8`` and 501 of
``sg13g2_buf_16`` (887 and 872 in run t116). The leaves took 6.73 against 6.40 mW and the tree
above them 4.31 against 4.04 mW; the repeaters' nets carry no clock. By cell, from the two
sign-offs' instance power: the 380 leaves of ``sg13g2_buf_16`` that t116 kept draw 2.4 uW each
(0.91 mW), and the 50 that t120 keeps draw 15.8 uW each (0.79 mW). The groups that keep their
leaves are those within 0.1 ns of the balance's target, chosen by time and not by activity, and in
t120 they are busy ones, while the leaves of ``sg13g2_buf_8`` (1,151 against 847) draw 5.1 against
6.5 uW on average, so the leaves sized in t120 alone are the quieter ones. Above the leaves the
builder made 62 cells of ``sg13g2_buf_8`` (1.20 mW) against 30 (0.65 mW), and 394 of
``sg13g2_buf_16`` (2.93 mW) against 431 (3.21 mW). A sizing that ranks the groups by their activity
was not tried. Run t120 meets the grade's cell area target and keeps every held target, and its
clock power misses its target as t116's does, so the 133 MHz grade takes run t120.

6 Release runs
--------------

The recording sign-offs of runs t112 and t116 (in a second working tree, ``--record``) wrote
their figures to ``runs/signoff.csv`` at commit ``14bf3b0``. The 118 MHz one gave SIGNOFF PASS.
The 133 MHz one passed every check but the levels check, which read an engine sign-off of the
earlier RTL, since the engine's testbench runs around the top.

A first release run from a clean clone of commit ``14bf3b0`` ran ``make signoff`` at
``THREADS=6`` in 2,135 s and gave SIGNOFF PASS at the release bars on all four levels, with the
record checks passed and 13 of 13 own scripts passing in each grade. Its final DEFs are those of
runs t112 and t116, byte for byte. ``make handoff`` then stopped, because the hand-off still
named runs t59 and t68 and its committed pin list carried t59's DEF hash. The hand-off names and
the generated pin lists and timing tables were updated in commit ``8423383``, and the release run
was repeated from a clean clone of that commit: it ran ``make signoff`` at ``THREADS=6`` in
2,183 s and gave SIGNOFF PASS at the release bars on all four levels, with the record checks
passed and 13 of 13 own scripts passing in each grade, and ``make handoff`` built both folders
(25 files each). Its final DEFs are again those of runs t112 and t116, byte for byte, and ``make
own-bad-cases`` in the same clone gave 10 of 10 own scripts failing on their bad input.

The 133 MHz grade then took the repeaters of section 5 (commit ``b547744``). Run t120's
recording sign-off (SIGNOFF PASS, with the engine's beside it) wrote its figures, which commit
``f8a0ca8`` holds with the hand-off's run name t120 and the run's pin list, timing tables and
power breakdown. The release run of 1.4 is the third, from a clean clone of ``f8a0ca8`` with an
empty home folder: ``make signoff`` at ``THREADS=6`` took 2,186 s and gave SIGNOFF PASS at the
release bars on all four levels, with the record checks passed and 13 of 13 own scripts passing
in each grade, and ``make handoff`` built both folders (25 files each). Its final DEFs are those
of runs e9, t112, e11 and t120, byte for byte. ``make own-bad-cases`` in the same clone: 10 of 10 own scripts fail on their bad input.

The routed top of run t112 is ``img/me_top_t112_routed.png``, drawn from its final DEF. The
sign-off lines of the release run are listed below.

.. code-block:: text

   [118] SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [133] SIGNOFF PASS me_engine_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [118] PASS  record       17 of 17 items passed, 0 s
   [118] SIGNOFF PASS me_top: 31 passed; not applicable: frozen, rebuilt, faults
   [133] PASS  record       17 of 17 items passed, 0 s
   [133] SIGNOFF PASS me_top_133: 31 passed; not applicable: frozen, rebuilt, faults
   [118] own-signoff: 13 of 13 checks passed or skipped with a reason
   [133] own-signoff: 13 of 13 checks passed or skipped with a reason
   real 36m26.509s
   PASS handoff: 25 files in build/handoff, engine e9 and top t112 in SIGNOFF PASS, listed in build/handoff/manifest.csv
   PASS handoff: 25 files in build/133/handoff, engine e11 and top t120 in SIGNOFF PASS, listed in build/133/handoff/manifest.csv

7 Before and after
------------------

The release runs are compared with release 1.3's below. Every figure is sign-off's on the
workload or at the slow corner, except the clock figures, which are the project's clock check's.

==================================  =========  =========  =========  =========
Figure                              t59        t112       t68        t120
==================================  =========  =========  =========  =========
grade, MHz                          118        118        133        133
top power, mW (engines included)    182.28     174.42     210.40     199.76
clock power, mW                     15.14      11.76      17.98      13.85
cell area, um2 (flow)               829,738    833,056    900,922    871,464
setup, ns (slow)                    +0.339     +0.228     +0.519     +0.611
hold, ns (fast)                     +0.120     +0.127     +0.120     +0.102
flat timing setup, ns               +0.340     +0.229     +0.271     +0.271
flat timing hold, ns                +0.109     +0.109     +0.097     +0.097
least engine port margin, ns        +0.629     +0.494     +0.136     +0.667
spread, ns (slow, fast)             0.214,     0.187,     0.234,     0.231,
                                    0.081      0.104      0.103      0.099
insertion delay, ns (slow)          2.789      2.831      2.794      2.784
port skew, ns (func, shift)         0.065,     0.072,     0.099,     0.124,
                                    0.118      0.094      0.119      0.125
static IR drop, VDD                 1.073%     0.992%     0.570%     0.561%
==================================  =========  =========  =========  =========

The workload power targets (175.0 and 202.0 mW) are met, and so is the 133 MHz grade's cell area
target. The clock power targets (10.0 and 11.3 mW) and the 118 MHz grade's cell area target are
missed, and stand in ``signoff/pending`` (section 9). Every held target is met in both grades.

8 The kit's full DRC deck
-------------------------

The kit's extra DRC rules were run once on each level by configurations of their own
(``signoff/me_engine_full_drc.toml``, ``me_top_full_drc.toml`` and their 133 MHz twins), which
include each level's locked limits and turn the extra rules on, with ``--only drc``. The runs are
listed below.

======  ===========  ==================================  ==========================================
Level   Layout       Time                                Outcome
======  ===========  ==================================  ==========================================
engine  e9           1,159 s                             862 rules, no marker
engine  e11          1,169 s                             862 rules, no marker
top     t59          8,555 s, ended by the memory limit  main and back-end decks ran; extra deck
                                                         killed at about 12 GB, not ended
top     t68          3 h 4 min                           stopped by hand for the release run's
                                                         memory, not ended
top     t112         3,046 s, ended by the memory limit  as t59
top     t116         53 min                              stopped by hand, as t68
top     t112, from   1 h 35 min, ended by the memory     not ended; killed at 12:03 while the
        8423383      watch                               release run of f8a0ca8 signed off
top     t116, from   23 min                              stopped by hand once run t120 replaced
        8423383                                          that layout
top     t120         23 min, ended by the memory watch   not ended; killed during t120's recording
                                                         sign-off
top     t112, from   2 h 6 min, ended when the session   not ended; back-end deck 96 M2.a and 100
        f8a0ca8      that ran it stopped                 M2.b inside the engines
top     t120, from   2 h 6 min, ended when the session   not ended; back-end deck 116 M2.a and 116
        f8a0ca8      that ran it stopped                 M2.b inside the engines
top     t112, from   4 h 47 min, stopped by hand to      not ended; extra deck at rule Act.c, the
        f8a0ca8      land this record                    17th of its 272; other decks as above
top     t120, from   4 h 47 min, stopped by hand to      not ended; extra deck at rule Act.c, the
        f8a0ca8      land this record                    17th of its 272; other decks as above
top     t112, from   32 min, ended by the memory watch   not ended; killed while the release run of
        35e6bed                                          35e6bed signed off
top     t112, from   1 h 48 min, stopped by hand to      not ended; four of six extra decks (91
        35e6bed      land this record                    rules) ended with no marker, two (181
                                                         rules) did not; back-end deck as f8a0ca8
top     t120, from   26 min, stopped by hand             not ended; one flat extra deck at ``-j 2``,
        35e6bed                                          started again at ``-j 6``
top     t120, from   10,430 s                            ended: drc passed, every extra deck with
        35e6bed                                          no marker; back-end deck as f8a0ca8
======  ===========  ==================================  ==========================================

The extra rules run as one flat deck (``sg13g2_maximal.drc``) in one thread, whose log the sign-off
command does not keep, so the rule at which it stopped is known only in the last two runs. The
wells, front-end and back-end decks of the configuration ended in every run that the table lists as
not ended, except the release-layout run of 8423383 at 133 MHz and run t120, which were stopped
before their back-end deck ended. Four runs ran at once with the flows of this release in the first
hours, and the machine's 47 GB killed two of them. From then on a memory watch beside the runs
killed a full-DRC run whenever the machine's free memory fell under 4 to 6 GB, so that the flows,
sign-offs and release runs beside it went on; a sign-off of both grades' tops at once takes about 35
GB. The two runs on the release layouts of f8a0ca8 ran alone at 5.5 GB each: started at 12:14, their
extra deck from 12:20 and their other decks ended by 12:38, and the extra deck was still running at
14:20, when the session that ran them stopped and ended them. They were started again on the same
layouts, with their own output folders, at 14:22, and stopped by hand at 19:09.

In these last two runs the extra deck's place was read four times in each from its interpreter's
call stack, with a debugger attached to the deck's process. At 16:56, 2 h 28 min after the deck's
start, both runs were at line 1993 of the kit's 3,071-line deck, a derived layer before its first
rule: N+ active that touches the abutted p-well ties (``Abut_PWell_Tie_NAct``); the 118 MHz run was
still there at 17:26. From 18:27 (133 MHz) and 18:52 (118 MHz) to 19:09, 4 h 41 min after the deck's
start, both were at line 2073, the rule Act.c (GatPoly enclosed by active, 0.23 um, by projection).
So the extra deck ended 16 of its 272 rules on the top, NW.a to NW.f, PWB.a to PWB.c, NBL.a and
NBLB.a to NBLB.d, with no report written, since the deck writes its report at its end, and did not
reach the other 256, among them every rule from Act.c on. The same configuration ended all 862 rules
of its decks, the extra deck's 272 among them, on the engine in under 20 minutes (runs e9 and e11).

Version 1.6d of the sign-off command splits the extra rules into six decks, each run flat in one
thread, side by side, and keeps the log of each. The last two runs above used it on the frozen
118 MHz top that the release run from a clean clone of ``35e6bed`` had rebuilt, with the engines
kept as black boxes. The first, started beside that release run's sign-off, was killed by the
memory watch after 32 minutes. The second ran alone with ``-j 6`` from 10:58. Its wells, front-end
and back-end decks ended by 11:40, the back-end deck with the same 96 M2.a and 100 M2.b markers
inside the engines, and four extra decks ended with no marker: LU.a in 1,370 s, LU.d in 1,020 s,
LU.d1 in 967 s and the 88 rules from M1.c in 632 s. The deck of the other 179 rules (AFil.a to
LBE.f, NW.a to NBLB.d and Act.c among them) and the deck of LU.c and LU.c1 ran from 11:06 and had
not ended at 12:47, 1 h 41 min later, when they were stopped by hand. So 91 of the 272 extra rules
have now run on the top, with no marker, and 181 have not.

The same version was then run on the frozen 133 MHz top of that release run (the layout of run
t120), again with the engines kept as black boxes. A first start with ``-j 2`` ran the extra rules
as one flat deck, with one log, and was stopped after 26 minutes to start again with ``-j 6``, at
which the command splits them into six. The second ran from 16:25, beside a CI run for its first
minutes, and ended at 19:19 after 10,430 s with the drc check passed. Its wells, front-end and
back-end decks ended in 404, 333 and 327 s, the back-end deck with the same 116 M2.a and 116 M2.b
markers inside the engines as before, which the command sets aside. Every extra deck ended with no
marker: the 88 rules from M1.c in 463 s, LU.d1 in 657 s, LU.d in 669 s, LU.a in 976 s, the other
179 rules (AFil.a to LBE.f) in 8,660 s, and LU.c and LU.c1 in 10,074 s. The lines below are from
the command's output and the last deck's log.

::

  PASS  drc          3 of 3 items passed, 10430 s
          note: black boxes, not checked inside: me_engine (passed in build/133/signoff/me_engine/report.json)
          note: nothing fails under the pending row me_top_133_full_drc:drc:deck in signoff 1.6d: remove the row if its fault is mended
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The 133 MHz top's pending row was then removed. The 118 MHz top was not run again, since its decks
would take about three hours, so its 181 rules stay open there. The table lists no run of the extra
rules on the ECO tops of release 1.5 (runs t121 and t122).

What the command checks inside an engine depends on the engine run that it is given. Where that
run's report names the same engine GDS (runs t68 and t116, the 118 MHz run on the release layout of
8423383, and the runs on the release layouts of f8a0ca8), the command keeps each engine as a black
box, as the release sign-off does. The back-end deck then marks only Metal2 width and space points
inside the engines, at y = 822.5 to 830.6 um within 13 um of their north edge where the top's wires
meet the engines' pins: 96 of M2.a and 100 of M2.b at 118 MHz and 116 of each at 133 MHz. These are
the markers that the release sign-off's own back-end deck gives on the same layouts and sets aside,
since the engines pass their own sign-off. Where the report names another copy of the engine GDS
(runs t59, t112 and t120, and the 133 MHz run on the release layout of 8423383), the command merges
the engines with their SRAMs and checks them inside. In the 118 MHz runs the back-end deck then
marks 4,096 points of the 5 nm grid rule on the Metal1 pin layer, the most that its report holds,
all at y = 118.6 to 119.2 um inside the four engines, at the same offsets from each engine's SRAM
origin (for example x = 1.471 um in engine 0): the pin shapes of the kit's 256x64 SRAM, whose
origin in the engine (17.76, 3.78 um) and the engine's in the top (30.24 um) are on the grid. The
engine's own run keeps that SRAM as a black box. These markers stand in ``signoff/pending`` with
that reason, and the report's 4,096 items may hide other markers of the same deck.

9 Not checked, and weaknesses
-----------------------------

- The clock power targets (10.0 and 11.3 mW) are missed in both grades, and the cell area target
  at 118 MHz, and stand in ``signoff/pending`` with their attempts (section 4). The 133 MHz
  grade's clock power is 0.66 mW higher in its release run t120 than in run t116, with the same
  clock scripts and settings on another placement: the groups that keep ``sg13g2_buf_16`` leaves
  are chosen by their time to the target, and in t120 they are busy ones (section 5).
- The kit's extra DRC rules did not end on the 118 MHz top in any run: 181 of their 272 rules,
  among them Act.c and the latch-up rules LU.c and LU.c1, never ran to their end there, and the 91
  that did found no marker. On the frozen 133 MHz top all 272 ended with no marker (section 8).
  Neither grade's ECO top was run with them. The 4,096 off-grid markers of the merged 118 MHz runs
  fill their report, so other markers of that rule may be hidden.
- The power figures are estimates at the typical corner, with the kit's typical SRAM models and
  the engines' own runs' figures. Glitch power is left out, since the activity comes from a run
  without cell delays.
- The estimate of a stage (``make power-top``) reads the toggle rates of the last sign-off, so it
  cannot see what a changed RTL does to the registers' rates, and it read the builder trees'
  savings at placement several times larger than sign-off found them.
- The trim stops 0.045 to 0.066 ns from its target in every run: one pad change a round cannot
  reach a smaller step, and the last rounds change nothing.
- The insertion delay keeps 0.007 ns of its limit at 118 MHz (2.831 ns, run t112) and 0.054 ns at
  133 MHz (2.784 ns, run t120), and the 133 MHz grade's spread 0.019 ns (0.231 ns, run t120).
- The memory-use monitor runs in Verilator, because the simulator of the tools folder misses the
  locked testbench's pixel source at the clock edge and takes no beat. The wrapper that runs that
  simulator exits 0 on such a failed run, so its callers must read the log.
- A bank read whose word no lane takes still enables its bank (6.4% of bank reads), and both SRAM
  wrappers keep the read enable pin high in cycles without an access (design review, section 5,
  fault 9).
- The 133 MHz grade's long-haul repeaters are all ``sg13g2_buf_2``. A size for each stretch from
  its own load was not tried, since every stretch is at most 500 um; ``sg13g2_buf_1`` would sit
  at the constraints' 0.3 pF limit and was not tried. The least engine port margin of the grade
  fell from 0.952 to 0.667 ns (the core reset into ``u_engine3``, not a long-haul net).
