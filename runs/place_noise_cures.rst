Noise cures of the router
=========================

The router buffers resets, SRAM inputs and wires over blocks against
crosstalk even when no timing aim is set. No limit of the specification asks
for this, so the session hook turns these cures off.

We placed the same floorplan twice, with the cures off and with them reset
to the router's default.

=============  =======  ==========  ========  ==================
Noise cures    Cells    Cell area   WNS (ns)  Overflow (tracks)
                        (um2)
=============  =======  ==========  ========  ==================
off            34,512   598,669     -0.020    789 on 242 edges
default        34,631   602,027     -0.094    801 on 246 edges
=============  =======  ==========  ========  ==================

The cures cost 119 cells and 0.07 ns here, far less than the thousands of
buffers seen on larger designs, but they buy nothing that sign-off checks.
The setting is stored in the database, so a rerun from the same floorplan
without the hook keeps it. The comparison run therefore reset it explicitly.
