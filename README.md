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
Release 2.2 replaces it in place, judged by the corrected bench, with the block's cancel-pass cycles and its clock
schedule closed at both corners. Release 1.3 keeps the RTL and layout of release 1.2 and corrects the bench's
reference model and the specification, after a seed regression of the bench found every release's random run
failing on some seeds and each failure was traced to the model, not the design. Release 1.4 takes the block of
release 1.3 through the whole flow again on every layer, as a drop-in for release 1.2 with its outline and pins,
with the clock schedule closed at both corners and the CONTROL flop on a scan chain. Release 1.5 recovers 11.6% of
release 1.4's power on the bench workload with the same function, cycles, pins and outline: parity reads whose
data is discarded are no longer made, registers that rarely load open their clocks only to load, and the clock tree's
leaves are smaller. Releases 1.6, 2.3 and 2.4 replace releases 1.5, 2.0 and 2.2 in place with the same outline and
pins, each with four function faults fixed that every earlier release carries: a lookup outside the window's track
that could hit a slot being filled, an APB transfer that hung through a core reset and was then carried out, a pclk
reset that could turn an abandoned write into another, and a rewrite queued between a band's P and Q
(`runs/function_fixes.rst`).

![Routed layout of release 1.6](doc/images/sector_cache_lowpower.png)

The picture shows the routed layout of release 1.6 (die 2,179.68 by 1,564.92 um, as releases 1.1 to 1.5): the slot
macros in two rows in the north half, the parity macros in two rows against the south edge, each row as a west and
an east macro with the column gap between them, the directory at the east end of the middle band, and the logic in
the channels, the bands and the column gap. The horizontal wiring crosses the macros on Metal5; the spare cells are
the yellow marks. `make lowpower-picture` draws it again; release 1.4's, on the same floorplan, is
`doc/images/sector_cache_respin.png`. The layouts of releases 1.1 and 1.2 are shown in the release notes (section
Release 1.2), that of 2.3 in `doc/images/sector_cache_compact.png` and that of 2.4 in
`doc/images/sector_cache_fast.png`.

## Targets and results

The newest release of each line against the project's targets: release 1.6 for the block at 8.47 ns, release 2.3
for the derivative at 8.47 ns and release 2.4 for its speed grade at 7.50 ns, with release 1.5 for comparison.

| Target | Limit | Release 1.6 | Release 2.3 | Release 2.4 | Release 1.5 |
|---|---|---|---|---|---|
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Function faults of the earlier releases | fixed | fixed, each fix run fails on the released RTL | fixed | fixed | carries all four |
| Power on the bench workload, typical corner | <= 49.5 mW for the block line (locked goal) | **48.55 mW** | 55.89 mW | 65.90 mW | 48.674 mW |
| clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty | >= 0 | +0.125 ns | +0.456 ns | +0.052 ns | +0.216 ns |
| Hold at fast (1.32 V, -40 C) | >= 0 | +0.100 ns in func, +0.108 ns in shift | +0.099 ns, +0.109 ns | +0.088 ns, +0.106 ns | +0.110 ns, +0.105 ns |
| Insertion delay, scheduled sinks included | <= 2.7 ns | 2.240 ns at slow | 2.268 ns | 2.514 ns | 2.233 ns |
| Skew among unscheduled flops | <= 0.6 ns | 0.244 ns at slow | 0.252 ns | 0.356 ns | 0.230 ns |
| sram_clock offset (plan -0.25 ns), slow and fast (mean) | within 150 ps of plan at both corners | -0.341, -0.174 ns | -0.274, -0.173 ns | -0.328, -0.177 ns | -0.325, -0.162 ns |
| sram_clock margin, slow and fast | every sink 25 ps inside its window | 45, 38 ps | 104, 64 ps | 42, 54 ps | 58, 39 ps |
| loop_capture offset (plan +0.19 ns for 1.5 and 1.6, +0.20 ns for 2.3 and 2.4), slow and fast (mean) | within 150 ps of plan at both corners | +0.240, +0.101 ns | +0.227, +0.115 ns | +0.260, +0.104 ns | +0.263, +0.101 ns |
| loop_capture margin, slow and fast | every sink 25 ps inside its window | 51, 40 ps | 70, 41 ps | 78, 42 ps | 46, 39 ps |
| Hold buffers | < 8% of cell area | 955, 1.63% | 1,003, 1.69% | 1,392, 2.26% | 1,423, 2.29% |
| Static IR drop per rail, VDD and VSS | <= 3% | 0.061%, 0.081% | 0.090%, 0.056% | 0.156%, 0.058% | 0.057%, 0.061% |
| Die area, width over height (locked goals) | 3,390,000 to 3,420,000 um² for the block, <= 2,800,000 um² for the derivative; 1.38 to 1.42 | 3,411,025 um², 1.393 | 2,797,124 um², 1.392 | 2,797,124 um², 1.392 | 3,411,025 um², 1.393 |
| Pins and outline against the release replaced | drop-in | 0 changes against 1.4 (and so 1.5); LEF 7 of 7 against 1.2 | 0 changes against 2.0 | 0 changes against 2.2 | 0 changes against 1.4 |
| Throughput, first hit word (locked goals) | 512.5 cycles per sector on each stream, 8 cycles | 512, 7 | 512, 7 | 512, 7 | 512, 7 |
| DRC with the kit's extra rules | clean | 0 markers from 862 rules | 0 markers from 862 rules | 0 markers from 862 rules | 0 markers from 862 rules |
| Equivalence | proved | layout's netlist EQUIVALENT to the fixed RTL | EQUIVALENT | EQUIVALENT | EQUIVALENT |
| Liberty views against flat timing | within 20 ps, or listed | 72 of 72 | 72 of 72 | 72 of 72 | 72 of 72 |
| Coverage, lines and branches | 90% | 99.64%, 98.52% | 99.64%, 98.66% | 99.66%, 98.66% | 99.64%, 98.53% |
| Mutants, all and control | 26 of 30, control 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Size | about 30,000 cells | 28,334 cells in synthesis, 5,384 registers | 28,054, 5,384 | 28,939, 5,425 | 28,264, 5,381 |
| Scan | eight chains, full scan | shift passes on all eight | all eight | all eight | all eight |
| Spare spread against release 1.1 | each kind, mean and 90th percentile no worse | 11 of 11 (110.6 um) | not judged | not judged | 10 of 11 (112.4 um) |
| Seed regression | every run passes | 2,220 of 2,220 | 2,220 of 2,220 | 2,264 of 2,264 | 2,000 of 2,000 |

Figures of releases 1.6, 2.3 and 2.4 are from `make lowpower-signoff`, `make compact-signoff` and `make fast-signoff`,
each with `SIGNOFF_FLAGS=--record`, in the project's home on this machine: release 1.6's started at commit 966befa,
release 2.4's at 6753520 and release 2.3's (its third layout) at ad3eb6b, whose flow inputs are those of the releases
(`runs/signoff_fixes.rst`). Their regressions
are from `make lowpower-regress`, `compact-regress` and `fast-regress` on the same copies, and their extra rules from
runs of the levels' `_extra_rules.toml` configurations on the same GDS. Release 1.5's figures are from its own
record (`runs/signoff_release_1_5.rst`). The schedule and hold rows are measured on each run's own parasitics.

## Releases

| Version | Commit | Sign-off verdict | Record |
|---|---|---|---|
| 1.0 | 22a7058 | SIGNOFF PASS, 28 checks in a clean checkout, 30 in the release run; clock schedule margin open | `runs/signoff_release.rst` |
| 1.1 | 7f88d36 | SIGNOFF PASS, 28 checks in a clean checkout, 30 in the release run; loop_capture margin open | `runs/signoff_release_1_1.rst` |
| 1.2 | dcbaa69 | 1.1 level and change: SIGNOFF PASS in a clean checkout; change's release run SIGNOFF PASS, 31 checks; loop_capture margin open | `runs/signoff_release_1_2.rst` |
| 2.0 | 8354b79 | derivative: SIGNOFF PASS in a clean checkout, 29 checks; release run SIGNOFF PASS, 30 checks; every project check passes | `runs/signoff_release_2_0.rst` |
| 2.1 | cce721b | speed grade: SIGNOFF PASS in a clean checkout, 29 checks; release run SIGNOFF PASS, 30 checks; loop_capture margin open | `runs/signoff_release_2_1.rst` |
| 1.3 | a1a74a6 | release 1.2's layout with the corrected bench: SIGNOFF PASS in a clean checkout, 30 checks; release run SIGNOFF PASS, 31 checks; loop_capture margin of 1.2 open | `runs/signoff_release_1_3.rst` |
| 2.2 | 0ac04a2 | speed grade, replaces 2.1: SIGNOFF PASS in a clean checkout, 29 checks; release run SIGNOFF PASS, 30 checks; every project check passes | `runs/signoff_release_2_2.rst` |
| 1.4 | dc89fd9 | block respin, drop-in for 1.2: SIGNOFF PASS in a clean checkout, 30 checks; release run SIGNOFF PASS, 31 checks; every project check passes | `runs/signoff_release_1_4.rst` |
| 1.5 | 49cb1b2 | power recovery, drop-in for 1.4: 48.674 mW against the goal of 49.5 mW; SIGNOFF PASS in the home, 30 checks; spare spread's 90th percentile open; clean checkout and release run in the sign-off record | `runs/signoff_release_1_5.rst` |
| 1.6 | 2f02815 | function fixes on the block line, replaces 1.5: SIGNOFF PASS in the home and in the release run of a clean checkout, 30 checks; every project check passes | `runs/signoff_fixes.rst` |
| 2.3 | 51a8967 | function fixes on the derivative, replaces 2.0: third layout, SIGNOFF PASS in the home and in the release run of a clean checkout, 30 checks; every project check passes (the second layout, handed off at e3cb6ef, failed 2 of 72 Liberty check items) | `runs/signoff_fixes.rst` |
| 2.4 | e3cb6ef | function fixes on the speed grade, replaces 2.2: SIGNOFF PASS in the home and in the release run of a clean checkout, 30 checks; every project check passes | `runs/signoff_fixes.rst` |

The notes of each release against the one before it, with its figures, closed and open items and the regression
counts on every copy, are in the release notes.

### Rebuilding a release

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
  from this commit (release notes, section Release 2.1).
- Release 1.3: at commit a1a74a6, `make reference-signoff` builds the 1.1 level and the change of release 1.2 as
  above, copies the changed layout into `build/reference/final` and checks it against the DEF of release 1.2, applies
  `eco/reference.patch` after the patches of release 1.2 to a copy under `build/reference`, and runs the sign-off
  command on `signoff/sector_cache_reference.toml` with the equivalence proof and the project's checks.
  `make reference-regress` runs the seed regression on that copy, and `make reference-handoff` writes its hand-off.
- Release 2.2: at commit 0ac04a2, or at any later commit that leaves the grade's inputs as they are, `make
  fast-signoff` builds the grade's copy under `build/fast` with `eco/reference.patch`, `fast/rtl.patch` and
  `fast/release_2_2.patch` after the patches of release 1.2, and runs the sign-off command and the project's checks.
  `make fast-regress` runs its seed regression and `make fast-handoff` writes its hand-off. Release 2.1 is rebuilt
  from its own commit cce721b with `make fast-gds` (DEF sha256 ba677f4e...), and releases 1.1, 1.2, 1.3 and 2.0
  rebuild byte for byte from this one (release notes, section Release 2.2).
- Release 1.4: at commit dc89fd9, `make respin-signoff` builds releases 1.1 and 1.2 as above (release 1.2's layout is
  the frozen check's start), then the respin's copy under `build/respin` with `eco/reference.patch` after the patches
  of release 1.2 and `respin/settings.tcl` after the block's settings, and runs the sign-off command on
  `signoff/sector_cache_respin.toml`, the equivalence proof, the project's checks and the level's own (sources
  against release 1.3's copy, spare spread against release 1.1). `make respin-regress` runs its seed regression, and
  `make respin-handoff` writes its hand-off and compares its LEF with release 1.2's hand-off. Releases 1.1, 1.2,
  1.3, 2.0 and 2.2 rebuild byte for byte from this commit (`runs/signoff_release_1_4.rst`, section Rebuilds).

- Release 1.5: at commit 49cb1b2, `make lowpower-signoff` builds release 1.4's layout (the frozen check's start)
  and the level's copy under `build/lowpower` with `lowpower/rtl.patch` after release 1.4's patches and
  `lowpower/settings.tcl` after the respin's settings, and runs the sign-off command on
  `signoff/sector_cache_lowpower.toml`, the equivalence proof, the project's checks and the level's own (spare
  spread against release 1.1, the proof of mutant 90 on its ingress). `make lowpower-regress` runs its seed
  regression, and `make lowpower-handoff` writes its hand-off and compares its LEF with release 1.2's hand-off.

- Releases 1.6, 2.3 and 2.4: at commit 51a8967 (release 2.3's; 1.6 and 2.4 were handed off at 2f02815 and
  e3cb6ef with the same layout inputs), or any later commit that leaves their inputs as they are,
  `make lowpower-signoff`, `make compact-signoff` and `make fast-signoff` build release 1.4's layout and the layouts of releases 2.0 and 2.2 as released (the frozen checks'
  starts), then each line's copy with the fix patches after its own, and run the sign-off command, the equivalence
  proof, the project's checks and the level's own. `make lowpower-regress`, `compact-regress` and `fast-regress` run
  the seed regressions, `make fixes-bench-selftest` the fix runs on the released RTL, and `make lowpower-handoff`,
  `compact-handoff` and `fast-handoff` write the hand-offs. Releases 1.5, 2.0 and 2.2 are rebuilt from their own
  commits; releases 1.1, 1.2, 1.4, 1.6, 2.0, 2.2 and 2.4 also rebuild byte for byte from this one
  (`runs/signoff_fixes.rst`).

Release 1.0 was rebuilt so with the installed tools in a fresh clone of 22a7058 (`make gds THREADS=4`): its routed
DEF is the same file, byte for byte, as the one of its hand-off, and its GDS holds the same geometry.

## Status

Closed:
- Releases 1.6, 2.3 and 2.4: the four function faults of every earlier release fixed on the block line, the
  derivative and its speed grade, each with a directed run that fails on the released RTL and passes on the fixed
  one (`make fixes-bench-selftest`, in CI); each release a drop-in for the one it replaces (frozen check 0 changes);
  the spare spread of the block line (11 of 11 on release 1.6); the derivative's SRAM clock spines that crossed a
  macro, now turned clear of it; release 2.3's Liberty check, 72 of 72 on its third layout, which keeps the
  placement's buffer of `scan_in[1]` at the pin (`runs/function_fixes.rst`, `runs/signoff_fixes.rst`).
- Release 1.5: the block line's power on the bench workload from 55.06 to 48.674 mW against a goal of 49.5 mW, with
  the same function, cycles, pins and outline as release 1.4 and every mission target met (`runs/power_study_1_4.rst`,
  `runs/release_1_5_layout.rst`, `runs/signoff_release_1_5.rst`); the rewrite wait rule stated and checked; findings
  L1 to L6 and M1 to M4 of the two reviews.
- Release 1.4: the block line respun on every layer as a drop-in for release 1.2, with the loop_capture guard at both
  corners on a plan of +0.19 ns, the CONTROL flop on a scan chain, the pins of release 1.2 kept by comparison and
  the spare cells at least as many and as close to the logic as on release 1.1 (`runs/release_1_4_layout.rst`);
  the block line's surviving mutant 90 proved to change no output (`make skid-status-proof`); findings H1 to H6
  of the plan's review.
- Release 2.2: the speed grade under the corrected bench, 2,044 of 2,044 runs of the enlarged seed list, with the
  block's cancel-pass cycles restored by one RTL line and the grade's register read stated
  (`runs/release_2_2_cycles.rst`); the loop_capture guard at both corners with a plan of +0.20 ns, the `dec_tag`
  registers at their pins and the scan order following the capture registers (`runs/release_2_2_layout.rst`); review
  findings R3 of release 1.3 and F6 and F7 of release 2.1.
- Release 1.3: the seven kinds of random-run failure, each traced to the reference model or a bench check and none
  to the RTL (`runs/release_1_3_causes.rst`); the seed regression passes 2,000 of 2,000 runs on the release's copy.
- Release 2.1: clk_core at 7.50 ns on the derivative's outline with every path class passing
  (`runs/fast_timing_study.rst`, `runs/fast_closure.rst`).
- Release 2.0: the derivative at 65% on 2,797,124 um², which meets the loop_capture guard at both corners
  (`runs/compact_floorplan.rst`, `runs/signoff_release_2_0.rst`).
- Release 1.2: CONTROL.hit_disable as a metal-only change on 29 claimed spares, EQUIVALENT to the patched RTL
  (`runs/eco_hit_disable.rst`, `runs/signoff_release_1_2.rst`).

Open:
- **Releases 1.1 to 1.5, 2.0, 2.1 and 2.2 carry the four function faults** (integration notes, section Function
  fixes); they stay as released, and releases 1.6, 2.3 and 2.4 replace them.
- The extra DRC rules and the hand-offs of releases 1.6, 2.3 and 2.4 ran in the home only; their release runs
  (`--release`) in clean checkouts (749d3fc for 1.6 and 2.4, 51a8967 for 2.3) ended SIGNOFF PASS with the home's
  DEFs (`runs/signoff_fixes.rst`).
- The held request fault is shown only in the project's own builds, whose bench emulates the reset's skew by a force;
  the sign-off's bench runs the same run without it.
- Release 1.6: branch coverage 98.52% against release 1.4's 98.66%, since one arm of the end stage's gated places
  cannot be reached in functional mode; the rewrite wait rule cannot be shown at the ports, so its check forces an
  internal signal. The schedule trim still may only resize an SRAM root; the spines of the derivative are now laid
  clear of the macros, those of the block line on their straight lines, which met.
- **loop_capture margin of the layouts of releases 1.1 to 1.3.** The sinks nearest the window's edge lie 23 ps
  inside at fast on release 1.1 and 22 ps on the layout of 1.2 and 1.3, against 25 ps (`signoff/pending`,
  `runs/schedule_spines.rst`). Those layouts stay as released; release 1.4 replaces them with the guard met.
- Release 2.0's own bench, and release 2.1 (replaced by 2.2), were not judged by the corrected bench; on 2.0's RTL
  the corrected bench passes every run, as on 1.3 (release notes, section Release 2.2).
- Mutant 90 of the block line (the skid status written into both places, releases 1.2 to 1.4 and 2.0) still counts
  as a survivor in the sign-off's draw, though it is proved to change no output (release notes, section Release
  1.4). The grade's survivor of release 2.2 (bit 1 of `rewrite_wait_next`) is killed by
  the check `rewrite_wait_idle` of `fast/bench.patch`, which leaves the grade's RTL and layout as released; that
  mutant's other effect, `lkp_req_ready` raised early when stage 1 is held as the wait ends, has no check of its own.
- The schedule trim after routing may only resize an SRAM root, and may choose again a node whose measurement
  disagreed with its estimate (design review, G5); a layout of release 2.2 that it could not mend was not taken.
  The respin's layout did not need it.
- The 70% outline of the derivative (2,591,146 um²) missed the loop_capture guard and was not signed off
  (`runs/compact_floorplan.rst`).
- The CONTROL flop of releases 1.2 and 1.3 is on no scan chain (release 1.4 puts it on one), and no ATPG was run
  on any netlist (release notes, section Release 1.2).
- Stand-ins listed in the integration notes: the fast SRAM views at -55 C for the -40 C corner, and no Liberty view
  named for the two-port parity macro. The density rules were not run, since no layout carries metal fill.

The full lists of closed and open items are in the release notes, in the Status section of each release from 1.2 on.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs five lanes side by side, each at a fifth of the
machine's cores, so that no two lanes build the same copy:

- the block: the bench on the RTL with its coverage and mutants, the flow through placement, the equivalence proof
  of the placed netlist, the early sign-off of the placed layout, the floorplan check and the self-tests of the
  project's checks;
- the copies of the block line: the respin's sources against release 1.3's copy and its self-test, the lock, design
  and bench of the respin's copy (`--only lock,design,bench`), the CI subset of its seed regression (50 random seeds,
  10 of lookups and 3 of every other run), the self-test of the rewrite wait check, the proof of mutant 90 with its
  self-test, and the respin's flow through placement, early sign-off and floorplan check;
- the derivative of release 2.3: lock, design and bench, the CI subset of its seed regression, the fix runs on its
  released RTL (`make fixes-bench-selftest-compact`), flow through placement, early sign-off, floorplan check and its
  self-test;
- the grade of release 2.4: lock, design and bench, the CI subset of its seed regression, the fix runs on its
  released RTL, flow through placement and early sign-off;
- release 1.6: lock, design and bench, the CI subset of its seed regression, the fix runs on its released RTL, flow
  through placement, early sign-off and floorplan check.

Where two copies have the same RTL byte for byte and benches that differ only by added checks, one bench run serves
both: the respin's copy stands for release 1.3's, which `make respin-source-check` compares file by file with it
(the bench with `respin/bench.patch` on release 1.3's) in every CI run. The mutants of the copies are judged in the
whole runs. In a fresh clone of commit c874333 with an empty HOME, `.ci/run` passed 36 of 36 in 9 min 43 s, with
nothing else running; at daaab87 it passed 36 of 36 in 7 min 39 s, beside one layout run. At 311c3a1
it passed 32 of 32 in 14 min 50 s; a first run of that commit, beside four other jobs, failed one step, the block's
bench, with an error inside the sign-off command (a file of its simulator build folder that it removes was already
gone), not seen again.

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
| `make compact-<stage>` | any stage of the flow above for the derivative (release 2.3), in its copy under `build/compact` (`compact-synth`, `compact-place`, `compact-gds`, `compact-equiv` and so on) |
| `make compact-signoff`, `compact-handoff` | the derivative's whole run and project checks (about 20 minutes from an empty build), and its hand-off |
| `make compact-bench`, `compact-early`, `compact-floorplan-check`, `compact-floorplan-selftest` | the derivative's landing checks |
| `make compact-extra-rules`, `compact-picture`, `compact-excerpt` | the kit's extra DRC rules on the derivative, its layout picture, and the report excerpt in `runs/` |
| `make compact-place COMPACT_STUDY=name` | a placement with the settings of `compact/study/name.tcl` added, in a folder of its own, as in the floorplan study |
| `make fast-<stage>`, `fast-signoff`, `fast-handoff`, `fast-extra-rules`, `fast-picture`, `fast-excerpt` | the same for the speed grade (release 2.4) in its copy under `build/fast` |
| `make compact20-gds`, `fast22-gds` | the layouts of releases 2.0 and 2.2 as released, under `build/compact20` and `build/fast22`, from which releases 2.3 and 2.4 keep their pins |
| `make fixes-bench-selftest` (`-lowpower`, `-compact`, `-fast`) | the four fix runs on a copy of each line with its RTL fixes taken out again: each must fail with its own message |
| `make respin-<stage>`, `respin-signoff`, `respin-handoff`, `respin-regress`, `respin-extra-rules`, `respin-picture`, `respin-excerpt` | the same for the respin of release 1.4 in its copy under `build/respin` |
| `make respin-source-check`, `respin-spare-spread`, `respin-abstract-check` | the respin's sources against release 1.3's copy, its spare cells against release 1.1's, its hand-off LEF against release 1.2's, each with a self-test |
| `make lowpower-<stage>`, `lowpower-signoff`, `lowpower-handoff`, `lowpower-regress`, `lowpower-extra-rules`, `lowpower-picture`, `lowpower-excerpt` | the same for the block line's release 1.6 in its copy under `build/lowpower`; `LOWPOWER_ATTEMPT=name` adds the settings (and patch) of `lowpower/attempts/name` in a folder of its own, and `make lowpower-attempt-power` runs the sign-off's power check alone on it |
| `make lowpower-spare-spread`, `lowpower-abstract-check`, `lowpower-skid-status-proof` | release 1.6's spare cells against release 1.1's, its hand-off LEF against release 1.2's, and the proof of mutant 90 on its ingress |
| `make power-study`, `sizing-study`, `lowpower-study-accesses` | the power of a sign-off run by class, unit, clock tree, gate, register group and SRAM, its upsized cells, and the workload's SRAM accesses, gate enables and register loads counted by a probe in the respin's copy, each with a self-test |
| `make respin-rewrite-wait-selftest` | the rewrite wait check of `respin/bench.patch` must fail on a copy whose count restarts |
| `make skid-status-proof` | the proof that mutant 90 of the block line changes no output, and its self-test |
| `make NAME-study-schedule`, `NAME-study-schedule-routed`, `NAME-congestion-map` | for a level NAME (`fast`, `respin`), the paths across the loop_capture group on the placed or routed layout, and the congestion map of the global route |
| `make NAME-power-estimate ESTIMATE_STAGE=stage`, `make power-estimate ESTIMATE_LEVEL=build/NAME` | power at the typical corner of a level's place, cts, route or final database on its bench's workload, reported in `build/NAME/power`. `ESTIMATE_DB` and `ESTIMATE_SPEF` name other inputs, and `ESTIMATE_SPAN=run` takes the sign-off's span (record "Power estimate of the layout stages") |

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
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject, and their generators |
| `eco/` | the metal-only change of version 1.2: RTL and bench patches, change script, make include; release 1.3's bench patch, make include and layout hash |
| `compact/` | the derivative: its settings, macro arrangement, study settings, release 2.3's settings and pin table, and make include |
| `fast/` | the speed grade: the RTL patch of release 2.1, the patch of release 2.2, settings, release 2.4's settings and pin table, and make include |
| `respin/` | the respin of release 1.4: its settings, the pin table of release 1.2, its bench patch and make include |
| `lowpower/` | release 1.5: its RTL patch, settings and attempts, make include; the power study's access probe and the power estimate of a level's layout |
| `fixes/` | the function fixes of releases 1.6, 2.3 and 2.4: RTL patches (the grade's decision apart), bench patch with the fix runs, make include with their self-test |
