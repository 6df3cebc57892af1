.. ------------------------------------------------------------------
.. specification.rst
.. Design specification of the motion estimator
.. ------------------------------------------------------------------

==========================================
Barbizon-ME Motion Estimator Specification
==========================================

----------
1 Overview
----------

Barbizon-ME scores candidate motion vectors for each 16x16 block of the current frame against a
search window of the previous frame by zero-mean normalized cross-correlation. It returns the best
vector of each block with its score and the number of candidates scored. The design is built in
IHP SG13G2 with a core clock ``clk`` of 118 MHz (8.474 ns) and an asynchronous control clock
``ctl_clk`` of 25 MHz. A second speed grade runs ``clk`` at 133 MHz (7.5 ns) on the same outlines
(section 13); the other sections give the 118 MHz grade.

The design has two levels. The partition ``me_engine`` holds one correlation engine and is placed
four times, as ``u_engine0`` to ``u_engine3``. The top level ``me_top`` holds the search window in
eight 512x64 SRAM banks, the read crossbar, the loader, the reference-statistics unit, the
candidate dispatcher, the result merge and the register port. Pixels enter on a 128-bit stream,
candidates on a 32-bit stream, and results leave on a 64-bit stream, all three on the north edge
in the order that the vector-field processor's routing fixes. Ports, words and registers are
defined in the Barbizon-ME Interface Specification.

The units and their first size estimates are listed in the following table.

======================  ======  ==========================================================  ============
Unit                    Level   Function                                                    Cells (est.)
======================  ======  ==========================================================  ============
read sequencer          engine  window reads of the candidate in the engine's frame slots   600
MAC lanes (8)           engine  per lane c, c*c and c*r, summed and accumulated             7,500
normalization           engine  covariance, variance product, reciprocal square root        4,500
best-score compare      engine  best score of the engine's candidates of one block          500
reference queue         engine  one 256x64 SRAM, eight reference blocks of 32 words         1 macro
ports and queues        engine  candidate queue, block statistics, result, return check     1,900
window banks            top     eight 512x64 SRAMs, data registered at the pins             8 macros
read crossbar           top     bank selects, request and return stations                   3,500
loader                  top     pixel input, window writes, reference staging               5,500
reference statistics    top     sum and sum of squares of each reference block              2,500
dispatcher and merge    top     candidate assignment, block hazards, per-block best         2,000
register port           top     control registers and the crossing into the core            1,500
======================  ======  ==========================================================  ============

The estimates add up to 15,000 cells per engine and 13,000 at the top, 28,000 unique cells and
about 73,000 placed with the four engines. The first synthesis of both levels with the whole RTL
(run record "First engine synthesis", section 4, commit ``8603990``) gave 12,026 cells for the
engine and 19,737 for the top's own logic, both without synthesis buffers and before scan
insertion. At the frozen RTL (commit ``5a1ec36``) the engine has 12,816 cells, 12,310 without
buffers and ties (sign-off of run e9, synthesized with the port budgets of section 10.2), and the
top 20,817, 19,468 without buffers and ties (sign-off of run t48, whose synthesis is that of run
t43). The engine is 18% under its estimate and the top 50% over it, so the design holds 68,708
cells without buffers and ties with the four engines (sign-off of run t48), before scan and
repair. At its own level the routed top of run t59 holds 36,661 placed cells with 829,738 um2 of
cell area (the flow's figures), against 36,465 cells and 788,694 um2 in run t48 before the designed
clock distribution.

------------
2 Parameters
------------

The sizing parameter is ``LANES``, the number of multiply-accumulate lanes of each engine. It is
set in the shared package ``me_pkg`` and nowhere else, and no instance overrides a parameter. Every
window read returns two adjacent 64-bit words of one row, and any 8 consecutive pixels lie in two
adjacent words, so a read can fill at most 8 lanes. A 16-pixel row must split into whole reads,
which leaves 4 and 8 as the accepted values.

``LANES`` is 8. It is set by the first synthesis of the engine, counted without the synthesis
tool's buffers, as the value whose engine cell count lies nearest 15,000. Before that synthesis,
halving the lanes was estimated to remove about a quarter of the engine, so that the rule would
pick 4 lanes only above 17,140 cells at 8 lanes. The first synthesis (run record "First engine
synthesis", sections 2 and 4) gave the counts below.

==========================  ============  ==========  ====================
Build                       Commit        Cells       Distance from 15,000
==========================  ============  ==========  ====================
LANES = 8, engine RTL only  ``f1dd36f``   12,110      2,890
LANES = 4, engine RTL only  ``f1dd36f``   9,632       5,368
LANES = 8, whole RTL        ``8603990``   12,026      2,974
==========================  ============  ==========  ====================

The 8-lane count of 12,026 lies nearer 15,000 than the 4-lane count of 9,632, so ``LANES`` stays 8
and the locked throughput limit of 40 cycles per candidate stands. The 4-lane engine is 0.80 times
the 8-lane one, a little more than the estimate of 0.75. The throughput limit follows the
parameter as ``256/LANES + 8`` cycles per candidate and is locked again if ``LANES`` changes.

The derived parameters are listed below.

==================  ================  ========  ==============================================
Name                Rule              Value     Meaning
==================  ================  ========  ==============================================
``LANES``           chosen            8         multiply-accumulate lanes per engine
``READS_PER_CAND``  256 / LANES       32        window reads per candidate
``GAP_CYCLES``      fixed             8         cycles per frame without a read
``FRAME_CYCLES``    READS + GAP       40        cycles per candidate and engine
``CAND_QUEUE``      fixed             4         candidate queue entries per engine
``STRIP_SLOTS``     fixed             24        strip slots of the window ring
``REF_SLOTS``       fixed             8         reference blocks per engine queue
==================  ================  ========  ==============================================

--------------
3 Data formats
--------------

Pixels are 8-bit unsigned values. A window word holds 8 pixels and a pixel beat 16, with pixel j
in bits ``[8j+7:8j]``, so pixel 0 is the leftmost. A candidate carries a signed horizontal offset
dx in -88 to +88 and a signed vertical offset dy in -32 to +32, and a value outside its range is
clamped to the range. The score is a signed 16-bit value with 14 fraction bits, so +1.0 is 16384,
and it always lies in -16384 to +16384. Blocks are numbered from 0 after the core reset, wrapping
at 65,536. Within a block, candidates are numbered by their sequence number, from 0 for the first
in the candidate stream.

The bit fields of the candidate word, the pixel beat, the result word and the engine's words are
given in the Barbizon-ME Interface Specification, section 3.

------------
4 Arithmetic
------------

4.1 Sums
========

For a candidate at (dx, dy), the candidate pixel ``c[i][j]`` (i, j in 0 to 15) is the window
pixel at window row ``dy + 32 + i`` and window column ``dx + 88 + j``, and ``r[i][j]`` is the
reference pixel. Every engine forms the sums below over the 256 pixels, and the
reference-statistics unit forms Sr and Srr once per block.

::

    Sc  = sum c            Scc = sum c*c          Scr = sum c*r
    Sr  = sum r            Srr = sum r*r
    cov = 256*Scr - Sc*Sr          signed, |cov| < 2^32
    vc  = 256*Scc - Sc*Sc          unsigned, < 2^32
    vr  = 256*Srr - Sr*Sr          unsigned, < 2^32

4.2 Score
=========

The score scales the covariance by the reciprocal square root of the 64-bit variance product. The
reciprocal square root comes from a seed table on the normalized product and one Newton step, with
no divider. Every shift drops bits, that is, it rounds toward minus infinity.

::

    if vc == 0 or vr == 0:  score = 0
    P     = vc * vr                                  64 bits
    s     = smallest even s >= 0 with (P << s) >= 2^62     0 to 62
    Pn    = P << s                                   64 bits
    idx   = Pn[63:58]                                16 to 63
    x     = Pn[63:46]                                18 bits, x / 2^16 in [1, 4)
    y0    = SEED[idx]                                16 bits
    t     = (y0 * y0) >> 16
    u     = (x * t) >> 16
    w     = 3*65536 - u
    y1    = (y0 * w) >> 17
    yb    = y1 + (y1 >> 10)
    q     = (cov * yb) >>> (33 - s/2)                arithmetic shift
    score = min(max(q, -16384), 16384)

The normalization may be sequential, but it accepts one candidate per frame. The widths of the
intermediate values below are the largest over every 18-bit x, taken from the model's exhaustive
check (``python3 -m unittest discover -s model``, test ``test_rsqrt_exhaustive``).

======  =========  ========  ================================================
Value   Largest    Bits      Note
======  =========  ========  ================================================
y0      64535      16        SEED[16]
t       63549      16
u       67519      17
w       133059     18        never negative
y1      65513      16
yb      65576      17        one bit wider than y1
q                  50        signed product of 33 and 17 bits before the shift
======  =========  ========  ================================================

4.3 Seed table
==============

``SEED[i]`` is the nearest integer to ``65536 * sqrt(32 / (2i + 1))``, the reciprocal square root
at the middle of the interval that idx selects. Only entries 16 to 63 are used. The table below
is generated by the model (``python3 model/me_model.py seed-rst``), and the RTL takes the same
values from ``python3 model/me_model.py seed-sv`` or ``python3 model/seed_table.py``, whose output
says that it is generated.

==========  ======  ====  =====  ======  ====
idx         SEED    hex   idx    SEED    hex
==========  ======  ====  =====  ======  ====
16          64535   FC17  40     41192   A0E8
17          62664   F4C8  41     40693   9EF5
18          60947   EE13  42     40211   9D13
19          59364   E7E4  43     39746   9B42
20          57898   E22A  44     39297   9981
21          56535   DCD7  45     38863   97CF
22          55265   D7E1  46     38443   962B
23          54076   D33C  47     38036   9494
24          52961   CEE1  48     37642   930A
25          51912   CAC8  49     37260   918C
26          50923   C6EB  50     36889   9019
27          49989   C345  51     36529   8EB1
28          49104   BFD0  52     36179   8D53
29          48265   BC89  53     35840   8C00
30          47467   B96B  54     35509   8AB5
31          46707   B673  55     35188   8974
32          45983   B39F  56     34875   883B
33          45292   B0EC  57     34571   870B
34          44630   AE56  58     34274   85E2
35          43997   ABDD  59     33985   84C1
36          43390   A97E  60     33703   83A7
37          42808   A738  61     33427   8293
38          42248   A508  62     33159   8187
39          41710   A2EE  63     32897   8081
==========  ======  ====  =====  ======  ====

4.4 Bias and accuracy
=====================

A Newton step from below never overshoots, so the unbiased estimate y1 lies below the reciprocal
square root for most x. The bias term ``y1 >> 10`` lifts it above. Over all 196,608 values of x the
biased estimate ``yb / 65536`` lies between 1.000610 and 1.001002 times ``1 / sqrt(x / 65536)``,
never below and at most 0.10% above. Because x is truncated from Pn, the estimate is also never
below the reciprocal square root of the exact product. The figures come from the model's
exhaustive check (``python3 model/test_me_model.py figures``).

Two rules follow. A positive covariance never scores below the floor of the exact value, and a
negative one never above it. An exact match (C = R), a brightness offset (C = R + k) and a positive
scaling (C = a*R + b with a > 0) therefore score exactly +16384, and an inverted block
(C = 255 - R) scores exactly -16384, since the clamp removes the small excess. A candidate or a
reference without variance scores 0. Over the 2,500 random blocks of the model's test
``test_score_error`` the largest difference from the exact score times 16384 is 16.88 LSB (the same
``figures`` run), which the test bounds by 0.11% of the exact value plus one LSB.

4.5 Best candidate
==================

The best candidate of a block has the highest score. Between equal scores the shorter vector wins,
and between equal scores and equal lengths the candidate that came first in the candidate stream,
that is, the lower sequence number. The length is L = \|dx\| + \|dy\| of the clamped vector as the
result words carry it. Each of dx and dy is an 8-bit two's-complement field, its absolute value is
taken as an 8-bit unsigned number, and L is their 9-bit sum. After the clamp of section 3,
\|dx\| is at most 88 and \|dy\| at most 32, so L lies in 0 to 120. The field value -128 never
reaches the compare, and would count 128.

Each engine keeps the best of its own candidates with its sequence number. An engine scores its
candidates in stream order, so a later candidate replaces its best only with a higher score, or
with an equal score and a shorter vector. The merge compares the engines' bests by score, then by
length, then by sequence number. An engine that scored no candidate of a block reports a count of
0, and the merge ignores its other fields.

Release 1.5 and its ECO databases (section 14) follow this rule. Release 1.4 and the frozen
databases that ``make`` still builds from the committed RTL follow the earlier rule, in which equal
scores go to the lowest sequence number whatever the lengths.

----------------------------------
5 Window storage and the bank map
----------------------------------

5.1 Strips and the window ring
==============================

The window of the block at frame column X and row Y spans frame columns X-88 to X+103 and rows
Y-32 to Y+47, 192 by 80 pixels. It is stored as 12 strips of 16 columns by 80 rows, which start at
columns X-88+16k, 8 columns off the block grid, so every window is exactly 12 consecutive strips.
Window column wc lies in strip ``wc div 16`` of the window, column ``wc mod 16`` of that strip, and
window row wr is strip row wr.

The strips sit in a ring of 24 slots, two windows' worth. Strip number k since the core reset
goes to slot ``k mod 24``. The first block of a block row brings 12 strips and every other block
brings 1, and ``BLOCKS_PER_ROW`` sets the row length. A block's window is the 12 most recent strips
once its own have been loaded, and the slot of the first of them is the block's base slot. The
ring lets the loader fill up to one whole window ahead of the engines.

5.2 Bank map
============

Strip row r of slot s, half h (pixels 0 to 7 or 8 to 15 of the strip row) is stored as one 64-bit
word in bank ``2*(r mod 4) + h`` at address ``24*(r div 4) + s``. Banks 2p and 2p+1 form pair p.
The highest address is 479, so 32 words of each bank are unused. A pixel beat of a strip writes one
word to each bank of its row's pair, at the same address.

5.3 Reads
=========

A read covers ``LANES`` consecutive pixels of one window row, from window column ``f``. They lie in
two adjacent words, one even and one odd, which are one read of pair ``wr mod 4``. The odd word
comes from the strip of the first pixel and the even word from the strip of the last pixel, so
the two slots are:

- odd bank 2p+1: slot ``(base + f div 16) mod 24``;
- even bank 2p: slot ``(base + (f + LANES - 1) div 16) mod 24``.

The two slots differ by one when the first word is odd (``(f div 8)`` odd and f not a multiple of
8), and the ring then wraps from slot 23 to slot 0. When f is a multiple of 8 a single word holds
all pixels and both addresses lie in one strip. Lane l takes pixel ``(f + l) mod 8`` of the odd
word if ``(f + l) div 8`` is odd and of the even word otherwise. When the first word is odd, the
lower lanes therefore come from ``rret_data[127:64]`` and the upper lanes from
``rret_data[63:0]``.

The following table works one read through the wrap: base slot 20, dx = -31, dy = 0, candidate
row 0, first read part, as ``candidate_reads`` in the model gives it.

================================  ====================================================
Item                              Value
================================  ====================================================
window row, first column f        32, 57
pair                              0 (banks 0 and 1)
first word                        7, odd
odd address (bank 1)              24*8 + 23 = 215
even address (bank 0)             24*8 + 0 = 192, slot 24 wrapped to 0
lanes 0 to 6                      bank 1 word, pixels 1 to 7
lane 7                            bank 0 word, pixel 0
================================  ====================================================

With the strips offset from the block grid, dx = +88 reads window columns 176 to 191 and dx = -88
columns 0 to 15, so every read stays inside the block's 12 strips. An RTL assertion checks that
every read address lies in its block's window.

5.4 Reference queue
===================

The reference block of block b is written to slot ``b mod 8`` of every engine's reference queue as
32 words, row r and half h at address ``32*slot + 2*r + h``.

-----------------------------------------
6 Read crossbar and the six-cycle latency
-----------------------------------------

Reads are scheduled by time division, so no two engines address one bank in the same cycle and
the read path has no arbitration. A 4-bit counter t in the top counts every clk cycle from the
core reset. In a cycle with t = T the bank select of pair p takes the request station of engine
``(p - floor(T/2)) mod 4``, so engine e owns pair ``(e + floor(T/2)) mod 4`` for two cycles at a
time.

The engine learns T through ``xb_phase``. The top drives the port from a register that holds
t + 3, so the engine's input register holds t + 2 (mod 16) in every cycle. An engine that forms a
read in cycle n takes T from that register and issues it for pair ``(e + floor(T/2)) mod 4``, and
in cycle n+2, when its request reaches the bank select, t equals T. The stages of a read are
listed below.

=====  ==============================================================  ========================
Cycle  Register holding the read                                       Placed
=====  ==============================================================  ========================
n      formed by the read sequencer                                    engine
n+1    engine output register (``rreq_``)                              engine, north edge
n+2    request station; the bank select drives the SRAM pins           top, channel
n+3    SRAM read, address sampled at the end of n+2                    bank
n+4    bank data register with that bank's valid and tag               top, at the bank's pins
n+5    pair select and the engine's return station                     top, channel
n+6    engine input register (``rret_``)                               engine, north edge
=====  ==============================================================  ========================

Each half of the return carries its own valid bit and a tag ``{bank[2:0], T[3:0]}`` through the
same registers as its data. The engine checks both halves against the read it formed six cycles
earlier, counts each bank's returns and each bank's tag or valid mismatches in its status words,
and an RTL assertion fails on a mismatch. A return one cycle late, or a whole phase of 16 cycles
late, or from the wrong bank, therefore never passes. The top checks ``rreq_pair`` against the
owner with an assertion.

A window write to pair p takes a cycle in which the bank select serves the station of the pair's
owner and that station holds no valid request. The loader keeps a queue of two beats for each
pair, and reads never wait. Reference words reach an engine through its return station, in a
cycle in which that station carries no read data, with ``rret_ref_valid`` set. They come from a
staging store of 16 beats that offers each of the block's 32 words to all four engines in turn,
and each engine takes the words it still lacks in its own free return cycles (Barbizon-ME Interface
Specification, section 4.3). The engine writes
the word into its reference queue in the cycle after it sits in ``rret_``, and reads the queue
in the cycle after a read's data sits in ``rret_``. The queue's busy cycles are thus exactly the
cycles that follow read data, and its free cycles exactly those in which a reference word can
arrive. An RTL assertion checks that a reference write never meets a reference read.

----------------------------------------
7 Candidate schedule and throughput
----------------------------------------

7.1 Frames
==========

Every engine works in frames of ``FRAME_CYCLES`` = 40 cycles, counted from its own reset release.
Engine e makes no read in frame cycles ``e*FRAME_CYCLES/4`` to ``e*FRAME_CYCLES/4 + 7`` (cycles 0,
10, 20 and 30 onward), and these gaps give the loader its write slots. A candidate that is ready at
a frame's start is read in that frame. In each other cycle the engine reads the next pending row
part, in row order, that lies in the pair it owns. Because the sums do not depend on order, the row
order never delays a start.

Ownership repeats every 8 cycles, 2 cycles for each pair. The 8 consecutive gap cycles remove
exactly 2 cycles of each pair, so the 32 other cycles of a frame hold exactly 8 cycles of each
pair. A candidate's 16 rows fall 4 on each pair, 8 reads each at 8 lanes, so every candidate
finishes its 32 reads in its own frame. At 4 lanes the frame of 72 cycles holds 16 cycles of each
pair for 64 reads. The model's test ``test_read_schedule`` checks both for every engine and phase.

7.2 Throughput budget
=====================

A 1080p frame holds 120 by 68 blocks (1080/16 = 67.5, rounded up), which is 8,160 blocks. At 60
frames per second and 118 MHz that allows 118,000,000 / (8,160 * 60) = 241 cycles per block. Four
engines at 40 cycles per candidate score 4 * 241 / 40 = 24.1 candidates per block, so the
sustained target is 24 candidates per block, using 240 cycles or 6 frames. The budget of one block
at 8 lanes and 24 candidates is listed below.

==============================  ============================================  ===============  =====
Resource                        Demand per block                              Capacity         Use
==============================  ============================================  ===============  =====
pixel input beats               87.3 window (131 strips per 120-block row)    240              43%
                                plus 16 reference
reference staging (one block)   4 x 32 words over about 190 cycles            240              79%
window write slots              87.3                                          192 (32/frame)   45%
reference writes per engine     32 words                                      48 (8/frame)     67%
crossbar reads per engine       6 x 32                                        6 x 32           100%
==============================  ============================================  ===============  =====

A row of 120 blocks brings 12 + 119 = 131 strips of 80 beats, 87.3 beats per block. Each engine
accepts 8 reference words per frame, so one reference block takes 4 frames per engine, and with the
four engines' free cycles 10 cycles apart the staging store is busy for about 4 * 40 + 3 * 10 =
190 cycles. The reference statistics are formed from the store in its first 128 cycles, inside
that time. Every pair has 2 free cycles in each engine's gap, 32 write slots per frame.

The testbench's workload run (``+test=workload``, seed 1, commit ``f1420a1``) sends 24 candidates
per block at ``BLOCKS_PER_ROW`` 120 with ``px_valid`` high in every cycle, across a block-row
change, and prints ``FIGURE cycles_per_candidate 40.00`` (2,976 candidates in 29,760 cycles
between the results of blocks 4 and 128). The target of 40 cycles is met exactly, and the
sign-offs of runs e9 and t48 measure the same 40.00 on the frozen RTL.

7.3 Block hazards
=================

The dispatcher sends a block's candidates only once the loader reports the block's window strips
and reference block written and the block's statistics are known. A strip slot is rewritten only after every block that reads it has
returned its results, and a reference slot only after its block's results have left every engine.
The dispatcher sends every block's header and end-of-block marker to every engine, so an engine
that scored no candidate of a block still reports it, and the merge emits results in block order.
Which engine scores which candidate is free and never changes a result.

At a block-row change the first block needs 16 + 12 * 80 = 976 beats. The loader can take them
once its staging store has passed on the previous block's reference, which needs that block's
reference slot, so the block eight before it must have left the engines. The eight reference
slots therefore limit the loader's lead. By estimate that point lies about 8 * 240 - 220 = 1,700
cycles before the engines need the new block, the 220 cycles being the staging time and the
results' latency, so the row change costs nothing at full input rate (976 cycles). The same
estimate would let the loader keep up at any input rate above about 58% (976 / 1,700), but the
workload run measures the threshold at 77%, because the beats of a random input pattern arrive
unevenly (interface specification, section 2.5).

At 50% input rate (1,952 cycles) the engines wait at each row change, for a whole number of frames
that depends on the gaps between beats. By estimate the wait is about 250 cycles, 0.9% over a
120-block row. Because the gaps of a random input have no upper limit, no bound holds for it, and
the half-rate figure is the spread measured over a named set of seeds. The workload run sends 130
blocks at full rate, waits until all their results have left, and then sends 120 blocks at 50%. Over
its seeds 1 to 10,000 (``make half-rate``) the 2,736 candidates between the results of blocks 134
and 248 took 27,600 to 27,920 cycles, that is 40.35 to 40.82 cycles per candidate and engine. The 6
to 14 lost frames fall before the result of block 240, the first of a row, except one frame of seed
8511, which falls before that of block 241. Other patterns can lose more frames. The worst seen is
40.82, with seed 6938, and ``make half-rate`` fails a seed of the set whose
``FIGURE cycles_per_candidate_half_input`` is above it. The half-rate case is open.

------------------------------
8 Clocks, resets and modes
------------------------------

8.1 Clocks
==========

The two clocks are listed below. They are asynchronous to each other in ``func``, and the register
port is the only crossing.

===========  =========  ========  ===========================================================
Clock        Frequency  Period    Clocks
===========  =========  ========  ===========================================================
``clk``      118 MHz    8.474 ns  all datapath logic of both levels, the core registers
``ctl_clk``  25 MHz     40 ns     the register port's control side only
===========  =========  ========  ===========================================================

Wide registers with an enable (reference staging, accumulators, queues, status counters and
result registers) sit behind ``me_clock_gate`` instances, the kit's gate with test enable, whose
test enable is tied to ``scan_en``. The top has 69 gates on ``clk``, and 6,938 of its 8,376
registers on ``clk`` sit behind one of them. ``ctl_clk`` clocks 103 registers at the west end of
the north strip and keeps the tree builder's own tree, with 5 ps of skew.

The top's distribution of ``clk`` is designed from the floorplan (section 9.2). ``clk`` enters on
the south edge in the plain channel between engines 1 and 2, on the die's centre line, so the
trunk's west and east halves are mirror images. Rows exist only in the crossbar channel and the
north strip, so the pin's wire runs 1,073 um unbuffered through the engine row, the escape
channel and the gap between banks 3 and 5 to the root on the channel's south row. The levels of
the distribution are listed below from the root down. Every cell is an ``sg13g2_buf_16`` except
the root, an ``sg13g2_buf_8`` that keeps the load at the end of the pin's wire small.

=====================  ==========================================  ================================
Level                  Placed                                      Drives
=====================  ==========================================  ================================
root                   channel's south row, at the pin's x         the two root buffers
west and east root     beside the root                             one trunk driver each, 1,060 um
buffers                                                            away
west and east drivers  channel's middle row, half way between      two column drivers each, 430 um
                       columns 0 and 1 and between 2 and 3         away
column driver p        channel's middle row, centre of column p    feeder p, the drivers of the
                                                                   channel's two halves and of
                                                                   bank 2p+1's data gate
feeder p               channel's north rows, centre of column p    the drivers of the north strip
                                                                   and of bank 2p's data gate
region drivers         centre of their sinks                       the tree builder's tree below
engines' branch        a root on a trunk net, two drivers, pair    the four engine clock pins
                       and pin buffers over the engine row
=====================  ==========================================  ================================

A column has five region drivers: the north strip, the west and east halves of the channel (the
free registers of the channel and of the bank bands, and the channel's clock gates), and the data
gate of each of its two banks. Registers and gates go to a region by their placement, the bank
data gates by their placement group. The root's two trunk nets together would carry about
0.31 pF, and a column driver's net to the north strip, both bank bands and the channel about
1,000 um of wire, both over the cells' capacitance limit of 0.30 pF, hence the root buffers and
the feeders. Every net of the distribution stays under 90% of that limit at sign-off's slow
corner, and the ECO splits none (run t59).

The tree builder then builds the tree below each clock gate, with buffers only, and after that
the tree below each region driver, whose sinks are the region's free registers and gates. It
balances each gate by the delay of the gate and its tree. The builder takes no inverters, because
the flow clones a tree's inverters beside their loads before its own tree step, which gave clock
nets of 48 loads in run t52.

Each region driver heads a group of registers. A balance step on estimated wires sets the target,
the latest group mean at the slow corner with each group on its earliest allowed net, and gives
every group the delay buffers (``sg13g2_buf_1`` to ``sg13g2_buf_16``, chosen one at a time beside
the driver) that bring its mean nearest the target. A gate whose registers are still later than
the target moves up to its column driver's or feeder's net. The estimate takes the clock wire at
0.5 ohm/um and 0.25 fF/um, read from the routed trunk nets of run t54, because the platform's
2.49 ohm/um and 0.145 fF/um put the routed trunk up to 0.4 ns away from its estimate (run t53).

A trim step then times every group on the routed database's extraction, scaled as at sign-off's
slow corner. Its target is the latest mean that a group reaches without its delay buffers. Each
group takes the one change to its delay buffers (another size, one more or one fewer) whose
estimated change in delay comes nearest 70% of its distance from the target, and the engines'
branch is a group too, its registers behind the 1.000 ns insertion delay of the engine's slow
view. Each bank SRAM takes the clock net above its data gate that brings its advance nearest the
plan (section 10.1). The changed nets are routed again and the step repeats on a new extraction,
at most six times, until every group lies within 20 ps of the target and every SRAM within 40 ps
of its planned advance. The ECO that follows changes no clock net.

The limits on the distribution and the figures of run t59 are listed below. The figures come from
the project's clock check (``make own-signoff``) on the sign-off parasitics, flat across both
levels, in ``func``, and the check fails on any figure over its limit. The insertion delay is the
mean arrival over the registers of both levels. The spread follows from the trees below the
drivers, whose registers span up to 0.12 ns, and from the trim's 20 ps.

==========================================  ===============  ===============  =================
Figure                                      Slow corner      Fast corner      Run t48 (slow,
                                                                              fast)
==========================================  ===============  ===============  =================
spread over the top's registers, limit      0.214, 0.25      0.081, 0.12      0.589, 0.223
spread of the four engines' means, limit    0.023, 0.05      0.015, 0.05      0.019, 0.014
insertion delay, limit                      2.789, 2.838     1.199, none      2.838, 1.184
bank SRAM advance, planned within 0.1       0.759 to 0.833,  0.333 to 0.361,  0.278 to 0.442,
                                            0.80             0.35             0.105 to 0.165
==========================================  ===============  ===============  =================

Release 1.4 sizes the tree's leaves and gives the staging store's gate a driver of its own
(section 11.4). Its release run t112 reads a spread of 0.187 and 0.104 ns at the slow and fast
corners, engines' means within 0.030 and 0.021 ns, an insertion delay of 2.831 and 1.251 ns, and
a bank SRAM advance of 0.768 to 0.842 and 0.321 to 0.361 ns, by the same check.

All figures are in ns. The insertion delay is limited at the slow corner only, where it was 2.838
ns in release 1.1 (run t48). At the fast corner it is 1.199 ns against 1.184 ns in run t48,
because the engines' branch is matched to the top at the slow corner and their registers come
0.03 ns after the top's at the fast corner.

8.2 Resets
==========

Each reset is asserted asynchronously and released through ``me_reset_sync`` in its own domain.
The engine synchronizes the top's core reset again with its own ``me_reset_sync``, so every engine
leaves reset 2 cycles after the top. No port accepts or offers a transfer while the logic behind it
is in reset. The action of each reset is listed below, and the Barbizon-ME Interface
Specification, section 8, gives the outcome of a reset that cuts a transfer.

=============  =============================================================  ============
Reset          Clears                                                         Minimum
=============  =============================================================  ============
``rst_n``      engines, crossbar, loader, dispatcher, merge, core registers,  200 ns
               the register port's request toggle
``ctl_rst_n``  STATUS and the register port's control state, but not the      200 ns
               request toggle or the held write flag, address and data
=============  =============================================================  ============

The minimum length of 200 ns is 5 ``ctl_clk`` periods and 23.6 ``clk`` periods, and both clocks
run during a reset. Every flop is cleared by the asynchronous assertion itself, and the core reset
clears the register port's request toggle at once, through the port's own ``me_reset_sync`` on
``rst_n`` in ``ctl_clk``. The control side then sees the core reset through its level
synchronizer within two ``ctl_clk`` edges, so the design needs about 80 ns of ``rst_n`` to have
shown the reset to the control side before it ends. The minimum of 200 ns keeps a margin of three
``ctl_clk`` periods over that. The control reset needs two ``ctl_clk`` edges for its own release,
far less than 200 ns. Every reset test of the testbench and of the register-port testbench runs
at exactly 200 ns.

8.3 Modes
=========

The two modes are listed below. ``test_mode`` is set by case analysis and makes each reset
synchronizer pass its raw reset pin, so that shifting through the synchronizer flops never clears
a chain.

=========  =========  ===========  ===========  ===================================================
Mode       test_mode  clk          ctl_clk      Notes
=========  =========  ===========  ===========  ===================================================
``func``   0          8.474 ns     40 ns        ``scan_en`` low
``shift``  1          40 ns        40 ns        ``scan_en`` timed as an input, 10 ns port delays
=========  =========  ===========  ===========  ===================================================

In ``shift`` the tester drives both clocks from one 25 MHz source, so the constraints time
``clk`` and ``ctl_clk`` together there, and the paths between them, ``scan_en`` into both
domains' chains among them, get a full period. The tester also holds ``rst_n`` and ``ctl_rst_n``
high while the chains shift, since a low reset would reach every flop's clear through the bypass
and empty the chains. The ``shift`` constraints hold both resets at 1, so no reset path is timed
in that mode.

The reset trees are tested by a reset capture between two shifts. With ``test_mode`` at 1,
``scan_en`` at 0 and both clocks stopped, the tester pulses one reset low for at least 40 ns,
the other held high, and then shifts the chains out. Every flop on the pulsed reset's tree must
read its reset value and every other flop must keep the value shifted in. The register port's
held write flag, address and write data are on no reset tree.

Every flop is a scan flop after the flow's swap. The top has 9 scan ports. Chains 0 to 7 run on
``clk``, and chain 2e + k runs through engine e's chain k and then the top's own ``clk`` flops.
Chain 8 runs on ``ctl_clk``. No chain mixes clocks or ends on a synchronizer's first stage. In the
RTL the scan outputs are tied to 0, and the flow stitches the chains.

------------
9 Floorplan
------------

9.1 Engine
==========

The engine outline follows from its synthesis at 52% utilization, counted as standard-cell plus
SRAM area over core area at the start of placement. The flow swaps every flop for its scan flop at
the floorplan, so the cells count at that stage. The width is set by the reference SRAM, which lies
along the south edge with its pins facing north, and the height by the area. The figures below
come from the frozen RTL's synthesis with the port budgets by group and the floorplan of engine
run e9, which is the engine of releases 1.0 and 1.1. Run e9 keeps the outline that run e8 derived
(run record "Both levels to sign-off"), where 20 cells more gave 12,553 cells of 244,340 um2.

==============================================  ======================
Item                                            Value
==============================================  ======================
standard cells after the scan swap              12,535 cells, 244,137 um2
reference SRAM, 784.48 x 118.78 um              93,181 um2
core area at 52%                                648,688 um2
core width (SRAM, 10 um halo, rows)             814.56 um
core height, 211 rows of 3.78 um                797.58 um
core area and utilization                       649,677 um2, 51.9%
outline                                         820.32 x 805.14 um
==============================================  ======================

The plan's height of 880 um rested on 15,000 cells of 18.8 um2 each. The synthesis gave fewer and
smaller cells, so the engine is 75 um lower. All 328 signal pins are on the north edge, on Metal4
at a pitch of 2.34 um, grouped west to east as status, candidates, requests, phase, clock, reset
and scan, returns, results and configuration.

Runs e1 to e7 used an outline of 185 rows (820.32 x 706.86 um), sized from the first synthesis
without the scan flops' larger area, which gave 59.3% at the floorplan. The routed engine of run
e9 holds 15,404 placed cells at sign-off and fills 55.9% of the core after the clock tree and
repair (the flow's figure). Run e8 held 15,345 cells at 56.2%.

9.2 Top
=======

The die is about twice as wide as tall, with north on a long side. From south to north it holds
the engine row, a pin-escape channel, the south bank row, the crossbar channel, the north bank row
and the north strip. The regions as placed by the top's floorplan scripts since run t17 (run
record "Top global route closure") are listed below.

=====================  =======================  ======================================================
Region                 Width x height (um)      Contents
=====================  =======================  ======================================================
engine row             3,399.84 x 805.14        4 x 820.32 + 3 x 39.52, engines at a pitch of 859.84 um
pin-escape channel     3,399.84 x 40            wiring from the engines' pins to the gaps and TopMetal1
south bank row         3,399.84 x 191.34        banks 1, 3, 5, 7 in MX, one over each engine, pins north
crossbar channel       3,399.84 x 439.86        bank data registers, bank selects, stations, write
                                                queues, dispatcher, merge
north bank row         3,399.84 x 191.34        banks 0, 2, 4, 6 in R0 in the same columns, pins south
north strip            3,399.84 x 150.50        port registers, loader, reference statistics, register
                                                port, the merge's last stage
die                    3,460.32 x 1,880.80      30.24 um margins, 32.38 um in the north, aspect 1.84
=====================  =======================  ======================================================

Engine e and pair p = e share column e, so pair p is bank 2p in the north row and bank 2p+1 in the
south row. The register port sits at the west end of the north strip. Standard-cell rows exist
only in the channel and the north strip. Placement regions hold each engine's request and return
stations over that engine's crossbar pins, the bank data registers within 20 um of their bank's
pins, and the station and queue bands at a fixed share of the channel's height. The sizes are
derived as follows:

- The width is 4 * 820.32 + 3 * 39.52 = 3,399.84 um of engines and plain channels, plus two
  30.24 um margins, 3,460.32 um. The channels stay under the 40 um limit.
- A 512x64 bank is 784.48 x 191.34 um. Centred over an engine, banks at the engine pitch of
  859.84 um leave gaps of 75.36 um.
- The height is 805.14 + 40 + 191.34 + 439.86 + 191.34 + 150.50 = 1,818.18 um, 481 rows of
  3.78 um, plus the margins. The declared core is 1,820.32 um high, and the 2.14 um above its
  last row go to the north margin, so the die is 1,880.80 um high. The plan's die of about
  1,815 um assumed an engine 880 um high and a crossbar channel of 300 um.

9.3 Crossbar channel
====================

The plan set the crossbar channel at 300 um from an estimate of 660 crossbar wires and about 220
other bus wires across the middle of the channel. The top's global routes (run record "Top global
route closure", section 2) showed two costs that the estimate left out:

- Every bank data register feeds all four return stations, so all 512 data bits of the banks
  cross every column boundary. With the requests, the result queues, the loader and the stream
  buses, about 1,150 wires cross each boundary.
- The TopMetal1 straps of the channel (section 11) join every Metal1 rail through a via stack
  from Metal2 to Metal5, and a stack takes about a sixth of the horizontal tracks of the gcell
  that it stands in. Every horizontal route across a column passes such gcells, so only five
  sixths of the Metal3 and Metal5 tracks count.

The straps cannot be thinned to win the tracks back. With two pairs a column the flow's estimate
of the top's static drop was 10.75% (run t16), and with ten it is 1.10% (run t17). The channel
is therefore sized so that the crossing uses about two thirds of the counted tracks, the use at
which the global routes of runs t17 to t19 came within a few tracks of zero. That needs
1,150 / (2/3) = 1,725 counted tracks, 2,070 before the stacks' share, or 1,035 on each of Metal3
and Metal5 at 0.42 um, which is 435 um. The channel was set at 440 um. Both heights are compared
below.

===========================================  ========================  ========================
Figure                                       300 um channel            440 um channel
===========================================  ========================  ========================
Metal3 and Metal5 tracks across the channel  1,428                     2,094
counted, after the straps' via stacks        1,190                     1,745
use by 1,150 crossing wires                  97%                       66%
overflow at global route                     1,941 tracks (run t4)     3 tracks (run t19)
worst Metal3 / Metal5 at a column boundary   54.1% / 64.8% (run t4)    56.0% / 65.2% (run t19)
===========================================  ========================  ========================

In run t4 the placer hid part of the demand by gathering every engine's stations in the middle two
columns, which is why its boundary use stays low while it overflows. With the stations held over
their own columns the 300 um channel overflowed by 12,789 tracks (run t5), and a 398 um channel by
1,890 (run t6).

9.4 Routing budget
==================

Each engine's pins cross the south bank row, which blocks Metal1 to Metal4. Over a bank, TopMetal1
at its minimum width and spacing (3.28 um pitch) gives 784.48 / 3.28 = 239 tracks. One 75.36 um
gap gives 157 Metal2 tracks (0.48 um) and 179 Metal4 tracks (0.42 um), of which about two thirds
are usable after the global router's usual reduction. That is about 460 tracks for each engine,
which its 328 pins use to 71%. The long return runs go on Metal5 over the bank rows, where only a
few power stripes cross, and repeaters stand only in the channel. The global route of the top is
held to 80% at every column boundary.

The global routes of the top that decided the floorplan are listed below, at the slow corner. Runs
t4 to t19 read the engine views of run e1, and run t20 the routed engine's slow and fast Liberty
of run e5 on the same LEF.

=====  =========  ========  ==============================  ==================  ==============
Run    Channel    Overflow  Worst Metal3 / Metal5 at a      Worst Metal4 in a   Setup after
       (um)       (tracks)  column boundary                 bank gap            global route
=====  =========  ========  ==============================  ==================  ==============
t2     300        1,409     54% / 67%                       94%                 +0.681 ns
t4     300        1,941     54.1% / 64.8%                   91.7%               +0.733 ns
t19    440        3         56.0% / 65.2%                   65.0%               +0.834 ns
t20    440        8         64.8%, either layer             not recorded        +0.984 ns
t29    440        6         not recorded                    not recorded        +0.986 ns
=====  =========  ========  ==============================  ==================  ==============

In run t19 TopMetal1 over the worst south bank carries 63.4% and Metal3 and Metal5 over both bank
rows stay under 9%. The 3 tracks left are one short in each of three gcells, beside the strap at
x = 1,806 um above the south bank registers and at the north-west corner of bank 3. Run t20 leaves
8 tracks in the same places. Run t29 is the top taken to GDS by ``make route-top`` on the views
of engine run e6. Its global route leaves 6 tracks, detailed routing clears them with zero router
violations, and every use target of 80% is met.

Run t34 left 2 single tracks on Metal2 under channel straps, and with two cuts a layer in the
rail via stacks run t35 routed with no overflow. On the views of engine run e9 the global routes
of runs t38, t39, t42 and t43 left one Metal3 track beside a channel strap, which detailed routing
cleared with zero router violations (run record "Release closure", section 2). The engines' own
clock branch (section 8.1) changed the channel's track use, and from run t44 on the global route
has no overflow, with Metal3 and Metal5 at most 59.9% at the column boundaries (run record
"Engine clock branch and port budgets", section 5). Detailed routing of run t48 ends with zero
router violations, and so do the global and detailed routes of run t59 with the designed clock
distribution. The target of zero overflow at global route is therefore met, and ``make
signoff`` again starts detailed routing only from a global route without overflow.

------------------
10 Timing budgets
------------------

10.1 Bank read
==============

The bank read binds the clock. The SRAM's clock-to-output is taken from the kit's Liberty of the
512x64 macro at the slow corner (1.08 V, 125 C), where it lies between 6.42 and 6.73 ns on a rising
output and between 6.31 and 6.59 ns on a falling one over the table's clock slews and loads. The
budget below uses a clock slew of 0.19 ns and a load of 34 fF, which covers a data register close
to the pins.

===========================================================  ==========
Item                                                         ns
===========================================================  ==========
period                                                       8.474
SRAM clock-to-output, rising, 0.19 ns clock slew, 34 fF      6.548
late derate of 5%                                            0.327
setup uncertainty                                            0.250
data register setup (scan flop, the kit's Liberty, slow)     0.340
left for the output wire and the clock skew                  1.009
===========================================================  ==========

About 1.0 ns is left. The 64 data registers and the valid and tag registers of each bank therefore
sit within 100 um of its pins, with no logic between, and the SRAM clock arrives ahead of theirs.
The long-haul cycles n+2 and n+4 carry up to about 3.5 mm of repeated wire each, with about 7 ns
available.

The SRAM's clock leads its data registers' by a planned advance. The read side gains what the
advance gives, and the request cycle n+2, which ends at the SRAM's pins, loses it. That cycle kept
3.2 ns of slack in run t48, so the read side sets no upper bound that matters. The write side
sets the lower bound. The loader's queue and the bank select launch into the SRAM's data, mask,
address and enable pins, whose hold at the fast corner is up to 0.41 ns (``A_DIN``, ``A_BM``) at
the smallest slew, plus 0.05 ns of hold uncertainty. A register's clock-to-output at the fast
corner is about 0.13 ns, so with no delay on the path the advance must be at least
0.41 + 0.05 - 0.13 = 0.33 ns at the fast corner, or hold repair must pad every such path. The
planned advance is 0.35 ns at the fast corner. The tree's delays at the slow corner are about
2.3 times those at the fast corner, which makes 0.80 ns at the slow corner. Both hold within
0.1 ns.

The bank's data gate and its tree, an ``sg13g2_slgcp_1`` driving the buffers of 64 registers along
the bank's pin edge, take about that long, so each SRAM hangs on the clock net above its data
gate (section 8.1). In run t59 the advance is 0.759 to 0.833 ns at the slow corner and 0.333 to
0.361 ns at the fast corner, and each bank read keeps about 1.8 ns of slack at the flow's timing.
Release 1.1 (run t48) clocked the banks 0.28 to 0.44 ns ahead by the tree builder's placement
alone, which nothing planned or checked.

10.2 Engine ports
=================

Every engine port is registered inside the engine. The ports that meet a top station within their
own column keep about half of the period outside the engine (4.2 ns of 8.474 ns in ``func``). The
ports that all four engines share are driven from one top register, or read by logic that spans
every pair, across the die's width, so their budgets are set for the farthest placement, which
is 3.4 mm from the far end. In ``shift`` every port gets 20 ns of 40 ns. Minimum delays are 0 ns.
The engine's constraints carry these values, and the budgets are listed below.

=================================================  =========  ======  =================================
Ports                                              Direction  Budget  Outside path
=================================================  =========  ======  =================================
``rret_*``                                         input      4.2 ns  return station in the column
``rreq_addr_*``, ``rreq_pair``                     output     4.2 ns  request station in the column
``cand_credit``, ``res_data``, ``scan_out``        output     4.2 ns  merge queue or chain in the column
``cand_valid``, ``cand_kind``, ``cand_data``       input      6.4 ns  dispatcher register, to all four
``xb_phase``, ``sts_sel``, ``cfg_engine_id``       input      5.8 ns  one top register, to all four
``rst_n``                                          input      5.4 ns  core reset synchronizer
``scan_in``                                        input      5.0 ns  the top's chain before the engine
``rreq_valid``                                     output     6.8 ns  the bank select of every pair
``sts_data``                                       output     6.8 ns  status select at the north strip
``res_valid``                                      output     5.0 ns  merge
=================================================  =========  ======  =================================

The plan gave every port 4.2 ns, on the estimate that each port meets a station within one
column (1.5 mm of wire at 0.6 ns per mm, about 1.8 ns outside). The flat timing of the routed top
(run t34) put up to 6.37 ns outside the engine on the shared ports: ``cand_data`` reaches
``u_engine3`` through four buffer stages from one dispatcher register, and ``sts_data`` and
``rreq_valid`` feed logic at the far end of the die. Each group's budget is the worst of run t34
with about 0.3 ns or more to spare. Inside the engine the port flops sit at the north edge, and
the engine needs at most 1.3 ns of its side on any port with a larger budget.

The delays are counted from the mean clock arrival at the engine's registers. The engine's
sign-off of run e9 meets every port budget in both modes at all three corners, and the top's side
of every port in every placement is measured from the flat timing of the routed top. The tables
of each placement's margins are in the integration notes, section 6.3 (``make timing-tables``).

The top is laid out (placement, clock tree, repair and ECO) against a copy of the engine's slow
view in which each input's setup is the period less the setup uncertainty, the insertion delay
and the input's budget. Each output's clock-to-output in that copy is the insertion delay plus
the period less the output's budget. The top's repair therefore treats every budget as a timing
check. Sign-off, flat timing and the hand-off views use the engine's own views.

In run t59 every engine port meets its group's budget in all four placements, with a least margin
of +0.629 ns (``res_valid`` out of ``u_engine0``). The engines' references, the mean clock arrival at each engine's registers,
lie within 0.022 ns of each other at the slow corner and 0.014 ns at the fast corner. In release
1.0 (run t43) nine port paths exceeded their budgets by up to 0.750 ns, because the ECO split the
trunk net that parted the clock tree into its halves on one side only and clocked the west half
0.21 ns late. The designed distribution of release 1.2 keeps every clock net under its
capacitance limit, so the ECO splits none (section 8.1).

10.3 Top-level ports
====================

North inputs have 3.4 ns of input delay, which leaves about 4.8 ns to the first register after
the setup uncertainty, and north outputs have 3.8 ns of output delay. The register port has 20 ns
of input and output delay on ``ctl_clk``, and scan ports 10 ns in shift. Every north port goes
straight to or from a register in the north strip.

10.4 Measured timing
====================

Both levels are routed and signed off on extracted wires at the slow, typical and fast corners,
the engine in run e9 and the top in run t59 on the views of run e9. Setup is at the slow corner
and hold at the fast corner, both with 5% OCV. The earlier runs stay in the table below as the
history of the timing. The top's figures of runs t19 and t20 rest on global-route parasitics and
on the engine views named with each run, and run t29 is a routed top timed by the flow on
extracted wires. The runs are listed below.

=====  ==========  ==============================================  ==========  =========  ==========
Run    Level       Stage                                           WNS (ns)    TNS (ns)   Hold (ns)
=====  ==========  ==============================================  ==========  =========  ==========
e1     me_engine   clock tree, first placement                     +0.932      0.000      +0.101
e6     me_engine   sign-off, extracted, every mode and corner      +1.613      0.000      +0.079
e8     me_engine   sign-off, extracted, every mode and corner      +1.123      0.000      +0.089
e9     me_engine   sign-off, extracted, port budgets by group      +0.789      0.000      +0.092
t19    me_top      placement, ideal clocks                         +0.890      0.000      not judged
t19    me_top      global route, after repair (e1 views)           +0.834      0.000      +0.093
t20    me_top      global route, after repair (e5 Liberty)         +0.984      0.000      +0.100
t29    me_top      routed, extracted, the flow's timer (e6 views)  +0.896      0.000      +0.093
t34    me_top      sign-off, extracted (e8 views)                  +0.229      0.000      +0.073
t42    me_top      sign-off, extracted (e9 views)                  +0.128      0.000      +0.0015
t43    me_top      sign-off, extracted (e9 views), hold margin     +0.130      0.000      +0.025
t48    me_top      sign-off, extracted (e9 views), engine branch   +0.243      0.000      +0.115
                   and budget view
t59    me_top      sign-off, extracted (e9 views), designed clock  +0.339      0.000      +0.120
                   distribution
t112   me_top      sign-off, extracted (e9 views), staging store   +0.228      0.000      +0.127
                   and smaller tree leaves (release 1.4)
=====  ==========  ==============================================  ==========  =========  ==========

In release 1.4 the top's sign-off of run t112 reads a clock latency of 2.643 ns and a clock-pin
slew of 71.1 ps at the typical corner, and a port skew of 0.072 ns in ``func`` and 0.094 ns in
``shift``. Flat timing across both levels gives setup +0.229 ns and hold +0.109 ns with all 80
read-path stages met, and the least margin of an engine port is 0.494 ns (``rreq_valid`` of
``u_engine0``).

The engine's worst setup path at the sign-off of run e9 lies inside the normalization
(``u_norm.at_scale`` to ``u_norm.digit_product[40]``), and its worst hold path is the return tag's
input register. Sign-off reads a clock skew of 0.144 ns over every register, and a port skew of
0.087 ns and a clock latency of 1.378 ns at the slow corner.

The top's sign-off of run t59 meets setup and hold in both modes at every corner, with a TNS of
0. Its worst setup path is still the crossbar's long haul from a bank data register of bank 0 to
the return station of engine 3 (``u_xbar.g_bank[0].u_bank.data[31]`` to
``u_xbar.g_return[3].u_station.rret_data[31]``), and its worst hold path at the fast corner runs
from bank 7's read valid register into the merge's queue of engine 3. Sign-off reads a clock skew of 0.204 ns over every register, a clock latency of
2.620 ns at the slow corner and a clock-pin slew of 57.4 ps at the typical corner, against
150 ps. Its port skew is 0.065 ns in ``func`` at the slow corner and 0.118 ns in ``shift``,
against 0.5 ns and 1.2 ns. Run t48 of release 1.1 read +0.243 ns of setup, +0.115 ns of hold, a
clock skew of 0.561 ns and port skews of 0.276 and 0.309 ns.

Run t42 read hold +0.0015 ns, and the project's flat timing of it missed hold by 0.024 ns at the
fast corner, from ``px_valid`` into the loader. Run t43 therefore gave the ECO a hold margin of
0.1 ns, which the top's flow keeps, and read hold +0.025 ns.

Flat timing across both levels (``make own-signoff``) times the top of run t59 with the netlist
and parasitics of engine run e9 in both modes at the slow and fast corners, with the six-cycle
read path from every bank to every engine. In the release run of 1.2 it gives setup
+0.340 ns at the slow corner and hold +0.109 ns at the fast corner, both in ``func``, and
meets all 80 read-path stages (run record "Top clock distribution", section 7). The top's side of
every engine port in every placement comes from the same flat timing (integration notes, section
6.3), and in run t59 every port meets its budget (section 10.2).

--------
11 Power
--------

11.1 Grid
=========

Engines carry their grid on Metal5 and TopMetal1, with supply pins on TopMetal1. The top carries
power on TopMetal2, joined to the engines by a macro grid, and its Metal1 rails in the channel and
the north strip reach TopMetal2 through vertical TopMetal1 straps. The banks' Metal4 supply pins are
crossed by a few Metal5 stripes, which leave most Metal5 tracks over the banks to the crossbar. The
SRAMs' ``A_DLY`` pins are tied high. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for over 50 um.

The drops of the two levels add, so the static IR-drop limit of 3% per rail is shared out as listed
below.

=======  ===========  =====================
Level    Limit        At 1.2 V nominal
=======  ===========  =====================
engine   1.5%         18 mV
top      1.5%         18 mV
total    3%           36 mV
=======  ===========  =====================

The activity for the power analysis comes from the testbench's workload run.

The top's grid as built has TopMetal2 straps 10 um wide at a pitch of 60 um with 20 um between a
power and a ground strap, over the whole die, as the supply pins. Ten pairs of 4 um TopMetal1
straps stand in each column, so that one pair falls in every channel between engines and every gap
between banks. In the channel each Metal1 rail meets every TopMetal1 strap of its net through a
via stack of two cuts a layer (run t35), which closes fewer routing tracks than a stack as wide as
the strap. A rail carries about 10 uA into a strap, so two cuts serve. Each bank takes Metal5
stripe pairs 2 um wide at a pitch of 60 um across its Metal4 pins, which meet TopMetal1 straps at
both ends of the bank. The engine's metal fill stays off TopMetal2, so that the top's straps cross
the engines and meet their TopMetal1 straps.

11.2 Static IR drop
===================

No layer lies above TopMetal2, so the chip's supply ring can meet the top's straps only at their
west and east ends. The top's sign-off therefore feeds each TopMetal2 strap at its two ends only,
122 points in all, and the integration notes (section 9) ask the chip for the nominal supply
there. The engine's sign-off feeds its grid where the top's TopMetal2 straps cross its TopMetal1
straps. The static drops are listed below, the released runs first.

=======  ==============================================  ==============  =====================
Level    Analysis                                        Drop            Run
=======  ==============================================  ==============  =====================
engine   sign-off, fed where the top's TopMetal2 straps  0.034%          e9, 19.4 mW on the
         cross the engine's TopMetal1 straps             (0.40 mV)       workload
top      sign-off, each TopMetal2 strap fed at its two   1.07%           t59, 182.3 mW on the
         ends, engines included                          (12.9 mV)       workload, engines
                                                                         included
top      the same                                        1.03%           t48, 175.6 mW on the
                                                         (12.3 mV)       workload
top      the same                                        1.035%          t43, 174.9 mW on the
                                                         (12.4 mV)       workload
top      the same                                        0.97%           t35
top      the same, each channel rail joined at every     1.57%           t40, not kept
         other strap
top      sign-off, every TopMetal2 strap an ideal        0.30%           t34
         source over its whole length
engine   sign-off, as in run e9                          0.033%          e6, 19.3 mW on the
                                                         (0.40 mV)       workload
top      the flow's estimate, default activity,          1.21%           t19
         engines left out
top      the same, two strap pairs a column              10.75%          t16, not kept
=======  ==============================================  ==============  =====================

In run t59 the top's VDD drops 1.07% and its VSS 0.70% (8.5 mV). The worst drops of the two
levels add to 1.11% on VDD (0.034% and 1.073%) and 0.74% on VSS (0.030% and 0.705%) in runs e9
and t59, within the 3% per rail. The designed clock distribution of run t59 takes 15.1 mW of
clock power against 8.5 mW in run t48, from its delay buffers and the drivers' own trees, and
the top's power rises from 175.6 to 182.3 mW. Run t40 joined each channel rail to every other strap only, to
free routing tracks in the channel, and its rails' own drop took the top over its 1.5% (run
record "Release closure", section 2), so every rail stays joined at every strap. Both supply
nets pass the grid checks of the sign-offs of runs e9 and t59.

The 133 MHz grade's top drops less than the 118 MHz grade's at a higher power (0.570% on VDD in run
t68 against 1.073% in run t59), because the two worst points have different causes. The worst
point of run t59 is a repair buffer in the north half of the channel (1485.0, 1236.4 um), 12.9 mV
down. The placement repair of run t59 put 1,484 of its repair buffers (4.8 mW) on two channel rails
there, and their current, 216 uA, leaves through one Metal1-to-TopMetal1 via stack of two cuts a
layer, about 42 ohm, which alone takes 9.1 mV. In run t68 the long-haul repeaters spread the
same work over the channel, the largest current through one stack is 68 uA, and those two rails
drop 5.9 and 6.7 mV. Its worst point is then bank 3's SRAM supply pin, 6.8 mV down, whose 6.0
mA leave over three Metal5 stripes of about 385 um to the bank's TopMetal1 straps. The same
points compare as the power does: bank 3's pin drops 6.0 mV in run t59 and 6.8 mV in run t68,
and the TopMetal2 strap at (1462, 1240 um) 3.3 and 3.9 mV. The two grids are the same shapes, and
both analyses read the same 122 supply points, so neither is at fault. The drop of run t59 is a
local figure of one via stack under a cluster of repair buffers, not a figure of the grid.

11.3 Where the power goes
=========================

The power of the release 1.3 layouts is broken down below from their sign-off runs on the
workload, at the typical corner (``make power-breakdown``). The engines take 43% of the top's
power and the bank SRAMs 28%. Of the top's own 52.9 mW at 118 MHz, the clock tree takes 15.1 mW
and the registers 24.7 mW. The builder's trees below the drivers carry 12.8 mW of the clock
power, and 1,322 of their 1,603 cells are ``sg13g2_buf_16``. The reference staging ring takes
9.3 mW: its 2,048 registers turn by one beat every second cycle of a broadcast (5.96 mW), and
their gate's tree of 347 buffers is open in 37% of the cycles (3.29 mW). At 133 MHz the
long-haul repeaters add 14.0 mW, of which 10.9 mW is the switching of their wires and inputs.

.. include:: generated/power_t59.rst

.. include:: generated/power_t68.rst

The memories are used as listed below on the same workload (``make memory-use``). A bank is
enabled only in a cycle with a read or a write, and both banks of a pair are read together.
When a candidate's horizontal offset is a multiple of 8, the eight pixels of a read lie in one
word, and the other bank's word is read and never used: 6.4% of all bank reads in the workload.
The reference queue is read with every window read and written with every reference word, and
every access is used.

.. include:: generated/memory_use.rst

11.4 Recovery plan
==================

The power targets of release 1.4 are a clock power of at most 10.0 mW at 118 MHz and 11.3 mW at
133 MHz, a workload power of at most 175.0 and 202.0 mW, and a cell area no larger than release
1.3's (829,738 and 900,922 um2). The function, the pins, the floorplan and every timing and clock
target stay. The measures are listed below in order of their expected saving at 118 MHz, each
derived from the breakdown above and the kit's Liberty, with the saving that the release runs
measured.

====  ===============================  ===========  ===========  ==================================
Step  Measure                          Expected     Measured     Basis
====  ===============================  ===========  ===========  ==================================
1     reference staging as a store     about 7.5    7.7 mW       5.96 mW of registers and 3.29 mW
      that shifts on a reference beat  mW                        of their tree (run t59); the
      only                                                       registers load 16 times a block
                                                                 instead of about 89
2     tree leaves of                   about 2.5    0.5 mW       1,322 of 1,603 builder cells are
      ``sg13g2_buf_8``                 mW                        ``sg13g2_buf_16``; 0.077 pJ of
                                                                 internal energy a transition
                                                                 against 0.038, and 17.0 against
                                                                 8.6 fF of input
3     a driver for each large clock    none         none         sets the insertion delay, not the
      gate                                                       power
4     unused bank words left           about 3 mW   not taken    6.4% of the bank reads; about 46
      unread                                                     mW of read power in the banks
5     long-haul repeaters of           up to 1.5    1.3 mW       3.0 of their 14.0 mW is internal
      ``sg13g2_buf_2``, 133 MHz only   mW           (t120)       (run t68)
====  ===============================  ===========  ===========  ==================================

*Reference staging.* The staging ring shifts every beat in at its tail and turns by one beat every
second cycle of a broadcast, so that its head gives each word without a wide read select. All
2,048 registers thus load in 37% of the cycles. The store that replaces it keeps the ring's one
clock gate and its shift from the tail, but shifts only when a reference beat is written, 16
times a block, and reads word w of the block (the broadcast's word counter) as half w mod 2 of
beat w div 2. The ring's head gave exactly that word, since it turned once for every second word
from the block's first word on, so every port sees the same cycles and data. Only the tail's 128
data pins follow the loader's input register, whose value changes with every accepted beat. The
read select of 64 bits from 32 words adds about 12,800 um2 of cells. A gate for each beat, tried
first, would load each register once a block, but each beat's 128 registers feed all 64 slices of
the read select, so each gate's tree spans the whole store, and the top's registers spread over
0.40 to 0.51 ns (runs t84, t87 and t88).

*Tree leaves.* The tree builder sizes its cells to the clock wire's estimate, and chose
``sg13g2_buf_16`` for most leaves, which drive at most eight registers each. After the builder,
each leaf buffer takes ``sg13g2_buf_8`` where the slew at its loads stays within 0.10 ns at the
slow corner (``clock_sizing.tcl``), and the balance's delay buffers make up the difference. Only
the leaves are sized, and only to ``sg13g2_buf_8``. A weaker leaf turns the differences between
its loads and wires into arrival differences that the builder did not balance and no group's
delay buffers can take out: leaves of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` reached a clock power
of 10.0 mW at 118 MHz and 11.4 mW at 133 MHz, but spread the top's registers over 0.31 and 0.29
ns at sign-off (runs t90 and t92), and sizing every level spread them over 0.70 to 0.81 ns at
global route (runs t73 and t74). The tree's levels stay for the same reason. The builder's trees
of run t59 hold 1,157 leaves, which the fanout limit of 8 sets, and 446 cells above them, of which
89 drive a single load and balance gated branches against free ones. At 133 MHz the builder takes
no ``sg13g2_buf_1`` or ``sg13g2_buf_2``, whose chains it uses as delays: one such chain in the north
strip came out 0.28 ns over its estimate on the routed wires (run t113).

*A driver for each large gate.* A clock gate of 1,024 registers or more, which is the staging
store's gate alone, gets a region driver of its own, fed from the west or east driver one level
above the column drivers. Behind its column's channel driver, the store's deep tree made that
region the latest of all and raised the insertion delay over its limit at 133 MHz (2.942 ns, run
t100). With its own driver, the balance delays it to the target like any other group.

*Balance and trim.* A gate whose registers come earlier than its region's free registers takes
delay buffers at its clock input before the drivers are balanced, and the trim times it as a
group of its own, whose registers then leave their region's group. The trim splits a clock net
over the cells' capacitance limit in two, each half with a repeater beside the driver, before its
rounds. It times the routed DEF as read back with the LEFs, as sign-off does, since the trunk
nets' resistance read 411 to 513 ohm in the flow's database and 710 to 832 ohm from the DEF (run
t108), which left groups up to 0.06 ns apart at sign-off.

*Unused bank words.* A bank is enabled only for a read or a write, so no enable is idle. A read
whose word no lane takes could leave its bank disabled, but the top cannot tell such a read from
the request: the engine would have to mark it, through a new port or a reserved address, in both
levels' RTL, the engine's hardened layout and its return check. The targets of this release do
not need it, so the change is not made. The SRAMs' read enable pin is high in the cycles without
an access, which the Liberty charges 0.06 mW in the banks and 0.02 mW in the reference queues
(design review, section 5, fault 9).

*Long-haul repeaters.* Most of the repeaters' power is the switching of the 500 um stretches
they drive, 10.9 of their 14.0 mW in run t68, which a smaller repeater does not change. Their
internal 3.0 mW would fall by about half with ``sg13g2_buf_2``, at about 0.11 to 0.15 ns a
stretch, which the long-haul stages' 2.55 and 2.73 ns of slack allow (2.854 and 2.515 ns in run
t116). The grade meets its power target without it, but its cell area target needs it: run t116
is 281 um2 over release 1.3's, and ``sg13g2_buf_2`` takes 5.4 um2 less than ``sg13g2_buf_4``
for each of about 4,000 repeaters. Every stretch of the 133 MHz grade therefore takes
``sg13g2_buf_2`` from run t120 on, which saves 1.27 mW of the repeaters' internal power and
21,669 um2 (section 11.5).

*Clock gating.* 81.7% of the top's registers and 80.8% of the engine's are behind a gate. The
staging ring's gate was the only gate of a large group of registers whose enable was high while
the registers did no work. The banks' and return stations' data gates are open in 74% and 87% of
the cycles, when their registers take new data, and no further gate is added.

11.5 Measured
=============

The release runs, t112 with e9 at 118 MHz and t120 with e11 at 133 MHz, are broken down below on
the same terms as section 11.3 (``make power-breakdown``).

.. include:: generated/power_t112.rst

.. include:: generated/power_t120.rst

The figures that the targets name are listed below against release 1.3, in mW and um2.

=================================  ===========  ===========  ===========  ===========  ==========
Figure                             t59          t112         t68          t120         Target
                                   (118 MHz)    (118 MHz)    (133 MHz)    (133 MHz)
=================================  ===========  ===========  ===========  ===========  ==========
workload power, engines included   182.28       174.42       210.40       199.76       175.0,
                                                                                       202.0
clock power                        15.14        11.76        17.98        13.85        10.0, 11.3
registers                          24.71        19.94        25.26        19.88        none
staging store's registers          5.96         1.22         6.71         1.38         none
staging store's gate tree          3.29         0.35         3.83         0.43         none
builder's trees, store's left out  9.48         8.98         11.38        10.60        none
long-haul repeaters                none         none         13.98        12.69        none
delay buffers (cells, mW)          76, 0.77     80, 0.80     74, 0.97     84, 0.97     none
cell area (flow)                   829,738      833,056      900,922      871,464      no larger
=================================  ===========  ===========  ===========  ===========  ==========

The staging store saved 7.7 mW at 118 MHz and 8.4 mW at 133 MHz, as planned. The leaves of
``sg13g2_buf_8`` saved 0.5 and 1.7 mW (runs t112 and t116) where the estimate on placement
parasitics promised about 2.5, because at the slews and loads that the sign-off extraction gives
the two sizes' internal energy differs far less than at the tables' middle point. The long-haul
repeaters of ``sg13g2_buf_2`` saved 1.3 mW of their internal power and 21,669 um2 at 133 MHz (run
t120 against t116). The workload power targets are met in both grades. The clock power targets
are missed by 1.76 and 2.55 mW (1.89 mW in run t116, whose placement gave the trees 0.66 mW less),
and the 118 MHz grade's cell area by 3,318 um2 (0.4%): the store's read select and the wiring to
it add about 28,000 um2, which the smaller leaves give back only in part. The 133 MHz grade's cell
area is 29,458 um2 under release 1.3's. Each miss stands in the project's open items
with its attempts (section 12.3). The delay buffers did not become fewer, since the slower leaves
leave each group about as far from the latest one as before.


---------------------
12 Verification plan
---------------------

12.1 Testbench
==============

The model in ``model/`` is the reference for the arithmetic and the block behaviour, and its tests
(``python3 -m unittest discover -s model``) run every check once against a model with a known fault
as well. The self-checking testbench of ``me_top`` is written from this specification and the
interface specification, checks every result against a model of the specification, and tests the
engines where they stand. Its twelve runs, selected by ``+test=NAME``, are listed below. All
twelve pass on the frozen RTL (commit ``5a1ec36``) with flops starting at 0 (``tb/run.sh``, seed
1), and the sign-off of run e9 runs all twelve again on the synthesized and the routed engine
netlists from three random start states and from all ones, and the sign-off of run t59 on the
top's synthesized and routed netlists in the same way. Every one of these runs passes.

======================  ============================================================================
Run                     Stimulus, pass condition and result
======================  ============================================================================
``+test=workload``      24 candidates per block at ``BLOCKS_PER_ROW`` 120, 130 blocks at
                        ``px_valid`` 100% and, once their results have left, 120 at 50%, each part
                        across a block-row change, and then full rate until every engine has
                        counted over 2^14 returns from each bank. Every result matches the model,
                        and each engine's return count from each bank equals the reads of the
                        candidates taken. It prints ``FIGURE cycles_per_candidate 40.00`` at 100%
                        and fails above the frame of 40 cycles, and it prints
                        ``FIGURE cycles_per_candidate_half_input`` at 50% (40.53 with seed 1),
                        which ``make half-rate`` holds to 40.82 over seeds 1 to 10,000
                        (section 7.3). The run gives the activity for power.
``+test=latency``       Window words that hold their own bank number and address, and mostly
                        unaligned columns, so that each read needs both banks of its pair. The
                        status words read through the register port show returns from every bank
                        at every engine (768 each at commit ``f1420a1``) and no tag or valid
                        mismatch. Since every half is checked against the tag ``{bank, T}`` of the
                        read formed six cycles earlier, this shows all 32 bank and engine
                        combinations returning in exactly six cycles.
``+test=residues``      dx over all residues mod 8, including an odd first word at the slot 23 to 0
                        wrap, and dx = -88, -81, +81, +88 with dy = -32 and +32, on the first block
                        of a row and in steady state with the loader at full lead.
``+test=scores``        C = R, C = R + 20, C = 2R + 3 and C = 255 - R (expects -16384), zero
                        variance in candidate and reference, out-of-range candidates that clamp,
                        equal scores at different vectors for release 1.4's tie rule, and
                        low-contrast blocks whose variance product sweeps every normalization
                        shift.
``+test=stalls``        Random gaps on ``px_valid`` and ``cand_valid`` and random low ``res_ready``.
                        No result is lost, repeated or reordered, and every result matches.
``+test=core_reset``    ``rst_n`` alone in mid-traffic, and in each ``clk`` cycle of an open register
                        read and an open write. Outcomes as the interface specification's section 8
                        states, and an access in the first cycle after the reset ends. The same
                        traffic after three cuts in mid-traffic moves in the same cycles after each
                        release.
``+test=ctl_reset``     ``ctl_rst_n`` alone in mid-traffic, with the streams running on, and in each
                        ``ctl_clk`` cycle of an open read and an open write. Outcomes as stated, and
                        an access in the first cycle after the reset ends.
``+test=reset_sweep``   Both resets at the minimum length of 200 ns, alone and together, after
                        random traffic, each followed by traffic that matches the model, and both
                        resets together in each cycle of an open read and an open write.
``+test=regs``          Every register's reset value and access type, unmapped addresses (also
                        those that differ from a status word only in the page, while the counters
                        hold counts), a ``CONTROL`` clear in traffic and at rest, ``BLOCKS_PER_ROW``
                        of 0 and ``BLOCKS_PER_ROW`` written while blocks are in flight.
``+test=random``        24 blocks of 1 to 40 candidates (one of 300) at random stream rates and
                        row lengths, with random and flat references, candidates out of range and
                        junk in the candidate word's ignored bits.
``+test=backlog``       Short blocks back to back, first in bursts whose pixels must all be taken
                        before their candidates start, then with results held back until every
                        queue behind the result port is full, and let out one at a time. No
                        result is lost or reordered, and each release lets exactly one more out.
``+test=engine_ports``  A spare engine outside the design, driven at its own ports. Eight
                        end-of-block markers wait behind its one unscored candidate, and all eleven
                        results match the interface specification's engine result word. Bank b then
                        takes b + 1 return faults (stray returns, phase bit flips, dropped valid
                        bits), and every status word matches the faults and returns driven. Banks 2
                        and 3 take 65,535 more stray returns, so that their mismatch words saturate
                        while their return words wrap, and a clear word meets a stray return in one
                        cycle, where the clear wins.
======================  ============================================================================

The engine_ports run corrupts returns at a spare engine because the testbench never reaches inside
the design, whose crossbar returns no faulty tag. The simulator switches assertions off for the
whole testbench at once, so the streams of ``me_top`` stay idle in that run while the return
check's assertion is off. The run passes on the frozen RTL from flops at 0, from all ones and from
random start states 1 to 6 (commit ``e549c6d``), and on the synthesized and routed netlists of
both levels in the sign-offs of runs e9 and t59.

Release 1.5's testbench is the committed one with the patch ``eco/tb.patch``, applied in the
patched copy of section 14.1. It keeps the twelve runs and checks every result against the rule
of section 4.5. ``+test=scores`` expects the new winners of its existing tie blocks and adds the
tie cases listed below. ``+test=engine_ports`` adds blocks 13 and 14 at the spare engine, whose
candidates all score 0. In block 13 a shorter vector replaces the engine's best and an equal
length keeps it, and block 14 starts afresh, although its first candidate is longer than block
13's best.

==========================  ========================================================================
Tie case                    Blocks
==========================  ========================================================================
equal scores above 0        a picture that repeats every 8 pixels, so that vectors equal modulo 8
                            score alike, and a reference copied from the winner's window with noise
no variance                 a flat reference, so that every candidate scores 0, with lengths
                            falling, rising and equal along the stream and the shortest vector not
                            first
equal lengths               settled by the sequence number, from the first and the fourth candidate
range limits                vectors at the clamp limits, negative components, and words of 127 and
                            -128 that clamp
empty engines               blocks of one to three candidates, whose empty engines report zero
                            fields that never win
random ties                 flat blocks of random short vectors and range limits, and of random
                            vectors within 2 of one length
sequence-number bits        two equally short vectors numbered 2^k - 1 and 2^k or 2^k + 2, for k
                            of 4 to 8, moved one engine on from block to block so that each compare
                            of the merge decides in turn
==========================  ========================================================================

Each testbench runs on the builds listed below.

=========================  ==========================================================================
Testbench                  Runs on
=========================  ==========================================================================
committed (``tb/``)        the committed RTL (``tb/run.sh``, CI), and the synthesized and routed
                           netlists of release 1.4 in the frozen configurations' sign-offs (runs
                           e9, t112, e11 and t120)
patched                    the patched RTL, and the synthesized and routed ECO netlists in the ECO
(``build/eco/src/tb``)     configurations' sign-offs (runs e12, t121, e13 and t122)
patched, on release 1.4's  a copy with the committed RTL (``make eco-bench-frozen``, in CI), where
RTL                        it must fail
=========================  ==========================================================================

All twelve runs of the patched testbench pass on the patched RTL, and in the ECO sign-offs of
runs e12, t121, e13 and t122 also on the synthesized and routed netlists from three random start
states and from all ones. On release 1.4's RTL ``+test=scores`` fails at block 5, whose winner
comes out as (17, -5) where (-3, 2) is expected, ``+test=random`` at block 10 and
``+test=engine_ports`` at block 13, and the other nine pass
(``build/eco/bench-frozen/eco-bench-frozen.log``). ``make eco-bench-frozen-bad-case`` shows that
target failing on the patched RTL, where every run passes. The sequence-number cases stop at bit
8, since each higher bit would need blocks of 517 to 32,773 candidates. On the patched sources the
ECO sign-offs measure 100% of 1,324 lines and 520 branches at the top and of 575 lines and 216
branches at the engine. They catch 29 of 30 mutants and 18 of 20 control mutants at the top and 27
of 30 and 19 of 20 at the engine. The survivors are faults that release 1.4's sign-off also left,
listed with their reasons in ``signoff/pending``, and none lies in the tie logic. The patched
model's tests pass 33 of 33 (``python3 -m unittest discover -s build/eco/src/model``).

The register port has its own testbench (``tests/reg_port/run.sh``), which starts from a random
state of every flop, sweeps each reset and both together, at 200 ns, over every ``clk`` cycle of
an open read and write at core answer delays of 1, 16 and random, with up to 4 ns of skew between
the reset's arrival in the two domains, and checks the latency bound of the interface
specification's section 5.1. It passes on seeds 1 and 2 at commit ``f1420a1``, and the register
port's RTL has not changed since.

Alongside the testbenches, RTL assertions check the per-half tags and valids, that a reference
write never meets a reference read, that a reference word takes only a free return cycle, that
every read stays in its block's window, and that ``rreq_pair`` matches the owner.

12.2 Checks and results
=======================

The checks beyond the testbench runs and their results on the frozen RTL are listed below. The
coverage and mutant figures come from the sign-off command's coverage and mutant checks in the
sign-offs of runs e9 and t59. The scan figures come from the project's own check on the netlists
of runs e8 and t34, whose flop counts the frozen RTL fixes. Coverage runs in CI from commit
``a4a0b46`` on.

=============================  ==================================  ==================================
Check                          me_top                              me_engine
=============================  ==================================  ==================================
line coverage                  100% of 1,321 lines                 100% of 575 lines
branch coverage                100% of 522 branches                100% of 216 branches
mutants caught, all            28 of 30                            27 of 30
mutants caught, control        18 of 20                            19 of 20
four-state reset               0 unknown control outputs on the    0 unknown credit and result valid
(``make xcheck``)              RTL and the netlist                 outputs, inside the top's run
scan shift, 0011 flush         9 chains, every bit out at its      2 chains of 1,157 and 1,158 flops,
(``make own-signoff``)         cycle                               every bit out at its cycle
reset capture                  17,639 flops on ``rst_n`` and 51    2,315 flops on ``rst_n``
(``make own-signoff``)         on ``ctl_rst_n``, 49 on no reset
                               tree
=============================  ==================================  ==================================

No line or branch is left uncovered. Every surviving mutant is listed with the reason that it
stands, as a comment in ``signoff/pending``. The four-state check starts every flop and
memory unknown, applies both resets, and requires every control output of the top and the
engines' credit and result valid to be known at every clock edge afterwards, on the RTL and on
the synthesized top around the synthesized engine. Its failing case (``make xcheck-bad-case``)
removes the reset of the merge's result valid, and the check then finds 27 unknown control
outputs.

The project's own sign-off scripts (``make own-signoff``, in ``scripts/signoff/``) cover what the
sign-off command does not measure: the scan shift simulation of every chain, flat timing per mode
and corner with the six-cycle read path at the top, the engine's utilization at its floorplan,
the channels between engines, TopMetal2 spacing on long runs, the split of the IR-drop limit, the
north pin order, the clock-pin slew where the constraints limit it, and the flat ``clk`` arrival at
every register of both levels against the limits of section 8.1. At the top the scan chain
check also requires chain 2e + k to run through chain k of engine e and hold no other engine's
flops. ``make own-bad-cases`` shows each script failing on a generated bad input, the scan flush
among them with ``test_mode`` at 0, where 8 bits of each engine chain come out wrong, the
reset capture on an engine copy with one clear pin tied high, and the clock check with one clock
gate of the merge made 0.9 ns slow, where the top's spread reads 0.561 ns on run t59.

The release run of 1.2 runs every one of these scripts on the engine of run e9 and the top of run
t59, after both sign-offs. All 12 pass, and the two clock-slew checks among them skip with their
reason (run record "Top clock distribution", section 7). Run t48 of release 1.1 fails the clock
check, with a spread of 0.589 ns over the top's registers and its banks 0.28 to 0.44 ns ahead. On the engine of run e8
and the top of run t34 every one of them passed: the scan flush and the reset capture of both
engine chains and of the top's nine chains, flat timing in both modes at the slow and fast
corners (setup +0.229 ns, hold +0.057 ns, with the six-cycle read path from every bank to every
engine), the engine's start utilization of 52.0%, channels of 39.52 um, TopMetal2 spacing, the
north pin order and the split of the IR-drop limit. No constraint sets a clock-path slew limit of
its own, so the clock-pin slew check has nothing to measure and says so.

The top's Liberty views, written per corner in a session of their own, are timed on sign-off's
extraction of that corner. The own Liberty check compares, at the slow and fast corners, every
input's setup and hold arc and every output's clock-to-output in the view with the flat timing of
the same layout (both netlists and both levels' sign-off parasitics, in ``func``), reading the
view's first table point and timing the flat paths the same way: no driving cell, no
uncertainty, the constraints' derates on the input checks and none on the outputs. It allows
0.05 ns on inputs and 0.03 ns on outputs. The top's own paths agree within 0.011 ns, and the
inputs of the scan chains, which end inside an engine, differ by up to 0.033 ns, because the view
reads the engine's Liberty where flat timing reads its netlist and parasitics (run t59). Views
timed on the flow's own extraction, as up to release 1.2, differed by up to 0.17 ns on inputs
and 0.40 ns on outputs, from sign-off's capacitance scaling of 1.12 at the slow corner and 0.88
at the fast corner. The check fails on a view with one input's setup 0.5 ns late, one output's
clock-to-output 30% slow, one hold arc left out, or a file cut off, and it does not compare the
typical view, ``shift``, the LEF, the clock and reset pins' own arcs, or the tables beyond their
first point.

12.3 Open items
===============

The items below are open. The project's own items stand in ``signoff/pending`` with their
figures. Release 1.1 closed two items of release 1.0: the top's global route has no overflow from
run t44 on (section 9.4), and every engine port meets its budget in all four placements (section
10.2). Release 1.2 designs the top's clock distribution (section 8.1), which meets every limit of
that section in run t59. Release 1.3 adds the 133 MHz grade (section 13) and closes one more item of release 1.0: the
top's Liberty views are timed on sign-off's extraction and checked against flat timing of the
same layout (section 12.2). Release 1.4 recovers power (section 11), explains the two grades'
static IR drops (section 11.2) and runs the kit's extra DRC rule sets once on every level.
Release 1.5 changes the tie rule as an ECO on release 1.4's layouts (section 14), and its own
items are the last three below.

- The clock power targets of release 1.4 are missed: 11.76 mW at 118 MHz against 10.0 (run
  t112) and 13.85 mW at 133 MHz against 11.3 (run t120; 13.19 mW in run t116). So is the 118 MHz
  grade's cell area, by 3,318 um2 against release 1.3's. Each stands in ``signoff/pending`` with
  its three attempts and its limit (section 11.5).
- The kit's extra DRC rule sets, which sign-off leaves out on a design of over 10,000 cells, were
  run on each level of the release layouts by configurations of their own. The engine shows no
  marker in either grade (runs e9 and e11, 862 rules). On the frozen 133 MHz top (the layout of
  run t120) all 272 extra rules ended with no marker, in the six decks of the sign-off command's
  version 1.6d, and its drc check passed in 10,430 s. On the 118 MHz top the extra rules did not
  end in any run. As one flat deck they ran for up to 4 h 47 min (release layouts of ``f8a0ca8``)
  and were stopped by hand at the 17th of their 272 rules, Act.c, and in the six decks 91 rules
  ended with no marker and 181 were stopped after 101 minutes. No run of the extra rules is
  recorded on the ECO tops of this release (runs t121 and t122). Where the engines are merged with
  their SRAMs, the 118 MHz top's back-end deck of that configuration reports 4,096 grid markers on
  the Metal1 pin layer of the kit's 256x64 SRAM inside each engine, which stand in
  ``signoff/pending``.
- Sign-off checks no density at either level. Density is for the chip after fill, and the
  integration notes give the kit's density rules that the chip must meet.
- A bank read whose word no lane takes (6.4% of them) still enables its bank, and the SRAMs'
  read enable pin is high in cycles without an access (0.08 mW, design review, section 5, fault
  9). Neither is changed in this release (section 11.4).
- The throughput at half the pixel input rate is 40.35 to 40.82 cycles per candidate against 40
  over seeds 1 to 10,000 of the workload run, and other patterns can lose more frames (section
  7.3). The sustained figure of 40 needs ``px_valid`` high in at least 77% of cycles (interface
  specification, section 2.5).
- From a random RTL start state (``RANDOM_START`` in ``tb/run.sh``) the engine's synchronized
  reset can start low, and its input then never falls, so the simulator's asynchronous clear
  does not act on it. The engine's return-check assertion then samples that reset at the first
  clock edge and fails. A change of the RTL that joined the reset pin to the synchronized resets
  (commit ``c40bf30``) was reverted (commit ``5a1ec36``), so the frozen RTL keeps this behaviour.
  The testbench holds ``test_mode`` high across its first reset edge (commit ``27207a6``), so
  that the raw reset reaches every synchronizer with a falling edge, and all runs pass from random
  start states 1, 2, 3 and 5. The sign-off command's gate-level runs from random start states pass
  at both levels (runs e9 and t59). Before the testbench change every run failed at the first
  edge from a random start.
- The raw reset pins are not timed through the synchronizers' bypass in either mode. ``func``
  holds ``test_mode`` at 0, and the ``shift`` constraints hold both resets at 1 (design review,
  fault 15). The reset capture of section 12.2 tests the reset trees' logic but not their timing.
- In the 133 MHz grade the core reset reaches ``u_engine3`` with 0.667 ns of its budget to
  spare (run t120), against 0.952 ns in run t116 and 0.136 ns in run t68. Its path from the top's
  reset synchronizer across the die has no repeaters by plan.
- In the 118 MHz top of run t59 the worst IR-drop point was one Metal1-to-TopMetal1 via stack
  under a cluster of repair buffers (section 11.2). The grid has two cuts a layer in those
  stacks, so a dense row of cells still sets the top's figure.
- Release 1.5's ECO routes more nets again at the top than its bound of 2% of the level's nets:
  1,118 against 769 in run t121 and 1,327 against 854 in run t122. The added logic, with the
  registers and compares that it reads, comes to about 800 nets on its own, and the router also
  draws again existing nets near the change (section 14.6). The miss stands in ``signoff/pending``
  with its figures and the attempts made, and the ECO configurations of the tops record the figure
  without a bound. The engines stay within theirs.
- The rtl check of the ECO engine leaves 14 points unproved at 118 MHz (run e12) and 15 at 133
  MHz (run e13) that release 1.4's sign-off proved, the best registers' ``best_dx`` and
  ``best_dy`` and at 133 MHz one bit of ``u_lanes.pixel_sum``. They rest on the check's random
  cycles, and the equiv check proves every point of the ECO netlists against the synthesized
  patched RTL. The row in ``signoff/pending`` gives the three builds of the added logic
  that were tried. The tops leave the same 8 points as release 1.4.
- A block that closes in the same cycle as a tied score is reached by no test. There the
  engine's old term already opens the best registers' gate, so the tie term adds nothing, which
  the design review shows on a cycle model of the patched compare (Barbizon-ME Design Review,
  section 6). With one score per frame of 40 cycles the case may never occur in the design.

----------------------
13 The 133 MHz grade
----------------------

The 133 MHz grade runs ``clk`` at 7.500 ns (133.3 MHz), which gives 27 candidates per block at
1080p60 in place of 24. It keeps the RTL, the testbench, both outlines, the north-edge pin order,
the floorplan and the clock distribution of section 8.1. ``ctl_clk``, ``shift``, the uncertainty,
the north-edge delays, the register port and every limit other than the period are those of the
118 MHz grade. Each grade has its own functional constraints (``constraints/me_engine_133.func.sdc``
and ``constraints/me_top_133.func.sdc``), flow settings (``config_133.mk`` beside each level's
``config.mk``), sign-off configurations and build folder (``GRADE=133``, in ``build/133``). The
constraints of ``shift`` are shared.

13.1 Where the time goes at 7.5 ns
==================================

Release 1.2's layouts (runs e9 and t59), timed flat at 7.5 ns at the slow corner with OCV and
uncertainty, miss setup by 0.634 ns on 73 endpoints and meet hold with 0.109 ns at the fast
corner. The stages of the six-cycle read at 7.5 ns are listed below.

=====================================  ============  ===================  =============
Stage                                  Setup, slow   Worst stage delay    Hold, fast
=====================================  ============  ===================  =============
engine output register to station      +5.031        1.36 (u_engine1)     +0.255
station to bank select to SRAM pins    +1.149        5.85 (bank 7)        +0.402
SRAM read to bank data register        +0.802        6.80 (bank 0)        +1.891
bank data register to return station   -0.634        7.17 (bank 0 to 3)   +0.204
return station to engine input         +4.738        2.05 (u_engine3)     +0.271
=====================================  ============  ===================  =============

The return stage from bank 0 to engine 3's station takes 7.17 ns, of which 6.83 ns are cells and
0.34 ns wire, over 3,159 um of routed wire (1,665 um on Metal5, 957 um on Metal3). The data
register drives an ``sg13g2_buf_1`` at 236 fF, which drives two ``sg13g2_inv_1`` at 246 and
195 fF with slews of 1.2 to 1.6 ns, and the pair select follows. On the return bus 1,079 nets
have a ``buf_1`` or ``inv_1`` driving 150 fF or more, and 1,485 of the 2,048 bank-to-station paths
pass one. The placement repair put these cells in: they meet the cells' own slew and
capacitance limits, and the flow's estimate at placement, 0.086 fF/um on Metal5 against 0.19 to
0.21 fF/um extracted, put the path 1.9 ns faster than it is. No later repair touched them,
because at 8.474 ns the path met. The other misses are the crossbar phase register's fan-out to
the bank selects (-0.405 ns), the loader's ``px_ready`` (-0.538 ns), the merge's reset recovery
(-0.137 ns) and seven normalization endpoints in each engine (-0.186 ns, ``u_norm.at_scale`` to
``u_norm.digit_product[40]``, 32 cells of carry chain). The detailed breakdown is in the run record
"133 MHz grade", section 1.

13.2 Long-haul plan
===================

The return and request buses get repeaters by plan, placed after global placement and held from
the repair (``flow/me_top/long_haul.tcl``). A bus net is one driven by a bank's register or a
request station's register, directly or through a buffer that synthesis left, whose loads lie in
more than one column. There are 552 return nets, 69 for each bank (64 data bits, the valid and
the tag), and 75 request nets, the 18 address bits of each station and the early return-busy bit
of stations 0, 2 and 3, whose loads in station 1 lie in one column only. The script reports the
nets by bank and station and stops unless every bank has the same number.

Each net is rebuilt as two chains of repeaters, one west and one east of the driver's column.
The first repeater of each chain stands beside the register, in the register's placement region,
so that the register drives two inputs over a few um, and the first of them also drives the
driver's own column. Further on a repeater stands at every column that the net serves, on a
trunk row, where it drives that column's loads and the next stretch, and one more stands
wherever a stretch, the rise from the register to the trunk included, would be longer than
500 um. The trunk rows are dealt out, one net after another, over the heights of the channel that
no placement region takes and that lie at least 60 um from its edges: a repeater inside a region
is moved out of it by legalization, on one row at the loads' height the trunks took up to 117% of
the tracks there (run t62), and on the channel's edge rows they slowed the engines' clock branch,
which runs there, by 0.1 ns (run t66). Each net's repeaters also stand up to 120 um east or west of
its loads, in seven steps from one net to the next, so that the repeaters of a column do not stack
in one line across the rows, which left one track of overflow (run t67).

The wire was fitted from the extraction of run t59 at sign-off's slow corner: 0.212 fF/um on
Metal5 and 0.266 fF/um on Metal3, and about 0.44 ohm/um on either. A 430 um stretch on Metal3 and
its two pins load a repeater with about 0.12 pF. The repeater is an ``sg13g2_buf_4``, which takes
0.34 ns at that load and 0.15 ns of input slew at the slow corner (the kit's Liberty) and gives a
0.22 ns slew. The stretch's own wire delay is under 0.02 ns. The last repeater of a chain drives
only its column's loads and is an ``sg13g2_buf_2``. An ``sg13g2_buf_8`` every 860 um would be
faster but would load each repeater with about 0.25 pF, near the 0.30 pF limit, and the first
placement of the plan with one repeater per column, driving both ways from the driver's column,
loaded those with up to 0.67 pF (run t61).

The flow's estimates of the other nets take the same extracted capacitance: 0.189 fF/um on
Metal5 and 0.238 fF/um on Metal3 at nominal capacitance, and 0.21 fF/um for unrouted nets, where
the platform's figures are 0.086, 0.183 and 0.173 fF/um (``flow/me_top/wire_rc.tcl``). The
repair at placement and global route then sizes the crossbar phase's fan-out, the loader's
``px_ready`` cone and the reset tree for their real load, which the plan does not repeat.

The planned stage delays at the slow corner with the 5% derate are listed below for the farthest
case, three column pitches (2,580 um) and up to 300 um across the channel, in ns.

====================================================  ==========  ==========
Item                                                  Return      Request
====================================================  ==========  ==========
register clock-to-output into two repeaters beside    0.45        0.45
first repeater, rise to the trunk and 430 um           0.42        0.42
five repeaters of 430 um stretches, 0.34 ns each       1.70        1.70
end repeater and the stub to the loads                0.40        0.49
pair select (return) or bank select (request)          0.60        0.70
wire                                                  0.10        0.10
5% late derate                                        0.18        0.19
setup at the register or SRAM pin                     0.50        0.56
setup uncertainty                                     0.25        0.25
clock skew, launch after capture, at most             0.25        0.25
total                                                 4.85        5.11
====================================================  ==========  ==========

The return stage leaves 2.65 ns of 7.5 ns. The request stage also gives up the SRAM's clock
advance of 0.80 ns (section 13.3), which leaves it about 1.6 ns.

13.3 Bank read and the SRAM clock advance
=========================================

At 7.5 ns the bank read of section 10.1 leaves 7.500 - 6.548 - 0.327 - 0.250 - 0.340 = 0.035 ns
for the output wire and the clock skew at the budget point, and 0.114 ns as placed in run t59
(0.044 ns clock slew, 19 fF). The read alone therefore needs an advance of about 0.05 ns or more.
The write side's hold at the SRAM pins sets the lower bound as in section 10.1: with no delay on
the path, 0.33 ns at the fast corner, and from the paths as routed in run t59 (``A_DIN`` from the
loader's queues, +0.142 ns of hold at zero advance difference), 0.22 ns at the fast corner and
0.50 ns at the slow corner. The request stage bounds the advance from above, since it loses
what the advance gives: with the planned request stage of section 13.2 (5.11 ns) the advance may
reach about 2.4 ns at the slow corner, and with the request stage of run t59 at 7.5 ns (1.149 ns of
slack at an advance of 0.78 ns) about 1.9 ns. The advance therefore stays
at 0.80 ns at the slow corner and 0.35 ns at the fast corner, each within 0.1 ns, and the clock
distribution of section 8.1 is kept as it is.

13.4 Engine port budgets
========================

The engine's port budgets at 7.5 ns follow from the top's side measured in release 1.2 (run t59,
integration notes, section 6.3) and from what the engine needs inside, at most 1.3 ns on any
port. A budget is kept where both sides still fit in 7.5 ns, and the shared broadcast and status
ports give up time, as listed below.

=================================================  =========  ==========  ==========  ================
Ports                                              Direction  118 MHz     133 MHz     Top's side,
                                                                                      run t59
=================================================  =========  ==========  ==========  ================
``rret_*``                                         input      4.2 ns      4.2 ns      1.55 ns
``rreq_addr_*``, ``rreq_pair``, ``cand_credit``,   output     4.2 ns      4.2 ns      3.36 ns
``res_data``, ``scan_out``
``cand_valid``, ``cand_kind``, ``cand_data``       input      6.4 ns      6.1 ns      5.59 ns
``xb_phase``, ``sts_sel``, ``cfg_engine_id``       input      5.8 ns      5.8 ns      3.89 ns
``rst_n``                                          input      5.4 ns      5.4 ns      4.64 ns
``scan_in``                                        input      5.0 ns      5.0 ns      3.40 ns
``rreq_valid``, ``sts_data``                       output     6.8 ns      6.2 ns      5.71 ns
``res_valid``                                      output     5.0 ns      5.0 ns      4.37 ns
=================================================  =========  ==========  ==========  ================

The top's side is the budget less the least margin of the group in run t59. With 6.1 ns the
broadcast inputs leave the engine 1.4 ns, 1.15 ns after the setup uncertainty, and the top 0.5 ns
over t59's figure. With 6.2 ns the status outputs leave the engine 1.3 ns, 1.05 ns after the
uncertainty, for its clock-to-output, and the top 0.5 ns. The engine's own port flops sit at its
north edge, and its sign-off at 7.5 ns (run e11) meets every budget. ``shift`` keeps 20 ns on each
side.

13.5 North edge
===============

The north-edge delays are counted from the mean clock arrival at the top's registers, as in
section 10.3, so the insertion delay does not enter them. At 7.5 ns a north input has
7.5 - 3.4 - 0.25 = 3.85 ns to its first register's setup, and a north output 7.5 - 3.8 - 0.25 =
3.45 ns from its register's clock to the pin, where the 118 MHz grade gives 4.82 and 4.42 ns.
Every north port goes straight to or from a register in the north strip, about 150 um from the
pins, which needs about 1.5 ns. The loader's ``px_ready`` register, whose output is such a port,
has a long input cone from the four pair queues' counts, which missed by 0.538 ns at 7.5 ns in
run t59. That cone is an internal path of one cycle, which the repair at 7.5 ns closes with the
wire estimates of section 13.2. The clock distribution keeps the insertion delay at the slow
corner within 2.838 ns, so a parent that counts from its own clock pin sees the same insertion as
in the 118 MHz grade.

13.6 Clock figures
==================

The clock distribution is that of section 8.1, built by the same scripts, and the project's clock
check holds the 133 MHz grade to the same limits: a spread over the top's registers of at most
0.25 ns at the slow corner and 0.12 ns at the fast corner, the engines' means within 0.05 ns,
each bank SRAM within 0.1 ns of its planned advance (0.80 ns slow, 0.35 ns fast), and an
insertion delay of at most 2.838 ns at the slow corner. Port skew is held to 0.30 ns in both
modes.

13.7 Measured
=============

The 133 MHz grade is engine run e11 and top run t68 (run record "133 MHz grade"). Its figures are
listed below beside the 118 MHz grade's, both from the sign-off command on extracted wires and
from the project's own checks, flat across both levels.

=============================================  =========================  =========================
Figure                                         133 MHz (e11, t68)         118 MHz (e9, t59)
=============================================  =========================  =========================
engine setup and hold, sign-off                +0.225 ns, +0.094 ns       +0.789 ns, +0.092 ns
top setup and hold, sign-off                   +0.519 ns, +0.120 ns       +0.339 ns, +0.120 ns
flat timing, setup (slow) and hold (fast)      +0.271 ns, +0.097 ns       +0.340 ns, +0.109 ns
least read stage slack, slow, flat             +0.830 ns (SRAM read)      +0.340 ns (return)
spread over the top's registers, slow / fast   0.234 / 0.103 ns           0.214 / 0.081 ns
spread of the engines' means, slow / fast      0.024 / 0.017 ns           0.023 / 0.015 ns
insertion delay, slow                          2.794 ns                   2.789 ns
bank SRAM advance, slow                        0.745 to 0.848 ns          0.759 to 0.833 ns
bank SRAM advance, fast                        0.326 to 0.370 ns          0.333 to 0.361 ns
port skew, ``func`` / ``shift``                0.099 / 0.119 ns           0.065 / 0.118 ns
least engine port margin                       0.136 ns (``rst_n``,       0.629 ns (``res_valid``,
                                               ``u_engine3``)             ``u_engine0``)
engine power (clock power)                     22.0 mW (3.2 mW)           19.4 mW (2.7 mW)
top power (clock power), engines included      210.4 mW (18.0 mW)         182.3 mW (15.1 mW)
IR drop, top, VDD / VSS                        0.570% / 0.547%            1.073% / 0.705%
top cells and cell area (flow)                 41,037, 900,922 um2        36,661, 829,738 um2
=============================================  =========================  =========================

The long-haul plan places 4,416 repeaters on the return nets and 509 on the request nets. In run
t68 the worst return stage, from bank 0 to engine 3's station, takes 3.57 ns where release 1.2's
took 7.17 ns at 7.5 ns, through eight repeaters over 3,114 um (``make path-top``), and the least
slack of the long-haul stages in flat timing is +2.55 ns (request) and +2.73 ns (return). The
bank read is the top's worst path at sign-off. The least engine port margin is the core reset
into ``u_engine3``, whose path from the reset synchronizer crosses the die.

The top's static IR drop is lower than the 118 MHz grade's at a higher power. The drop's worst
point moved from a cell in the crossbar channel (run t59) to bank 3's SRAM (run t68), for the
reason that section 11.2 gives.

Release 1.4 keeps engine run e11 and replaces the top by run t120 (section 11), whose long-haul
repeaters are ``sg13g2_buf_2`` on every stretch (section 11.4). Its sign-off reads setup +0.611
ns and hold +0.102 ns, flat timing +0.271 and +0.097 ns with every read stage met, a spread of
0.231 and 0.099 ns, engines' means within 0.029 and 0.030 ns, an insertion delay of 2.784 ns, a
bank SRAM advance of 0.783 to 0.819 and 0.336 to 0.348 ns, a port skew of 0.124 and 0.125 ns, a
least engine port margin of 0.667 ns (``rst_n`` into ``u_engine3``), 199.8 mW with 13.9 mW of
clock power, an IR drop of 0.561% and 0.534%, and a cell area of 871,464 um2 (flow).

--------------------------------
14 Release 1.5: the tie rule ECO
--------------------------------

Release 1.5 changes the tie rule of section 4.5 late, as an engineering change order on the routed
databases of release 1.4 (runs e9, t112, e11 and t120). The committed RTL, testbench, model,
constraints and flow stay those of release 1.4, so that ``make`` still builds those databases byte
for byte. The ECO is made on them in both grades, the engine first and then the top on the ECO
engine's views and GDS. Its layouts are engine run e12 and top run t121 at 118 MHz, and engine run
e13 and top run t122 at 133 MHz.

14.1 Sources
============

The RTL, model and testbench changes are patches in ``eco/``, which ``make eco-sources`` applies to
a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. The RTL patch adds
``vector_length`` to the package (section 4.5), a tie term to the engine's ``take``, and the
length to the merge's ``pick``. The ECO's design descriptions (``designs/*_eco.json``) name the
patched copy, and synthesis of the patched RTL gives the netlist against which sign-off's
equivalence check proves each ECO netlist.

14.2 Engine
===========

The engine's best registers load through one clock gate, ``u_best.u_gate_best``, whose enable is
``take`` or the reset. The ECO puts an OR (``sg13g2_or2_2``) in front of that gate's enable, whose
other input is ``score_valid`` and an equal score and a shorter vector, read from the output
registers of the normalization (``u_norm.score``), the read sequencer (``retired_dx``,
``retired_dy``) and the best registers. Since ``take`` already holds in the cycle a block closes
and for a block's first score, the OR changes only an equal score in mid-block. The added logic
(``eco/logic/me_eco_engine.sv``) is synthesized on its own for area against a virtual period of
2 ns, which it meets with 176 cells. Its OR is a cell of its own, so that the old enable passes a
single gate. The change binds 67 port bits of the added logic and splices one pin.

14.3 Merge
==========

The merge picks in two stages (section 4.5), and each pick's choice is spread over the frozen
netlist's logic in front of the pair registers and the result register. ``eco/plan_merge.py``
finds the nets that carry each pick's choice by simulating that logic, 64 patterns at a time and
1,024 in all, against the old rule: a net that always equals the later engine's win, or a pair's
two loads (the win or the loss ANDed with the merge's take). It also finds nets that already hold
an equal score, a found engine or the merge's take, which the added logic then reads in place of
the registers. It then forces the chosen nets to the new rule and simulates again, and takes the
first choice under which every input of the pair and result registers follows the new rule. At
118 MHz the first two choices were rejected, with 109 register inputs differing, and the third
was taken. The two grades' netlists were shaped differently by synthesis, so each grade has a
plan of its own, which the table below gives.

====================  ===================================  ===================================
Pick                  118 MHz (t112)                       133 MHz (t120)
====================  ===================================  ===================================
engines 0 and 1       both pair loads (inverted)           both pair loads (three nets)
engines 2 and 3       the win                              the win
final                 the win (inverted)                   the win
compares read         5 equal scores or found engines,     6 equal scores or found engines,
                      and the take                         and the take
added logic built     for speed at 1.5 ns                  for area at 2.0 ns
cells of each pick    201, 225 and 194                     188, 161 and 156
====================  ===================================  ===================================

Each pick's added logic is a module of its own. A multiplexer cell at its output passes the old
choice unless the scores are equal, both engines found a candidate and the lengths differ, in
which case the shorter vector wins. The first pick reads engine 0's result across about 1.4 mm.
At 118 MHz its modules are built for speed, since built for area they left the first pick 0.08 ns
short of setup at sign-off. At 133 MHz the speed build left that path 0.55 ns short after ten
rounds, so the area build stays. Neither build meets its virtual period (worst slack -0.70 to
-0.76 ns at 1.5 ns and -0.43 to -0.56 ns at 2.0 ns), which only steers synthesis. The paths
through the added logic are repaired by the layout change and timed at sign-off.

14.4 Layout change
==================

``flow/eco/eco_change.tcl`` runs on a copy of the frozen ``6_final`` database of each level and
grade. It finds every object by name or by the plan, adds the cells and nets of the change, and
places each module's cells together where the old driver of the net it splices stands, so that
they sit beside the logic they join. A register that the logic reads is taken from the buffered
copy of its output nearest that place. The top's placement regions, which only guided the
frozen placement and which the final DEF leaves out, are removed, metal fill is taken out until
the end, and filler cells make way. Every start cell is fixed and don't-touch, and repair may
buffer and size only the cells and nets of the change. The legalizer spreads each group from one
point in no order of its connections, so the new cells are then moved to shorten their own wires.

Rounds of repair, incremental global routing, detailed routing of every net that a new cell
touches, antenna repair and extraction follow until setup, hold and the slew, capacitance and
fanout limits are met at the flow's extraction, with the top's wires at sign-off's slow-corner
scale of 1.12. Slew and capacitance are repaired with 15% in hand, and they are counted and
repaired with ``scan_en`` left free, because ``shift`` times them too and the functional
constraints hold the scan-enable tree constant. A start net that the rerouting pushes over a
limit may then be repaired as well. The first round repairs only these limits, since the
estimates of unrouted wires ran far short of the routed ones. The top's setup repair aims at
0.3 ns at 118 MHz and 0.5 ns at 133 MHz, about the frozen top's worst slack at that extraction
(+0.291 and +0.497 ns), so that it reaches only the change's paths. The rounds go on until setup
holds 0.15 ns there, because tops that ended at +0.031 and +0.002 ns read -0.081 and -0.049 ns at
sign-off's slow corner. Fillers and metal fill are then laid again, and the script checks that
every start cell is still present, in its place, orientation and size. The flow's final stage
writes the DEF, netlist and merged GDS, and the engine's LEF abstract must equal release 1.4's.

The engine closes in one round in both grades and the top in two. The rounds of each level are
listed below from its change log, with setup and hold at the flow's extraction. Runs e12 and t121
were laid out before the limits were counted with ``scan_en`` free, and e13 and t122 after it. In
run t122 two start nets over a limit after routing were repaired.

=========  ================  ===========  =======  ===================  ====================
Run        Cells of the      Cells added  Rounds   Nets routed in the   Setup, hold
           change            in all                last round
=========  ================  ===========  =======  ===================  ====================
e12        176               181          1        247                  +0.814, +0.088 ns
t121       620               638          2        794                  +0.338, +0.138 ns
e13        176               179          1        245                  +0.253, +0.094 ns
t122       505               686          2        830                  +0.395, +0.088 ns
=========  ================  ===========  =======  ===================  ====================

14.5 Sign-off and targets
=========================

Each level and grade has an ECO sign-off configuration (``signoff/*_eco.toml``), generated by
``eco/configs.py`` from the frozen one with the ECO's netlists, layouts and engine views. Its
``[frozen]`` table starts from release 1.4's final DEF of that level and keeps the ports, pins, pin
order, outline, clock tree and placement. Its goals bound the cells added (400 in the engine, 800
at the top), the nets routed again (2% of the level's nets) and the workload power (release 1.4's
plus 1.0 mW). The ECO adds no register, so the scan chains and clock trees stay as they are. The
top's bound on rerouted nets is marked missed in ``eco/targets.toml``, so its configurations record
the figure without judging it (section 12.3). The equiv check proves each ECO netlist against the
synthesized patched RTL, and the rtl check against the patched RTL.

14.6 Measured
=============

The figures below come from the sign-off runs of the four ECO configurations in recording mode,
one for each of runs e12, t121, e13 and t122. Release 1.4's figures are those of its release run
(e9, t112, e11 and t120). The run record "Tie rule ECO" gives the change, the attempts at the top
and the reports behind these figures.

=============================  ===================  ========================  ========================
Figure                         Target               118 MHz (e12, t121)       133 MHz (e13, t122)
=============================  ===================  ========================  ========================
engine sign-off                SIGNOFF PASS         PASS, 30 checks passed    PASS, 30 checks passed
engine cells added             at most 400          181                       179
engine nets rerouted           at most 2% of the    278 of 309                284 of 312
                               level's nets
engine setup, hold             0 ns or more         +0.787, +0.092 ns         +0.223, +0.095 ns
                                                    (e9: +0.789, +0.092)      (e11: +0.225, +0.094)
engine power                   release 1.4's plus   19.43 mW (e9: 19.42)      22.02 mW (e11: 22.01)
                               1.0 mW
engine LEF abstract            equal to release     equal to e9's             equal to e11's
                               1.4's
top sign-off                   SIGNOFF PASS         PASS, 31 checks passed    PASS, 31 checks passed
top cells added                at most 800          638                       686
top nets rerouted              at most 2% of the    1,118 against 769,        1,327 against 854,
                               level's nets         missed
top setup, hold                0 ns or more         +0.162, +0.127 ns         +0.410, +0.101 ns
                                                    (t112: +0.228, +0.127)    (t120: +0.611, +0.102)
top power, engines included    release 1.4's plus   174.48 mW (t112:          199.85 mW (t120:
                               1.0 mW               174.42)                   199.76)
kept by the frozen check       ports, pins, pin     0 changes at every        0 changes at every
                               order, outline,      level                     level
                               clock tree,
                               placement
cells removed, resized,        none                 0, 0, 0                   0, 0, 0
moved
equiv points not proved        0                    0 at both levels          0 at both levels
rtl points not proved          none that release    engine 131 (e9: 130),     engine 132 (e11: 135),
                               1.4 proved           14 new; top 8, as in      15 new; top 8, as in
                                                    t112                      t120
=============================  ===================  ========================  ========================

The engine's LEF abstract is compared byte for byte by ``make eco-views-engine``. The sign-off
runs record their figures in ``runs/signoff.csv``. The release run of 1.5, one ``make signoff``
from a clean clone of commit ``dcb0037``, rebuilt the same final DEFs of all eight levels and gave
SIGNOFF PASS at the release bars on each. At 118 MHz the top's worst setup path is a start path that the ECO does not
change, the crossbar phase register's fan-out to the bank selects (``u_xbar.phase[1]`` to
``u_xbar.read_select[0]``). The net ``_14510_`` at the output of one of its ``sg13g2_nand2_1``
cells was drawn again without a new connection and carries 106.0 fF against 96.6 fF in run t112,
which costs the path 0.107 ns and leaves it +0.162 ns. At 133 MHz the top's worst setup path runs
through the first pick's added logic, from the head of engine 0's result queue
(``u_merge.g_engine[0].u_fifo.head_data[62]``) to ``u_merge.pair_best[14]``, with +0.410 ns,
where release 1.4's worst path kept +0.611 ns. The top's workload power rises by 0.06 mW at 118
MHz and 0.09 mW at 133 MHz. The testbench, coverage and mutant figures of the patched sources are
given in section 12.1.

The rerouted nets of each level are split below by a comparison of release 1.4's final DEF with
the ECO's, where a clock net is one that the DEF marks as such. The comparison's totals lie within
10 nets of sign-off's figures, which the table above gives.

=====  ==========  ===========================  ===============================  ===========
Run    New nets    Existing nets with a new     Existing nets redrawn without    Clock nets
                   connection                   a new connection                 among them
=====  ==========  ===========================  ===============================  ===========
e12    181         66                           30                               3
t121   638         156                          333                              10
e13    179         66                           38                               5
t122   686         144                          507                              21
=====  ==========  ===========================  ===============================  ===========

The rtl points of the engine that release 1.4 proved and the ECO leaves to the check's random
cycles (64 runs of 20,000 cycles, without a difference) are the best registers' ``best_dx``
(8 bits) and ``best_dy`` (6 bits), and at 133 MHz also ``u_lanes.pixel_sum[10]``. The ECO
proves 13 points at 118 MHz and 18 at 133 MHz that release 1.4 left open. The equiv check proves
every output and register of every ECO netlist against the synthesized patched RTL.

Every figure in this specification that names neither the model nor a run is an estimate.
