Power estimate of the layout stages
===================================

The power-recovery release is judged against a power goal of at most 49.5 mW,
but the sign-off measures power only on the routed layout. We need a figure
beside timing at placement and after the clock tree, so that each idea can be
ranked before it is routed. ``make power-estimate`` gives one on the database
of any stage of any level.

Method
------

- The level's own bench runs the workload (seed 1) once at the level's
  period, in four states, with a VCD of the whole design.
- The dump is cut to ``sector_cache_tb.dut`` and to the span between the
  bench's ``workload_start_ns`` and ``workload_end_ns`` figures (2,786 to
  76,611 ns on release 1.4). Its names are rewritten to those of the flat
  netlist (``u_parity.stage1_valid_q``), and a table gives each bit's toggle
  density and duty.
- The router reads the stage's database, the typical Liberty of the cells and
  SRAMs and the functional constraints at the level's period. Parasitics come
  from the placement, from the global routes where the database keeps them,
  or from a SPEF given in ``ESTIMATE_SPEF``.
- The cut dump is read under the scope ``dut``, and every net that keeps an
  RTL name takes its activity from it.
- A register whose output net was renamed by a buffer still carries its RTL
  name in the cell name (``u_apb_bridge.apb_prdata_q[0]$_DFF_PP0_``). Its
  output pin, and every pin of the SRAMs and of the RTL's clock gate and mux
  cells, takes its density and duty from the table. All 5,381 registers of
  release 1.4 are matched.
- The tool propagates the activity through the logic and the clock gates and
  reports power by class, by register group and by macro.

``ESTIMATE_SPAN=run`` keeps the whole bench run from time 0 instead of the
workload, which is the span of the sign-off's figure.

The share of pins with an activity of their own is 20.8 to 21.4% on every
stage. Combinational pins never have one, because the RTL names none of them,
and they take a propagated activity. A dump of the bench's top scope in place
of the DUT gives 0.6%, and reading the dump without the router's net option
gives 7.1%, so the floor is set at 10%.

Calibration on release 1.4
--------------------------

The estimate ran on the cts, route and final databases of release 1.4 in the
project's home, and on the final database with the final SPEF. The sign-off
figures are those of its report for the same routed layout.

::

    make respin-power-estimate ESTIMATE_STAGE=cts ESTIMATE_DB=<home>/build/respin/cts/sector_cache.odb THREADS=3
    make respin-power-estimate ESTIMATE_STAGE=final ESTIMATE_DB=<home>/build/respin/final/sector_cache.odb \
        ESTIMATE_SPEF=<home>/build/respin/final/sector_cache.spef THREADS=3
    make respin-power-estimate ESTIMATE_SPAN=run ESTIMATE_STAGE=final ... THREADS=3

=======================  =====  ========  =========  =====  ==========  =============  =====  =========
Database, parasitics     Total  Internal  Switching  Clock  Sequential  Combinational  Macro  Total,
                                                                                               whole run
=======================  =====  ========  =========  =====  ==========  =============  =====  =========
final, extracted SPEF    61.21  48.94     12.26      6.86   10.55       10.15          33.65  57.11
final, global routes     60.99  48.94     12.03      7.09   10.31       9.93           33.66  56.91
route, global routes     60.92  48.90     12.01      7.08   10.31       9.88           33.66  56.85
cts, placement           60.88  48.80     12.07      6.94   10.53       9.74           33.66  56.79
place, placement         55.05  45.70     9.35       1.37   10.56       9.45           33.66  51.06
=======================  =====  ========  =========  =====  ==========  =============  =====  =========

Figures are in mW, over the workload except in the last column. The sign-off
gives 55.06 mW over the whole run.

On the same span as the sign-off, the final database with its SPEF gives
57.11 mW against 55.06 mW:

==============  =========  ========  ==========
Class (mW)      Estimate   Sign-off  Difference
==============  =========  ========  ==========
total           57.11      55.06     +3.7%
internal        45.35      46.63     -2.7%
switching       11.75      8.42      +39.6%
clock           6.76       6.69      +1.0%
sequential      10.11      13.67     -26.0%
combinational   9.62       4.08      +135.9%
macro           30.62      30.62     0.0%
==============  =========  ========  ==========

The estimate's power of each instance was compared by name with the
sign-off's table of instances, in kinds of cells that add up to its classes:

==========================  =======  =================  =================
Cells                       Count    Estimate (mW)      Sign-off (mW)
                                     internal, switch.  internal, switch.
==========================  =======  =================  =================
SRAM macros                 9        30.54, 0.08        30.54, 0.07
flops and latches           5,456    8.06, 2.05         11.62, 2.05
clock gates                 139      0.27, 0.02         0.27, 0.02
clock tree and root muxes   1,082    3.05, 3.41         3.05, 3.35
XOR and XNOR gates          2,433    2.52, 3.27         0.41, 0.54
other logic, fillers        123,837  0.92, 2.91         0.74, 2.39
==========================  =======  =================  =================

What the differences come from:

- Span. The sign-off's activity covers the whole run, reset, configuration
  and drain included. On that span the macros agree to 0.01%. The workload
  alone is busier, which puts the macros 9.9% and the total 7.2% higher. To
  read an idea against the 49.5 mW goal we use ``ESTIMATE_SPAN=run``.
- Clock. The tree, the root muxes and the clock gates agree to 1%, because
  the gated clocks take the activity of the RTL's gate cells. Before the tree
  is built the clock class holds only the gates and the ideal root nets
  (1.37 mW at placement), so placement figures must not be compared with later
  ones for the clock class.
- Sequential. The flops' switching power agrees to 0.2%, so the registers'
  own activity is right. Their internal power is 31% low. It depends on the
  activity and state of the D, scan and reset pins, which take a propagated
  activity here. On ``u_inflight.retry_q[5]``, whose output never toggles,
  a D activity of 0.236 per ns raises the flop from 2.51 to 7.29 uW, so the
  class is very sensitive to it. We did not find which pins carry the
  sign-off's extra internal power.
- Combinational. The XOR and XNOR gates of the CRC32 and the P and Q sums
  come out six times too high. Propagation treats the inputs of a gate as
  independent, and the density at the output of an XOR is close to the sum of
  the input densities, while the tree's real output changes at most once per
  cycle. Other logic is 22% high for the same reason.

For ranking ideas, the total of one stage against the same stage of another
level is what counts. From cts to the final database with its SPEF the total
moves by 0.5%, so an estimate after the clock tree reads the size of a change
that moves the clock or the macros well. A change in XOR logic will read about
six times too large.

The grade of release 2.2 shows the same pattern on its final database with
its SPEF over the whole run: 67.61 mW against the sign-off's 65.25 mW, macros
34.48 against 34.48, clock 8.83 against 8.74, sequential 13.12 against 17.28
and combinational 11.18 against 4.76.

Runtime and failure
-------------------

With three threads, the dump takes 45 to 70 s once per level and span (about
5 s of simulation, the rest to cut it), and each estimate then takes 7 to 13 s.

A dump of the bench's top scope (``ESTIMATE_SCOPE=sector_cache_tb``) on the
respin's cts database fails, although its total looks plausible::

    POWER estimate cts: total 34.69 mW (clock 6.85, sequential 7.18, combinational 6.72, macro 13.94), annotated 0.6%
    FAIL annotation: 0.6% of the pins take activity from the dump, floor 10.0%
    power-estimate: FAILED, see build/respin/power/cts.log

A stage without a database stops before the bench runs, with ``power-estimate:
no database build/respin/cts/sector_cache.odb``.

The compact derivative was not run. The sign-off command itself was not run
for this record.
