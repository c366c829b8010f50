First routed layouts and the schedule trim
==========================================

The back end runs from a placed database to GDS and the hand-off views in 5
to 7 minutes on 8 threads, most of it in the clock tree stage. We routed two
placements of the same RTL: one of 34,488 cells and the current one of 34,890
cells. This record covers the routed stages and the sign-off checks run on
them.

Routing
-------

The global route leaves edges over the adjusted capacity (859 tracks on 282
edges, then 493 on 319), in the slot bank channel next to the column gap.
The router reported free tracks on every one of them and did not stop, and
with the adjustments at 0 it reports no overflow, so the route stage goes on
and only records the figure. Both detailed routes closed with no marker.
Antenna repair after the global route found nothing, and the detailed router
added about 230 jumpers and 2 diodes.

Schedule drift
--------------

The tree stage measures the schedule on placement estimates. On the first
routed layout (an earlier placement of 37,106 cells) the loop_capture offsets
spread more than twice as wide once the leaf wires were routed, and the SRAM
pins moved up to 30 ps earlier. A global route predicts the spread, the
placement estimate does not.

=====================  ===============  ===============  =================  =================
Parasitics             sram_clock slow  sram_clock fast  loop_capture slow  loop_capture fast
=====================  ===============  ===============  =================  =================
placement estimate     -0.40 to -0.39   -0.17 to -0.13   0.28 to 0.38       0.12 to 0.21
global route estimate  -0.45 to -0.32   -0.20 to -0.08   0.15 to 0.42       0.10 to 0.17
extracted              -0.43 to -0.38   -0.18 to -0.15   0.15 to 0.41       0.09 to 0.16
=====================  ===============  ===============  =================  =================

The finish stage therefore reads the extracted wires and tries the other
sizes of each schedule cell that lies more than 0.10 ns from the plan. A
swap keeps the cell's nets and their parasitics, so every trial is timed on
extracted wires. The swapped cells and the hold buffers that follow are
placed and routed as an ECO.

Sign-off checks
---------------

We ran ``signoff`` with ``--only slack,electrical,clocks`` after each change
below, and once with ``--only placement,macros,grid,antenna,routing``. The
findings and what the flow now does about them:

============================  ================================  ====================================
Sign-off finding              Figure                            Fix
============================  ================================  ====================================
fanout of clock leaf buffers  9 to 11 on 6 pins (8 allowed)     no schedule cell on a full node
scan_clk port buffer          none                              buffer in front of the muxes
hold in shift mode            -0.46 ns, up to 38 endpoints      pclk tree delayed to the core's mean
output hold in shift mode     -0.19 ns, up to 34 ports          same
clock slew at typical         174 ps on 14 pins (150)           three registers a delay cell
removal in shift mode         -7 ps at two reset synchronizers  hold repair in both modes
============================  ================================  ====================================

On the placement of 34,488 cells, with the first five fixes, all eight
groups passed, with setup slack +0.829 ns and hold slack +0.041 ns. The
schedule met the plan there at both corners, with our extraction and with
``signoff``'s own parasitics (SRAM pins -0.33 to -0.26 ns at slow and -0.13
to -0.11 ns at fast, loop_capture 0.27 to 0.40 ns and 0.11 to 0.17 ns).

Current placement
-----------------

======  =========  =========  =========  ============  =============  =======  ===========================
Stage   Setup WNS  Setup TNS  Hold WNS   Hold buffers  Over adjusted  Router   Schedule
        slow (ns)  slow (ns)  fast (ns)  (% of area)   capacity       markers
======  =========  =========  =========  ============  =============  =======  ===========================
place   +0.324     0                                   154 on 120
cts     +0.568     0          +0.100     429 (0.86)                            loop_capture +0.41 at slow
route   +0.471     0          +0.056     798 (1.38)    493 on 319     0        loop_capture +0.09 at fast
finish  +0.596     0          +0.104     852 (1.45)                   0        loop_capture +0.099 at fast
======  =========  =========  =========  ============  =============  =======  ===========================

Setup is at slow with 5% derates and hold at fast, on placement estimates
up to cts and on extracted wires in the route and finish rows. Hold in shift
mode is +0.099 ns at fast after the finish stage, from -0.025 ns before it.
On this layout all eight ``signoff`` groups named above pass, with setup
slack +0.377 ns and hold slack +0.069 ns on its own extraction.

The SRAM pins meet the plan (-0.35 to -0.32 ns at slow, -0.15 to -0.13 ns at
fast). Two loop_capture registers, ``u_parity.p_sum_q[50]`` and
``u_parity.p_sum_q[53]``, lie 0.099 ns after the mean at fast, 1 ps short of
the window, with 0.37 ns at slow. Their leaf arrives early at fast against
slow, and every delay cell grows about 2.3 times from fast to slow, so a
resize alone cannot move fast without slow. Moving their delay cell to
another node is left open.

Not run: the DRC and LVS decks, power and IR drop, and equivalence of the
routed netlist.
