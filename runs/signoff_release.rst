Release 1.0
===========

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff THREADS=8`` in a fresh clone of
commit 22a7058, with an empty build folder. The sign-off rebuilt every stage from committed files and took 18 min 1 s
with the project's checks; the hand-off then took 12 s. The routed DEF is the same file, byte for byte, as that of the
earlier clean run of commit 0409c32 (runs/signoff_extraction.rst), and the recorded figures are the same.

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record
    figures: setup_slack_ns=0.730131 hold_slack_ns=0.094622 power_mw=54.5938
      cell_area_um2=643891 synth_cells=28075 wire_length_um=3.25309e+06

The project's checks in the same run:

===================  ==============================  =====================================================
Check                Result                          Note
===================  ==============================  =====================================================
floorplan            31 passed, 0 failed
scan shift           8 passed, 0 failed              all eight chains on the final netlist
four-state           12 and 12 passed, 0 failed      RTL and final netlist
clock schedule       14 passed, 2 failed             margin at fast: sram_clock 13 ps, loop_capture 21 ps
hold share           2 passed, 0 failed              1,112 hold buffers, 1.77%
hold buffers         12 passed, 0 failed             split by class, worst fast hold 0.095 ns
outline              5 passed, 0 failed              52.9% at sizing
liberty check        72 passed, 0 failed             slow and fast, every difference over 20 ps listed
self-tests           all failed as they must         hold buffers (3 cases), Liberty (3), hand-off (2)
===================  ==============================  =====================================================

The failed clock schedule items are the pending row ``clock_schedule_margin``. Every sink of both groups lies inside
its 150 ps window at both corners.

::

    FAIL sram_clock_margin_fast: the sink nearest an edge of the window lies 13 ps inside it (at least 25 ps)
    FAIL loop_capture_margin_fast: the sink nearest an edge of the window lies 21 ps inside it (at least 25 ps)

Hand-off
--------

The manifest names commit 22a7058 (clean), the run above (verdict PASS, 28 checks passed, 6 not applicable) and
the result of each project check, and lists 15 files with their checksums: GDS, DEF, LEF, netlist, SPEF at slow,
typical and fast, Liberty at slow, typical and fast, SDC of both modes, and the three tables. Its self-test refused
a folder holding the flow's own netlist and a report whose verdict was FAIL:

::

    handoff netlist case failed as it must: FAIL manifest: sector_cache.v differs from build/signoff/sector_cache/layout/final.v
    handoff verdict case failed as it must: not judged: the run ended FAIL

Release run
-----------

In the project's home, at commit 22a7058, we rebuilt the layout in an empty build folder (``make gds``, 5 min 48 s;
the routed DEF is the same file, byte for byte, as the clean clone's) and ran
``signoff run signoff/sector_cache.toml --release -j 8 --out build/signoff/release``. It took 10 min 3 s:

::

    PASS  lock         2 of 2 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS sector_cache: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

Other runs on the released layout
---------------------------------

* ``make feed-sensitivity`` (chip straps at a 400 um pitch, in a clean checkout of 0409c32, whose layout is the
  same): static drop 0.083% on VDD and 0.094% on VSS, against 0.064% and 0.074% at the assumed 200 um pitch.
* ``make signoff-extra-rules`` (in the clean checkout of 0409c32): 862 rules of the kit's deck with its extra
  rules, 0 markers, 1,176 s.
* CI (``.ci/run`` with an empty HOME in a fresh clone of 22a7058): 8 passed, 0 failed, 5 min 4 s.

What was not run
----------------

The decks' density rules were not run, as before: the block carries no metal fill. The protocol models
(``make model``) were not run again, since neither the RTL nor the models changed.
