Whole sign-off on the fixed outline
===================================

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 4c0c222 (RTL of commit 59178ec), with an empty build folder. It rebuilt
every stage from committed files, on the fixed outline and with the new
finish stage, and took 14 min 57 s.

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record
    PASS  goals        8 of 8 items passed
          die_area_um2: 3.411e+06 (3.39e+06 to 3.42e+06)
          die_aspect_ratio: 1.3928 (1.38 to 1.42)
    figures: setup_slack_ns=0.74055 hold_slack_ns=0.039131 power_mw=54.591
      cell_area_um2=6.4206e+05 synth_cells=28075 wire_length_um=3.2531e+06

The lock check reads N/A in a clone outside the project's home. A release run
of the command in the project's home (``signoff run signoff/sector_cache.toml
--release``), on the same layout (the routed DEF of the clone and of the home
build are the same file, byte for byte) and with the record of commit 1f6cf65,
ended:

::

    SIGNOFF PASS sector_cache: 30 passed; not applicable: frozen, rebuilt,
      levels, faults
    PASS  record       24 of 24 items passed

The kit's extra DRC rules, which both runs leave out at this size, ran once on
the same layout with ``make signoff-extra-rules`` (configuration
``signoff/sector_cache_extra_rules.toml``, drc alone, 4 cores):

::

    PASS  drc          3 of 3 items passed, 1078 s
          deck: ran 862 KLayout rules; 0 markers
          gds/wires: 0 shapes of the database are missing from the GDS

The same run on the layout of commit 433d7f3 had also given 0 markers, in
1,077 s.

Nothing failed, so no class of violation was left to burn down. Setup at slow
is +0.741 ns (a read of the Q parity SRAM into the Q sum register), hold at fast +0.062 ns in
func (Q sum register into the Q SRAM's data input) and +0.039 ns in shift
(the APB request register into its synchronizer). Static IR drop was 0.060%
on VDD and 0.074% on VSS at 54.6 mW.

The own checks all passed:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
floorplan              31 passed, 0 failed
scan shift             8 chains (673, 673, 673, 673, 672, 672, 672, 672 flops),
                       pattern seen after exactly the chain length, final netlist
four-state             no control output unknown after reset, RTL and final netlist
clock schedule         every group within 0.15 ns of plan and every sink at least
                       25 ps inside its window, at slow and fast
hold share             874 cells, 1.49% of standard-cell area
outline                die and core equal the fixed outline, 52.9% at sizing,
                       57.5% at the end
=====================  ==========================================================

Clock schedule (ns, offsets from the mean arrival at the unscheduled clk_core
flops; margin is the least distance of a sink from its window's edges):

============  ======  =======  ========  ======  =======  ======
Group         Corner  Planned  Achieved  Lowest  Highest  Margin
============  ======  =======  ========  ======  =======  ======
sram_clock    slow    -0.25    -0.347    -0.358  -0.326   0.042
loop_capture  slow    0.25     0.337     0.284   0.369    0.031
sram_clock    fast    -0.25    -0.141    -0.147  -0.128   0.028
loop_capture  fast    0.25     0.146     0.128   0.169    0.028
============  ======  =======  ========  ======  =======  ======

Insertion delay at slow was 2.033 ns and the skew among 5,140 unscheduled
clk_core flops 0.203 ns (0.895 and 0.112 ns at fast).
