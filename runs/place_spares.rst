Spare cells in the placement
============================

The placement now adds 71 clusters of spare cells after the timing-driven
placement (specification, section Spare cells). We ran the whole flow to the
GDS with them at 4 threads, and the same flow without them from commit
9c1e906 in a separate copy, whose final cell area matched the release's. The
place stage reported:

::

    spares: 71 clusters of 130.6 um2, 710 cells, 1.52 % of 609085 um2 of logic
    spare cells             710 in 71 clusters, 9275.2 um2, 1.49 % of cell area

The floorplan check passed 48 of 48 items on the placed layout and on the
final one. The farthest logic cell of any unit lies 172 um from a cluster
(``u_ingress.in_tag_q[14]``), inside the reach of 200 um. All 710 spares are
in the final netlist with their own cells.

===============================  ==================  ==================
Figure                           Without spares      With spares
===============================  ==================  ==================
placed cell area                 612,534 um²         621,878 um²
placed setup WNS (slow)          +0.374 ns           +0.366 ns
placed route overflow            778 on 343 edges    867 on 377 edges
final cells                      36,996              37,035
final cell area                  643,891 um²         650,671 um²
hold buffers                     1,112, 11,385 um²   932, 10,090 um²
hold buffers, share of area      1.77%               1.55%
final setup WNS (slow)           +0.721 ns           +0.449 ns
final hold WNS (fast)            +0.099 ns           +0.105 ns
schedule cells trimmed           29 in 14 rounds     43 in 14 rounds
router DRC markers               0                   0
===============================  ==================  ==================

The spares add 9,275 um², 1.43% of the final cell area, but the final area
grew by only 6,781 um², because the hold repair placed 180 fewer buffers. The
schedule trim ended differently on the new placement, and the hold repair
follows the trimmed tree, so we take the hold figures as the spread between
two placements and not as an effect of the spares.

The worst setup path of the final layout runs from the P low macro into
``u_parity.p_sum_q[7]``. It carries a hold cell (``sg13g2_dlygate4sd3_1``,
0.635 ns) on the loop_capture path and keeps 0.449 ns.

The sign-off command ran design, structure, equiv, lvs, drc and slack on the
final layout, and all six passed (``SIGNOFF PARTIAL``, 6 passed). The
structure check flagged nothing about the spares, so no entry was added. The
equivalence proof of the placed netlist, the scan shift check on the final
netlist (8 of 8 chains) and the check self-tests passed. The other sign-off
checks were not run on this layout.
