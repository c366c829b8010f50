Sign-off of release 1.5
=======================

Release 1.5 is the block line with its power recovered (specification, section Power recovery (release 1.5)), built
in the copy under ``build/lowpower`` on the layout recorded in ``runs/release_1_5_layout.rst``.

Home run
--------

``make lowpower-signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` in the project's home at ddef2cf (the
flow inputs of the release) ended **SIGNOFF PASS** with 30 checks (rebuilt, levels, faults and record not
applicable), and the project's checks that the target runs after it all passed. Release 1.4's layout was built
again on the way, since the flow's scripts had gained the level's switches, and its routed DEF came out the same
file (sha256 4b5c2bb1...). Lines of the report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  slack        42 of 42 items passed, 318 s
   PASS  power        4 of 4 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=48.674 ...
   SIGNOFF PASS sector_cache_lowpower: 30 passed; not applicable: rebuilt, levels, faults, record

============================================  ==========================================================
Figure                                        Release 1.5
============================================  ==========================================================
Power on the workload (goal at most 49.5 mW)  48.674 mW: macro 29.185, sequential 10.707, clock 4.761,
                                              combinational 4.021; internal 41.214, switching 7.449
Setup at slow; hold at fast (func, shift)     +0.216 ns; +0.110, +0.105 ns
Clock schedule (project check)                sram_clock -0.325 / -0.162 ns, 58 and 39 ps inside;
                                              loop_capture +0.263 / +0.101 ns, 46 and 39 ps inside
Insertion, skew of unscheduled flops (slow)   2.233 ns, 0.230 ns
Hold buffers                                  1,423, 2.29% (SRAM inputs 502, loop_capture 230, other 691)
Static IR drop, VDD and VSS                   0.057%, 0.061% (limit 3%)
Frozen against release 1.4's DEF              0 changes of ports, pins, pin order and outline
Equivalence                                   EQUIVALENT (layout's netlist against the level's RTL)
Mutants                                       30 of 30; control 19 of 20, survivor 90 (skid status),
                                              proved to change no output on the level's ingress
Coverage                                      lines 99.64%, branches 98.53% (release 1.4: 98.66%)
Project checks                                scan shift 8 of 8, four-state 12 and 12, Liberty 72 of 72,
                                              floorplan 49 of 49, outline 5 of 5, hold buffers 12 of 12,
                                              hold share 2 of 2, clock schedule, spare spread against
                                              release 1.1
============================================  ==========================================================

Branch coverage fell by 0.13 points: the end stage's new always block has a fall-through arm (neither place loads)
that its gate never opens the clock for in functional mode, so no run can reach it. It stays as a listed miss.
