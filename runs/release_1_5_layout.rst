Release 1.5 layout: three attempts at the power goal
====================================================

Release 1.5 must draw at most 49.5 mW in the sign-off's power check (release 1.4: 55.06 mW). Each attempt was built
in a folder of its own (``make lowpower-gds LOWPOWER_ATTEMPT=name`` at 6 threads, the plan in ``build/lowpower``),
judged at the clock tree by the power estimate (``make power-estimate ESTIMATE_STAGE=cts ESTIMATE_SPAN=run``) beside
its timing, and then by the sign-off's power check alone on its routed layout (``make lowpower-attempt-power``). The
estimate reads the clock and macro classes within 1% of the sign-off and the registers about a quarter low
(record Power estimate of the layout stages), so it ranks attempts rather than predicting the figure.

=====  ==========================================  ========  =========  ===========  ============  =========
Run    Change (commit)                             Estimate  Setup at   Setup after  Clock groups  Sign-off
                                                   at tree   tree (ns)  finish (ns)                power mW
=====  ==========================================  ========  =========  ===========  ============  =========
1.4    release 1.4's layout, for comparison        56.79     +0.969     +0.960       met           55.058
A      the plan: P1, G1 to G5, power recovery      53.72     +0.635     +0.546       sram_clock    50.749
       (475683b)                                                                     missed
B      A and buf_2 leaves within 60 um (f86a06a)   53.75     +0.572     +0.282       met           50.668
C      A, G6 to G9 and buf_2 leaves in the tree    51.92     +0.556     -0.028       met           48.674
       builder's span (3369056)
=====  ==========================================  ========  =========  ===========  ============  =========

The sign-off's classes (mW):

=====  ======  ==========  =============  =====  =====
Run    Clock   Sequential  Combinational  Macro  Total
=====  ======  ==========  =============  =====  =====
1.4    6.690   13.671      4.080          30.617 55.058
A      6.002   11.613      3.944          29.189 50.749
B      5.965   11.635      3.875          29.194 50.668
C      4.761   10.708      4.021          29.185 48.674
=====  ======  ==========  =============  =====  =====

Attempt A
---------

The plan of the study saved 4.31 mW: the parity macros' reads 1.43 (as foretold in the sign-off's method), the
registers 2.06 and the clock 0.69. Power recovery after the tree took setup from +0.841 to +0.635 ns, removing 161
buffers and downsizing 599 cells. The tree came out 0.2 ns later than release 1.4's at slow (unscheduled mean
1.950 ns against 1.752 ns before timing repair), because a thousand more flops sit behind a gate, and the spine
builder found no spine for the slot 1 and 3 macros nearer than 0.126 ns to the plan. After timing repair that root
stood at -0.488 ns at slow, and the finish stage's trim, which may only resize SRAM roots, left it at -0.416 ns,
outside the window's guard (the flow's extraction; sram_clock slow missed, every other group met).

Attempt B
---------

The leaf buffers' internal energy is about half a buf_4's in buf_2, so B drove the sink clusters with buf_2. With the
span bounded at 60 um the tree builder made 1,649 leaf clusters in place of 772, and the twice as many half-energy
buffers saved 0.04 mW of clock. B is kept only as this record.

Attempt C
---------

The access study showed register groups whose gates open far more often than they load: the lookup request
registers (open 97%, loading 0.1%), the egress FIFOs' first word (open on every push, every word takes the bypass),
the sector context and the cancel registers of ingress (open 78%, loading 0.15%). Their gates left out the ports
on purpose, but the placed design gave the enables over 1 ns to spare, so C opens them only to load (G6 to G9). It
also drove the sink clusters with buf_2 in the tree builder's own span: 1,150 leaf buffers, and the clock's
estimate fell from 6.19 to 4.89 mW. C read 48.674 mW. Its global route left 1,279 tracks over the adjusted capacity
on 707 edges (release 1.4: 2,062 on 755), all with free tracks, and the router ended with 0 markers. Both clock
groups ended inside their guard on the flow's extraction (sram_clock -0.349 to -0.266 ns at slow, -0.200 to -0.142
ns at fast; loop_capture +0.198 to +0.297 and +0.080 to +0.118 ns). One path missed setup by 0.028 ns at slow
(``u_ingress.d_tag_q[5]`` to ``found_entry_q[1]``, a nand4_1 372 um from its load with a 1.72 ns slew), and the
buf_2 leaves cost 1,423 hold buffers against 991.

Release layout
--------------

C went into the level (ee7e382) with setup repaired on the extracted wires in the finish stage (``make lowpower-gds
THREADS=8``, 8 min 2 s). Up to the route the layout is C's; the finish stage's repair took setup to +0.148 ns on the
flow's extraction, with hold +0.112 ns at fast, 1,423 hold buffers (2.29% of the cell area), 0 router markers and 0
antenna violations. The clock groups are those of C. The sign-off run on this layout (``make lowpower-signoff
SIGNOFF_FLAGS=--record THREADS=8`` at ddef2cf) ended SIGNOFF PASS with 48.674 mW, setup +0.216 ns and hold
+0.105 ns on its own parasitics (``runs/signoff_release_1_5.rst``).

Not done: the clock plan was not derived again, since both groups kept their guard on the attempt that went into the
level; the first attempt's sram_clock miss was left as recorded above, with no change to the spine builder.

Attempt on the spare spread
---------------------------

The release's layout failed one item of the spare spread against release 1.1 (the 90th percentile distance from a
unit cell to its nearest cluster, 112.4 um against 111.7 um; ``runs/signoff_release_1_5.rst``). Attempt
``spare_reach`` (``lowpower/attempts/spare_reach.tcl``, commit ea557f5) adds a cluster at each unit cell farther than
150 um (at 120 um the rule's limit of ten added clusters was not enough). It has 83 clusters, mean 64.4 um and 90th
percentile 103.3 um against release 1.1 (11 of 11), and 49.216 mW in the sign-off's power check, with setup +0.201
ns after the finish stage. But the changed placement moved the tree, and the sram_clock sinks of slots 0 and 2 ended
at -0.071 ns at fast, outside the window (-0.40 to -0.10 ns), on the flow's extraction. Together with attempt A's
miss at slow, this shows that the SRAM spines, built once at the tree and only resized by the finish stage's trim,
have little room when the tree's mean moves. The attempt is not the release; a spine builder that can add or drop a
stage after the tree's repair is the next step.
