Timing study of the speed grade
===============================

Release 2.1 runs clk_core at 7.50 ns on the outline of release 2.0. Before any RTL change we timed release 2.0's
routed layout at 7.50 ns on its sign-off parasitics, and its placement, with the constraints' 5% derates and
0.25 ns of setup uncertainty (``make fast-study-2.0``, scripts/timing_study.tcl, which groups endpoints by path
class). The tables below are that script's output, cut to the columns that matter here.

Release 2.0 at 7.50 ns
----------------------

Routed, slow corner, propagated clocks: 17,133 endpoints, 275 failing. Placed, ideal clocks: 376 failing.

====================  ==================  ==================
Class                 Routed              Placed
                      (failing, worst)    (failing, worst)
====================  ==================  ==================
slot read             77, -0.419          92, -0.507
directory read        19, -0.228          23, -0.356
parity read           117, -0.411         256, -0.562
ingress other         32, -0.587          2, -0.468
lookup                1, -0.387           1, -0.319
registers and bridge  3, -0.297           1, -0.086
slot control          7, -0.206           0, +0.388
parity other          1, -0.198           0, +0.895
ingress CRC           1, -0.142           0, +0.643
ports in              13, -0.083          1, -0.168
other                 3, -0.039           0, +0.595
SRAM inputs           1, -0.014           0, +1.265
in-flight compare     0, +0.035           0, +0.651
egress                0, +0.060           0, +0.942
ports out             0, +0.754           0, +0.921
reset (recovery)      0, +0.075           0, +1.007
====================  ==================  ==================

Hold at the fast corner was clean in func (worst +0.080 ns, an APB input) and in shift, and does not depend on the
clk_core period. The routed slot read shows the cause of its class plainly::

    u_slot_bank.u_slot1.u_macro/A_DOUT[15]   6.822   8.703  (access, derated)
    max_cap10757/X (sg13g2_buf_2)            0.510   9.213  (0.173 pF of wire to the register)
    g_read[1].word_q[15]/D                   0.060   9.273
    library setup time                      -0.491          (0.56 ns slew at D)
    slack                                   -0.419

The parity read ran through an XOR and three hold buffers (0.365 ns) into ``q_sum_q``, which loop_capture clocks
late. Release 2.0 was repaired for 8.47 ns, so part of each logic class is sizing that a 7.50 ns flow repairs.

Placements of the grade
-----------------------

Each run is ``make fast-place`` with the RTL and settings named, timed by the study at slow with ideal clocks.

=========================================  =======  ========  ==========  ==========================
Run                                        WNS      Failing   Overflow    Worst class
                                           (ns)     ends      (tracks)
=========================================  =======  ========  ==========  ==========================
release 1.2 RTL, repaired at 7.50 ns       -0.472   356       2,283       parity read (256 failing)
same, capture registers at the pins        -0.244   268       2,445       parity read; slot read +0.149
parity read registers added                +0.004   0         3,872       parity read +0.004
whole patch (``fast/rtl.patch``)           +0.005   0         2,803       parity read +0.005
=========================================  =======  ========  ==========  ==========================

On the unchanged RTL the repair at 7.50 ns closed every logic class at placement but one ingress path (-0.035 ns);
the three SRAM reads stayed at -0.264 (slot), -0.472 (parity) and -0.262 ns (directory). The slot's read registers
stood up to 650 um from their pins, pulled by the three readers' multiplexers. Placing every register whose data pin
hangs on an SRAM output in front of that pin and holding it there through the timing-driven placement took the slot
reads to +0.149 ns. The parity read registers of the patch took the parity reads to +0.004 ns with ideal clocks, and
the rest of the patch took the ingress, lookup, register and egress classes to +0.137 ns or more. The whole patch
places 384 capture registers at the pins, 37,982 cells and 643,767 um² of cells, 65.6% at sizing.

Not judged here: the clock schedule's share of the reads (placement has ideal clocks), routed timing, and hold.
