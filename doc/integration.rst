.. ------------------------------------------------------------------
.. integration.rst
.. Notes for placing the motion estimator in the chip
.. ------------------------------------------------------------------

==================================
Barbizon-ME Integration Notes
==================================

Barbizon-ME is delivered as one hard block, ``me_top``, 3,460.32 x 1,880.80 um in IHP SG13G2,
that holds four placements of the hardened partition ``me_engine`` and eight 512x64 window banks.
Its three streams face the vector-field processor on the north edge, the register port the host
on the west edge, and the clock, reset and test ports enter from the south. The block comes in
two speed grades with the same outline, pins, floorplan and function: ``clk`` at 118 MHz
(8.474 ns) and at 133 MHz (7.5 ns). In the 118 MHz grade the engine is routed to GDS and passes its
whole sign-off (run e9), and the top is routed to GDS on the engine's views and passes its whole
sign-off too (run t112). The 133 MHz grade's engine (run e11) and top (run t120) pass theirs at
7.5 ns, and section 11 gives what differs. Every position and figure below names the run that
made it; sections 1 to 10 give the 118 MHz grade. Release 1.5 changes the rule that picks a
block's result between equal scores, as an engineering change order on those layouts: engine run
e12 and top run t121 at 118 MHz, and engine run e13 and top run t122 at 133 MHz. The figures of
sections 1 to 11 are release 1.4's unless section 12 says otherwise, and section 12 gives what
changed for the chip.

----------------
1 Hand-off items
----------------

The items that the chip team and the memory team receive are listed below with their state.

=====================================  ==========================================================
Item                                   State
=====================================  ==========================================================
assembled GDS of ``me_top``            the final GDS of run t112 with the engines and banks
                                       merged, the file that sign-off read
top LEF and Liberty (slow, typical,    written by ``make views-top`` from the final database of
fast)                                  run t112, each corner in a session of its own
top netlist and SPEF                   the final netlist of run t112, and the SPEF that its
                                       sign-off extracted at each corner
top constraints                        one set for ``func`` and one for ``shift``
engine abstract (LEF, Liberty at the   written by ``make views-engine`` from the routed engine
slow, typical and fast corners)        of run e9 (section 6.1)
engine netlist and SPEF                the final netlist of run e9, and the SPEF that its
                                       sign-off extracted at each corner
engine port budgets                    section 6.2, with the figures of each placement in 6.3
bank map                               section 3
north-edge pin list                    as built in run t112 (section 4)
=====================================  ==========================================================

``make handoff`` collects these files into ``build/handoff``, and those of the 133 MHz grade into
``build/133/handoff``, from what ``make signoff`` has left.
It builds and signs off nothing itself. It stops when a sign-off report of either level does not
end in SIGNOFF PASS, when an input is missing, when a file that sign-off read has changed since,
when the sources that sign-off read differ from the commit that the runs are named with, or when
the committed pin list is not the one that the final DEF gives. ``build/handoff/manifest.csv``
names, for every file, its source, the run and database that made it, the commit and its
sha256. The files are listed below.

===================================  ==========================================================
File                                 Contents
===================================  ==========================================================
``me_top.gds``                       assembled layout, engines and banks merged
``me_top.lef``                       abstract, 3,460.32 x 1,880.80 um, obstructions on Metal1
                                     to TopMetal2, supply pins on TopMetal2
``me_top_slow.lib``                  timing view at 1.08 V, 125 C
``me_top_typ.lib``                   timing view at 1.20 V, 25 C
``me_top_fast.lib``                  timing view at 1.32 V, -40 C (the banks' model at -55 C)
``me_top.v``                         final netlist, engines as instances of ``me_engine``
``me_top_CORNER.spef``               sign-off extraction at ``slow_1p08V_125C``,
                                     ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``me_top.MODE.sdc``                  constraints of ``func`` and ``shift``
``me_engine.lef``                    the engine abstract of section 6.1
``me_engine_CORNER.lib``             the engine's timing views at the three corners
``me_engine.v``                      final netlist of the engine
``me_engine_CORNER.spef``            sign-off extraction of the engine at the same corners
``me_engine.MODE.sdc``               constraints of the engine, with its port budgets
``north_pins.rst``                   the pin list of section 4
``engine_budgets.rst``               the engine's port budgets and their margins in each
                                     placement (section 6.3)
``bank_timing.rst``                  the banks' clock and data timing at the pins (section 3.4)
``integration.rst``                  these notes, with the bank map of section 3
``manifest.csv``                     source, run, commit and sha256 of each file
===================================  ==========================================================

Runs e9 and t112 are rebuilt by ``make signoff`` from a clean clone of the release commit
(README, section 6), and ``make handoff`` checks that every source that their sign-off read is the
checkout's commit. Both
levels' constraints source the sign-off command's SDC helper, which defines the mean clock
arrival that the port delays count from (``at_mean_arrival``), so a chip-level timer needs that
helper or the resolved delays.

---------------------
2 Outline and engines
---------------------

The engines stand in a row along the south edge, with the two bank rows and the crossbar channel
between them and the north strip. The crossbar channel between the bank rows is 439.86 um high
(440 um in the other documents), because the plan's 300 um did not route (Barbizon-ME Motion
Estimator Specification, section 9.2). The engines are placed as listed below in the final DEF
of run t112. Positions are the lower-left corners in um from the die's lower-left corner.

=============  ===========  ==================  ===========
Instance       Master       Position (um)       Orientation
=============  ===========  ==================  ===========
``u_engine0``  me_engine    30.24, 30.24        R0
``u_engine1``  me_engine    890.08, 30.24       R0
``u_engine2``  me_engine    1,749.92, 30.24     R0
``u_engine3``  me_engine    2,609.76, 30.24     R0
=============  ===========  ==================  ===========

The engines are 820.32 x 805.14 um with plain channels of 39.52 um between them. Engine e and
bank pair e share column e.

-----------
3 Bank map
-----------

The window of the previous frame is held in eight single-port SRAMs of the IHP SG13G2 kit,
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (512 words of 64 bits, 784.48 x 191.34 um), with the kit's
own LEF, GDS and Liberty at the slow, typical and fast corners. The design adds no memory test
logic, and the macros' BIST ports are tied off. Each engine holds one more SRAM of the same
family for its reference blocks (section 3.5).

3.1 Placement
=============

The banks are placed as listed below in the final DEF of run t112. Positions are the lower-left
corners of the placed macros in um from the die's lower-left corner. The instance of bank b is
``u_xbar.g_bank[b].u_bank.u_sram.u_macro``.

====  ==========================================  ==================  ===========  =============
Bank  Instance                                    Position (um)       Orientation  Pins face
====  ==========================================  ==================  ===========  =============
0     ``u_xbar.g_bank[0].u_bank.u_sram.u_macro``  48.16, 1,506.58     R0           south
1     ``u_xbar.g_bank[1].u_bank.u_sram.u_macro``  48.16, 875.38       MX           north
2     ``u_xbar.g_bank[2].u_bank.u_sram.u_macro``  908.00, 1,506.58    R0           south
3     ``u_xbar.g_bank[3].u_bank.u_sram.u_macro``  908.00, 875.38      MX           north
4     ``u_xbar.g_bank[4].u_bank.u_sram.u_macro``  1,767.84, 1,506.58  R0           south
5     ``u_xbar.g_bank[5].u_bank.u_sram.u_macro``  1,767.84, 875.38    MX           north
6     ``u_xbar.g_bank[6].u_bank.u_sram.u_macro``  2,627.68, 1,506.58  R0           south
7     ``u_xbar.g_bank[7].u_bank.u_sram.u_macro``  2,627.68, 875.38    MX           north
====  ==========================================  ==================  ===========  =============

Every bank's pins face the crossbar channel between the two rows. Bank 2p stands in the north
row and bank 2p+1 in the south row of column p, and the two form pair p.

3.2 Contents
============

The window store is a ring of 24 strip slots, two windows' worth (Barbizon-ME Motion Estimator
Specification, section 5). A strip is 16 pixel columns by 80 rows, and each strip row is two
64-bit words, half 0 with pixels 0 to 7 and half 1 with pixels 8 to 15, pixel j of a word in
bits ``[8j+7:8j]``. Window row r of slot s, half h, is stored in bank ``2*(r mod 4) + h`` at
address ``24*(r div 4) + s``. A window is any 12 consecutive slots, so the ring has no fixed
buffer boundary. Slots 0 to 11 hold the first window after the core reset, and slots 12 to 23
the next 12 strips.

Each bank's share is listed below. Every bank holds all 24 slots of its rows.

====  ====  ====================  ==============  ==========================  ==========================
Bank  Pair  Half (strip pixels)   Window rows     Slots 0 to 11, addresses    Slots 12 to 23, addresses
====  ====  ====================  ==============  ==========================  ==========================
0     0     0 (pixels 0 to 7)     0, 4, 8 .. 76   24k to 24k + 11             24k + 12 to 24k + 23
1     0     1 (pixels 8 to 15)    0, 4, 8 .. 76   24k to 24k + 11             24k + 12 to 24k + 23
2     1     0 (pixels 0 to 7)     1, 5, 9 .. 77   24k to 24k + 11             24k + 12 to 24k + 23
3     1     1 (pixels 8 to 15)    1, 5, 9 .. 77   24k to 24k + 11             24k + 12 to 24k + 23
4     2     0 (pixels 0 to 7)     2, 6, 10 .. 78  24k to 24k + 11             24k + 12 to 24k + 23
5     2     1 (pixels 8 to 15)    2, 6, 10 .. 78  24k to 24k + 11             24k + 12 to 24k + 23
6     3     0 (pixels 0 to 7)     3, 7, 11 .. 79  24k to 24k + 11             24k + 12 to 24k + 23
7     3     1 (pixels 8 to 15)    3, 7, 11 .. 79  24k to 24k + 11             24k + 12 to 24k + 23
====  ====  ====================  ==============  ==========================  ==========================

Here k = r div 4 runs from 0 to 19. The address map of every bank is listed below.

=============  ==========================================================
Address        Contents
=============  ==========================================================
24k + s        window row 4k + (bank div 2) of slot s, the bank's half
0 to 479       in use, k = 0 to 19 and s = 0 to 23
480 to 511     never written or read
=============  ==========================================================

A strip beat writes one word into each bank of its row's pair at the same address, bits
``[63:0]`` of the beat into the even bank and bits ``[127:64]`` into the odd bank. A read of pair
p gives one address to each of its two banks, and the two differ by one slot when the first word
of the read is odd.

3.3 Macro pins
==============

Each bank is used through the wrappers ``me_bank`` and ``me_sram_512x64``. One access, a read or a
write, can take place in every cycle, and a write never meets a read in the same cycle. The
macro's pins are connected as listed below.

=================  ==============================================================================
Pin                Connection
=================  ==============================================================================
``A_CLK``          ``clk``, from the top's clock tree, 0.80 ns ahead of the bank data registers'
                   clock at the slow corner and 0.35 ns at the fast corner, each within 0.1 ns
``A_MEN``          1 for a read or a write in the cycle
``A_WEN``          1 for a write (a window write from the loader)
``A_REN``          the inverse of ``A_WEN``
``A_ADDR[8:0]``    the read address from the request station of the engine that owns the pair,
                   or the write address, through the bank select
``A_DIN[63:0]``    the write data
``A_DOUT[63:0]``   into the bank data register, within 100 um of the pins with no logic between
``A_DLY``          tied high, as the memory's datasheet asks
``A_BM[63:0]``     tied to all ones, so every write writes the whole word
``A_BIST_EN``      tied low, so the functional port is always selected
``A_BIST_CLK``,    tied low, since the BIST port is unused
``A_BIST_MEN``,
``A_BIST_WEN``,
``A_BIST_REN``
``A_BIST_ADDR``,   tied to 0
``A_BIST_DIN``,
``A_BIST_BM``
=================  ==============================================================================

A read formed by an engine in cycle n is held in that engine's request station in cycle n+2 and
reaches the macro's pins through the bank select in the same cycle, to be sampled at its end. The
data leaves the macro in cycle n+3 and is held in the bank data register in cycle n+4.

3.4 Clock and data at the pins
==============================

The clock arrival at each bank's ``A_CLK`` and the arrival of its address, control and data
signals at the slow and fast corners are generated from the sign-off of run t112 and given below.

.. include:: generated/bank_timing.rst

3.5 Reference memories
======================

Each engine keeps its reference blocks in ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x
118.78 um), instance ``u_engine<e>.u_ref_queue.u_memory.u_macro``, behind the wrapper
``me_sram_256x64`` with the same tie-offs as the banks. It is placed in MX with its pins facing
north, at 17.76, 3.78 um inside the engine (run e9), so its lower-left corner lies at x = 48.00,
907.84, 1,767.68 and 2,627.52 um and y = 34.02 um for engines 0 to 3. The reference block of
block b is written to slot ``b mod 8`` as 32 words, row r (0 to 15) and half h at address
``32 * slot + 2r + h``, so all 256 words are in use.

------
4 Pins
------

The pins of the routed top are listed below as the final DEF of run t112 gives them. The list is
written by ``make pin-list`` (``scripts/handoff/pin_list.py``), which fails unless the north pins
stand exactly in the order that the Barbizon-ME Interface Specification, section 1, fixes. The
north pin check of ``make own-signoff`` reads that order from the same section.

.. include:: generated/north_pins.rst

--------------------
5 Timing at the pins
--------------------

The block's constraints expect the environment listed below. Every input is taken as driven by
``sg13g2_buf_2`` and every output loads 15 fF. Minimum delays are 0 ns.

==============================================  =========  ==============  ===============
Ports                                           Clock      Input delay     Output delay
==============================================  =========  ==============  ===============
north stream ports                              clk        3.4 ns          3.8 ns
register port                                   ctl_clk    20 ns           20 ns
``scan_in[7:0]``, ``scan_out[7:0]`` in func     clk        2.1 ns          2.1 ns
``scan_in[8]``, ``scan_out[8]`` in func         ctl_clk    10 ns           10 ns
every port in shift                             both       10 ns           10 ns
==============================================  =========  ==============  ===============

-----------------------------------
6 Engine abstract and port budgets
-----------------------------------

6.1 Views
=========

``make views-engine`` writes the engine's views from the routed engine, each corner's Liberty in
a session of its own from the final constraints without driving cells. The views in the hand-off
are those of engine run e9, and they are the files that the top's sign-off of run t112 read. They
are listed below.

=====================  ===============================  ==============================================
View                   File                             Contents
=====================  ===============================  ==============================================
LEF                    ``me_engine.lef`` (e9)           820.32 x 805.14 um, 328 signal pins on Metal4
                                                        at the north edge at a pitch of 2.34 um,
                                                        supply pins on TopMetal1, obstructions on
                                                        Metal1 to TopMetal1, pin antenna figures
                                                        (each input with an antenna diode's diffusion
                                                        area on Metal4)
Liberty, slow          ``me_engine_slow.lib`` (e9)      1.08 V, 125 C
Liberty, typical       ``me_engine_typ.lib`` (e9)       1.20 V, 25 C
Liberty, fast          ``me_engine_fast.lib`` (e9)      1.32 V, -40 C (the reference SRAM's model
                                                        at -55 C)
netlist                ``me_engine.v`` (e9)             the signed-off netlist
SPEF                   ``me_engine_CORNER.spef`` (e9)   the extraction of the engine's sign-off
=====================  ===============================  ==============================================

The engine's metal fill stays off TopMetal2 (commit ``d7eb39c``), so the LEF leaves TopMetal2
free over the whole engine and the top's TopMetal2 supply straps cross it. With the fill on
TopMetal2 the abstract obstructed that layer, and the top's grid step stopped (run record
"Engine to GDS", section 5). The engine's fill follows the platform's fill rules on Metal1 to
TopMetal1. It leaves Activ and Metal1 to Metal5 under the kit's global minimum density of 35%
inside the engine, so that rule is left to the top's fill, which is judged on the whole die (the
same record, section 6).

6.2 Port budgets
================

Every engine port is registered inside the engine. Ports that meet a top station in their own
column (the crossbar returns and addresses, the results and the credit) keep 4.2 ns outside the
engine, about half the period. The ports that all four engines share are driven or read across
the die's width at the top, so their budgets are set for the farthest placement. The budgets of
the engine's constraints and sign-off configuration are listed below. They are counted from the
mean clock arrival at the engine's registers, with a minimum of 0 ns, a ``sg13g2_buf_2`` driver
and a 15 fF load on every port.

=================================================  =========  ==========  =========
Ports                                              Direction  ``func``    ``shift``
=================================================  =========  ==========  =========
``rret_*``                                         input      4.2 ns      20 ns
``xb_phase``, ``sts_sel``, ``cfg_engine_id``       input      5.8 ns      20 ns
``cand_valid``, ``cand_kind``, ``cand_data``       input      6.4 ns      20 ns
``rst_n``                                          input      5.4 ns      20 ns
``scan_in``                                        input      5.0 ns      20 ns
``rreq_addr_*``, ``rreq_pair``, ``cand_credit``,   output     4.2 ns      20 ns
``res_data``, ``scan_out``
``rreq_valid``, ``sts_data``                       output     6.8 ns      20 ns
``res_valid``                                      output     5.0 ns      20 ns
=================================================  =========  ==========  =========

The engine needs at most 1.3 ns of its own side on the ports with the largest budgets. The
engine's clock figures from the sign-off of run e9 are listed below. The top must clock its
stations so that each engine port path fits its budget with the engine's latency added.

===================================================  ===========  ===========  ===========
Figure                                               Slow         Typical      Fast
===================================================  ===========  ===========  ===========
clock latency, clock pin to registers (mean)         1.378 ns     0.844 ns     0.544 ns
port register skew, worst corner                     0.087 ns
clock skew over every register, worst corner         0.144 ns
===================================================  ===========  ===========  ===========

Each engine input carries its own antenna diode, so the top needs none beside the engines' pins.

6.3 Budgets in each placement
=============================

The margin of every engine port against its budget in each placement is listed below, from the
flat timing of the routed top with all four engine netlists and both levels' sign-off parasitics
(``make timing-tables``). Flat timing across both levels (``make own-signoff``, top t112 with
engine e9) gives setup +0.229 ns and hold +0.109 ns over the whole block.

In run t112 every port of the four placements meets its budget (the tables below give each
margin), and the four engines' references lie within 0.030 ns of each other at the slow corner
and 0.021 ns at the fast corner. The engines hang on their own branch of the top's clock
distribution, with equal cells and wire lengths from one tap to every engine's clock pin, and the
top is laid out against a copy of the engine's slow view that holds every port to its budget
(Barbizon-ME Motion Estimator Specification, sections 8.1 and 10.2). A chip that re-implements the
engine within its full budgets can therefore use the top as it stands. In release 1.0 (run t43)
the top's tree clocked ``u_engine2`` and ``u_engine3`` 0.21 ns before the other two, and nine
port paths exceeded their budgets by up to 0.750 ns.

.. include:: generated/engine_budgets.rst

-------------------
7 Clocks and resets
-------------------

The block needs the clocks and resets listed below. Both clocks must run during either reset.

==============  ===========================================================================
Signal          Requirement
==============  ===========================================================================
``clk``         118 MHz (8.474 ns), setup uncertainty 0.25 ns and hold 0.05 ns; 25 MHz in
                shift. The block builds its own clock distribution from the south pin, and
                the chip's tree must allow for its insertion delay (below).
``ctl_clk``     25 MHz (40 ns), asynchronous to ``clk`` in ``func``, the same uncertainties.
                In ``shift`` it must come from the same 25 MHz source as ``clk``.
``rst_n``       active low, asserted asynchronously, at least 200 ns; released through a
                synchronizer in each domain, so it needs no timing to either clock
``ctl_rst_n``   active low, asserted asynchronously, at least 200 ns, released through a
                synchronizer in ``ctl_clk``
==============  ===========================================================================

The insertion delay of ``clk`` from the block's pin to its registers is listed below, from the
project's clock check (``make own-signoff``) on the sign-off parasitics of top run t112 with engine
run e9, flat across both levels in ``func``. The chip's tree must deliver ``clk`` to the pin that
much earlier than to the registers it clocks on its own side of a path into or out of the block.
The port delays of the north edge already count from the mean arrival at the block's registers.

==================================================  ==============  ==============
Figure                                              Slow corner     Fast corner
==================================================  ==============  ==============
insertion delay, mean over both levels' registers   2.831 ns        1.251 ns
earliest and latest of the top's registers          2.676, 2.863    1.138, 1.242
mean of each engine's registers                     2.870 to 2.900  1.289 to 1.310
sign-off's clock latency, top's port registers      2.643 ns        1.143 ns
==================================================  ==============  ==============

Either reset can be applied alone, and the two need no order. The core reset clears the engines,
the crossbar, the loader, the dispatcher, the merge and the core registers, and the streams stop
while it is low. The control reset clears only the register port's control side and leaves the
streams running. The host must lower ``reg_req`` while ``ctl_rst_n`` is low. The Barbizon-ME
Interface Specification, section 8, gives the outcome of a reset that cuts a register access.

----------------
8 Scan and modes
----------------

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift``
``test_mode`` is held at 1, ``scan_en`` is timed as an input, and both clocks run at 25 MHz from
one source, so that the constraints time the paths between them, ``scan_en`` into both domains'
chains among them, with a full period.
``test_mode`` makes every reset synchronizer pass its raw reset pin, so that shifting never
clears a chain, and ``scan_en`` is the test enable of every clock gate. Every flop becomes a scan
flop in the flow. Both ``rst_n`` and ``ctl_rst_n`` must be held high while the chains shift,
because a low reset would reach every flop's clear through the bypass. The ``shift``
constraints hold both at 1, so no reset path is timed in that mode.

The nine chains are listed below. In the RTL and the synthesis netlist the scan outputs are tied
to 0, and the chains exist only in the layout netlist.

======  ==========  ======================================================================
Chain   Clock       Path
======  ==========  ======================================================================
2e + k  clk         engine e's chain k (e = 0 to 3, k = 0 or 1), then the top's own clk flops
8       ctl_clk     the register port's control side
======  ==========  ======================================================================

No chain mixes clocks or ends on a synchronizer's first stage. The engine's two chains hold 1,157
and 1,158 flops in the routed netlist of run e9, and the top's chains 2,204 or 2,205 flops on
each ``clk`` chain and 103 on the ``ctl_clk`` chain in run t112. The project's scan shift
simulation flushes all of them with a 0011 pattern.

--------
9 Power
--------

The block has one supply pair, VDD and VSS. Its supply pins are horizontal TopMetal2 straps
10 um wide at a pitch of 60 um, one VDD and one VSS strap in each pitch with 20 um between them,
which run across the whole die and end at its west and east edges. The chip grid connects to
these straps. Straps wider than 5 um keep 20 um apart, above the 5 um that the kit's TM2.bR rule
asks of lines running side by side for over 50 um. Inside the block, ten pairs of 4 um TopMetal1
straps in each column join the top's Metal1 rails to TopMetal2, and the engines join it through
their TopMetal1 supply pins.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.
The engine may drop 1.5% (18 mV at 1.2 V) below the points where the top's TopMetal2 straps
cross its TopMetal1 straps, and the top 1.5% (18 mV) between its TopMetal2 pins and the engines'
pins and its own cells. No layer lies above TopMetal2, so the chip's supply ring meets the
straps at their west and east ends, and it must deliver the nominal supply at both ends of every
strap, or carry its own drop outside this budget. The top's sign-off feeds each strap at those
two points only. Sign-off of run e9 gives the engine a drop of 0.034% (0.40 mV) at 19.4 mW on
the workload, and sign-off of run t112 gives the top a drop of 0.99% on VDD (11.9 mV) and 0.70%
on VSS at 174.4 mW, the engines included. The project's IR-drop split check adds the two: 1.03%
on VDD and 0.73% on VSS, against 3%.

The block's power on the testbench's workload is listed below by group, from the sign-off of run
t112 at the typical corner, in mW. The figures are estimates on the terms of the next paragraph.

=========================  =====================================  ========
Group                      Contents                               Power
=========================  =====================================  ========
engines                    four ``me_engine``, each at 19.4 mW    77.69
bank SRAMs                 eight 512x64 macros                    51.69
registers                  the top's 8,479 registers              19.94
other logic                the top's logic and repair buffers     13.33
clock                      the top's clock distribution and       11.76
                           gates
leakage                    every cell of the top                  0.01
total                                                             174.42
=========================  =====================================  ========

These power and drop figures are estimates. Sign-off finds the power at the typical corner only,
with the kit's typical SRAM models, and the top's figures take the engines from their typical
Liberty abstract.

-------------
10 Open items
-------------

Both levels are signed off. The chip team should know the items below:

- The top's sign-off DRC leaves out the kit's extra rule sets, as the sign-off command's release
  bars do over 10,000 cells. Run on their own, the extra rules find no marker in the engine of
  either grade (runs e9 and e11) or on the frozen 133 MHz top (run t120). On the 118 MHz top 91 of
  their 272 rules ended with no marker, and the other 181, Act.c and the latch-up rules LU.c and
  LU.c1 among them, did not end in any run. None was run on the ECO tops of either grade, so the
  extra rules are left to the chip's own DRC with the kit's full deck. Their runs on the release
  layouts are recorded in the run record "Power recovery", section 8. In run t34 the main rules reported Metal2 width and space markers
  inside the engines, within 9 um of their north edge, which sign-off sets aside because the engines
  are signed off on their own.
- The throughput at half the pixel input rate is 40.35 to 40.82 cycles per candidate against a
  limit of 40 over seeds 1 to 10,000 of the workload run, and other random patterns can lose more
  frames at a block-row change. The limit holds at 77% input rate and above (interface
  specification, section 2.5).
- Density is for the chip after fill, and was not checked at either level. The block carries the
  flow's metal fill on its metal layers and no Activ or GatPoly fill. The kit's density rules
  that the chip must meet, with its own fill, are listed below as the kit's rule deck states them.

  ===========================  =================================================================
  Rule                         Requirement
  ===========================  =================================================================
  AFil.g, AFil.g1              global Activ density at least 35% and at most 55%
  AFil.g2, AFil.g3             Activ density in each 800 um window at least 25% and at most 65%
  GFil.g                       global GatPoly density at least 15%
  M1.j to M5.j, M1.k to M5.k   global Metal1 to Metal5 density at least 35% and at most 60% each
  TM1.c, TM1.d, TM2.c, TM2.d   global TopMetal1 and TopMetal2 density at least 25% and at most
                               70% each
  ===========================  =================================================================
- The top's Liberty views are timed on sign-off's extraction of each corner, and the project's
  Liberty check compares their input and output arcs at the slow and fast corners with flat
  timing of the same layout, within 0.05 ns on inputs and 0.03 ns on outputs. It does not
  compare the typical view, ``shift``, the LEF, the clock and reset pins' own arcs, or the
  tables beyond their first point.

------------------------
11 The 133 MHz grade
------------------------

The 133 MHz grade is the same block with ``clk`` at 7.5 ns. Its outline, pins, bank map, engine
placements, supply straps, scan chains, reset behaviour and ``ctl_clk`` are those of sections 2
to 10, and its pin list as built (``north_pins.rst`` of its hand-off, from the final DEF of run
t120) gives every pin at the position of section 4. The engine is run e11, synthesized and laid
out for 7.5 ns on the same outline, and the top is run t120 on the engine's views, with repeaters
of ``sg13g2_buf_2`` planned on the crossbar's request and return buses (Barbizon-ME Motion Estimator
Specification, section 13). Its hand-off folder is ``build/133/handoff``.

11.1 Pins and clock
===================

The differences at the pins are listed below. Every other delay of section 5 is unchanged.

==============================================  =====================  =====================
Item                                            118 MHz grade          133 MHz grade
==============================================  =====================  =====================
``clk`` period in ``func``                      8.474 ns               7.5 ns
``scan_in[7:0]``, ``scan_out[7:0]`` in func     2.1 ns                 1.9 ns
engine budget, ``cand_valid``, ``cand_kind``,   6.4 ns                 6.1 ns
``cand_data``
engine budget, ``rreq_valid``, ``sts_data``     6.8 ns                 6.2 ns
==============================================  =====================  =====================

The insertion delay of ``clk`` is listed below, from the project's clock check on the sign-off
parasitics of top run t120 with engine run e11, flat across both levels in ``func``, as in
section 7.

==================================================  ==============  ==============
Figure                                              Slow corner     Fast corner
==================================================  ==============  ==============
insertion delay, mean over both levels' registers   2.784 ns        1.198 ns
earliest and latest of the top's registers          2.621, 2.852    1.110, 1.208
mean of each engine's registers                     2.831 to 2.860  1.220 to 1.250
sign-off's clock latency, top's port registers      2.591 ns        1.105 ns
==================================================  ==============  ==============

Each bank SRAM's clock leads its data registers by 0.783 to 0.819 ns at the slow corner and 0.336
to 0.348 ns at the fast corner, against the planned 0.80 and 0.35 ns of the 118 MHz grade, which
the 133 MHz grade keeps.

11.2 Banks
==========

The banks' timing at the pins in run t120 is generated from its sign-off and given below.

.. include:: generated/bank_timing_133.rst

11.3 Engine port budgets
========================

The engine's port budgets at 7.5 ns and their margins in each placement of run t120 are generated
from the same flat timing and given below.

.. include:: generated/engine_budgets_133.rst

11.4 Power
==========

Sign-off of run e11 gives the engine a drop of 0.041% (0.49 mV) at 22.0 mW on the workload at
7.5 ns, and sign-off of run t120 gives the top a drop of 0.561% on VDD (6.7 mV) and 0.534% on VSS
at 199.8 mW, the engines included, of which 13.9 mW are clock power. The project's IR-drop split
check adds the two: 0.602% on VDD and 0.568% on VSS, against 3%. The power by group is listed
below, from the sign-off of run t120 at the typical corner, in mW. These figures are estimates on
the same terms as section 9.

=========================  =====================================  ========
Group                      Contents                               Power
=========================  =====================================  ========
engines                    four ``me_engine``, each at 22.0 mW    88.03
bank SRAMs                 eight 512x64 macros                    58.04
registers                  the top's 8,479 registers              19.88
long-haul repeaters        4,919 repeaters of the crossbar buses  12.69
clock                      the top's clock distribution and       13.85
                           gates
other logic                the top's logic and repair buffers     7.25
leakage                    every cell of the top                  0.02
total                                                             199.76
=========================  =====================================  ========

---------------
12 Release 1.5
---------------

Release 1.5 changes one rule of the function late, as an engineering change order on the routed
layouts of release 1.4 in both grades (Barbizon-ME Motion Estimator Specification, section 14).
The block keeps its outline, pins, floorplan, bank map, scan chains, clock distribution and
constraints. The ECO adds logic cells to each engine and to the top's result merge, and no
register.

12.1 Result rule
================

Between equal scores the shorter vector now wins, measured as \|dx\| + \|dy\| of the clamped
vector, and between equal scores and equal lengths the candidate that came first in the candidate
stream (Barbizon-ME Motion Estimator Specification, section 4.5). Release 1.4 gave equal scores to
the first candidate whatever its length. The rule holds in each engine's compare and in the merge
across the four engines. The result word keeps its fields and the throughput stays at 40 cycles
per candidate, and a block whose highest score is not shared returns the same result as before.
The change shows most in a block without variance, where every candidate scores 0. Release 1.5
returns the shortest vector sent there, and release 1.4 the first.

12.2 Pins and abstracts
=======================

The pin list as built from the final DEFs of runs t121 and t122 gives every pin of release 1.4
(sections 4 and 11) at the same position, on the same layer and at the same size. It differs from
release 1.4's list only in the run and the file that it names, and ``make handoff`` compares it
with the committed list. The engine's LEF abstract of runs e12 and e13 equals that of runs e9 and
e11 byte for byte (``make eco-views-engine`` compares them), so the engine placements of section 2
and the top's view of the engine are unchanged.

The top's LEF of run t121 keeps the outline, pins, layers and obstructions of run t112. Its
antenna areas differ on 17 pins of ``res_data``, whose wires inside the block the ECO drew again,
so the chip's antenna check must read the new LEF. The top's LEF of run t122 was not compared with
that of run t120.

12.3 New views
==============

Every view of both levels other than the engine's LEF and the constraints is new, as listed below.

=========================================  =============================  =============================
View                                       118 MHz                        133 MHz
=========================================  =============================  =============================
top GDS, engines and banks merged          final GDS of run t121          final GDS of run t122
top netlist                                final netlist of run t121      final netlist of run t122
top SPEF at the three corners              sign-off extraction of t121    sign-off extraction of t122
top LEF and Liberty (slow, typical, fast)  written from run t121          written from run t122
engine netlist                             final netlist of run e12       final netlist of run e13
engine SPEF at the three corners           sign-off extraction of e12     sign-off extraction of e13
engine Liberty (slow, typical, fast)       written from run e12           written from run e13
engine LEF                                 equal to run e9's              equal to run e11's
constraints of ``func`` and ``shift``      unchanged                      unchanged
=========================================  =============================  =============================

``make handoff`` now builds ``build/handoff`` and ``build/133/handoff`` from the ECO layouts and
their sign-off runs, and ``manifest.csv`` names runs e12 and t121, or e13 and t122, for each file.
The bank timing and engine port tables of sections 3.4, 6.3, 11.2 and 11.3 were generated from
release 1.4's runs (t112 with e9, t120 with e11) and have not been generated again from the ECO
layouts, so the hand-off folders carry release 1.4's tables.

The figures that the chip sees change as listed below, from the sign-off runs of the ECO
configurations.

================================  ========================  ========================
Figure                            118 MHz                   133 MHz
================================  ========================  ========================
top setup, hold (sign-off)        +0.162, +0.127 ns         +0.410, +0.101 ns
                                  (t112: +0.228, +0.127)    (t120: +0.611, +0.102)
engine setup, hold (sign-off)     +0.787, +0.092 ns         +0.223, +0.095 ns
                                  (e9: +0.789, +0.092)      (e11: +0.225, +0.094)
workload power, engines included  174.48 mW (t112: 174.42)  199.85 mW (t120: 199.76)
================================  ========================  ========================
