Function fixes of releases 1.6, 2.3 and 2.4
===========================================

Four function faults were found by driving the block at its ports against the interface specification and the
specification. Each sits in ``rtl/`` and so in every delivered release (1.1 to 1.5, 2.0 to 2.2); the first also sits
in the grade's rewritten decision (``fast/rtl.patch``). The fixes are patches applied after each line's own, in the
block line's copy (release 1.6), the derivative's (2.3) and the grade's (2.4):

* ``fixes/rtl.patch``: the APB bridge, the core reset's pclk synchronizer, and the format queue push, on all three,
* ``fixes/decision.patch``: the lookup decision of the block and the derivative,
* ``fixes/decision_grade.patch``: the same term in the grade's decision,
* ``fixes/bench.patch``: the directed runs and the model's decision, on all three.

The rules are stated in the specification (Lookup unit, Parity engine, APB bridge, Reset of the pclk domain alone)
and the interface specification (Lookup port, Formatter stream, Resets at the ports).

Faults and fixes
----------------

Lookup of another track hits a slot being filled
  Decision rule 2 compared only the entry's track with the tag's, while slot control's claim check predicts a pin
  from ``decide_may_pin``, which also asks for the tag's track to be the window's. A lookup of a tag outside the
  window that found an APB-written entry of its own track pinned a VALID victim that the claim check had judged
  safe, so the claim and the pin landed at one edge and the hit returned 512 zero words. The decision now answers
  miss for a tag whose track is not the window's (``stage2_window_q``, registered in cycle 1), in the block's rule
  and in the grade's ``track_match``, so every term of the hit is a term of the prediction. Rewrites decide the same
  way.

APB hangs in a core reset and is then carried out
  ``start`` needed the core-ready level and ``finish`` needed a raised request, so a transfer whose access phase
  began while the pclk side saw the core not ready got neither and waited for the whole reset, then was carried
  out. The first form of the fix (finish also on an access while the core is not ready) ended the hang, but it
  also refused transfers that began just after the release, while the core side was still waiting to see the
  request line low. The existing resets run fails on that (``core_reset_alone`` and ``test_mode_resets``, whose
  reads right after a short core reset must be served, as the sweep is). The bridge therefore sees the core reset
  itself through a third reset synchronizer, ``u_clock_reset.u_core_reset_apb_sync`` (``rst_core_n`` on pclk,
  asserted at once, released at the second pclk edge), and refuses a waiting transfer in its second access cycle
  if that view still shows the reset. A transfer whose setup phase ends before the release is then refused, one
  whose setup phase ends after it waits for the core and is served. ``apb_pready`` follows in the third access
  cycle, since it is registered.

A pclk reset can turn a write into another register's
  ``presetn`` cleared the held write flag, address and data at once, while the core side could still take the
  request for two more clk_core edges, and a take inside the reset's skew loaded a mix of old bits and zeros. The
  held request registers now have no reset (nor the ``!prst_n`` term of their clock gate), as the held response
  registers already had none, so a take loads the transfer as written. The sign-off's crossing declaration of the
  held bus now says so.

A rewrite is queued between P and Q
  A pass's P and Q were pushed in two cycles by ``set_push``, which yields to a rewrite push in every cycle,
  also between them. A set's P now also waits while a rewrite is in its decision cycle (``rewrite_deciding``, lookup
  cycle 2), so no rewrite push can fall in the cycle of its Q, which follows it directly. Two waiting sets each
  take the same rule.

Every other run of the bench passes on the fixed copies of the three lines, two-state and four-state.

Directed runs
-------------

``fixes/bench.patch`` adds one run for each fault to every line's bench, a check that runs in every run (a
formatter transfer of kind P is followed directly by the Q of its band, unless a core reset falls between them), and
the window term in the model's decision, claim prediction and rewrite. The sign-off's bench takes at most twelve
runs and already had twelve, so its ``control`` entry becomes ``control_fixes``: the control run followed by the four
fix runs, each after the drain and a core reset.

============================  ==========================================  ====================================
Run                           Check                                       Seen to fail on the released RTL
============================  ==========================================  ====================================
``outside_window``            ``outside_window lookup_and_rewrite_miss``  hit of zero words in a and a-1,
                                                                          rewrite queued (result 0x5)
``core_reset_apb``            ``core_reset_apb refused_in_reset``         read ends after 131 access cycles
                                                                          with pslverr 0; writes carried out
``held_request``              ``held_request as_written``                 IRQ_PENDING cleared by a write of
                                                                          IRQ_ENABLE cut by presetn
``format_pair``               ``format_pair rewrite_outside_pair``        order DDPDQ with word 511 in L+6
============================  ==========================================  ====================================

``make fixes-bench-selftest`` takes the RTL fixes out of a copy of each line's sources again, last first, so that
the copy holds the released RTL beside the new bench, and passes only if each run fails with its own message and
its CHECK line (and the pair check fails in ``format_pair``). Run on all three lines, it printed the same failures
on each, for example::

    BENCH FAIL cycle 3182: outside_window: lookup of 2101 outside the window in a+0 was not a plain miss beside the start of 2209
    core_reset_apb: read of 0x000 with its setup phase at pclk edge 6 of the core reset ended after 131 access cycles with pslverr 0, prdata 0x52534301
    held_request: registers changed by a write of IRQ_ENABLE cut by presetn in cycle 2 from request_q
    format_pair: formatter order DDPDQ with word 511 of the first rewrite in L+6, expected DDDPQ or DDPQD
    formatter transfer kind 0 tag 3102 between the P and the Q of band 3113

The self-test was also seen to fail on a copy that kept the fixes, on a run name that the bench does not have and
on a message that the bench never prints. On the fixed RTL the four runs pass two-state and four-state on the three
lines, also in a build without the register checks, and ``control_fixes`` passes in the sign-off's bench check
(17 of 17 items on each line).

Weaknesses
----------

* The skewed pclk reset of ``held_request`` is emulated by a force of the held registers, which only the project's
  own builds have. In the sign-off's build the run passes on the released RTL too, since a simulation clears the
  bits together.
* The model accepts either APB answer during a core reset. ``core_reset_apb`` decides the expected answer itself,
  from ``rst_core_n`` at the edge that ends the setup phase.
* The model checks the formatter order with a slack of up to 40 cycles. The P and Q rule is held by the every-run
  pair check and by ``format_pair``, not by the model cycle for cycle.
* ``format_pair`` meets the released fault in one of its 13 trials (word 511 in L+6).
* ``make fast-bench-NAME`` runs the grade's bench at 8.47 ns, as the bench's make include fixes the period; the
  grade's seed regression runs at 7.50 ns.
