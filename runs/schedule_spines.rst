Clock schedule margin: SRAM spines and the loop_capture spread
==============================================================

On the layout of release 1.0 (commit 22a7058) the clock schedule check missed its 25 ps margin at fast in both
groups, on the sign-off run's parasitics:

==============  ======  ==============================  ===========
Group           Corner  Offset mean (lowest, highest)   Margin (ps)
==============  ======  ==============================  ===========
sram_clock      slow    -0.350 (-0.353, -0.346)         47
sram_clock      fast    -0.126 (-0.138, -0.113)         13
loop_capture    slow    +0.336 (+0.293, +0.366)         34
loop_capture    fast    +0.141 (+0.121, +0.167)         21
==============  ======  ==============================  ===========

SRAM clock
----------

We traced each SRAM clock pin back to the root mux on the 1.0 layout with the sign-off parasitics, one corner per
session. The slot bank's path left the core tree at ``clkbuf_3_0`` and ran on one wire of 726 um to the bank's root,
which fed an inverter subtree with a 553 um wire across the bank:

=========================================  =========  =========  =====
Stage of the slot bank's path (ns)         Slow       Fast       Ratio
=========================================  =========  =========  =====
wire from the core tree to the root        0.069      0.056      0.82
root buffer (buf_4)                        0.257      0.117      0.45
subtree (inv_16, 553 um wire, inv_16)      0.199      0.099      0.50
mean arrival of the unscheduled flops      1.785      0.776      0.43
=========================================  =========  =========  =====

The wires scale with the capacitance that the sign-off adds at slow and takes away at fast, and hardly with the
cells. The slot bank's pins therefore arrived relatively late at fast. The tree stage now gives each column of macros
(five clusters) a root at the centre of its pins and a spine of repeaters at most 300 um apart from a node of the
core tree (specification, Clock schedule, SRAM clock spines).

loop_capture
------------

The sinks of one delay cell lay within 1 ps of each other on the 1.0 layout, so the spread lay between cells. The
cells that bound the margin sat on leaves whose offsets do not follow the tree's ratio:

================================  =================  ======================  ===========================
Leaf                              Offset slow, fast  Delay cell              Sinks' offset slow, fast
================================  =================  ======================  ===========================
clknet_leaf_111 (behind a buf_1)  +0.125, +0.035     buf_1                   +0.343, +0.121
clknet_leaf_112 (behind a buf_1)  +0.192, +0.060     buf_2                   +0.366, +0.130
clknet_leaf_46                    -0.060, -0.012     dlygate4sd2_1           +0.293, +0.138
================================  =================  ======================  ===========================

Both late leaves had lost all their registers to delay cells and hung on a buf_1 (``clkbuf_7_23``, ``clkbuf_7_24``)
that drove a long wire. In the trim's rounds their cells swung, because every load that moved changed that buf_1's
delay.

Runs
----

Each run went from the clock tree stage through the finish stage, A to D and A3 at 4 threads and the others at 8.
Margins are in ps on the flow's extraction, which follows the sign-off's within about 10 ps. A negative margin lies
outside the window.

===  ============================================================  =====================  =======================  ======
Run  Change                                                        sram_clock slow, fast  loop_capture slow, fast  Kept
===  ============================================================  =====================  =======================  ======
A    spines from 16 candidates, tree as in 1.0                     53, 50                 14, 8                    spines
B    1.0 SRAM subtrees, tree skew bound to 50 ps                   -2, 44                 0, 2                     no
C    A, tree of buf_4 and larger                                   44, 54                 28, 11                   tree
D    C, trim moves loop_capture cells up to 200 um (was 120)       44, 54                 21, 15                   reach
A3   A with the reach of D (tree as in 1.0)                        53, 50                 12, 20                   no
E    A, loop_capture registers off the tree while it is built      (stopped)              (stopped)                no
F    D with the spare cells in the placement                       54, 19                 36, 19                   yes
G    F, 24 candidates and mixed spines of buf_2 and buf_8          41, 49                 27, 21                   yes
I    G, second half of the trim's rounds change sizes only         41, 49                 27, 21                   no
K    G, each cell takes its best measured choice after the rounds  41, 49                 27, 21                   no
P    G, port buffers kept beside their pins (placement changes)    47, 44                 26, 23                   yes
===  ============================================================  =====================  =======================  ======

* **B.** The bound took the unscheduled skew at slow from 0.169 to 0.090 ns on the tree stage's estimate, but the
  mean arrival rose by 0.1 ns, the 1.0 slot bank subtree fell outside the window at slow and loop_capture touched
  its edge at both corners.
* **E.** The delay cells' offsets ranged from -0.64 to +1.19 ns at the tree stage, and their nearest nodes lay far
  from them. A sink cluster size of 7, to leave room on every leaf, did not change that. We take the cause to be
  clock gates whose registers are all loop_capture registers, which then get no subtree, but did not confirm it.
  Both runs were stopped once the tree stage's report showed the offsets.
* **F.** The spare cells changed the placement and the tree, and one parity column found no spine within 0.13 ns
  of the plan at the tree stage. G searched 24 candidates and mixed the spine's cells, and found one.
* **I and K** ended on the same layout as G. In K no cell's best measured choice differed from the state put back.
* **P** was made for the Liberty check (below) and changed the placement from the port buffers on. Its tree and
  trim ended with the group 2 ps closer to the margin.

After
-----

The clean checkout of commit 233de7e (run P), on the sign-off run's parasitics (the project's clock schedule check):

==============  ======  ================================  ===========  ======================
Group           Corner  Offset mean (lowest, highest)     Margin (ps)  Release 1.0 (ps)
==============  ======  ================================  ===========  ======================
sram_clock      slow    -0.316 (-0.353, -0.261)           47           47
sram_clock      fast    -0.179 (-0.245, -0.143)           43           13
loop_capture    slow    +0.348 (+0.315, +0.372)           28           34
loop_capture    fast    +0.146 (+0.123, +0.165)           23           21
==============  ======  ================================  ===========  ======================

Insertion is 2.164 ns at slow and 0.985 ns at fast, and the unscheduled skew 0.291 and 0.196 ns (limits 2.7 and
0.6 ns). The hold buffers are 973, 1.72% of cell area (SRAM inputs 424, loop_capture 276, other 273), against 1,112
and 1.77% on release 1.0. The layout of G (commit 5513e7f) gave 43 and 48 ps for sram_clock and 31 and 21 ps for
loop_capture on its own sign-off parasitics.

sram_clock now passes with every pin at least 43 ps inside its window. loop_capture still misses at fast by 2 ps, and
its spread narrowed from 73 to 57 ps at slow and from 46 to 42 ps at fast. Its lowest sinks at fast hang on a
``dlygate4sd1_1`` on a leaf at -0.007 ns (slow) and -0.011 ns (fast) and lie at +0.342 and +0.123 ns. A
``dlygate4sd2_1`` would add about 80 ps at slow and take them to about +0.42 ns, outside the window, and no node in
reach lies between. On the layout of G the binding cells were of the same kind, and there the trim had put the larger
cell on one of them in round 3 and lost it when the state of round 3 was put back. The row stays in signoff/pending.

Liberty check on the layout of G
--------------------------------

The Liberty check of the clean run of commit 5513e7f failed two items that passed on release 1.0, by 6 ps over the
20 ps limit:

::

    FAIL scan_in_setup_slow: flat 2.947 ns (scan_in[6]), wrapper 2.921 ns (scan_in[6]), difference -26 ps, over 20 ps
    FAIL scan_in_setup_fast: flat 4.162 ns (scan_in[6]), wrapper 4.142 ns (scan_in[6]), difference -20 ps, over 20 ps

On release 1.0 the same port read -20 ps at slow. The placement's setup repair had replaced the port's input buffer
there by a buf_1 (``rebuffer2993``) 760 um inside the block, so the port's net carried 0.184 pF of wire. Flat timing
gave the port's driving cell 0.397 ns into that net at slow, and the wrapper, which sees the view's pin capacitance as
a lump, 0.430 ns. The other input groups, whose ports have a buffer beside the pin (scan_in[5]: 0.004 pF on the port's
net), agreed within 1 ps. Run P keeps the port buffers out of the placement's repairs, and its whole run passes the
Liberty check 72 of 72, with every input group within 1 ps of flat timing.
