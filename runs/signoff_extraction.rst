Schedule on the sign-off parasitics
===================================

The hand-off's clock schedule table was first measured on the sign-off run's own parasitics of each corner, not
on the flow's extraction. On the layout of commit 4c0c222, which the flow's extraction showed 28 ps or more inside
every window, two groups then lay outside the 150 ps window:

==============  ======  =======================  ===========================  ==============================
Group           Corner  Flow extraction (ps in)  Sign-off typical RC (ps in)  Sign-off RC of corner (ps in)
==============  ======  =======================  ===========================  ==============================
sram_clock      slow    42                       60                           53
sram_clock      fast    28                       -3                           -2
loop_capture    slow    31                       16                           -9
loop_capture    fast    28                       27                           23
==============  ======  =======================  ===========================  ==============================

The figure is the distance of the group's sink nearest an edge of its window, from the project's clock schedule
check on the same DEF with three sets of parasitics.

Cause
-----

Two differences between the flow's extraction and the sign-off's:

* **Cut resistance.** The platform's RC script sets every via to a tenth of the kit's resistance (2 ohm for Via1 to
  Via4, where the technology LEF gives 20) for its placement estimates, and the flow extracted with those values
  left in the database. Over the 37,348 nets that both files hold, the sign-off's net resistance was 5.4 times the
  flow's on average (5.0 on the clock nets), and its capacitance 0.94 times.
* **Corner capacitance.** The sign-off times the slow corner with 1.12 times and the fast corner with 0.88 times the
  extracted capacitance. The flow read one nominal file for every corner. This alone moved loop_capture at slow by
  25 ps (16 ps inside on typical RC against 9 ps outside on the slow corner's).

Fix
---

* The flow's extraction sets the cuts to the kit's resistance, read from the technology LEF (Cont 22, Via1 to Via4
  20, TopVia1 4, TopVia2 2.2 ohm), and each timing scene reads a copy of the file with its capacitance unit scaled as
  the sign-off's corners are. The flow's and the sign-off's figures then agree within 11 ps per group and corner (table below).
* The clock schedule check and the hand-off's schedule table measure each corner on the sign-off run's parasitics of
  that corner.

The finish stage's trim then worked on the true figures, and three of its weaknesses showed. Each was fixed before
the next run, on a scratch build of the same placement and tree:

==============================================  ===============  ======================================
Run                                             Trim best (ns)   After hold repair
==============================================  ===============  ======================================
extraction fixed                                0.134, round 8   loop_capture slow at 0.407, 7 ps out
ECO locks the cells it did not edit             0.143, round 3   0.143, rounds swung 0.141 to 0.260
one change a node a round, worst first          0.135, round 4   0.135, settled from round 4 of 14
SRAM roots also moved and placed (reach 300)    0.135            no change, not kept
==============================================  ===============  ======================================

* Hold repair after the trim legalized its 290 new buffers by pushing neighbours aside, and their clock wires moved
  with them, by up to 40 ps at the q_sum_q sinks. The ECO now locks every cell that the edit did not touch while it
  legalizes.
* With every delay cell of a node changed in one round, each cell's choice was foretold on loads that its
  neighbours then changed. One change a node a round, of its worst cell, ended the swing.

What is left
------------

The released layout meets every window at both corners on the sign-off parasitics, but not the 25 ps
margin that the check asks:

==============  ======  ============  ===============  ===============  ===========  ===================
Group           Corner  Offset mean   Lowest           Highest          Margin (ps)  Flow's own (mean)
==============  ======  ============  ===============  ===============  ===========  ===================
sram_clock      slow    -0.350        -0.353           -0.346           47           -0.355
sram_clock      fast    -0.126        -0.138           -0.113           13           -0.128
loop_capture    slow    +0.336        +0.293           +0.366           34           +0.341
loop_capture    fast    +0.141        +0.121           +0.167           21           +0.143
==============  ======  ============  ===============  ===============  ===========  ===================

Offsets are in ns, from the clock schedule check on the sign-off run's parasitics of each corner in the whole run
of the release (runs/signoff_release.rst). The last column is the finish stage's own schedule report on its
extraction. Insertion is 2.151 ns and unscheduled skew 0.208 ns at slow.

The binding sink is the slot bank's at fast. Its offset at fast is only 0.33 times the offset at slow, against about
0.43 for cell delay, because the slot bank's subtree spans the four macros along the north edge with long wires,
whose delay changes less between the corners. A shift of the whole group by its root cell trades slow margin for
fast margin at about 0.43 to 1, so with 39 ps at slow and 15 ps at fast the best balance is about 21 ps at both. A
25 ps margin needs a slot-bank subtree of shorter wires and more cells, a change of the tree stage that was not
tried. The miss is listed in signoff/pending.
