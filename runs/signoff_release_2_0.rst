Sign-off of release 2.0, the compact derivative
===============================================

Release 2.0 is commit 8354b79. In a fresh clone of it, with an empty build folder, ``make compact-signoff
THREADS=7`` rebuilt the derivative from synthesis and ended SIGNOFF PASS with 29 checks (lock not applicable outside
the project's home), proved the placed netlist EQUIVALENT to the patched RTL, and passed every project check, in 20
min 33 s while CI ran beside it. Its routed DEF is the home's, byte for byte (sha256 fdec57b1...). The report's
excerpt is runs/signoff_report_compact.txt.

::

    SIGNOFF PASS sector_cache_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... synth_cells=28559 die_area_um2=2.7971e+06 core_area_um2=2.7243e+06 cell_area_um2=6.6123e+05
             wire_length_um=3.4304e+06 power_mw=56.703 period_ns=8.47 ...

In the home at the same commit, ``signoff run signoff/sector_cache_compact.toml --release --out
build/signoff/compact_release`` ended SIGNOFF PASS with 30 checks, lock and record included (8 min 34 s), and ``make
compact-handoff`` wrote 16 files with the manifest and SHA256SUMS: the judged GDS and DEF, the LEF, the run's
netlist and SPEF at three corners, Liberty at three corners, SDC of both modes, the schedule, hold and Liberty tables
and the integration notes. The manifest names commit 8354b79 (clean) and the judged whole run, the home's at commit
bea1b54 on the same layout and inputs, and its self-test cases failed as they must. CI (``.ci/run`` with an empty
HOME, fresh clone of 8354b79): 14 passed, 0 failed, 11 min 27 s.

Runs in the project's home
--------------------------

The first whole run of the derivative (``make compact-signoff THREADS=12`` at commit 2bef5d4 with the floorplan
check staged) ended SIGNOFF FAIL: 28 checks passed, and electrical and record failed. The record failed because
runs/signoff.csv had no row for the derivative yet. Electrical found:

::

    slew/func/slow_1p08V_125C         1 pins over; worst u_directory.u_sram.u_macro/A_BM[10] 0.6243 ns (at most 0.5952)
    capacitance/shift/slow_1p08V_125C 2 pins over; worst rebuffer2371/X 358.4 fF (at most 300), rebuffer2370/X 327.4 fF
    capacitance/shift/typ_1p20V_25C   1 pins over; worst rebuffer2371/X 328 fF (at most 300)

The two buffers drive scan_en, which the func constraints hold at 0, so neither the placement's repair nor the
clock tree stage's, both timed in func mode, saw their loads. The finish stage times both modes, so the derivative's
finish stage now runs repair_design before its last hold repair (setting finish_repair_design, off for the block).
It resized four cells and added two buffers. The project's own checks of that run passed but the outline check,
which still held the derivative to the block's 53%; it now takes the target from FLOORPLAN_TARGET_UTILIZATION.

With that, ``make compact-signoff THREADS=10 SIGNOFF_FLAGS=--record`` at commit bea1b54 ended SIGNOFF PASS with 29
checks (9 min 11 s for the run, the equivalence proof and the checks), and wrote the derivative's rows of
runs/signoff.csv. ``signoff run signoff/sector_cache_compact.toml --release`` on the same layout at commit 9873935
ended SIGNOFF PASS with 30 checks, lock and record included (8 min 38 s). ``make compact-extra-rules`` (3 cores, 17
min) ran the kit's 862 extra rules on the same GDS: 0 markers.

==================================  ===============  ===============
Figure                              First run        Kept layout
==================================  ===============  ===============
setup WNS (slow)                    not kept         +0.382 ns
hold WNS (fast)                     not kept         +0.080 ns
electrical                          15 of 19         19 of 19
cell area                           661,227 um²      661,229 um²
==================================  ===============  ===============

The first run's report was replaced by the next before its slacks were copied out, so its row in runs/runs.csv
has no slack.

Project checks on the kept layout
---------------------------------

================================  =================================================================
Check                             Result
================================  =================================================================
floorplan                         48 of 48 (columns, channels, corridors, pins, scan, spares)
floorplan self-test               4 of 4 faults caught on tests/cases/compact_floorplan_bad.py's copy
scan shift                        8 of 8 chains
four-state                        12 of 12 on RTL and on the netlist
clock schedule                    every item met; margins 55 and 37 ps (sram_clock), 32 and 28 ps
                                  (loop_capture); insertion 2.486 ns, skew 0.249 ns at slow
hold share, hold buffers          2.38%; 1,420 buffers (502 SRAM inputs, 323 loop_capture, 595 other)
outline                           passed, 64.8% at sizing against the plan's 65%
Liberty check                     72 of 72
equivalence of the placed netlist EQUIVALENT to the patched RTL
self-tests of the checks          each failed as it must
================================  =================================================================

Rebuild of releases 1.1 and 1.2
-------------------------------

In fresh clones of commits 9873935 and 8354b79, ``make gds eco-layout THREADS=4`` took 8 min 42 s and 8 min 44 s. In
both the 1.1 routed DEF has sha256 30db0b1f..., the same file as release 1.1's hand-off (eco/base_layout.sha256),
and the change's DEF 80008239..., the file of release 1.2. The flow changes for the derivative (the macro script split out of the floorplan, the spare
site fix, the spine and finish settings) leave the block's layouts as they were.

What was not run: the whole ``make signoff`` of releases 1.1 and 1.2 at this head; the density rules; ATPG.
