In-flight table depth
=====================

The specification sets ``INFLIGHT_DEPTH`` within 48 to 96 so that the first
synthesis comes nearest 30,000 cells. Once the RTL passed every bench run we
synthesized it at several depths with the flow's own synthesis step (slow
corner, registers kept, nine SRAM macros counted as cells).

======  ======
Depth   Cells
======  ======
64      28,343
80      29,336
82      29,989
84      30,281
86      29,909
88      30,461
======  ======

The count does not grow evenly with the depth, because the search and
allocation trees are rebuilt at each size. Depth 82 lies 11 cells from
30,000, so it is now the default of the RTL, the reference model and the
flow. The bench passes all ten runs at that depth, and its in-flight run fills
81 retry entries. The planned size in the specification therefore stands.

The runs used the RTL of the commit that added the core RTL, with only the
parameter changed, and each wrote its netlist to a build folder of its own.
