Column gap of the SRAM banks
============================

The first placement of the 29,655-cell netlist used the plan's 100 um gap
between the two columns of each bank. Its global route overflowed by 5,921
tracks on 1,719 gcell edges, nearly all of it vertical and inside the slot
bank's gap.

Vertical wires cannot cross an SRAM, because the macros block Metal1 to
Metal4 and Metal5 runs horizontally. Everything between a bank channel and
the middle band therefore passes the gap or the outer ends of the channel.
At 200 um the gap still carried about 520 wires across the lower slot row, on
436 tracks of adjusted capacity, so we widened it to 280 um.

The first run also reported -0.914 ns on a path through a scan lockup latch. The lockup
exceptions in the constraints name the latches, which do not exist when the
constraints are first read, so ``place.tcl`` now reads them again after
stitching. The worst functional path of that run was -0.274 ns, from the slot
3 SRAM output to ``u_slot_bank.read_q[3][30]``.

We then tried soft blockages in the inner mouths of the slot channel and a
sweep of the placement density. The blockages gained nothing and were
removed. A density of 0.62 was kept, as the best balance of slack against
overflow on this netlist.

=====================  ========  ========  ==================  ==========
Run                    WNS (ns)  TNS (ns)  Overflow (tracks)   Cell area
                                           on gcell edges      (um2)
=====================  ========  ========  ==================  ==========
gap 100, density 0.62  -0.914    -3.613    5,921 on 1,719      617,752
gap 200                -0.644    -16.372   3,034 on 951        615,503
gap 280                -0.169    -0.901    400 on 253          613,108
gap 280, mouths        -0.295    -2.287    423 on 320          616,925
gap 280, density 0.55  -0.455    -10.110   99 on 74            617,896
gap 280, density 0.58  -0.190    -0.642    454 on 341          not kept
gap 280, density 0.65  -0.019    -0.041    966 on 525          not kept
=====================  ========  ========  ==================  ==========

Slacks are at the slow corner with ideal clocks, 5% derates and 0.25 ns of
uncertainty. The overflow is against the adjusted capacity of the global
router (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), and the router
reported free tracks on every overflowing edge. Each setting was placed once,
so differences of about 0.1 ns are within the spread of one placement. Hold
and routing were not run.
