Release 1.2
===========

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3c1f86c, with an empty build
folder. It rebuilt the 1.1 level from committed files, ran the sign-off command and the project's checks on it, then
built the patched copy, its synthesis and the metal-only change, and ran the command and the checks on the changed
layout: 35 min 22 s in all. Commit 40846a5 adds only the recorded figures to it, and commit dcbaa69, release 1.2, only
the hand-off script's change below, so all three build the same layouts.

* The routed DEF of the 1.1 level is the file of release 1.1, byte for byte (sha256 30db0b1f...), which the change
  stage also checks before it starts.
* The changed DEF is the same file as that of the home's last build of the change (sha256 80008239...).

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    SIGNOFF PASS sector_cache_hit_disable: 29 passed; not applicable: lock, rebuilt,
      levels, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=83
      setup_slack_ns=0.3182 hold_slack_ns=0.10968 power_mw=55.156 synth_cells=28559

The lock check is not applicable outside the project's home, and record is not compared in a run that writes it.
The change's frozen check kept base_layers, pins, pin_order, outline, ports and clock_tree, and the layers Cont,
TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes; its except names ``spare_c43_flop0``, the claimed
flop, which is the one change to the clock tree. The four cell goals were 0.

The project's checks in the same run, on both layouts:

===================  ===========================  ===========================  ==================================
Check                1.1 level                    Change                       Note
===================  ===========================  ===========================  ==================================
floorplan            49 passed, 0 failed          49 passed, 0 failed          568 free spares; 539 free, 29 claimed
scan shift           8 passed, 0 failed           8 passed, 0 failed           all eight chains on the final netlist
four-state           12 and 12 passed             12 and 12 passed             RTL (patched for the change), netlist
clock schedule       15 passed, 1 failed          15 passed, 1 failed          loop_capture margin at fast 23 / 22 ps
hold share           2 passed, 0 failed           2 passed, 0 failed           973 hold buffers, 1.72%
hold buffers         12 passed, 0 failed          12 passed, 0 failed          worst fast hold 0.109 / 0.110 ns
outline              5 passed, 0 failed           5 passed, 0 failed           52.9% at sizing
liberty check        72 passed, 0 failed          72 passed, 0 failed          wrapper figures within 2 ps of 1.1
self-tests           all failed as they must      all failed as they must      hold buffers (3 cases), Liberty (3)
===================  ===========================  ===========================  ==================================

The failed item on both layouts is the row ``clock_schedule_margin`` of signoff/pending:

::

    FAIL loop_capture_margin_fast: the sink nearest an edge of the window lies 22 ps inside it (at least 25 ps)

Before and after
----------------

======================================  ==================  ==================
Figure                                  1.1 level           Change
======================================  ==================  ==================
setup slack, slow                       +0.318 ns           +0.318 ns
hold slack, fast                        +0.109 ns           +0.110 ns
sram_clock margin, slow / fast          47 / 43 ps          47 / 43 ps
loop_capture margin, slow / fast        28 / 23 ps          27 / 22 ps
insertion delay, slow                   2.164 ns            2.165 ns
unscheduled skew, slow / fast           0.291 / 0.196 ns    0.291 / 0.196 ns
hold buffers                            973, 1.72%          973, 1.72%
power (typical, workload)               55.14 mW            55.16 mW
static drop VDD / VSS                   0.068 / 0.047%      0.068 / 0.047%
DRC markers (590 rules), LVS items      0, 12 of 12         0, 12 of 12
mutants, all / control                  30 / 20 of 30 / 20  30 / 19 of 30 / 20
line / branch coverage                  99.64 / 98.65%      99.64 / 98.66%
registers proved in equiv               5,380               5,381
======================================  ==================  ==================

The change's one surviving mutant, number 90 of the control draw, writes the status of a beat into both places of
the ingress skid buffer instead of one; the place it adds is always written again before it is read, so no output
changes, and the sign-off's proof of that timed out. The collisions run's skid_status check was written for it and
catches the fault that the mutant names when only the first place is wrong (tb/README.rst, Skid buffer).

Extra rules and hand-off
------------------------

The kit's extra DRC rules ran on the changed layout in the project's home, with the command of ``make
eco-extra-rules`` (51 min 29 s on one core):
862 rules, 0 markers. They were not run on the 1.1 level in this release.

In the project's home at commit 40846a5 we ran ``signoff run signoff/sector_cache_hit_disable.toml --release -j 8
--out build/signoff/eco_release`` on the same changed layout (DEF sha256 80008239...): SIGNOFF PASS, 31 checks
passed, the lock and record checks included, in 12 min 44 s.

::

    SIGNOFF PASS sector_cache_hit_disable: 31 passed; not applicable: rebuilt, levels, faults

The first ``make eco-handoff`` from that run stopped: the manifest found two DEF inputs in the report, the change's
own and its frozen start, the 1.1 DEF. Commit dcbaa69 takes the layout from the hand-off's own stage folder and adds
a self-test case with another layout's DEF. ``make eco-handoff ECO_RUN_DIR=build/signoff/eco_release`` at that
commit then wrote 15 files, with a manifest of the clean commit judged by the release run, and its three self-test
cases failed as they must:

::

    manifest: 15 files of commit dcbaa691c315, judged by PASS run
    handoff netlist case failed as it must: FAIL manifest: sector_cache.v differs from build/signoff/eco_release/layout/final.v
    handoff layout case failed as it must: FAIL manifest: sector_cache.def differs from build/eco/final/sector_cache.def
    handoff verdict case failed as it must: not judged: the run ended FAIL

The 1.1 level's ``make handoff`` in the clean checkout, with the same script change copied in, wrote its 15 files
and failed its three cases as it must.

The project's own equivalence proof of the changed netlist against the patched RTL, ``make eco-equiv`` on the
released layout in the home, ended EQUIVALENT in 13 s. It was not part of ``make signoff`` at the release commit;
the commit after it adds it to the change's whole run.

Whole run after the release
---------------------------

The change's own equivalence proof joined ``make signoff`` at commit fa5324c, after the release; this is the first
whole run with it that the records hold. On another machine of the same kind, with the same tool versions
(tools/README.rst), we ran ``make signoff THREADS=8`` in the project's home at commit ed6a024 with an empty build
folder. The 1.1 level rebuilt to the released DEF (sha256 30db0b1f...), and its run ended SIGNOFF PASS with 30 checks,
the lock and record checks included. The change rebuilt to the released changed DEF (sha256 80008239...), and its run
ended SIGNOFF PASS with 31 checks. Then the whole run failed where it should not have:

::

    build/eco/final/inputs.sha: inputs changed
    Error: hit_disable.tcl, 53 the guide netlist adds {} and drops {}, where this change adds
      u_registers.hit_disable_q alone
    FAIL input: cannot read build/eco/views/sector_cache_slow.lib

The proof's target set its synthesis, placement and proof folders for its own recipe, and make passed them down to
its prerequisites: the change stage's stamp then named the patched synthesis's registers as the base's, the stage
ran again, found no register added and stopped, and left the change's views and Liberty check without a database.
Commit b211ec2 makes the three folders private to the proof's recipe. In the home, ``make eco-equiv`` then rebuilt
the change stage to the same DEF (sha256 80008239...) and proved it EQUIVALENT; a second ``make eco-equiv`` remade
nothing; ``make eco-checks`` passed every check of the change but the clock schedule, whose one miss is the pending
row.

We then ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit b211ec2, with an empty build
folder: 32 min 13 s in all.

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    SIGNOFF PASS sector_cache_hit_disable: 29 passed; not applicable: lock, rebuilt,
      levels, faults, record
    Verdict: EQUIVALENT (exit 0)        (make eco-equiv, inside the whole run)

* The two DEFs are the released ones, byte for byte (sha256 30db0b1f... and 80008239...).
* The record rewrote runs/signoff.csv with the same figures, so the clone stayed clean: setup +0.318 ns on both
  layouts, hold +0.109 ns (1.1 level) and +0.110 ns (change), power 55.142 and 55.156 mW, 28,075 and 28,559
  synthesized cells.
* The project's checks gave the table of the release above on both layouts: floorplan 49 of 49 (568 free spares;
  539 free and 29 claimed), scan shift 8 of 8, four-state 12 and 12, hold share 2 of 2, hold buffers 12 of 12,
  outline 5 of 5, Liberty check 72 of 72, the six self-test cases failing as they must on each layout, and the
  clock schedule 15 passed with loop_capture_margin_fast failed at 23 ps (1.1 level) and 22 ps (change), the
  pending row.

In the home at commit ed6a024, on the same two layouts (DEF sha256 30db0b1f... and 80008239...), ``make
signoff-extra-rules`` and ``make eco-extra-rules`` ran the kit's extra DRC rules side by side, one core each: 862
rules and 0 markers on each layout, in 18 min 51 s and 18 min 46 s. The 1.1 level has so had the extra rules too.

In the home at commit e4df96f, on the same changed layout, ``signoff run signoff/sector_cache_hit_disable.toml
--release -j 8 --out build/signoff/eco_release`` ended SIGNOFF PASS with 31 checks, the lock and record checks
included, in 10 min 57 s. ``make eco-handoff ECO_RUN_DIR=build/signoff/eco_release`` then wrote the 15 files with a
manifest of that run (``manifest: 15 files of commit e4df96fea63c, judged by PASS run``), and its three self-test
cases failed as they must.

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit 181f281): 9 passed, 0 failed, 7 min 30 s. A fresh
clone of ed6a024 on the same machine gave the same count in 7 min 36 s.
