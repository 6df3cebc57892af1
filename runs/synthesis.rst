.. ------------------------------------------------------------------
.. synthesis.rst
.. First synthesis of the engine and the lane count
.. ------------------------------------------------------------------

==================================
Run record: first engine synthesis
==================================

1. Run
======

The engine was synthesized from the RTL of commit ``f1dd36f``, the first
commit that holds ``rtl/me_engine.sv``, with ``make synth`` (target
``build/synth/me_engine/synth.v``). Synthesis reads the slow corner
(1.08 V, 125 C) of the standard cells and of the 256x64 SRAM, with the
technology LEF for the wire estimate and the functional constraints at
8.474 ns. Cells are counted in the netlist by ``scripts/count_cells.py``,
and the count without synthesis buffers is the one held against the
planned 15,000 cells.

The same RTL was synthesized a second time with ``LANES`` set to 4 in a
scratch copy of ``me_pkg.sv`` under ``build/synth/lanes/``, with the same
script and settings. The repository's ``rtl/`` was not changed.

2. Cell counts
==============

The counts of both builds are given below.

==========================  ==========  ==========
Figure                      LANES = 8   LANES = 4
==========================  ==========  ==========
Cells                       12,557      9,971
Synthesis buffers           447         339
Cells without buffers       12,110      9,632
Registers                   2,194       1,993
Clock gates                 37          37
Area, um2 (with the SRAM)   299,386     267,046
Distance from 15,000        2,890       5,368
==========================  ==========  ==========

The count at 8 lanes lies nearer 15,000, so ``LANES`` stays 8 by the
rule of the specification (section 2, Parameters), and the locked
throughput limit of 40 cycles per candidate needs no change. The count at
4 lanes is 0.80 times the count at 8, a little above the specification's
estimate of 0.75.

3. Timing at 8.474 ns
=====================

Two slack figures come out of synthesis, and they differ in what they
assume. The synthesis tool's estimate of the layout (wires, clock tree and
port buffers) meets the clock with 0.18 ns to spare at 8 lanes and 0.21 ns
at 4. Its plain timing report, with ideal clocks, wires by fanout alone
and no repair, gives the figures below.

=======================  ==========  ==========
Figure                   LANES = 8   LANES = 4
=======================  ==========  ==========
Worst setup slack, ns    -0.928      -0.369
Total negative, ns       -15.57      -8.48
=======================  ==========  ==========

The worst path at 8 lanes runs in the normalization unit, from
``u_norm.operand_a[2]`` to ``u_norm.high[33]``, through 36 gates of the
product's adder tree (``build/synth/me_engine/timing.rpt``). Placement and
repair are expected to take most of the 0.93 ns back, since the layout
estimate meets the clock, but the path has little margin and is the first
to watch after placement.

4. Both levels with the whole RTL
=================================

Once the top's RTL was in, both levels were synthesized again from commit
``8603990`` with the same script (``make synth``). The top reads
``me_engine`` as a black box, so its count holds the top's own logic, the
eight banks and the four engine instances.

==========================  ==========  ==========
Figure                      me_engine   me_top
==========================  ==========  ==========
Cells                       12,539      20,865
Synthesis buffers           513         1,128
Cells without buffers       12,026      19,737
Registers                   2,175       8,474
Worst setup slack, ns       -0.954      -1.393
Total negative, ns          -15.41      -15.36
Layout estimate, ns spare   0.22        0.19
==========================  ==========  ==========

The engine's count moved by less than 1% with the RTL changes since the
first run, so the choice of 8 lanes stands. The top's worst path runs in
the reference-statistics unit, from ``u_ref_stats.product_low[0]`` to
``u_ref_stats.stats_variance[31]``. Both levels lie under their planned
sizes of 30,000 and 26,000 cells in the locked limits.

5. Not checked here
===================

The counts hold before scan insertion, which replaces every flop by a
larger scan flop, and before the clock tree and repair buffers. Hold
timing is not judged by synthesis.
