diff -ruN a/model/reference_model.sv b/model/reference_model.sv
--- a/model/reference_model.sv
+++ b/model/reference_model.sv
@@ -21,6 +21,12 @@
   localparam int PASS_LATENCY = 8;      // word 511 given in L+3, snapshot write in L+7, pass end in L+8
   localparam int PASS_SLACK = 40;
 
+  // Cancel pass (specification, sections Parity engine and Hit and format egress). It starts once its update has
+  // been presented, no word is left in the accumulate pipeline and any pass has ended. It reads one word a cycle,
+  // and each word returns three cycles after its read and is written three cycles after that.
+  localparam int ENGINE_DRAIN = 4;      // no word in flight from four cycles after the last one is given
+  localparam int CANCEL_LATENCY = 8;    // start to end, on top of one cycle a word
+
   // LOOKUP OUTCOMES
   localparam logic [1:0] OUTCOME_HIT = 2'd0;
   localparam logic [1:0] OUTCOME_MISS = 2'd1;
@@ -266,6 +272,7 @@
     bit notice;
     int first_cycle;
     int last_cycle;
+    int word_511_cycle;   // beat 511 accepted
     int beats;
     logic [31:0] residue;
     sector_image image;
@@ -320,6 +327,7 @@
       residue = 32'hFFFFFFFF;
       start_cycle = -1;
       last_cycle = -1;
+      word_511_cycle = -1;
       for (int position = 0; position < 3; position++) begin
         candidate[position] = -1;
         candidate_next[position] = -1;
@@ -485,6 +493,11 @@
     logic [63:0] parity_q [SECTOR_WORDS];
     int parity_idle_cycle;
     int parity_idle_latest;
+    int pass_end_cycle;
+    int cancel_end_cycle;
+    int cancel_slot;
+    bit cancel_end_reported;
+    bit cancel_end_visible;   // the bench reports the design's cycle of each cancel end
     bit cancel_active;
     bit snapshot_active;
     bit flush_active;
@@ -523,6 +536,10 @@
     // registers
     logic [31:0] irq_pending;
     logic [31:0] irq_enable;
+    logic [7:0] irq_unknown;       // set or cleared in the design, taken from the next settled read
+    int irq_event_cycle [8];
+    int irq_write_first;           // candidate cycles of an open IRQ_PENDING write, or -1
+    int irq_write_last;
     logic [15:0] count_good;
     logic [15:0] count_crc;
     logic [15:0] count_length;
@@ -574,6 +591,7 @@
       start_waits = 0;
       skip_hit = 0;
       skip_format = 0;
+      cancel_end_visible = 0;
       clear_core();
       for (int word = 0; word < SECTOR_WORDS; word++) begin
         parity_p[word] = 64'd0;
@@ -613,6 +631,10 @@
       next_last = 8'd0;
       parity_idle_cycle = -1000;
       parity_idle_latest = -1000;
+      pass_end_cycle = -1000;
+      cancel_end_cycle = -1000;
+      cancel_slot = -1;
+      cancel_end_reported = 0;
       cancel_active = 0;
       snapshot_active = 0;
       flush_active = 0;
@@ -652,6 +674,12 @@
       apb_dir_window_end = -1000;
       irq_pending = 32'd0;
       irq_enable = 32'd0;
+      irq_unknown = 8'd0;
+      irq_write_first = -1;
+      irq_write_last = -1;
+      foreach (irq_event_cycle[source]) begin
+        irq_event_cycle[source] = -1000;
+      end
       count_good = 16'd0;
       count_crc = 16'd0;
       count_length = 16'd0;
@@ -682,7 +710,7 @@
     function void core_ready(int now);
       in_reset = 0;
       cycle = now;
-      irq_pending[IRQ_INIT_DONE] = 1'b1;
+      irq_event(IRQ_INIT_DONE);
     endfunction
 
     // HELPERS
@@ -891,6 +919,9 @@
         sector.image.words[sector.beats] = data;
         sector.residue = crc32_word(sector.residue, data, 8);
       end
+      if (sector.beats == SECTOR_WORDS - 1) begin
+        sector.word_511_cycle = now;
+      end
       sector.beats++;
       if (last || sector.notice) begin
         sector.ended = 1;
@@ -957,7 +988,7 @@
         sector.started = 1;
         sector.start_cycle = now;
         count_other++;
-        irq_pending[IRQ_OTHER_TRACK] = 1'b1;
+        irq_event(IRQ_OTHER_TRACK, 1);
         return 1;
       end
 
@@ -1090,7 +1121,7 @@
       if (sector.deferred) begin
         count_deferred++;
         deferred_total++;
-        irq_pending[IRQ_MEMBER_DEFERRED] = 1'b1;
+        irq_event(IRQ_MEMBER_DEFERRED, 1);
       end
       sector.coefficient = (sector.member || sector.switch_band) ? int'(index) - int'(band_first) : 0;
       sector.started = 1;
@@ -1150,18 +1181,62 @@
         parity_p[word] = 64'd0;
         parity_q[word] = 64'd0;
       end
-      irq_pending[IRQ_BAND_SWITCHED] = 1'b1;
+      irq_event(IRQ_BAND_SWITCHED, 1);
       switch_total++;
       // the pass runs in lockstep with the member and ends a few cycles after word 511
       parity_idle_cycle = sector.first_cycle + SECTOR_WORDS + PASS_LATENCY - 3;
       parity_idle_latest = sector.first_cycle + SECTOR_WORDS + PASS_LATENCY + 3;
     endfunction
 
+    // The design's cancel end, from the project's own builds.
+    function void cancel_ended(int now);
+      cycle = now;
+      if (!cancel_active || cancel_end_reported) begin
+        fail($sformatf("cancel pass ended in %0d with none running", now));
+        return;
+      end
+      cancel_end_reported = 1;
+      if (now != cancel_end_cycle) begin
+        fail($sformatf("cancel pass ended in %0d, expected %0d", now, cancel_end_cycle));
+      end
+      parity_idle_cycle = now + 1;
+      foreach (events[position]) begin
+        if (events[position].kind == EVENT_SLOT_RELEASE && events[position].slot == cancel_slot) begin
+          events[position].cycle = now;
+        end
+      end
+    endfunction
+
     // SECTOR END
+    // Cycle in which the sector's last accumulated word is given to the parity engine, one after the decision
+    // register (specification, section Ingress).
+    function int engine_last_word(ingress_sector sector);
+      int accepted;
+      int last_word;
+      accepted = (sector.beats > SECTOR_WORDS) ? sector.word_511_cycle : sector.last_cycle;
+      last_word = (sector.beats > SECTOR_WORDS) ? SECTOR_WORDS : sector.beats;
+      return (accepted + UPDATE_DELAY > sector.start_cycle + last_word) ? accepted + UPDATE_DELAY
+                                                                        : sector.start_cycle + last_word;
+    endfunction
+
+    // The pass of a switching member ends after its word 511. Behind a short member the pass generates the missing
+    // words, one a cycle, so decoder gaps inside the member move the end (specification, sections Parity engine and
+    // Stalls).
+    function void pass_end_after_member(ingress_sector sector);
+      int zero_words;
+      zero_words = (sector.beats < SECTOR_WORDS) ? SECTOR_WORDS - sector.beats : 0;
+      pass_end_cycle = engine_last_word(sector) + zero_words + PASS_LATENCY - UPDATE_DELAY;
+      if (pass_end_cycle + UPDATE_DELAY > parity_idle_latest) begin
+        parity_idle_cycle = pass_end_cycle - UPDATE_DELAY;
+        parity_idle_latest = pass_end_cycle + UPDATE_DELAY;
+      end
+    endfunction
+
     function void finish_sector(ingress_sector sector, int now);
       logic [7:0] index;
       logic [7:0] coefficient;
       int words;
+      int cancel_start;
       index = sector.tag[7:0];
       last_finish_cycle = now;
       if (sector.dropped) begin
@@ -1174,7 +1249,7 @@
           if (find_entry(sector.tag) != null) begin
             remove_entry(find_entry(sector.tag));
           end
-          irq_pending[IRQ_FAILED_NOTICE] = 1'b1;
+          irq_event(IRQ_FAILED_NOTICE);
         end
         remove_unfinished(sector);
         return;
@@ -1206,10 +1281,7 @@
         end
         if (sector.switch_band) begin
           pass_full_member = 1;
-          if (now + PASS_LATENCY > parity_idle_latest) begin
-            parity_idle_cycle = now + PASS_LATENCY - 6;
-            parity_idle_latest = now + PASS_LATENCY;
-          end
+          pass_end_after_member(sector);
         end
         if (uncertain_tags.exists(int'(sector.tag))) begin
           uncertain_tags.delete(int'(sector.tag));
@@ -1225,10 +1297,24 @@
           cancel_total++;
           words = (sector.beats > SECTOR_WORDS) ? SECTOR_WORDS : sector.beats;
           pass_full_member = 0;
-          // the cancel pass starts once the accumulate pipeline and any snapshot pass are empty
-          parity_idle_cycle = ((now > parity_idle_cycle) ? now : parity_idle_cycle) + words;
-          parity_idle_latest = ((now > parity_idle_latest) ? now : parity_idle_latest) + words + PASS_SLACK;
-          schedule(parity_idle_latest, EVENT_SLOT_RELEASE, sector, sector.slot);
+          if (sector.switch_band) begin
+            pass_end_after_member(sector);
+          end
+          cancel_start = now + 1;
+          if (cancel_start < engine_last_word(sector) + ENGINE_DRAIN) begin
+            cancel_start = engine_last_word(sector) + ENGINE_DRAIN;
+          end
+          if (cancel_start <= pass_end_cycle) begin
+            cancel_start = pass_end_cycle + 1;
+          end
+          // The slot is freed and a waiting member starts one cycle after the end. Where the bench reports the end,
+          // both wait for it.
+          cancel_end_cycle = cancel_start + words + CANCEL_LATENCY;
+          cancel_slot = sector.slot;
+          cancel_end_reported = 0;
+          parity_idle_cycle = cancel_end_cycle + 1;
+          parity_idle_latest = cancel_end_cycle + 1;
+          schedule(cancel_end_cycle, EVENT_SLOT_RELEASE, sector, sector.slot);
           cancel_active = 1;
         end else begin
           slots[sector.slot].state = SLOT_FREE;
@@ -1237,14 +1323,16 @@
         if (uncertain_tags.exists(int'(sector.tag))) begin
           uncertain_tags.delete(int'(sector.tag));
         end
-        write_directory_update(index, make_entry(1, ENTRY_CRC_ERROR, 0, 0, 0, sector.tag[15:8],
-                                                 sector.beats != SECTOR_WORDS, sector.beats), now);
+        // A bad copy of a sector that an earlier good copy put into P and Q is still a member (specification,
+        // section Directory entry, field band_member). A bad member itself is cancelled and is not.
+        write_directory_update(index, make_entry(1, ENTRY_CRC_ERROR, 0, 0, sector.already_accumulated,
+                                                 sector.tag[15:8], sector.beats != SECTOR_WORDS, sector.beats), now);
         if (sector.beats != SECTOR_WORDS) begin
           count_length++;
-          irq_pending[IRQ_LENGTH_ERROR] = 1'b1;
+          irq_event(IRQ_LENGTH_ERROR);
         end else begin
           count_crc++;
-          irq_pending[IRQ_CRC_ERROR] = 1'b1;
+          irq_event(IRQ_CRC_ERROR);
         end
       end
       if (sector.entry != null) begin
@@ -1925,7 +2013,7 @@
         end else begin
           schedule(now + UNPIN_DELAY, EVENT_SLOT_RELEASE, null, record.slot);
         end
-        irq_pending[IRQ_FORMAT_DONE] = 1'b1;
+        irq_event(IRQ_FORMAT_DONE, 1);
         pass_check();
       end
     endfunction
@@ -2056,6 +2144,9 @@
         end
         EVENT_SLOT_RELEASE: begin
           if (slots[item.slot].state == SLOT_CANCEL) begin
+            if (cancel_end_visible && !cancel_end_reported) begin
+              fail($sformatf("cancel pass of slot %0d not ended by %0d", item.slot, now));
+            end
             cancel_active = 0;
           end
           slots[item.slot].state = SLOT_FREE;
@@ -2207,7 +2298,7 @@
           hit_disable = data[0];
           control_change = null;
         end
-        REG_IRQ_PENDING: irq_pending = irq_pending & ~data;
+        REG_IRQ_PENDING: irq_write_done(data[7:0]);
         REG_IRQ_ENABLE: irq_enable = data & 32'h000000FF;
         default: begin
         end
@@ -2360,6 +2451,7 @@
         REG_DIR_MASK_HIGH: value = {16'd0, dir_mask[47:32]};
         REG_IRQ_PENDING: begin
           value = irq_pending;
+          mask[7:0] = ~irq_unknown;
           if (!settled) begin
             mask = 32'hFFFFFF00;
           end
@@ -2400,10 +2492,74 @@
       return mask;
     endfunction
 
+    // INTERRUPT EVENTS AND CLEARS
+    // The core carries out an APB write in one cycle, two or three clk_core cycles after the bridge's request
+    // register rises (specification, section APB bridge). The write clears a bit whose last event came before that
+    // cycle, and an event in that cycle or later leaves the bit set (interface specification, section Register
+    // port). The bench gives the two candidate cycles, and in the project's own builds the cycle itself. Only an
+    // event in the first of two candidates leaves the bit open, and the next settled read of IRQ_PENDING decides it.
+    // A start decision takes effect at the end of its cycle (specification, section Ingress), and so does the
+    // transfer of a formatter's last word, so these events reach IRQ_PENDING one cycle after the model sees them.
+    function void irq_event(int source, int delay = 0);
+      irq_pending[source] = 1'b1;
+      irq_event_cycle[source] = cycle + delay;
+      irq_unknown[source] = 1'b0;
+    endfunction
+
+    function void irq_write_begin(int first, int last);
+      irq_write_first = first;
+      irq_write_last = last;
+    endfunction
+
+    function void irq_write_cycle(int now);
+      if (irq_write_first < 0) begin
+        return;
+      end
+      if (now < irq_write_first || now > irq_write_last) begin
+        fail($sformatf("IRQ_PENDING write carried out in %0d, expected in %0d or %0d", now, irq_write_first,
+                       irq_write_last));
+      end
+      irq_write_first = now;
+      irq_write_last = now;
+    endfunction
+
+    function void irq_write_done(logic [7:0] clear);
+      for (int source = 0; source < 8; source++) begin
+        if (clear[source]) begin
+          if (irq_write_first < 0 || irq_event_cycle[source] < irq_write_first) begin
+            irq_pending[source] = 1'b0;
+            irq_unknown[source] = 1'b0;
+          end else if (irq_event_cycle[source] < irq_write_last) begin
+            irq_unknown[source] = 1'b1;
+          end
+        end
+      end
+      irq_write_first = -1;
+      irq_write_last = -1;
+    endfunction
+
+    // A write that a pclk reset abandoned may or may not have been carried out, and leaves the model as before.
+    function void irq_write_abandoned();
+      irq_write_first = -1;
+      irq_write_last = -1;
+    endfunction
+
+    function void irq_readback(logic [31:0] value, int now);
+      if (irq_unknown != 8'd0 && irq_write_first < 0 && quiet(now, 16)) begin
+        irq_pending[7:0] = (irq_pending[7:0] & ~irq_unknown) | (value[7:0] & irq_unknown);
+        irq_unknown = 8'd0;
+      end
+    endfunction
+
     function logic irq_expected();
       return |(irq_pending & irq_enable);
     endfunction
 
+    // apb_irq can be predicted unless it hangs on a bit that the design may have cleared
+    function bit irq_certain();
+      return |(irq_pending[7:0] & irq_enable[7:0] & ~irq_unknown) || (irq_unknown & irq_enable[7:0]) == 8'd0;
+    endfunction
+
     // STATE FOR THE BENCH
     function bit drained();
       return receiving == null && waiting.size() == 0 && unfinished.size() == 0 && stage0.size() == 0
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,9 +3,9 @@
 
 The testbench ``sector_cache_tb`` drives ``sector_cache`` only at its ports, as one instance named ``dut``, and
 checks every output against the reference model in ``model/reference_model.sv``. It is written from the
-specification and the interface specification. Only the register checks of the synchronizers and of the CONTROL
-write cycle look inside the design, and only in the project's own builds (sections Synchronizer checks and Hit
-disable).
+specification and the interface specification. Only the register checks of the synchronizers, the cycle of a
+register access and the end of a cancel pass look inside the design, and only in the project's own builds (sections
+Synchronizer checks, Hit disable, Register access cycle and Cancel pass).
 
 Structure
 ---------
@@ -29,7 +29,9 @@
 * the two places of the format queue that a snapshot or flush pass reserves, and a rewrite or flush that waits for
   an unreserved place,
 * registers, counters and interrupt sources,
-* CONTROL.hit_disable as each lookup's directory read takes it, around a write bounded by its APB transfer.
+* CONTROL.hit_disable as each lookup's directory read takes it, around a write bounded by its APB transfer,
+* register reads and IRQ_PENDING clears in the cycle in which the core carries them out (section Register access
+  cycle).
 
 Hit data, formatter data and responses are compared word for word as they leave. Where the interface specification
 leaves an order free (a lookup held by APB's guaranteed slot, a window move during its own APB transfer, the end of a
@@ -44,7 +46,8 @@
   order has been settled first,
 * that a response whose directory read was not held leaves in r+2 when the response buffer is empty, and that an
   uncontended hit has its first word in cycle 7,
-* that ``apb_irq`` equals the OR of pending and enabled sources once they have been stable for eight cycles,
+* that ``apb_irq`` equals the OR of pending and enabled sources once they have been stable for eight cycles, unless
+  it depends on an IRQ_PENDING bit that is still open,
 * the APB wait limits (16 pclk cycles, 24 for a directory access) and the bound of 264 cycles from the release of
   ``rst_core_n`` to ready.
 
@@ -126,6 +129,25 @@
        a core reset alone. A new sector that evicts the oldest of four copies while a lookup of that copy decides
        in s, with the bit clear and set, once where the lookup would hit and once where the copy's entry names
        another slot. About 21,000 cycles.
+   * - short_switch
+     - A switching member that ends at beat 300 after 100 cycles without a beat, each with a re-read of its tag
+       straight behind it: first into the empty band after reset, then with a snapshot of that band and a lookup of
+       the tag in every cycle until the re-read runs again. Then a flush.
+   * - reread_error
+     - A good member, then re-reads of it that end with a CRC error, at beat 300 and at beat 514, each entry read
+       back. A member whose first copy ends with a CRC error and is cancelled, then its good re-read. BAND_NEXT is
+       set to another band and WINDOW is written with the same track, which closes the band, and the first index
+       is read again, once good and once with a CRC error, each entry read back. ACCUMULATED and a flush.
+   * - cancel_victim
+     - Three sectors outside the band and a member that ends with a CRC error fill the four slots. The next sector
+       starts with its a+1 at each of the five cycles from two before to two after the first cycle in which the
+       member's slot is FREE, which is the cycle after the computed end of its cancel pass. Each point starts from a
+       core reset and ends with lookups of the oldest copy and of the new sector and both entries read back.
+   * - irq_clear_race
+     - A write of 1 to IRQ_PENDING.other_track_dropped started at 20 offsets around the event of a dropped sector,
+       each followed by a settled read of IRQ_PENDING.
+   * - band_read_race
+     - BAND_CURRENT read at 20 offsets around a band switch, each followed by a settled read.
 
 Named checks
 ------------
@@ -274,6 +296,29 @@
      - control
      - the same outcomes with the oldest copy's entry naming another slot, except that the lookup deciding in s
        misses with the bit clear too
+   * - ``short_switch_cancel``
+     - short_switch
+     - each re-read waits at least 500 cycles for the zeros and the cancel pass behind its short switching member,
+       the lookups of the second answer failed in at least 400 cycles and then pending, never miss or hit, and the
+       switch and the flush send P and Q that the model expects
+   * - ``reread_error band_member``
+     - reread_error
+     - one cancel pass, the entry of the good member's index keeps band_member 1 with status 3 after each bad
+       re-read, the cancelled member's entry turns to 1 with its good re-read, and after the move to the same track
+       the index records band_member 1 with status 0 for its good re-read and with status 3 for its bad one. Both
+       bits of ACCUMULATED are set, and the flush sends P and Q that the model expects
+   * - ``cancel_victim free_cycle``
+     - cancel_victim
+     - at every point the new sector hits. With a+1 in the FREE cycle or later the oldest copy still hits and the
+       new sector's entry names another slot than the oldest copy's. With a+1 before it the oldest copy misses and
+       both entries name the same slot
+   * - ``irq_clear_race event_kept``
+     - irq_clear_race
+     - the bit is cleared at some offsets and kept at others where the event came before the transfer completed
+   * - ``band_read_race switch_in_transfer``
+     - band_read_race
+     - some reads return the new band and others the old one although the switch came before the transfer
+       completed
 
 Figures
 -------
@@ -426,6 +471,29 @@
        0010)`` and, with the entry trials alone, ``lookup id 1 tag 0667 (request 2672, read 2673): status 2,
        expected 1 (allowed 0010)``
 
+Register access cycle
+---------------------
+
+The core carries out a register read or write in one cycle w, and a read returns the value of that cycle. A write
+of 1 to IRQ_PENDING clears a bit whose last event came before w, and an event in w or later leaves it set (interface
+specification, section Register port). The model holds both rules to w exactly.
+
+At the ports w follows from the APB bridge (specification, section APB bridge). ``request_q`` rises at the first
+pclk edge of the access phase. The first clk_core edge after it samples the request, and the core takes it two or
+three cycles after that edge and carries it out in the next cycle. The APB agent gives the model these two cycles,
+which for a last clk_core edge e before the access edge are e+4 and e+5. A read must match the model in one of them,
+and a clear leaves a bit open only for an event in e+4, until the next settled read of IRQ_PENDING decides it.
+After a pclk or core reset the first transfer may be taken later, because the bridge first waits for the
+acknowledge or the request line to be seen low. That transfer is open from e+4 to its completion.
+
+In the project's own builds the bench finds w itself, as the cycle in which ``u_apb_bridge.reg_request_q`` is 1, and
+fails an access outside the two cycles. The RTL takes every access in e+4.
+
+The model counts an event from the cycle in which it reaches IRQ_PENDING. A band switch, a deferral and an
+other-track drop are decided in a+2 and a formatter transfer ends with its last word, and each takes effect at the
+end of that cycle (specification, sections Ingress and Hit and format egress), so each reaches IRQ_PENDING one cycle
+later.
+
 Synchronizer checks
 -------------------
 
@@ -541,3 +609,21 @@
 simulated.
 
 ``scan_clk`` now toggles in the resets run, so ``design.json`` gives it the period of 40 ns that the run applies.
+
+Cancel pass
+-----------
+
+The end of a cancel pass does not show at the ports, but it frees the member's slot and lets a waiting member
+start, so the model needs its cycle. It counts the end from the cycle rules of the specification (sections Ingress,
+Parity engine, and Hit and format egress). The pass starts in the cycle after the bad member's update, but not
+before four cycles after its last word was given to the parity engine or one cycle after any pass has ended. It
+ends eight cycles after its start plus one cycle a word. Behind a short switching member the pass first generates
+the missing words, one a cycle after the last beat, so gaps on the decoder inside the member move the end.
+
+In the project's own builds the bench also reads ``u_parity.cancel_done`` and fails a cancel that ends in any other
+cycle than the computed one. Over seeds 1 to 200 of the random run, all 442 cancel passes of the release 1.2 copy
+ended in the computed cycle. The earlier model counted the pass behind a switching member from the member's first
+beat and freed a cancel slot up to 40 cycles late. On that model the run ``short_switch`` fails with ``dec_ready low
+in cycle 1175 with no stall of the specification pending`` and with lookups expected pending before the re-read had
+started, and ``cancel_victim`` fails with a hit where the model expected a miss. In sign-off's build, which has only the
+computed end, ``cancel_victim`` fails on an RTL that frees the slot one cycle late.
diff -ruN a/tb/sector_cache_runs.svh b/tb/sector_cache_runs.svh
--- a/tb/sector_cache_runs.svh
+++ b/tb/sector_cache_runs.svh
@@ -2277,3 +2277,326 @@
     victim_trial(1'b1, 1'b1, next_index, set_clean);
     report_check("control_victim_entry", errors_before, clear_clean && set_clean);
   endtask
+
+  // SHORT SWITCHING MEMBER
+  // The pass of a switching member that ends short writes zeros up to word 511 behind its last beat, and the cancel
+  // pass starts only after them. A gap of 100 cycles inside the member moves both later while its first beat stays
+  // where it was. The re-read straight behind is a plain member and waits with dec_ready low for the cancel pass.
+  task automatic short_switch_trial(logic [15:0] tag, bit probe, output int stall_cycles, output int failed_answers,
+                                    output int pending_answers, output int other_answers);
+    int first_lookup;
+    int stalls_before;
+    int phase;
+    logic [1:0] status;
+    decoder_item member;
+    decoder_item reread;
+    stalls_before = decoder_stall_cycles;
+    member = send(tag, DECODE_GOOD, 300);
+    reread = send(tag);
+
+    // no beat for 100 cycles after beat 100
+    while (decoder_current != member || decoder_beat_index < 100) begin
+      run_cycles(1);
+    end
+    decoder_gap_percent = 100;
+    run_cycles(100);
+    decoder_gap_percent = 0;
+
+    // with the probe, a lookup of the tag in every cycle from the last beat until the re-read runs again
+    wait_decoder(member);
+    first_lookup = lookup_log.size();
+    lookup_tags.delete();
+    lookup_tags.push_back(tag);
+    lookup_every_cycle = probe;
+    while (decoder_current != reread || decoder_beat_index < 40) begin
+      run_cycles(1);
+    end
+    lookup_every_cycle = 1'b0;
+    wait_drained();
+    stall_cycles = decoder_stall_cycles - stalls_before;
+
+    // pending while the member ends, failed while the re-read waits, pending once it has started
+    phase = 0;
+    failed_answers = 0;
+    pending_answers = 0;
+    other_answers = 0;
+    for (int position = first_lookup; position < lookup_log.size(); position++) begin
+      status = lookup_log[position].status;
+      if (phase == 0 && status == OUTCOME_FAILED || phase == 1 && status == OUTCOME_PENDING) begin
+        phase++;
+      end
+      if (phase == 1 && status == OUTCOME_FAILED) begin
+        failed_answers++;
+      end else if (phase == 2 && status == OUTCOME_PENDING) begin
+        pending_answers++;
+      end else if (phase != 0 || status != OUTCOME_PENDING) begin
+        other_answers++;
+      end
+    end
+    $display("BENCH short_switch: %h stalled %0d cycles, %0d lookups answered failed, then %0d pending, %0d other",
+             tag, stall_cycles, failed_answers, pending_answers, other_answers);
+  endtask
+
+  task automatic run_short_switch();
+    int errors_before;
+    int stall_cycles;
+    int failed_answers;
+    int pending_answers;
+    int other_answers;
+    bit clean;
+    set_window(8'd6);
+    errors_before = total_errors();
+
+    // into the empty band after reset, written directly
+    set_band(8'd20, 8'd30);
+    short_switch_trial({8'd6, 8'd22}, 1'b0, stall_cycles, failed_answers, pending_answers, other_answers);
+    dir_check(8'd22);
+    clean = stall_cycles >= 500;
+
+    // with a snapshot of that band, and lookups
+    set_band(8'd40, 8'd50);
+    short_switch_trial({8'd6, 8'd42}, 1'b1, stall_cycles, failed_answers, pending_answers, other_answers);
+    dir_check(8'd42);
+    if (stall_cycles < 500 || failed_answers < 400 || pending_answers == 0 || other_answers != 0) begin
+      clean = 1'b0;
+    end
+
+    flush_and_wait();
+    apb_check(REG_COUNT_LENGTH_ERRORS);
+    apb_check(REG_COUNT_SECTORS_GOOD);
+    report_check("short_switch_cancel", errors_before, clean && formats_received == 4);
+  endtask
+
+  // BAD RE-READS OF A MEMBER
+  // An index keeps its place in P and Q when a later copy ends bad, and only a bad member is cancelled. After a move
+  // to the same track the closed band still holds the index, so its re-reads record band_member 1 whether they end
+  // good or bad (interface specification, section Band closed by a window move).
+  task automatic run_reread_error();
+    int errors_before;
+    int cancels_before;
+    decoder_item item;
+    logic [31:0] accumulated;
+    logic [47:0] good_entry;
+    logic [47:0] bad_entry;
+    set_window(8'd6);
+    set_band(8'd10, 8'd20);
+    errors_before = total_errors();
+    cancels_before = model.cancel_total;
+
+    // a good member, then re-reads of it with a CRC error, a short and a long length
+    item = send({8'd6, 8'd10});
+    wait_drained();
+    item = send({8'd6, 8'd10}, DECODE_GOOD, 512, 1'b1);
+    wait_drained();
+    dir_check(8'd10);
+    item = send({8'd6, 8'd10}, DECODE_GOOD, 300);
+    wait_drained();
+    dir_check(8'd10);
+    item = send({8'd6, 8'd10}, DECODE_GOOD, 514);
+    wait_drained();
+    dir_check(8'd10);
+
+    // a member whose first copy ends bad, then its good re-read
+    item = send({8'd6, 8'd11}, DECODE_GOOD, 512, 1'b1);
+    wait_drained();
+    dir_check(8'd11);
+    item = send({8'd6, 8'd11});
+    wait_drained();
+    dir_check(8'd11);
+
+    // a move to the same track closes the band, then a good and a bad re-read of the accumulated index
+    // BAND_NEXT names another band first. Without it the move makes the closed band's indices the next band, and
+    // the good re-read would switch instead of meeting the closed band.
+    set_band(8'd30, 8'd40);
+    set_window(8'd6);
+    item = send({8'd6, 8'd10});
+    wait_drained();
+    dir_check(8'd10);
+    dir_read(8'd10, good_entry);
+    item = send({8'd6, 8'd10}, DECODE_GOOD, 512, 1'b1);
+    wait_drained();
+    dir_check(8'd10);
+    dir_read(8'd10, bad_entry);
+    $display("BENCH reread_error: entry 10 after the move %012h, after its bad re-read %012h", good_entry, bad_entry);
+
+    apb_check(REG_ACCUMULATED);
+    apb_read(REG_ACCUMULATED, accumulated);
+    flush_and_wait();
+    report_check("reread_error band_member", errors_before,
+                 model.cancel_total - cancels_before == 1 && model.directory[10][2:1] == ENTRY_CRC_ERROR
+                 && model.directory[10][6] && model.directory[11][6] && accumulated[11:10] == 2'b11
+                 && good_entry[2:1] == ENTRY_DECODED && good_entry[6] && bad_entry[2:1] == ENTRY_CRC_ERROR
+                 && bad_entry[6] && formats_received == 2);
+  endtask
+
+  // VICTIM AT THE END OF A CANCEL PASS
+  // Three slots hold sectors outside the band and a bad member takes the fourth. The next sector starts so that its
+  // a+1 falls from two cycles before to two cycles after the first cycle in which the cancelled slot is FREE, one
+  // after the model's computed end of the pass. From that cycle on it takes the freed slot and the oldest copy stays,
+  // before it the oldest copy is evicted (interface specification, section Sector start against a cancel pass).
+  // Every point starts from a core reset, so each sees the same slots.
+  localparam int CANCEL_VICTIM_REACH = 2;
+
+  task automatic cancel_victim_trial(int offset, output bit clean);
+    int cancels_before;
+    int limit;
+    int free_cycle;
+    bit expect_kept;
+    decoder_item item;
+    lookup_item oldest;
+    lookup_item newest;
+    logic [47:0] oldest_entry;
+    logic [47:0] newest_entry;
+    set_window(8'd7);
+    set_band(8'd10, 8'd20);
+
+    // fill
+    item = send({8'd7, 8'd100});
+    item = send({8'd7, 8'd101});
+    item = send({8'd7, 8'd102});
+    wait_drained();
+    cancels_before = model.cancel_total;
+    item = send({8'd7, 8'd10}, DECODE_GOOD, 512, 1'b1);
+    wait_decoder(item);
+
+    // the cancel pass is known once the member's update is in
+    limit = cycle + 100;
+    while (model.cancel_total == cancels_before && cycle < limit) begin
+      run_cycles(1);
+    end
+    free_cycle = model.cancel_end_cycle + 1;
+
+    // next sector with a+1 at the FREE cycle plus the offset
+    item = send({8'd7, 8'd103});
+    item.start_at = free_cycle + offset - 1;
+    wait_decoder(item);
+    oldest = lookup({8'd7, 8'd100});
+    wait_drained();
+    newest = lookup({8'd7, 8'd103});
+    wait_drained();
+    dir_check(8'd100);
+    dir_check(8'd103);
+    dir_read(8'd100, oldest_entry);
+    dir_read(8'd103, newest_entry);
+
+    // An evicted copy keeps its entry, which then names the new sector's slot.
+    expect_kept = offset >= 0;
+    clean = model.cancel_total == cancels_before + 1 && item.first_cycle + 1 == free_cycle + offset
+            && oldest.status == (expect_kept ? OUTCOME_HIT : OUTCOME_MISS) && newest.status == OUTCOME_HIT
+            && oldest_entry[3] && newest_entry[3] && (oldest_entry[5:4] != newest_entry[5:4]) == expect_kept;
+    $display("BENCH cancel_victim: FREE from %0d, a+1 in %0d (%0d), oldest copy %0s, expected %0s", free_cycle,
+             item.first_cycle + 1, offset, oldest.status == OUTCOME_HIT ? "kept" : "evicted",
+             expect_kept ? "kept" : "evicted");
+  endtask
+
+  task automatic run_cancel_victim();
+    int errors_before;
+    bit clean;
+    bit point_clean;
+    errors_before = total_errors();
+    clean = 1'b1;
+    for (int offset = -CANCEL_VICTIM_REACH; offset <= CANCEL_VICTIM_REACH; offset++) begin
+      if (offset != -CANCEL_VICTIM_REACH) begin
+        core_reset(6);
+        wait_core_ready();
+        run_cycles(2);
+        wait_drained();
+      end
+      cancel_victim_trial(offset, point_clean);
+      if (!point_clean) begin
+        bench_fail($sformatf("cancel_victim: point %0d against the FREE cycle", offset));
+        clean = 1'b0;
+      end
+    end
+    report_check("cancel_victim free_cycle", errors_before, clean);
+  endtask
+
+  // INTERRUPT CLEAR AGAINST AN EVENT
+  // A write of 1 to other_track_dropped meets the event of a dropped sector, which reaches IRQ_PENDING in its a+3.
+  // The sector is placed so that the event comes 10 cycles before to 9 cycles after the write's earlier candidate
+  // cycle, one cycle apart, so an event in that cycle or later, before the transfer completes, leaves the bit set.
+  localparam int IRQ_RACE_WAIT = 16;   // pclk cycles from the placement to the write
+
+  task automatic run_irq_clear_race();
+    int errors_before;
+    int write_cycle;
+    int done_cycle;
+    int kept = 0;
+    int cleared = 0;
+    int kept_late = 0;
+    decoder_item item;
+    logic [31:0] pending;
+    set_window(8'd7);
+    apb_write(REG_IRQ_ENABLE, 32'h00000020);
+    errors_before = total_errors();
+
+    for (int offset = 0; offset < 20; offset++) begin
+      wait_drained();
+      @(negedge pclk);
+      write_cycle = core_edge_before($realtime + (IRQ_RACE_WAIT + 2.5) * apb_period_ns) + 4;
+      item = send({8'd9, 8'(offset)});
+      item.start_at = write_cycle + offset - 10 - 3;
+      repeat (IRQ_RACE_WAIT) @(negedge pclk);
+      apb_write(REG_IRQ_PENDING, 32'h00000020);
+      done_cycle = cycle;
+      wait_drained();
+      run_cycles(20);
+      apb_check(REG_IRQ_PENDING);
+      apb_read(REG_IRQ_PENDING, pending);
+      check_irq();
+      if (pending[5]) begin
+        kept++;
+        if (item.first_cycle + 2 < done_cycle) begin
+          kept_late++;
+        end
+      end else begin
+        cleared++;
+      end
+    end
+    $display("BENCH irq_clear_race: bit kept %0d times (%0d with the event before the transfer completed), cleared %0d times",
+             kept, kept_late, cleared);
+    report_check("irq_clear_race event_kept", errors_before, kept_late != 0 && cleared != 0);
+  endtask
+
+  // REGISTER READ AGAINST A BAND SWITCH
+  // BAND_CURRENT is read at 20 offsets around a band switch. The core reads it four or five cycles after the
+  // access edge, so a switch after that cycle and before the transfer completes is not seen.
+  localparam int BAND_RACE_LEAD = 20;
+
+  task automatic run_band_read_race();
+    int errors_before;
+    int start;
+    int done_cycle;
+    int old_late = 0;
+    int fresh = 0;
+    logic [7:0] first;
+    decoder_item item;
+    logic [31:0] band;
+    set_window(8'd7);
+    errors_before = total_errors();
+
+    for (int offset = 0; offset < 20; offset++) begin
+      wait_drained();
+      first = (offset % 2 == 0) ? 8'd10 : 8'd110;
+      set_band(first, first + 8'd20);
+      start = cycle + 40;
+      item = send({8'd7, first + 8'(offset)});
+      item.start_at = start;
+      run_cycles(start + 2 - BAND_RACE_LEAD + offset - cycle);
+      apb_check(REG_BAND_CURRENT);
+      done_cycle = cycle;
+      if (apb_check_data[7:0] == first) begin
+        fresh++;
+      end else if (item.first_cycle + 2 < done_cycle) begin
+        old_late++;
+      end
+      wait_drained();
+      apb_read(REG_BAND_CURRENT, band);
+      if (band[7:0] != first) begin
+        bench_fail($sformatf("BAND_CURRENT 0x%08h after the switch to %0d", band, first));
+      end
+    end
+    $display("BENCH band_read_race: %0d reads show the new band, %0d the old one although the switch came first",
+             fresh, old_late);
+    report_check("band_read_race switch_in_transfer", errors_before, fresh != 0 && old_late != 0);
+  endtask
diff -ruN a/tb/sector_cache_tb.sv b/tb/sector_cache_tb.sv
--- a/tb/sector_cache_tb.sv
+++ b/tb/sector_cache_tb.sv
@@ -201,6 +201,18 @@
   int stall_violations = 0;
   int stall_cycles [$];
 
+  // The core carries out an access in one cycle, two or three clk_core cycles after request_q rises at the
+  // first pclk edge of the access phase. A read is compared with the model in the candidate cycles only, and in
+  // the project's own builds in the one cycle that the bridge shows.
+  int apb_take_first = -1;
+  int apb_take_last = -1;
+  bit apb_request_late = 1'b1;   // from either reset to the next transfer without error
+  bit apb_read_open = 1'b0;
+  logic [31:0] apb_check_data;
+  logic [11:0] apb_read_address;
+  logic [31:0] apb_read_values [$];
+  logic [31:0] apb_read_masks [$];
+
   // previous cycle, for the stream rules
   logic previous_bm_tvalid = 1'b0;
   logic previous_bm_tready = 1'b0;
@@ -293,6 +305,10 @@
       end
       if (core_in_reset) begin
         drive_inputs_in_reset();
+`ifdef REGISTER_CHECKS
+        check_irq_write();
+`endif
+        sample_apb_read();
         return;
       end
     end
@@ -301,6 +317,8 @@
     check_stream_rules();
 `ifdef REGISTER_CHECKS
     check_control_write();
+    check_irq_write();
+    check_cancel_end();
 `endif
 
     // inputs for this cycle
@@ -310,6 +328,7 @@
     fmt_ready = chance(fmt_ready_percent);
     lkp_rsp_ready = chance(rsp_ready_percent);
 
+    sample_apb_read();
     check_timing();
 
     dec_transfer = dec_valid && dec_ready;
@@ -386,7 +405,8 @@
     end
 
     expected_irq = model.irq_expected();
-    if (expected_irq != irq_expected_previous || apb_write_active || cycle < apb_write_quiet_from) begin
+    if (expected_irq != irq_expected_previous || !model.irq_certain() || apb_write_active
+        || cycle < apb_write_quiet_from) begin
       irq_stable_cycles = 0;
     end else begin
       irq_stable_cycles++;
@@ -641,8 +661,8 @@
   int apb_wait_limit = 16;
   bit apb_abort_on_reset = 1'b1;
 
-  // Number of the last rising clk_core edge before a past moment. At 8.47 ns and 20 ns no rising edge of
-  // clk_core meets one of pclk, so the order of the two is never in doubt.
+  // Number of the last rising clk_core edge before a moment, which may lie ahead while clk_core runs. At
+  // 8.47 ns and 20 ns no rising edge of clk_core meets one of pclk, so the order of the two is never in doubt.
   function automatic int core_edge_before(realtime moment);
     int edge_number;
     realtime edge_time;
@@ -652,9 +672,23 @@
       edge_number--;
       edge_time -= core_period_ns;
     end
+    while (edge_time + core_period_ns < moment) begin
+      edge_number++;
+      edge_time += core_period_ns;
+    end
     return edge_number;
   endfunction
 
+  always @(negedge presetn or negedge rst_core_n) begin
+    apb_request_late = 1'b1;
+    if (apb_take_first >= 0) begin
+      apb_take_last = 1 << 30;
+    end
+    if (model != null && model.irq_write_first >= 0) begin
+      model.irq_write_last = 1 << 30;
+    end
+  end
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               output logic [31:0] read_data, output bit error, output bit aborted,
                               input int limit = 16);
@@ -684,6 +718,23 @@
     if (address[11:2] == REG_CONTROL[11:2] && write) begin
       model.control_write_begin(write_data[0], core_edge_before($realtime - apb_period_ns / 2.0));
     end
+
+    // candidate cycles of the core access
+    // request_q rises at the next pclk edge. The first clk_core edge after it samples it, and the core takes
+    // the request two or three cycles later and carries it out in the cycle after that. After a pclk reset the
+    // request waits for the acknowledge to be seen low, and after a core reset the core side waits to see the
+    // request line low. The ports show neither, so the first transfer after a reset is open up to its completion.
+    apb_take_first = core_edge_before($realtime + apb_period_ns / 2.0) + 4;
+    apb_take_last = apb_request_late ? 1 << 30 : apb_take_first + 1;
+    if (address[11:2] == REG_IRQ_PENDING[11:2] && write) begin
+      model.irq_write_begin(apb_take_first, apb_take_last);
+    end
+    if (!write) begin
+      apb_read_address = address;
+      apb_read_values.delete();
+      apb_read_masks.delete();
+      apb_read_open = 1'b1;
+    end
     waits = 0;
     while (apb_pready !== 1'b1) begin
       if (!presetn && apb_abort_on_reset) begin
@@ -704,10 +755,17 @@
       end
       read_data = apb_prdata;
       error = apb_pslverr;
+      apb_read_open = 1'b0;
       if ($isunknown({apb_prdata, apb_pslverr})) begin
         bench_fail($sformatf("APB 0x%03h: prdata or pslverr unknown", address));
       end
     end
+    apb_read_open = 1'b0;
+    apb_take_first = -1;
+    apb_take_last = -1;
+    if (!aborted && !error) begin
+      apb_request_late = 1'b0;
+    end
     if (address[11:2] == REG_DIR_ACCESS[11:2] && write) begin
       model.apb_dir_window_end = cycle;
     end
@@ -735,6 +793,9 @@
       model.rewrite_tag = data[31:16];
     end
     apb_transfer(1'b1, address, data, read_data, error, aborted, (address == REG_DIR_ACCESS) ? 24 : apb_wait_limit);
+    if (address[11:2] == REG_IRQ_PENDING[11:2] && (aborted || error)) begin
+      model.irq_write_abandoned();
+    end
     if (aborted) begin
       return;
     end
@@ -746,11 +807,34 @@
       if (address[11:2] == REG_CONTROL[11:2] && model.control_change != null && model.control_change.carried_out < 0) begin
         bench_fail($sformatf("APB write of CONTROL = 0x%08h done, but the core never carried it out", data));
       end
+      if (address[11:2] == REG_IRQ_PENDING[11:2] && model.irq_write_first != model.irq_write_last) begin
+        bench_fail($sformatf("APB write of IRQ_PENDING = 0x%08h done, but the core never carried it out", data));
+      end
 `endif
       model.apb_write(address, data, cycle);
     end
   endtask
 
+  function automatic void sample_apb_read();
+    logic [31:0] value;
+    logic [31:0] mask;
+    bit taken;
+`ifdef REGISTER_CHECKS
+    taken = dut.u_apb_bridge.reg_request_q === 1'b1 && dut.u_apb_bridge.reg_write_q === 1'b0;
+    if (taken && apb_read_open && (cycle < apb_take_first || cycle > apb_take_last)) begin
+      bench_fail($sformatf("core read of 0x%03h in cycle %0d, expected in %0d or %0d",
+                           dut.u_apb_bridge.reg_address_q, cycle, apb_take_first, apb_take_last));
+    end
+`else
+    taken = cycle >= apb_take_first && cycle <= apb_take_last;
+`endif
+    if (apb_read_open && taken) begin
+      model.apb_read(apb_read_address, cycle, value, mask);
+      apb_read_values.push_back(value);
+      apb_read_masks.push_back(mask);
+    end
+  endfunction
+
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
     bit error;
     bit aborted;
@@ -764,12 +848,28 @@
     logic [31:0] data;
     logic [31:0] expected;
     logic [31:0] mask;
+    bit matched;
     apb_read(address, data);
-    model.apb_read(address, cycle, expected, mask);
-    if ((data & mask) !== (expected & mask)) begin
+    apb_check_data = data;
+    if (apb_read_values.size() == 0) begin
+      bench_fail($sformatf("APB read 0x%03h done, but the core never carried it out", address));
+      return;
+    end
+    matched = 1'b0;
+    foreach (apb_read_values[position]) begin
+      if ((data & apb_read_masks[position]) === (apb_read_values[position] & apb_read_masks[position])) begin
+        matched = 1'b1;
+      end
+    end
+    if (!matched) begin
+      expected = apb_read_values[0];
+      mask = apb_read_masks[0];
       bench_fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
     end else begin
       model.pass_check();
+      if (address[11:2] == REG_IRQ_PENDING[11:2]) begin
+        model.irq_readback(data, cycle);
+      end
     end
   endtask
 
@@ -805,7 +905,7 @@
   endtask
 
   task automatic check_irq();
-    if (apb_irq !== model.irq_expected()) begin
+    if (model.irq_certain() && apb_irq !== model.irq_expected()) begin
       bench_fail($sformatf("apb_irq %b, expected %b (pending %02h enable %02h)", apb_irq, model.irq_expected(),
                            model.irq_pending[7:0], model.irq_enable[7:0]));
     end else begin
@@ -1050,7 +1150,15 @@
     end
   endtask
 
-  // CONTROL WRITE CYCLE
+  // CANCEL END
+  // The end of a cancel pass does not show at the ports, so the model takes its cycle from the parity engine.
+  function automatic void check_cancel_end();
+    if (dut.u_parity.cancel_done === 1'b1) begin
+      model.cancel_ended(cycle);
+    end
+  endfunction
+
+  // CONTROL AND IRQ_PENDING WRITE CYCLES
   // The core carries out a register write in the one cycle in which the bridge's request register is set.
   function automatic void check_control_write();
     if (dut.u_apb_bridge.reg_request_q === 1'b1 && dut.u_apb_bridge.reg_write_q === 1'b1
@@ -1058,6 +1166,13 @@
       model.control_write_cycle(cycle);
     end
   endfunction
+
+  function automatic void check_irq_write();
+    if (dut.u_apb_bridge.reg_request_q === 1'b1 && dut.u_apb_bridge.reg_write_q === 1'b1
+        && dut.u_apb_bridge.reg_address_q[11:2] == REG_IRQ_PENDING[11:2]) begin
+      model.irq_write_cycle(cycle);
+    end
+  endfunction
 `endif
 
   task automatic start_run();
@@ -1131,6 +1246,9 @@
   initial begin
     real period;
     model = new();
+`ifdef REGISTER_CHECKS
+    model.cancel_end_visible = 1'b1;
+`endif
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -1161,6 +1279,11 @@
       "lookups": run_lookups();
       "accumulated": run_accumulated();
       "control": run_control();
+      "reread_error": run_reread_error();
+      "cancel_victim": run_cancel_victim();
+      "short_switch": run_short_switch();
+      "irq_clear_race": run_irq_clear_race();
+      "band_read_race": run_band_read_race();
       default: bench_fail($sformatf("unknown run %s", test_name));
     endcase
 
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -6,7 +6,7 @@
 TB_INCLUDES := tb
 TB_DEPENDS := $(TB_FILES) tb/sector_cache_runs.svh
 TB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
-TB_RUNS := workload random collisions errors window inflight resets registers parity lookups accumulated control
+TB_RUNS := workload random collisions errors window inflight resets registers parity lookups accumulated control short_switch reread_error cancel_victim irq_clear_race band_read_race
 TB_PERIOD_NS := 8.47
 TB_TIMEOUT := 300
 
