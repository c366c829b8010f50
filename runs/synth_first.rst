First synthesis of the complete RTL
===================================

The first synthesis of the whole RTL, with ``INFLIGHT_DEPTH`` at 64, gave
29,655 cells, of which 9 are the SRAM macros and 5,112 are registers. The
standard cells take 488,960 um2 and the macros 1,273,860 um2.

The synthesis log's own lines for this run (cell count, the latest path and
the clock-gating note) are kept with the tool notes in the tools folder.

The count lies close to the planned 30,000 cells. The depth was then set to
come nearest 30,000 once the RTL had settled (see the sizing record).
The RTL was still changing during these runs, and later syntheses gave 27,366
to 27,575 cells with 5,113 to 5,177 registers.

Synthesis inferred no clock gate, because every register sits behind one of
the root clock muxes. The 70 gates in the netlist are the RTL's own
``clock_gate`` instances.

The latest path of the estimate is the lookup's cycle-2 path from the
directory output to the victim and pin registers. It belongs to the
``loop_capture`` group, whose later clock gives it 0.25 ns, and the directory
clock comes 0.25 ns early. Neither offset exists before the clock tree.
