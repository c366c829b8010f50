Sign-off of release 1.3, the reference corrections
==================================================

Release 1.3 is commit a1a74a6. It keeps the RTL of release 1.2 and its changed layout, and corrects the bench's
reference model and checks (``eco/reference.patch``, runs/release_1_3_causes.rst). Its configuration,
``signoff/sector_cache_reference.toml``, judges a copy of the 1.2 layout, which the copy step checks against the DEF
of release 1.2 (sha256 80008239...), with the corrected bench of the release's copy.

Whole run in the home
---------------------

``make reference-signoff SIGNOFF_FLAGS=--record THREADS=8`` in the project's home at commit 9c7e485, whose flow
inputs are those of a1a74a6 (which adds the rows that it wrote), took 24 min 20 s::

    SIGNOFF PASS sector_cache_reference: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.3182 hold_slack_ns=0.10968 power_mw=55.156 die_area_um2=3.411e+06
             die_aspect_ratio=1.3928 cell_area_um2=6.529e+05 wire_length_um=3.2777e+06 synth_cells=28559

The frozen check passed 12 of 12 items against the base layers of release 1.1 (0 cells added, removed, moved or
resized, 83 nets rerouted, the claimed flop of release 1.2 excepted), as for release 1.2, and the goals 16 of 16.
The bench passed 17 of 17 runs, coverage 99.64% of lines and 98.66% of branches (99.64% and 98.66% in release
1.2), mutants 30 of 30 and control 19 of 20. The survivor is mutant 90, as in release 1.2: it writes the ingress
skid buffer's status into both places, and the added place is always written again before it is read. The
excerpt of the report is runs/signoff_report_reference.txt.

Project checks of the same run, on the layout with the run's parasitics:

==========================  =====================  ==========================================================
Check                       Result                 Note
==========================  =====================  ==========================================================
floorplan                   49 of 49               free and claimed spares
scan shift                  8 of 8 chains          672 or 673 flops a chain
four-state                  12 and 12              RTL and netlist
clock schedule              15 of 16               loop_capture 22 ps inside its window at fast against 25
                                                   ps; the row clock_schedule_margin of signoff/pending
hold share, hold buffers    2 of 2, 12 of 12       973 buffers, 1.72%: SRAM inputs 424, loop_capture 276,
                                                   other 273
outline                     5 of 5
Liberty views               72 of 72
equivalence                 EQUIVALENT             the layout's netlist against the RTL of release 1.2,
                                                   which is that of the copy (``make eco-equiv``)
==========================  =====================  ==========================================================

Every figure equals release 1.2's, since the layout and its parasitics are the same: sram_clock 47 and 43 ps,
loop_capture 27 and 22 ps, insertion 2.165 ns and skew 0.291 ns at slow, 0.196 ns at fast, static drop 0.068% on
VDD and 0.047% on VSS at 55.16 mW.

Clean checkout and release run
------------------------------

In a fresh clone of a1a74a6 with an empty build folder, ``make reference-signoff THREADS=8`` built the 1.1 level
from synthesis, the change of release 1.2 on it and the release's copy, in 38 min 60 s while the release run below
shared the machine. The 1.1 DEF (sha256 30db0b1f...) and the changed DEF (80008239...) are release 1.1's and 1.2's,
byte for byte, and the copy step's check of the layout passed. The command ended::

    SIGNOFF PASS sector_cache_reference: 30 passed; not applicable: lock, rebuilt, levels, faults

The layout's netlist was EQUIVALENT to the RTL, and the project checks gave the results of the table above, with
the clock schedule's 15 of 16 (loop_capture at fast, 22 ps). The make ended with an error because of that check,
as for release 1.2.

``signoff run signoff/sector_cache_reference.toml --release --out build/signoff/reference_release -j 6`` in the home
at a1a74a6 took 28 min 8 s::

    SIGNOFF PASS sector_cache_reference: 31 passed; not applicable: rebuilt, levels, faults

``make reference-handoff REFERENCE_RUN_DIR=build/signoff/reference_release`` then wrote the 16 files of the hand-off
(GDS, DEF, LEF, netlist, SPEF and Liberty at three corners, SDC of both modes, the schedule, hold and Liberty tables
and the integration notes) with ``manifest: 16 files of commit a1a74a690802, judged by PASS run``, the project
checks named in it (clock-schedule failed, hold-buffers and liberty-check passed), and its self-test cases failing
as they must. The GDS of the hand-off (sha256 aa15ea7a...) is the one that the change's GDS step writes from the
1.2 DEF; no earlier record gives a GDS hash to compare it with.

Rebuilds of the other releases
------------------------------

In fresh clones, ``make compact-gds THREADS=7`` at commit 34176e8 rebuilt the DEF of release 2.0 (sha256
fdec57b1...) in 13 min 32 s, and ``make fast-gds THREADS=7`` at commit 9c7e485 that of release 2.1 (ba677f4e...) in
9 min 28 s, both byte for byte. Later commits change no input of those levels.

CI
--

``.ci/run`` in a fresh clone of a1a74a6 with an empty HOME passed 18 of 18 steps in 23 min 8 s, with a one-core
DRC run beside it (``ci: 18 passed, 0 failed``). Its reference-regress-ci step passed 190 of 190 runs.

Extra rules
-----------

``make eco-extra-rules THREADS=1`` in the home ran the kit's extra DRC rules on the GDS that release 1.3 hands off
(the change's GDS of the 1.2 DEF). Its maximal rule set ended with ``Number of DRC errors for maximum rule set: 0``
after 5,679 s, and the whole run ended ``PASS  drc  3 of 3 items passed`` with 862 KLayout rules and 0 markers, in
2 h 2 min on one core while the other runs shared the machine.
