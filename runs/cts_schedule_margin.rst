Clock schedule margin
=====================

The whole run of commit 433d7f3 met the clock schedule, but its lowest
loop_capture sink at fast lay at +0.103 ns against a plan of +0.25 ns, 3 ps
inside the 150 ps window. The goal here is every sink of both scheduled groups
at least 25 ps inside its window at slow and at fast, with insertion at most
2.7 ns and unscheduled skew at most 0.6 ns kept. The clock schedule check now
judges that margin (``loop_capture_margin_fast`` and the like), and on the
layout of 433d7f3 it fails with 3 ps.

Why the group spread
--------------------

With the delay of cells about 2.35 times longer at slow than at fast, a sink
is 25 ps inside its window at both corners only between about +0.125 and
+0.16 ns at fast (+0.30 to +0.375 ns at slow), a band some 35 ps wide at fast.
The per-sink figures of the 433d7f3 layout (delay cell, its node and its sinks,
read at each corner on the extracted wires) showed three causes:

* **Grouping.** The tree stage took a leaf's loop_capture registers three at a
  time in order of x + y. One group joined two p_sum registers and a q_sum
  register 112 to 207 um from their delay cell. For slew, that cell could only
  be a fast buffer, and its sinks sat at +0.099 ns at fast. Other groups held a
  single register, whose lightly loaded ``dlygate4sd2_1`` gave 20 ps too little
  at fast.
* **Coarse steps.** The five delay cells step the offset by 40 to 100 ps at
  slow, and the nodes of a domain within reach differ by at most about 80 ps
  at slow, so a size and a node alone rarely land in the band.
* **Trim on stale timing.** The finish stage tried only sizes, and timed each
  swap in a session that held extracted parasitics. A swap read there was up to
  0.1 ns away from what the next extraction showed: one cell chosen as
  ``buf_4`` for a foretold 0.106 ns from plan came out 0.206 ns from plan.

What changed
------------

* The tree stage groups registers within their clock domain, each group within
  100 um of its first register, and puts the delay cell at the group's centre.
* The finish stage trims in rounds. Each round measures every schedule cell on
  the extracted wires; for each cell more than 0.11 ns from plan it times its
  sizes, the best few nodes of its domain within 120 um, and its place on a line
  from the centre of its sinks towards and away from its node, all on placement
  estimates corrected by the measured offset of the cell as it stands. The
  changes are routed as an ECO and extracted again. A node takes one move a
  round, since a load moved on or off a leaf shifts its other sinks, and the
  round whose worst cell came nearest the plan is put back at the end.

Runs
----

All on the fixed outline, whose placement is the same as before. Offsets are
the flow's own report after the finish stage (``schedule.txt``), in ns.

=========================================  ===============  ===============
Run                                        loop_capture     loop_capture
                                           slow             fast
=========================================  ===============  ===============
433d7f3 (sizes only, leaf groups)          0.241 to 0.374   0.103 to 0.161
sizes and nodes foretold, any number of    0.244 to 0.375   0.099 to 0.156
  moves to a node in a round
sizes and nodes foretold, leaf groups      0.238 to 0.381   0.109 to 0.162
  of 50 um
as above, remembering measured choices     0.116 to 0.384   0.054 to 0.158
corrected estimates, leaf groups           0.231 to 0.368   0.107 to 0.156
as above with ``dlygate4sd3_1``            0.238 to 0.413   0.109 to 0.176
corrected estimates, domain groups         0.269 to 0.387   0.116 to 0.169
  of 100 um
as above, latest figures, reach 200 um     0.230 to 0.371   0.107 to 0.169
as above, reach 120 um                     0.243 to 0.383   0.111 to 0.169
as above, cell placed towards its node     0.278 to 0.371   0.120 to 0.169
as above, also away from its node          0.263 to 0.368   0.121 to 0.169
as above, best round put back (the flow)   0.284 to 0.369   0.128 to 0.169
=========================================  ===============  ===============

The first trim with nodes was run on the routed layout of 433d7f3, the next
four on the routed layout of a tree stage with leaf groups of 50 um, and the
rest on that of the tree stage with domain groups of 100 um, where the finish
stage alone changed.

The first trim sent several cells to one leaf in a round, and each leaf then
moved under all of them; since then a node takes one move a round. Its first
run stopped on the flow's own error (a dont_touch cell cannot change its
input) and was run again once fixed; its setup and hold were not written. The
fourth row shows the stale timing: the cells chosen in the extracted session
came out far from what had been read. The sixth row's larger delay cell was
foretold well at its own node but not at the earlier nodes it moved to, and
was dropped. In the run with the cell placed both ways, round 3 reached a
worst cell 0.122 ns from plan and later rounds drifted back to 0.129 ns, which
is why the best round is kept.

Before and after
----------------

From the project's clock schedule check (each corner in its own timing
session, extracted wires, no derate), on the layout of commit 433d7f3 and on
the layout that the flow of commit eca6cfe builds. Times in ns; margin is the
least distance of a sink from the edges of its window.

============  ======  ====================  ====================  ====================  ======
Group         Corner  Mean                  Lowest                Highest               Margin
                      before / after        before / after        before / after        after
============  ======  ====================  ====================  ====================  ======
sram_clock    slow    -0.354 / -0.347       -0.367 / -0.358       -0.331 / -0.326       0.042
loop_capture  slow    +0.300 / +0.337       +0.241 / +0.284       +0.374 / +0.369       0.031
sram_clock    fast    -0.145 / -0.141       -0.153 / -0.147       -0.131 / -0.128       0.028
loop_capture  fast    +0.130 / +0.146       +0.103 / +0.128       +0.161 / +0.169       0.028
============  ======  ====================  ====================  ====================  ======

Margins before were 33, 26, 31 and 3 ps. Insertion delay at slow went from
2.039 to 2.033 ns and unscheduled skew from 0.226 to 0.203 ns (0.886 to 0.895
ns and 0.098 to 0.112 ns at fast). There are 57 schedule cells (3 SRAM roots
and 54 delay cells) against 63 before, and 874 hold buffers (1.49% of cell
area) against 847. The sram_clock group was only resized, as before, and its
fast margin of 28 ps is the thinnest left with loop_capture's.
