Layouts and sign-off of releases 1.6, 2.3 and 2.4
=================================================

Releases 1.6, 2.3 and 2.4 are the three delivered lines with the function fixes (runs/function_fixes.rst), each
taken through the whole flow again. The layouts were built on a new machine with an empty build folder, beside the
layouts of the releases that they replace or keep pins from, which rebuilt byte for byte first: release 1.1
(DEF sha256 30db0b1f...), 1.2 (80008239...), 1.4 (4b5c2bb1...), 2.0 (fdec57b1...) and 2.2 (b0d9a100...).

First layouts
-------------

The first layouts ran with the lines' own settings and the fix patches.

* Release 1.6 met every target at once: setup +0.112 ns and hold +0.104 ns in the flow, both clock groups inside
  their guard, and the spare spread against release 1.1 passed 11 of 11 (90th percentile 110.6 um against 111.7 um),
  the item that release 1.5 missed.
* Release 2.4's first layout ignored its pin table: the derivative's macro arrangement (``compact/macros.tcl``) ran
  the pin placer whatever the settings named, and the sign-off's frozen check against release 2.2 found 338 pins and
  307 pin order entries changed. The arrangement now reads a level's pin table as the block's does; with none named
  (releases 2.0 and 2.2) nothing changes, and both rebuilt byte for byte.
* Release 2.3's first layout missed loop_capture at fast: seven parity sum sinks at +0.089 to +0.097 ns against the
  window's edge at +0.10 ns. Its tree's leaves spread over 326 ps at slow but 120 ps at fast, because the branches
  over the parity bank are long wires and those of slot control are padded with buffers, so that no delay cell
  held both ends of the group inside the window. By the corner bound of the derivative's clock plan the group needed
  ``|s|(1-r)`` = 0.162 ns against 0.115 ns. Four studies (``compact/study/loop_plan*.tcl``) tried the plan at +0.17 and
  +0.20 ns with all five register groups (slot control then missed at slow), without ``victim_q`` (1 ps outside at
  fast) and with the parity sums alone at +0.20 ns, which met with 40 ps to spare. The three slot control groups keep
  +0.70 ns and more of setup on their paths in without the late clock.

Second layouts
--------------

With their pin tables, both derivative layouts then missed sram_clock at fast on the ``u_slot3`` pin: 2.3 by the
flow's measure (-0.071 ns, 0.179 ns from plan) and 2.4 on the sign-off parasitics (0 ps inside the window, after the
whole run had passed). In both, the spine from the root of the tree to the cluster ran on the straight line, which
crosses ``u_slot1``; two of its repeaters were moved to opposite sides of the macro's halo, and the router took that
296 um stage around the macro in 1,377 um::

    stage 7  sram_clock_spine13497 -> 13496   manhattan 295.5  routed 1376.7

The tree stage had estimated the stage from the straight line, and the trim after routing may only resize an SRAM
root. The flow setting ``spine_macro_crossing`` (``straight`` by default, so the earlier levels keep their
layouts) may now turn such a spine once onto a path clear of the macros; releases 2.3 and 2.4 set ``turn``. Study
``compact/study/spine_turn.tcl`` met every group, and every spine then routed within about 5% of its straight
length. A second study, leaving out the nodes whose line crosses a macro, was stopped at the tree with a root
0.236 ns from plan.

The new flow setting changed the flow's inputs of every level, so every layout ran again: releases 1.1, 1.2, 1.4,
1.6, 2.0 and 2.2 came out byte for byte as before (1.6: bb5a868a...).

Third layout of release 2.3
---------------------------

The second layout of release 2.3 (DEF 9aa83e69..., hand-off at e3cb6ef) passed the whole run but failed two items of
its Liberty check: at ``scan_in[1]`` the block's own Liberty view gave a setup slack 33 ps (slow) and 27 ps (fast)
less than flat timing, against 20 ps allowed. The port drove ``rebuffer9085``, a buf_1 831 um inside, beside the
first flop of chain 1 in the parity channel, and the view lumped that wire into the pin. The respin's remedy, a
buffer at the pin of an input whose one load stands more than ``port_buffer_reach`` away, was tried and left the
layout byte for byte the same. A placement with a line printing each scan input's load at that step showed why:
there, the buffer stood 28 um from its pin, and the setup repair that follows took it 831 um inside, since only the
port buffers were kept in place.

The flow setting ``port_buffer_keep`` (off by default) now keeps such a buffer, one of the timing-driven
placement's own within the reach of its input's pin, in place with the port buffers; release 2.3 sets it with
``port_buffer_reach 100``. Its placement printed ``input scan_in[1] keeps its buffer rebuffer9085 28 um from its
pin`` and kept it there, with setup WNS +0.448 ns against +0.335 ns and 1,501 tracks of global-route overflow
against 1,680. The new setting changed the flow's inputs of every level, so every layout ran again: releases 1.1,
1.2, 1.4, 1.6, 2.0, 2.2 and 2.4 came out byte for byte as before (``make gds``, ``eco-gds``, ``respin-gds``,
``lowpower-gds``, ``fast-gds``, ``fast22-gds`` and ``compact20-gds``).

The third layout's whole run passed, and its Liberty check passed 72 of 72 items, with ``scan_in`` setup at 2.423 ns
flat and in the view at slow and 3.952 ns at fast. The table below gives its figures; those of the second layout
were: setup +0.423 ns, hold +0.099 and +0.106 ns, 56.21 mW, sram_clock margins 53 and 57 ps, loop_capture 44 and
42 ps, 1,237 hold buffers (2.06%), static drop 0.100% and 0.065%.

Sign-off
--------

Each level's whole run is ``make NAME-signoff SIGNOFF_FLAGS=--record`` in the project's home, which also runs the
equivalence proof, the project's checks and the level's own. The kit's extra DRC rules ran on each final GDS in a
run of their own with ``--only drc``.

=========================================  =====================  =====================  =====================
Item                                       1.6 (``lowpower``)     2.3 (``compact``)      2.4 (``fast``)
=========================================  =====================  =====================  =====================
Whole run                                  SIGNOFF PASS, 30       SIGNOFF PASS, 30       SIGNOFF PASS, 30
Started at commit                          966befa                ad3eb6b (third         6753520
                                                                  layout)
Routed DEF (sha256)                        bb5a868a...            bd7b94ce...            e07d26e7...
Setup at slow                              +0.125 ns              +0.456 ns              +0.052 ns
Hold at fast, func and shift               +0.100, +0.108 ns      +0.099, +0.109 ns      +0.088, +0.106 ns
Power, bench workload, typical             48.55 mW               55.89 mW               65.90 mW
sram_clock mean slow, fast; margin         -0.341, -0.174; 45,    -0.274, -0.173; 104,   -0.328, -0.177; 42,
                                           38 ps                  64 ps                  54 ps
loop_capture mean slow, fast; margin       +0.240, +0.101; 51,    +0.227, +0.115; 70,    +0.260, +0.104; 78,
                                           40 ps                  41 ps                  42 ps
Insertion, skew at slow                    2.240, 0.244 ns        2.268, 0.252 ns        2.514, 0.356 ns
Hold buffers                               955, 1.63%             1,003, 1.69%           1,392, 2.26%
Static IR drop, VDD and VSS                0.061%, 0.081%         0.090%, 0.056%         0.156%, 0.058%
Frozen check, ports to outline             0 changes vs 1.4       0 changes vs 2.0       0 changes vs 2.2
Equivalence                                EQUIVALENT             EQUIVALENT             EQUIVALENT
Coverage, lines and branches               99.64%, 98.52%         99.64%, 98.66%         99.66%, 98.66%
Mutants, all and control                   30/30, 19/20           30/30, 19/20           30/30, 19/20
Scan flops, chains                         5,384, 8 of 8          5,384, 8 of 8          5,425, 8 of 8
Extra DRC rules                            0 of 862               0 of 862               0 of 862
Seed regression                            2,220 of 2,220         2,220 of 2,220         2,264 of 2,264
Project checks                             every one passed       every one passed       every one passed
                                                                  (Liberty 72 of 72)
=========================================  =====================  =====================  =====================

Release 1.6's level checks passed too: spare spread 11 of 11 against release 1.1 with its self-test, and the proof
of mutant 90 on its ingress (k-induction and PDR). Its branch coverage stays 0.13 points under release 1.4's, the arm
of the end stage listed for release 1.5.

Release 2.3's column is its third layout (section above). Its regression ran again on that copy (``make
compact-regress``, 2,220 of 2,220); the copy's RTL, bench and model are those of the second layout, whose regression
also passed 2,220 of 2,220.

The extra rules took 3,630 s (1.6), 3,017 s (2.3, third layout) and 2,672 s (2.4) on one core each. They ran on the
earlier layouts of 2.3 and the first of 2.4 as well (0 markers each), which the later layouts replace.

The global route of release 2.4 left 3,804 tracks over the router's adjusted capacity on 1,586 gcell edges, worst
edge 13 tracks (``make fast-congestion-map``, ``doc/images/sector_cache_fast_congestion.png``), against 2,525 tracks
on release 2.2. The detailed route ended with 0 router markers on all three layouts (flow summaries), and the
sign-off's DRC and routing checks passed.

Release commits
---------------

Release 1.6 is commit 2f02815, at which its hand-off was written, and release 2.4 is commit e3cb6ef, at which its
was. Release 2.3 is commit 51a8967, at which the hand-off of its third layout was written; its second layout's
hand-off, at e3cb6ef, is replaced. The flow inputs of releases 1.6 and 2.4 are the same at 51a8967 as at their
commits: their layouts rebuilt byte for byte there (section Third layout of release 2.3).

Hand-offs
---------

``make lowpower-handoff`` wrote release 1.6's hand-off at commit 2f02815 with a clean tree (16 files, manifest and
SHA256SUMS, judged run PASS, clock schedule, hold buffers and Liberty checks passed), after release 1.2's hand-off
(``make eco-handoff``, whose whole run passed with 31 checks and whose clock schedule check fails by the pending
loop_capture margin of the 1.1 to 1.3 layouts). Its LEF equals release 1.2's in 7 of 7 items (size, class, foreign,
394 pins by name, direction, use, layer and shape, edge order, obstruction layers); the antenna figures of 304 pins
differ, 39 with a larger area ratio or less diffusion. ``make compact-handoff`` and ``make fast-handoff`` wrote
those of 2.3 (second layout) and 2.4 at commit e3cb6ef with a clean tree (16 files each); 2.3's manifest named its
Liberty check as failed, 2.4's passes all three. ``make compact-handoff`` wrote the hand-off of 2.3's third layout at
commit 51a8967 with a clean tree (16 files, judged run PASS with 30 checks, clock schedule, hold buffers and Liberty
checks passed).

Not done
--------

* The extra DRC rules and the hand-offs ran in the home only, not in the clean checkout.

CI
--

``.ci/run`` in a fresh clone of daaab87 with an empty HOME passed 36 of 36 steps in 7 min 39 s in five lanes at three
threads each, beside one layout run; the new steps are the fix runs' self-test on each line and the derivative's
regression subset. In a fresh clone of c874333 (release 2.3's third layout and its records) with an empty HOME it
passed 36 of 36 in 9 min 43 s, with nothing else running.

Clean checkout
--------------

A fresh clone of 749d3fc with an empty build folder rebuilt, with ``make lowpower-signoff``, ``compact-signoff`` and
``fast-signoff`` at five threads each side by side, every routed DEF of the home byte for byte: 1.6 bb5a868a..., 2.3
9aa83e69..., 2.4 e07d26e7..., and the frozen checks' starts 1.4 4b5c2bb1..., 2.0 fdec57b1... and 2.2 b0d9a100....
Each whole run there was a release run (``SIGNOFF_FLAGS=--release``), and each ended **SIGNOFF PASS** with 30
checks, its record check passing against the committed rows (lock not applicable in a clone without the locked
sources beside it). The equivalence proofs and the project's checks gave the home's results: every check of 1.6 and
2.4 passed, with 1.6's spare spread 11 of 11 and the proof of mutant 90; 2.3 failed the same two Liberty check items.

A fresh clone of 51a8967 with an empty build folder then rebuilt release 2.3's third layout with ``make
compact-signoff SIGNOFF_FLAGS=--release THREADS=8``: the routed DEF is the home's byte for byte (bd7b94ce...), as is
the frozen check's start, release 2.0 (fdec57b1...). The release run ended **SIGNOFF PASS** with 30 checks, its record
check passing 24 of 24 items against the committed rows (lock not applicable). The equivalence proof (EQUIVALENT) and
every project check passed, the Liberty check 72 of 72 with ``scan_in`` setup equal in flat timing and in the view.
