Parity bank and synchronizer order
==================================

The floorplan and scan check failed three items on the first placement with
the 280 um gap:

::

    FAIL parity_orientation: upper row u_q_high u_q_low R0, lower row MX
    FAIL parity_west: 248.6 um from the west core edge (at most 20.0)
    FAIL chains: ... {chain 0 leaves synchronizer stage
        u_apb_bridge.u_ack_sync.stage1_q$_DFF_PP1_ for u_apb_bridge.apb_prdata_q[17]$_DFFE_PP0P_} ...

The parity bank was centred like the slot bank. It now stands against the
west end of the south edge, which leaves the south-east corner to format
egress. P takes the west column and Q the east, each with its low half in the
lower row, so each column's channel holds one whole sum register.

The stitch kept a chain from ending on a synchronizer's first stage, but
still let such a stage feed the scan input of an unrelated flop. Every first
stage now stands right before its own second stage, so it drives nothing
else.

A bank channel of 160 um was also tried. It raised the overflow from 800 to
1,340 tracks, most of it in the 10 um margin west of the parity bank, and
was not kept.

===============================  ========  ========  ==================  ==========
Run                              WNS (ns)  TNS (ns)  Overflow (tracks)   Cell area
                                                     on gcell edges      (um2)
===============================  ========  ========  ==================  ==========
parity west, channel 120         0.068     0.000     800 on 487          591,591
parity west, channel 160         -0.180    -0.270    1,340 on 655        591,462
parity west, 27,597-cell RTL     -0.152    -0.468    861 on 304          597,166
===============================  ========  ========  ==================  ==========

The first two runs placed the 27,575-cell netlist. After the change the check
passed 31 of 31 items, and it did again on the later RTL of the last row.
That run's worst path starts at ``fmt_ready`` and ends at
``u_format_egress.u_fifo.out_data_q[22]``, where a NAND2 of the smallest
drive takes 1.47 ns on a 0.19 pF wire. No timing repair runs at this stage,
so this is left to the repair after the clock tree.
