Second setup repair after legalization
======================================

After the clock-gating change the frozen RTL placed with a worst slack of
-2.339 ns (ideal clocks, slow corner, 5% derate, 0.25 ns uncertainty), where
the setup repair in the same run had closed at +0.414 ns. The worst paths ran
from ``u_ingress.d_tag_q`` into the in-flight retry bits and the slot states,
through small cells on long wires:

::

     6    0.198    1.286    0.970    1.608 ^ remap11824/Y (sg13g2_nor2_2)
     1    0.214    1.316    1.788    3.396 v remap11847/Y (sg13g2_inv_1)
     1    0.128    0.978    1.426    4.822 ^ remap11848/Y (sg13g2_nor2_2)

The repair had put these cells where their pins pulled them, over the
directory macro, and legalization moved them away. We printed their places
before and after ``detailed_placement``: ``remap11847`` moved by 160 um and
``remap11848`` by 179 um, and the largest move of the stage was 226 um.

``place.tcl`` now runs a second setup repair on the legal placement and
legalizes again. The second legalization moved no cell by more than a row.

==================================  ========  ==========  ==================
Run                                 WNS (ns)  TNS (ns)    Overflow (tracks)
==================================  ========  ==========  ==================
one repair, before legalization     +0.414    0.000       (not routed)
one repair, after legalization      -2.339    -1887.129   471 on 282 edges
second repair after legalization    +0.411    0.000       431 on 242 edges
==================================  ========  ==========  ==================

All three figures come from the same 28,119-cell netlist of the frozen RTL
(commit 1917f42) at INFLIGHT_DEPTH 82. The worst endpoint is now
``u_parity.captured_p_q[15]``, 7.46 ns from the parity SRAM's clock, most of
it the macro's own read time. The placed netlist passed the equivalence proof
and the floorplan check (31 of 31). Hold, clock trees and routing are not part
of these figures.

The RTL change for the bench findings B1 to B3 (commit 59178ec, 28,084 cells)
placed at +0.374 ns with 778 tracks of overflow on 343 gcell edges, and its
placed netlist passed the equivalence proof.
