Setup repair and edge corridors
===============================

The RTL with 28,170 cells placed with a worst slack of -1.565 ns and more
than 200 failing endpoints, although synthesis had estimated the clock met
with 0.05 ns to spare. The worst paths ran from ``u_ingress.d_tag_q`` into
``u_ingress.skid_data_q``, through two small gates on long wires:

::

    1    0.052    0.950    0.874    3.106 v _24694_/Y (sg13g2_nand4_1)
    1    0.156    1.466    1.140    5.264 v _24734_/Y (sg13g2_nand2b_1)

``repair_design`` mends only slew and load limits, so ``place.tcl`` now runs a
setup repair before detailed placement. It took under 10 s and brought the
worst slack to +0.117 ns.

The global route of that placement overflowed by 1,670 tracks, most of it in
two strips. One was the 10 um margin west of the P column of the parity bank
and the other the margin east of the directory, both of which stood flush
with the core edge. Wires from the far end of the parity channel, and from
the cells above the directory, had no way past the macro but that margin.
Both macros now stand one halo (20 um) in from the edge, which the
floorplan check allows, and the rows cut under the halo leave a clear
corridor of 30 um.

=================================  ========  ==========  ==================  ==========
Run                                WNS (ns)  TNS (ns)    Overflow (tracks)   Cell area
                                                         on gcell edges      (um2)
=================================  ========  ==========  ==================  ==========
no setup repair                    -1.565    -1260.311   1,398 on 464        600,325
setup repair                       0.117     0.000       1,670 on 757        597,923
parity bank one halo in            0.259     0.000       471 on 198          598,487
parity bank and directory in       0.324     0.000       154 on 120          599,739
=================================  ========  ==========  ==================  ==========

All four runs placed the same 28,170-cell netlist. The last one passed the
floorplan check (31 of 31) and the equivalence proof. The worst endpoint is
now ``u_slot_control.pin_count_q[0][2]``, fed from the directory output, a
``loop_capture`` register whose clock offset is not yet applied. Slacks use
ideal clocks, and hold and detailed routing were not run.
