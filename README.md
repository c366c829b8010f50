# Bloedite-RSC read-ahead sector cache

`sector_cache` is the read-ahead sector cache of a shingled-recording drive SoC. It takes decoded 4 KiB sectors from
the read channel's LDPC decoder, checks their CRC-32, stages up to four of them in SRAM buffer slots, records every
sector of the current track window in a tag directory, and accumulates the band's outer-code parity (P by XOR, Q by
Reed-Solomon over GF(2^8)) in whatever order sectors complete. The buffer manager looks sectors up and receives hits
on a 64-bit AXI4-Stream; firmware moves the window, names bands and asks for rewrite and parity sectors over APB,
which leave on the write formatter's stream. Every stream moves one 64-bit word per cycle.

The block is one flat level in IHP SG13G2 at 118 MHz (8.47 ns) at the slow corner (1.08 V, 125 C), with about
30,000 cells and nine SRAM macros, two functional clocks (clk_core, pclk) plus scan_clk, and two modes (func and
scan shift). Version 1.2 adds the CONTROL register, whose bit hit_disable stops read-ahead hits for diagnostic reads
from the media without moving the window, as a metal-only change on the layout of release 1.1. Release 2.0 is a
compact derivative for the next SoC floorplan: the function of release 1.2 taken through the whole flow on an
outline of 2.80 mm², 18% smaller, as a new hard macro rather than a drop-in replacement for release 1.x. Release 2.1
is the 133 MHz speed grade of the derivative: clk_core at 7.50 ns at slow on the same outline, pins and function.
Release 1.3 keeps the RTL and layout of release 1.2 and corrects the bench's reference model and the specification,
after a seed regression of the bench found every release's random run failing on some seeds and each failure was
traced to the model, not the design.

![Routed layout of release 2.1](doc/images/sector_cache_fast.png)

The picture shows the routed layout of release 2.1 (die 1,973.28 by 1,417.50 um, as release 2.0): the parity macros
in a column against the west edge and the slot macros against the east edge, each column as two pairs with a
channel, the directory in the band between the slot pairs, and the logic in the column between them. The
horizontal wiring crosses the macros on Metal5; the spare cells are the yellow marks. `make fast-picture` draws it
again. The layouts of releases 1.1, 1.2 and 2.0 are shown in their own sections or files
(`doc/images/sector_cache_compact.png` for 2.0).

## Releases

| Version | Commit | Sign-off verdict | Record |
|---|---|---|---|
| 1.0 | 22a7058 | SIGNOFF PASS, 28 checks in a clean checkout, 30 in the release run; clock schedule margin open | `runs/signoff_release.rst` |
| 1.1 | 7f88d36 | SIGNOFF PASS, 28 checks in a clean checkout, 30 in the release run; loop_capture margin open | `runs/signoff_release_1_1.rst` |
| 1.2 | dcbaa69 | 1.1 level and change: SIGNOFF PASS in a clean checkout; change's release run SIGNOFF PASS, 31 checks; loop_capture margin open | `runs/signoff_release_1_2.rst` |
| 2.0 | 8354b79 | derivative: SIGNOFF PASS in a clean checkout, 29 checks; release run SIGNOFF PASS, 30 checks; every project check passes | `runs/signoff_release_2_0.rst` |
| 2.1 | cce721b | speed grade: SIGNOFF PASS in a clean checkout, 29 checks; release run SIGNOFF PASS, 30 checks; loop_capture margin open | `runs/signoff_release_2_1.rst` |
| 1.3 | a1a74a6 | release 1.2's layout with the corrected bench: SIGNOFF PASS in a clean checkout, 30 checks; release run SIGNOFF PASS, 31 checks; loop_capture margin of 1.2 open | `runs/signoff_release_1_3.rst` |

Releases are named by commit; the repository holds no tags. To rebuild a release, clone the repository, check out
its commit and run `make signoff` (or `make gds` for the layout alone) with an empty `build/`.

- Release 1.1: at commit 7f88d36, or at any later commit, since `rtl/` and the flow of the 1.1 level stay as released:
  `make gds` builds it, and its routed DEF is the same file, byte for byte, as that of the 1.1 hand-off (sha256
  30db0b1f..., also in `eco/base_layout.sha256`).
- Release 1.2: at commit dcbaa69, `make signoff` builds the 1.1 level, then applies `eco/rtl.patch` and
  `eco/bench.patch` to a copy of the project under `build/eco`, synthesizes it with the unchanged script, runs the
  change script `eco/hit_disable.tcl` on the 1.1 layout (`make eco-layout`; it refuses any other base) and signs
  off both. `make eco-handoff` writes the hand-off of the changed layout.
- Release 2.0: at commit 8354b79, `make compact-signoff` copies the project under `build/compact`, applies both
  patches of release 1.2 and the derivative's settings (`compact/`), builds it from synthesis to GDS, and runs the
  sign-off command on `signoff/sector_cache_compact.toml` and the project's own checks on it. `make compact-handoff`
  writes its hand-off. `make signoff` still builds and signs off releases 1.1 and 1.2 as before.
- Release 2.1: at commit cce721b, `make fast-signoff` builds the derivative's copy under `build/fast` with
  `fast/rtl.patch` after the patches of release 1.2, the derivative's settings and `fast/settings.tcl`, and
  clk_core at 7.50 ns (`CORE_PERIOD_NS`), then runs the sign-off command on `signoff/sector_cache_fast.toml` and the
  project's own checks. `make fast-handoff` writes its hand-off. Releases 1.1, 1.2 and 2.0 still build as released
  from this commit (see Status).

- Release 1.3: at commit a1a74a6, `make reference-signoff` builds the 1.1 level and the change of release 1.2 as
  above, copies the changed layout into `build/reference/final` and checks it against the DEF of release 1.2, applies
  `eco/reference.patch` after the patches of release 1.2 to a copy under `build/reference`, and runs the sign-off
  command on `signoff/sector_cache_reference.toml` with the equivalence proof and the project's checks.
  `make reference-regress` runs the seed regression on that copy, and `make reference-handoff` writes its hand-off.

Release 1.0 was rebuilt so with the installed tools in a fresh clone of 22a7058 (`make gds THREADS=4`): its routed
DEF is the same file, byte for byte, as the one of its hand-off, and its GDS holds the same geometry.

## Targets and results

The figures of release 2.1 are in its own section below. Figures of release 2.0 are from the derivative's whole run, `make compact-signoff` in a clean checkout of commit
8354b79, the release, recorded in `runs/signoff_release_2_0.rst` with an excerpt of the report in
`runs/signoff_report_compact.txt`, except where a row names another run. The schedule and hold rows are measured on
that run's own parasitics of each corner.

| Target | Limit | Result |
|---|---|---|
| clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty | >= 0 | +0.382 ns in sign-off (both modes, three corners) |
| Hold at slow and fast (1.32 V, -40 C) | >= 0 | +0.080 ns in func, +0.105 ns in shift, in sign-off (three corners) |
| Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns) | from the mean arrival | sign-off sdc, constrained and clocks checks passed |
| Die area (locked goal of the derivative) | <= 2,800,000 um² | 2,797,124 um² (1,973.28 by 1,417.50 um) |
| Width over height (locked goal) | 1.38 to 1.42 | 1.392 |
| Insertion delay, scheduled sinks included | <= 2.7 ns | 2.486 ns at slow |
| Skew among unscheduled flops | <= 0.6 ns | 0.249 ns at slow, 0.114 ns at fast |
| sram_clock offset (plan -0.25 ns) | within 150 ps of plan at both corners | met: -0.317 ns slow, -0.186 ns fast (mean), every sink inside |
| loop_capture offset (plan +0.25 ns) | within 150 ps of plan at both corners | met: +0.338 ns slow, +0.146 ns fast (mean), every sink inside |
| Schedule margin | every sink 25 ps inside its window | met: sram_clock 55 ps (slow), 37 ps (fast); loop_capture 32 ps, 28 ps |
| Hold buffers | < 8% of cell area | 1,420 cells, 2.38% (SRAM inputs 0.92%, loop_capture 0.45%, other 1.01%) |
| Spare cells | 1% to 2% of cell area, every unit within reach | 70 clusters, 700 cells, 1.38% of the cell area, every unit within 165 um |
| Static IR drop per rail | <= 3% | 0.104% VDD, 0.061% VSS at 56.7 mW, fed at the chip strap crossings |
| DRC and LVS (kit decks, no waiver) | clean | 0 DRC markers from 590 rules, LVS 12 of 12 items passed |
| DRC with the kit's extra rules | clean | 0 markers from 862 rules (`make compact-extra-rules` in the home at commit bea1b54, 17 min) |
| Equivalence | proved | sign-off equiv against the patched synthesis; the placed netlist EQUIVALENT to the patched RTL (`make compact-equiv`) |
| Liberty views against flat timing | within 20 ps, or listed | 72 of 72 items passed |
| Coverage and mutants of the patched copy | 90% lines and branches; 26 of 30, control 14 of 20 | 99.6%, 98.7%; 30 of 30, control 19 of 20 (mutant 90 survives; see Status) |
| Sustained throughput (ingress, hit, format) | <= 512.5 cycles per sector | 512, 512, 512 (bench workload) |
| First hit word | <= 8 cycles | 7 cycles |
| Size | about 30,000 cells | 28,559 cells in synthesis, 5,381 registers; 38,537 cells placed |
| Scan | eight chains, full scan | 672 or 673 flops a chain, the CONTROL flop among them, two lockup latches; shift simulation passes on all eight |

The clock schedule of release 2.0, per group and corner with planned and achieved latency:

| Group | Corner | Sinks | Planned offset | Planned latency | Achieved latency (mean, lowest, highest) | Achieved offset (mean, lowest, highest) | Margin |
|---|---|---|---|---|---|---|---|
| sram_clock | slow | 13 | -0.25 | 1.869 | 1.802, 1.774, 1.824 | -0.317, -0.345, -0.295 | 55 ps |
| sram_clock | fast | 13 | -0.25 | 0.669 | 0.733, 0.715, 0.782 | -0.186, -0.204, -0.137 | 37 ps |
| loop_capture | slow | 156 | +0.25 | 2.369 | 2.457, 2.413, 2.486 | +0.338, +0.294, +0.368 | 32 ps |
| loop_capture | fast | 156 | +0.25 | 1.169 | 1.065, 1.047, 1.083 | +0.146, +0.128, +0.164 | 28 ps |

Times are in ns. The planned latency is the mean arrival at the 5,141 unscheduled clk_core flops (2.119 ns at slow,
0.919 ns at fast) plus the planned offset. The hold buffers split by where they sit, with the worst fast hold slack
into each class:

| Class | Buffers | Share of cell area | Worst hold at fast, func | Worst hold at fast, shift |
|---|---|---|---|---|
| SRAM data, address, mask and enable inputs | 502 | 0.92% | 0.127 ns | 0.127 ns |
| loop_capture data pins | 323 | 0.45% | 0.121 ns | 0.121 ns |
| everything else | 595 | 1.01% | 0.080 ns | 0.105 ns |
| total | 1,420 | 2.38% | 0.080 ns | 0.105 ns |

Both tables are files of the derivative's hand-off (`clock_schedule.rst`, `hold_buffers.rst`), written by the
project's checks.

## Status

Release 1.3 is commit a1a74a6. In the project's home, `make reference-signoff SIGNOFF_FLAGS=--record` ended
**SIGNOFF PASS** (30 checks; record not applicable while writing its rows) on the copy of the 1.2 layout with the
corrected bench, with the frozen check and the change's goals passing against the base layers of release 1.1, the
layout's netlist EQUIVALENT to the RTL, and every project check as for release 1.2: floorplan 49 of 49, scan shift
on all eight chains, four-state 12 and 12, hold share and hold buffers by class, outline 5 of 5, Liberty views 72 of
72, and the clock schedule's loop_capture guard missed by 3 ps at fast, the row that release 1.2 already has in
`signoff/pending`. In a clean checkout of a1a74a6, `make reference-signoff THREADS=8`
rebuilt the 1.1 layout and the 1.2 change byte for byte (DEF sha256 30db0b1f... and 80008239...) and ended
**SIGNOFF PASS** with 30 checks (lock not applicable outside the home) and the same project checks, in 39 min from
an empty build. A release run (`--release`) in the home ended **SIGNOFF PASS** with 31 checks, lock and record
included (28 min), and `make reference-handoff` wrote the 16-file hand-off with a manifest of a1a74a6 (clean) naming
that run. Release 1.3 is therefore **signed off**, with release 1.2's loop_capture guard open. The seed regression passes 800 of 800 runs on the release's copy, in the project's
build and without the register checks, where every earlier release copy failed on 27 to 35 random seeds of 300
(section Release 1.3). The releases 2.0 and 2.1, rebuilt from commits 34176e8 and 9c7e485 with their DEFs byte for
byte (sha256 fdec57b1... and ba677f4e...), keep their released benches and stay open in the regression.

Closed with release 1.3:
- The seed regression (`make regress` and the levels' targets), its counts before any change on the copies of
  releases 1.1, 1.2, 2.0 and 2.1, and its CI subset on the release's copy.
- The seven kinds of random-run failure, each traced to its first divergence and decided against the
  specification: all in the reference model or a bench check, none in the RTL (`runs/release_1_3_causes.rst`),
  with a directed run for each that failed on the earlier model, and the specification corrected where it
  disagreed with itself or was silent.
- The review of the corrections (design review, Review of the reference corrections of release 1.3): three serious
  and three minor findings, each fixed with its test. Review finding F9 of release 2.1 is closed for releases 1.x.

Open with release 1.3:
- **Releases 2.0 and 2.1 in the regression.** Their released benches fail on 35 and 27 random seeds of 300. The RTL of
  2.0 is that of release 1.2, so the corrected bench holds for it, but no release of the derivative carries it yet.
  On 2.1 the corrected bench fails 459 of 800 runs: its cancel pass ends one or two cycles after the cycle that the
  specification gives for the block, and its register read one cycle later (specification, section Speed grade).
  The next release of the derivative needs both cycles stated and the model to follow them.
- In sign-off's build, which cannot see the core's access cycle, the first APB transfer after a pclk or core reset
  is matched over the cycles up to its completion, not the two candidate cycles (tb/README.rst, Register access
  cycle). The project's build is exact there.
- The model takes the cycle in which four interrupt sources reach IRQ_PENDING from the design; the specification
  gives only that they take effect at the end of their deciding cycle.
- Mutant 90 survives as in release 1.2, and the bench's mutants took 23 minutes with the new runs, so CI runs the
  release copy's bench without them and the whole runs judge them.
- Carried from release 1.2: the loop_capture margin (`signoff/pending`), the CONTROL flop on no scan chain, no ATPG,
  the SRAM fast views at -55 C and the two-port macro without a named Liberty view, no density rules, the reset
  bound in the Liberty view, and the duplicated egress and protocol-model code.

Release 2.1 is commit cce721b. In the project's home, `make fast-signoff SIGNOFF_FLAGS=--record` at that commit
ended **SIGNOFF PASS** (29 checks; record not applicable while writing its rows) with setup +0.138 ns and hold
+0.100 ns, proved the placed netlist EQUIVALENT to the grade's patched RTL, and every project check but one passed:
floorplan 48 of 48, scan shift on all eight chains, four-state 12 and 12, hold share and hold buffers by class,
outline 5 of 5, Liberty views 72 of 72. The clock schedule check misses its 25 ps guard on loop_capture (24 ps at
slow, 22 ps at fast), which stands in `signoff/pending`. The kit's extra DRC rules found 0 markers
(`make fast-extra-rules`, 20 min). `make fast-handoff` wrote the 16-file hand-off with a manifest of cce721b naming
that run, and again at 6425d7b, on the same run and layout, so that its integration notes carry the grade's power
and feed. In a clean checkout of cce721b, `make fast-signoff` ended **SIGNOFF PASS** with 29 checks in 19 min 49 s,
with the same routed DEF, byte for byte (sha256 ba677f4e...), and a release run (`--release`) in the home ended
**SIGNOFF PASS** with 30 checks, lock and record included. CI passed 17 of 17 in 16 min 53 s. The grade is therefore
**signed off**, with the loop_capture guard open (`runs/signoff_release_2_1.rst`). After the release, commits 0248c48
and 216db04 restructure the capture step and the CI loop without changing their behaviour: the grade's placed DEF
is the same file (sha256 da2cb424...), and a failed placement still skips the steps that need it. At commit
b7db193, whose flow and settings the later commits change only by a setting that the other levels leave empty and
by a procedure of the capture step, which is off for them, a
fresh clone rebuilt the 1.1 DEF (sha256 30db0b1f...), the 1.2 change's DEF (80008239...) and the 2.0 DEF
(fdec57b1...) byte for byte.

Closed with release 2.1:
- clk_core at 7.50 ns at slow on the derivative's outline, with SIGNOFF PASS in func and shift at every corner and
  every path class passing (table in Release 2.1).
- The timing study of release 2.0 at 7.50 ns, the read budgets and the clock plan's bound from the corner ratio
  (specification, section Speed grade; `runs/fast_timing_study.rst`).
- The design review of the grade's plan: five serious and four minor findings (design review, Review of the speed
  grade of release 2.1). F1 to F5 are fixed in the signed-off layout, and F8 in the documents.
- One helper reads FLOORPLAN_TARGET_UTILIZATION for both checks, and the derivative's outline takes the block's
  margins and site size.

Open with release 2.1:
- **loop_capture margin of the grade.** The 16 sinks of `decision_q` and `victim_q` lie 24 ps inside the window at
  slow and 22 ps at fast, against the 25 ps guard (`signoff/pending`). Their paths keep about 1.7 and 2.7 ns on the
  balanced clock, so the fix is to drop the group from the grade, which the tree stage and the checks do not yet
  allow for a plan without it.
- The control mutant that survives on the grade is mutant 90 in the new lookup logic (`rewrite_wait_next`, bit 1
  inverted); the bench is locked.
- Review findings left open: F6 (the `dec_tag` input registers now stand about 549 um in from the west pins, with
  +0.64 ns), F7 (capture registers move after the scan stitch, so their scan wires are longer), F9 (the bench's
  random run fails on some seeds other than its own, on release 2.0's RTL as well). The bench does not fail if the
  parity engine's fourth stage is left out of `words_in_flight`; the same-word distance rests on an argument
  (specification, section Speed grade).
- The grade's first clock tree and route ran before the review's findings came back; the signed-off layout came
  after them.
- The grade's global route exceeds the adjusted capacity by 5,663 tracks on 1,933 edges, all with free tracks, and
  detailed routing ended with 0 markers.

Closed with release 2.0:
- The derivative at 65% on 2,797,124 um², two columns of mirrored macro pairs with corridors, judged against the
  block's banks on the same outline at placement and global route (`runs/compact_floorplan.rst`), with every figure
  of the table above.
- The design review of the derivative's plan (design review, Review of the compact derivative of release 2.0):
  three serious and three minor findings, each with its fix.
- The floorplan check judges the derivative's columns and fails a copy of its placement with four macros out of
  place; the outline check takes the derivative's planned utilization.
- The loop_capture guard, which the block misses by 2 ps, is met on the derivative at both corners.

Open:
- **A smaller outline.** At 70% (2,591,146 um²) the layout routed with 0 DRC markers and +0.398 ns of setup in the
  flow's own extraction, but its loop_capture sinks lay 20 ps inside the window at fast and 24 ps at slow, under the
  25 ps guard, and it was not signed off (`runs/compact_floorplan.rst`).
- **loop_capture margin of releases 1.1 and 1.2.** On the sign-off parasitics their loop_capture sinks nearest the
  window's edge lie 23 ps inside at fast on the 1.1 level and 22 ps on the change, against 25 ps (`signoff/pending`,
  `runs/schedule_spines.rst`). A metal-only change cannot resize them, and release 2.0 does not change them.
- Mutant 90 survives in both the change and the derivative: it writes the ingress skid buffer's status into both
  places, the added one is always written again before it is read, and the sign-off's proof of that timed out. The
  bench is locked, and its skid_status check catches the fault only when the first place alone is wrong.
- The derivative's global route still exceeds the router's adjusted capacity by 3,110 tracks on 1,925 gcell edges,
  all with free tracks; the detailed route ended with 0 markers. The first placements of the plan ran before its
  review.
- The CONTROL flop of release 1.2 is on no scan chain (176 stuck-at faults lose reliable test, by count); in 2.0 it
  is an ordinary register on a chain. No ATPG was run on any netlist.
- Stand-ins, listed as deviations in the integration notes: the kit ships its fast SRAM views at -55 C only, and they
  stand in for the -40 C corner; the two-port parity macro has no Liberty view named in the sign-off configuration.
- The decks' density rules were not run: no layout carries metal fill.
- The reset inputs' bound reads too optimistic from the Liberty view at slow, which a Liberty arc cannot express;
  the integration notes tell the chip not to read that bound from the view.
- Duplicated code between the two egress units and between the two protocol models is not refactored.

## Release 1.3

Release 1.3 corrects the bench's reference model and checks, which had judged every earlier release on one seed of
the random run. The seed regression (`make regress`, `runs/seed_regression.rst`) found the random run failing on 27
to 35 of 300 seeds of every release copy, in seven kinds. Each was traced to the first cycle in which the design and
the model part (`runs/release_1_3_causes.rst`), and each was a fault of the model or of a check of the bench: the
RTL followed the specification every time. Release 1.3 therefore keeps the RTL of release 1.2 and its layout, byte
for byte, and is the patch `eco/reference.patch` after those of release 1.2 with the corrected specification.
Against release 1.2 (commit dcbaa69):

| Kind | Symptom | Failing seeds before (regression form) | Cause | Side | Fix | Directed case |
|---|---|---|---|---|---|---|
| A | a status-3 entry holds band_member 1, model expects 0 | 14 of 300 (7, 13, 22, 41, 65, ...) | a bad re-read of an index whose earlier good copy P and Q hold; the specification's write table disagreed with the field's definition | model and specification | band_member as for a good non-member (1 here); write table corrected | reread_error |
| B | an entry holds another slot | 105, 218, 296 | the model freed a cancel slot up to 40 cycles after the design, so a start took another victim | model | the cancel pass's cycles worked out from the specification, which now states them | cancel_victim, swept across the FREE cycle |
| C | a lookup hits where the model expects a miss, then "hit data of another tag" | 10 of 300 (11, 20, 33, 51, ...) | as B: the design kept a copy that the model had evicted; every hit carried the data of the tag looked up | model | as B | cancel_victim |
| D | `dec_ready` low with no stall pending | 90 (1.2 copy) | the model counted the pass behind a short switching member from its first beat, ignoring decoder gaps | model and stall check | as B | short_switch |
| E | IRQ_PENDING bit set where the model has it clear | 74, 140, 152, 203, 286 | the model cleared at the transfer's completion; the core clears in its access cycle, and a later event stays set | model | the access cycle, exact in the project's build, its two candidates in sign-off's | irq_clear_race |
| F | BAND_CURRENT reads 0 early | 48 | the read's value is that of the core's access cycle, not of completion | bench check | as E | band_read_race |
| G | a lookup answers failed where the model expects pending | 99 | as D | model | as B | short_switch |

- Spares claimed: none. Nets changed: none. Masks to remake: none; the GDS is that of release 1.2.
- The sign-off configuration `signoff/sector_cache_reference.toml` names a copy of the changed layout of release 1.2,
  which `make reference-layout` checks against the DEF of release 1.2 (sha256 80008239...). Its frozen table and
  goals are those of release 1.2, against the base layers of release 1.1, because the frozen check refuses a start
  that is the final layout itself.
- The specification gains the cycles of a cancel pass and band_member of a bad re-read; the interface specification
  the core's access cycle for reads and IRQ_PENDING clears, the slot held by a cancel pass and the victim of a start
  against it, the next member's wait, and band_member after a move to the same track. Firmware notes are in the
  integration notes, section Reference corrections.
- The design review (Review of the reference corrections of release 1.3) found three serious and three minor faults
  in the first corrections; each is fixed, with the test that covers it.
- No picture of a change: no cell or wire differs from release 1.2, whose picture and close view are in the section
  Release 1.2.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Setup slack (slow) | +0.318 ns | +0.318 ns |
| Hold slack (fast) | +0.110 ns | +0.110 ns |
| sram_clock offset, slow and fast (mean) | -0.316, -0.179 ns | -0.316, -0.179 ns |
| sram_clock margin, slow and fast | 47, 43 ps | 47, 43 ps |
| loop_capture offset, slow and fast (mean) | +0.348, +0.146 ns | +0.348, +0.146 ns |
| loop_capture margin, slow and fast | 27, 22 ps | 27, 22 ps |
| Insertion delay, skew at slow | 2.165, 0.291 ns | 2.165, 0.291 ns |
| Hold buffers | 973, 1.72% | 973, 1.72% |
| Cell area | 652,903 um² | 652,903 um² (the same layout) |
| Power | 55.16 mW | 55.16 mW |
| DRC with the kit's extra rules | 0 markers from 862 rules | 0 markers from 862 rules on the same GDS (`make eco-extra-rules` in the home at commit a1a74a6, 2 h 2 min on one core) |
| Mutants, all and control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (mutant 90 survives, as before) |
| Coverage, lines and branches | 99.64%, 98.66% | 99.64%, 98.66% |
| Bench runs | 12 | 17 (reread_error, cancel_victim, short_switch, irq_clear_race, band_read_race) |
| Random run over 300 seeds (seed regression) | 265 passed | 300 passed |
| Registers | 5,381 | 5,381 |

Figures of release 1.3 are from `make reference-signoff SIGNOFF_FLAGS=--record THREADS=8` in the home at commit
9c7e485 (the flow inputs of commit a1a74a6, which adds the recorded rows), recorded in `runs/signoff_release_1_3.rst`
with an excerpt of the report in `runs/signoff_report_reference.txt`. The release 1.2 column is that of its
release record.

The seed regression on every release copy, random run over 300 seeds and every other run over 20 (or 100 for
lookups), two-state with a four-state subset:

| Copy | Period | Random passed | Other runs | State |
|---|---|---|---|---|
| 1.1 (`rtl/`, its released bench) | 8.47 ns | 266 of 300 | all pass | released bench kept; its RTL less CONTROL is judged by 1.3 |
| 1.2 (its released bench) | 8.47 ns | 265 of 300 | all pass | released bench kept; superseded by 1.3 |
| 1.3 (RTL of 1.2, corrected bench) | 8.47 ns | 300 of 300 | all pass, 800 of 800 runs, also without the register checks | closed |
| 2.0 (its released bench) | 8.47 ns | 265 of 300 | all pass | **open** until a release of the derivative carries the corrected bench; its RTL is 1.2's |
| 2.1 (its released bench) | 7.50 ns | 273 of 300 | all pass | **open**; with the corrected bench 341 of 800 runs pass, because its cancel pass and register read end one or two cycles later |

Counts before the correction are from `runs/seed_regression.rst` at commit 84954dc; the 1.3 count is from `make
reference-regress THREADS=6` in the home at commit 34176e8, and the 2.1 count with the corrected bench from its
copy's regression at the same commit (`runs/release_1_3_causes.rst`).

## Release 2.1

Release 2.1 is commit cce721b: the derivative of release 2.0 with clk_core at 7.50 ns (133 MHz) at slow, on the
same outline, macro arrangement, pins and power straps, with the function of release 1.2. pclk, scan_clk, the modes,
the derates and uncertainty and the port budgets in ns are unchanged, so the block's share of each clk_core port is
0.97 ns smaller. Its plan is in the specification (section Speed grade), its review in the design review (Review of
the speed grade of release 2.1, F1 to F9), its timing study in `runs/fast_timing_study.rst` and its three layouts in
`runs/fast_closure.rst`. Against release 2.0 (commit 8354b79):

- RTL: `fast/rtl.patch`, applied after the patch of release 1.2. Read registers at the parity macros' outputs with
  a fourth parity stage, a shorter ingress CRC check and search, lookup and slot-control logic with the track
  compare and the pin count's adder moved off the directory's output, and a pre-decoded register read. No port
  cycle changes, the first hit word stays at 7 cycles and INFLIGHT_DEPTH stays 82; 40 registers more (5,421).
- Floorplan: every register whose data pin hangs on an SRAM output, and the lookup's status registers, are placed in
  front of their macro's pins (`capture_beside_macros`, `capture_near_macros`). The outline is unchanged.
- Clock plan: sram_clock stays at -0.25 ns. loop_capture keeps only `decision_q` and `victim_q`; no port register
  and no new register is scheduled.
- Flow, constraints and checks take the period from `CORE_PERIOD_NS`. Each new step is off in the other levels'
  settings, and releases 1.1, 1.2 and 2.0 rebuild byte for byte.

The path classes at 7.50 ns at slow, worst slack in ns, before (release 2.0's routed layout on its sign-off
parasitics, `make fast-study-2.0`) and after (the grade's final layout with the flow's extraction), with each fix:

| Class | Release 2.0 at 7.50 ns | Release 2.1 | Fix |
|---|---|---|---|
| slot read | -0.419 (77 failing) | +0.369 | read registers placed at the pins |
| parity read | -0.411 (117 failing) | +0.121 | read registers at the pins (RTL), placed at the pins |
| directory read | -0.228 (19 failing) | +0.170 | logic moved behind `decision_q`, status registers at the pins |
| ingress other | -0.587 (32 failing) | +0.076 | CRC and search restructured, repair at 7.50 ns |
| lookup | -0.387 | +0.294 | match flags captured without the enable, repair |
| registers and bridge | -0.297 | +1.004 | read address pre-decoded into flags |
| slot control | -0.206 | +0.550 | late take selects last |
| parity other | -0.198 | +0.925 | one-hot read return, power looked up at cancel start |
| ingress CRC | -0.142 | +0.245 | CRC of each word formed a beat ahead |
| ports in | -0.083 | +0.403 | repair at 7.50 ns |
| SRAM inputs, other | -0.014, -0.039 | +1.486, +0.507 | repair at 7.50 ns |

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| clk_core period at slow | 8.47 ns | 7.50 ns |
| Setup slack (slow), worst path | +0.382 ns | +0.138 ns, parity `A_DOUT` to `q_read_q[4]` |
| Hold slack (fast), func and shift | +0.080, +0.105 ns | +0.100, +0.104 ns |
| Registers, cells in synthesis | 5,381, 28,559 | 5,421 (+40), 28,479 |
| Cells and cell area (final) | 38,537, 661,229 um² | 37,834, 659,614 um² |
| Utilization of the core (cells and macros) | 71.0% | 71.0% |
| Standard-cell density in the rows outside macros and halos | 57.9% | 57.8% (same 1.141 mm² of rows) |
| Wire length (sign-off) | 3.43 m | 3.36 m |
| Global route over the adjusted capacity | 3,110 tracks | 5,663 tracks on 1,933 edges, all with free tracks |
| Power on the bench workload | 56.70 mW at 8.47 ns | 65.33 mW at 7.50 ns |
| Static IR drop, VDD and VSS | 0.104%, 0.061% | 0.109%, 0.062% |
| Hold buffers | 1,420, 2.38% | 1,168, 1.89% (SRAM inputs 0.92%, loop_capture 0.03%, other 0.94%) |
| Insertion delay, skew at slow | 2.486, 0.249 ns | 2.445, 0.245 ns |
| sram_clock offset (slow, fast), margin | -0.317, -0.186 ns; 55, 37 ps | -0.338, -0.168 ns; 33, 38 ps |
| loop_capture offset (slow, fast), margin | +0.338, +0.146 ns; 32, 28 ps | +0.348, +0.138 ns; 24, 22 ps (guard 25 ps missed) |
| Coverage, mutants | 99.6%, 98.7%; 30 of 30, control 19 of 20 | 99.7%, 98.7%; 30 of 30, control 19 of 20 |

Figures of release 2.1 are from the whole run in the project's home at cce721b (`make fast-signoff
SIGNOFF_FLAGS=--record`), the same layout as the clean-checkout run in `runs/signoff_release_2_1.rst`, with an
excerpt in `runs/signoff_report_fast.txt`. The density is the final cell area over the rows that release 2.0's
figure counted.

## Release 2.0

Release 2.0 is commit 8354b79: the function of release 1.2 (`rtl/` with `eco/rtl.patch`, the bench with
`eco/bench.patch`) on a new outline, through the whole flow from synthesis. Against release 1.2 (commit dcbaa69):

- Outline: 369 rows by 4,069 sites, cells and macros at 65% of the core of the derivative's own synthesis
  (specification, section Compact derivative). The floorplan stops if a netlist fills it outside 63% to 67%.
- Macros: two columns instead of two banks. The parity column stands 30 um in from the west edge and the slot
  column 80 um in from the east edge; each holds two pairs, the inner slot of each pair facing the band with the
  directory, and the corridors carry the wires between the channels and the bands. Pins keep their edges.
- Clock tree: both scheduled groups kept at their plans; spine repeaters are kept off the macros. The finish stage
  also repairs slew and capacitance in both modes, since scan_en's tree is seen only in shift mode.
- Scan: the CONTROL flop is on a chain; eight chains of 672 or 673 flops.
- The flow of releases 1.1 and 1.2 is unchanged in effect: each new step is off in the block's settings.

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Die area, width over height | 3,410,985 um², 1.393 | 2,797,124 um², 1.392 |
| Utilization of the core (cells and macros, final) | 57.9% | 71.0% |
| Standard-cell density in the rows outside macros and halos | 37.3% (1.750 mm² of rows) | 57.9% (1.141 mm² of rows) |
| Wire length (sign-off) | 3.28 m | 3.43 m |
| Setup slack (slow) | +0.318 ns | +0.382 ns |
| Hold slack (fast) | +0.110 ns | +0.080 ns |
| Power on the bench workload | 55.16 mW | 56.70 mW |
| Static IR drop, VDD and VSS | 0.068%, 0.047% | 0.104%, 0.061% |
| Hold buffers | 973, 1.72% | 1,420, 2.38% |
| Insertion delay, skew at slow | 2.165, 0.291 ns | 2.486, 0.249 ns |
| sram_clock margin, slow and fast | 47, 43 ps | 55, 37 ps |
| loop_capture margin, slow and fast | 27, 22 ps | 32, 28 ps |
| Cells (synthesis, final), registers | 28,559, 37,361, 5,381 | 28,559, 38,537, 5,381 |
| Cell area (final) | 652,903 um² | 661,229 um² |
| Spare cells | 710 in 71 clusters | 700 in 70 clusters |

The worst setup path of release 2.0 runs inside ingress, from `u_ingress.d_data_q[37]` to
`u_ingress.end_next_q[30]`, and keeps 0.382 ns; the SRAM read paths keep more than that. The clock tree is deeper
than the block's, so the mean arrival that the port budgets count from is 2.119 ns at slow against 1.803 ns.

## Release 1.2

The layout of release 1.1 (die 2179.68 by 1564.92 um), whose base layers version 1.2 keeps: the slot bank two by
two against the north edge, the parity bank in the south-west corner, the directory at the east end of the middle
band, and the logic in the channels between them. The close view below it covers 850 by 820 um from (950, 600) um
with the signal wiring hidden: the 29 spares that version 1.2 claims are magenta and its new nets pink. `make
readme-picture` and `make eco-picture` draw them again.

![Routed layout of release 1.1](doc/images/sector_cache.png)

![Metal-only change of version 1.2](doc/images/sector_cache_hit_disable.png)


Version 1.2 is commit dcbaa69. Against release 1.1 (commit 7f88d36), the base layers are the same and the RTL of
`rtl/` is unchanged; the change is `eco/rtl.patch` with its bench in `eco/bench.patch`.

- Function: CONTROL at 0x01C, bit 0 hit_disable (interface specification, Register port and Lookups around a
  CONTROL write). A lookup that would hit answers miss with none of a hit's effects; pending, failed and rewrites
  are unchanged. The lookup takes the bit in its directory read: with the write in cycle w, reads up to w follow the
  old value and reads from w+1 the new.
- Spares claimed, by kind: 8 NAND2, 8 NOR2, 6 inverters, 6 MUX2 and 1 flop, 29 of the 710, in 14 clusters: c30
  (inverter, mux), c31 (mux), c43 (flop), c44 (NOR2), c45 (mux), c46 (inverter, mux, NAND2), c53 (mux, NAND2, NOR2),
  c54 (inverter, NAND2), c57 (inverter, NAND2, NOR2), c58 (inverter, mux, NAND2, NOR2), c59 (NAND2, NOR2), c65
  (NOR2), c66 (inverter, NAND2, NOR2), c67 (NAND2, NOR2). The flop `spare_c43_flop0` holds `u_registers.hit_disable_q`
  on `clknet_leaf_56__00681_`; no XNOR2 or BUF_2 was needed.
- Nets: the change script routed 70 nets again, every net that gained or lost a pin, and the frozen check counts 83
  nets changed, the rest being neighbours that the router redrew. The masks to remake are Metal1 to Metal5 and Via1
  to Via4.
- The bench gains the control run (nine checks) and the skid_status check in collisions; the specification gains
  the section Metal-only change of version 1.2 and the design review the review of the change.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup slack (slow) | +0.318 ns | +0.318 ns |
| Hold slack (fast) | +0.109 ns | +0.110 ns |
| sram_clock offset, slow and fast (mean) | -0.316, -0.179 ns | -0.316, -0.179 ns |
| sram_clock margin, slow and fast | 47, 43 ps | 47, 43 ps |
| loop_capture offset, slow and fast (mean) | +0.348, +0.146 ns | +0.348, +0.146 ns |
| loop_capture margin, slow and fast | 28, 23 ps | 27, 22 ps |
| Insertion delay, skew at slow | 2.164, 0.291 ns | 2.165, 0.291 ns |
| Hold buffers | 973, 1.72% | 973, 1.72% (none added) |
| Cell area | 652,903 um² | 652,903 um² (no cell added, moved or resized) |
| Power | 55.14 mW | 55.16 mW |
| Static IR drop, VDD and VSS | 0.068%, 0.047% | 0.068%, 0.047% |
| DRC with the kit's extra rules | 0 markers from 862 rules (run at commit ed6a024) | 0 markers from 862 rules |
| Mutants, all and control | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 |
| Registers | 5,380 | 5,381 |

The new paths on the sign-off's own database: `u_registers.read_data_q[0]` keeps 1.706 ns of setup slack at slow
(2.029 ns on release 1.1), the owner-match registers 2.86 to 3.49 ns (3.76 to 4.41 ns), the CONTROL flop's input
2.41 ns, and every new path at least 0.29 ns of hold slack at fast (`runs/eco_hit_disable.rst`).

### Targets and results of release 1.2

Figures are from the change's whole run of `make signoff` in a clean checkout of commit 3c1f86c, whose flow inputs are
those of commit dcbaa69, the release of version 1.2. They are recorded in `runs/signoff_release_1_2.rst`, with an
excerpt of the report in `runs/signoff_report.txt`, except where a row names another run. The schedule rows are
measured on that run's own parasitics of each corner. A later whole run, in a fresh clone of commit b211ec2 on another
machine of the same kind, rebuilt both layouts byte for byte and gave the same figures
(`runs/signoff_release_1_2.rst`, section Whole run after the release).

| Target | Limit | Result |
|---|---|---|
| clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty | >= 0 | +0.318 ns in sign-off (both modes, three corners) |
| Hold at slow and fast (1.32 V, -40 C) | >= 0 | +0.110 ns in func and in shift, in sign-off (three corners) |
| Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns) | from the mean arrival | sign-off sdc, constrained and clocks checks passed |
| Metal-only change (goals of the change) | 0 cells added, removed, moved, resized | 0, 0, 0, 0; base layers, pins, pin order, outline, ports and clock tree frozen; 83 nets changed |
| Layers kept | Cont, TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged; Metal1 to Metal5 and Via1 to Via4 touched |
| Equivalence of the changed netlist | proved | with the patched synthesis in sign-off (5,381 registers), and with the patched RTL in the project's own proof |
| Insertion delay, scheduled sinks included | <= 2.7 ns | 2.165 ns at slow |
| Skew among unscheduled flops | <= 0.6 ns | 0.291 ns at slow, 0.196 ns at fast |
| sram_clock offset (plan -0.25 ns) | within 150 ps of plan at both corners | met: -0.316 ns slow, -0.179 ns fast (mean), every sink inside |
| sram_clock margin | every sink 25 ps inside its window | met: 47 ps (slow), 43 ps (fast) |
| loop_capture offset (plan +0.25 ns) | within 150 ps of plan at both corners | met: +0.348 ns slow, +0.146 ns fast (mean), every sink inside |
| loop_capture margin | every sink 25 ps inside its window | **missed at fast**: 27 ps (slow), 22 ps (fast) |
| Hold buffers | < 8% of cell area | 973 cells, 1.72% (SRAM inputs 0.86%, loop_capture 0.48%, other 0.38%) |
| Spare cells | 1% to 2% of cell area, every unit within reach | 71 clusters, 710 cells, 1.42% of the cell area; 29 claimed by the change, 539 of 568 gates and flops free |
| Static IR drop per rail | <= 3% | 0.068% VDD, 0.047% VSS at 55.2 mW, fed at the chip strap crossings |
| DRC and LVS (kit decks, no waiver) | clean | 0 DRC markers from 590 rules, LVS 12 of 12 items passed |
| DRC with the kit's extra rules | clean | 0 markers from 862 rules on the changed layout and on the 1.1 level (`make eco-extra-rules` and `make signoff-extra-rules` in the home at commit ed6a024, 19 min each) |
| Liberty views against flat timing | within 20 ps, or listed | 72 of 72 items passed; the wrapper figures lie within 2 ps of release 1.1's |
| Mutants of the patched copy | 26 of 30, control 14 of 20 | 30 of 30, control 19 of 20 (the survivor changes no output; see Status) |
| Sustained throughput (ingress, hit, format) with hit_disable clear | <= 512.5 cycles per sector | 512, 512, 512 (bench workload) |
| First hit word | <= 8 cycles | 7 cycles |
| Size | about 30,000 cells, INFLIGHT_DEPTH 48 to 96 | 28,075 cells at depth 82 in release 1.1's synthesis, 28,559 in the patched copy's |
| Die area and shape (locked goals) | 3,390,000 to 3,420,000 um², width over height 1.38 to 1.42 | 3,410,985 um², 1.393 |
| Scan | eight chains, full scan | 672 or 673 flops a chain, two lockup latches; shift simulation passes on all eight; the CONTROL flop is on no chain |

The clock schedule of the changed layout, per group and corner with planned and achieved latency:

| Group | Corner | Sinks | Planned offset | Planned latency | Achieved latency (mean, lowest, highest) | Achieved offset (mean, lowest, highest) | Margin |
|---|---|---|---|---|---|---|---|
| sram_clock | slow | 13 | -0.25 | 1.542 | 1.476, 1.439, 1.531 | -0.316, -0.353, -0.261 | 47 ps |
| sram_clock | fast | 13 | -0.25 | 0.570 | 0.641, 0.575, 0.677 | -0.179, -0.246, -0.143 | 43 ps |
| loop_capture | slow | 156 | +0.25 | 2.042 | 2.140, 2.107, 2.165 | +0.348, +0.315, +0.373 | 27 ps |
| loop_capture | fast | 156 | +0.25 | 1.070 | 0.967, 0.943, 0.985 | +0.146, +0.122, +0.165 | 22 ps |

Times are in ns. The planned latency is the mean arrival at the 5,141 unscheduled clk_core flops (1.792 ns at slow,
0.820 ns at fast), the CONTROL flop among them, plus the planned offset. The hold buffers split by where they sit,
with the worst fast hold slack into each class:

| Class | Buffers | Share of cell area | Worst hold at fast, func | Worst hold at fast, shift |
|---|---|---|---|---|
| SRAM data, address, mask and enable inputs | 424 | 0.86% | 0.110 ns | 0.110 ns |
| loop_capture data pins | 276 | 0.48% | 0.112 ns | 0.112 ns |
| everything else | 273 | 0.38% | 0.110 ns | 0.110 ns |
| total | 973 | 1.72% | 0.110 ns | 0.110 ns |

Both tables are files of the change's hand-off (`clock_schedule.rst`, `hold_buffers.rst`), written by the project's
checks.

### Status of release 1.2

Release 1.2 is commit dcbaa69. Its flow inputs are those of commit 3c1f86c, where `make signoff` in a clean checkout
ends **SIGNOFF PASS** for the 1.1 level (28 checks) and for the metal-only change (29 checks); the lock check is not
applicable outside the project's home. The change's frozen check passes with base_layers, pins, pin_order, outline,
ports and clock_tree kept, and its four cell goals are 0. A release run of the change's configuration (`--release`)
in the project's home at commit 40846a5 (the recorded figures added) ends **SIGNOFF PASS** with 31 checks passed, the
lock and record checks included. `make eco-handoff` wrote the hand-off of the changed layout from that run at
commit dcbaa69, whose one further change is to the hand-off script. Of the project's own checks, every one passes on
both layouts except the clock schedule check, which misses its 25 ps margin for loop_capture at fast by 2 ps on the
1.1 level and by 3 ps on the change; that miss stands in `signoff/pending` with its figure and cause. The block is
therefore **not fully signed off**.

From commit fa5324c on, `make signoff` also runs the change's own equivalence proof. The first whole run with it, in
the home at commit ed6a024, passed both sign-off runs and then stopped in that proof, which made the change stage
run again on the wrong base registers; commit b211ec2 mends the make rule. In a fresh clone of commit b211ec2,
`make signoff` ends SIGNOFF PASS for the 1.1 level (28 checks) and the change (29 checks), proves the changed
netlist EQUIVALENT to the patched RTL, and gives every project check as above, in 32 min 13 s. A release run of the
change's configuration in the home at commit e4df96f ends SIGNOFF PASS with 31 checks, and `make eco-handoff` wrote
the hand-off of the changed layout from it.

Closed:
- Version 1.2 as a metal-only change: CONTROL.hit_disable on 29 claimed spares, equivalent to the patched synthesis
  in the sign-off and to the patched RTL in the project's own proof (`make eco-equiv` on the released layout, 13 s,
  EQUIVALENT; `make signoff` runs it from commit b211ec2 on), DRC (also the kit's extra rules, on both layouts) and
  LVS clean, every corner and mode met.
  The base layout is checked to be release 1.1's byte for byte before the change is made.
- The change's review (design review, Review of the metal-only change of version 1.2): eight findings, each with
  its fix and test; the lookup pipeline's protocol model needs no new case for a forced miss.
- Tests of the change in the bench patch: the control run (nine checks: register, hits disabled, mid-traffic, the
  exact write cycle, window move, each reset alone, and the start against a lookup that the bit turns into a miss),
  each seen failing on the RTL without the change; the bench of release 1.1 is unchanged and passes.
- The floorplan check tells free from claimed spares, counts them by unit and kind, and fails a spare between the
  two (`tests/cases/spare_claims_bad.def`).
- RTL, testbench, reference model and the two protocol models; coverage 99.6% of lines and 98.7% of branches on the
  patched copy; the flow from synthesis to GDS; equivalence of the placed netlist; DRC, LVS, timing, clocks,
  electrical, crossings, power and IR in both whole runs; the hand-off with its manifest; the fixed outline.

Open:
- **loop_capture margin.** On the sign-off parasitics the loop_capture sinks nearest their window's edge lie 23 ps
  inside at fast on the 1.1 level and 22 ps on the change, against the 25 ps that the check asks. They hang on the
  smaller of the two delay cells, the larger would take them out of the window at slow, and no node within reach
  lies between (`runs/schedule_spines.rst`). A metal-only change cannot resize them.
- Mutant 90 of the change's draw survives: it writes the ingress skid buffer's status into both places, the added
  one is always written again before it is read, and the sign-off's proof of that timed out. The skid_status check
  was written for it and catches the fault when only the first place is wrong.
- The CONTROL flop is on no scan chain: by count, the 176 stuck-at faults on the claimed cells' pins (0.07% of the
  netlist's) are no longer reliably tested. No ATPG was run on either netlist.
- Weaknesses of the change's tests, listed in the bench patch's tb/README.rst: without the register checks the
  sign-off's bench sees only the port-level window of a CONTROL write; a pin wrongly taken by a disabled lookup
  shows only through the next eviction; a CONTROL write abandoned by a pclk reset is tested at one timing.
- Stand-ins, listed as deviations in the integration notes: the kit ships its fast SRAM views at -55 C only, and they
  stand in for the -40 C corner; the two-port parity macro has no Liberty view named in the sign-off configuration.
- The decks' density rules were not run: the block carries no metal fill.
- The reset inputs' bound reads 1.74 ns too optimistic from the Liberty view at slow, which a Liberty arc cannot
  express; the integration notes tell the chip not to read that bound from the view.
- Duplicated code between the two egress units and between the two protocol models is not refactored.

## Release 1.1

Version 1.1 is commit 7f88d36. Against release 1.0 (commit 22a7058), with the RTL unchanged:

- The SRAM clock pins are clocked through spines of repeaters, one per column of macros; the core tree takes no
  buf_1 or buf_2; the trim moves loop_capture cells up to 200 um. The placement carries 71 clusters of spare cells,
  and keeps the port buffers beside their pins.
- The bench checks the synchronizers and the reset release at the registers and in test mode, and catches all 30
  mutants.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Setup slack (slow) | +0.730 ns | +0.318 ns |
| Hold slack (fast) | +0.095 ns | +0.109 ns |
| sram_clock offset, slow and fast (mean) | -0.350, -0.126 ns | -0.316, -0.179 ns |
| sram_clock margin, slow and fast | 47, 13 ps | 47, 43 ps |
| loop_capture offset, slow and fast (mean) | +0.336, +0.141 ns | +0.348, +0.146 ns |
| loop_capture margin, slow and fast | 34, 21 ps | 28, 23 ps |
| Insertion delay, skew at slow | 2.151, 0.208 ns | 2.164, 0.291 ns |
| Hold buffers | 1,112, 1.77% | 973, 1.72% |
| Cell area | 643,891 um² | 652,903 um² |
| Power | 54.6 mW | 55.1 mW |
| Static IR drop, VDD and VSS | 0.064%, 0.074% | 0.068%, 0.047% |
| Liberty check | 72 of 72 | 72 of 72 |
| Mutants | 28 of 30 | 30 of 30 |

The worst setup path now runs from the P high parity macro's read data into `u_parity.captured_p_q[33]` and keeps
0.318 ns. The macro is clocked 0.32 ns early by the schedule, and its 6.94 ns access at slow leaves that margin.

## Building and testing

The test command is `make ci` (`.ci/run` calls it): the bench on the RTL with its coverage and mutants; the lock,
design and bench of release 1.3's copy (`--only lock,design,bench` of its configuration) and the CI subset of its
seed regression (50 random seeds, 10 of lookups and 3 of every other run); the flow through placement, the
equivalence proof of the placed netlist, the early sign-off of the placed layout and the floorplan check with its
self-tests; then, for the derivative of release 2.0 and the grade of release 2.1, their lock, design and bench, flow
through placement and early sign-off, and the derivative's floorplan check with its self-test. In a fresh clone of
commit a1a74a6 with an empty HOME, sharing the machine with a one-core DRC run, it passed 18 of 18 in 23 min 8 s.
The mutants of release 1.3's copy take over 20 minutes with its new runs, so the whole runs judge them.

| Target | What it does |
|---|---|
| `make bench` | every bench run of release 1.1, in two-state and four-state simulation |
| `make eco-bench` | every bench run of the patched copy (version 1.2) |
| `make regress`, `eco-regress`, `reference-regress`, `compact-regress`, `fast-regress` | every bench run over the seeds of `tests/cases/regression_seeds.txt` at the level's period, on the block, the copies of releases 1.2 and 1.3, the derivative and the grade (`REGRESS_SET=ci` for the CI subset) |
| `make reference-signoff`, `reference-handoff` | release 1.3: the sign-off command, equivalence and the project's checks on its copy of the 1.2 layout with the corrected bench, and its hand-off |
| `make model` | the two protocol models (outside CI, about 6 minutes) |
| `make synth`, `floorplan`, `place` | synthesis, floorplan with scan flops and power grid, placement with scan chains |
| `make cts`, `route`, `finish`, `gds` | clock trees with the scheduled groups, routing, schedule trim and ECO route, GDS |
| `make eco-synth`, `eco-layout`, `eco-gds` | the patched copy's synthesis, the metal-only change on the 1.1 layout, its GDS |
| `make signoff` | everything from a clean build, the sign-off command and the project's own checks on the 1.1 level and on the change (about 35 minutes) |
| `make handoff`, `make eco-handoff` | the hand-off folder of the judged 1.1 layout or of the changed layout, with its manifest |
| `make views` | LEF, Liberty at slow, typical and fast, and SDC of both modes, from the sign-off run's parasitics |
| `make equiv`, `make eco-equiv` | equivalence of the placed netlist with the RTL, and of the changed netlist with the patched RTL |
| `make signoff-extra-rules`, `make eco-extra-rules` | the kit's extra DRC rules alone on either routed layout, in a run of their own (19 to 51 minutes seen) |
| `make feed-sensitivity FEED_PITCH=um` | static drop with the chip's TopMetal2 straps at another pitch |
| `make compact-<stage>` | any stage of the flow above for the derivative of release 2.0, in its copy under `build/compact` (`compact-synth`, `compact-place`, `compact-gds`, `compact-equiv` and so on) |
| `make compact-signoff`, `compact-handoff` | the derivative's whole run and project checks (about 20 minutes from an empty build), and its hand-off |
| `make compact-bench`, `compact-early`, `compact-floorplan-check`, `compact-floorplan-selftest` | the derivative's landing checks |
| `make compact-extra-rules`, `compact-picture`, `compact-excerpt` | the kit's extra DRC rules on the derivative, its layout picture, and the report excerpt in `runs/` |
| `make compact-place COMPACT_STUDY=name` | a placement with the settings of `compact/study/name.tcl` added, in a folder of its own, as in the floorplan study |

Stages run again only when the content of their inputs changes. `build/` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS is signed off. Synthesis,
place and route, simulation and equivalence use the tools named in `tools/README.rst`, which also gives their
versions and the step each one runs; everything that names them stays in `tools/`. OpenROAD draws the pictures,
KLayout merges the GDS, and the protocol models need Debian's `rumur` package.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, protocol models |
| `constraints/` | SDC of the func and shift modes |
| `flow/`, `tools/` | layout scripts and settings; tool include, synthesis script, hooks |
| `signoff/`, `scripts/` | sign-off configuration, locked limits, pending list, hand-off; the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject, and their generators |
| `eco/` | the metal-only change of version 1.2: RTL and bench patches, change script, make include; release 1.3's bench patch, make include and layout hash |
| `compact/` | the derivative of release 2.0: its settings, macro arrangement, study settings and make include |
