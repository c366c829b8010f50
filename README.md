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

The picture shows the routed layout of the whole sign-off run of commit 4c0c222 (2179.68 by 1564.92 um die, the
fixed outline): the slot bank two by two against the north edge, the parity bank in the south-west corner, the
directory at the east end of the middle band, and the logic in the channels between them. The placement of the same
run is below, its standard cells in grey between the macros. `make readme-picture` draws both again.

![Placed layout](doc/images/sector_cache_placed.png)

## Targets and results

Figures are from `make signoff` in a clean checkout of commit 4c0c222 (RTL of commit 59178ec), recorded in
`runs/signoff_outline.rst` with an excerpt of its report in `runs/signoff_report.txt`, except where a row names another
run.

| Target | Limit | Result |
|---|---|---|
| clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty | >= 0 | +0.741 ns in sign-off (both modes, three corners) |
| Hold at slow and fast (1.32 V, -40 C) | >= 0 | +0.062 ns in func, +0.039 ns in shift, in sign-off (three corners) |
| Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns) | from the mean arrival | sign-off sdc, constrained and clocks checks passed |
| Placed setup, ideal clocks, slow | >= -0.42 ns | +0.374 ns (`runs/place_second_repair.rst`; placement unchanged on the fixed outline) |
| Insertion delay, scheduled sinks included | <= 2.7 ns | 2.033 ns at slow |
| Skew among unscheduled flops | <= 0.6 ns | 0.203 ns at slow, 0.112 ns at fast |
| sram_clock offset (plan -0.25 ns) | within 150 ps of plan at both corners, every sink 25 ps inside | -0.347 ns slow, -0.141 ns fast (mean); every sink 42 ps (slow) and 28 ps (fast) inside |
| loop_capture offset (plan +0.25 ns) | within 150 ps of plan at both corners, every sink 25 ps inside | +0.337 ns slow, +0.146 ns fast (mean); every sink 31 ps (slow) and 28 ps (fast) inside (`runs/cts_schedule_margin.rst`) |
| Hold buffers | < 8% of cell area | 874 cells, 1.49% |
| Static IR drop per rail | <= 3% | 0.060% VDD, 0.074% VSS at 54.6 mW, fed at the chip strap crossings |
| DRC and LVS (kit decks, no waiver) | clean | 0 DRC markers, LVS 12 of 12 items passed |
| DRC with the kit's extra rules | clean | 0 markers from 862 rules on the same layout (`make signoff-extra-rules`, 1,078 s) |
| Mutants | 26 of 30, control 14 of 20 | 28 of 30, control 20 of 20 |
| Sustained throughput (ingress, hit, format) | <= 512.5 cycles per sector | 512, 512, 512 (bench workload) |
| First hit word | <= 8 cycles | 7 cycles |
| Size | about 30,000 cells, INFLIGHT_DEPTH 48 to 96 | 28,084 cells at depth 82 (29,989 at the first synthesis, before the clock gates; `runs/synth_sizing.rst`) |
| Die area and shape (locked goals) | 3,390,000 to 3,420,000 um², width over height 1.38 to 1.42 | 3,410,985 um², 1.393 |
| Floorplan | 1.4:1, 53% at sizing | fixed outline: die 2179.68 by 1564.92 um, core 2159.52 by 1542.24 um (1.400 to 1), 52.9% at sizing, 57.5% at the end (outline check) |
| Scan | eight chains, full scan | 672 or 673 flops a chain, two lockup latches; shift simulation passes on all eight on the final netlist |


## Status

`make signoff` in a clean checkout of commit 4c0c222 ends **SIGNOFF PASS**: every check of the sign-off command
passed, the two outline goals included (the lock check is not applicable outside the project's home, where
`signoff run` compares the locked limits itself), and every own check passed. A release run of the command (`--release`) on the same
layout in the project's home, with the record of commit 1f6cf65, also ends SIGNOFF PASS with 30 checks passed, the
lock and record checks included.

Closed:
- RTL, testbench (eleven runs, two simulators), reference model and the two protocol models (`make model`, both
  pass); coverage at 90% of lines and branches; mutants 28 of 30 and 20 of 20 in control logic.
- Flow from synthesis to GDS and the hand-off views (`make views`, Liberty written one corner a session);
  equivalence of the placed netlist; DRC, LVS, timing, clocks, electrical, crossings, power and IR in the whole run.
- The outline is fixed: die and core are set figures in the flow settings, derived once in the specification
  (Floorplan, Outline), and the floorplan stops if a netlist would fill the core outside 51% to 55%.
- Every sink of both scheduled clock groups lies at least 25 ps inside its window at slow and fast (28 ps at the
  least); the clock schedule check judges that margin.
- The kit's extra DRC rules ran once on the closed layout with 0 markers (`make signoff-extra-rules`).
- Placement at +0.374 ns with ideal clocks at slow (bar -0.42 ns), since placement repairs setup again after
  legalization.
- `make signoff` in one piece from a clean checkout, in 15 minutes on 8 threads, with the scan shift simulation
  of all eight chains on the final netlist.
- The finish stage is the scripted ECO on the routed database: it trims the schedule cells on extracted wires in
  rounds (sizes, tree nodes and places), repairs hold in both modes and routes the touched nets again.
- RTL freeze at commit 1917f42. One change followed (commit 59178ec), for three faults that new bench checks found
  (design review, bench findings B1 to B3).
- Size: the locked cells figure (60,000) is a ceiling at twice the requirements' estimate; the requirements' about
  30,000 cells is met by the sizing record, INFLIGHT_DEPTH 82 chosen at the first synthesis (29,989 cells).
  Nothing is pending.

Open:
- Two mutants survive that no test at the ports can catch (a synchronizer stage without reset, the test-mode select
  of the presetn synchronizer); `tb/README.rst` gives the reasons.
- Stand-ins, listed as deviations in the integration notes: the kit ships its fast SRAM views at -55 C only, and they
  stand in for the -40 C corner in the flow, the sign-off and the block's fast Liberty view; the two-port parity
  macro has no Liberty view named in the sign-off configuration, so the command reads the kit's own views of it.
- The whole run leaves out the kit's extra DRC rules, as a release run does at this size; they ran once on their
  own (above). The decks' density rules were not run (`decks.density` is off): the block carries no metal fill, and density is
  left to the chip's fill.
- The clock schedule margins are thin: 28 ps at fast for both groups against the 25 ps asked.


## Building and testing

The test command is `make ci` (`.ci/run` calls it): the bench on the RTL with its mutants, the flow through
placement, the equivalence proof of the placed netlist, the early sign-off of the placed layout and the floorplan
check. It took 4 min 52 s on 8 threads in a fresh clone of commit c5affac, with an empty HOME: 8 passed, 0 failed.

| Target | What it does |
|---|---|
| `make bench` | every bench run, in two-state and four-state simulation |
| `make model` | the two protocol models (outside CI, about 6 minutes) |
| `make synth`, `floorplan`, `place` | synthesis, floorplan with scan flops and power grid, placement with scan chains |
| `make cts`, `route`, `finish`, `gds` | clock trees with the scheduled groups, routing, schedule trim and ECO route, GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of both modes |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff` | everything from a clean build, the sign-off command and the project's own checks |
| `make signoff-extra-rules` | the kit's extra DRC rules alone on the routed layout, in a run of their own (about 20 minutes) |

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
| `signoff/`, `scripts/` | sign-off configuration, locked limits, pending list; the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
