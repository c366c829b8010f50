Seed regression of the bench
============================

Every release so far was signed off with the bench's runs on one seed. ``make regress`` runs every run of the bench
over the seeds of tests/cases/regression_seeds.txt, in the two-state build and, for a marked subset, in the
four-state simulator, at the level's clk_core period. A run passes by the bench's own rule: the last line that is not
blank, ``- `` or ``FIGURE `` is ``BENCH PASS``, and no line says ``BENCH FAIL`` or starts with ``%Error``. A time-out,
a crash, a program that cannot start or a log without a verdict counts as a failure. ``make eco-regress``,
``make compact-regress`` and ``make fast-regress`` run the same target inside the copies of releases 1.2, 2.0 and 2.1,
where the copy of 1.2 adds the run ``control``. The copy of 2.1 receives 7.50 ns in CORE_PERIOD_NS, and the others
run at the bench's 8.47 ns.

The counts below are those before any change of the RTL or the bench. They were taken at commit 84954dc, whose RTL,
bench and patches are those of release 2.1, with the regression's own files added to the tree but not yet
committed. The copies are made from the tracked files, so for these runs ECO_COPIED named the regression's files as
well. Every run used ``BUILD=/var/cache/bloedite/regress THREADS=6``.

Seeds and time
--------------

A seed is given both to the bench (``+seed``) and to the simulator. The bench seeds only the draws of the random
run's own sequence, while the ready and gap draws of every run come from the simulator's seed. Of the eleven runs of
release 1.1, only random and lookups change with the seed. In the block's full regression, 300 seeds of random gave
300 different logs and 100 seeds of lookups gave 99, while each of the nine other runs gave one log for all its
seeds, apart from the line that names the seed. The list therefore gives these two runs the most seeds:

===========  ==========  =======  ============
Run          Full        CI       Four-state
===========  ==========  =======  ============
random       1 to 300    1 to 50  1 to 30
lookups      1 to 100    1 to 10  1 to 10
``*``        1 to 20     1 to 3   1 to 4
===========  ==========  =======  ============

The ``*`` lines serve every run that the list does not name, so ``control`` and any later run get them. The CI set
runs in the four-state simulator those of its seeds that are also four-state seeds.

The sizes come from single runs at seed 1. In the two-state build random takes 1.2 s, accumulated 7.2 s and all
eleven runs 17 s. In the four-state simulator random takes 2.3 s, accumulated 6.9 s and all eleven 24 s, because the
simulator compiles the sources for every run. The four-state simulator starts up to 15 threads while it compiles,
so the regression passes one simulation thread and one build thread (SIM_THREADS and the new SIM_BUILD_THREADS of
the tools' make include). Such a run then keeps at most two threads busy and counts as two of the THREADS slots.

Counts
------

Every run but random passed every seed in every copy. Seeds and passes below are for the two-state build, then for
the four-state simulator.

Release 1.1 (``rtl/``, ``make regress``, 8.47 ns):

============  ==========  ============================================================  ==========  ================
Run           Two-state   Failing seeds                                                 Four-state  Failing seeds
============  ==========  ============================================================  ==========  ================
workload      20 of 20                                                                  4 of 4
random        266 of 300  7 11 13 20 22 33 41 48 51 62 65 74 88 91 99 105 111 124 132   25 of 30    7 11 13 20 22
                          134 140 143 152 158 194 203 218 227 240 277 286 287 288 296
collisions    20 of 20                                                                  4 of 4
errors        20 of 20                                                                  4 of 4
window        20 of 20                                                                  4 of 4
inflight      20 of 20                                                                  4 of 4
resets        20 of 20                                                                  4 of 4
registers     20 of 20                                                                  4 of 4
parity        20 of 20                                                                  4 of 4
lookups       100 of 100                                                                10 of 10
accumulated   20 of 20                                                                  4 of 4
============  ==========  ============================================================  ==========  ================

Release 1.2 (copy with both patches, ``make eco-regress``, 8.47 ns):

============  ==========  ============================================================  ==========  ================
Run           Two-state   Failing seeds                                                 Four-state  Failing seeds
============  ==========  ============================================================  ==========  ================
workload      20 of 20                                                                  4 of 4
random        265 of 300  7 11 13 20 22 33 41 48 51 62 65 74 88 90 91 99 105 111 124    25 of 30    7 11 13 20 22
                          132 134 140 143 152 158 194 203 218 227 240 277 286 287 288
                          296
collisions    20 of 20                                                                  4 of 4
errors        20 of 20                                                                  4 of 4
window        20 of 20                                                                  4 of 4
inflight      20 of 20                                                                  4 of 4
resets        20 of 20                                                                  4 of 4
registers     20 of 20                                                                  4 of 4
parity        20 of 20                                                                  4 of 4
lookups       100 of 100                                                                10 of 10
accumulated   20 of 20                                                                  4 of 4
control       20 of 20                                                                  4 of 4
============  ==========  ============================================================  ==========  ================

Release 2.0 (``make compact-regress``, 8.47 ns). Its RTL and bench are those of release 1.2, and every verdict and
first message equals that of the 1.2 copy:

============  ==========  ============================================================  ==========  ================
Run           Two-state   Failing seeds                                                 Four-state  Failing seeds
============  ==========  ============================================================  ==========  ================
workload      20 of 20                                                                  4 of 4
random        265 of 300  7 11 13 20 22 33 41 48 51 62 65 74 88 90 91 99 105 111 124    25 of 30    7 11 13 20 22
                          132 134 140 143 152 158 194 203 218 227 240 277 286 287 288
                          296
collisions    20 of 20                                                                  4 of 4
errors        20 of 20                                                                  4 of 4
window        20 of 20                                                                  4 of 4
inflight      20 of 20                                                                  4 of 4
resets        20 of 20                                                                  4 of 4
registers     20 of 20                                                                  4 of 4
parity        20 of 20                                                                  4 of 4
lookups       100 of 100                                                                10 of 10
accumulated   20 of 20                                                                  4 of 4
control       20 of 20                                                                  4 of 4
============  ==========  ============================================================  ==========  ================

Release 2.1 (``make fast-regress``, 7.50 ns):

============  ==========  ============================================================  ==========  ================
Run           Two-state   Failing seeds                                                 Four-state  Failing seeds
============  ==========  ============================================================  ==========  ================
workload      20 of 20                                                                  4 of 4
random        273 of 300  10 13 22 24 38 41 48 51 56 65 88 91 99 111 124 132 134 138    26 of 30    10 13 22 24
                          143 154 187 192 202 222 240 242 296
collisions    20 of 20                                                                  4 of 4
errors        20 of 20                                                                  4 of 4
window        20 of 20                                                                  4 of 4
inflight      20 of 20                                                                  4 of 4
resets        20 of 20                                                                  4 of 4
registers     20 of 20                                                                  4 of 4
parity        20 of 20                                                                  4 of 4
lookups       100 of 100                                                                10 of 10
accumulated   20 of 20                                                                  4 of 4
control       20 of 20                                                                  4 of 4
============  ==========  ============================================================  ==========  ================

Every four-state failure repeats the first message of the same seed in the two-state build, cycle for cycle, and
no seed of the four-state subset passed in one build and failed in the other. The 1.2 copy differs from the block
only in seed 90, which fails there alone, and in seed 20, whose failure comes 7 cycles earlier. The copy of 2.1 fails
on 27 seeds, 16 of which also fail in the other copies.

Kinds of failure
----------------

The first message of each failing seed falls into one of these kinds. Directory entries carry valid in bit 0, status
in bits 2:1, slot_valid in bit 3, slot in bits 5:4 and band_member in bit 6.

=====  ==============================================================================  =====  =====  =====  =====
Kind   First message                                                                   1.1    1.2    2.0    2.1
=====  ==============================================================================  =====  =====  =====  =====
A      directory entry with status 3 holds band_member 1 where the model expects 0     14     14     14     13
B      directory entry holds another slot number than the model expects                3      3      3      5
C      lookup answers hit (0) where the model expects miss (1)                         10     10     10     5
D      ``dec_ready`` low with no stall of the specification pending                    0      1      1      1
E      IRQ_PENDING holds crc_error, length_error or other_track_dropped set where the  5      5      5      0
       model has it clear
F      BAND_CURRENT reads 0 early in the run, where the model expects band 4 to 40     1      1      1      2
       valid (0x80002804)
G      lookup answers failed (3) where the model expects pending (2)                   1      1      1      1
Total                                                                                  34     35     35     27
=====  ==============================================================================  =====  =====  =====  =====

No seed of kind C shows hit data of another tag. Each line below gives the copies, the seed and the first message,
without its leading ``BENCH FAIL``.

Kind A::

    1.1 1.2 2.0    7  cycle 8817: directory 4: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0   13  cycle 11123: directory 16: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    2.1           13  cycle 12650: directory 16: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0   22  cycle 3837: directory 6: 000001e381c7, expected 000001e38187 (mask ffffffffffcf)
    2.1           22  cycle 3855: directory 6: 000001e381c7, expected 000001e38187 (mask ffffffffffcf)
    2.1           24  cycle 12994: directory 4: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0   41  cycle 4351: directory 21: 0000020481c7, expected 000002048187 (mask ffffffffffcf)
    2.1           41  cycle 4391: directory 21: 0000020481c7, expected 000002048187 (mask ffffffffffcf)
    1.1 1.2 2.0   65  cycle 7230: directory 12: 0000020381c7, expected 000002038187 (mask ffffffffffcf)
    2.1           65  cycle 7285: directory 12: 0000020381c7, expected 000002038187 (mask ffffffffffcf)
    1.1 1.2 2.0   88  cycle 12092: directory 16: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    2.1           88  cycle 12202: directory 16: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0   91  cycle 12606: directory 18: 0000020381c7, expected 000002038187 (mask ffffffffffcf)
    2.1           91  cycle 14202: directory 18: 0000020381c7, expected 000002038187 (mask ffffffffffcf)
    1.1 1.2 2.0  111  cycle 11804: directory 34: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    2.1          111  cycle 11861: directory 34: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0  124  cycle 7504: directory 16: 000001c381c7, expected 000001c38187 (mask ffffffffffcf)
    2.1          124  cycle 7562: directory 16: 000001c381c7, expected 000001c38187 (mask ffffffffffcf)
    1.1 1.2 2.0  132  cycle 12746: directory 38: 0000013181c7, expected 000001318187 (mask ffffffffffcf)
    2.1          132  cycle 12845: directory 38: 0000013181c7, expected 000001318187 (mask ffffffffffcf)
    1.1 1.2 2.0  134  cycle 11038: directory 37: 0000020381c7, expected 000002038187 (mask ffffffffffcf)
    2.1          134  cycle 11122: directory 37: 0000020381c7, expected 000002038187 (mask ffffffffffcf)
    1.1 1.2 2.0  143  cycle 12672: directory 5: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    2.1          143  cycle 12730: directory 5: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0  227  cycle 10250: directory 16: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    1.1 1.2 2.0  240  cycle 11636: directory 4: 0000020001c7, expected 000002000187 (mask ffffffffffcf)
    2.1          240  cycle 11711: directory 4: 0000020001c7, expected 000002000187 (mask ffffffffffcf)

Kind B::

    2.1           10  cycle 10687: directory 41: 000002000189, expected 0000020001a9 (mask ffffffffffff)
    2.1           38  cycle 7741: directory 21: 0000020001db, expected 0000020001cb (mask ffffffffffff)
    1.1 1.2 2.0  105  cycle 9936: directory 45: 0000020001b9, expected 000002000199 (mask ffffffffffff)
    2.1          138  cycle 9293: directory 11: 0000020001e9, expected 0000020001c9 (mask ffffffffffff)
    1.1 1.2 2.0  218  cycle 12569: directory 28: 0000020001f9, expected 0000020001c9 (mask ffffffffffff)
    2.1          242  cycle 10645: directory 17: 0000020001d9, expected 0000020001e9 (mask ffffffffffff)
    1.1 1.2 2.0  296  cycle 5038: directory 46: 0000020001bb, expected 00000200019b (mask ffffffffffff)
    2.1          296  cycle 5082: directory 46: 0000020001bb, expected 00000200019b (mask ffffffffffff)

Kind C::

    1.1 1.2 2.0   11  cycle 10298: lookup id 15 tag 0319 (request 10295, read 10296): status 0, expected 1 (allowed 0010)
    1.1           20  cycle 7480: lookup id 11 tag 0306 (request 7477, read 7478): status 0, expected 1 (allowed 0010)
    1.2 2.0       20  cycle 7473: lookup id 11 tag 0306 (request 7470, read 7471): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0   33  cycle 6036: lookup id 13 tag 032c (request 6032, read 6033): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0   51  cycle 9690: lookup id 2 tag 0308 (request 9687, read 9688): status 0, expected 1 (allowed 0010)
    2.1           51  cycle 9684: lookup id 2 tag 0308 (request 9678, read 9679): status 0, expected 1 (allowed 0010)
    2.1           56  cycle 3903: lookup id 6 tag 0329 (request 3899, read 3900): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0   62  cycle 7711: lookup id 13 tag 031e (request 7708, read 7709): status 0, expected 1 (allowed 0010)
    2.1          154  cycle 3875: lookup id 11 tag 032f (request 3873, read 3874): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0  158  cycle 9827: lookup id 9 tag 030e (request 9824, read 9825): status 0, expected 1 (allowed 0010)
    2.1          187  cycle 8423: lookup id 4 tag 030d (request 8420, read 8421): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0  194  cycle 10393: lookup id 11 tag 0315 (request 10390, read 10391): status 0, expected 1 (allowed 0010)
    2.1          202  cycle 6090: lookup id 12 tag 0326 (request 6087, read 6088): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0  277  cycle 12081: lookup id 3 tag 0326 (request 12078, read 12079): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0  287  cycle 11088: lookup id 5 tag 0312 (request 11083, read 11084): status 0, expected 1 (allowed 0010)
    1.1 1.2 2.0  288  cycle 13028: lookup id 0 tag 0305 (request 13025, read 13026): status 0, expected 1 (allowed 0010)

Kind D::

    1.2 2.0       90  cycle 13211: dec_ready low in cycle 13110 with no stall of the specification pending
    2.1          192  cycle 1360: dec_ready low in cycle 1259 with no stall of the specification pending

Kind E::

    1.1 1.2 2.0   74  cycle 14953: APB read 0x040: 0x000000b0, expected 0x00000090 (mask 0xffffffff)
    1.1 1.2 2.0  140  cycle 12011: APB read 0x040: 0x000000a2, expected 0x00000082 (mask 0xffffffff)
    1.1 1.2 2.0  152  cycle 13822: APB read 0x040: 0x000000b0, expected 0x00000090 (mask 0xffffffff)
    1.1 1.2 2.0  203  cycle 15020: APB read 0x040: 0x00000086, expected 0x00000084 (mask 0xffffffff)
    1.1 1.2 2.0  286  cycle 16033: APB read 0x040: 0x00000095, expected 0x00000094 (mask 0xffffffff)

Kind F::

    1.1 1.2 2.0   48  cycle 970: APB read 0x010: 0x00000000, expected 0x80002804 (mask 0xffffffff)
    2.1           48  cycle 983: APB read 0x010: 0x00000000, expected 0x80002804 (mask 0xffffffff)
    2.1          222  cycle 903: APB read 0x010: 0x00000000, expected 0x80002804 (mask 0xffffffff)

Kind G::

    1.1 1.2 2.0   99  cycle 1373: lookup id 7 tag 0312 (request 1370, read 1371): status 3, expected 2 (allowed 0100)
    2.1           99  cycle 1380: lookup id 7 tag 0312 (request 1378, read 1379): status 3, expected 2 (allowed 0100)

No kind was traced to the RTL, the bench or the model here.

Wall time
---------

Each regression ran alone on 6 threads, while a layout run and other jobs kept the machine's load average near 12
of its 15 cores. The regression's time is the one that it prints, and the make time adds the copy and the bench
build where they were out of date.

==========================  ======================================  ====  ==========  =====
Level                       Command                                 Runs  Regression  make
==========================  ======================================  ====  ==========  =====
release 1.1 (``rtl/``)      ``make regress``                        656   137 s       138 s
release 1.2 copy            ``make eco-regress``                    680   127 s       129 s
release 2.0 copy            ``make compact-regress``                680   174 s       177 s
release 2.1 copy (7.50 ns)  ``make fast-regress``                   680   188 s       191 s
release 1.2 copy, CI set    ``make eco-regress REGRESS_SET=ci``     160   57 s        59 s
==========================  ======================================  ====  ==========  =====

Each of these ended with exit status 2 from make and the regression's own closing line, as in the 1.2 copy::

    regress FAILED: 40 of 680 runs, 0 of them without a verdict
    regress: 640 passed, 40 failed

CI
--

The CI set is taken with ``REGRESS_SET=ci`` on any level, for example ``make eco-regress REGRESS_SET=ci``,
``make compact-regress REGRESS_SET=ci`` or ``make fast-regress REGRESS_SET=ci``, and ``make regress REGRESS_SET=ci``
for the block. Only the 1.2 copy was timed with it (160 runs, 57 s on 6 threads). The regression is not part of the
CI steps yet, and it fails on every level until the failures above are mended, because the CI set holds random seeds
7, 11, 13, 20, 22, 33, 41 and 48 (10, 13, 22, 24, 38, 41 and 48 at 7.50 ns).

Bad inputs
----------

Each case below was run on the block with ``BUILD=/var/cache/bloedite/regress THREADS=6``, and each ended with exit
status 2 from make.

* A list naming a run that the bench does not have, ``make regress REGRESS_SEEDS=tests/cases/regression_seeds_bad.txt``::

    regress: no run started: tests/cases/regression_seeds_bad.txt:2: run 'sweep' is not a run of this bench (workload random collisions errors window inflight resets registers parity lookups accumulated)
    regress: 0 passed, 1 failed

  The same list in the 1.2 copy (``make eco-regress``) names ``control`` among the runs and fails alike.

* A list with lines for random alone and no ``*`` lines::

    regress: no run started: .../no_default.txt: run 'workload' has no 'full' seeds and there is no '*' line for them
    regress: 0 passed, 1 failed

* A missing two-state program, ``make regress REGRESS_SET=ci REGRESS_TWO_STATE=".../tb/obj/Vmissing +test=@RUN@ +seed=@SEED@"``::

    workload two-state seed 1: no-start: cannot start .../tb/obj/Vmissing: No such file or directory
    regress FAILED: 92 of 154 runs, 87 of them without a verdict
    regress: 62 passed, 92 failed

* A time-out of 3 s on a list that holds accumulated, ``REGRESS_TIMEOUT=3``::

    accumulated four-state seed 1: timeout: time-out after 3 s
    regress FAILED: 3 of 23 runs, 3 of them without a verdict
    regress: 20 passed, 3 failed

* A shell script that ends itself with SIGSEGV in place of the two-state program, and ``echo BENCH run @RUN@ seed
  @SEED@`` in place of the four-state command::

    random two-state seed 1: crash: ended by signal 11
    random four-state seed 1: no-verdict: no BENCH PASS or BENCH FAIL line, last line: BENCH run random seed 1
    regress FAILED: 23 of 23 runs, 23 of them without a verdict
    regress: 0 passed, 23 failed

* The failing seeds of every full regression above.

The verdict was also compared with the bench's own make rule on eleven small logs (pass, ``%Error`` before and after
``BENCH PASS``, ``BENCH FAIL`` before ``BENCH PASS``, no verdict, an empty log, trailing spaces and tabs, carriage
returns, an indented ``%Error``), and the two agreed on each.

What failed on the way
----------------------

* The first version gave the seed to the bench alone and kept the simulator's seed at 1. The logs of every run but
  random were then the same for all seeds (30 each in the 2.1 copy), lookups included, and the block's random run
  failed on 33 of 300 seeds against 34 now. Each seed now goes to both.
* Without a cap on its build threads the four-state simulator kept up to 15 threads running during its compile, more
  than the regression's share of the machine. SIM_BUILD_THREADS was added for that, and it is empty by default, so
  ``make bench`` runs as before.

Not checked
-----------

* The nine directed runs repeat one run for every seed, so their 20 seeds check only that the result is steady.
* The four-state simulator ran only the marked subset (30 random, 10 lookups and 4 seeds of every other run).
* Sign-off builds the bench without REGISTER_CHECKS. That build was not run over the seeds.
* Only the 1.2 copy ran the CI set, and the regression has not run in CI.

After the corrections (release 1.3)
-----------------------------------

Every kind above was a fault of the bench's reference model or of a bench check (``runs/release_1_3_causes.rst``),
and ``eco/reference.patch`` corrects them after the patches of release 1.2. The copy of release 1.3 holds the RTL of
release 1.2 with that bench. Its regression adds the five directed runs of the patch (reread_error, cancel_victim,
short_switch, irq_clear_race, band_read_race), which take the seeds of the ``*`` lines.

==================================================  ===========  =====================  =================
Copy and build                                      Command      Runs                   Result
==================================================  ===========  =====================  =================
release 1.3, project build, at commit a7c9b3c       see below    800 (16 runs)          800 passed
release 1.3, build without REGISTER_CHECKS          see below    800                    800 passed
==================================================  ===========  =====================  =================

The first row is ``make reference-regress THREADS=6`` in the home at commit 34176e8, whose patch is that of a7c9b3c
(2 min 55 s). The second is the same copy's ``make regress TB_DEFINES=`` on the patch's working copy, the form that
sign-off builds. The random run passes all 300 seeds in both, so every seed that failed above now passes.

The copies of releases 1.1, 1.2 and 2.0 keep their released benches and their counts above. The RTL of release 2.0
is that of release 1.2, so the bench of release 1.3 stands for it too, and release 2.0 stays listed open until a
release of the derivative carries the corrected bench. The copy of release 2.1 fails with the corrected bench, since
its cancel pass ends one or two cycles after the cycle that the model works out (section Release 2.1 copy of the
causes record); it too stays open.
