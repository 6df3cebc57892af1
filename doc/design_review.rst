.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------

==========================
Barbizon-ME Design Review
==========================

-----------------
1 Faults found
-----------------

The design review of the plan worked concrete cases through it and recomputed its budgets, by
reading and arithmetic only, before any design work. Every fault was shown with a failing case and
fixed in the plan, and the Barbizon-ME Motion Estimator Specification carries the fixed version.
Fault 13 is a change of the architecture that the top's global routes forced after the plan was
fixed, and it is kept with the same fields. The faults are listed below with the test or run that
covers each one and its status. The testbench results are those of the sign-off of engine run e6,
which runs all eleven testbench runs on the frozen RTL (commit ``5a1ec36``) and on both netlists,
and every one passes.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 20 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A 16-pixel candidate row was assumed to lie in two adjacent words. At dx = +3 it covers
       window columns 91 to 106, which are words 11, 12 and 13, and one pair read cannot return
       them. Every dx that is not a multiple of 8 fails the same way.
     - high
     - A read covers 8 consecutive pixels, which always lie in one even and one odd word. A row
       takes two reads at 8 lanes and four at 4, and each read carries an address for each bank.
     - Model test ``test_read_mapping`` (every residue mod 8, odd first word at the slot 23 to 0
       wrap), ``+test=residues``
     - Closed. Both pass.
   * - 2
     - A score in signed Q1.15 cannot hold +1.0. An exact match, a brightness offset or a positive
       scaling of the reference scores exactly 1.0, which wraps to -1.0 and loses the compare.
     - high
     - The score has 14 fraction bits and is clamped to -16384 to +16384. The biased reciprocal
       square root makes these cases score exactly +16384, and C = 255 - R exactly -16384.
     - Model test ``test_exact_scores``, ``+test=scores`` (C = R, R + 20, 2R + 3, 255 - R, and
       clamped candidates for the tie rule)
     - Closed. Both pass.
   * - 3
     - With strips on the 16-column block grid a window touches 13 strips. At dx = +81 to +88 on
       the first block of a row the engine reads a strip that is not yet written, or one that the
       loader is rewriting.
     - high
     - Strips start at column X-88+16k, 8 columns off the block grid, so every window is exactly
       12 strips.
     - ``+test=residues`` (dx = -88, -81, +81, +88 on a row's first block and in steady state
       with the loader at full lead), model test ``test_window_bounds``, RTL assertion that every
       read stays in its window
     - Closed. All pass, and the assertion never fires.
   * - 4
     - A reference buffer of four beats drains four beats per frame, and the in-order pixel
       stream holds window beats behind a block's reference beats. That takes about 229 of 241
       cycles per block at full input rate and exceeds the block period at 50%.
     - medium
     - The loader stages a whole reference block of 16 beats. The stream order per block is
       fixed as reference beats, then strips.
     - ``+test=workload`` at ``px_valid`` 100% and 50% across a block-row change, and
       ``make half-rate`` over seeds 1 to 10,000
     - Open. Full rate gives 40.00 cycles per candidate, within the limit of 40. Half rate gives
       40.35 to 40.82 over seeds 1 to 10,000, over it, because the eight reference slots limit
       the loader's lead at a block-row change, and other patterns can lose more frames.
       ``make half-rate`` fails a seed of the set above 40.82.
   * - 5
     - In shift mode the reset synchronizer flops sit in the chains. A 0 shifted into a second
       stage clears every flop of its domain, the chains included.
     - high
     - ``test_mode`` (1 in shift, by case analysis) makes each reset synchronizer pass its raw
       reset pin.
     - Scan shift simulation of every chain with a 0011 flush pattern, which fails with
       ``test_mode`` at 0 and passes at 1 (``make own-signoff`` and ``make own-bad-cases``)
     - Closed for the engine. Both chains of the routed engine (1,157 and 1,158 flops) flush
       every bit at its cycle with ``test_mode`` at 1, and 8 bits of each chain go wrong at 0.
       Open at the top, where the check has not been run on the routed top (run t29).
   * - 6
     - One tag covered both banks of a pair, so a return from one bank one cycle late, or a
       whole phase late, still matched, and the latency run could pass without six cycles from
       every bank.
     - medium
     - Each bank's half carries its own valid bit and tag (bank number and request phase). The
       engine checks both halves and counts returns and mismatches per bank.
     - ``+test=latency`` (all 32 bank and engine combinations, window words holding their own
       bank number and address), RTL assertion per half
     - Closed. 768 returns from every bank at every engine, no mismatch.
   * - 7
     - A core reset a few ns after the core raises the acknowledge of an open register read
       leaves a pulse shorter than a control period. The host sees an acknowledge during the
       reset, or the access silently repeats.
     - medium
     - Toggle handshake, with the core reset state synchronized into ``ctl_clk``. An access waits
       while the core is in reset, and one open at the reset is closed with read data 0 and a
       sticky abort bit.
     - ``+test=core_reset`` (``rst_n`` in each ``clk`` cycle of an open read and an open write),
       the register-port testbench's sweeps
     - Closed. Both pass.
   * - 8
     - About 610 crossbar wires and 220 other bus wires cross the middle of a 220 um channel in
       one cycle, against 1,046 Metal3 and Metal5 tracks, 707 after the router's usual reduction.
     - high
     - The channel is 300 um high, the long returns run on Metal5 over both bank rows,
       repeaters stand only in the channel and few Metal5 power stripes cross the banks.
     - Flow run: global route of the top floorplan with the engine abstracts, with no overflow
       and at most 80% use of Metal3 and Metal5 at every column boundary
     - Superseded by fault 13. The 300 um channel overflowed by 1,941 tracks (run t4). In run
       t19 the 440 um channel leaves 3 tracks with Metal3 and Metal5 at most 65% at every
       column boundary, so the use target is met and zero overflow is not.
   * - 9
     - About 400 engine pins must cross the south bank row, which blocks Metal1 to Metal4, with
       no channel between it and the engines. About 470 tracks serve them, and 400 on the
       platform's TopMetal1 grid.
     - high
     - A 40 um pin-escape channel, TopMetal1 at the kit's 3.28 um pitch, no separate
       reference-write port and one statistics header per block bring the engine to 328 pins,
       about 70% of the tracks.
     - The same global route, with at most 80% use in the bank-row and gap tiles, and no opens
       in sign-off routing
     - Open. In run t19 Metal4 in the worst south gap is at 65.0% and TopMetal1 over the worst
       south bank at 63.4%, both within 80%. Run t29 routes the top with zero router
       violations, and three engine inputs still break the antenna rule in its sign-off.
   * - 10
     - The top's grid had only horizontal layers. Metal1 rails 3.78 um apart cannot each meet a
       TopMetal2 strap, so most rails float.
     - high
     - Vertical TopMetal1 straps in the channel and the north strip join the Metal1 rails to
       TopMetal2.
     - Flow run: power grid check on each net of the top, and static IR drop of the routed top
       at most 1.5%
     - Partly closed. ``check_power_grid`` passes on both nets of both levels (runs e1, t1 to
       t19, and the grid check of run e6's sign-off). The straps stand ten pairs a column, 4 um wide, because two pairs gave a
       drop of 10.75% in the flow's estimate (run t16) and ten give 1.10% (run t17). Sign-off's
       static drop of the routed engine is 0.033% (run e6). Sign-off's IR-drop check of the top
       has not been run.
   * - 11
     - If the first engine synthesis comes in about 15% over its estimate, the nearest-size rule
       picks 4 lanes, and the locked throughput limit of 40 cycles then fails.
     - medium
     - The limit is 256/LANES + 8 cycles and is locked again if ``LANES`` changes.
     - Flow run: cell count of the first engine synthesis at 8 lanes without synthesis buffers,
       and ``+test=workload``
     - Closed. 12,026 cells at 8 lanes lie nearer 15,000 than 9,632 at 4 lanes, so ``LANES``
       stays 8 and the limit stays 40, which the workload run meets.
   * - 12
     - The reference queue is read in step with returning data, so its free cycles are not the
       gap. Reference writes offered in the gap meet only 4 or 5 free cycles per frame.
     - medium
     - Reference words ride the engine's return bus in its idle cycles, and the engine times
       its reference reads so that these are exactly the queue's free cycles.
     - RTL assertion that a reference write never meets a reference read, and
       ``+test=workload`` with full reference traffic
     - Closed. The assertion never fires in the testbench runs.
   * - 13
     - The crossbar channel of 300 um did not route. Every bank data register feeds all four
       return stations, so about 1,150 wires cross each column boundary, against 714 tracks on
       each of Metal3 and Metal5, of which the via stacks of the TopMetal1 straps that fault
       10 needs take about a sixth. Run t4 overflowed by 1,941 tracks.
     - high
     - The crossbar channel is 440 um high (die 3,460.32 x 1,880.80 um), with placement regions
       that hold each engine's stations over its crossbar pins and the bank data registers at
       the bank pin edges.
     - Global route of run t19 (runs t4 to t19 in the run record "Top global route closure"),
       and the top's routed run t34 with its sign-off (run record "Both levels to sign-off")
     - Closed. Run t34 left 2 single tracks at global route, both in gcells under a
       channel strap, whose full-width via stacks closed eight Metal2 tracks on every rail.
       With two cuts a layer in those stacks, run t35 routed with no overflow. On the engine
       views with the new port budgets, runs t38, t42 and t43 leave one Metal3 track beside a
       channel strap. Joining each channel rail to every other strap cleared it (runs t40 and
       t41) but raised the top's IR drop to 1.57%, over its 1.5%, so it was taken out (run
       record "Release closure", section 2). Closed in release 1.1: with the engines on their
       own clock branch, runs t44 to t48 route globally with no overflow (run record "Engine
       clock branch and port budgets", section 5).

The rows below review the changes made after the plan was fixed: the crossbar channel of 440 um
with the die of 3,460.32 x 1,880.80 um, the engine outline of 211 rows (820.32 x 805.14 um),
both resets held at 1 in ``shift`` with ``test_mode`` passing the raw reset pins, the antenna
diodes at the engine inputs and beside the top's gates on engine outputs, and the top's clock
buffers joining their sinks' regions with the result clock gate moved up the tree. The cases
were worked on the routed top of run t34 and the engine of run e8, read only: their DEF, netlists
and sign-off reports, and a timer run at the slow corner on the top's sign-off database and
parasitics. Timing is given at the slow corner, and a port's outside time is counted from the
mean clock arrival at the engine's port registers (the engine's clock pin plus its latency of
1.548 ns).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 20 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - The engine port budget of 4.2 ns outside the engine does not hold on the top's side.
       One dispatcher register per bit drives all four engines, so ``cand_data[23]`` reaches
       ``u_engine3`` 5.69 ns after its port clock, through four ``sg13g2_buf_1`` stages of
       about 1 ns each. ``xb_phase`` arrives at 4.86 ns, ``sts_sel`` at 4.99 ns and
       ``cand_kind`` at 4.35 ns. On outputs the top's logic after ``sts_data`` needs 6.77 ns
       (status select into ``core_rdata``), after ``rreq_valid`` 6.52 ns (the bank select of
       every pair) and after ``res_valid`` 4.85 ns. Flat timing passes only because the engine
       uses at most 1.14 ns of its 4.27 ns on these outputs. An engine re-implemented within
       its own budget would miss flat timing by up to 2.57 ns.
     - high
     - The shared ports are budgeted by group for the farthest placement: 6.4 ns outside for
       ``cand_*``, 5.8 ns for ``xb_phase``, ``sts_sel`` and ``cfg_engine_id``, 6.8 ns for
       ``rreq_valid`` and ``sts_data``, 5.4 ns for ``rst_n``, 5.0 ns for ``res_valid`` and
       ``scan_in``, and 4.2 ns for the rest. The engine's constraints and sign-off
       configuration carry them, and the integration notes list them.
     - The engine's sign-off with the new budgets, and the table of every port's margin in
       each placement from the flat timing of the routed top (``make timing-tables``), which
       fails on a port without a budget
     - Closed in release 1.1. Every port of the four placements is within its budget in run
       t34 (smallest margin +0.299 ns) and in run t48 (+0.531 ns, ``rreq_valid`` out of
       ``u_engine0``), and the engine signs off against the new budgets (run e9). In run t43
       the ECO's split of one trunk net clocked ``u_engine0`` and ``u_engine1`` 0.21 ns after
       the other two, and nine port paths exceeded their budgets by up to 0.750 ns. Since
       run t44 the engines have their own clock branch, and since run t47 the top is laid
       out against a view of the engine that holds each port to its budget (run record
       "Engine clock branch and port budgets"). The budgets themselves are unchanged.
   * - 15
     - With ``rst_n`` and ``ctl_rst_n`` at 1 and ``test_mode`` at 1 through the whole scan
       test, no clear is ever asserted, so a reset tree stuck at its inactive 1 cannot be
       detected. The top has 8,374 clear pins and 1,760 buffers on the core reset tree, 49
       clear pins on the control tree, and 69 gate inputs and one flop input that read the
       synchronized core reset as data. Each engine has 2,313 clear pins, 409 buffers and 39
       such gate inputs. Together that is about 24,700 of 678,000 uncollapsed stuck-at faults
       (3.6%). The path from the second stage of each of the 7 reset synchronizers through its
       bypass is never selected, so its faults are not observed either. The raw-pin path
       through the bypass to every clear is timed in neither mode, because ``func`` holds
       ``test_mode`` at 0 and ``shift`` holds both pins at 1.
     - medium
     - The scan shift check now ends with a reset capture per reset. The chains are loaded with
       the opposite of every flop's reset value, the reset is pulsed low for 40 ns with both
       clocks stopped, ``scan_en`` at 0 and the other reset at 1, and the unload must show the
       reset value on every flop of that reset's tree and the loaded value on every other flop.
       The trees are traced in the netlist from each clear pin through buffers and the
       synchronizers' bypass with ``test_mode`` at 1. On engine run e8 the capture checks 2,315
       flops on ``rst_n`` (1,157 and 1,158 per chain). On top run t34 it checks 17,639 flops on
       ``rst_n`` (2,204 or 2,205 in each of chains 0 to 7, 3 in chain 8) and 51 on
       ``ctl_rst_n`` (all in chain 8), and 49 flops lie on no tree (the register port's held
       write flag, address and data, which no reset clears). Every flop reads as expected. The
       trees are taken from the netlist under test, so a clear pin tied high in that netlist
       itself would show only as one more flop on no tree. The raw pins are still not timed
       through the bypass, because the ``shift`` constraints hold both resets at 1 by case
       analysis, so the path from each reset pin through the bypass to the clears is timed in
       neither mode. The specification's section 8.3 describes the reset capture, and the
       synchronizer outputs remain covered only by the functional reset tests.
     - Scan shift simulation with a reset capture per reset (``make own-scan-engine`` and
       ``make own-scan-top``), which fails on a reset with no flop on its tree. Its bad case
       (``make own-scan-bad-case``) simulates an engine copy with the clear pin of
       ``u_best.best_dx[0]`` tied high against the trees of the routed engine, and fails on
       that flop alone.
     - Partly closed. The reset capture passes at both levels. Recovery and removal of the raw
       reset pins in ``shift`` are not timed.
   * - 16
     - The clock buffers join their sinks' region over three passes, from the leaves up, but
       the result gate's subtree has four levels. Its root inverter ``clkbuf_0__00985_`` stays
       at (2,767.7, 1,474.2) in the crossbar channel, 355 um south of the gate and 230 um below
       the merge region, while the gate's clock pin moved to ``clknet_6_4_0_clk``, whose driver
       stands 333 um west and 408 um south of the gate. That net now has 817 um of wire. The
       gate's output slew is 0.509 ns (0.303 ns typical), against 0.07 to 0.10 ns at the bank
       and return station gates, and the 64 ``res_data`` registers are still the latest port
       registers, 0.327 ns after the mean with 0.5 ns allowed. No limit is broken (3 loads on
       the moved net against the fanout limit of 8, and slews under 2.507 ns).
     - low
     - None kept. Run t36 repeated the join until a pass joined no buffer (five passes) and put
       a repeater where the tree had put each buffer that moved over 200 um. The result gate's
       branch then came 0.86 ns late, its move took back 0.81 ns, and port skew reached
       0.88 ns against 0.5 ns, so both were taken out again in run t40. The three passes stay,
       and no limit is broken.
     - Sign-off's clock, slew and capacitance checks of the routed top, and the ECO's stop on
       any capacitance or slew miss left on the routed database
     - Closed in release 1.2. The designed distribution (section 3 below) gives the north
       strip its own driver at the centre of its registers, and the result gate hangs on a trunk
       net with delay buffers chosen for its registers' arrival. In run t59 the latest port
       register in ``func`` lies 0.065 ns from the mean at the slow corner, no clock net is over
       its capacitance limit, and the ECO splits none. The three joining passes stay for the
       tree builder's own buffers, and no flow check lists buffers outside their sinks' region.
   * - 17
     - Sign-off's IR-drop run takes every TopMetal2 strap as an ideal source over its whole
       length, so its drop of 0.30% (3.60 mV) leaves out the straps' own drop. No layer lies above
       TopMetal2, so the chip grid can join the straps only at the west and east edges. With run
       t34's instance powers taken to the nearest strap, a 10 um strap at 0.0145 ohm/sq fed from
       both ends drops up to 5.75 mV near x = 1,635 um (the strap at y = 1,300.24 um, 7.43 mA)
       and 3.1 mV over the engine row. The total of at most 9.35 mV (0.78%) stays within the
       top's 18 mV, but the integration notes ask the chip grid for the nominal supply along the
       straps, which it cannot deliver.
     - low
     - The top's sign-off feeds each strap only at its two ends, and the integration notes ask
       the chip grid for the nominal supply there.
     - IR-drop run of the routed top fed at the strap ends, against 1.5%
     - Closed. The top drops 0.97% (11.65 mV) on run t35's layout, 1.04% in run t43 and 1.03%
       in run t48, and the IR-drop split of both levels stays within 3%.

The cases below were worked through the same changes and held.

=============================  ================================================================
Case                           Figures from runs t34 and e8
=============================  ================================================================
channel tracks                 1,098 to 1,184 nets cross the column boundaries in the
                               channel, and 1,217 the middle of column 1. A strap's via stacks
                               take 3 Metal5 tracks and 1 Metal3 track at every second rail,
                               leaving 877 and 991 of 1,048.
                               At the strap pair between engines 1 and 2 the crossing uses
                               71.2% of Metal5 and 58.7% of Metal3.
TopMetal1 over the banks       at most 146 signal wires over a south bank and 178 over a north
                               bank, of 239 tracks (74%)
TopMetal2 spacing and density  61 straps 10 um wide, 20 um apart (TM2.bR asks 5 um), 33% density
die and engine outline         30.24 + 805.14 + 40 + 191.34 + 439.86 + 191.34 + 150.50 + 32.38
                               = 1,880.80 um. The engine is 211 rows (797.58 um) by 814.56 um
                               of core, and 244,340 + 93,181 um2 over 649,676 um2 is 52.0%.
antenna diode load             1.12 fF per diode, within each engine input's 7.6 fF, and one
                               diode beside each of 539 top gates on engine outputs. Return
                               inputs arrive 1.10 to 1.31 ns after the port clock.
engine long wires              engine setup +1.123 ns, whose worst path is in the
                               normalization. The top's worst path, bank 6 to return station
                               0, keeps +0.229 ns.
moved gate hold and fanout     hold into ``res_data`` +0.28 ns at slow, and sign-off's worst
                               hold is +0.073 ns at fast
``rst_n`` noise                The flow warns of a 0.72 VDD swing. ``rst_n`` runs 851 um on
                               Metal4 beside ``scan_in[0]`` at 1.245 um pitch, with 112 fF
                               in total. The coupling is at most about 19 fF, under 15% of
                               VDD even with the net undriven.
=============================  ================================================================

------------------------------
2 Register-port cases
------------------------------

A second review, of the register port, found the two cases below. They are design requirements
of ``me_reg_port``, and the Barbizon-ME Interface Specification, section 8.2, states the outcome
of every reset that cuts an access.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 18 18

   * - No.
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - A core reset alone clears the core's acknowledge toggle. If the toggles then match, the
       control side takes a write as done that never happened. A request toggle still flipped
       after the reset looks to the core like a new request, and an old write is done again.
     - The control side accepts an acknowledge only if the core reset state stays clear for the
       capture cycle and the two after it. The core reset clears the request toggle through its
       own synchronizer in ``ctl_clk``, and the core takes requests only once both toggles are 0.
     - Register-port testbench sweeps of ``rst_n`` and of both resets over every ``clk`` cycle
       of an open access, ``+test=core_reset``, ``+test=reset_sweep``
     - Fixed in the design. All pass.
   * - 2
     - A control reset alone changes the held write flag, address and data while the core is
       capturing them, so the core writes a mixture of old and new address or data.
     - The held write flag, address and data have no control reset and load only while no
       request is outstanding. The request toggle flips one cycle after the load, from a single
       flop, and the control reset leaves it alone.
     - Register-port testbench sweeps of ``ctl_rst_n`` and of both resets over every ``clk``
       cycle of an open access, ``+test=ctl_reset``, ``+test=reset_sweep``
     - Fixed in the design. All pass.

------------------------------
3 Clock distribution
------------------------------

Release 1.2 replaces the top's clock tree by a distribution designed from the floorplan
(Barbizon-ME Motion Estimator Specification, section 8.1). The plan (the floorplan facts, the
levels of the distribution, the tree builder's part, the balance, the bank SRAMs' advance, the
engines' branch and the targets) was reviewed by reading and arithmetic only, at both corners and
in ``shift``, with the flow's clock wire estimate. The review ran while the first runs of the plan
(t49 to t53) were being made, not before them, so runs t54 to t57 carry its fixes. The faults shown are listed
below with their fixes and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 16 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The root drives both trunk drivers over at least 1,940 um of wire, 313 fF at the slow
       corner against the cells' limit of 300 fF, so the ECO would buffer one side of the net
       and clock that half of the die late, as in release 1.0.
     - high
     - Two root buffers beside the root, each driving one side's 1,060 um net
     - The ECO's count of split clock nets, and sign-off's capacitance check
     - Fixed. Run t54 showed the case (the ECO split the root's net). From run t55 on the root
       has its two buffers, and in run t59 the ECO splits no clock net.
   * - 2
     - With the platform's clock wire (2.49 ohm/um), the engines' branch after any trunk net
       takes 2.07 ns plus the view's 1.000 ns, so the engines would land 0.4 to 0.9 ns after the
       top's registers, the output margins of ``rreq_valid`` and the input hold of ``rret_``
       would go negative, and port skew would reach 0.4 to 0.9 ns.
     - high
     - The engines' branch is one of the trim's groups, with its registers behind the view's
       insertion delay, and its root is chosen on a net that fits its load
     - The project's clock check (engines' means within 0.05 ns of each other), the port
       budget tables (``make timing-tables``) and sign-off's port skew
     - Not met in the built design. The routed trunk is far faster than the estimate (0.5 ohm/um
       read from run t54). In run t59 the engines' registers come 0.07 ns after the top's at the
       slow corner, every port is within its budget, and port skew is 0.118 ns at most.
   * - 3
     - A gate that moves to the trunk lands up to 0.23 ns early at the slow corner, which alone
       uses up the spread target, takes that much from the return cycle, and leaves the write
       hold into ``A_DIN`` 0.12 ns short.
     - high
     - A moved gate takes delay buffers like a region driver, chosen for its registers' mean
     - The project's clock check (spread over the top's registers), sign-off's hold
     - Fixed. In run t59 the two moved gates of the merge (96 registers) lie within the top's
       spread of 0.214 ns, and sign-off's hold is +0.120 ns.
   * - 4
     - One delay buffer costs 0.13 to 0.22 ns, so a group between 15 and 149 ps early has no
       end state within the 15 ps window, and the balance has no stopping rule.
     - medium
     - Buffers of five sizes, chosen one at a time, and the trim on the routed extraction
       changes one buffer's size, adds or removes one, aims at 70% of the distance, and stops
       after six rounds or within 20 ps
     - The trim's log (``6_1_fill.log``, messages FLW-0921 to FLW-0926)
     - Fixed. In run t59 every group ends within 23 ps of the target at the trim's last
       extraction.
   * - 5
     - A load hung on the earliest net delays the group that set the target, the target then
       moves, and nothing bounds the loop. A load 917 um from the west driver takes its net to
       306 fF.
     - medium
     - The target is the latest mean that a group reaches on its earliest allowed net, so no
       group lies later by construction. Groups take taps on the column drivers' and feeders'
       nets only, each move is checked for fanout and capacitance, and the trim is bounded.
     - The ECO's count of split clock nets, sign-off's capacitance and fanout checks
     - Fixed. Run t55 still let groups onto the west and east nets, which the ECO then split;
       from run t56 on only column and feeder nets take groups.
   * - 6
     - A column driver's net with four region drivers, moved gates and two SRAM clock pins
       reaches 11 loads and about 340 fF. A bank band's free registers and its data gate in one
       region leave the gate 0.8 ns late.
     - medium
     - A feeder per column takes the north strip's and the north bank's drivers, each bank's
       data gate has a driver of its own and its free registers join the channel, and every
       move is checked for fanout and capacitance
     - The ECO's count of split clock nets, sign-off's capacitance check, the project's clock
       check (SRAM advance)
     - Fixed. Run t56 split a column driver's net in the ECO, and run t57 added the feeders. In
       run t59 no clock net is split and each SRAM's advance is within 0.05 ns of the plan.


------------------------------
4 The 133 MHz grade
------------------------------

Release 1.3 adds a 133 MHz grade of both levels on the same outlines (Barbizon-ME Motion Estimator
Specification, section 13). Its plan, that is the long-haul repeaters of the request and return
buses, the SRAM clock advance at 7.5 ns, the engine's port budgets, the north edge and the clock
figures, was reviewed from the specification, the floorplan scripts, the long-haul script and the
kit's Liberty, by reading and arithmetic only, with every stage of the six-cycle read worked at
both corners and in ``shift``. The review ran after runs t61 to t63, so runs t64 to t68 carry its
fixes. The faults shown are listed below with their fixes and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 16 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Four of the six groups that fail at 7.5 ns (the crossbar phase fan-out, ``px_ready``, the
       merge's reset recovery, the normalization) have no fix in the plan, and the flow still
       estimates long nets with the platform's 0.086 fF/um on Metal5 against 0.19 to 0.21 fF/um
       extracted, which is how the return bus got its minimum-size cells.
     - high
     - The grade's flow estimates Metal3, Metal5 and unrouted nets with the extracted
       capacitance, in the flow's loads and in the placement repair. The engine is synthesized
       and laid out for 7.5 ns.
     - Sign-off's slack and the flat timing check of the grade
     - Fixed. Engine run e11 signs off at 7.5 ns, and in run t68 the crossbar phase, ``px_ready``
       and reset recovery paths meet sign-off's setup (+0.519 ns overall).
   * - 2
     - The specification said every north port needs about 1.5 ns, while ``px_ready`` missed by
       0.538 ns at 7.5 ns in run t59.
     - high
     - The miss is the one-cycle path inside the loader into the ``px_ready`` register, whose
       output is the port, not the port's own path. The specification says so, and the repair at
       7.5 ns with the extracted wire estimates closes it.
     - Sign-off's slack
     - Fixed. Run t63 reads +0.211 ns on that path, and run t68 meets every path.
   * - 3
     - The engine's budgets leave out the setup uncertainty: the broadcast inputs leave the
       engine 1.15 ns and the status outputs 1.05 ns, not the 1.4 and 1.3 ns stated.
     - medium
     - The budgets stay at 6.1 and 6.2 ns, which the engine meets at 7.5 ns with its own
       constraints, and the specification gives the figures after the uncertainty.
     - The engine's sign-off (slack with the port budgets) and the generated port tables
     - Fixed in the text. Engine run e11 meets every budget at its sign-off.
   * - 4
     - Trunk rows dealt over the middle of the channel fall inside the station and queue bands,
       whose regions keep other cells out, so about 1,000 repeaters would be moved to the band
       edges and stack there.
     - medium
     - Trunk rows only over the heights that no region takes, and 60 um from the channel's
       edges
     - The global route's overflow and the clock check
     - Fixed in run t64. Run t66 showed that rows beside the bank bands slowed the engines'
       clock branch, hence the 60 um from run t67 on.
   * - 5
     - The script picks nets by the driver's name with no completeness check, a register behind
       a synthesis buffer is missed, and 75 request nets is no multiple of four.
     - medium
     - The script traces back through buffers and inverters, reports the nets by bank and
       station, and stops unless every bank has the same number. Station 1's early return-busy
       bit has loads in one column only, which makes 75.
     - The script's report (``FLW-0989``)
     - Fixed. In run t68 every bank has 69 nets, and the stations 19, 18, 19 and 19.
   * - 6
     - The register drives the rise to the trunk row and its column's loads, 0.10 to 0.16 pF,
       which takes 0.77 to 1.0 ns, and the plan's table left out the stub to the loads and the
       SRAM pins' setup of up to 0.56 ns, so the request stage keeps about 0.5 ns, not 2 ns.
     - low
     - The first repeater of each chain stands beside the register, the first stretch counts
       the rise to the trunk, and the specification's table and the advance's upper bound are
       corrected
     - Sign-off's slack and the crossbar report of each stage
     - Fixed in run t64. In run t68 the request stage keeps over 2 ns at the flow's timing.
   * - 7
     - The grade keeps the 118 MHz grade's global-route floor of -0.42 ns, 5% of 8.474 ns, and
       2.1 ns on the functional scan ports, a quarter of 8.474 ns.
     - low
     - A floor of -0.375 ns and 1.9 ns on those ports in the grade's settings and constraints
     - The global-route gate and sign-off's port timing
     - Fixed from run t64 on.

------------------------------
5 Power recovery
------------------------------

Release 1.4 recovers power at the top of both grades (Barbizon-ME Motion Estimator
Specification, sections 11.3 and 11.4). The recovery plan, that is the reference staging store,
the sizing of the clock tree's cells, the memories' enables, the clock gating and the long-haul
repeaters, was reviewed from the specification, the power breakdown, the changed RTL and flow
scripts and the kit's Liberty, by reading and arithmetic only. The clock distribution was worked
through at both corners and in ``shift``, and every memory enable at reset, at a window refill
and where a read and a window write meet on one bank. The review ran after runs t69 to t88, so
the runs from t90 on carry its fixes. The faults shown are listed below with their fixes and the
runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 16 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The balance padded gates that came out early only after the drivers were balanced, and the
       trim then timed a padded gate both as a group and inside its region's group. A region of
       140 free registers and 140 behind a gate 0.3 ns early would set the trim's target 0.137 ns
       later over five rounds, which would take the insertion delay to about 2.93 ns.
     - high
     - An early gate is padded against its region's free registers before the drivers are
       balanced, and a gate that is a trim group leaves its region's group, so that no register
       counts twice.
     - The clock check of both grades (spread and insertion delay)
     - Fixed from run t90 on. The release layouts meet the spread and the insertion delay (section 11.5 of the specification).
   * - 2
     - The store of the first version loads every beat from the loader's input register, whose
       value changes with every accepted beat, window beats too, so 2,048 data pins switch at
       0.43 of the cycles (about 1.1 mW), and its 32-to-1 read select (about 0.5 mW) was not
       counted.
     - medium
     - The store shifts in at its tail on a reference beat only, so 128 data pins follow the
       input register, and the saving is taken from the sign-off runs.
     - Sign-off's power of both grades
     - Fixed in the second version of the store (runs t90 on).
   * - 3
     - The plan's two clock steps counted the staging gate's tree twice, and gave no 133 MHz
       figure, which the reviewer's own figures put at 11.1 to 11.35 mW against 11.3 mW.
     - medium
     - The specification gives each step's figure from runs that carry both steps, in both grades.
     - Sign-off's clock power of both grades
     - Fixed in the text, with both grades' figures from the release runs.
   * - 4
     - "Fewer and smaller delay cells" had no measure, and padding early gates adds delay cells
       on ungated nets.
     - medium
     - The balance sizes the leaves before it pads, so each sized group needs less padding; an early gate's pads are counted in the delay-buffer tier.
     - The delay-buffer tier of the power breakdown
     - Open: the delay buffers do not fall, since the leaves of ``sg13g2_buf_8`` are slower and the balance pads every group to the latest one (section 11.5).
   * - 5
     - The builder's trees hold 1,603 cells where the fanout limit needs about 1,200, which the
       plan's case for keeping the levels did not explain.
     - medium
     - Counted from the layout of run t59: 1,157 leaves and 446 cells above them, 89 of which drive
       one load. The extra cells balance gated branches against free ones and bridge long wires.
       The levels stay, since the clock check's spread leaves no room for unbalanced branches.
     - The breakdown's tier table
     - Fixed in the text.
   * - 6
     - A driver per large gate, which the release asks for, was missing from the plan.
     - low
     - A clock gate of 1,024 registers or more gets a region driver of its own, fed from the west
       or east driver, so that the staging store's deep tree is balanced by its own delay
       buffers and no longer makes its channel region the latest.
     - The clock check of both grades
     - Fixed from run t103 on, fed from the west or east driver from run t107 on.
   * - 7
     - The long-haul repeaters were kept at ``sg13g2_buf_4`` for the 133 MHz grade's setup slack,
       but the long-haul stages keep 2.55 and 2.73 ns, and ``sg13g2_buf_2`` costs about 0.15 ns a
       stretch.
     - medium
     - Every stretch of the 133 MHz grade takes ``sg13g2_buf_2``. The grade met its power target
       without it, but its cell area target was missed by 281 um2 (run t116), and the smaller
       repeaters give back 21,669 um2.
     - Flat timing of the 133 MHz grade and the repeaters' group in the breakdown
     - Fixed from run t120 on (specification, section 11.4).
   * - 8
     - The long-haul script leaves a scan chain's hop to another column to the placement repair,
       and its comment said the hop is timed in ``shift`` only, while ``func`` times the chains
       too.
     - low
     - The comment says that the placement repair buffers the hop, and cites run t81.
     - Flat timing of the 133 MHz grade in ``func``
     - Fixed from run t83 on.
   * - 9
     - Both SRAM wrappers drive ``A_REN`` with the inverse of the write, so the read enable is high
       in every idle cycle, which the Liberty charges 0.354 pJ (512x64) and 0.310 pJ (256x64) a
       clock: 0.057 and 0.019 mW in all.
     - low
     - None. The 256x64 wrapper stands in the hardened engine, and 0.08 mW does not pay for a
       change of both levels' RTL and the engine's layout.
     - None
     - Open, listed in the specification's open items.

------------------------------
6 Tie rule ECO
------------------------------

Release 1.5 changes the tie rule of the best candidate as an ECO on release 1.4's routed databases
(Barbizon-ME Motion Estimator Specification, section 4.5, and Barbizon-ME Interface Specification,
sections 3.3 and 3.5). The ECO was reviewed from the RTL patch, the engine's added term and its
bindings, the merge's planner and its plans, the layout change scripts, the make targets, the
generator of the ECO sign-off configurations, and the tie cases of the patched model and testbench,
by reading and with small models kept outside the project. The models were a cycle model of the
patched engine compare (120,170 blocks), a model of the two-stage merge (200,000 blocks with random
dealing over the engines), the gate enable of the best registers in both grades' ECO engine netlists
against the frozen enable, and the merge's synthesized added cells spliced into both grades' frozen
top netlists. Each model was seen to fail on the old rule or on a wrong binding. The build holds no
merge plan for the 133 MHz grade yet, so the planner was run on that grade's frozen top netlist and
its three modules were synthesized outside the build for the simulation. No layout, design synthesis
or sign-off was run. Figures of the layout change come from the first attempts of the stage, which
are not yet in the run table.

The cases below were worked through the ECO and held.

=============================  ================================================================
Case                           Outcome
=============================  ================================================================
block closes with a tied       When ``block_done`` and ``score_valid`` meet, the frozen term
score in the engine            already opens the best registers' gate, so the score starts the
                               next block and the tie term adds nothing. The cycle model, with
                               a close in 15% of the cycles, gives the rule on every block, and
                               misses 13,451 blocks without the tie term and 2,601 with a
                               less-or-equal length compare. With one score per 40-cycle frame
                               the meeting may never occur in the design, and no testbench run
                               is shown to reach it.
engine without a candidate     A count of 0 clears ``found`` before any compare, so the zero
                               fields (score 0, length 0) never beat a found candidate of score
                               0 at a length above 0. Two empty engines give a pair with
                               ``found`` at 0 and zero fields. The ECO's tie select needs both
                               candidates found.
tie of engine 0 and engine 3   Sequence numbers are unique within a block, so the rule orders
                               the found candidates strictly, and the pair stage followed by the
                               final pick gives the block's best wherever it lies. The merge
                               model and the spliced netlists agree.
clamp limits and -128          (88, 32) and (-88, -32) are 120 long, the field value -128
                               counts 128 and (-128, -128) counts 256, which fits 9 bits. The
                               negation of 0x80 is 0x80, 128 as an 8-bit unsigned value, so no
                               magnitude wraps. The RTL, the added logic, the patched model and
                               the patched testbench use the same definition, and section 4.5
                               of the specification gives the widths, the range and the value
                               of \|-128\| correctly.
equal scores and lengths       Within an engine a strictly shorter vector replaces the best, so
                               the earlier candidate stays. Across engines the unchanged number
                               compare decides.
engine term at the clock gate  The gate's enable becomes ``take | !rst_n`` OR'd with
                               ``score_valid & equal & shorter``, which is the patched
                               ``take | !rst_n``. In the built ECO engine netlists of both
                               grades the net at the gate's enable equals the frozen enable OR'd
                               with the tie term on 25,600 patterns each. The term alone opens
                               the gate in 1,726 and 1,656 of them.
merge planner's nets           At 118 MHz the matches are the same for five seeds and already
                               with 64 patterns. The spliced netlists of both grades give the
                               rule at every pair and result register input on 12,800 random
                               patterns and 12,800 directed ones (scores 0, +16384, -16384
                               and 0x8000, fields at the clamp limits, -128, 0x7F and 0x81,
                               counts 0 with zero fields), and the spliced nets reach no other
                               register. The
                               planner's own check rejects the two wrong splice sets of the
                               118 MHz grade (109 register inputs differ).
frozen table                   No new cell is a register or connects to a clock net. Clock nets
                               and start cells are kept untouched and the start cells are held
                               in place while the new cells are legalized. The only clock-tree
                               cell touched is the best registers' clock gate, at its enable.
                               Fillers are removed and placed again, and an earlier attempt of
                               the engine stage passed all six kept items with 0 changes.
                               Placement regions are dropped, and release 1.4's DEFs of both
                               levels hold none either. Metal fill is laid again over the whole
                               die, which the table does not keep.
=============================  ================================================================

The faults found are listed below with their fixes and what covers them. The status of each is
its state at release 1.5, after the sign-off runs of the ECO layouts (engine runs e12 and e13,
top runs t121 and t122).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 16 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The top's added logic alone nearly fills the bound of 2% rerouted nets. The three merge
       modules hold 536 cells in both grades (175, 189 and 172 at 118 MHz, 199, 174 and 163 at
       133 MHz), each with a net of its own. The stage also reroutes in full the nets that the
       logic reads and splices, which at 118 MHz are 146 register outputs, 6 existing compares
       and 4 spliced nets. The first attempt at 118 MHz routed 707 nets again before any timing
       repair and 1,059 after it, against a bound of 769, and ended 0.042 ns short of setup
       after eight rounds.
     - high
     - None within the bound. Six ways of making the change were tried at the top, and the miss
       stands in ``signoff/pending`` with its figures and attempts. The tops' configurations
       record the figure without a bound.
     - Sign-off's rerouted-net figure of both ECO tops
     - Missed: 1,118 nets against 769 (run t121) and 1,327 against 854 (run t122). The engines
       stay within theirs (278 and 284 against 309 and 312).
   * - 2
     - The merge's added logic is synthesized for area and misses its own budget of 2.0 ns by
       0.45 to 0.52 ns at the slow corner. The ECO's make file says that it stays near 2 ns,
       and its target does not stop on the miss. Repair can then act only on the new cells and
       nets, and the first attempt at 118 MHz stayed 0.015 to 0.056 ns short of setup from
       round 5 to round 8.
     - medium
     - The ECO's make file now says that the engine's term is built for area against 2 ns, that
       the merge's terms are built for speed against 1.5 ns at 118 MHz and for area against
       2 ns at 133 MHz, and why, and it names the report that gives what each build reached
       (``wns.rpt`` of each module under ``build/eco/logic``). The synthesis does not stop on a
       miss, since the period only steers it and the layout change repairs the real paths.
     - ``wns.rpt`` of each build (-0.70 to -0.76 ns at 1.5 ns, -0.43 to -0.56 ns at 2 ns), and
       sign-off's slack check of runs t121 and t122
     - Fixed in the text. The tops meet setup at sign-off, by +0.162 ns (t121) and +0.410 ns
       (t122).
   * - 3
     - The 118 MHz ECO top's sign-off configuration gives the engine macro no report path, so
       its levels check looks for the engine's run among release 1.4's sign-off runs, whose
       GDS and RTL differ, and fails. The 133 MHz configuration has the path only because the
       frozen 133 MHz configuration names one, which ``eco/configs.py`` rewrites.
     - medium
     - ``eco/configs.py`` writes the ECO engine run's report path into the engine macro of
       both ECO tops.
     - ``python3 eco/configs.py --check`` and the levels check of the 118 MHz ECO top
     - Fixed. ``eco/configs.py`` writes the ECO engine's report path into the configurations
       of both ECO tops (``signoff/me_top_eco.toml``, ``signoff/me_top_133_eco.toml``), and the
       levels checks of runs t121 and t122 pass on the reports of runs e12 and e13.
   * - 4
     - The planner's check forces each spliced net to the new rule's ideal value. It never
       evaluates the generated modules or the reused nets (equal scores, found, take), and it
       compares only the pair registers and result bits 0 to 31, not every load of a spliced
       net. A reused net that agrees with its function only on the drawn patterns, or a
       spliced net with a load elsewhere, would first show in sign-off's equivalence check,
       after the whole layout stage.
     - medium
     - The check splices the synthesized added cells into the netlist, reads the reused nets,
       compares every register input in the fan-out of the spliced nets, and adds directed
       patterns at the clamp limits, -128 and counts of 0.
     - Sign-off's equivalence check of both ECO tops, which proves every output and register of
       runs t121 and t122 against the synthesized patched RTL (run record "Tie rule ECO")
     - Open. The planner's own check is unchanged, so a wrong splice would still show only in
       sign-off, after the layout change.
   * - 5
     - Section 4.5 of the specification refers the ECO databases to a section 14, and the
       specification ends at section 13. What the ECO changes, its frozen table, its targets
       and its figures are not in the specification.
     - medium
     - The specification gets the ECO's section, and section 4.5 cites it.
     - Reading of the specification
     - Fixed by section 14 of the specification.
   * - 6
     - The layout change's own end check compares the place and cell of each start cell that
       is still present. A removed start cell or a changed orientation passes it, and the check
       has not been seen to fail on a bad input.
     - low
     - The check also compares the start's cell names and orientations with the final ones,
       and a bad case that moves one start cell shows it failing.
     - Sign-off's placement item of the frozen check, which judges the same
     - Fixed in ``flow/eco/eco_change.tcl``, whose end check now also counts missing start cells
       and compares orientations. No bad case was run for it, so it has not been seen to fail.
       The frozen check keeps the placement with 0 changes in all four ECO runs.
   * - 7
     - The testbench table of the specification (section 12.1) describes the committed
       testbench only. It still lists equal scores at different vectors under
       ``+test=scores`` without saying which rule it checks, and the patched testbench's tie
       cases (a repeating picture, blocks without variance, the clamp limits, high
       sequence-number bits and the engine-port blocks 13 and 14) are not given.
     - low
     - The table gives the patched testbench's tie cases and which build each testbench runs
       on.
     - Reading of the specification
     - Fixed in section 12.1 of the specification.
