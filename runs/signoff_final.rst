Whole sign-off after the bench fixes
====================================

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 433d7f3 (RTL of commit 59178ec), with an empty build folder. It rebuilt
every stage from committed files and took 15 min 1 s.

::

    SIGNOFF PASS sector_cache: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record
    PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught
                       control: 100 % (at least 70), 20 of 20 caught
    figures: setup_slack_ns=0.72911 hold_slack_ns=0.054938 power_mw=54.555
      cell_area_um2=6.3932e+05 synth_cells=28075 wire_length_um=3.239e+06

The lock check reads N/A in a clone outside the project's home. A release run
of the command in the project's home (``signoff run signoff/sector_cache.toml
--release``) on the same layout at commit 3c84486 ended with the release bars
applied:

::

    SIGNOFF PASS sector_cache: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

It included the lock check and compared every figure with the record that
this run wrote. An earlier release run on the same layout had failed only its
record check, while runs/signoff.csv still held the figures of commit 374d47a.

Between this run and the previous whole run (commit 59178ec, same layout) only
the pending list changed. That run failed on its stale mutants row alone, with
the same figures.

The own checks all passed:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
floorplan              31 passed, 0 failed
scan shift             8 chains (673, 673, 673, 673, 672, 672, 672, 672 flops),
                       pattern seen after exactly the chain length, final netlist
four-state             no control output unknown after reset, RTL and final netlist
clock schedule         every group within 0.15 ns of plan at slow and fast
hold share             847 cells, 1.46% of standard-cell area
outline                die 2179.68 x 1564.92 um, 1.400 to 1, 52.9% at sizing
=====================  ==========================================================

Clock schedule (ns, offsets from the mean arrival at the unscheduled clk_core
flops):

============  ======  =======  ========  ======  =======
Group         Corner  Planned  Achieved  Lowest  Highest
============  ======  =======  ========  ======  =======
sram_clock    slow    -0.25    -0.354    -0.367  -0.331
loop_capture  slow    0.25     0.300     0.241   0.374
sram_clock    fast    -0.25    -0.145    -0.153  -0.131
loop_capture  fast    0.25     0.130     0.103   0.161
============  ======  =======  ========  ======  =======

Insertion delay at slow was 2.039 ns and the skew among 5,140 unscheduled
clk_core flops 0.226 ns (0.886 and 0.098 ns at fast).

The worst setup path at slow runs from the data output of slot SRAM 2 into
its read register (+0.729 ns), and the worst hold path at fast ends at a data
input of the Q parity SRAM (+0.055 ns). Static IR drop was 0.062% on VDD and 0.076% on
VSS with the supplies fed at the 184 and 168 chip strap crossings.
