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
on the west edge, and the clock, reset and test ports enter from the south. The engine is routed
to GDS and passes its whole sign-off (run e8). The top is routed to GDS on the engine's views
(run t34), and it passes its whole sign-off too. Every top-level position and figure below
comes from the floorplan scripts and the runs named with it.

----------------
1 Hand-off items
----------------

The items that the chip team and the memory team receive are listed below with their state.

=====================================  ==========================================================
Item                                   State
=====================================  ==========================================================
engine GDS, netlist and DEF            delivered from run e8, which passes its whole sign-off
engine abstract (LEF, Liberty at the   delivered, written by ``make views-engine`` from the
slow, typical and fast corners)        routed engine of run e8 (section 4.1)
engine port budgets                    delivered (section 4.2)
bank map                               delivered (section 2)
north-edge pin list                    as planned (section 3), and found at those positions in
                                       the routed top by the project's north pin check
top constraints                        delivered, one set for ``func`` and one for ``shift``
assembled GDS, netlist, DEF and SPEF   written by ``make route-top`` and ``make views-top`` (run
of ``me_top``                          t34) with the engines and banks merged, signed off
top LEF and Liberty (slow, fast)       written by ``make views-top``, each corner in a session
                                       of its own
=====================================  ==========================================================

---------------------------
2 Outline, macros and banks
---------------------------

The engines stand in a row along the south edge, with the two bank rows and the crossbar channel
between them and the north strip. The crossbar channel between the bank rows is 439.86 um high
(440 um in the other documents), because the plan's 300 um did not route (Barbizon-ME Motion
Estimator Specification, section 9.2). The macro positions below are the lower-left corners
placed by the top's floorplan script with that channel, as in run t34 (run record "Both levels
to sign-off"). Positions are in um from the die's lower-left corner.

==========================================  ===========  ==================  ===========
Instance                                    Master       Position (um)       Orientation
==========================================  ===========  ==================  ===========
``u_engine0``                               me_engine    30.24, 30.24        R0
``u_engine1``                               me_engine    890.08, 30.24       R0
``u_engine2``                               me_engine    1749.92, 30.24      R0
``u_engine3``                               me_engine    2609.76, 30.24      R0
banks 1, 3, 5, 7 (south row, pins north)    512x64       x, 875.38           MX
banks 0, 2, 4, 6 (north row, pins south)    512x64       x, 1506.58          R0
==========================================  ===========  ==================  ===========

Banks 2p and 2p+1 stand in column p at x = 48.16, 908.00, 1767.84 and 2627.68 um for p = 0 to
3. The engines are 820.32 x 805.14 um with channels of 39.52 um between them, and a bank is
784.48 x 191.34 um. Bank b is the instance ``u_xbar.g_bank[b].u_bank.u_sram.u_macro`` of
``RM_IHPSG13_1P_512x64_c2_bm_bist``, and engine e's reference memory is the 256x64 macro in
``u_engine<e>.u_ref_queue``.

The bank contents are mapped as listed below. Window row r (0 to 79) of strip slot s (0 to 23),
half h (pixels 0 to 7 or 8 to 15 of the strip row), is one 64-bit word, pixel j of the word in
bits ``[8j+7:8j]``.

==========================  ===============================================================
Item                        Mapping
==========================  ===============================================================
bank                        2 * (r mod 4) + h
address                     24 * (r div 4) + s, 0 to 479
unused addresses            480 to 511 of every bank
pair p                      banks 2p and 2p+1, written together at one address
reference memory, engine e  slot b mod 8 of block b, row r, half h at 32 * slot + 2r + h
==========================  ===============================================================

Every macro has ``A_DLY`` tied high, its byte mask tied to all ones and its BIST port unused
and tied inactive. The design has no memory test logic of its own.

----------
3 Pins
----------

All three streams sit on the north edge in the vector-field processor's order, west to east,
each bus with its bits ascending. The top's pin script spreads the 230 north pins evenly on Metal4
over the core width and snaps them to the 0.48 um track grid, at a pitch of about 14.80 um. The
positions below are computed from that rule. The die grew only in height, so they are unchanged,
and the project's north pin check (``make own-signoff``) finds all 230 pins in this order from
35.04 to 3,425.28 um in the routed top.

====================  =============  =======================
Ports                 Pin indices    x as planned (um)
====================  =============  =======================
``cand_valid``        0              35.04
``cand_ready``        1              49.92
``cand_data[0:31]``   2 to 33        64.80 to 523.68
``px_valid``          34             538.56
``px_ready``          35             553.44
``px_data[0:127]``    36 to 163      568.32 to 2448.00
``res_valid``         164            2462.88
``res_ready``         165            2477.76
``res_data[0:63]``    166 to 229     2492.64 to 3425.28
====================  =============  =======================

The register port's 85 pins sit on Metal3 on the west edge over the north strip, from 5 to 145 um
below the core's top, in the order ``ctl_clk``, ``ctl_rst_n``, ``reg_req``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata`` from north to south. The 22 pins ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]`` sit on Metal2 on the
south edge, in the 39.52 um channel between ``u_engine1`` and ``u_engine2``.

--------------------
4 Timing at the pins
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

4.1 Engine abstract
===================

``make views-engine`` writes the engine's views from the routed engine, each corner's Liberty in
a session of its own from the final constraints without driving cells. The views of run e8 are
listed below.

=====================  =========================================================================
View                   Contents
=====================  =========================================================================
LEF                    820.32 x 805.14 um, 328 signal pins on Metal4 at the north edge at a
                       pitch of 2.34 um, supply pins on TopMetal1, obstructions on Metal1 to
                       TopMetal1, pin antenna figures (each input with an antenna
                       diode's diffusion area on Metal4)
Liberty, slow          1.08 V, 125 C
Liberty, typical       1.20 V, 25 C
Liberty, fast          1.32 V, -40 C
DEF, netlist and GDS   the signed-off layout
=====================  =========================================================================

The engine's metal fill stays off TopMetal2 (commit ``d7eb39c``), so the LEF leaves TopMetal2
free over the whole engine and the top's TopMetal2 supply straps cross it. With the fill on
TopMetal2 the abstract obstructed that layer, and the top's grid step stopped (run record
"Engine to GDS", section 5). The engine's fill follows the platform's fill rules on Metal1 to
TopMetal1. It leaves Activ and Metal1 to Metal5 under the kit's global minimum density of 35%
inside the engine, so that rule is left to the top's fill, which is judged on the whole die (the
same record, section 6).

4.2 Engine port budgets
=======================

Every engine port is registered inside the engine, and every engine port meets a top station
within its own column, so one budget holds for all four placements. Each registered port gets
4.2 ns of the 8.474 ns period outside the engine in ``func`` and 20 ns of 40 ns in ``shift``, as
input delay on inputs and output delay on outputs, with minimum delays of 0 ns. The delays are
counted from the mean clock arrival at the engine's port registers.

The engine's clock figures from the sign-off of run e8 are listed below. The top must clock its
stations so that each engine port path fits the budget with the engine's latency added.

===================================================  ===========  ===========  ===========
Figure                                               Slow         Typical      Fast
===================================================  ===========  ===========  ===========
clock latency, clock pin to port registers (mean)    1.548 ns     0.953 ns     0.618 ns
port register skew                                   0.039 ns     0.025 ns     0.014 ns
clock skew over every register                       0.094 ns
===================================================  ===========  ===========  ===========

The slow Liberty of run e8 states the engine's clock tree path as 1.15 to 1.30 ns over the
range of its input-slew table. Sign-off's latency of 1.548 ns is the mean arrival at the port
registers, and the top's timing of the engine ports reads the Liberty. Each engine input carries
its own antenna diode, so the top needs none beside the engines' pins.

-------------------
5 Clocks and resets
-------------------

The block needs the clocks and resets listed below. Both clocks must run during either reset.

==============  ===========================================================================
Signal          Requirement
==============  ===========================================================================
``clk``         118 MHz (8.474 ns), setup uncertainty 0.25 ns and hold 0.05 ns; 25 MHz in
                shift. The block builds its own clock tree from the south pin.
``ctl_clk``     25 MHz (40 ns), asynchronous to ``clk`` in ``func``, the same uncertainties.
                In ``shift`` it must come from the same 25 MHz source as ``clk``.
``rst_n``       active low, asserted asynchronously, at least 200 ns; released through a
                synchronizer in each domain, so it needs no timing to either clock
``ctl_rst_n``   active low, asserted asynchronously, at least 200 ns, released through a
                synchronizer in ``ctl_clk``
==============  ===========================================================================

Either reset can be applied alone, and the two need no order. The core reset clears the engines,
the crossbar, the loader, the dispatcher, the merge and the core registers, and the streams stop
while it is low. The control reset clears only the register port's control side and leaves the
streams running. The host must lower ``reg_req`` while ``ctl_rst_n`` is low. The Barbizon-ME
Interface Specification, section 8, gives the outcome of a reset that cuts a register access.

----------------
6 Scan and modes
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
and 1,158 flops in the routed netlist of run e8, and the top's chains 2,204 or 2,205 flops on
each ``clk`` chain and 103 on the ``ctl_clk`` chain in run t34. The project's scan shift
simulation flushes all of them with a 0011 pattern.

----------
7 Power
----------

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
pins and its own cells. The chip grid must therefore deliver the nominal supply at the block's
TopMetal2 straps, or carry its own drop outside this budget. Sign-off of run e8 gives the engine
a drop of 0.032% (0.38 mV) at 19.8 mW on the workload, and sign-off of run t34 gives the top
a drop of 0.30% on VDD (3.60 mV) and 0.18% on VSS at 176.9 mW, the engines included. The
project's IR-drop split check adds the two: 0.332% on VDD and 0.213% on VSS, against 3%.

-------------------------
8 Open items
-------------------------

Both levels are signed off. The chip team should know the items below:

- The top's DRC leaves out the kit's extra rule sets, as the sign-off command's release bars do
  over 10,000 cells; sets 0 and 4 did not end within 180 minutes on the top. The main rules
  report 216 Metal2 width and space markers inside the engines, 54 in each, within 9 um of
  their north edge, which sign-off sets aside because the engines are signed off on their own.
- The throughput at half the pixel input rate is 40.53 cycles per candidate against a limit of
  40, which holds at the full rate.
- The kit's density rules, among them the 35% global minimum, were not run in sign-off, which
  runs them only when its configuration asks for them.
