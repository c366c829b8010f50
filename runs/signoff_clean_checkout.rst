Whole sign-off from a clean checkout
====================================

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 374d47a, with an empty build folder. It rebuilt synthesis, floorplan,
placement, clock trees, routing, the finish stage and the GDS from committed
files, wrote the feed points again (unchanged), and ran the sign-off command
and the project's own checks. The whole target took 13 min 17 s.

::

    SIGNOFF OPEN sector_cache (not signed off): 27 passed; open: mutants;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 577 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
            pass control: 80 % (at least 70), 16 of 20 caught
    figures: setup_slack_ns=0.33905 hold_slack_ns=0.074861 power_mw=54.919
      cell_area_um2=6.4572e+05 synth_cells=28110

The lock check reads N/A in a clone outside the project's home, since the
locked limits it compares with are not there. The project's copy of the limits
is included by the configuration, so every bar still applied.

The own checks all passed:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
floorplan              31 passed, 0 failed
scan shift             8 chains (671, 671, 671, 671, 670, 670, 670, 670 flops),
                       pattern seen after exactly the chain length, final netlist
four-state             no control output unknown after reset, RTL and final netlist
clock schedule         every group within 0.15 ns of plan at slow and fast
hold share             1,029 cells, 1.83% of standard-cell area
outline                die 2179.68 x 1564.92 um, 1.400 to 1, 52.8% at sizing
=====================  ==========================================================

Clock schedule from this run (ns, offsets from the mean arrival at the
unscheduled clk_core flops):

============  ======  =======  ========  ======  =======
Group         Corner  Planned  Achieved  Lowest  Highest
============  ======  =======  ========  ======  =======
sram_clock    slow    -0.25    -0.369    -0.381  -0.305
loop_capture  slow    0.25     0.326     0.234   0.397
sram_clock    fast    -0.25    -0.150    -0.159  -0.119
loop_capture  fast    0.25     0.141     0.102   0.166
============  ======  =======  ========  ======  =======

Insertion delay at slow was 2.207 ns and the skew among 5,124 unscheduled
clk_core flops 0.219 ns (0.958 and 0.103 ns at fast).

Compared with the first whole run (commit 38e1a57), placement now repairs
setup a second time after legalization, and the routed design has 1,029
hold buffers in place of 1,231. Sign-off setup slack fell from +0.524 to
+0.339 ns and hold slack rose from +0.067 to +0.075 ns. Mutants are the only
open item, as before.
