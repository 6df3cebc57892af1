.. ------------------------------------------------------------------
.. engine_route.rst
.. Engine routed to GDS and signed off, runs e2 to e6
.. ------------------------------------------------------------------

==========================================
Run record: engine to GDS, runs e2 to e6
==========================================

1. Flow
=======

``make route-engine`` takes the engine from its latest synthesis through
floorplan, placement with scan stitching, clock tree, global route,
detailed route with antenna repair, filler cells, an ECO on extracted
wires, metal fill, the final report and the GDS merge. Each stage keeps
its database in ``build/route/me_engine/flow/results``, and a stage runs
again only when its scripts, its part of ``flow/me_engine/config.mk`` or
an earlier stage change. Detailed routing starts only when global route
leaves zero overflow and a setup slack above -0.15 ns
(``scripts/judge_global_route.py``). ``make views-engine`` then writes
the LEF abstract and one Liberty file per corner, each in a session of
its own, from the final SDC without its driving cells. All runs used 6
threads. The whole flow takes about one minute.

The sign-off runs were ``signoff run signoff/me_engine.toml --out
build/signoff/RUN -j 6``, the last one with ``--record``.

2. Results
==========

The figures of each run are listed below. Flow figures are the slow
corner's setup and the fast corner's hold on extracted wires, from
``flow/common/report.tcl``. Sign-off figures are its own, on the same
layout.

.. list-table:: Engine runs
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Flow WNS / hold (ns)
     - Sign-off WNS / hold (ns)
     - Sign-off verdict
   * - e2
     - ``8cdbdbb``
     - first routed run
     - +1.222 / +0.095
     - +1.234 / +0.087
     - FAIL: electrical, mutants, record
   * - e3
     - ``85f676c``
     - scan output buffers, IR sources
     - +1.576 / +0.097
     - +1.582 / +0.088 (quick)
     - electrical, slack, clocks, power and ir pass
   * - e4
     - ``c40bf30``
     - new RTL
     - +1.042 / +0.092
     - +0.968 / +0.096
     - FAIL: electrical, rtl
   * - e5
     - ``5a1ec36``
     - kit's memory Liberty
     - +1.637 / +0.083
     - +1.613 / +0.079
     - PASS
   * - e6
     - ``5a1ec36``
     - no metal fill on TopMetal2
     - +1.638 / +0.082
     - +1.613 / +0.079
     - PASS

Every run had zero global-route overflow, zero router violations and
zero DRC markers where DRC ran. The engine holds about 15,300 cells and
269,500 um2 of cell area after the tree and repairs (63.7% of the core
with the memory, counted by the flow; sign-off counts 78.4% over its
smaller core).

3. Decisions
============

3.1 Memory clock
----------------

The first tree left the memory clock behind the registers that take its
read data, which the clock-tree step stops on::

    [INFO FLW-0972] cts: u_ref_queue.u_memory.u_macro clock at 1.165 ns,
      its 64 data registers from 0.521 ns
    [ERROR FLW-0973] cts: the memory clock arrives after its data registers' clock

The memory's clock pin is now held out of the tree
(``flow/me_engine/cts_pre.tcl``) and hung on the clock port's own net
after it (``flow/me_engine/cts.tcl``), which is checked at both corners
before and after repair. In e5 the memory clock arrives at 0.425 ns
against 1.405 ns at its data registers. The tree is built with a skew
bound of 0.2 ns. Sign-off reads a clock skew of 0.10 to 0.12 ns and a
port skew of 0.06 ns.

3.2 Scan outputs
----------------

Sign-off of e2 failed one item::

    FAIL  electrical   18 of 19 items passed
      fail port_buffers: 2 ports meet logic with no buffer or pad between:
      scan_out[0], scan_out[1]

The RTL ties ``scan_out`` low, so the flow buffered no such port, and the
stitch joined each chain's last flop to its port. The stitch now adds a
buffer beside such a pin (``flow/common/scan_stitch.tcl``), and
electrical passed in e3.

3.3 IR-drop sources
-------------------

e2 fed the supplies over all 99 TopMetal1 pin shapes. From e3 on, the
engine is fed only at the 192 VDD and 204 VSS points where the top's
TopMetal2 straps cross the engine's TopMetal1 straps, as placed in the
top floorplan.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Run
     - Sources
     - Power (mW)
     - Worst drop
   * - e2
     - TopMetal1 pins
     - 20.1
     - 0.040% (0.48 mV)
   * - e4
     - TopMetal2 crossings
     - 19.3
     - 0.029% (0.34 mV)

Both lie far under the engine's 1.5%.

3.4 Memory read data load
-------------------------

e4 failed one pin at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over;
      worst u_ref_queue.u_memory.u_macro/A_DOUT[16] 66.12 fF (at most 64)

The flow had read the memory from the platform's copy of its Liberty,
which states the read data limit as ``"6.4e-14"`` in pF units. The
flow's timer took that for next to nothing, so repair reported all 64
read data pins as violations and gave up on them. The kit's own Liberty
states 0.064 pF. With it (e5) the ECO found nothing to repair::

    [INFO FLW-0981] eco before: setup 1.647 ns (tns 0.000), hold 0.081 ns,
      slew 0, capacitance 0, fanout 0
    [INFO FLW-0982] eco: nothing to repair

3.5 Moving RTL
--------------

The engine's RTL changed three times during these runs. e4's rtl check
failed because the RTL was changed (``5a1ec36``) after its synthesis, so
the netlist no longer matched the sources. e5 was synthesized from
``5a1ec36`` and its rtl check passed.

3.6 ECO rounds
--------------

No run missed timing after routing, so the ECO was tried on a scratch
copy of e5's routed database (under ``/tmp``, not in the repository)
whose constraints had the clock at 6.6 ns. One round took setup from
-0.227 ns to -0.059 ns and rerouted 1,110 nets with no router
violation left. The ECO now repeats its round while a check fails and
setup still gains, up to ``ECO_ROUNDS`` (3)::

    [INFO FLW-0981] eco before: setup -0.227 ns (tns -3.603), hold 0.081 ns, ...
    [INFO FLW-0983] eco round 1: 1110 nets routed again
    [INFO FLW-0981] eco after round 1: setup -0.059 ns (tns -0.134), hold 0.100 ns, ...
    [INFO FLW-0981] eco after round 2: setup -0.047 ns (tns -0.099), hold 0.100 ns, ...
    [INFO FLW-0981] eco after round 3: setup -0.035 ns (tns -0.069), hold 0.100 ns, ...

On e5 itself the ECO finds nothing to repair, and the final DEF is the
same as the signed-off one.

4. Sign-off of e5
=================

The whole sign-off of e5 (``build/signoff/me_engine-e5-full``) ended
with ``SIGNOFF PASS me_engine: 28 passed``, with frozen, rebuilt, levels,
goals and faults not applicable, and its figures were written to
``runs/signoff.csv`` for the record check. The main figures are listed
below.

.. list-table:: Sign-off figures of e5
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (func)
     - +1.613 ns
   * - Hold slack, fast corner (func)
     - +0.079 ns
   * - Clock latency / skew / port skew
     - 1.219 / 0.102 / 0.055 ns
   * - Clock slew at register pins (typical)
     - 50 ps
   * - Power on the workload
     - 19.3 mW
   * - Static IR drop (VDD), at the TopMetal2 crossings
     - 0.033% (0.40 mV)
   * - Router violations / DRC markers
     - 0 / 0
   * - Cell area / wire length
     - 269,555 um2 / 626,850 um

The same layout, with its views written again after two script changes
that left the final DEF unchanged, was signed off once more by ``make
signoff-engine``: ``SIGNOFF PASS me_engine: 29 passed``, the record check
now among them.

Its metal fill still stood on TopMetal2, where the top's supply straps
cross the engine, and the abstract then obstructed that layer over the
whole block. Run e6 is e5 with the fill kept off TopMetal2
(``flow/me_engine/fill.tcl``). Its timing, power and IR figures equal
e5's, and both ``build/signoff/me_engine-e6-full`` and ``make
signoff-engine`` (``build/signoff/me_engine``) gave ``SIGNOFF PASS
me_engine: 29 passed``. The views in ``build/place/me_engine/views`` are
e6's.

The mutants check, which failed in e2 at 24 of 30 (80%), passed in e4
and e5 on the testbench as it then stood.

5. Run e6: TopMetal2 left free
===============================

The LEF abstract of e5 obstructed TopMetal2 over the whole engine,
because the platform's fill rules put 5,394 fill shapes on that layer
and the abstract writer obstructs every layer that holds a shape. The
top's supply straps run on TopMetal2 across the engines, so its grid
step stopped with PDN-0006 on those views. Run e6 is the same layout
with the fill stage started again from the routed database: the hook
``flow/me_engine/fill.tcl`` writes the platform's rules without the
layers in ``FILL_FREE_LAYERS`` (TopMetal2) through
``flow/common/fill_rules.py`` and then runs the ECO as before, which
again found nothing to repair::

    [INFO FLW-0985] fill rules for Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; none for TopMetal2
    [INFO FLW-0981] eco before: setup 1.647 ns (tns 0.000), hold 0.081 ns, slew 0, capacitance 0, fanout 0

The table below compares the views of e5 and e6.

.. list-table:: Views of e5 and e6
   :header-rows: 1

   * - Figure
     - e5
     - e6
   * - TopMetal2 shapes in the final DEF
     - 5,394 fill
     - none
   * - Layers obstructed in the LEF
     - Metal1 to TopMetal2
     - Metal1 to TopMetal1
   * - Setup / hold, flow (ns)
     - +1.637 / +0.083
     - +1.638 / +0.082

The whole sign-off of e6 (``signoff run signoff/me_engine.toml --out
build/signoff/me_engine-e6-full -j 4``) ended with ``SIGNOFF PASS
me_engine: 29 passed`` in 11 minutes, with setup +1.613 ns, hold
+0.079 ns, a static drop of 0.033% (0.40 mV), 19.3 mW, zero router
violations and a clean DRC, so the figures of e5 stand.

6. Not checked
==============

The ECO's setup repair was seen only on the 6.6 ns scratch copy, which
was not signed off. The LEF abstract of e6 carries the pins' antenna figures,
which the top's router reads, but nothing inside the engine checks a
top wire against them beyond the top's own antenna check. The views were
not compared with a flat timing run of the top. The DRC of every run left
out the density rules, since ``[decks] density`` is not set for the
partition. A trial with it set (``--only drc`` on e5, from a scratch
copy of the configuration) failed the kit's global minimum of 35% on
Activ and on Metal1 to Metal5::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'

The flow's metal fill follows the platform's fill rules, which add no
Activ and leave the metals under that minimum. Global density is judged
on the whole die, so it is left to the top's fill.

The layout picture is ``img/me_engine_route.png`` (e4, drawn by
``flow/common/picture.tcl``).
