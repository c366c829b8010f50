Sign-off of release 2.1, the speed grade
========================================

Release 2.1 is commit cce721b. In a fresh clone of it, with an empty build folder, ``make fast-signoff THREADS=8``
rebuilt the grade from synthesis and ended SIGNOFF PASS with 29 checks (lock not applicable outside the project's
home), in func and shift at every corner, with the die at 2,797,124 um² and width over height 1.392. It proved the
placed netlist EQUIVALENT to the grade's patched RTL, and every project check passed but the clock schedule's guard
on loop_capture. It took 19 min 49 s while CI ran beside it. Its routed DEF is the home's, byte for byte (sha256
ba677f4e...). The report's excerpt is runs/signoff_report_fast.txt.

::

    SIGNOFF PASS sector_cache_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.13753 hold_slack_ns=0.099899 power_mw=65.331 ir_drop_pct=0.1085 period_ns=7.5
             cell_area_um2=659614 placed_cells=37834 registers=5421 wire_length_um=3362161 drc_violations=0

Project checks of the same run:

==========================  =====================  ==========================================================
Check                       Result                 Note
==========================  =====================  ==========================================================
floorplan                   48 of 48               free and claimed spares, columns, pins, utilization 0.65
scan shift                  8 of 8 chains
four-state                  12 and 12              RTL and netlist
clock schedule              14 of 16               loop_capture 24 ps (slow) and 22 ps (fast) inside its
                                                   window against 25 ps; in signoff/pending
hold share, hold buffers    2 of 2, 12 of 12       1,168 buffers, 1.89%: SRAM inputs 520, loop_capture 13,
                                                   other 635
outline                     5 of 5
Liberty views               72 of 72               each corner written in a session of its own
equivalence                 EQUIVALENT             placed netlist against the patched RTL
==========================  =====================  ==========================================================

The clock schedule on the run's own parasitics::

    sram_clock    slow  13 sinks  plan -0.25  offset -0.338 (-0.367 to -0.296)  margin 33 ps  met
    sram_clock    fast  13 sinks  plan -0.25  offset -0.168 (-0.196 to -0.138)  margin 38 ps  met
    loop_capture  slow  16 sinks  plan +0.25  offset +0.348 (+0.331 to +0.376)  margin 24 ps  missed
    loop_capture  fast  16 sinks  plan +0.25  offset +0.138 (+0.122 to +0.146)  margin 22 ps  missed
    clk_core      slow  5,321 flops  mean 2.069  skew 0.245  insertion 2.445
    clk_core      fast  5,321 flops  mean 0.862  skew 0.148  insertion 1.009

The loop_capture group now holds only ``decision_q`` and ``victim_q``. Its delay cells scale 0.39 from slow to fast,
so the spread of the two corners does not fit the window with the guard, and the trim stopped at 0.128 ns from the
plan. Both registers keep about 1.7 and 2.7 ns of setup without the late clock, so the group can be dropped; the
tree stage and the checks need a plan without it first. That is the grade's open item.

Runs in the project's home
--------------------------

At cce721b, ``make fast-signoff THREADS=12 SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS with 29 checks (record not
applicable while it writes the rows of runs/signoff.csv), on the same layout. ``make fast-extra-rules`` (3 cores,
20 min) ran the kit's extra DRC rules on its GDS: 0 markers. ``make fast-handoff`` wrote 16 files with the manifest
and SHA256SUMS, naming commit cce721b (clean) and that run, with the clock schedule check shown as failed; its
self-test cases failed as they must. It was written again at 6425d7b, from the same run and layout, so that
its integration notes carry the grade's power and feed. In the home at cce721b, ``signoff run signoff/sector_cache_fast.toml --release
-j 6 --out build/signoff/fast_release`` ended SIGNOFF PASS with 30 checks, lock and record included (16 min 11 s).

Other runs behind the release
-----------------------------

* CI (``.ci/run`` with an empty HOME, fresh clone of cce721b, 6 threads): 17 passed, 0 failed, 16 min 53 s, beside
  the clean-checkout run. It adds the grade's lock, design and bench checks, its placement and its early sign-off.
* Protocol models after the review (``make model``): both ended with no error found, the pipeline model in 3.9
  million states with a time limit of 1,500 s, since the default 300 s ran out while the machine was busy.
* At commit b7db193, in a fresh clone, ``make gds eco-layout`` rebuilt the 1.1 DEF (30db0b1f...) and the 1.2
  change's DEF (80008239...) byte for byte in 10 min 42 s, and ``make compact-gds`` the 2.0 DEF (fdec57b1...) in
  11 min 41 s. The commits after it change the flow only by the setting ``capture_near_macros``, empty for those
  levels, and by a procedure of the capture step, which is off for them.
