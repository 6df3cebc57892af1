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
     - ``+test=workload`` at ``px_valid`` 100% and 50% across a block-row change
     - Open. Full rate gives 40.00 cycles per candidate, within the limit of 40. Half rate gives
       40.53, over it, because the eight reference slots limit the loader's lead at a block-row
       change. Both figures are unchanged in the sign-off of run e6.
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
     - Closed. The assertion never fires in the eleven runs.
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
     - Open. Run t19 leaves 3 tracks of overflow, with Metal3 and Metal5 at most 65% at every
       column boundary and setup +0.834 ns at global route. Run t34 leaves 2 single tracks at
       global route, which detailed routing clears with zero router violations, and its
       sign-off finds no overflow, router violation or timing miss in the channel.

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
