# Bloedite-RSC read-ahead sector cache

`sector_cache` is the read-ahead sector cache of a shingled-recording drive SoC. It takes decoded 4 KiB sectors from
the read channel's LDPC decoder, checks their CRC-32, stages up to four of them in SRAM buffer slots, records every
sector of the current track window in a tag directory, and accumulates the band's outer-code parity (P by XOR, Q by
Reed-Solomon over GF(2^8)) in whatever order sectors complete. The buffer manager looks sectors up and receives hits
on a 64-bit AXI4-Stream; firmware moves the window, names bands and asks for rewrite and parity sectors over APB,
which leave on the write formatter's stream. Every stream moves one 64-bit word per cycle.

The block is one flat level in IHP SG13G2 at 118 MHz (8.47 ns) at the slow corner (1.08 V, 125 C), with about
30,000 cells and nine SRAM macros, two functional clocks (clk_core, pclk) plus scan_clk, and two modes (func and
scan shift).

![Routed layout](doc/images/sector_cache.png)

The picture shows the layout of release 1.1 (die 2179.68 by 1564.92 um): the slot bank two by two against the north
edge, the parity bank in the south-west corner, the directory at the east end of the middle band, and the logic in
the channels between them. The spare cells are the yellow marks spread over the logic. The placement is below, its
standard cells in grey between the macros. `make readme-picture` draws both again.

![Placed layout](doc/images/sector_cache_placed.png)

## Releases

| Version | Commit | Sign-off verdict | Record |
|---|---|---|---|
| 1.0 | 22a7058 | SIGNOFF PASS, 28 checks in a clean checkout, 30 in the release run; clock schedule margin open | `runs/signoff_release.rst` |
| 1.1 | 7f88d36 | SIGNOFF PASS, 28 checks in a clean checkout, 30 in the release run; loop_capture margin open | `runs/signoff_release_1_1.rst` |

Releases are named by commit; the repository holds no tags. To rebuild a release, clone the repository, check out
its commit and run `make signoff` (or `make gds` for the layout alone) with an empty `build/`. Release 1.0 was
rebuilt so with the installed tools in a fresh clone of 22a7058 (`make gds THREADS=4`): its routed DEF is the same
file, byte for byte, as the one of its hand-off, and its GDS holds the same geometry (KLayout's layout comparison),
the stream's time stamps aside.

## Targets and results

Figures are from the whole run of `make signoff` in a clean checkout of commit 7f88d36, the release of version 1.1,
recorded in `runs/signoff_release_1_1.rst` with an excerpt of its report in `runs/signoff_report.txt`, except where
a row names another run. The schedule rows are measured on that run's own parasitics of each corner.

| Target | Limit | Result |
|---|---|---|
| clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty | >= 0 | +0.318 ns in sign-off (both modes, three corners) |
| Hold at slow and fast (1.32 V, -40 C) | >= 0 | +0.109 ns in func and in shift, in sign-off (three corners) |
| Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns) | from the mean arrival | sign-off sdc, constrained and clocks checks passed |
| Placed setup, ideal clocks, slow | >= -0.42 ns | +0.385 ns (place stage of the release) |
| Insertion delay, scheduled sinks included | <= 2.7 ns | 2.164 ns at slow |
| Skew among unscheduled flops | <= 0.6 ns | 0.291 ns at slow, 0.196 ns at fast |
| sram_clock offset (plan -0.25 ns) | within 150 ps of plan at both corners | met: -0.316 ns slow, -0.179 ns fast (mean), every sink inside |
| sram_clock margin | every sink 25 ps inside its window | met: 47 ps (slow), 43 ps (fast) |
| loop_capture offset (plan +0.25 ns) | within 150 ps of plan at both corners | met: +0.348 ns slow, +0.146 ns fast (mean), every sink inside |
| loop_capture margin | every sink 25 ps inside its window | **missed at fast**: 28 ps (slow), 23 ps (fast) |
| Hold buffers | < 8% of cell area | 973 cells, 1.72% (SRAM inputs 0.86%, loop_capture 0.48%, other 0.38%) |
| Spare cells | 1% to 2% of cell area, every unit within reach | 71 clusters, 710 cells, 1.42% of the final cell area; every unit's logic within 172 um of a cluster (reach 200 um) |
| Static IR drop per rail | <= 3% | 0.068% VDD, 0.047% VSS at 55.1 mW, fed at the chip strap crossings |
| DRC and LVS (kit decks, no waiver) | clean | 0 DRC markers from 590 rules, LVS 12 of 12 items passed |
| DRC with the kit's extra rules | clean | not run on release 1.1; 0 markers from 862 rules on release 1.0 |
| Liberty views against flat timing | within 20 ps, or listed | 72 of 72 items passed; outputs 34 to 118 ps pessimistic (reconvergence credit), apb_irq and reset bounds listed |
| Mutants | 26 of 30, control 14 of 20 | 30 of 30, control 20 of 20 |
| Sustained throughput (ingress, hit, format) | <= 512.5 cycles per sector | 512, 512, 512 (bench workload) |
| First hit word | <= 8 cycles | 7 cycles |
| Size | about 30,000 cells, INFLIGHT_DEPTH 48 to 96 | 28,075 cells at depth 82 (29,989 at the first synthesis, before the clock gates; `runs/synth_sizing.rst`) |
| Die area and shape (locked goals) | 3,390,000 to 3,420,000 um², width over height 1.38 to 1.42 | 3,410,985 um², 1.393 |
| Floorplan | 1.4:1, 53% at sizing | fixed outline: die 2179.68 by 1564.92 um, core 2159.52 by 1542.24 um (1.400 to 1), 52.9% at sizing |
| Scan | eight chains, full scan | 672 or 673 flops a chain, two lockup latches; shift simulation passes on all eight on the final netlist |

The clock schedule, per group and corner with planned and achieved latency:

| Group | Corner | Sinks | Planned offset | Planned latency | Achieved latency (mean, lowest, highest) | Achieved offset (mean, lowest, highest) | Margin |
|---|---|---|---|---|---|---|---|
| sram_clock | slow | 13 | -0.25 | 1.541 | 1.476, 1.439, 1.530 | -0.316, -0.353, -0.261 | 47 ps |
| sram_clock | fast | 13 | -0.25 | 0.570 | 0.641, 0.575, 0.677 | -0.179, -0.245, -0.143 | 43 ps |
| loop_capture | slow | 156 | +0.25 | 2.041 | 2.140, 2.106, 2.164 | +0.348, +0.315, +0.372 | 28 ps |
| loop_capture | fast | 156 | +0.25 | 1.070 | 0.967, 0.943, 0.985 | +0.146, +0.123, +0.165 | 23 ps |

Times are in ns. The planned latency is the mean arrival at the unscheduled clk_core flops (1.791 ns at slow, 0.820
ns at fast) plus the planned offset. The hold buffers split by where they sit, with the worst fast hold slack into
each class:

| Class | Buffers | Share of cell area | Worst hold at fast, func | Worst hold at fast, shift |
|---|---|---|---|---|
| SRAM data, address, mask and enable inputs | 424 | 0.86% | 0.109 ns | 0.109 ns |
| loop_capture data pins | 276 | 0.48% | 0.112 ns | 0.112 ns |
| everything else | 273 | 0.38% | 0.110 ns | 0.110 ns |
| total | 973 | 1.72% | 0.109 ns | 0.109 ns |

Both tables are files of the hand-off (`clock_schedule.rst`, `hold_buffers.rst`), written by the project's checks.

## Status

`make signoff` in a clean checkout of commit 7f88d36 ends **SIGNOFF PASS**: every check of the sign-off command
passed, the two outline goals included (the lock check is not applicable outside the project's home). A release run
of the command (`--release`) in the project's home on the same commit ends **SIGNOFF PASS** with 30 checks passed,
the lock and record checks included. Of the project's own checks, every one passes except the clock schedule check,
which misses its 25 ps margin for loop_capture at fast by 2 ps; that miss stands in `signoff/pending` with its figure
and cause. The block is therefore **not fully signed off**.

Closed:
- RTL, testbench (eleven runs, two simulators), reference model and the two protocol models (`make model`, both
  pass); coverage at 99.6% of lines and 98.6% of branches; mutants 30 of 30 and 20 of 20 in control logic. The
  interface specification states every synchronizer stage's value in reset and each domain's release edge, and the
  bench checks both at the registers and, in test mode, at the ports.
- Flow from synthesis to GDS; equivalence of the placed netlist; DRC, LVS, timing, clocks, electrical, crossings,
  power and IR in the whole run.
- Spare cells: 71 clusters of NAND2, NOR2, XNOR2, two inverters, a mux, a buffer and a flop with reset, tied and
  open, named `spare_*`, out of the scan chains and every repair step. The floorplan check counts them per unit and
  fails a layout without them; the specification (Spare cells) tells how a metal-only change claims them.
- sram_clock: each column of macros is clocked through a spine of repeaters from the core tree, and every SRAM clock
  pin lies at least 43 ps inside its window at both corners (13 ps at fast on release 1.0).
- The data ports keep their buffers beside their pins, and the Liberty views agree with flat timing within 20 ps
  for every port group but the listed ones (72 of 72 items).
- The hand-off: `make handoff` builds GDS, DEF, LEF, netlist, SPEF of each corner, SDC of both modes, Liberty at
  slow, typical and fast, the clock schedule and hold buffer tables and the Liberty check, with a manifest that names
  the commit and the passing sign-off run and fails if any view differs from what that run judged or wrote.
- The flow extracts as the sign-off does (the kit's via resistance, corner capacitance), so its schedule trim works
  on the figures that the sign-off sees (`runs/signoff_extraction.rst`).
- The outline is fixed, derived in the specification (Floorplan, Outline).
- RTL freeze at commit 1917f42, with one change after it (commit 59178ec) for three faults that new bench checks found.

Open:
- **loop_capture margin.** On the sign-off parasitics the loop_capture sinks nearest their window's edge lie 23 ps
  inside at fast, against the 25 ps that the check asks (28 ps at slow). They hang on the smaller of the two delay
  cells, and the larger would take them out of the window at slow, with no node within reach between. Five changes
  were tried for the group: a bound on the tree's skew, a tree of buf_4 and larger (kept), a wider reach for the
  trim (kept), the group's registers off the tree while it is built, and two changes to the trim's last rounds
  (`runs/schedule_spines.rst`). Its spread narrowed from 73 to 57 ps at slow.
- Stand-ins, listed as deviations in the integration notes: the kit ships its fast SRAM views at -55 C only, and they
  stand in for the -40 C corner in the flow, the sign-off and the block's fast Liberty view; the two-port parity
  macro has no Liberty view named in the sign-off configuration, so the command reads the kit's own views of it.
- The decks' density rules were not run: the block carries no metal fill, and density is left to the chip's fill.
  The kit's extra DRC rules were not run on release 1.1.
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

The test command is `make ci` (`.ci/run` calls it): the bench on the RTL with its mutants, the flow through
placement, the equivalence proof of the placed netlist, the early sign-off of the placed layout and the floorplan
check. It took 4 min 52 s on 8 threads in a fresh clone of commit 7f88d36, with an empty HOME: 8 passed, 0 failed.

| Target | What it does |
|---|---|
| `make bench` | every bench run, in two-state and four-state simulation |
| `make model` | the two protocol models (outside CI, about 6 minutes) |
| `make synth`, `floorplan`, `place` | synthesis, floorplan with scan flops and power grid, placement with scan chains |
| `make cts`, `route`, `finish`, `gds` | clock trees with the scheduled groups, routing, schedule trim and ECO route, GDS |
| `make signoff` | everything from a clean build, the sign-off command and the project's own checks (about 18 minutes) |
| `make handoff` | the hand-off folder of the judged layout with its manifest (runs `make signoff` first if needed) |
| `make views` | LEF, Liberty at slow, typical and fast, and SDC of both modes, from the sign-off run's parasitics |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff-extra-rules` | the kit's extra DRC rules alone on the routed layout, in a run of their own (about 20 minutes) |
| `make feed-sensitivity FEED_PITCH=um` | static drop with the chip's TopMetal2 straps at another pitch |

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
