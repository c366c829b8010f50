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

The picture shows the released layout (version 1.0, die 2179.68 by 1564.92 um): the slot bank two by two against
the north edge, the parity bank in the south-west corner, the directory at the east end of the middle band, and the
logic in the channels between them. The placement is below, its standard cells in grey between the macros.
`make readme-picture` draws both again.

![Placed layout](doc/images/sector_cache_placed.png)

## Targets and results

Figures are from the whole run of `make signoff` in a clean checkout of commit 22a7058, the release of version 1.0,
recorded in `runs/signoff_release.rst` with an excerpt of its report in `runs/signoff_report.txt`, except where a
row names another run. The schedule rows are measured on that run's own parasitics of each corner.

| Target | Limit | Result |
|---|---|---|
| clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty | >= 0 | +0.730 ns in sign-off (both modes, three corners) |
| Hold at slow and fast (1.32 V, -40 C) | >= 0 | +0.095 ns in func and in shift, in sign-off (three corners) |
| Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns) | from the mean arrival | sign-off sdc, constrained and clocks checks passed |
| Placed setup, ideal clocks, slow | >= -0.42 ns | +0.374 ns (`runs/place_second_repair.rst`; placement unchanged since) |
| Insertion delay, scheduled sinks included | <= 2.7 ns | 2.151 ns at slow |
| Skew among unscheduled flops | <= 0.6 ns | 0.208 ns at slow, 0.128 ns at fast |
| sram_clock offset (plan -0.25 ns) | within 150 ps of plan at both corners | met: -0.350 ns slow, -0.126 ns fast (mean), every sink inside |
| sram_clock margin | every sink 25 ps inside its window | **missed at fast**: 47 ps (slow), 13 ps (fast) |
| loop_capture offset (plan +0.25 ns) | within 150 ps of plan at both corners | met: +0.336 ns slow, +0.141 ns fast (mean), every sink inside |
| loop_capture margin | every sink 25 ps inside its window | **missed at fast**: 34 ps (slow), 21 ps (fast) |
| Hold buffers | < 8% of cell area | 1,112 cells, 1.77% (SRAM inputs 1.02%, loop_capture 0.46%, other 0.29%) |
| Static IR drop per rail | <= 3% | 0.064% VDD, 0.074% VSS at 54.6 mW, fed at the chip strap crossings |
| DRC and LVS (kit decks, no waiver) | clean | 0 DRC markers from 590 rules, LVS 12 of 12 items passed |
| DRC with the kit's extra rules | clean | 0 markers from 862 rules on the same layout (`make signoff-extra-rules`, 1,176 s) |
| Liberty views against flat timing | within 20 ps, or listed | 72 of 72 items passed; outputs 29 to 168 ps pessimistic (reconvergence credit), apb_irq and reset bounds listed |
| Mutants | 26 of 30, control 14 of 20 | 28 of 30, control 20 of 20 |
| Sustained throughput (ingress, hit, format) | <= 512.5 cycles per sector | 512, 512, 512 (bench workload) |
| First hit word | <= 8 cycles | 7 cycles |
| Size | about 30,000 cells, INFLIGHT_DEPTH 48 to 96 | 28,075 cells at depth 82 (29,989 at the first synthesis, before the clock gates; `runs/synth_sizing.rst`) |
| Die area and shape (locked goals) | 3,390,000 to 3,420,000 um², width over height 1.38 to 1.42 | 3,410,985 um², 1.393 |
| Floorplan | 1.4:1, 53% at sizing | fixed outline: die 2179.68 by 1564.92 um, core 2159.52 by 1542.24 um (1.400 to 1), 52.9% at sizing |
| Scan | eight chains, full scan | 672 or 673 flops a chain, two lockup latches; shift simulation passes on all eight on the final netlist |

The clock schedule, per group and corner with planned and achieved latency:

| Group | Corner | Sinks | Planned offset | Planned latency | Achieved latency (mean, lowest, highest) | Achieved offset (mean, lowest, highest) | Margin |
|---|---|---|---|---|---|---|---|
| sram_clock | slow | 13 | -0.25 | 1.535 | 1.435, 1.432, 1.438 | -0.350, -0.353, -0.346 | 47 ps |
| sram_clock | fast | 13 | -0.25 | 0.526 | 0.650, 0.638, 0.663 | -0.126, -0.138, -0.113 | 13 ps |
| loop_capture | slow | 156 | +0.25 | 2.035 | 2.121, 2.078, 2.151 | +0.336, +0.293, +0.366 | 34 ps |
| loop_capture | fast | 156 | +0.25 | 1.026 | 0.917, 0.896, 0.943 | +0.141, +0.121, +0.167 | 21 ps |

Times are in ns. The planned latency is the mean arrival at the unscheduled clk_core flops (1.785 ns at slow, 0.776
ns at fast) plus the planned offset. The hold buffers split by where they sit, with the worst fast hold slack into
each class:

| Class | Buffers | Share of cell area | Worst hold at fast, func | Worst hold at fast, shift |
|---|---|---|---|---|
| SRAM data, address, mask and enable inputs | 612 | 1.02% | 0.095 ns | 0.095 ns |
| loop_capture data pins | 266 | 0.46% | 0.113 ns | 0.113 ns |
| everything else | 234 | 0.29% | 0.098 ns | 0.104 ns |
| total | 1,112 | 1.77% | 0.095 ns | 0.095 ns |

Both tables are files of the hand-off (`clock_schedule.rst`, `hold_buffers.rst`), written by the project's checks.

## Status

`make signoff` in a clean checkout of commit 22a7058 ends **SIGNOFF PASS**: every check of the sign-off command
passed, the two outline goals included (the lock check is not applicable outside the project's home). A release run
of the command (`--release`) in the project's home on the same commit ends **SIGNOFF PASS** with 30 checks passed, the lock and record checks included. Of the project's own checks,
every one passes except the clock schedule check, whose 25 ps margin is missed at fast (below). The block is
therefore **not fully signed off**: that miss stands in `signoff/pending` with its figure.

Closed:
- RTL, testbench (eleven runs, two simulators), reference model and the two protocol models (`make model`, both
  pass); coverage at 99.6% of lines and 98.6% of branches; mutants 28 of 30 and 20 of 20 in control logic.
- Flow from synthesis to GDS; equivalence of the placed netlist; DRC, LVS, timing, clocks, electrical, crossings,
  power and IR in the whole run.
- The hand-off: `make handoff` builds GDS, DEF, LEF, netlist, SPEF of each corner, SDC of both modes, Liberty at
  slow, typical and fast, the clock schedule and hold buffer tables and the Liberty check, with a manifest that names
  the commit and the passing sign-off run and fails if any view differs from what that run judged or wrote.
- The Liberty views were compared with flat timing of the same layout, port group by port group at slow and fast.
  The check fails on a view with one arc removed, and every difference over 20 ps is listed with its cause.
- The flow extracts as the sign-off does (the kit's via resistance, corner capacitance), so its schedule trim works
  on the figures that the sign-off sees (`runs/signoff_extraction.rst`).
- Every sink of both scheduled groups lies inside its 150 ps window at both corners on the sign-off parasitics,
  with insertion 2.151 ns and skew 0.208 ns at slow.
- The outline is fixed, derived in the specification (Floorplan, Outline); the kit's extra DRC rules ran on the
  released layout (`make signoff-extra-rules`).
- RTL freeze at commit 1917f42, with one change after it (commit 59178ec) for three faults that new bench checks found.

Open:
- **Clock schedule margin.** On the sign-off parasitics the sinks nearest their window's edge lie 13 ps (sram_clock)
  and 21 ps (loop_capture) inside at fast, against the 25 ps that the check asks. The slot bank's subtree runs along
  the north edge with long wires, whose delay changes less between corners than a cell's, so its offset at fast is
  only 0.33 times the one at slow, and a shift of the group balances the corners at about 21 ps at best. A subtree of
  shorter wires was not tried. Three trim changes were tried before (`runs/signoff_extraction.rst`). The layout of
  the previous closure (commit 4c0c222), measured the same way, lay outside the window itself (by 2 and 9 ps).
- Two mutants survive that no test at the ports can catch (a synchronizer stage without reset, the test-mode select
  of the presetn synchronizer); `tb/README.rst` gives the reasons.
- Stand-ins, listed as deviations in the integration notes: the kit ships its fast SRAM views at -55 C only, and they
  stand in for the -40 C corner in the flow, the sign-off and the block's fast Liberty view; the two-port parity
  macro has no Liberty view named in the sign-off configuration, so the command reads the kit's own views of it.
- The decks' density rules were not run: the block carries no metal fill, and density is left to the chip's fill.
- The reset inputs' bound reads 1.64 ns too optimistic from the Liberty view at slow, which a Liberty arc cannot
  express; the integration notes tell the chip not to read that bound from the view.
- Duplicated code between the two egress units and between the two protocol models is not refactored.

## Release 1.0

Version 1.0 is commit 22a7058 (tag `v1.0`). Against the layout of the previous closure (commit 4c0c222):

- The flow's extraction now uses the kit's via resistances and the sign-off's corner capacitance, and the schedule
  trim changes one cell a tree node a round while the ECO locks every cell it does not edit. Setup moved from +0.741
  to +0.730 ns, hold from +0.039 to +0.095 ns, and hold buffers from 874 (1.49%) to 1,112 (1.77%).
- The clock schedule is judged on the sign-off run's parasitics. The previous layout, judged so, had two groups
  outside their window at one corner each; this one has every sink inside, with the margin still open.
- New hand-off (`make handoff`), Liberty check, hold buffer check by class, and a static drop run on other chip strap
  positions (`make feed-sensitivity`).
- The integration notes cover the released layout: outline, pins by edge and layer, supply feed and its
  sensitivity, the corner each Liberty view serves, the schedule's effect on interface timing, test mode and the
  rules for the neighbours.

## Building and testing

The test command is `make ci` (`.ci/run` calls it): the bench on the RTL with its mutants, the flow through
placement, the equivalence proof of the placed netlist, the early sign-off of the placed layout and the floorplan
check. It took 5 min 4 s on 8 threads in a fresh clone of commit 22a7058, with an empty HOME: 8 passed, 0 failed.

| Target | What it does |
|---|---|
| `make bench` | every bench run, in two-state and four-state simulation |
| `make model` | the two protocol models (outside CI, about 6 minutes) |
| `make synth`, `floorplan`, `place` | synthesis, floorplan with scan flops and power grid, placement with scan chains |
| `make cts`, `route`, `finish`, `gds` | clock trees with the scheduled groups, routing, schedule trim and ECO route, GDS |
| `make signoff` | everything from a clean build, the sign-off command and the project's own checks (about 15 minutes) |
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
