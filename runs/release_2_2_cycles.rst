Cycle decisions of release 2.2
==============================

Release 1.3 corrected the bench's reference model and checks. On the speed grade's copy (release 2.1's RTL with
``eco/reference.patch``) the corrected bench fails in two ways at 7.50 ns, and each was decided at its cause. The
counts below are from the seed regression with the list of this release (random 1 to 1000, lookups 1 to 300, every
other run 1 to 40, 2,000 runs in all).

Counts before any change of the grade
-------------------------------------

=======================================  ========  ==========  ==============================================
Copy                                     clk_core  Passed      Failing
=======================================  ========  ==========  ==============================================
1.3 (release 1.2's RTL)                  8.47 ns   2000/2000   none
2.0 with the corrected bench             8.47 ns   2000/2000   none
2.1 with the corrected bench             7.50 ns   782/2000    cancel end (1,174), band_read_race (44)
=======================================  ========  ==========  ==============================================

The 1.3 count is ``make reference-regress`` at the commit that enlarged the list (453 s on 6 threads). The copy of
release 2.0 with ``eco/reference.patch`` applied has the same rtl/, tb/ and model/ folders as the 1.3 copy (``diff
-r``, no difference) and the same clocks in its design description; it was run as well, by hand in that copy with
``make regress`` (658 s on 4 threads). The 2.1 count is ``make regress`` with CORE_PERIOD_NS=7.5 in a copy of release 2.1 with
``eco/reference.patch`` applied after the patches of release 1.2 (by hand, outside the project's targets).

Cancel pass
-----------

Symptom: "cancel pass of slot N not ended by C" in every run that cancels a member. Cause: release 2.1 moved the
parity XOR behind read registers, so the accumulate pipeline has four stages, and ``words_in_flight`` covered the
fourth, whose only action is the port B write. A cancel pass waits for the pipeline to show empty before it starts,
and again before ``cancel_done``, so the pass started one cycle late whenever the member's last word bound its start
and always ended one cycle late. ``pipeline_empty`` also starts a flush, which was one cycle late in the same way;
the bench gives the flush a window and did not see it.

Two fixes were possible. The specification could state the grade's own rule (no word in flight from five cycles
after the last one is given, and nine cycles from start to end on top of one a word), and a model with those two
constants passed every cancel of the 800 runs of the earlier list. Or the grade's RTL could leave stage 4 out of
``words_in_flight``, which gives back the block's cycles, if no read can then meet a pending write. The engine has no
bypass: a word given in s is read on port A in s+1 and written on port B in s+4, so a read of that word must not come
before s+5. With stage 4 left out the pipeline shows empty from s+4. A cancel pass's first word comes from a slot
read five cycles after its start, a flush gives its first word two cycles after its start (s+6 at the earliest,
read in s+7), and the member that waits for a cancel pass gives its first word two cycles after ``cancel_done``,
which comes in the cycle of the pass's last write (read three cycles after that write). The closest same-word read
is three cycles after its write, two more than needed. A trace of seed 1 of the directed run shows it: a one-beat
bad member gives word 0 in cycle 830, which is written in 834; the cancel pass starts in 834, gives word 0 in 839,
writes it and ends in 843, and the member that waited gives word 0 in 845 and reads it in 846.

Decision: the RTL. The grade then keeps the block's cancel and flush cycles, firmware has one rule for both lines,
and the bench's exact cancel check holds unchanged. The change is one term less in an OR, so it costs no timing.
The directed run ``parity_word_distance`` drives the closest cases, and in the project's build the bench fails any
port A read of a word whose write is still in the pipeline.

Register read
-------------

Symptom: the 24 runs of ``band_read_race`` fail with "APB read 0x010: 0x8000826e, expected 0x80001e0a", a read of
BAND_CURRENT that crosses a band switch. Cause: release 2.1 decodes a read's address in the core's access cycle into
one registered flag per register and forms the read data as an AND-OR of those flags, so the value is that of the
cycle after the access cycle. The bridge takes it at the same edge as the block does.

The later value shows nowhere at the ports but in the value itself: the APB wait is the block's, and the access
cycle already lies two or three clk_core cycles after the request, so firmware cannot tell the two rules apart.
Decision: the specification (and the interface specification, Notes on the registers) keeps the grade's rule, and
the bench follows it. Restoring the block's cycle would undo a change that release 2.1 made for timing; the block's
form was not timed on the grade's layout. In the
project's build the model takes the value of the cycle after the access cycle that the bridge shows; in sign-off's
build, which cannot see the bridge, it takes the values of the cycles after the two candidate cycles.

Consequences at the ports
-------------------------

The specification, section Speed grade, Cycle rules (release 2.2), gives the consequences against the requirements:
the dec_ready wait behind a short switching member and behind a bad member, the APB read wait, 512 cycles per sector
on each stream, the first hit word within 8 cycles and a directory update seen by the next cycle's access. The
release adds no multicycle or false path.

Prototype runs
--------------

================================================  =========  =============================================
Copy at 7.50 ns                                   Passed     Failing
================================================  =========  =============================================
2.1, model with the grade's own cancel rule       776/800    band_read_race (24)
2.1, that model and the grade's register read     800/800    none
2.1 RTL with stage 4 out, register read only      2000/2000  none
================================================  =========  =============================================

The first two rows used the earlier list of 800 runs. The third is the list of this release, with the model of
release 1.3 unchanged and the bench's register read of the grade; it is the form that release 2.2 takes (10 min on 5
threads).
