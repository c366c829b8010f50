sector_cache design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it by hand and reported each fault with its failing case. The plan was then fixed, and the
specification carries every fix below. Serious faults give wrong data, lost requests or a missed target. Minor faults
leave no margin or make a figure wrong.

The last column names the test or run that is to show each fix, and says nothing of its result. Bench runs are named
as in the testbench (workload, random, collisions, errors, window, inflight, resets, registers, parity, lookups). The
other checks are the placed timing report, the clock schedule report, the scan shift simulation, the first-synthesis
count and the two protocol models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A band member read twice is XORed in twice and drops out of P and Q with no error.
     - serious
     - Accumulated vector of 256 bits. A member whose bit is set is stored but not accumulated again.
     - parity
   * - R2
     - The window-move sweep had the lowest port priority while ingress ran, so it erased a failed notice and data
       sectors of the new window.
     - serious
     - No sweep at a window move, since every lookup compares the entry's track. The sweep runs only after a core
       reset, with all ports not ready.
     - window
   * - R3
     - An eviction's blind masked clear hit a newer entry at the same index, after a window move or for a re-read
       whose old copy stayed pinned.
     - serious
     - Evictions write nothing to the directory. Slot control is the record of slot contents and every hit confirms
       owner and state.
     - window, collisions
   * - R4
     - A re-read that took its own old slot could be pinned by a lookup in the same cycle and sent as a hit of mixed
       old and new words.
     - serious
     - Only a VALID slot with the requested owner is pinned. A FILLING slot answers miss (see C4), and pending comes
       from the in-flight table.
     - collisions, pipeline model
   * - R5
     - A flush and clear of P and Q stalled member sectors, giving 514 to 528 cycles a sector against 512.5.
     - serious
     - Snapshot pass in lockstep with the first member of the new band. No clear pass.
     - workload, parity
   * - R6
     - The cancel pass read the whole slot after a short member, folding in the previous owner's words, and a long
       member wrapped the word address.
     - serious
     - Beats past 512 are dropped and only the accumulated words are cancelled.
     - errors
   * - R7
     - Lookups were lost when the directory port was taken, and a replayed decision pinned a slot twice.
     - serious
     - Stage-1 hold, a request ready that counts requests in flight, and a response buffer that takes each pin once.
     - lookups
   * - R8
     - Root muxes that followed ``scan_en`` switched both trees between asynchronous clocks at every capture.
     - serious
     - The muxes follow ``test_mode``, which is static for a session. Capture is one scan_clk pulse and is not a
       timed mode.
     - scan shift simulation
   * - R9
     - A short core reset during an APB write let the core run the write after reset while firmware got an error and
       retried.
     - minor
     - After its reset the core takes a request only once it has seen the request line low.
     - resets
   * - R10
     - The cycle-2 lookup logic after the directory output needed about 2.5 ns of the 2.6 ns left.
     - minor
     - Owner compare moved to cycle 1, so cycle 2 selects by the 2-bit slot number. Pin and victim registers join
       loop_capture.
     - placed timing report
   * - R11
     - The pending rule was a cycle early for the pipeline as drawn.
     - minor
     - Exact cycles stated in the specification and used by the models and the bench.
     - collisions
   * - R12
     - Offsets of 0.30 ns left landing windows of 105 ps at slow and 46 ps at fast.
     - minor
     - Planned offsets of 0.25 ns.
     - clock schedule report
   * - R13
     - The two-port SRAM access was understated (6.56 to 6.86 ns at slow with load).
     - minor
     - Read budget recomputed, about 0.7 ns balanced and 1.2 ns scheduled.
     - placed timing report
   * - R14
     - The unit estimates add to about 18,000 cells, and INFLIGHT_DEPTH cannot bring them to 30,000.
     - minor
     - The depth is set from the real count and the planned size corrected. Nothing is padded or cut.
     - first-synthesis count

Second reading of the plan
--------------------------

These cases were found in a second reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - An old-band member whose retry completes after the switch is missing from the old band's P and Q, which have
       already left.
     - serious
     - The switch is deferred while an old-band retry is outstanding. Next-band sectors meanwhile are recorded but not
       accumulated, counted and signalled for a re-read.
     - parity
   * - S2
     - After a return to an earlier track, entries and slots from the first visit still matched and were served as
       hits.
     - serious
     - Window flags, cleared at every move and set by every directory write. A clear flag answers miss.
     - window
   * - S3
     - A re-read that completed while the old copy was being sent freed that slot, which ingress could then refill
       under the hit.
     - serious
     - STALE state. The old slot is neither hittable nor a victim until its pins are released.
     - parity, collisions
   * - S4
     - A member that arrived during a firmware flush was accumulated into words that the flush then zeroed, or read
       them before.
     - serious
     - Member starts wait while a flush or snapshot pass is pending or running.
     - parity
   * - S5
     - P and Q sectors carried the parity of the members' CRC fields, so they failed the CRC check when read back.
     - serious
     - Format egress puts the CRC of the P or Q sector's own bytes in word 511.
     - parity
   * - S6
     - In capture both trees run on scan_clk, so the bridge's crossing paths become same-clock paths whose hold no
       mode checked.
     - serious
     - The shift constraints leave ``scan_en`` free, so these paths get hold checks under scan_clk at both corners.
     - placed timing report

Protocol models
---------------

The two Murphi models found these cases in the rules as first written. Each fix is in the specification, and each
failing case is replayed at the ports by the bench run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - After a window move the old band stayed open. A sector of the new track whose index lay in it was folded into
       the old band's P and Q, and a move to the same track cleared the accumulated vector, so a member read again was
       accumulated twice.
     - serious
     - A window move closes the current band. The accumulated vector is kept until the next switch, and the deferral
       counts only retries of an open band.
     - window, messages model
   * - C2
     - Three rewrites held behind a low ``fmt_ready`` left one place in the format queue, and a flush then found no
       room for its P and Q.
     - serious
     - A pass with a snapshot reserves two places of the format queue at its start, and a rewrite takes only an
       unreserved place.
     - parity, messages model
   * - C3
     - A window move right after a last beat cleared the in-flight entry of the sector in its end stage. Lookups
       answered miss before the update, and the freed entry could be allocated and released at the same edge.
     - serious
     - The move waits until ingress is idle and the last update has been written.
     - window, pipeline model
   * - C4
     - A lookup of T0 whose cycle 1 fell in the cycle in which another sector claimed T0's slot answered pending for a
       sector that nobody was receiving.
     - minor
     - A FILLING slot answers miss. Pending comes only from the in-flight table.
     - collisions, pipeline model
   * - C5
     - A re-read right behind its own sector, or behind a failed notice of its tag, took over the entry that the
       earlier end stage then released. Lookups answered hit on the old copy or failed while the new copy arrived.
     - serious
     - A data sector takes over only a retry entry of its own tag, and otherwise allocates a free entry, where the
       allocation wins over a release at the same edge.
     - collisions, pipeline model

Bench findings after the freeze
-------------------------------

Directed checks written for the survivors of the mutant run failed on the RTL of the freeze in three cases. Each was
fixed in the RTL, with the failing check named in the commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - After a move from track 30 to track 31, the good sector 31:12 was recorded with band_member 1, because the
       closed band's accumulated bit 12 still stood.
     - minor
     - An accumulated bit makes a sector a recorded member only on the band's own track.
     - window (``band_member_after_move``)
   * - B2
     - A rewrite that waited for a format queue place took its tag from the register bus when it entered the lookup
       pipeline. A COMMAND write refused meanwhile changed it, and the rewrite was answered miss and never sent.
     - serious
     - The tag is registered when the command is accepted.
     - parity (``C2 format_reservation``)
   * - B3
     - P and Q waited to be pushed while a rewrite was waiting, so that rewrite overtook them in the format queue.
     - minor
     - P and Q are pushed when the pass ends, into their reserved places, whatever the rewrite does.
     - parity (``C2 format_reservation``)


Layout findings at release
--------------------------

The hand-off's schedule table and the Liberty check, run on the sign-off's own parasitics, showed three faults of
the flow and the views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Finding
     - Severity
     - Fix
     - Test or run
   * - L1
     - The flow extracted with a tenth of the kit's via resistance and one capacitance for every corner. On the
       sign-off's parasitics the layout of the closure had loop_capture 9 ps outside its window at slow and
       sram_clock 2 ps outside at fast.
     - serious
     - The flow extracts with the kit's via resistance and the sign-off's corner capacitance, and the schedule
       check measures on the sign-off run's parasitics.
     - clock schedule check, runs/signoff_extraction.rst
   * - L2
     - Hold repair after the schedule trim legalized its buffers by pushing neighbours aside, and their clock wires
       moved scheduled sinks by up to 40 ps.
     - minor
     - The ECO locks every cell that it does not edit while it legalizes.
     - finish stage schedule report, runs/signoff_extraction.rst
   * - L3
     - The Liberty view's setup arcs of the reset inputs take the synchronizers' insertion delay off, so a bound
       that ignores clock latency reads 1.64 ns more slack at slow than flat timing.
     - minor
     - No arc can express it. The integration notes tell the chip not to read that bound from the view.
     - Liberty check (listed difference)

Review of the metal-only change of version 1.2
-----------------------------------------------

CONTROL.hit_disable changes the lookup rules, so the change was reviewed before its layout was released by a reviewer
who had no part in it. The reviewer had the requirements, the changed sections of the interface specification and of
the specification, and the plan of the patch: the RTL patch, the gate list with the claimed spares and their places,
the clock leaf and reset net of the flop, and the timing of the new paths on the first layout of the change. The
plan then named the nearest leaf with room, which had one sink.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The bench of release 1.1 writes 0xFFFFFFFF to 0x01C as an unused address and expects 0. On the patched RTL the
       write sets hit_disable, the read gives 1, and every later lookup misses.
     - serious
     - The bench patch moves the unused address to 0x03C, models CONTROL in the reference model and adds the
       control run.
     - registers, control, and the change's sign-off bench and netlist runs
   * - E2
     - Four slots VALID, the victim T the oldest. A lookup of T reads in a+1 with the bit set. The owner match is
       captured as 0, slot control sees no likely pin, and U takes T's slot in s. The interface said the start
       waits one cycle and that the slots are unchanged.
     - minor
     - Pin against victim choice states that neither wait applies to a lookup that takes the bit as 1, and the
       note on CONTROL says that its slot can be chosen as after any miss.
     - control (control_victim_hit, control_victim_entry)
   * - E3
     - The integration notes list what firmware writes again after a core reset, without CONTROL, so diagnostic
       reads are served from the cache again after one.
     - minor
     - CONTROL is in that list, with its reset value.
     - control (control_core_reset)
   * - E4
     - The decode of the first layout ran between clusters with hops of 240 to 430 um, a slew of 1.30 ns and 7.3 ns
       of data path, which left the read data register 0.335 ns of setup slack at slow, the second worst path.
     - minor
     - After the nearest choice, gates move to other spares of their kind while that shortens the patch's wires.
     - sign-off slack of the change, runs/eco_hit_disable.rst
   * - E5
     - The first leaf fed only a clock gate, so the new flop became the earliest unscheduled sink and the skew rose
       from 0.289 to 0.495 ns at slow.
     - minor
     - The flop takes a leaf whose sinks see the edge within 30 ps of the unscheduled mean, trying free flops
       outwards from its aim.
     - clock schedule check of the change
   * - E6
     - CONTROL was defined by 0x01C in the address register, but address bits 1:0 are ignored, so writes to 0x01D to
       0x01F also reach it.
     - minor
     - The interface defines the write cycle by address bits 11:2.
     - control (control_register)
   * - E7
     - Writing 1 and reading it back to find CONTROL leaves hits disabled on a version 1.2 block.
     - minor
     - The interface says to write the wanted value afterwards.
     - none (firmware)
   * - E8
     - The plan said that only the touched nets were routed again, but the router redrew 14 neighbouring nets as
       well, none of them a clock net.
     - minor
     - The run record counts the nets that changed from the sign-off's frozen check.
     - frozen check of the change (nets_rerouted)

The lookup pipeline's protocol model needs no new case. A forced miss takes the decision's existing last branch,
which pushes a miss response with no pin and no hit, and the model already reaches that branch through a true owner
mismatch, when another sector has claimed the slot that the directory still names. No property of the model looks
at why a decision missed. The one new hazard, a pin without a likely pin, lies outside the model's abstraction, and
the RTL rules it out because both read the same masked register. A variant of the model with a free forced-miss
input in every cycle passed its properties (4,438,894 states against 3,894,476) in a scratch run, which the
project does not keep.

Review of the compact derivative of release 2.0
-----------------------------------------------

The derivative's floorplan, grid and clock plan (specification, section Compact derivative) were read against the
requirements by a reviewer who did not write them. The reviewer worked the cases from the plan as written and from
its first placements, which were run before the review, and stopped after three serious and three minor faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Beside ``u_slot1`` the east corridor, 70.4 um to the die edge, gives 148 tracks of adjusted vertical capacity a
       gcell row, and 216 to 241 wires cross each row: 2,417 tracks over on 295 edges. 376 nets join the lower slot
       channel to the east band, the slot read words, the ingress write data and the snapshots among them.
     - serious
     - The inner slot of each pair faces the east band and the outer one has its channel to itself, and the corridor
       is 80 um. A corridor of 100 um moved the overflow into the logic column and the band's mouth (3,015 tracks
       against 2,404), so 80 um stands.
     - placement and global route of the derivative, runs/compact_floorplan.rst
   * - C2
     - The directory, one halo in from the east edge, left 30.4 um beside it where 113 to 122 wires cross 77 to 79
       tracks (679 tracks over), and the pins it was to keep free all lie below it.
     - serious
     - The directory's east edge is on the slot column's, so the corridor runs on.
     - placement of the derivative, runs/compact_floorplan.rst
   * - C3
     - The clock spine to the north slot cluster ran in a straight line across ``u_slot0``. Six of its repeaters were
       sized inside the macro, and legal placement then moved them into the channel, leaving the cluster at -0.565
       ns at slow against the window's -0.40 ns.
     - serious
     - A repeater that falls on a macro or its halo moves to the nearest side of the halo before the spine is sized
       (setting spine_clear_of_macros, which the block leaves off so that release 1.1 builds as released).
     - clock schedule at the tree stage and the clock schedule check of the derivative
   * - C4
     - The plan cited a run record of the floorplan study that was not yet in the repository.
     - minor
     - runs/compact_floorplan.rst holds the study with the overflow of every arrangement.
     - none
   * - C5
     - On the first placement the loop_capture sinks reached +0.123 ns at fast against the guarded edge of +0.125 ns,
       the block's miss again, and the plan named no change that closes it.
     - minor
     - See the clock plan of the derivative (specification, section Compact derivative, Clock plan).
     - clock schedule check of the derivative
   * - C6
     - ``scan_in[0]`` drove 1,490 um of wire to its first cell after the placement repair, and ``scan_en`` 422 um.
     - minor
     - Port buffers stay dont_touch through repair, as in the block; the placed layout is checked for it.
     - electrical check of the sign-off (a buffer at each port)

Review of the speed grade of release 2.1
----------------------------------------

The speed grade's plan (specification, section Speed grade) was read against the requirements by a reviewer who did
not write it: the timing study, the read budgets, the RTL patch, the clock plan and the capture-register placement.
The study of release 2.0 and the grade's first placements, which ran before the review, were its evidence. The
reviewer ran the bench on the patched RTL at 7.50 ns (all runs pass) and timed the first placement, and stopped
after five serious faults. The first clock tree and route of the grade ran before the findings came back. Their
result is in runs/fast_closure.rst, and every fix below was made before the layout that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The stream FIFO of the patch drove ``bm_tdata``, ``bm_tvalid``, ``bm_tlast`` and the ``fmt_`` equivalents
       through a 2:1 select of two output places, and the egress rings drove ``bm_tuser``, ``bm_tid``, ``fmt_kind``
       and ``fmt_tag`` through a 4:1 select, so 170 outputs no longer came from a register.
     - serious
     - The stream FIFO and egress changes are withdrawn from the patch, so every output comes from a register as in
       release 2.0. The buffer-manager and formatter ready inputs keep the repair at 7.50 ns.
     - bench at 7.50 ns, ports in and out of the whole run
   * - F2
     - ``response_status_q`` joined loop_capture, but it drives ``lkp_rsp_status``, so a port register was clocked
       0.3 ns late, against the rule that no port path touches a scheduled sink.
     - serious
     - The status registers stay on the balanced clock and are placed at the directory's output pins
       (``capture_near_macros``), so the 600 um wire lies on the port's side.
     - clock schedule check, setup of the directory read class and the clocks item of the whole run
   * - F3
     - The read budget table left out the clock-path derates and took the access times at the lightest load and
       slew: -0.07 (slot), -0.22 (parity) and +1.08 ns (directory) with balanced clocks, not +0.16, +0.01 and
       +1.38 ns.
     - serious
     - The table gives the access at the flow's slew and load and the derates, and the need of each read from the
       sram_clock offset in ns. The reads are judged with propagated clocks only.
     - timing study of the routed layouts, runs/fast_closure.rst
   * - F4
     - The plan swapped the free-running sum registers for read registers behind one clock gate up to 1,570 um
       away, kept ``pin_count_q`` without a reason, and assumed the 25 ps guard.
     - serious
     - On the first tree the read registers reached +0.096 ns at fast against +0.33 ns at slow, outside the window,
       so they stay on the balanced clock. loop_capture keeps ``decision_q`` and ``victim_q``.
     - clock schedule check on the sign-off parasitics
   * - F5
     - The specification and the protocol models did not follow the patch: the pin total, the four-stage parity
       loop (port B writes in s+4, three cycles after the read, not four), ``captured_p_q`` gone.
     - serious
     - The speed grade section gives the parity cycles and the pin total. The total shows a pin from the cycle after
       the decision edge, as ``pin_count_q`` did, so the models' rule stands, and both models were run again.
     - ``make model``, bench at 7.50 ns
   * - F6
     - ``search_tag_q`` pulled the ``dec_tag`` input registers about 549 um in from the west pins (slack +0.64 ns).
     - minor
     - Not changed. Listed as open.
     - none
   * - F7
     - Capture registers move after the scan stitch, so their scan wires average 121 um against 39 um.
     - minor
     - Not changed. Listed as open.
     - scan shift simulation of the grade
   * - F8
     - The crossing bound is 7.0 ns at 7.50 ns, while the integration notes say 8.0 ns, and the register read now
       samples in the answer cycle.
     - minor
     - Both are stated in the speed grade sections of the specification and the integration notes.
     - none
   * - F9
     - The bench's random run fails on some seeds other than its own with a directory entry mismatch, on the
       release 2.0 RTL as well.
     - minor
     - The bench is locked. Listed as open.
     - none

Review of the reference corrections of release 1.3
--------------------------------------------------

The random run of the bench failed on some seeds in every release. Each kind was traced to the first cycle in which
the design and the reference model part, and every one was decided against the model or a check of the bench
(runs/release_1_3_causes.rst). The traces, the decisions against the specification and the corrected model and bench
were read against the requirements by a reviewer who did not write them, before the release's sign-off run. The
reviewer ran the corrected bench in the project's build and in sign-off's build, tried two RTL mutants, and found
three serious and three minor faults. F9 of the review above is closed by this release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The first correction of IRQ_PENDING left a bit open for any event between the access phase and the end of
       the transfer and took it from the next read. An RTL mutant that masks events for eight cycles after the
       write lost 9 of 20 events in ``irq_clear_race`` and passed.
     - serious
     - In the project's build the model takes the core's access cycle from the bridge and decides every bit
       exactly. In sign-off's build a bit stays open only for an event in the two candidate cycles of the
       specification, section APB bridge.
     - irq_clear_race, checked at every offset, in both builds
   * - R2
     - The interface specification said "slot freed" for a bad member that was accumulated, and gave neither the
       victim of a start during its cancel pass nor the wait of the next member, although both show at the ports.
     - serious
     - The decoder stream table and a new section, Sector start against a cancel pass, give both, and the rate of
       members while members keep ending bad.
     - cancel_victim, swept from two cycles before to two after the FREE cycle, in both builds
   * - R3
     - The specification calls the cycles of a cancel pass fixed, but on release 2.1 the pass ends one or two
       cycles later, so the corrected model fails there.
     - serious
     - The speed grade section gives the measured spread and leaves the grade's rule to its next release. The 2.1
       copy keeps its released bench and stays open in the regression.
     - fast-regress, open
   * - R4
     - Every register read was matched against any value of the whole transfer, not that of the core's access
       cycle.
     - minor
     - As R1, for every read.
     - band_read_race and the regression, in both builds
   * - R5
     - A stale comment in cancel_victim, and the traces of kinds A to D were taken with the simulator's seed held at
       1, not in the regression's form.
     - minor
     - The comment follows the model. The run record gives both seed forms, and every failing seed of the
       regression passes after the correction.
     - regression on the 1.3 copy
   * - R6
     - After a window move to the same track the design and the model record band_member 1 for an index that the
       closed band accumulated, while the interface specification said 0 for every sector after a move.
     - minor
     - The interface specification, section Band closed by a window move, gives the same-track case.
     - reread_error with a move to the same track

Review of release 2.2
---------------------

Release 2.2 brings the speed grade under the corrected bench and re-plans loop_capture. The cycle decisions
(runs/release_2_2_cycles.rst), the specification's changes and the clock re-plan were read against the requirements
by a reviewer who did not write them, before the first layout of the release. The reviewer traced the cancel pass and
the member behind it cycle by cycle in the grade's RTL, ran the bench with three mutants of ``words_in_flight``,
recomputed the clock plan, and timed release 2.1's routed layout. The one-line RTL change held: only a mutant that
leaves every stage out of ``words_in_flight`` let a read meet a pending write. One serious and eight minor faults were
found. R3 of the review of release 1.3 is closed by this release: the grade's cancel passes end in the block's cycle,
which the exact check of the project's build tests in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The interface specification still said that a read returns the value of the access cycle, while the grade
       returns that of the next cycle: a BAND_CURRENT read whose access cycle is a band switch's last old cycle
       returns the new band on the grade.
     - serious
     - The interface specification, Notes on the registers, gives the grade's rule, and that an IRQ_PENDING bit set
       in the access cycle is returned while clears keep the access cycle.
     - band_read_race and irq_clear_race on the 2.2 copy, in both builds
   * - G2
     - The cycle rules gave the member after a cancel pass its first word in c+5 and a flush in s+5, so a closest
       same-word read of two cycles; the RTL gives c+6 and s+6, and three cycles. The run's flush case was 512 cycles
       from any write of its first word, and the bound of the run was not stated.
     - minor
     - The specification gives c+6, s+6, three cycles and the bound. The run adds a flush right behind the cancel
       pass of a one-beat member.
     - parity_word_distance
   * - G3
     - Hold into the group was taken at D pins and inside the group (+0.416 ns), while the worst path that crosses
       the group's boundary on release 2.1's routed layout is +0.115 ns into the scan input of ``victim_q``.
     - minor
     - The study times D and SCD, only across the group's boundary, in and out, setup at slow and hold at both
       corners, on the placed and the routed layout.
     - make fast-study-schedule and fast-study-schedule-routed
   * - G4
     - The plan was taken from an SRAM read at placement with an ideal clock, which section Read budget rules out;
       routed, ``decision_q`` balances at +0.37 ns, not +0.33 ns. The pending row of release 2.1 proposed dropping
       the group on setup figures of the balanced clock that the routed layout does not show.
     - minor
     - The Clock plan gives the routed figures beside the placed ones and takes the plan from them. The pending
       row of the grade is replaced by this release's result.
     - clock schedule check of the release's whole run
   * - G5
     - The trim after routing on release 2.1 put one delay cell on the same node in twelve rounds; legalization
       moved it 57.8 um each time and it measured 0.128 ns from the plan, not the 0.115 ns foretold.
     - minor
     - Not changed. With the plan of +0.20 ns the trim of the release's layout met its aim in two rounds. On the
       second layout of the release it stopped with the directory's SRAM clock 0.140 ns from the plan at fast,
       since an SRAM root may only change its size, and that layout was not taken (runs/release_2_2_layout.rst).
       Both weaknesses of the trim are listed as open.
     - clock schedule check of the release's whole run
   * - G6
     - The register-read decision cited a miss of 0.297 ns that came from release 2.0's layout repaired for
       8.47 ns, not from the grade.
     - minor
     - The figure is dropped. The reason is that firmware cannot tell the two rules apart, and the block's form was
       not timed on the grade.
     - none
   * - G7
     - The port table set the APB read wait against the APB port budget and the short-member wait against a rate
       that the requirements do not state, and the integration notes still described release 2.1.
     - minor
     - Both rows say that the requirements state none. The integration notes give release 2.2.
     - none
   * - G8
     - The run record had no counts in two rows, the release patch held only the RTL line, and the study's table
       did not name its layout.
     - minor
     - Counts filled, the patch complete, the layout named in the specification.
     - make fast-regress
   * - G9
     - The RTL table said that release 2.1's cancel pass ended one cycle late, and then cited two cycles for most.
     - minor
     - One or two cycles.
     - none

Review of release 1.4
---------------------

Release 1.4 takes the block of release 1.3 through the whole flow again on every layer. Its plan (specification,
section Respin (release 1.4)) was read against the requirements by a reviewer who did not write it, before the
respin's first layout run. The reviewer recomputed the clock plan, timed release 1.1's routed layout at 8.47 ns,
took the respin of the plan's commit through placement, the clock tree, routing and the finish stage in a copy of its
own with the flow's extraction, and ran the frozen check, the floorplan check, the scan shift simulation and the
equivalence proof on it. The clock plan held: loop_capture ended 48 and 49 ps inside its window at slow and fast, and
sram_clock 50 and 51 ps, on that extraction. Three serious and three minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The floorplan places the pins by region, which fixes their edges but not their places: on the respin's netlist
       214 of the 392 signal pins moved along their edges (``bm_tdata[0]`` to y = 868.14 um from 816.06 um, and
       ``clk_core``, ``pclk`` and ``scan_out``), and the frozen check failed pins and pin order.
     - serious
     - A table of every signal pin's layer and box, generated from release 1.2's routed DEF
       (``scripts/pin_table.py``, ``respin/pins.tcl``), which the floorplan reads in place of the pin placer where
       a level names it (``pin_table``, empty for the earlier levels).
     - frozen check of the respin's whole run (pins, pin order, ports, outline against release 1.2's DEF);
       ``make respin-abstract-check``
   * - H2
     - ``spare_reach_u_clock_reset`` failed at 259.6 um against 200 um: the bin in the north column gap that held a
       cluster on release 1.1 kept only the two clock muxes on the respin, under the area rule's floor, and nothing
       compared the spread with release 1.1.
     - serious
     - Where a level asks for it (``spare_reach_clusters``), a cluster at each unit cell that no site reaches, 20 um
       inside the reach. The spare cells of the respin's layout are compared with release 1.1's by kind, clusters and
       the mean and 90th percentile distance from a unit cell to its nearest cluster (``scripts/spare_spread.py``).
     - ``make respin-floorplan-check``; ``make respin-spare-spread`` and its self-test with every other cluster
       taken out
   * - H3
     - The landing checks ran no step of the respin, so H2 would have passed CI. In the first draft of CI's lanes the
       RTL comparison's self-test built the grade's copy in the lane of the other copies.
     - serious
     - CI runs the respin's RTL comparison and its self-test, bench, CI regression subset, placement, early
       sign-off and floorplan check. The self-test compares with the block's own RTL, so no lane builds another
       lane's copy.
     - ``make ci``
   * - H4
     - The LEF comparison took pin order from the file, which is sorted by name, skipped the obstructions and only
       counted antenna figures: ``scan_in[0]``'s largest area ratio went from 16.9 to 1,136.5.
     - minor
     - Pins are ordered along each edge from their shapes, an obstruction on a layer that release 1.2 leaves free
       fails, and pins whose area ratio grows or whose diffusion shrinks are listed for the chip's antenna run.
       The empty layer list of the frozen check is kept: every mask may change, and the routing layers are judged
       by the sign-off's own layer limits.
     - ``make respin-abstract-selftest`` (outline, a pin moved, one renamed, two swapped along an edge, an
       obstruction on TopMetal2)
   * - H5
     - Neither the frozen start (release 1.2's layout) nor the reference LEF (its hand-off) was a prerequisite, so a
       whole run from an empty build folder would fail the frozen check.
     - minor
     - ``make respin-signoff`` makes release 1.2's layout first, and the respin's hand-off runs the LEF comparison
       after making release 1.2's hand-off.
     - the respin's whole run in a clean checkout
   * - H6
     - ``scan_in[0]`` loaded 0.215 pF (0.0036 pF on release 1.3): chain 0 began in the parity channel and the
       port drove a buffer 1.19 mm inside. The integration notes and the pending row said nothing of the respin.
     - minor
     - Where a level sets a reach (``port_buffer_reach``, 100 um for the respin), an input whose one load stands
       farther away is buffered at its pin. The integration notes give the respin's pin loads, insertion delay and
       chains against release 1.2, and the pending row is settled by the respin's whole run.
     - Liberty view of the respin's hand-off; integration notes, section Respin (release 1.4)

Review of release 1.5
---------------------

Release 1.5 recovers power on the block line (specification, section Power recovery (release 1.5)). The power study
of release 1.4 and the plan of commit 7ca5b1a were read against the requirements and the specification by a reviewer
who wrote neither, before the level's first layout run. The reviewer ran the copy's CI bench subset (190 of 190),
the four-state RTL check, synthesis, placement and the floorplan check of the level (49 of 49, placed setup slack
+0.440 ns), timed the new gate enables on the placed design (2.49 ns of slack or more, against 1.98 ns for the
worst gate of release 1.4), ran the placed clock plan study, and compared the RTL of ingress, the in-flight table and
the parity engine of releases 1.4 and 1.5 in lock-step under random inputs (8, 2 and 1.5 million cycles, no
mismatch; a broken end stage enable failed in cycle 746). The RTL changes held in every case worked through. Two
serious and four minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The goal needs 5.56 mW. Recomputed from release 1.4's tables at their upper bounds, P1, G1 to G5 and S1 give
       at most 4.92 mW (P1 1.44, G1 1.02, G2 0.93, G3 0.47 rather than 0.6, G4 0.70, G5 0.22, S1 0.15), about
       50.1 mW.
     - serious
     - The smaller leaf buffers of C1 run as a second attempt beside the first, each in a folder of its own and
       judged by the sign-off's power check on its routed layout. The clock plan is measured again on the attempt
       that is kept, and derived again if its margins fall under the guard. A miss after three attempts is a
       pending row with the best figure.
     - ``make lowpower-attempt-power`` on each attempt; the clock schedule check of the whole run
       (runs/release_1_5_layout.rst)
   * - L2
     - No CI lane ran the level, so a change that stopped ``lowpower/rtl.patch`` from applying would land unseen.
     - serious
     - A fifth lane runs the level's bench, its seed regression's CI subset, placement, early sign-off and
       floorplan check (commit 208af6c).
     - ``.ci/run``
   * - L3
     - The cycle claim rested on the 190 runs of the CI subset.
     - minor
     - The full seed list runs on the level's copy before its release.
     - ``make lowpower-regress`` (2,000 runs)
   * - L4
     - P1 saves only the reads of the first switch after a core reset: 0.95 mW by count on the workload, 1.43 mW in
       the sign-off's method, which multiplies the duties of A_MEN and A_REN though one net drives both.
     - minor
     - Both figures are given in the study and the release notes.
     - none beyond the power check
   * - L5
     - The study cited ``make lowpower-study-accesses``, which had no rule at 7ca5b1a.
     - minor
     - The probe and its target were committed (e99e580); the target gives 7,168 reads of each parity macro, of
       which 512 are of direct words without a snapshot.
     - ``make lowpower-study-accesses`` and its self-test
   * - L6
     - P1 changes ``p_sum_q`` and ``q_sum_q`` in a direct word's cycle, and under free inputs ``captured_p_q`` after an
       unread word, which the specification's table did not name.
     - minor
     - The table names them and why nothing reads them.
     - the reviewer's parity engine comparison; the seed regression

After the first attempt fell 1.25 mW short of the goal, the gates G6 to G9 and the buf_2 leaves of the third attempt
(commit 3369056, ``LOWPOWER_ATTEMPT=more_gates``) were read by a second reviewer before they went into the level.
The reviewer checked every new enable against every load condition of its registers (reset, scan shift, the rewrite
path, a lookup held in the skid, a FIFO push with bypass, full and pop in one cycle, a cancel with a completion in
the same cycle), ran the copy's CI bench subset (190 of 190), compared the workload's register activity of the plan
and of the attempt bit by bit, and timed the attempt's routed layout. One serious and three minor faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The attempt's routed layout missed setup by 0.028 ns at slow, from ``u_ingress.d_tag_q[5]`` to
       ``u_ingress.found_entry_q[1]``: ``_30802_`` (nand4_1) stood 372 um from its load and drove 96 fF with a
       1.72 ns slew. The logic is unchanged, and the same pair had +1.805 ns on the first attempt's layout.
     - serious
     - Setup is repaired on the extracted wires in the finish stage (``finish_repair_setup``, lowpower/settings.tcl).
     - slack check of the level's whole run
   * - M2
     - The request valid port and the egress ready ports now reach clock gate enables, against the study's first
       plan, and the specification's table did not list the new gates. On the routed attempt these enables keep
       +2.741 ns (lkp_req_valid to ``u_skid_gate``), +2.349 ns (to ``u_stage1_gate``), +1.204 ns (fmt_ready to a
       word gate) and at least +1.418 ns (hit egress), with hold at fast at least +0.266 ns.
     - minor
     - The specification lists G6 to G9 with the ports that reach them, and the RTL comment gives no layout figure.
     - slack check of the level's whole run
   * - M3
     - The buf_2 leaves cost hold buffers: 1,423 against 991, and fast hold before the ECO fell from 0.071 to
       0.028 ns, about 0.15 mW back.
     - minor
     - Kept; skew 0.233 and 0.149 ns, insertion 2.244 ns, both clock groups at least 40 ps inside their windows,
       clock slew at the registers at most 0.110 ns at typical against 0.15 ns.
     - clock schedule, hold share and insertion checks of the whole run
   * - M4
     - The attempt's patch and settings applied only with ``LOWPOWER_ATTEMPT``, so CI and the level's sign-off
       built without them.
     - minor
     - Folded into ``lowpower/rtl.patch`` and ``lowpower/settings.tcl`` (commit ee7e382).
     - the CI lane of the level
