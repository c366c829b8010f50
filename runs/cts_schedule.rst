Clock trees and the scheduled groups
====================================

The specification's clock schedule asks for the 13 SRAM clock pins 0.25 ns
before the mean arrival at the unscheduled flops and the loop_capture
registers 0.25 ns after it, each within 150 ps of plan at slow and at fast.
Cell delay grows about 2.3 times from fast to slow, so we aim at 0.35 ns at
slow and 0.15 ns at fast, which leaves each corner 0.10 ns from the plan.

Balanced tree
-------------

In the first tree, built with a buffer distance of 100 um, the tree builder
cloned the core root mux four times and built a 0.69 ns tree in front of the
copies, for a mean arrival of 2.37 ns at slow. The two root muxes are now
kept whole. A buffer distance only lengthened the tree, so none is
given. The SRAM clock pins are taken off the core net while the tree is
built: with them on it the mean arrival rose to 2.00 ns and the builder put
the SRAMs anywhere from 0.17 to 0.77 ns early.

===============  ==================  ================
Buffer distance  Mean arrival (ns),  Setup WNS before
                 slow / fast         repair (ns)
===============  ==================  ================
none             1.588 / 0.745       +0.010
200 um           2.337 / 1.017       -0.800
400 um           2.059 / 0.925       -0.494
800 um           1.654 / 0.755       -0.060
1500 um          1.609 / 0.760       -0.008
===============  ==================  ================

These were measured on the placement of 37,106 cells, with the SRAM pins off
the tree.

sram_clock
----------

Each SRAM pin hung directly on an earlier node reached the plan at slow but
not at fast. The parity macros sit over 1,200 um from the root, and the wire
to them, equal at both corners, gave at best about -0.27 ns at slow and
-0.08 ns at fast. One balanced subtree for all 13 pins (3 levels, 7 ps of
skew at slow) met the plan on the placement of 34,488 cells. On the placement
of 34,890 cells its routed wires spread the pins from -0.40 to -0.29 ns at
slow, and the SRAMs missed the plan by 1 ps. Each bank (slots, directory,
parity) now gets a subtree of its own under a root buffer at the centre of
its pins, and each root hangs on a core tree node above the clock gates.
Candidates are nodes that clock no register, because a long wire on a leaf
net made its registers 0.7 ns late.

loop_capture
------------

Each group of at most three neighbouring loop_capture registers on a leaf
net gets a delay cell, whose input hangs on a node of the same clock domain
within 200 um. Cell and node are chosen by measuring both corners for each
candidate, and a second pass repeats every choice once all cells are in,
because a later cell loads the tree above an earlier one.

The first routed layout failed two of the sign-off clock checks, which the
placement estimate had not shown. Six leaf buffers drove 9 to 11 pins,
because delay cells had been hung on full leaves. Fourteen registers saw
174 ps of clock slew at typical behind delay cells driving six registers
across a leaf. Nodes with eight loads are now passed over, and every
candidate is judged for slew at typical with 15 ps in hand.

Results
-------

===========================  ======  ==============  ==============  ============  ============
Run                          Cells   sram_clock      sram_clock      loop_capture  loop_capture
                                     slow (ns)       fast (ns)       slow (ns)     fast (ns)
===========================  ======  ==============  ==============  ============  ============
pins on nodes directly       37,695  -0.37 to -0.23  -0.14 to -0.08  0.27 to 0.37  0.09 to 0.20
one subtree, one a leaf      37,575  -0.40 to -0.39  -0.17 to -0.13  0.28 to 0.38  0.12 to 0.21
one subtree, three a cell    35,208  -0.37           -0.16 to -0.11  0.29 to 0.38  0.14 to 0.18
bank subtrees, three a cell  35,839  -0.37 to -0.27  -0.17 to -0.10  0.29 to 0.41  0.12 to 0.20
===========================  ======  ==============  ==============  ============  ============

Offsets are from the tree stage, on placement estimates, and the plan allows
-0.40 to -0.10 ns and 0.10 to 0.40 ns. The first two rows are on the
placement of 37,106 cells, the third on that of 34,488 cells and the last on
that of 34,890 cells. The last row is the flow as it stands. Its tree has a
mean arrival of 1.86 ns at slow, 0.22 ns more than on the placement before,
and an insertion delay of 2.29 ns. Setup WNS is +0.568 ns at slow and hold
WNS +0.100 ns at fast, with 429 hold buffers (0.86% of cell area). One
loop_capture group lies 7 ps over the plan at slow here, and the finish
stage brings it back.

The routed results are in the record of the first route.
