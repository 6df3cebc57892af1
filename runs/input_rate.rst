.. ------------------------------------------------------------------
.. input_rate.rst
.. Lowest pixel input rate for 40 cycles per candidate
.. ------------------------------------------------------------------

================================
Run record: pixel input rate
================================

1. Run
======

The workload run met 40 cycles per candidate with ``px_valid`` high in every cycle and gave 40.53
at half rate, but no document said what rate the vector-field processor must keep up. The
testbench was built from a clone of commit ``856bdb7`` with ``tb/run.sh workload`` (seed 1), which
reproduced both figures, and its binary was then run once for each rate and seed as below. The
RTL and the testbench were not changed.

::

  build/tb/obj/me_top_tb +test=workload +seed=S +period_ns=8.474 +px_rate=P

The plusarg takes a whole percent and overrides every rate that the workload run sets, so all
three parts of the run go at P. In each cycle in which no beat is waiting, ``px_valid`` rises when
a draw from the seeded pixel generator falls below P, so the pattern is random and differs by seed.
Each run prints two figures, one for blocks 4 to 128 and one for blocks 134 to 248, each across a
block-row change at 120 blocks a row. A run stops when the first figure is above 40, as below.

::

  workload: 2976 candidates in 29800 cycles between the results of blocks 4 and 128
  FIGURE cycles_per_candidate 40.05
  BENCH FAIL workload: 40.05 cycles per candidate at full input rate, over the frame of 40

The rate was first bracketed by binary search on seed 1 (50, 75, 62, 68, 71, 73, 72): 40.00 held
in both windows at 73%, and at 72% the second window gave 40.06. Other seeds put the step
elsewhere. Seeds 2 and 3 held from 72% up, and seed 7 held at 70% and 71%, missed at 72% and 73%
and held from 74% up, because each rate draws a different pattern. Every rate near the threshold
was therefore run over many seeds. 293 of the runs (rates 70% to 78% on seeds 1 to 32, and five
more that include the misses of seed 235 at 76%, seed 53 at 75% and seed 50 at 74%) were
repeated at commit ``5640114``, whose testbench adds the ``engine_ports`` run, and gave the same
cycle counts.

2. Results
==========

The runs are summarized below. A seed meets 40.00 when both windows take exactly 29,760 and
27,360 cycles.

===============  =============  ================  ================================
``px_valid``     Seeds          Seeds at 40.00    Highest cycles per candidate
===============  =============  ================  ================================
100%             1 to 3         3                 40.00
90%, 85%         1 to 3         3                 40.00
80%              1 to 32        32                40.00
78%              1 to 256       256               40.00
77%              1 to 512       512               40.00
76%              1 to 256       255               40.05 (seed 235)
75%              1 to 96        95                40.05 (seed 53)
74%              1 to 96        91                40.06
73%              1 to 96        89                40.06
72%              1 to 96        57                40.06
71%              1 to 96        48                40.06
70%              1 to 32        6                 40.06
68%, 62%         1              0                 40.05, 40.11
50%              1 to 3         0                 40.43 to 40.54
===============  =============  ================  ================================

The threshold is 77%: it is the lowest rate at which every seed held 40.00, and 76% missed on one
seed of 256. Every miss from 70% to 76% cost exactly one frame of 40 cycles. With ``+verbose``,
the result times of three misses (76% seed 235, 74% seed 50 and 50% seed 1) show the lost cycles
at the result of block 120 or 240, the first block of a row (280 cycles after the result before
it at 76% and 74%, and 560 at 50%), and every other interval inside the windows at 240 cycles. All 1,875 runs ended in ``BENCH PASS`` or in the figure check above, with every result
matching the model. The threshold went into the Barbizon-ME Interface Specification, section 2.5.

3. Not checked
==============

The threshold is statistical. It rests on a random pattern with independent draws per cycle, and
a seed beyond those run could still lose a frame at 77%. A regular pattern, or bursts with long
gaps at the same average rate, was not measured, since the testbench has no such setting. The
runs used flops starting at 0, 24 candidates per block and 120 blocks per row only, on the RTL.
The estimate of about 58% in the Barbizon-ME Motion Estimator Specification, section 7.3, is
below the measured 77%, and its lead of about 1,700 cycles was not measured.

4. Half-rate figure over 1,000 seeds
====================================

The documents gave 40.53 cycles per candidate at half input rate, the figure of seed 1 alone. Over
seeds 1 to 1,000 the half-rate window (blocks 134 to 248) took up to 27,840 cycles (40.70) and was
over seed 1's 27,720 in 515 of them, so the stated figure did not hold. The run is the workload run
without a rate plusarg: 130 blocks at full rate, a wait until all their results have left, then 120
blocks at 50%. ``make half-rate`` (``tb/half_rate.sh``) runs it for seeds 1 to 1,000, each to its
own ``BENCH PASS``, and fails every seed whose printed figure is above 40.70. The testbench stays
equal to its locked copy, so the limit is the script's. Commit ``ac0412c`` first put the limit into
the testbench itself, and commit ``01fdd21`` moved it to the script. The lines below are from
``make half-rate THREADS=5`` at ``01fdd21`` (about 20 minutes at 5 threads beside a CI run).

::

  half_rate.sh: seeds 1 to 1000, 5 at a time, limit 40.70
  half-rate window (blocks 134 to 248): seeds, cycles, cycles per candidate
       19   27640  40.41
      148   27680  40.47
      318   27720  40.53
      337   27760  40.58
      150   27800  40.64
       28   27840  40.70
  highest: 40.70 (27840 cycles), seeds 31 32 153 158 330 332 333 362 373 389 443 504
  half_rate.sh: 0 of 1000 seeds failed

The same 1,000 seeds were first run with ``+verbose`` on the testbench of commit ``501980a``,
which gave the same window cycles in every seed, as did the testbench of ``ac0412c``. In every seed
each result interval from block 135 to block 248 is 240 cycles except the one before block 240, the
first of a row, which takes 520 to 720 cycles, so all 7 to 12 lost frames fall at the row change.
The window figures are listed below with the run that made each. The ECO row ran the patched RTL
and testbench of ``make eco-sources`` at ``ac0412c``, built by their own ``tb/run.sh``, and every
seed passed there.

=====================================  ==============  ==========================  ===============
Run                                    Seeds           Cycles                      Cycles per
                                                                                   candidate
=====================================  ==============  ==========================  ===============
defined run, frozen RTL (01fdd21)      1 to 1,000      27,640 to 27,840            40.41 to 40.70
defined run, ECO RTL (ac0412c)         1 to 1,000      the same in every seed      40.41 to 40.70
``+px_rate=50``, blocks 4 to 128       1 to 1,000      30,040 to 30,280            40.38 to 40.70
(501980a and ac0412c)
=====================================  ==============  ==========================  ===============

The figure of 40.70 went into the Barbizon-ME Motion Estimator Specification, section 7.3, and the
script's limit. In the release run from a clean clone of commit ``35e6bed`` the sign-off bench of
every configuration printed 40.53 (seed 1) and passed. CI runs seeds 1 to 40 (their highest is also
40.70, seeds 31 and 32) and the bad case, the same script with a limit of 40.53, which seeds 2, 3, 5
and 6 of the first eight fail (``seed 2: 40.64 cycles per candidate at half input rate, over the
limit of 40.53``).

The figure is statistical. With ``+px_rate=50`` from the start of the run, the first window lost
13 frames with seeds 527 and 594, one more than the defined run's worst, so a seed beyond 1,000
can exceed 40.70 and fail ``make half-rate``. No regular or bursty pattern was run. The RTL was not
changed, so the half-rate case stays open.

5. Half-rate spread over 10,000 seeds
=====================================

The documents gave the half-rate throughput as at most 40.70 cycles per candidate, the highest of
seeds 1 to 1,000. Seed 1628 of the same run takes 27,880 cycles for blocks 134 to 248 (40.76, 13
frames), so that bound did not hold, and no larger set of seeds can give one, because the gaps
of a random pattern of beats have no upper limit. The documents now state the spread over a named
set of seeds, seeds 1 to 10,000 of the workload run without a rate plusarg, with the sentence that
other patterns can lose more frames, and ``make half-rate`` holds that set to its highest figure.

``tb/half_rate.sh`` takes a first and a last seed (``HALF_RATE_FIRST``, ``HALF_RATE_LAST``;
``make half-rate HALF_RATE_SEEDS=N`` runs seeds 1 to N), runs every seed with ``+verbose`` and
lists each result interval from block 135 to block 248 that is not 240 cycles. A seed whose log
lacks the results of blocks 134 to 248 fails, which was seen on a log with block 200's result line
cut out by hand. The lines below are from ``make half-rate THREADS=13`` at commit ``9c60cea``
(3,173 s, beside a DRC run of two threads).

::

  half_rate.sh: seeds 1 to 10000, 13 at a time, limit 40.82
  half-rate window (blocks 134 to 248): seeds, cycles, cycles per candidate
        8   27600  40.35
      185   27640  40.41
     1400   27680  40.47
     3393   27720  40.53
     3382   27760  40.58
     1370   27800  40.64
      244   27840  40.70
       17   27880  40.76
        1   27920  40.82
  highest: 40.82 (27920 cycles), seeds 6938
  result intervals other than 240 cycles in the window: seeds, block
    10000     240
        1     241
  half_rate.sh: 0 of 10000 seeds failed

The window figures are listed below with the run that made each.

=====================================  ==============  ==========================  ===============
Run                                    Seeds           Cycles                      Cycles per
                                                                                   candidate
=====================================  ==============  ==========================  ===============
defined run, script of ``01fdd21``     1 to 10,000     27,600 to 27,920            40.35 to 40.82
defined run, ``make half-rate`` at     1 to 10,000     the same in every seed      40.35 to 40.82
``9c60cea`` (``+verbose``)
=====================================  ==============  ==========================  ===============

The first row ran the script of ``01fdd21`` with a limit of 99 and 13 jobs, without ``+verbose``,
and its counts by cycles were those above. In the second, the interval before the result of block
240 took 480 to 800 cycles (6 to 14 frames), and in every seed the frames lost in the listed
intervals add up to the window's cycles over 27,360. Every frame fell before block 240 except in
seed 8511, whose interval before block 240 took 640 cycles and the one before block 241 took 280,
one frame of its ten.

CI now runs seeds 1 to 40 and seed 6938 at the limit of 40.82, and the bad case holds seed 6938 to
40.76, one frame less, which it fails (``seed 6938: 40.82 cycles per candidate at half input rate,
over the limit of 40.76``). The earlier bad case, a limit of 40.53 on seeds 1 to 8, was dropped.

The spread is not a bound, and a seed beyond 10,000 or another pattern of the same kind can lose
a fifteenth frame. No regular or bursty pattern was run, and the ``+px_rate=50`` runs from the
start of the run were not repeated beyond seed 1,000. The RTL was not changed, so the half-rate
case stays open.
