Sign-off of release 1.5
=======================

Release 1.5 is the block line with its power recovered (specification, section Power recovery (release 1.5)), built
in the copy under ``build/lowpower`` on the layout recorded in ``runs/release_1_5_layout.rst``.

Home run
--------

``make lowpower-signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` in the project's home at ddef2cf (the
flow inputs of the release) ended **SIGNOFF PASS** with 30 checks (rebuilt, levels, faults and record not
applicable). Of the project's checks that the target runs after it, all passed but one item of the spare spread
against release 1.1 (below), so the target ended with an error. Release 1.4's layout was built
again on the way, since the flow's scripts had gained the level's switches, and its routed DEF came out the same
file (sha256 4b5c2bb1...). Lines of the report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  slack        42 of 42 items passed, 318 s
   PASS  power        4 of 4 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=48.674 ...
   SIGNOFF PASS sector_cache_lowpower: 30 passed; not applicable: rebuilt, levels, faults, record

============================================  ==========================================================
Figure                                        Release 1.5
============================================  ==========================================================
Power on the workload (goal at most 49.5 mW)  48.674 mW: macro 29.185, sequential 10.707, clock 4.761,
                                              combinational 4.021; internal 41.214, switching 7.449
Setup at slow; hold at fast (func, shift)     +0.216 ns; +0.110, +0.105 ns
Clock schedule (project check)                sram_clock -0.325 / -0.162 ns, 58 and 39 ps inside;
                                              loop_capture +0.263 / +0.101 ns, 46 and 39 ps inside
Insertion, skew of unscheduled flops (slow)   2.233 ns, 0.230 ns
Hold buffers                                  1,423, 2.29% (SRAM inputs 502, loop_capture 230, other 691)
Static IR drop, VDD and VSS                   0.057%, 0.061% (limit 3%)
Frozen against release 1.4's DEF              0 changes of ports, pins, pin order and outline
Equivalence                                   EQUIVALENT (layout's netlist against the level's RTL)
Mutants                                       30 of 30; control 19 of 20, survivor 90 (skid status),
                                              proved to change no output on the level's ingress
Coverage                                      lines 99.64%, branches 98.53% (release 1.4: 98.66%)
Project checks                                scan shift 8 of 8, four-state 12 and 12, Liberty 72 of 72,
                                              floorplan 49 of 49, outline 5 of 5, hold buffers 12 of 12,
                                              hold share 2 of 2, clock schedule all passed
Spare spread against release 1.1              10 of 11: 740 cells in 74 clusters against 710 in 71, each
                                              kind at least as many, mean distance 69.7 um against
                                              72.1 um; **90th percentile 112.4 um against 111.7 um, FAIL**
============================================  ==========================================================

Branch coverage fell by 0.13 points: the end stage's new always block has a fall-through arm (neither place loads)
that its gate never opens the clock for in functional mode, so no run can reach it. It stays as a listed miss.

The spare spread check failed on one item. The layout has more clusters than release 1.1 and a nearer mean, but the
90th percentile of the distance from a unit cell to its nearest cluster is 0.7 um farther (the farthest cell 170.8
against 167.7 um), since the gates moved logic between the area rule's bins. The release keeps this layout, because
its extra rules run (two hours on one core) had already started on it, and the miss stays open. A layout with a
cluster at each unit cell farther than 120 um is tried as ``LOWPOWER_ATTEMPT=spare_reach``
(``lowpower/attempts/spare_reach.tcl``).

Clean checkout and release run
------------------------------

A fresh clone of cf28dac (the commit that carries the home run's record row, with the same flow inputs) with an
empty build folder ended ``make lowpower-signoff THREADS=6 SIGNOFF_CORES=6`` with **SIGNOFF PASS**, 30 checks (lock
not applicable outside the home), 48.674 mW, on the same routed DEF as the home (sha256 0b92517a...), after building
release 1.4's layout byte for byte (4b5c2bb1...). Its project checks end as the home's, with the spare spread's
90th percentile failing.

The release run in the home at 49cb1b2, ``signoff run signoff/sector_cache_lowpower.toml --release -j 4``, ended
**SIGNOFF PASS** with 31 checks, lock and record included, in 36 min:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2152 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sector_cache_lowpower: 31 passed; not applicable: rebuilt, levels, faults

Kit's extra DRC rules
---------------------

``signoff run signoff/sector_cache_lowpower_extra_rules.toml -j 1 --only drc`` in the home on the release's GDS (the
DEF of the home run, sha256 0b92517a...): 0 markers from 862 rules, 0 shapes missing and 0 cells differing between
the GDS and the database, in 125 min on one core.

Hand-off
--------

``make lowpower-handoff THREADS=6`` in the home at 311c3a1 with a clean tree wrote 16 files with the manifest and
SHA256SUMS ("Commit 311c3a1... (clean)"; judged run PASS, 30 checks; project checks clock-schedule, hold-buffers and
liberty-check passed). Release 1.2's hand-off was written in the home first (``make eco-handoff``; its own clock
schedule check fails at fast by the loop_capture margin of releases 1.1 to 1.3, which stays pending). The LEF
comparison with release 1.2's hand-off (``make lowpower-abstract-check``): size, class, foreign, 394 pins by name,
direction, use, layer and shape, pin order along each edge (east 117, north 105, south 85, west 85) and obstruction
layers equal, 7 of 7; the antenna figures of 247 pins differ, 42 of them with a larger area ratio or less diffusion,
which the chip's antenna run should take.

Rebuilds
--------

From ddef2cf, whose flow inputs are those of the release, in a fresh clone with an empty build folder (``make
eco-gds compact-gds fast-gds THREADS=4``, 43 min 28 s): release 1.1's routed DEF sha256 30db0b1f..., release 1.2's
80008239... (the layout that release 1.3's copy keeps, as ``eco/reference_layout.sha256`` gives), release 2.0's
fdec57b1... and release 2.2's b0d9a100..., each the same file as at its release. In the home run above, release
1.4's layout was built again from the same commit with DEF sha256 4b5c2bb1..., and release 1.1's with 30db0b1f....
