Metal-only change: CONTROL.hit_disable
======================================

The change of release 1.2 is made by ``make eco-layout`` on the routed layout of release 1.1 (DEF sha256
30db0b1f...), and judged by ``make eco-signoff``, which runs the sign-off command on
signoff/sector_cache_hit_disable.toml and the project's checks on the changed layout. The runs below were made in the
project's home while the script was written; the figures of the release come from the clean checkout recorded in
runs/signoff_release_1_2.rst. The ECO stage takes 13 to 16 s at 8 threads, its detailed route under a second.

First layout
------------

The first script took each gate's nearest free spare and the flop's nearest leaf with room. It claimed 29 spares,
routed 69 touched nets with 0 router markers and 0 antenna faults, and the equivalence proof and the sign-off's
frozen, equiv, slack, electrical, DRC and LVS checks passed. Two faults showed:

* The flop's leaf, ``clknet_leaf_31__00681_``, had one sink and stood 188 um away. The flop saw the edge at
  1.456 ns at slow, 0.34 ns ahead of the unscheduled mean of 1.792 ns, and the unscheduled skew rose from 0.291 to
  0.493 ns at slow (0.196 to 0.277 at fast). The limit of 0.6 ns still held.
* The decode ran between clusters with hops of 240 to 430 um, and left the read data register
  ``u_registers.read_data_q[0]`` 0.335 ns of setup slack at slow in the sign-off, the second worst path of the
  block, with a slew of 1.30 ns on one net.

::

    clock: clknet_leaf_31__00681_, 1 sinks, driver 187.9 um away
    PASS clk_core_skew_slow: 5141 unscheduled flops, skew 0.493 ns (limit 0.6)

Fixes
-----

* The flop now takes a leaf of the core tree, with no clock gate or schedule cell above it and at most six sinks,
  whose sinks see the edge within 30 ps of the unscheduled mean at slow. No leaf near the first flop qualified,
  so the script tries the free flops outwards from the flop's aim. It took ``spare_c43_flop0`` on
  ``clknet_leaf_56__00681_``, whose five sinks lie 14 ps from the mean.
* After the nearest choice, each gate moves to another free spare of its kind, or swaps with a gate of its kind,
  while that shortens the patch's wires. Two passes took them from 10,233 to 8,293 um.

::

    clock: clknet_leaf_56__00681_, 5 sinks 0.014 ns from the unscheduled mean at slow, driver 142.3 um from the flop
    claims: patch wires 10233 um after the nearest choice, 8293 um after 2 passes

Sign-off of the fixed layout in the home: every check passed but record, which wants the first recorded run. The
project's checks passed except the clock schedule, whose loop_capture margin at fast is 22 ps (23 ps on release 1.1).

===================================  ==============  ================  ==============
Figure                               Release 1.1     First layout      Fixed layout
===================================  ==============  ================  ==============
setup slack, slow (sign-off)         +0.318 ns       +0.318 ns         +0.318 ns
read_data_q[0] setup, slow           2.029 ns        0.335 ns          1.706 ns
owner-match D setup, slow            3.76 to 4.41    2.79 to 3.19      2.86 to 3.49
hit_disable flop D setup / hold      none            0.637 ns (flow)   2.411 / 1.612 ns (slow)
hold slack, fast (sign-off)          +0.109 ns       +0.109 ns         +0.110 ns
unscheduled skew, slow / fast        0.291 / 0.196   0.493 / 0.277     0.291 / 0.196
loop_capture margin, slow / fast     28 / 23 ps      25 / 22 ps        27 / 22 ps
sram_clock margin, slow / fast       47 / 43 ps      47 / 43 ps        47 / 43 ps
power (typical, workload)            55.14 mW        55.16 mW          55.16 mW
static drop VDD / VSS                0.068 / 0.047%  0.068 / 0.047%    0.068 / 0.047%
nets changed (frozen check)          none            83                83
===================================  ==============  ================  ==============

The pin slacks come from the sign-off run's own database, parasitics and constraints, timed again at those pins.
The first layout's row comes from its sign-off and from the flow's own timing where marked.

What failed on the way
----------------------

* The first edit stopped with ODB-0370 on the dont_touch mark of the spare gates. The script lifts the mark for
  the edit and puts it back on the claimed gates.
* The bench of release 1.1 failed on the patched RTL in its registers run, because 0x01C was its unused address
  (``APB read 0x01c: 0x00000001, expected 0x00000000``). The bench patch moves that address and models CONTROL.
* A trial with the router's layers cut to Metal2 to Metal4, to leave Metal5 and Via4 unchanged, ended with 4,459
  router violations and no parasitics (RCX-0577, 1,196 faults of the layout): the router treats the old Metal5 wires
  as faults. The change routes on Metal2 to Metal5, and the frozen check found changes on Metal1 to Metal5 and
  Via1 to Via4, and none on Cont, TopVia1 and TopMetal1.
* The frozen table first named the first layout's flop under except, and failed the fixed layout until it named
  ``spare_c43_flop0``.
* One sign-off run of the change was started while another still used its folder and stopped at once; its checks
  after that read the other run's parasitics and were thrown away.
* The project's equivalence proof of the 1.1 netlist against the patched RTL ended INCONCLUSIVE (exit 2) and
  failed the target, as it must. The proof of the changed netlist passed in 11 s.

Not run here: the kit's extra DRC rules in the home (they run in the clean checkout, runs/signoff_release_1_2.rst),
and an ATPG of either netlist.
