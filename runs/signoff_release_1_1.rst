Release 1.1
===========

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff THREADS=8`` in a fresh clone of
commit e91d78f, with an empty build folder. The sign-off rebuilt every stage from committed files and took 18 min 22 s
with the project's checks; the hand-off then took 14 s. The routed DEF is the same file, byte for byte, as that of the
clean run of commit 5513e7f, whose flow inputs are the same, and the recorded figures did not change.

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    figures: setup_slack_ns=0.561627 hold_slack_ns=0.107536 power_mw=55.0331
      cell_area_um2=649570 synth_cells=28075 wire_length_um=3.25472e+06

The project's checks in the same run:

===================  ==============================  =====================================================
Check                Result                          Note
===================  ==============================  =====================================================
floorplan            48 passed, 0 failed             71 spare clusters, every unit within 172 um of one
scan shift           8 passed, 0 failed              all eight chains on the final netlist
four-state           12 and 12 passed, 0 failed      RTL and final netlist
clock schedule       15 passed, 1 failed             loop_capture margin at fast 21 ps; sram_clock 43, 48 ps
hold share           2 passed, 0 failed              733 hold buffers, 1.32%
hold buffers         12 passed, 0 failed             split by class, worst fast hold 0.108 ns
outline              5 passed, 0 failed              52.9% at sizing
liberty check        70 passed, 2 failed             scan_in setup 26 ps (slow) and 20 ps (fast) pessimistic
self-tests           all failed as they must         hold buffers (3 cases), Liberty (3), hand-off (2)
===================  ==============================  =====================================================

The failed items are the two rows of signoff/pending:

::

    FAIL loop_capture_margin_fast: the sink nearest an edge of the window lies 21 ps inside it (at least 25 ps)
    FAIL scan_in_setup_slow: flat 2.947 ns (scan_in[6]), wrapper 2.921 ns (scan_in[6]), difference -26 ps, over 20 ps
    FAIL scan_in_setup_fast: flat 4.162 ns (scan_in[6]), wrapper 4.142 ns (scan_in[6]), difference -20 ps, over 20 ps

Their causes are in runs/schedule_spines.rst.

Hand-off
--------

The manifest names commit e91d78f (clean), the run above (verdict PASS, 28 checks passed, 6 not applicable) and the
result of each project check (clock schedule and Liberty check failed, hold buffers passed), and lists 15 files with
their checksums. Its self-test refused a folder holding the flow's own netlist and a report whose verdict was FAIL.

Release run
-----------

In the project's home, at commit e91d78f, the layout was built by the flow from the same inputs (routed DEF identical,
byte for byte, to the clean clone's), and ``signoff run signoff/sector_cache.toml --release -j 8 --out
build/signoff/release`` took 11 min 4 s:

::

    PASS  lock         2 of 2 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS sector_cache: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

Other runs on the released layout
---------------------------------

* ``make feed-sensitivity FEED_PITCH=400`` in the clean checkout of 5513e7f, whose layout is the same: static drop
  0.088% on VDD and 0.080% on VSS, against 0.069% and 0.058% at the assumed 200 um pitch.
* CI (``.ci/run`` with an empty HOME in a fresh clone of e91d78f): 8 passed, 0 failed, 5 min 5 s.
* Release 1.0 rebuilt in a fresh clone of 22a7058 (``make gds THREADS=4``): its routed DEF is byte for byte the one of
  its hand-off, and its GDS has the same geometry in KLayout's layout comparison.

What was not run
----------------

The kit's extra DRC rules (``make signoff-extra-rules``) were not run on this layout; they passed on release 1.0. The
decks' density rules were not run, as before: the block carries no metal fill. The protocol models (``make model``)
were not run again, since neither the RTL nor the models changed.
