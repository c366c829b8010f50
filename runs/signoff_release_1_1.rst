Release 1.1
===========

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff THREADS=8`` in a fresh clone of
commit 7f88d36, with an empty build folder. The sign-off rebuilt every stage from committed files and took 18 min 33 s
with the project's checks; the hand-off then took 13 s. The routed DEF is the same file, byte for byte, as that of
the clean run of commit 233de7e, whose flow inputs are the same, and the recorded figures did not change.

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    figures: setup_slack_ns=0.318221 hold_slack_ns=0.109429 power_mw=55.1418
      cell_area_um2=652903 synth_cells=28075 wire_length_um=3.27001e+06

The project's checks in the same run:

===================  ==============================  =====================================================
Check                Result                          Note
===================  ==============================  =====================================================
floorplan            48 passed, 0 failed             71 spare clusters, every unit within 172 um of one
scan shift           8 passed, 0 failed              all eight chains on the final netlist
four-state           12 and 12 passed, 0 failed      RTL and final netlist
clock schedule       15 passed, 1 failed             loop_capture margin at fast 23 ps; sram_clock 47, 43 ps
hold share           2 passed, 0 failed              973 hold buffers, 1.72%
hold buffers         12 passed, 0 failed             split by class, worst fast hold 0.109 ns
outline              5 passed, 0 failed              52.9% at sizing
liberty check        72 passed, 0 failed             every difference over 20 ps listed
self-tests           all failed as they must         hold buffers (3 cases), Liberty (3), hand-off (2)
===================  ==============================  =====================================================

The failed item is the row ``clock_schedule_margin`` of signoff/pending, with its cause in runs/schedule_spines.rst:

::

    FAIL loop_capture_margin_fast: the sink nearest an edge of the window lies 23 ps inside it (at least 25 ps)

Hand-off
--------

The manifest names commit 7f88d36 (clean), the run above (verdict PASS, 28 checks passed, 6 not applicable) and the
result of each project check (clock schedule failed, hold buffers and Liberty check passed), and lists 15 files with
their checksums. Its self-test refused a folder holding the flow's own netlist and a report whose verdict was FAIL.

Release run
-----------

In the project's home, at commit 7f88d36, the layout was the flow's build of the same inputs (routed DEF identical,
byte for byte, to the clean clone's), and ``signoff run signoff/sector_cache.toml --release -j 8 --out
build/signoff/release`` took 12 min 52 s (sharing the machine with the clean run):

::

    PASS  lock         2 of 2 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS sector_cache: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

Other runs on the released layout
---------------------------------

* ``make feed-sensitivity FEED_PITCH=400`` on the same layout (run P of runs/schedule_spines.rst): static drop
  0.087% on VDD and 0.080% on VSS, against 0.068% and 0.047% at the assumed 200 um pitch.
* CI (``.ci/run`` with an empty HOME in a fresh clone of 7f88d36): 8 passed, 0 failed, 4 min 52 s.
* Release 1.0 rebuilt in a fresh clone of 22a7058 (``make gds THREADS=4``): its routed DEF is byte for byte the one of
  its hand-off, and its GDS has the same geometry in KLayout's layout comparison.

What was not run
----------------

The kit's extra DRC rules (``make signoff-extra-rules``) were not run on this layout; they passed on release 1.0. The
decks' density rules were not run, as before: the block carries no metal fill. The protocol models (``make model``)
were not run again, since neither the RTL nor the models changed.
