sector_cache release notes
==========================

sector_cache is released in two lines, each release named by its commit. The block is one flat level in IHP
SG13G2 with clk_core at 8.47 ns (118 MHz). Release 1.2 is a metal-only change of the layout of release 1.1, and
release 1.3 keeps that changed layout and corrects the bench's reference model. Release 1.4 takes the block of
release 1.3 through the whole flow again on the outline and pins of release 1.2, and release 1.5 recovers its power
with the same function, pins and outline. Release 2.0 is the compact
derivative on a smaller outline, release 2.1 is its speed grade with clk_core at 7.50 ns, and release 2.2 replaces
release 2.1 under the corrected bench. Releases 1.6, 2.3 and 2.4 replace releases 1.5, 2.0 and 2.2 with four
function faults fixed.

Each release is set against the one before it in its line. Every figure names the run that gave it. The verdicts
and the rebuild commands of all releases are in the README, section Releases.

Releases 1.6, 2.3 and 2.4
-------------------------

Releases 1.6, 2.3 and 2.4 fix four function faults of every earlier release in the block line (after release 1.5),
the compact derivative (release 2.0) and its speed grade (release 2.2), and replace those releases in place with the
same outline, pins and pin order. Every other cycle at the ports is unchanged. Each is its line's copy with the fix
patches after its own (``fixes/``), taken through the whole flow again (``make lowpower-signoff``,
``compact-signoff``, ``fast-signoff``). The faults, fixes and directed runs are in ``runs/function_fixes.rst``, the
layouts and sign-off in ``runs/signoff_fixes.rst``.

Faults fixed
~~~~~~~~~~~~

Releases 1.1 to 1.5 and 2.0 to 2.2 carry all four.

* A lookup (or rewrite) of a tag outside the window's track could hit a VALID slot that a sector start claimed in
  the same cycle, and send 512 zero words: the decision now answers miss for such a tag, in the term that the claim
  check already used.
* An APB transfer begun during a core reset waited for the whole reset and was then carried out: one whose setup
  phase ends in the reset now ends with ``apb_pslverr`` in its third access cycle and is never carried out, through a
  pclk synchronizer of ``rst_core_n``; one begun after the release is served, as before.
* A pclk reset could, with its skew, turn an abandoned write into a write of other data or to another register: the
  held request registers have no reset, so a late take loads the transfer as written.
* A rewrite could enter the format queue between a band's P and Q: a P now waits while a rewrite decides.

Bench
~~~~~

``fixes/bench.patch`` adds the runs ``outside_window``, ``core_reset_apb``, ``held_request`` and ``format_pair`` to
every line's bench, a check in every run that a band's Q follows its P directly, and the window term in the model's
decision. Each run fails on the line's released RTL with its own message (``make fixes-bench-selftest``, now in CI)
and passes on the fixed RTL. The sign-off's bench holds at most twelve runs, so its control entry became
``control_fixes``. The derivative's copy now also takes the corrected bench of release 1.3 (``eco/reference.patch``).

Before and after
~~~~~~~~~~~~~~~~

Each pair is the released figure and the new one, from the whole runs named in the README and
``runs/signoff_fixes.rst``.

==========================================  =====================  =====================  =====================
Item                                        1.5 → 1.6              2.0 → 2.3              2.2 → 2.4
==========================================  =====================  =====================  =====================
Sign-off                                    PASS → PASS, 30        PASS → PASS, 30        PASS → PASS, 30
Power on the bench workload (mW)            48.674 → 48.55         56.70 → 55.89          65.25 → 65.90
Setup at slow (ns)                          +0.216 → +0.125        +0.382 → +0.456        +0.072 → +0.052
Hold at fast (ns)                           +0.105 → +0.100        +0.080 → +0.099        +0.106 → +0.088
Synthesized cells                           28,264 → 28,334        28,559 → 28,054        28,432 → 28,939
Registers                                   5,381 → 5,384          5,381 → 5,384          5,421 → 5,425
loop_capture plan                           +0.19 → +0.19 ns       +0.25 → +0.20 ns,      +0.20 → +0.20 ns
                                                                   parity sums only
Spare spread against release 1.1 (p90)      112.4 → 110.6 um       n/a                    n/a
Coverage, branches                          98.53% → 98.52%        not recorded → 98.66%  98.67% → 98.66%
Seed regression                             2,000 → 2,220 runs     none → 2,220 runs      2,044 → 2,264 runs
==========================================  =====================  =====================  =====================

Status
~~~~~~

Closed: the four faults on all three lines, each with a directed run seen to fail on the released RTL; release 1.5's
spare spread (the new layout passes 11 of 11); the SRAM clock spine across a macro on the derivative (turned clear
of it); the drop-in of each release by the frozen check (and, for 1.6, the hand-off's LEF against release 1.2's, 7 of
7); release 2.3's Liberty check, 72 of 72 on its third layout, which keeps the placement's buffer of ``scan_in[1]``
at the pin (``port_buffer_keep``); its second layout, handed off at e3cb6ef, had the buffer 831 um inside, and its
view read the port's setup 33 ps (slow) and 27 ps (fast) below flat timing.

Open:

* The extra rules and hand-offs ran in the home only; the release runs in clean checkouts (749d3fc for 1.6 and 2.4,
  51a8967 for 2.3) ended SIGNOFF PASS, 30 checks each, on the home's DEFs.
* The held request fault is shown only in the project's own builds, whose bench emulates the reset's skew by a force.
* Release 1.6's branch coverage keeps the unreachable arm of release 1.5; mutant 90 still counts as a survivor in the
  sign-off's draw; the rewrite wait check still forces an internal signal; no ATPG; the stand-ins of the integration
  notes.

Release 1.5
-----------

Release 1.5 is the block line with its power recovered: the function, cycles, pins and outline of release 1.4, at
8.47 ns, with 48.674 mW on the bench workload in the sign-off's power check against 55.058 mW, 11.6% less and under
the goal of 49.5 mW. It is built in the copy under ``build/lowpower`` (``make lowpower-signoff``) from release
1.4's copy with ``lowpower/rtl.patch`` and ``lowpower/settings.tcl``, and every mask is new. The bench, model and
workload are release 1.4's; ``respin/bench.patch``, which both copies apply, adds the rewrite wait check below.

Changes by cause
~~~~~~~~~~~~~~~~

The power study of release 1.4 (``runs/power_study_1_4.rst``) found two causes of power that the function does not
need, and the layout attempts a third (``runs/release_1_5_layout.rst``):

* **Parity reads whose data is discarded.** A direct word without a snapshot, the first switching member after a
  core reset, made port A read all four parity macros. Port A now reads only a word whose data is used (P1): 6,655
  reads of each parity macro on the workload in place of 7,167.
* **Clocks that run for registers that rarely load.** The in-flight state vectors, the skid buffer, the end stage's
  places, each slot's write data, the two copies of the decision register, the lookup request registers, the egress
  FIFO words, the sector context and the cancel registers of ingress each open their clock only to load (G1 to G9).
  The share of flops behind a gate rose from 83.8% to 89.2%. The lookup request valid and the egress ready ports now
  reach gate enables, with over 1.2 ns to spare on the routed layout (design review, M2).
* **Clock tree.** The sink clusters are driven by buf_2 in place of buf_4 and larger, and setup slack above 0.4 ns
  after the tree's repair is given back as smaller cells. Setup is repaired on the extracted wires in the finish
  stage as well, since one path had missed by 0.028 ns.

Each setting is a switch of the block's flow that is off for the earlier levels, and those rebuild byte for byte
(below). The specification states the rewrite wait rule that the released RTL follows: the count holds through
cycles without a free place and goes on, it does not restart (sections Tag directory and Power recovery (release
1.5)); it holds for every release of the block line, whose RTL it describes.

Before and after
~~~~~~~~~~~~~~~~

Release 1.4's figures are from ``make respin-signoff SIGNOFF_FLAGS=--record THREADS=8`` at 020eae5 and its power
study; release 1.5's from ``make lowpower-signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` at ddef2cf and
``make power-study`` on that run (``runs/power_study_1_5_tables.rst``). Power is in mW at the typical corner on the
workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power (goal at most 49.5)
     - 55.058
     - **48.674**
   * - Internal, switching, leakage
     - 46.630, 8.417, 0.011
     - 41.214, 7.449, 0.011
   * - Macro, sequential, clock, combinational
     - 30.617, 13.671, 6.690, 4.080
     - 29.185, 10.707, 4.761, 4.021
   * - u_parity, u_slot_bank, u_ingress (with attributed logic)
     - 28.99, 10.28, 6.10
     - 27.33, 9.89, 4.30
   * - u_format_egress, u_inflight, u_hit_egress, u_lookup
     - 1.71, 1.51, 1.01, 0.69
     - 1.42, 0.57, 0.74, 0.37
   * - Reads and writes of each parity macro
     - 7,167 and 7,167
     - 6,655 and 7,167
   * - Reads and writes of slots 0 and 1, 2 and 3; directory
     - 2,048 and 2,560, 1,536 and 2,048; 10 and 281
     - the same
   * - Clock tree: leaf, trunk, root cells (power)
     - 703, 180, 139 (3.72, 2.04, 0.33)
     - 1,133, 210, 145 (2.57, 1.28, 0.29)
   * - Flops behind a gate (their power); free flops (power)
     - 4,509 (8.50); 874 (5.18)
     - 4,800 (7.44); 583 (3.27)
   * - Setup at slow, hold at fast (func, shift)
     - +0.960 ns; +0.102, +0.096 ns
     - +0.216 ns; +0.110, +0.105 ns
   * - sram_clock offset, slow and fast (plan -0.25 ns); margin
     - -0.315, -0.159 ns; 73, 44 ps
     - -0.325, -0.162 ns; 58, 39 ps
   * - loop_capture offset, slow and fast (plan +0.19 ns); margin
     - +0.242, +0.102 ns; 45, 40 ps
     - +0.263, +0.101 ns; 46, 39 ps
   * - Insertion, skew of the unscheduled flops (slow)
     - 2.059 ns, 0.358 ns
     - 2.233 ns, 0.230 ns
   * - Hold buffers
     - 1,057, 1.71%
     - 1,423, 2.29%
   * - Static IR drop, VDD and VSS
     - 0.061%, 0.058%
     - 0.057%, 0.061%
   * - Cells in synthesis, registers
     - 28,559, 5,381
     - 28,264, 5,381
   * - Seed regression on the level's copy
     - 2,000 of 2,000 (020eae5)
     - 2,000 of 2,000 (``make lowpower-regress THREADS=4``, copy of ee7e382, 10 min 39 s)
   * - Coverage, lines and branches
     - 99.64%, 98.66%
     - 99.64%, 98.53%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The parity reads save 1.43 mW in the sign-off's method, which takes the read energy from the product of the duties
of A_MEN and A_REN though one net drives both; counted as accesses times their energy, the saving is 0.95 mW
(design review, L4). The setup margin fell from +0.960 to +0.216 ns, since power recovery gave slack above 0.4 ns
back and the buf_2 leaves spread the tree; the hold buffers grew for the same leaves.

Regression, bench and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The seed regression on the level's copy passed 2,000 of 2,000 runs, and its CI subset 190 of 190 in CI.
* ``rewrite_wait_resume`` in the registers run (``respin/bench.patch``) checks the rewrite wait rule: with six counted
  cycles, four without a free place and ten more, ``lkp_req_ready`` goes low in F+20. The format queue cannot fill
  during a wait at the ports, so the check holds the place signal low by a force. On a copy whose count restarts it
  fails with F+26 (``make respin-rewrite-wait-selftest``).
* Control mutant 90 survives as on release 1.4. ``make lowpower-skid-status-proof`` proves on the level's ingress,
  whose skid registers sit behind their own gate, that it changes no output (k-induction and PDR).
* Branch coverage fell from 98.66% to 98.53%: the end stage's places fall through when neither loads, and their gate
  never opens the clock for that arm in functional mode, so no run reaches it.

Sign-off
~~~~~~~~

Release 1.5 is commit 49cb1b2. In the home, ``make lowpower-signoff SIGNOFF_FLAGS=--record`` at ddef2cf ended
**SIGNOFF PASS** with 30 checks, and a fresh clone of cf28dac with an empty build folder ended SIGNOFF PASS, 30
checks, on the same routed DEF (sha256 0b92517a...). The release run at 49cb1b2 ended **SIGNOFF PASS** with 31
checks, and the kit's extra DRC rules gave 0 markers from 862 rules. The frozen check found 0 changes of ports, pins,
pin order and outline against release 1.4's DEF, and the hand-off's LEF equals release 1.2's in size, class, pins,
edge order and obstruction layers (42 pins with a larger antenna ratio or less diffusion listed). Releases 1.1, 1.2,
1.3, 1.4, 2.0 and 2.2 rebuilt byte for byte (``runs/signoff_release_1_5.rst``). Every project check passed on both
runs but one: the spare spread against release 1.1 (below).

Status
~~~~~~

Closed: the power goal (48.674 mW against 49.5 mW), every mission timing target and both clock groups inside their
guard, the drop-in by the frozen check and the LEF comparison, the rewrite wait rule stated and checked, the seed
regression on the level's copy, findings L1 to L6 and M1 to M4 of the two reviews.

Open:

* **Spare spread.** 74 clusters against release 1.1's 71 and a nearer mean, but the 90th percentile distance from a
  unit cell to its nearest cluster is 112.4 um against 111.7 um, so ``make lowpower-spare-spread`` fails on that
  item. The attempt ``spare_reach`` meets it (103.3 um) at 49.216 mW, but its tree left sram_clock outside its window
  at fast, so it is not the release (``runs/release_1_5_layout.rst``).
* The SRAM clock spines, built once at the tree and only resized after routing, have little room when the tree's
  mean moves; two layouts of this release missed sram_clock for that reason.
* Branch coverage 98.53% against 98.66%: one arm of the end stage's gated places is unreachable in functional mode.
* The rewrite wait rule's check forces an internal signal, since the case cannot be made at the ports (argued from
  the RTL, not proved). The specification's older sentence that the port stays low "longer only if the format queue
  fills meanwhile" describes a case that does not arise, and was left as it was.
* Mutant 90 still counts as a survivor in the sign-off's draw; no ATPG; the stand-ins of the integration notes.

Release 1.4
-----------

Release 1.4 is the block line's all-layer respin: the RTL of release 1.2 and the bench and model of release 1.3,
taken through the whole flow again at 8.47 ns on the outline, floorplan, pins and pin order of release 1.2, so that
it drops into the chip in release 1.2's place with every mask new. Its copy is built under ``build/respin``
(``make respin-signoff``), and its RTL, bench and model equal release 1.3's copy file by file
(``make respin-source-check``). The level's limits are the block's, from the same locked file.

Changes by cause
~~~~~~~~~~~~~~~~

* **loop_capture guard.** On releases 1.1 to 1.3 the loop_capture sinks nearest their window's edge lay 22 to 23 ps
  inside at fast, against the 25 ps that the clock schedule check asks, and a metal-only change could not move them.
  The plan is now +0.19 ns, derived from the paths across the group on release 1.1's routed layout at 8.47 ns and
  the corner bound (specification, section Respin (release 1.4), Clock plan).
* **CONTROL flop on a scan chain.** Release 1.2 built the flop of ``CONTROL.hit_disable`` from a claimed spare on no
  chain. In the respin it is an ordinary register, swapped for a scan flop like every other, at position 31 of
  chain 5 of the reviewed placement, and the chains hold all 5,381 registers.
* **Pins as release 1.2.** The floorplan reads every signal pin's layer and box from a table generated from release
  1.2's routed DEF, where the pin placer would have moved 214 of them along their edges.
* **SRAM capture registers before the scan stitch**, as in release 2.2, so that the scan order follows them.
* **Spares within reach.** A cluster is added at any unit cell that the area rule leaves out of reach: one, for the
  clock muxes of ``u_clock_reset``.
* **Port buffer.** ``scan_in[0]`` is buffered at its pin, where it had driven a buffer 1.2 mm inside.

Each new setting is a switch of the block's flow that is off for the earlier levels, and those rebuild byte for
byte (below).

Before and after
~~~~~~~~~~~~~~~~

Release 1.3's figures are those of its whole run on release 1.2's layout (``runs/signoff_release_1_3.rst``);
release 1.4's are from ``make respin-signoff SIGNOFF_FLAGS=--record THREADS=8`` in the project's home at 020eae5
(``runs/signoff_release_1_4.rst``). Margins are the least distance of a sink from its window's edge, on each run's
sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (layout of 1.2)
     - Release 1.4
   * - loop_capture offset, slow and fast (plan)
     - +0.348, +0.146 ns (+0.25)
     - +0.242, +0.102 ns (+0.19)
   * - loop_capture margin, slow and fast
     - 27, **22 ps**
     - 45, 40 ps
   * - sram_clock offset, slow and fast (plan -0.25)
     - -0.316, -0.179 ns
     - -0.315, -0.159 ns
   * - sram_clock margin, slow and fast
     - 47, 43 ps
     - 73, 44 ps
   * - Setup at slow, hold at fast (func, shift)
     - +0.318 ns; +0.110 ns
     - +0.960 ns; +0.102, +0.096 ns
   * - Insertion at slow, skew of the unscheduled flops at slow
     - 2.165 ns, 0.291 ns
     - 2.059 ns, 0.358 ns
   * - Hold buffers (SRAM inputs, loop_capture, other)
     - 973, 1.72% (424, 276, 273)
     - 1,057, 1.71% (502, 153, 402)
   * - Static drop, VDD and VSS; power on the workload
     - 0.068%, 0.047%; 55.16 mW
     - 0.061%, 0.058%; 55.06 mW
   * - Scan chains; flops on no chain
     - eight of 672 or 673; the CONTROL flop
     - eight of 672 or 673; none
   * - Spare cells (clusters)
     - 710 (71) of release 1.1 and 29 claimed
     - 730 (73), none claimed
   * - Scan wire, routed (capture link)
     - 198,135 um (71.5 um), release 1.1
     - 202,910 um (45.3 um)
   * - Cells, cell area, wire
     - 37,361 on release 1.1, 652,903 um²
     - 37,680, 650,633 um², 3.34 m
   * - Pins, pin order, ports, outline against release 1.2
     - the same layout
     - 0 changes (frozen check)

The spare cells hold each kind at least as often as on release 1.1, and the mean and 90th percentile distance from
a unit cell to its nearest cluster are 70.5 and 110.4 um against 72.1 and 111.7 um (``make respin-spare-spread``,
same run).

Regression, bench and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The seed regression on the respin's copy passed 2,000 of 2,000 runs (``make respin-regress THREADS=4`` at
  020eae5, 10 min 34 s), and its CI subset 190 of 190 (CI at e101d8d).
* The whole run's bench passed 17 of 17 items, coverage 99.64% of lines and 98.66% of branches (as release 1.3),
  mutants 30 of 30 and control 19 of 20.
* The survivor is control mutant 90, as on releases 1.2 and 1.3. The tool names it the condition
  ``skid_count_q - 2'(skid_pop) == 2'd0`` stuck at 0 in the logic of ``u_ingress.skid_status_q``; in effect every
  push also writes the incoming status into the skid buffer's second place. It changes no output, so no better test
  can catch it. The ready rule keeps the skid buffer and input register to two beats, the second place is written by
  the push that fills it, and the status leaves the ingress only through ``d_status_q``. ``make
  skid-status-proof`` proves that on the ingress RTL with every input free: a shadow of the status places and the
  decision status, kept as the mutant keeps them and driven by the unchanged control, equals the real
  ``d_status_q`` in every cycle (k-induction at depth 4 with Yices and PDR in ABC, seconds each), and the job checks
  that ``skid_status_q`` reaches nothing else. A shadow that writes the first place at every push fails both
  (``make skid-status-proof-selftest``). The whole block and the netlists are not covered by the proof. The sign-off's
  own proof of the mutant timed out, so it stays a survivor in its count.
* The grade's survivor of release 2.2, control mutant 90 there (bit 1 of ``rewrite_wait_next`` inverted in the
  lookup unit), acts only in a cycle without a lookup transfer while a rewrite waits and cannot enter, and the bench
  had timed the rewrite's release only with a lookup in every cycle. ``fast/bench.patch`` adds the check
  ``rewrite_wait_idle`` to the ``registers`` run: with the format queue full, one cycle without a lookup request
  must neither count toward the 16-cycle wait nor move the cycle in which ``lkp_req_ready`` goes low. The patch
  changes only the bench, so the grade's RTL and layout stay as released. Its first form started the COMMAND
  write in a fork beside the watch of every cycle, which made the simulator build the whole bench as one coroutine of
  268,000 lines of C++ (``fast-bench`` took 2,393 s in CI at dc89fd9); the check now watches from the end of the
  write, in a task of its own, and the bench builds and runs in 188 s. With it, ``signoff run
  signoff/sector_cache_fast.toml --only mutants -j 4`` on the grade's copy caught 30 of 30 drawn mutants and 20 of 20
  control mutants (19 of 20 before, same draw; mutant 90 caught by the registers run), and ``make fast-regress-ci``
  passed 196 of 196. The mutant's
  other effect, ``lkp_req_ready`` raised again before the rewrite enters when stage 1 is held in the cycle the wait
  ends, has no check of its own.

Sign-off
~~~~~~~~

Release 1.4 is commit dc89fd9. A fresh clone of it with an empty build folder ended ``make respin-signoff`` with
**SIGNOFF PASS** (30 checks) and every project check passing, on the same routed DEF as the home (sha256
4b5c2bb1...), and the release run in the home ended **SIGNOFF PASS** with 31 checks. The kit's extra DRC rules gave
0 markers from 862 rules. The hand-off's LEF equals release 1.2's in size, class, pins, edge order and obstruction
layers, 49 pins have a larger antenna ratio or less diffusion and are listed, and releases 1.1, 1.2, 1.3, 2.0 and
2.2 rebuilt byte for byte from the release commit (``runs/signoff_release_1_4.rst``).
CI (``.ci/run``) now runs four lanes side by side, and the respin's bench run stands for release 1.3's, whose
sources it equals file by file. In a fresh clone of e101d8d with an empty HOME it passed 26 of 26 in 12 min 58 s,
against 22 min 54 s for 19 steps at release 2.2.

Status
~~~~~~

Closed: the loop_capture guard of the block line (on release 1.4; the layouts of releases 1.1 to 1.3 keep their
pending row), the CONTROL flop on a scan chain, the pins of release 1.2 kept by comparison, mutant 90 of the block
line explained by a proof. Findings H1 to H6 of the plan's review are fixed (design review, Review of release 1.4).

Open:

* Mutant 90 still counts as a survivor in the sign-off's draw (19 of 20 control mutants).
* No ATPG was run, so the CONTROL flop's faults are on a chain but no coverage figure is given.
* The stand-ins of the integration notes remain: the fast SRAM views at -55 C for the -40 C corner, no Liberty view
  named for the two-port parity macro. The density rules were not run, since the block carries no metal fill.
* The global route of the respin leaves 2,062 tracks over the router's adjusted capacity on 755 gcell edges (all
  with free tracks; release 1.1: 1,254 on 503), and the detailed route ended with 0 markers.

Release 2.2
-----------

Release 2.2 replaces release 2.1 on the same outline, macro arrangement, pins, pin order and power straps, with
clk_core at 7.50 ns. It brings the grade under the corrected bench of release 1.3 and closes its clock schedule.
Its decisions are in ``runs/release_2_2_cycles.rst``, its plan in the specification (section Speed grade: Clock plan
and Cycle rules (release 2.2)), its review in the design review (Review of release 2.2, G1 to G9) and its three
layouts in ``runs/release_2_2_layout.rst``. Against release 2.1 (commit cce721b), by cause:

- Bench: the copy takes ``eco/reference.patch`` before the grade's patch, and the release's own patch
  ``fast/release_2_2.patch`` after it. On release 2.1's RTL the corrected bench failed 1,218 of 2,000 runs: 1,174 cancel
  passes that ended one or two cycles late and the 44 runs of ``band_read_race``.
- Cancel pass and flush (RTL, one line): ``words_in_flight`` no longer covers the fourth accumulate stage, whose only
  action is the port B write, so a cancel pass and a flush have the block's cycles again. The closest same-word read
  is then three cycles after its write, two more than the engine needs; the new run ``parity_word_distance`` drives
  it, and the project's build fails any read that meets a pending write. Review finding R3 of release 1.3 is closed
  by the exact cancel check of the project's build, which every run now passes.
- Register read (bench and specification): the grade returns the register's value in the cycle after the core's
  access cycle, as release 2.1 did, and the bench and the interface specification now say so. The APB wait is the
  block's.
- Clock plan: loop_capture is planned at +0.20 ns, not +0.25 ns, from the paths across the group and the corner
  ratio of its delay cells. Its sinks end 49 ps (slow) and 55 ps (fast) inside the window, against 24 and 22 ps.
- Floorplan (finding F6): the 16 ``dec_tag`` input registers stand at their pins (``capture_near_ports``), and the
  finish stage repairs setup on the extracted wires (``finish_repair_setup``), since the tag's low byte now crosses
  550 um after its register into the 256-way accumulated lookup.
- Scan (finding F7): the SRAM capture registers are placed before the scan stitch, so the chains follow them: 206,586
  um of scan wire against 267,933, and 41.8 um per capture link against 151.4.
- Each new flow step is off in the other levels' settings, and releases 1.1, 1.2, 1.3 and 2.0 rebuild byte for byte
  from this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup slack (slow), worst path
     - +0.138 ns, parity ``A_DOUT`` to ``q_read_q[4]``
     - +0.072 ns, parity ``A_DOUT`` to ``q_read_q[54]``
   * - Hold slack (fast), func and shift
     - +0.100, +0.104 ns
     - +0.106, +0.110 ns
   * - Registers, cells in synthesis
     - 5,421, 28,479
     - 5,421, 28,432
   * - Cells and cell area (final)
     - 37,834, 659,614 um²
     - 37,932, 663,700 um²
   * - Wire length (sign-off)
     - 3.36 m
     - 3.20 m
   * - Global route over the adjusted capacity
     - 5,663 tracks on 1,933 edges, all with free tracks
     - 2,525 tracks on 1,417 edges, all with free tracks
   * - Power on the bench workload
     - 65.33 mW
     - 65.25 mW
   * - Static IR drop, VDD and VSS
     - 0.109%, 0.062%
     - 0.178%, 0.072%
   * - Hold buffers
     - 1,168, 1.89% (SRAM inputs 0.92%, loop_capture 0.03%, other 0.94%)
     - 1,331, 2.31% (SRAM inputs 1.66%, loop_capture 0.02%, other 0.63%)
   * - Insertion delay, skew at slow
     - 2.445, 0.245 ns
     - 2.394, 0.211 ns
   * - sram_clock offset (slow, fast), margin
     - -0.338, -0.168 ns; 33, 38 ps
     - -0.304, -0.182 ns; 67, 60 ps
   * - loop_capture plan, offset (slow, fast), margin
     - +0.25 ns; +0.348, +0.138 ns; 24, 22 ps (guard 25 ps missed)
     - +0.20 ns; +0.276, +0.119 ns; 49, 55 ps
   * - Hold into loop_capture (fast, D and SCD)
     - +0.115 ns
     - +0.173 ns
   * - Scan wire, all chains; per capture link
     - 267,933 um; 151.4 um
     - 206,586 um; 41.8 um
   * - Throughput, first hit word
     - 512 cycles per sector on each stream, 7 cycles
     - 512 cycles per sector on each stream, 7 cycles
   * - Coverage, mutants
     - 99.7%, 98.7%; 30 of 30, control 19 of 20
     - 99.66%, 98.67%; 30 of 30, control 19 of 20

Figures of release 2.2 are from ``make fast-signoff SIGNOFF_FLAGS=--record THREADS=8`` in the project's home at
commit a59ff83, whose layout is that of the release commit (``runs/signoff_release_2_2.rst``, excerpt in
``runs/signoff_report_fast.txt``); the scan wire and the hold into loop_capture of release 2.1 are from its
layout rebuilt from cce721b. The control mutant that survives is mutant 90 in both releases, bit 1 of
``rewrite_wait_next`` inverted: by reading, the bench checks what a waiting rewrite does, not the cycle in which its
wait of 16 cycles forces it into the lookup pipeline, so a counter that reaches 16 at another count is not seen. The
bench is locked, so it is listed.

The seed regression over the list of this release (random 1 to 1000, lookups 1 to 300, every other run 1 to 40):

.. list-table::
   :header-rows: 1

   * - Copy
     - clk_core
     - Passed
     - Run
   * - 1.3 (release 1.2's RTL, corrected bench)
     - 8.47 ns
     - 2,000 of 2,000
     - ``make reference-regress`` at fb5cf9d
   * - 2.0 with the corrected bench
     - 8.47 ns
     - 2,000 of 2,000
     - by hand in the 2.0 copy with ``eco/reference.patch`` (``runs/release_2_2_cycles.rst``)
   * - 2.1 with the corrected bench
     - 7.50 ns
     - 782 of 2,000
     - by hand, ``runs/release_2_2_cycles.rst``
   * - 2.2
     - 7.50 ns
     - 2,044 of 2,044 (with ``parity_word_distance``)
     - ``make fast-regress`` at a59ff83, 7 min 16 s on 6 threads

Status of release 2.2
~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is commit 0ac04a2. In the project's home, ``make fast-signoff SIGNOFF_FLAGS=--record`` ended **SIGNOFF
PASS** (29 checks; record not applicable while writing its rows) with setup +0.072 ns and hold +0.106 ns, proved the
placed netlist EQUIVALENT to the release's patched RTL, and every project check passed: floorplan 48 of 48, scan
shift on all eight chains, four-state 12 and 12, clock schedule 16 of 16 with both groups at least 49 ps inside their
windows, hold share and hold buffers by class, outline 5 of 5, Liberty views 72 of 72. In a clean checkout of
0ac04a2, ``make fast-signoff`` ended **SIGNOFF PASS** with 29 checks and the same routed DEF (sha256 b0d9a100...), and
the release run (``--release``) in the home ended **SIGNOFF PASS** with 30 checks, lock and record included. The
kit's extra DRC rules found 0 markers from 862 rules (``make fast-extra-rules``, 38 min on 3 cores) on the home's GDS,
which differs from the hand-off's only in the date stamps of its library and cell records.
The hand-off of 16 files was written from the clean-checkout run. Release 2.1 was rebuilt from cce721b (ba677f4e...),
and releases 1.1, 1.2, 1.3 and 2.0 byte for byte from this release (``runs/signoff_release_2_2.rst``). The grade is
**signed off** with no pending row.

Closed with release 2.2:

- The grade under the corrected bench: 2,044 of 2,044 runs of the enlarged seed list at 7.50 ns, and 2,000 of 2,000
  on the 1.3 copy at 8.47 ns.
- The cancel pass and the flush have the block's cycles on the grade (one RTL line), and the grade's register read
  is stated in the specification and the interface specification and checked exactly in the project's build.
- Review finding R3 of release 1.3 (the grade's cancel cycles), by the exact cancel check of every run.
- The loop_capture guard of the grade at both corners, with a plan of +0.20 ns derived from the group's paths and the
  corner ratio (specification, section Speed grade, Clock plan); sram_clock keeps 67 and 60 ps.
- Findings F6 (``dec_tag`` registers at their pins) and F7 (scan order after the capture registers' placement) of
  release 2.1, and a directed case for the parity engine's same-word distance (``parity_word_distance``).
- The design review of the release: one serious and eight minor findings, each with its fix or reason (design
  review, Review of release 2.2).

Open with release 2.2:

- Mutant 90 (``rewrite_wait_next``) survives, as on release 2.1; the bench is locked.
- The schedule trim may only resize an SRAM root and may repeat a choice whose measurement disagreed with its
  estimate (G5). Run 2 of the release was left for that reason.
- Sign-off's build of the bench has no parity port check and matches register reads over the two candidate cycles;
  the exact checks run in the project's build and in CI's regression subset.
- The block's form of the register read was not timed on the grade's layout (G6).
- The global route exceeds the adjusted capacity by 2,525 tracks on 1,417 edges, all with free tracks, and detailed
  routing ended with 0 markers.
- The protocol models were not run again for this release.

Release 2.1
-----------

Release 2.1 is commit cce721b: the derivative of release 2.0 with clk_core at 7.50 ns (133 MHz) at slow, on the
same outline, macro arrangement, pins and power straps, with the function of release 1.2. pclk, scan_clk, the modes,
the derates and uncertainty and the port budgets in ns are unchanged, so the block's share of each clk_core port is
0.97 ns smaller. Its plan is in the specification (section Speed grade), its review in the design review (Review of
the speed grade of release 2.1, F1 to F9), its timing study in ``runs/fast_timing_study.rst`` and its three layouts in
``runs/fast_closure.rst``. Against release 2.0 (commit 8354b79):

- RTL: ``fast/rtl.patch``, applied after the patch of release 1.2. Read registers at the parity macros' outputs with
  a fourth parity stage, a shorter ingress CRC check and search, lookup and slot-control logic with the track
  compare and the pin count's adder moved off the directory's output, and a pre-decoded register read. No port
  cycle changes, the first hit word stays at 7 cycles and INFLIGHT_DEPTH stays 82; 40 registers more (5,421).
- Floorplan: every register whose data pin hangs on an SRAM output, and the lookup's status registers, are placed in
  front of their macro's pins (``capture_beside_macros``, ``capture_near_macros``). The outline is unchanged.
- Clock plan: sram_clock stays at -0.25 ns. loop_capture keeps only ``decision_q`` and ``victim_q``; no port register
  and no new register is scheduled.
- Flow, constraints and checks take the period from ``CORE_PERIOD_NS``. Each new step is off in the other levels'
  settings, and releases 1.1, 1.2 and 2.0 rebuild byte for byte.

The path classes at 7.50 ns at slow, worst slack in ns, before (release 2.0's routed layout on its sign-off
parasitics, ``make fast-study-2.0``) and after (the grade's final layout with the flow's extraction), with each fix:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 at 7.50 ns
     - Release 2.1
     - Fix
   * - slot read
     - -0.419 (77 failing)
     - +0.369
     - read registers placed at the pins
   * - parity read
     - -0.411 (117 failing)
     - +0.121
     - read registers at the pins (RTL), placed at the pins
   * - directory read
     - -0.228 (19 failing)
     - +0.170
     - logic moved behind ``decision_q``, status registers at the pins
   * - ingress other
     - -0.587 (32 failing)
     - +0.076
     - CRC and search restructured, repair at 7.50 ns
   * - lookup
     - -0.387
     - +0.294
     - match flags captured without the enable, repair
   * - registers and bridge
     - -0.297
     - +1.004
     - read address pre-decoded into flags
   * - slot control
     - -0.206
     - +0.550
     - late take selects last
   * - parity other
     - -0.198
     - +0.925
     - one-hot read return, power looked up at cancel start
   * - ingress CRC
     - -0.142
     - +0.245
     - CRC of each word formed a beat ahead
   * - ports in
     - -0.083
     - +0.403
     - repair at 7.50 ns
   * - SRAM inputs, other
     - -0.014, -0.039
     - +1.486, +0.507
     - repair at 7.50 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - clk_core period at slow
     - 8.47 ns
     - 7.50 ns
   * - Setup slack (slow), worst path
     - +0.382 ns
     - +0.138 ns, parity ``A_DOUT`` to ``q_read_q[4]``
   * - Hold slack (fast), func and shift
     - +0.080, +0.105 ns
     - +0.100, +0.104 ns
   * - Registers, cells in synthesis
     - 5,381, 28,559
     - 5,421 (+40), 28,479
   * - Cells and cell area (final)
     - 38,537, 661,229 um²
     - 37,834, 659,614 um²
   * - Utilization of the core (cells and macros)
     - 71.0%
     - 71.0%
   * - Standard-cell density in the rows outside macros and halos
     - 57.9%
     - 57.8% (same 1.141 mm² of rows)
   * - Wire length (sign-off)
     - 3.43 m
     - 3.36 m
   * - Global route over the adjusted capacity
     - 3,110 tracks
     - 5,663 tracks on 1,933 edges, all with free tracks
   * - Power on the bench workload
     - 56.70 mW at 8.47 ns
     - 65.33 mW at 7.50 ns
   * - Static IR drop, VDD and VSS
     - 0.104%, 0.061%
     - 0.109%, 0.062%
   * - Hold buffers
     - 1,420, 2.38%
     - 1,168, 1.89% (SRAM inputs 0.92%, loop_capture 0.03%, other 0.94%)
   * - Insertion delay, skew at slow
     - 2.486, 0.249 ns
     - 2.445, 0.245 ns
   * - sram_clock offset (slow, fast), margin
     - -0.317, -0.186 ns; 55, 37 ps
     - -0.338, -0.168 ns; 33, 38 ps
   * - loop_capture offset (slow, fast), margin
     - +0.338, +0.146 ns; 32, 28 ps
     - +0.348, +0.138 ns; 24, 22 ps (guard 25 ps missed)
   * - Coverage, mutants
     - 99.6%, 98.7%; 30 of 30, control 19 of 20
     - 99.7%, 98.7%; 30 of 30, control 19 of 20

Figures of release 2.1 are from the whole run in the project's home at cce721b (``make fast-signoff
SIGNOFF_FLAGS=--record``), the same layout as the clean-checkout run in ``runs/signoff_release_2_1.rst``, with an
excerpt in ``runs/signoff_report_fast.txt``. The density is the final cell area over the rows that release 2.0's
figure counted.

Status of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is commit cce721b. In the project's home, ``make fast-signoff SIGNOFF_FLAGS=--record`` at that commit
ended **SIGNOFF PASS** (29 checks; record not applicable while writing its rows) with setup +0.138 ns and hold
+0.100 ns, proved the placed netlist EQUIVALENT to the grade's patched RTL, and every project check but one passed:
floorplan 48 of 48, scan shift on all eight chains, four-state 12 and 12, hold share and hold buffers by class,
outline 5 of 5, Liberty views 72 of 72. The clock schedule check misses its 25 ps guard on loop_capture (24 ps at
slow, 22 ps at fast), which stands in ``signoff/pending``. The kit's extra DRC rules found 0 markers
(``make fast-extra-rules``, 20 min). ``make fast-handoff`` wrote the 16-file hand-off with a manifest of cce721b naming
that run, and again at 6425d7b, on the same run and layout, so that its integration notes carry the grade's power
and feed. In a clean checkout of cce721b, ``make fast-signoff`` ended **SIGNOFF PASS** with 29 checks in 19 min 49 s,
with the same routed DEF, byte for byte (sha256 ba677f4e...), and a release run (``--release``) in the home ended
**SIGNOFF PASS** with 30 checks, lock and record included. CI passed 17 of 17 in 16 min 53 s. The grade is therefore
**signed off**, with the loop_capture guard open (``runs/signoff_release_2_1.rst``). After the release, commits 0248c48
and 216db04 restructure the capture step and the CI loop without changing their behaviour: the grade's placed DEF
is the same file (sha256 da2cb424...), and a failed placement still skips the steps that need it. At commit
b7db193, whose flow and settings the later commits change only by a setting that the other levels leave empty and
by a procedure of the capture step, which is off for them, a
fresh clone rebuilt the 1.1 DEF (sha256 30db0b1f...), the 1.2 change's DEF (80008239...) and the 2.0 DEF
(fdec57b1...) byte for byte.

Closed with release 2.1:

- clk_core at 7.50 ns at slow on the derivative's outline, with SIGNOFF PASS in func and shift at every corner and
  every path class passing (path classes in section Release 2.1).
- The timing study of release 2.0 at 7.50 ns, the read budgets and the clock plan's bound from the corner ratio
  (specification, section Speed grade; ``runs/fast_timing_study.rst``).
- The design review of the grade's plan: five serious and four minor findings (design review, Review of the speed
  grade of release 2.1). F1 to F5 are fixed in the signed-off layout, and F8 in the documents.
- One helper reads FLOORPLAN_TARGET_UTILIZATION for both checks, and the derivative's outline takes the block's
  margins and site size.

Open with release 2.1:

- **loop_capture margin of the grade.** The 16 sinks of ``decision_q`` and ``victim_q`` lie 24 ps inside the window at
  slow and 22 ps at fast, against the 25 ps guard (``signoff/pending``). Their paths keep about 1.7 and 2.7 ns on the
  balanced clock, so the fix is to drop the group from the grade, which the tree stage and the checks do not yet
  allow for a plan without it.
- The control mutant that survives on the grade is mutant 90 in the new lookup logic (``rewrite_wait_next``, bit 1
  inverted); the bench is locked.
- Review findings left open: F6 (the ``dec_tag`` input registers now stand about 549 um in from the west pins, with
  +0.64 ns), F7 (capture registers move after the scan stitch, so their scan wires are longer), F9 (the bench's
  random run fails on some seeds other than its own, on release 2.0's RTL as well). The bench does not fail if the
  parity engine's fourth stage is left out of ``words_in_flight``; the same-word distance rests on an argument
  (specification, section Speed grade).
- The grade's first clock tree and route ran before the review's findings came back; the signed-off layout came
  after them.
- The grade's global route exceeds the adjusted capacity by 5,663 tracks on 1,933 edges, all with free tracks, and
  detailed routing ended with 0 markers.

Release 2.0
-----------

Release 2.0 is commit 8354b79: the function of release 1.2 (``rtl/`` with ``eco/rtl.patch``, the bench with
``eco/bench.patch``) on a new outline, through the whole flow from synthesis. Against release 1.2 (commit dcbaa69):

- Outline: 369 rows by 4,069 sites, cells and macros at 65% of the core of the derivative's own synthesis
  (specification, section Compact derivative). The floorplan stops if a netlist fills it outside 63% to 67%.
- Macros: two columns instead of two banks. The parity column stands 30 um in from the west edge and the slot
  column 80 um in from the east edge; each holds two pairs, the inner slot of each pair facing the band with the
  directory, and the corridors carry the wires between the channels and the bands. Pins keep their edges.
- Clock tree: both scheduled groups kept at their plans; spine repeaters are kept off the macros. The finish stage
  also repairs slew and capacitance in both modes, since scan_en's tree is seen only in shift mode.
- Scan: the CONTROL flop is on a chain; eight chains of 672 or 673 flops.
- The flow of releases 1.1 and 1.2 is unchanged in effect: each new step is off in the block's settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Die area, width over height
     - 3,410,985 um², 1.393
     - 2,797,124 um², 1.392
   * - Utilization of the core (cells and macros, final)
     - 57.9%
     - 71.0%
   * - Standard-cell density in the rows outside macros and halos
     - 37.3% (1.750 mm² of rows)
     - 57.9% (1.141 mm² of rows)
   * - Wire length (sign-off)
     - 3.28 m
     - 3.43 m
   * - Setup slack (slow)
     - +0.318 ns
     - +0.382 ns
   * - Hold slack (fast)
     - +0.110 ns
     - +0.080 ns
   * - Power on the bench workload
     - 55.16 mW
     - 56.70 mW
   * - Static IR drop, VDD and VSS
     - 0.068%, 0.047%
     - 0.104%, 0.061%
   * - Hold buffers
     - 973, 1.72%
     - 1,420, 2.38%
   * - Insertion delay, skew at slow
     - 2.165, 0.291 ns
     - 2.486, 0.249 ns
   * - sram_clock margin, slow and fast
     - 47, 43 ps
     - 55, 37 ps
   * - loop_capture margin, slow and fast
     - 27, 22 ps
     - 32, 28 ps
   * - Cells (synthesis, final), registers
     - 28,559, 37,361, 5,381
     - 28,559, 38,537, 5,381
   * - Cell area (final)
     - 652,903 um²
     - 661,229 um²
   * - Spare cells
     - 710 in 71 clusters
     - 700 in 70 clusters

The worst setup path of release 2.0 runs inside ingress, from ``u_ingress.d_data_q[37]`` to
``u_ingress.end_next_q[30]``, and keeps 0.382 ns; the SRAM read paths keep more than that. The clock tree is deeper
than the block's, so the mean arrival that the port budgets count from is 2.119 ns at slow against 1.803 ns.

Targets and results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of release 2.0 are from the derivative's whole run, ``make compact-signoff`` in a clean checkout of commit
8354b79, the release, recorded in ``runs/signoff_release_2_0.rst`` with an excerpt of the report in
``runs/signoff_report_compact.txt``, except where a row names another run. The schedule and hold rows are measured on
that run's own parasitics of each corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty
     - >= 0
     - +0.382 ns in sign-off (both modes, three corners)
   * - Hold at slow and fast (1.32 V, -40 C)
     - >= 0
     - +0.080 ns in func, +0.105 ns in shift, in sign-off (three corners)
   * - Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns)
     - from the mean arrival
     - sign-off sdc, constrained and clocks checks passed
   * - Die area (locked goal of the derivative)
     - <= 2,800,000 um²
     - 2,797,124 um² (1,973.28 by 1,417.50 um)
   * - Width over height (locked goal)
     - 1.38 to 1.42
     - 1.392
   * - Insertion delay, scheduled sinks included
     - <= 2.7 ns
     - 2.486 ns at slow
   * - Skew among unscheduled flops
     - <= 0.6 ns
     - 0.249 ns at slow, 0.114 ns at fast
   * - sram_clock offset (plan -0.25 ns)
     - within 150 ps of plan at both corners
     - met: -0.317 ns slow, -0.186 ns fast (mean), every sink inside
   * - loop_capture offset (plan +0.25 ns)
     - within 150 ps of plan at both corners
     - met: +0.338 ns slow, +0.146 ns fast (mean), every sink inside
   * - Schedule margin
     - every sink 25 ps inside its window
     - met: sram_clock 55 ps (slow), 37 ps (fast); loop_capture 32 ps, 28 ps
   * - Hold buffers
     - < 8% of cell area
     - 1,420 cells, 2.38% (SRAM inputs 0.92%, loop_capture 0.45%, other 1.01%)
   * - Spare cells
     - 1% to 2% of cell area, every unit within reach
     - 70 clusters, 700 cells, 1.38% of the cell area, every unit within 165 um
   * - Static IR drop per rail
     - <= 3%
     - 0.104% VDD, 0.061% VSS at 56.7 mW, fed at the chip strap crossings
   * - DRC and LVS (kit decks, no waiver)
     - clean
     - 0 DRC markers from 590 rules, LVS 12 of 12 items passed
   * - DRC with the kit's extra rules
     - clean
     - 0 markers from 862 rules (``make compact-extra-rules`` in the home at commit bea1b54, 17 min)
   * - Equivalence
     - proved
     - sign-off equiv against the patched synthesis; the placed netlist EQUIVALENT to the patched RTL (``make compact-equiv``)
   * - Liberty views against flat timing
     - within 20 ps, or listed
     - 72 of 72 items passed
   * - Coverage and mutants of the patched copy
     - 90% lines and branches; 26 of 30, control 14 of 20
     - 99.6%, 98.7%; 30 of 30, control 19 of 20 (mutant 90 survives; see Status of release 2.0)
   * - Sustained throughput (ingress, hit, format)
     - <= 512.5 cycles per sector
     - 512, 512, 512 (bench workload)
   * - First hit word
     - <= 8 cycles
     - 7 cycles
   * - Size
     - about 30,000 cells
     - 28,559 cells in synthesis, 5,381 registers; 38,537 cells placed
   * - Scan
     - eight chains, full scan
     - 672 or 673 flops a chain, the CONTROL flop among them, two lockup latches; shift simulation passes on all eight

The clock schedule of release 2.0, per group and corner with planned and achieved latency:

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Sinks
     - Planned offset
     - Planned latency
     - Achieved latency (mean, lowest, highest)
     - Achieved offset (mean, lowest, highest)
     - Margin
   * - sram_clock
     - slow
     - 13
     - -0.25
     - 1.869
     - 1.802, 1.774, 1.824
     - -0.317, -0.345, -0.295
     - 55 ps
   * - sram_clock
     - fast
     - 13
     - -0.25
     - 0.669
     - 0.733, 0.715, 0.782
     - -0.186, -0.204, -0.137
     - 37 ps
   * - loop_capture
     - slow
     - 156
     - +0.25
     - 2.369
     - 2.457, 2.413, 2.486
     - +0.338, +0.294, +0.368
     - 32 ps
   * - loop_capture
     - fast
     - 156
     - +0.25
     - 1.169
     - 1.065, 1.047, 1.083
     - +0.146, +0.128, +0.164
     - 28 ps

Times are in ns. The planned latency is the mean arrival at the 5,141 unscheduled clk_core flops (2.119 ns at slow,
0.919 ns at fast) plus the planned offset. The hold buffers split by where they sit, with the worst fast hold slack
into each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Share of cell area
     - Worst hold at fast, func
     - Worst hold at fast, shift
   * - SRAM data, address, mask and enable inputs
     - 502
     - 0.92%
     - 0.127 ns
     - 0.127 ns
   * - loop_capture data pins
     - 323
     - 0.45%
     - 0.121 ns
     - 0.121 ns
   * - everything else
     - 595
     - 1.01%
     - 0.080 ns
     - 0.105 ns
   * - total
     - 1,420
     - 2.38%
     - 0.080 ns
     - 0.105 ns

Both tables are files of the derivative's hand-off (``clock_schedule.rst``, ``hold_buffers.rst``), written by the
project's checks.

Status of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Closed with release 2.0:

- The derivative at 65% on 2,797,124 um², two columns of mirrored macro pairs with corridors, judged against the
  block's banks on the same outline at placement and global route (``runs/compact_floorplan.rst``), with every figure
  of Targets and results of release 2.0.
- The design review of the derivative's plan (design review, Review of the compact derivative of release 2.0):
  three serious and three minor findings, each with its fix.
- The floorplan check judges the derivative's columns and fails a copy of its placement with four macros out of
  place; the outline check takes the derivative's planned utilization.
- The loop_capture guard, which the block misses by 2 ps, is met on the derivative at both corners.

Open with release 2.0:

- **A smaller outline.** At 70% (2,591,146 um²) the layout routed with 0 DRC markers and +0.398 ns of setup in the
  flow's own extraction, but its loop_capture sinks lay 20 ps inside the window at fast and 24 ps at slow, under the
  25 ps guard, and it was not signed off (``runs/compact_floorplan.rst``).
- **loop_capture margin of releases 1.1 and 1.2.** On the sign-off parasitics their loop_capture sinks nearest the
  window's edge lie 23 ps inside at fast on the 1.1 level and 22 ps on the change, against 25 ps (``signoff/pending``,
  ``runs/schedule_spines.rst``). A metal-only change cannot resize them, and release 2.0 does not change them.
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

Release 1.3
-----------

Release 1.3 corrects the bench's reference model and checks, which had judged every earlier release on one seed of
the random run. The seed regression (``make regress``, ``runs/seed_regression.rst``) found the random run failing on 27
to 35 of 300 seeds of every release copy, in seven kinds. Each was traced to the first cycle in which the design and
the model part (``runs/release_1_3_causes.rst``), and each was a fault of the model or of a check of the bench: the
RTL followed the specification every time. Release 1.3 therefore keeps the RTL of release 1.2 and its layout, byte
for byte, and is the patch ``eco/reference.patch`` after those of release 1.2 with the corrected specification.
Against release 1.2 (commit dcbaa69):

.. list-table::
   :header-rows: 1

   * - Kind
     - Symptom
     - Failing seeds before (regression form)
     - Cause
     - Side
     - Fix
     - Directed case
   * - A
     - a status-3 entry holds band_member 1, model expects 0
     - 14 of 300 (7, 13, 22, 41, 65, ...)
     - a bad re-read of an index whose earlier good copy P and Q hold; the specification's write table disagreed with the field's definition
     - model and specification
     - band_member as for a good non-member (1 here); write table corrected
     - reread_error
   * - B
     - an entry holds another slot
     - 105, 218, 296
     - the model freed a cancel slot up to 40 cycles after the design, so a start took another victim
     - model
     - the cancel pass's cycles worked out from the specification, which now states them
     - cancel_victim, swept across the FREE cycle
   * - C
     - a lookup hits where the model expects a miss, then "hit data of another tag"
     - 10 of 300 (11, 20, 33, 51, ...)
     - as B: the design kept a copy that the model had evicted; every hit carried the data of the tag looked up
     - model
     - as B
     - cancel_victim
   * - D
     - ``dec_ready`` low with no stall pending
     - 90 (1.2 copy)
     - the model counted the pass behind a short switching member from its first beat, ignoring decoder gaps
     - model and stall check
     - as B
     - short_switch
   * - E
     - IRQ_PENDING bit set where the model has it clear
     - 74, 140, 152, 203, 286
     - the model cleared at the transfer's completion; the core clears in its access cycle, and a later event stays set
     - model
     - the access cycle, exact in the project's build, its two candidates in sign-off's
     - irq_clear_race
   * - F
     - BAND_CURRENT reads 0 early
     - 48
     - the read's value is that of the core's access cycle, not of completion
     - bench check
     - as E
     - band_read_race
   * - G
     - a lookup answers failed where the model expects pending
     - 99
     - as D
     - model
     - as B
     - short_switch

- Spares claimed: none. Nets changed: none. Masks to remake: none; the GDS is that of release 1.2.
- The sign-off configuration ``signoff/sector_cache_reference.toml`` names a copy of the changed layout of release 1.2,
  which ``make reference-layout`` checks against the DEF of release 1.2 (sha256 80008239...). Its frozen table and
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

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack (slow)
     - +0.318 ns
     - +0.318 ns
   * - Hold slack (fast)
     - +0.110 ns
     - +0.110 ns
   * - sram_clock offset, slow and fast (mean)
     - -0.316, -0.179 ns
     - -0.316, -0.179 ns
   * - sram_clock margin, slow and fast
     - 47, 43 ps
     - 47, 43 ps
   * - loop_capture offset, slow and fast (mean)
     - +0.348, +0.146 ns
     - +0.348, +0.146 ns
   * - loop_capture margin, slow and fast
     - 27, 22 ps
     - 27, 22 ps
   * - Insertion delay, skew at slow
     - 2.165, 0.291 ns
     - 2.165, 0.291 ns
   * - Hold buffers
     - 973, 1.72%
     - 973, 1.72%
   * - Cell area
     - 652,903 um²
     - 652,903 um² (the same layout)
   * - Power
     - 55.16 mW
     - 55.16 mW
   * - DRC with the kit's extra rules
     - 0 markers from 862 rules
     - 0 markers from 862 rules on the same GDS (``make eco-extra-rules`` in the home at commit a1a74a6, 2 h 2 min on one core)
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (mutant 90 survives, as before)
   * - Coverage, lines and branches
     - 99.64%, 98.66%
     - 99.64%, 98.66%
   * - Bench runs
     - 12
     - 17 (reread_error, cancel_victim, short_switch, irq_clear_race, band_read_race)
   * - Random run over 300 seeds (seed regression)
     - 265 passed
     - 300 passed
   * - Registers
     - 5,381
     - 5,381

Figures of release 1.3 are from ``make reference-signoff SIGNOFF_FLAGS=--record THREADS=8`` in the home at commit
9c7e485 (the flow inputs of commit a1a74a6, which adds the recorded rows), recorded in ``runs/signoff_release_1_3.rst``
with an excerpt of the report in ``runs/signoff_report_reference.txt``. The release 1.2 column is that of its
release record.

The seed regression on every release copy, random run over 300 seeds and every other run over 20 (or 100 for
lookups), two-state with a four-state subset:

.. list-table::
   :header-rows: 1

   * - Copy
     - Period
     - Random passed
     - Other runs
     - State
   * - 1.1 (``rtl/``, its released bench)
     - 8.47 ns
     - 266 of 300
     - all pass
     - released bench kept; its RTL less CONTROL is judged by 1.3
   * - 1.2 (its released bench)
     - 8.47 ns
     - 265 of 300
     - all pass
     - released bench kept; superseded by 1.3
   * - 1.3 (RTL of 1.2, corrected bench)
     - 8.47 ns
     - 300 of 300
     - all pass, 800 of 800 runs, also without the register checks
     - closed
   * - 2.0 (its released bench)
     - 8.47 ns
     - 265 of 300
     - all pass
     - **open** until a release of the derivative carries the corrected bench; its RTL is 1.2's
   * - 2.1 (its released bench)
     - 7.50 ns
     - 273 of 300
     - all pass
     - **open**; with the corrected bench 341 of 800 runs pass, because its cancel pass and register read end one or two cycles later

Counts before the correction are from ``runs/seed_regression.rst`` at commit 84954dc; the 1.3 count is from ``make
reference-regress THREADS=6`` in the home at commit 34176e8, and the 2.1 count with the corrected bench from its
copy's regression at the same commit (``runs/release_1_3_causes.rst``).

Status of release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit a1a74a6. In the project's home, ``make reference-signoff SIGNOFF_FLAGS=--record`` ended
**SIGNOFF PASS** (30 checks; record not applicable while writing its rows) on the copy of the 1.2 layout with the
corrected bench, with the frozen check and the change's goals passing against the base layers of release 1.1, the
layout's netlist EQUIVALENT to the RTL, and every project check as for release 1.2: floorplan 49 of 49, scan shift
on all eight chains, four-state 12 and 12, hold share and hold buffers by class, outline 5 of 5, Liberty views 72 of
72, and the clock schedule's loop_capture guard missed by 3 ps at fast, the row that release 1.2 already has in
``signoff/pending``. In a clean checkout of a1a74a6, ``make reference-signoff THREADS=8``
rebuilt the 1.1 layout and the 1.2 change byte for byte (DEF sha256 30db0b1f... and 80008239...) and ended
**SIGNOFF PASS** with 30 checks (lock not applicable outside the home) and the same project checks, in 39 min from
an empty build. A release run (``--release``) in the home ended **SIGNOFF PASS** with 31 checks, lock and record
included (28 min), and ``make reference-handoff`` wrote the 16-file hand-off with a manifest of a1a74a6 (clean) naming
that run. Release 1.3 is therefore **signed off**, with release 1.2's loop_capture guard open. The seed regression passes 800 of 800 runs on the release's copy, in the project's
build and without the register checks, where every earlier release copy failed on 27 to 35 random seeds of 300
(section Release 1.3). The releases 2.0 and 2.1, rebuilt from commits 34176e8 and 9c7e485 with their DEFs byte for
byte (sha256 fdec57b1... and ba677f4e...), keep their released benches and stay open in the regression.

Closed with release 1.3:

- The seed regression (``make regress`` and the levels' targets), its counts before any change on the copies of
  releases 1.1, 1.2, 2.0 and 2.1, and its CI subset on the release's copy.
- The seven kinds of random-run failure, each traced to its first divergence and decided against the
  specification: all in the reference model or a bench check, none in the RTL (``runs/release_1_3_causes.rst``),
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
- Mutant 90 survives as in release 1.2, and the bench's mutants took 23 minutes with the new runs, so CI runs the
  release copy's bench without them and the whole runs judge them.
- Carried from release 1.2: the loop_capture margin (``signoff/pending``), the CONTROL flop on no scan chain, no ATPG,
  the SRAM fast views at -55 C and the two-port macro without a named Liberty view, no density rules, the reset
  bound in the Liberty view, and the duplicated egress and protocol-model code.

Release 1.2
-----------

The layout of release 1.1 (die 2179.68 by 1564.92 um), whose base layers version 1.2 keeps: the slot bank two by
two against the north edge, the parity bank in the south-west corner, the directory at the east end of the middle
band, and the logic in the channels between them. The close view below it covers 850 by 820 um from (950, 600) um
with the signal wiring hidden: the 29 spares that version 1.2 claims are magenta and its new nets pink. ``make
readme-picture`` and ``make eco-picture`` draw them again.

.. image:: images/sector_cache.png
   :alt: Routed layout of release 1.1

.. image:: images/sector_cache_hit_disable.png
   :alt: Metal-only change of version 1.2

Version 1.2 is commit dcbaa69. Against release 1.1 (commit 7f88d36), the base layers are the same and the RTL of
``rtl/`` is unchanged; the change is ``eco/rtl.patch`` with its bench in ``eco/bench.patch``.

- Function: CONTROL at 0x01C, bit 0 hit_disable (interface specification, Register port and Lookups around a
  CONTROL write). A lookup that would hit answers miss with none of a hit's effects; pending, failed and rewrites
  are unchanged. The lookup takes the bit in its directory read: with the write in cycle w, reads up to w follow the
  old value and reads from w+1 the new.
- Spares claimed, by kind: 8 NAND2, 8 NOR2, 6 inverters, 6 MUX2 and 1 flop, 29 of the 710, in 14 clusters: c30
  (inverter, mux), c31 (mux), c43 (flop), c44 (NOR2), c45 (mux), c46 (inverter, mux, NAND2), c53 (mux, NAND2, NOR2),
  c54 (inverter, NAND2), c57 (inverter, NAND2, NOR2), c58 (inverter, mux, NAND2, NOR2), c59 (NAND2, NOR2), c65
  (NOR2), c66 (inverter, NAND2, NOR2), c67 (NAND2, NOR2). The flop ``spare_c43_flop0`` holds ``u_registers.hit_disable_q``
  on ``clknet_leaf_56__00681_``; no XNOR2 or BUF_2 was needed.
- Nets: the change script routed 70 nets again, every net that gained or lost a pin, and the frozen check counts 83
  nets changed, the rest being neighbours that the router redrew. The masks to remake are Metal1 to Metal5 and Via1
  to Via4.
- The bench gains the control run (nine checks) and the skid_status check in collisions; the specification gains
  the section Metal-only change of version 1.2 and the design review the review of the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack (slow)
     - +0.318 ns
     - +0.318 ns
   * - Hold slack (fast)
     - +0.109 ns
     - +0.110 ns
   * - sram_clock offset, slow and fast (mean)
     - -0.316, -0.179 ns
     - -0.316, -0.179 ns
   * - sram_clock margin, slow and fast
     - 47, 43 ps
     - 47, 43 ps
   * - loop_capture offset, slow and fast (mean)
     - +0.348, +0.146 ns
     - +0.348, +0.146 ns
   * - loop_capture margin, slow and fast
     - 28, 23 ps
     - 27, 22 ps
   * - Insertion delay, skew at slow
     - 2.164, 0.291 ns
     - 2.165, 0.291 ns
   * - Hold buffers
     - 973, 1.72%
     - 973, 1.72% (none added)
   * - Cell area
     - 652,903 um²
     - 652,903 um² (no cell added, moved or resized)
   * - Power
     - 55.14 mW
     - 55.16 mW
   * - Static IR drop, VDD and VSS
     - 0.068%, 0.047%
     - 0.068%, 0.047%
   * - DRC with the kit's extra rules
     - 0 markers from 862 rules (run at commit ed6a024)
     - 0 markers from 862 rules
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Registers
     - 5,380
     - 5,381

The new paths on the sign-off's own database: ``u_registers.read_data_q[0]`` keeps 1.706 ns of setup slack at slow
(2.029 ns on release 1.1), the owner-match registers 2.86 to 3.49 ns (3.76 to 4.41 ns), the CONTROL flop's input
2.41 ns, and every new path at least 0.29 ns of hold slack at fast (``runs/eco_hit_disable.rst``).

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the change's whole run of ``make signoff`` in a clean checkout of commit 3c1f86c, whose flow inputs are
those of commit dcbaa69, the release of version 1.2. They are recorded in ``runs/signoff_release_1_2.rst``, with an
excerpt of the report in ``runs/signoff_report.txt``, except where a row names another run. The schedule rows are
measured on that run's own parasitics of each corner. A later whole run, in a fresh clone of commit b211ec2 on another
machine of the same kind, rebuilt both layouts byte for byte and gave the same figures
(``runs/signoff_release_1_2.rst``, section Whole run after the release).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - clk_core setup at slow (1.08 V, 125 C), 5% derate, 0.25 ns uncertainty
     - >= 0
     - +0.318 ns in sign-off (both modes, three corners)
   * - Hold at slow and fast (1.32 V, -40 C)
     - >= 0
     - +0.110 ns in func and in shift, in sign-off (three corners)
   * - Port budgets (decoder 5.5, buffer manager 3.8, formatter 3.4, lookup 4.2, APB 10 ns)
     - from the mean arrival
     - sign-off sdc, constrained and clocks checks passed
   * - Metal-only change (goals of the change)
     - 0 cells added, removed, moved, resized
     - 0, 0, 0, 0; base layers, pins, pin order, outline, ports and clock tree frozen; 83 nets changed
   * - Layers kept
     - Cont, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged; Metal1 to Metal5 and Via1 to Via4 touched
   * - Equivalence of the changed netlist
     - proved
     - with the patched synthesis in sign-off (5,381 registers), and with the patched RTL in the project's own proof
   * - Insertion delay, scheduled sinks included
     - <= 2.7 ns
     - 2.165 ns at slow
   * - Skew among unscheduled flops
     - <= 0.6 ns
     - 0.291 ns at slow, 0.196 ns at fast
   * - sram_clock offset (plan -0.25 ns)
     - within 150 ps of plan at both corners
     - met: -0.316 ns slow, -0.179 ns fast (mean), every sink inside
   * - sram_clock margin
     - every sink 25 ps inside its window
     - met: 47 ps (slow), 43 ps (fast)
   * - loop_capture offset (plan +0.25 ns)
     - within 150 ps of plan at both corners
     - met: +0.348 ns slow, +0.146 ns fast (mean), every sink inside
   * - loop_capture margin
     - every sink 25 ps inside its window
     - **missed at fast**: 27 ps (slow), 22 ps (fast)
   * - Hold buffers
     - < 8% of cell area
     - 973 cells, 1.72% (SRAM inputs 0.86%, loop_capture 0.48%, other 0.38%)
   * - Spare cells
     - 1% to 2% of cell area, every unit within reach
     - 71 clusters, 710 cells, 1.42% of the cell area; 29 claimed by the change, 539 of 568 gates and flops free
   * - Static IR drop per rail
     - <= 3%
     - 0.068% VDD, 0.047% VSS at 55.2 mW, fed at the chip strap crossings
   * - DRC and LVS (kit decks, no waiver)
     - clean
     - 0 DRC markers from 590 rules, LVS 12 of 12 items passed
   * - DRC with the kit's extra rules
     - clean
     - 0 markers from 862 rules on the changed layout and on the 1.1 level (``make eco-extra-rules`` and ``make signoff-extra-rules`` in the home at commit ed6a024, 19 min each)
   * - Liberty views against flat timing
     - within 20 ps, or listed
     - 72 of 72 items passed; the wrapper figures lie within 2 ps of release 1.1's
   * - Mutants of the patched copy
     - 26 of 30, control 14 of 20
     - 30 of 30, control 19 of 20 (the survivor changes no output; see Status of release 1.2)
   * - Sustained throughput (ingress, hit, format) with hit_disable clear
     - <= 512.5 cycles per sector
     - 512, 512, 512 (bench workload)
   * - First hit word
     - <= 8 cycles
     - 7 cycles
   * - Size
     - about 30,000 cells, INFLIGHT_DEPTH 48 to 96
     - 28,075 cells at depth 82 in release 1.1's synthesis, 28,559 in the patched copy's
   * - Die area and shape (locked goals)
     - 3,390,000 to 3,420,000 um², width over height 1.38 to 1.42
     - 3,410,985 um², 1.393
   * - Scan
     - eight chains, full scan
     - 672 or 673 flops a chain, two lockup latches; shift simulation passes on all eight; the CONTROL flop is on no chain

The clock schedule of the changed layout, per group and corner with planned and achieved latency:

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Sinks
     - Planned offset
     - Planned latency
     - Achieved latency (mean, lowest, highest)
     - Achieved offset (mean, lowest, highest)
     - Margin
   * - sram_clock
     - slow
     - 13
     - -0.25
     - 1.542
     - 1.476, 1.439, 1.531
     - -0.316, -0.353, -0.261
     - 47 ps
   * - sram_clock
     - fast
     - 13
     - -0.25
     - 0.570
     - 0.641, 0.575, 0.677
     - -0.179, -0.246, -0.143
     - 43 ps
   * - loop_capture
     - slow
     - 156
     - +0.25
     - 2.042
     - 2.140, 2.107, 2.165
     - +0.348, +0.315, +0.373
     - 27 ps
   * - loop_capture
     - fast
     - 156
     - +0.25
     - 1.070
     - 0.967, 0.943, 0.985
     - +0.146, +0.122, +0.165
     - 22 ps

Times are in ns. The planned latency is the mean arrival at the 5,141 unscheduled clk_core flops (1.792 ns at slow,
0.820 ns at fast), the CONTROL flop among them, plus the planned offset. The hold buffers split by where they sit,
with the worst fast hold slack into each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Share of cell area
     - Worst hold at fast, func
     - Worst hold at fast, shift
   * - SRAM data, address, mask and enable inputs
     - 424
     - 0.86%
     - 0.110 ns
     - 0.110 ns
   * - loop_capture data pins
     - 276
     - 0.48%
     - 0.112 ns
     - 0.112 ns
   * - everything else
     - 273
     - 0.38%
     - 0.110 ns
     - 0.110 ns
   * - total
     - 973
     - 1.72%
     - 0.110 ns
     - 0.110 ns

Both tables are files of the change's hand-off (``clock_schedule.rst``, ``hold_buffers.rst``), written by the project's
checks.

Status of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit dcbaa69. Its flow inputs are those of commit 3c1f86c, where ``make signoff`` in a clean checkout
ends **SIGNOFF PASS** for the 1.1 level (28 checks) and for the metal-only change (29 checks); the lock check is not
applicable outside the project's home. The change's frozen check passes with base_layers, pins, pin_order, outline,
ports and clock_tree kept, and its four cell goals are 0. A release run of the change's configuration (``--release``)
in the project's home at commit 40846a5 (the recorded figures added) ends **SIGNOFF PASS** with 31 checks passed, the
lock and record checks included. ``make eco-handoff`` wrote the hand-off of the changed layout from that run at
commit dcbaa69, whose one further change is to the hand-off script. Of the project's own checks, every one passes on
both layouts except the clock schedule check, which misses its 25 ps margin for loop_capture at fast by 2 ps on the
1.1 level and by 3 ps on the change; that miss stands in ``signoff/pending`` with its figure and cause. The block is
therefore **not fully signed off**.

From commit fa5324c on, ``make signoff`` also runs the change's own equivalence proof. The first whole run with it, in
the home at commit ed6a024, passed both sign-off runs and then stopped in that proof, which made the change stage
run again on the wrong base registers; commit b211ec2 mends the make rule. In a fresh clone of commit b211ec2,
``make signoff`` ends SIGNOFF PASS for the 1.1 level (28 checks) and the change (29 checks), proves the changed
netlist EQUIVALENT to the patched RTL, and gives every project check as above, in 32 min 13 s. A release run of the
change's configuration in the home at commit e4df96f ends SIGNOFF PASS with 31 checks, and ``make eco-handoff`` wrote
the hand-off of the changed layout from it.

Closed:

- Version 1.2 as a metal-only change: CONTROL.hit_disable on 29 claimed spares, equivalent to the patched synthesis
  in the sign-off and to the patched RTL in the project's own proof (``make eco-equiv`` on the released layout, 13 s,
  EQUIVALENT; ``make signoff`` runs it from commit b211ec2 on), DRC (also the kit's extra rules, on both layouts) and
  LVS clean, every corner and mode met.
  The base layout is checked to be release 1.1's byte for byte before the change is made.
- The change's review (design review, Review of the metal-only change of version 1.2): eight findings, each with
  its fix and test; the lookup pipeline's protocol model needs no new case for a forced miss.
- Tests of the change in the bench patch: the control run (nine checks: register, hits disabled, mid-traffic, the
  exact write cycle, window move, each reset alone, and the start against a lookup that the bit turns into a miss),
  each seen failing on the RTL without the change; the bench of release 1.1 is unchanged and passes.
- The floorplan check tells free from claimed spares, counts them by unit and kind, and fails a spare between the
  two (``tests/cases/spare_claims_bad.def``).
- RTL, testbench, reference model and the two protocol models; coverage 99.6% of lines and 98.7% of branches on the
  patched copy; the flow from synthesis to GDS; equivalence of the placed netlist; DRC, LVS, timing, clocks,
  electrical, crossings, power and IR in both whole runs; the hand-off with its manifest; the fixed outline.

Open:

- **loop_capture margin.** On the sign-off parasitics the loop_capture sinks nearest their window's edge lie 23 ps
  inside at fast on the 1.1 level and 22 ps on the change, against the 25 ps that the check asks. They hang on the
  smaller of the two delay cells, the larger would take them out of the window at slow, and no node within reach
  lies between (``runs/schedule_spines.rst``). A metal-only change cannot resize them.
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

Release 1.1
-----------

Version 1.1 is commit 7f88d36. Against release 1.0 (commit 22a7058), with the RTL unchanged:

- The SRAM clock pins are clocked through spines of repeaters, one per column of macros; the core tree takes no
  buf_1 or buf_2; the trim moves loop_capture cells up to 200 um. The placement carries 71 clusters of spare cells,
  and keeps the port buffers beside their pins.
- The bench checks the synchronizers and the reset release at the registers and in test mode, and catches all 30
  mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack (slow)
     - +0.730 ns
     - +0.318 ns
   * - Hold slack (fast)
     - +0.095 ns
     - +0.109 ns
   * - sram_clock offset, slow and fast (mean)
     - -0.350, -0.126 ns
     - -0.316, -0.179 ns
   * - sram_clock margin, slow and fast
     - 47, 13 ps
     - 47, 43 ps
   * - loop_capture offset, slow and fast (mean)
     - +0.336, +0.141 ns
     - +0.348, +0.146 ns
   * - loop_capture margin, slow and fast
     - 34, 21 ps
     - 28, 23 ps
   * - Insertion delay, skew at slow
     - 2.151, 0.208 ns
     - 2.164, 0.291 ns
   * - Hold buffers
     - 1,112, 1.77%
     - 973, 1.72%
   * - Cell area
     - 643,891 um²
     - 652,903 um²
   * - Power
     - 54.6 mW
     - 55.1 mW
   * - Static IR drop, VDD and VSS
     - 0.064%, 0.074%
     - 0.068%, 0.047%
   * - Liberty check
     - 72 of 72
     - 72 of 72
   * - Mutants
     - 28 of 30
     - 30 of 30

The worst setup path now runs from the P high parity macro's read data into ``u_parity.captured_p_q[33]`` and keeps
0.318 ns. The macro is clocked 0.32 ns early by the schedule, and its 6.94 ns access at slow leaves that margin.
