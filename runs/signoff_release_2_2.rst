Sign-off of release 2.2, the speed grade
========================================

Release 2.2 is commit 0ac04a2. It replaces release 2.1 on the same outline, pins and floorplan.

Whole run in the project's home
-------------------------------

At commit a59ff83, whose flow inputs and layout are those of the release commit, ``make fast-signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt nothing (the layout of ``runs/release_2_2_layout.rst``, run 3) and ended
**SIGNOFF PASS** with 29 checks (record not applicable while it writes the rows of runs/signoff.csv), in func and
shift at every corner, in 23 min 32 s. It proved the placed netlist EQUIVALENT to the grade's fully patched RTL, and
every project check passed. The report's excerpt is runs/signoff_report_fast.txt::

    SIGNOFF PASS sector_cache_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.072463 hold_slack_ns=0.10623 power_mw=65.255 cell_area_um2=6.637e+05
             wire_length_um=3.1992e+06 synth_cells=28432 die_area_um2=2.7971e+06 die_aspect_ratio=1.3921
             bench_ingress_cycles_per_sector=512 bench_hit_cycles_per_sector=512
             bench_format_cycles_per_sector=512 bench_lookup_first_word_cycles=7

==========================  =====================  ==========================================================
Check                       Result                 Note
==========================  =====================  ==========================================================
floorplan                   48 of 48               free and claimed spares, columns, pins, utilization 0.65
scan shift                  8 of 8 chains
four-state                  12 and 12              RTL and netlist
clock schedule              16 of 16               sram_clock 67 and 60 ps inside its window, loop_capture 49
                                                   and 55 ps (slow, fast), guard 25 ps
hold share, hold buffers    2 of 2, 12 of 12       1,331 buffers, 2.31%: SRAM inputs 926, loop_capture 11,
                                                   other 394
outline                     5 of 5
Liberty views               72 of 72               each corner written in a session of its own
equivalence                 EQUIVALENT             placed netlist against the release's patched RTL
==========================  =====================  ==========================================================

The clock schedule on the run's own parasitics::

    sram_clock    slow  13 sinks  plan -0.25  offset -0.304 (-0.333 to -0.284)  margin 67 ps  met
    sram_clock    fast  13 sinks  plan -0.25  offset -0.182 (-0.203 to -0.160)  margin 60 ps  met
    loop_capture  slow  16 sinks  plan +0.20  offset +0.276 (+0.259 to +0.301)  margin 49 ps  met
    loop_capture  fast  16 sinks  plan +0.20  offset +0.119 (+0.105 to +0.156)  margin 55 ps  met
    clk_core      slow  5,321 flops  mean 2.092  skew 0.211  insertion 2.394
    clk_core      fast  5,321 flops  mean 0.918  skew 0.105  insertion 1.074

The bench at 7.50 ns: 17 of 17 items, coverage 99.66% of lines and 98.67% of branches, mutants 30 of 30 and control
19 of 20. The survivor is mutant 90, bit 1 of ``rewrite_wait_next`` inverted in the lookup unit, as on release 2.1.
Static drop 0.178% on VDD and 0.072% on VSS at 65.25 mW, DRC 0 of 590 rules, LVS 12 of 12.

Clean checkout
--------------

In a fresh clone of 0ac04a2 with an empty build folder, ``make fast-signoff THREADS=8`` rebuilt the grade from
synthesis and ended **SIGNOFF PASS** with 29 checks (lock not applicable outside the project's home), proved the
placed netlist EQUIVALENT to the patched RTL, and passed every project check with the same figures as above. Its
routed DEF is the home's, byte for byte (sha256 b0d9a100...). It took 28 min 41 s while the release run shared the
machine. ``make fast-handoff`` in that clone wrote the 16 files of the hand-off with the manifest and SHA256SUMS,
"Commit 0ac04a2... (clean)", judged by that run, with every project check passed; its self-test cases (netlist,
layout and verdict) failed as they must.

Release run
-----------

In the project's home at 0ac04a2, with nothing changed in the tree, ``signoff run signoff/sector_cache_fast.toml
--release -j 6 --out build/signoff/fast_release`` ended **SIGNOFF PASS** with 30 checks, lock and record included,
in 24 min 49 s.

Seed regression
---------------

``make fast-regress THREADS=6`` at a59ff83 passed 2,044 of 2,044 runs in 436 s (random 1,000 and 30 four-state,
lookups 300 and 10, every other run 40 and 4, ``parity_word_distance`` among them). ``make reference-regress`` at
fb5cf9d passed 2,000 of 2,000 on the 1.3 copy at 8.47 ns in 453 s.

Rebuilds
--------

* Release 2.1 from its own commit: in a fresh clone of cce721b, ``make fast-gds THREADS=8`` rebuilt its routed DEF
  byte for byte (sha256 ba677f4e...) in 10 min 46 s.
* Releases 1.1, 1.2, 1.3 and 2.0 from this release: in a fresh clone of a59ff83, whose flow inputs are those of the
  release commit, ``make gds eco-layout reference-layout compact-gds THREADS=6`` rebuilt the 1.1 DEF (30db0b1f...),
  the 1.2 change's DEF (80008239...), which the reference layout step copied for release 1.3 and checked against its
  hash, and the 2.0 DEF (fdec57b1...), each byte for byte, in 25 min 0 s.

Extra DRC rules
---------------

``make fast-extra-rules SIGNOFF_CORES=3`` in the home at 0ac04a2 ran the kit's 862 rules with the extra ones on the
home's GDS: 0 markers, 38 min 24 s. That GDS and the hand-off's (from the clean checkout) have the same size and
differ only in the date stamps of the BGNLIB record and the 538 BGNSTR records; their DEFs are the same file.

CI
--

``.ci/run`` in a fresh clone of 1c098df (the release with the CI subset of the grade's regression added) with an
empty HOME: 19 passed, 0 failed, 22 min 54 s, sharing the machine with the extra rules run and a regression.

What was not run
----------------

* The protocol models (``make model``) were not run again: the release changes only when the parity engine's
  pipeline shows empty, which the models leave out, and the cycles return to those that they were written from.
* Sign-off's build of the bench has no parity port check; the exact checks of cancel cycles, register reads and
  parity ports run only in the project's build (``make fast-regress``).
