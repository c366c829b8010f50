Floorplan of the compact derivative
===================================

The derivative's outline is fixed at 369 rows by 4,069 sites, a die of 1,973.28 by 1,417.50 um (specification,
section Compact derivative). We placed the patched netlist (28,568 cells) on it in two arrangements and in several
forms of the better one, each with the derivative's whole placement stage: scan flops, clock gates, spare cells,
port buffers and two setup repairs. Each run is ``make compact-place``, with ``COMPACT_STUDY`` naming the settings
of ``compact/study`` where one was used. Slack is at the slow corner with ideal clocks, 5% derates and 0.25 ns of
uncertainty, as the SDC sets them. The overflow is the global route's usage over the adjusted capacity (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15); in every run the router reported free tracks on every such edge, so no run had
a true overflow. Wire length is the global route's.

The first placement of the two-column arrangement, with no corridors and each slot pair sharing one channel,
exceeded the adjusted capacity by 10,029 tracks. The congestion map showed three places:

* about 50 wires running north over the 10 um strip between the parity column and the die edge, between the
  parity channels and the west band, where ingress sits;
* about 250 over the strip beside the slot column, joining the south slot channel to the east band: 376 nets,
  among them 77 slot read words, 49 ingress write data bits and the parity snapshots;
* the mouths of the slot channels into the logic column.

Corridors of 30 um west and 60 um east gave the wires a path and took the overflow to 3,852 tracks. The directory,
which stood one halo in from the east edge, then closed the corridor beside the east band, so its east edge was put
on the slot column's (3,515). Turning the inner slot of each pair to face the east band, so that each channel serves
one slot, brought it to 2,772, and widening the east corridor to 80 um, where wires had overrun it by about 33
tracks a gcell, to 2,404. At 100 um the overflow moved into the narrower logic column and the band's mouth (3,015),
and at 140 and 200 um (with shared channels) it grew to 4,835 and 8,305, so 80 um stands.

The block's two-by-two banks on the same outline put the slot bank across the whole north edge with 384 um in its
gap. Its channels ran 784 um from their closed ends to the gap, and it exceeded the adjusted capacity by 6,619
tracks, most of it horizontally along the slot channel and in the band beside the directory.

=======================================  ======  ==================  ==========  ============  =============
Run                                      WNS     Overflow (tracks    Wire (m)    Cell area     Placed
                                         (ns)    on gcell edges)                 (um²)         utilization
=======================================  ======  ==================  ==========  ============  =============
columns, no corridors (no_corridors)     +0.426  10,029 on 4,065     3.48        623,854       69.7%
banks (banks)                            +0.335  6,619 on 2,540      3.38        627,343       69.8%
columns, corridors 30 and 60             +0.460  3,852 on 834        not taken   not taken     69.6%
columns, directory beside the corridor   +0.424  3,515 on 1,019      3.29        622,014       69.6%
  (slots_share_channel)
inner slots facing the band, 60 um       +0.415  2,772 on 918        3.19        621,392       69.6%
inner slots facing the band, 80 um       +0.408  2,404 on 1,146      3.28        622,713       69.6%
  (kept)
inner slots facing the band, 100 um      +0.413  3,015 on 1,971      3.30        not taken     69.6%
release 1.1 block, for comparison        +0.385  851 on 371          3.12        622,210       56.9%
=======================================  ======  ==================  ==========  ============  =============

A smaller outline was tried too, at 70% (355 rows by 3,914 sites, a die of 1,898.88 by 1,364.58 um, 2,591,146
um², ``make compact-gds COMPACT_STUDY=columns_70``, 8 threads). At placement it kept +0.443 ns but exceeded the
adjusted capacity by 4,955 tracks on 2,538 edges, twice the kept arrangement at 65%. We took it to the finish stage
all the same, to see where it stops:

=====================================  ==================  ==================
Figure (flow's own extraction)         65%, kept           70%
=====================================  ==================  ==================
over adjusted capacity at route        3,110 on 1,925      8,710 on 4,933
router DRC markers                     0                   0
setup WNS (slow)                       +0.290 ns           +0.398 ns
hold WNS (fast)                        +0.081 ns           +0.102 ns
hold buffers                           1,420, 2.38%        1,532, 2.49%
insertion delay at slow                2.489 ns            2.591 ns
loop_capture offsets, slow             +0.292 to +0.367    +0.266 to +0.376
loop_capture offsets, fast             +0.126 to +0.162    +0.120 to +0.177
=====================================  ==================  ==================

Every edge kept free tracks at 70% as well, and timing closed. But the loop_capture sinks nearest the window's edges
lie 20 ps inside it at fast and 24 ps at slow, under the project's 25 ps guard, before sign-off's extraction, and the
insertion delay keeps 0.11 ns against its 2.7 ns limit. The finish stage's trim stopped improving after its fifth
round at 0.131 ns from the plan: in the last round 12 schedule cells lay over its aim of 0.11 ns and only two found a
better size or node, the block's limit again (the step between the delay cells and no node within reach between). The 65% outline keeps 26 and 33 ps and 0.21 ns on the same
estimate. We keep the 65% outline, and did not sign off the 70% layout. Taking it further would mean closing the
guard there first (the fixes named in the specification's clock plan), which this release leaves open.

The pictures of the two placements are ``doc/images/sector_cache_compact_placed_columns.png`` and
``doc/images/sector_cache_compact_placed_banks.png``.

Global and detailed route
-------------------------

The kept arrangement then went through the clock tree and routing (``make compact-route``, 8 threads). At the
route stage the global route exceeded the adjusted capacity by 3,110 tracks on 1,925 edges, all with free tracks,
with a setup WNS of +0.463 ns at slow and a hold WNS of -0.094 ns at fast before its repair. The detailed route
ended with 0 DRC markers and 0 antenna violations, and the extracted layout kept +0.290 ns of setup and +0.053 ns of
hold. The finish stage trimmed 41 schedule cells and ended with no schedule miss, 0 DRC markers, +0.105 ns of shift
hold at fast and 1,420 hold buffers (2.38% of the cell area).

What was not done: the banks arrangement was judged at placement and its global route only, not routed. The
channel of 150 um (``channel_150``) stopped in the spare-cell placement before a fix of that step (commit b962df0)
and was not run again. The row marked "not taken" lost its figure when its folder was overwritten.
