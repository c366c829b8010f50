First synthesis of the complete RTL
===================================

The first synthesis of the whole RTL, with ``INFLIGHT_DEPTH`` at 64, gave
29,655 cells, of which 9 are the SRAM macros and 5,112 are registers. The
standard cells take 488,960 um2 and the macros 1,273,860 um2.

::

    Note: [FLOW-040] 29655 cells, 5112 of them registers, area 1762819.6; the clock of
    8.47 ns is missed by 0.03 ns, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_directory.u_sram.u_macro/A_DOUT[4]
    to u_slot_control.victim_q[2]$_DFF_PP0_/D
    Note: [SEQ-011] module sector_cache: no clock gates: no enable can be taken

The count lies close to the planned 30,000 cells, so the depth stays at 64.
The RTL was still changing during these runs, and later syntheses gave 27,366
to 27,575 cells with 5,113 to 5,177 registers.

Synthesis inferred no clock gate, because every register sits behind one of
the root clock muxes. The 70 gates in the netlist are the RTL's own
``clock_gate`` instances.

The latest path of the estimate is the lookup's cycle-2 path from the
directory output to the victim and pin registers. It belongs to the
``loop_capture`` group, whose later clock gives it 0.25 ns, and the directory
clock comes 0.25 ns early. Neither offset exists before the clock tree.
