Causes of the random run's failures (release 1.3)
=================================================

The seed regression (``runs/seed_regression.rst``) found the random run failing on 34 of 300 seeds of the block and
35 of the release 1.2 copy, in seven kinds by their first message. We traced each kind on the release 1.2 copy to
the first cycle in which the design and the bench's reference model part, with prints added to a scratch copy of
the RTL and of the model (prints in the RTL do not change the random stream). Every kind is a fault of the model or
of a check of the bench. The RTL follows the specification in each, so release 1.3 changes no RTL and no layout,
and its correction is one patch after those of release 1.2 (``eco/reference.patch``).

Seeds below are given in two forms. "Bench seed N" is ``+seed=N`` with the simulator's seed 1, the form of the
first report. "Seed N" is the regression's form, where both seeds are N.

Kinds and causes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 10 30

   * - Kind
     - Symptom and seeds before
     - First divergence
     - Side
     - Fix and directed case
   * - A
     - A status-3 entry holds band_member 1 where the model expects 0. Bench seeds 7, 13, 22, 41, 65, 88, 91, 111,
       124, 132, 134, 143, 158, 187 (14 of 200); 14 of 300 seeds in the regression.
     - Bench seed 7, index 4: a good copy was accumulated at 2047. A re-read that is not a member (``cur_member``
       0, ``already`` 1, not deferred) ends with a CRC error; in L+2 (6519) ingress builds band_member 1, and the
       directory is written with 0x0000020001c7 in 6520. The model writes band_member 0 from the write table.
       Every A seed is this case, with CRC, short and long errors. No bad member was among them.
     - model
     - The model writes the bit as for a good sector that is not a member. Run ``reread_error``.
   * - B
     - An entry holds another slot than the model expects. Bench seeds 57, 195; seeds 105, 218, 296.
     - Bench seed 57: member 0311 ends with a length error at 9231 and its slot 0 turns CANCEL. The design ends
       the cancel pass in 9752 and slot 0 is FREE from 9753. The model held it CANCEL until 9783 (update + 512 +
       a 40-cycle allowance), so at the start in 9778 the design took slot 0 and the model evicted 0302 from slot
       3. The slot numbers differ from then on.
     - model
     - Cancel end worked out from the specification's cycle rules (below). Run ``cancel_victim``.
   * - C
     - A lookup answers hit where the model expects miss; the model then names another lookup's hit data. Bench
       seeds 11, 177, 194; 10 of 300 seeds.
     - The same late release of a cancel slot as B: in bench seed 11 the design freed slot 2 in 3087 and the model
       in 3114, the next start kept a copy that the model had evicted, and a later lookup of it hit. The hit data
       belonged to the tag looked up (lookup id 7 was tag 0319); the model had queued the next expected hit.
     - model
     - As B. ``cancel_victim`` reproduces the wrong hit expectation.
   * - D
     - ``dec_ready`` low with no stall of the specification pending. Bench seeds 99, 117; seed 90.
     - Bench seed 99: switching member 0312 into the empty band has 469 beats with 39 decoder gaps (L = 835). The
       pass writes the zero words 469 to 511 until 881, ends in 886, the cancel runs from 887 and ends in 1364, and
       the re-read of 0312 starts in 1365 with ``dec_ready`` low from 841. The model counted the pass from the
       member's first beat (328 + 523 = 851) and allowed the stall until 1364.
     - model and stall check
     - As B. Run ``short_switch``.
   * - E
     - IRQ_PENDING holds crc_error, length_error or other_track_dropped where the model has it clear. Seeds 74,
       140, 152, 203, 286.
     - Seed 74: the core carried out a write of 0x27 to IRQ_PENDING in 12092, and an other_track_dropped event set
       bit 5 again in 12104, before the transfer completed in 12103 on the pclk side. The model applied the clear
       at completion, after the event.
     - model
     - The clear applies from the core's access cycle. Run ``irq_clear_race``.
   * - F
     - BAND_CURRENT reads 0 early in the run. Seed 48 (and 222 of the 2.1 copy).
     - Seed 48: the core read BAND_CURRENT in 960, the band switch came in 966, the transfer completed in 970. The
       model gave the value at completion.
     - bench
     - A read returns the value of the core's access cycle. Run ``band_read_race``.
   * - G
     - A lookup answers failed where the model expects pending. Seed 99.
     - The same short switching member as D: the model released the waiting re-read before the design started it.
     - model
     - As B and D; ``short_switch`` also fails on it.

Decisions against the specification
-----------------------------------

* A. The specification disagreed with itself: the field's definition of band_member ("or had been already") gives
  1, the write table gave 0 for a CRC or length error. We decided from the requirements: each good sector of the
  band enters P and Q exactly once. After the bad re-read P and Q still hold the earlier good copy once, and the
  accumulated bit stays set, so the entry must say 1. With 0, firmware that keeps the band's membership from the
  directory would read the sector again for nothing, and if the re-reads kept failing it would take P and Q as not
  covering the sector and rebuild another sector of the band with a term missing, which gives wrong data. With 1,
  firmware knows that P and Q cover the sector and can rebuild it from them. A member that itself ends bad is
  removed by the cancel pass and records 0 in both readings. The write table (specification, section Directory
  entry) and the interface specification (section Re-read of a cached sector) now say so.
* B, C, D and G. The RTL frees the cancel slot and starts the waiting member when the pass ends (specification,
  sections Parity engine, Stalls and Slot control). The specification gave no cycle for the end ("up to about 520
  cycles") and, in section Parity engine, had the pass wait for "any snapshot pass" where section Stalls says any
  pass. The design waits for any pass, also the zero words behind a short switching member, and the pass's cycles
  follow from the pipeline: start in u+1 after the update u, not before four cycles after the member's last word
  was given to the parity engine nor before the cycle after a pass ends, and end eight cycles after the start plus
  one cycle a word. The specification now states these cycles, and the model computes them. In the project's own
  builds the bench also reads ``u_parity.cancel_done`` and fails a cancel that ends in any other cycle. Over seeds
  1 to 200 all 442 cancel passes of the 1.2 copy ended in the computed cycle.
* E and F. The core carries out an APB access in one cycle w, two or three clk_core cycles after the bridge's
  request register rises (specification, section APB bridge), about ten cycles before the transfer completes. An
  event in w or later leaves its bit set against a write of 1 (interface specification, section Register port), and
  a read returns the value of w. The model took both at completion. The interface specification now names the
  cycle. In the project's own builds the bench takes w from ``u_apb_bridge.reg_request_q`` and holds both rules to
  it exactly. In sign-off's build it allows the two candidate cycles that the port timing gives, and for the first
  transfer after a pclk or core reset, whose start the ports do not show, the cycles up to completion. With w exact,
  four interrupt sources (band_switched, member_deferred, other_track_dropped, format_done) were stamped one cycle
  early in the model; each takes effect at the end of its deciding cycle (specification, sections Ingress and Hit
  and format egress), so the model now counts them from the next cycle, as the design sets them.

Alternatives not taken
----------------------

Two other corrections of B and C were written and set aside. One marked the slot numbering and the evicted copy as
uncertain after any start inside the model's window for the cancel end, which stopped the comparison of the slot
field for the rest of such a run (12 of 200 seeds). The other kept both outcomes of such a start and followed the one
that a later lookup showed. Both pass the regression, but both accept a design whose cancel pass ends anywhere in the
window. The cancel cycle worked out from the specification fails such a design, so it was taken. The first draft of
E and F accepted any value and any event of the whole transfer; the design review showed that an RTL mutant that
loses events after a clear passed it (design review, R1), and the check was narrowed as above.

Consequences
------------

* The buffer manager never received another tag's data in any of these runs: every hit that the design sent was
  compared word for word with the copy of the tag looked up once the model followed the design's slot choice.
* The decoder interface is unchanged. Behind a short switching member the next member waits for the zero words and
  the cancel pass, about 530 cycles from the member's last beat. The sustained rate of 512 cycles per sector is
  unaffected (workload run: 512.00 for ingress, hit and format before and after).
* Firmware reads band_member 1 on a status-3 entry whose index is in P and Q, and must not read an IRQ_PENDING bit
  cleared in the same transfer as an event that arrived during it as lost.

Release 2.1 copy
----------------

The copy of release 2.1 fails on 27 of 300 seeds at 7.50 ns, in kinds A, B, C, D and F, and none in E. Its model is
that of release 1.2 and its ingress builds band_member in the same way, so A is the same model fault. With the
corrected model its cancel passes end one cycle (65 of 442 over bench seeds 1 to 200) or two cycles (377) after the
computed cycle, because ``words_in_flight`` covers the fourth accumulate stage that release 2.1 added (specification,
section Speed grade), so the exact check fails there. The copy of release 2.1 with ``eco/reference.patch`` applied
(``make regress`` with CORE_PERIOD_NS=7.5, at commit 34176e8) passed 341 of its 800 runs: 435 failures are a cancel
pass that has not ended in the computed cycle, and the 24 runs of band_read_race fail because the grade's register
read takes its value one cycle later (specification, section Speed grade, control registers). The next release of
the derivative needs the grade's cancel and register-read cycles in the specification and the model. We did not
build the corrected bench into the 2.0 or 2.1 levels.

What was not done
-----------------

* The kinds were traced on the 1.2 copy. On the block (``rtl/``) the same seeds fail with the same messages, and we
  did not trace them again.
* The corrections change the specification's text on the cancel pass and the APB access cycle, not a rule that the
  protocol models hold. ``make model`` at commit a1a74a6 ran both again: no error found in either (the lookup
  pipeline's 3,894,476 states in 197 s).
