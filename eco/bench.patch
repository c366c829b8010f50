diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,7 +39,7 @@
     "inc": ["tb"],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=random", "+test=collisions", "+test=errors", "+test=window", "+test=inflight", "+test=resets", "+test=registers", "+test=parity", "+test=lookups", "+test=accumulated"]
+    "plusargs": ["+test=workload", "+test=random", "+test=collisions", "+test=errors", "+test=window", "+test=inflight", "+test=resets", "+test=registers", "+test=parity", "+test=lookups", "+test=accumulated", "+test=control"]
   },
   "spec": "doc/specification.rst",
   "model": "model/reference_model.sv",
diff -ruN a/model/reference_model.sv b/model/reference_model.sv
--- a/model/reference_model.sv
+++ b/model/reference_model.sv
@@ -52,6 +52,7 @@
   localparam logic [11:0] REG_BAND_CURRENT = 12'h010;
   localparam logic [11:0] REG_COMMAND = 12'h014;
   localparam logic [11:0] REG_COMMAND_RESULT = 12'h018;
+  localparam logic [11:0] REG_CONTROL = 12'h01C;
   localparam logic [11:0] REG_DIR_INDEX = 12'h020;
   localparam logic [11:0] REG_DIR_DATA_LOW = 12'h024;
   localparam logic [11:0] REG_DIR_DATA_HIGH = 12'h028;
@@ -359,6 +360,32 @@
     endfunction
   endclass
 
+  // A CONTROL write as the ports bound it. A directory read up to old_through takes the old value and one from
+  // new_from the new value. Between the two the value changes once, in the cycle after the write is carried out.
+  class control_write;
+    logic old_value;
+    logic new_value;
+    int access_through;   // last clk_core edge before the access phase starts
+    int ready_from;       // first clk_core edge after apb_pready rises
+    int old_through;
+    int new_from;
+    int carried_out;      // the write's core cycle, where the bench can see it
+    int last_old_read;    // latest read of a lookup that would hit and took the old value
+    int first_new_read;   // earliest one that took the new value
+
+    function new(logic old_bit, logic new_bit, int access_edge);
+      old_value = old_bit;
+      new_value = new_bit;
+      access_through = access_edge;
+      ready_from = 1 << 30;
+      old_through = access_edge;
+      new_from = 1 << 30;
+      carried_out = -1;
+      last_old_read = -1;
+      first_new_read = 1 << 30;
+    endfunction
+  endclass
+
   class lookup_record;
     int sequence_number;
     int id;
@@ -372,6 +399,11 @@
     bit owner_match [SLOT_COUNT];
     bit dual;
     bit move_window;
+    bit hit_disabled;
+    bit would_hit;
+    control_write control;
+    bit control_open;
+    bit control_evidence;
     int outcome_mask;
     logic [1:0] primary;
     int hit_slot;
@@ -393,6 +425,11 @@
       end
       dual = 0;
       move_window = 0;
+      hit_disabled = 0;
+      would_hit = 0;
+      control = null;
+      control_open = 0;
+      control_evidence = 0;
       outcome_mask = 0;
       primary = OUTCOME_MISS;
       hit_slot = -1;
@@ -503,6 +540,9 @@
     logic [7:0] dir_index;
     logic [47:0] dir_data;
     logic [47:0] dir_mask;
+    logic hit_disable;
+    control_write control_change;
+    control_write last_control;
 
     // statistics for the named checks
     int deferred_total;
@@ -628,6 +668,9 @@
       dir_index = 8'd0;
       dir_data = 48'd0;
       dir_mask = {48{1'b1}};
+      hit_disable = 1'b0;
+      control_change = null;
+      last_control = null;
     endfunction
 
     function void core_reset_asserted();
@@ -1268,9 +1311,40 @@
         request.owner_match[slot] = slots[slot].owner == request.tag;
       end
       request.read_cycle = now;
+      request.control = (control_change != null) ? control_change : last_control;
+      request.control_open = 0;
+      request.hit_disabled = hit_disable;
+      if (request.control != null) begin
+        request.hit_disabled = control_value(request.control, now, request.control_open);
+      end
+    endfunction
+
+    // CONTROL.hit_disable as a directory read in the given cycle takes it, around one write
+    function logic control_value(control_write change, int read_cycle, output bit open);
+      open = 0;
+      if (read_cycle <= change.old_through) begin
+        return change.old_value;
+      end
+      if (read_cycle >= change.new_from) begin
+        return change.new_value;
+      end
+      open = change.old_value != change.new_value;
+      return change.old_value;
     endfunction
 
     function logic [1:0] decide(lookup_record request, output int hit_slot);
+      logic [1:0] outcome;
+      outcome = decide_entry(request, hit_slot);
+      request.would_hit = outcome == OUTCOME_HIT;
+      if (outcome == OUTCOME_HIT && request.hit_disabled) begin
+        hit_slot = -1;
+        return OUTCOME_MISS;
+      end
+      return outcome;
+    endfunction
+
+    // The outcome that the directory, the in-flight table and the slots give, before CONTROL has its say.
+    function logic [1:0] decide_entry(lookup_record request, output int hit_slot);
       logic [47:0] entry;
       int slot;
       entry = request.entry;
@@ -1317,11 +1391,12 @@
     endfunction
 
     // The claim check sees the deciding lookup's registered fields, not the directory output: flag set, no
-    // in-flight match, the window's track and an owner match on a VALID slot.
+    // in-flight match, the window's track and an owner match on a VALID slot. A lookup that took hit_disable
+    // as 1 matches no owner, so it holds no start, also where its entry no longer names the owner's slot.
     function void note_likely_pins(lookup_record request, int now);
       likely_pins = 0;
       likely_pin_cycle = now;
-      if (!request.flag || request.inflight_match || request.tag[15:8] != track) begin
+      if (!request.flag || request.inflight_match || request.tag[15:8] != track || request.hit_disabled) begin
         return;
       end
       for (int slot = 0; slot < SLOT_COUNT; slot++) begin
@@ -1336,6 +1411,9 @@
       int slot;
       lookup_record other;
       int other_slot;
+      if (request.control != null) begin
+        request.hit_disabled = control_value(request.control, request.read_cycle, request.control_open);
+      end
       note_likely_pins(request, now);
       outcome = decide(request, slot);
       request.primary = outcome;
@@ -1347,6 +1425,7 @@
         other.entry = request.entry;
         other.flag = request.flag;
         other.owner_match = request.owner_match;
+        other.hit_disabled = request.hit_disabled;
         other.inflight_match = 0;
         request.outcome_mask |= 1 << decide(other, other_slot);
         request.outcome_mask |= 1 << OUTCOME_PENDING;
@@ -1361,8 +1440,16 @@
         request.outcome_mask |= 1 << OUTCOME_MISS;
       end
       if (tag_uncertain(request.tag)) begin
-        request.outcome_mask |= (1 << OUTCOME_MISS) | (1 << OUTCOME_HIT);
+        request.outcome_mask |= 1 << OUTCOME_MISS;
+        if (!request.hit_disabled || request.control_open) begin
+          request.outcome_mask |= 1 << OUTCOME_HIT;
+        end
       end
+      if (request.control_open && request.would_hit) begin
+        request.outcome_mask |= (1 << OUTCOME_HIT) | (1 << OUTCOME_MISS);
+      end
+      request.control_evidence = request.control != null && request.would_hit && !request.inflight_maybe
+                                 && !request.dual && !request.move_window && !tag_uncertain(request.tag);
       if (outcome == OUTCOME_HIT) begin
         if (slots[slot].image == null) begin
           fail($sformatf("model: hit on slot %0d without data", slot));
@@ -1456,6 +1543,30 @@
         fail($sformatf("lookup response id %0d, expected id %0d (tag %h): order or loss", id, request.id, request.tag));
         return;
       end
+      control_settle(request, status);
+
+      // a read between the edges that bound a CONTROL write, which the design settled one way or the other
+      if (request.control_open && request.control_evidence && status != request.primary
+          && request.outcome_mask[status]) begin
+        pass_check();
+        if (request.primary == OUTCOME_HIT) begin
+          remove_hit(request);
+        end else if (status == OUTCOME_HIT && request.hit == null) begin
+          slot = cached_slot(request.tag);
+          if (slot < 0) begin
+            fail($sformatf("lookup id %0d tag %h hit, but the model holds no copy", id, request.tag));
+            return;
+          end
+          slots[slot].pins++;
+          request.hit = make_hit(request, slot, now);
+          insert_hit(request.hit);
+          count_hits++;
+        end
+        if (request.hit != null) begin
+          request.hit.tentative = 0;
+        end
+        return;
+      end
       if (status == request.primary) begin
         pass_check();
         if (request.hit != null) begin
@@ -1464,8 +1575,9 @@
         return;
       end
 
-      // the design hit a slot that the model gave to a sector start in the same few cycles
-      if (status == OUTCOME_HIT && request.hit == null) begin
+      // the design hit a slot that the model gave to a sector start in the same few cycles, which a lookup
+      // that took hit_disable as 1 can never do
+      if (status == OUTCOME_HIT && request.hit == null && (!request.hit_disabled || request.control_open)) begin
         sector = start_near(request.read_cycle, request.tag, 1);
         if (sector != null) begin
           other = choose_victim(1 << sector.slot);
@@ -1529,6 +1641,107 @@
       end
     endfunction
 
+    // CONTROL WRITES
+    // A lookup that would hit shows which value of hit_disable it took. Its read narrows the window of the
+    // write, so that every later read has to follow the value that an earlier one already took.
+    function void control_settle(lookup_record request, logic [1:0] status);
+      control_write change;
+      logic taken;
+      bit wrong;
+      change = request.control;
+      if (change == null || !request.control_evidence || change.old_value == change.new_value
+          || (status != OUTCOME_HIT && status != OUTCOME_MISS)) begin
+        return;
+      end
+      taken = status == OUTCOME_MISS;
+      if (taken == change.new_value) begin
+        wrong = request.read_cycle <= change.old_through;
+        if (request.read_cycle < change.first_new_read) begin
+          change.first_new_read = request.read_cycle;
+        end
+        if (!wrong && request.read_cycle < change.new_from) begin
+          change.new_from = request.read_cycle;
+        end
+      end else begin
+        wrong = request.read_cycle >= change.new_from;
+        if (request.read_cycle > change.last_old_read) begin
+          change.last_old_read = request.read_cycle;
+        end
+        if (!wrong && request.read_cycle > change.old_through) begin
+          change.old_through = request.read_cycle;
+        end
+      end
+      if (wrong && request.control_open) begin
+        fail($sformatf("lookup id %0d tag %h read in %0d took hit_disable %0d, but reads up to %0d take %0d and from %0d take %0d",
+                       request.id, request.tag, request.read_cycle, taken, change.old_through, change.old_value,
+                       change.new_from, change.new_value));
+      end
+    endfunction
+
+    // From the edge that ends the setup phase of an APB write of CONTROL.
+    function void control_write_begin(logic value, int access_edge);
+      if (control_change != null) begin
+        fail("model: CONTROL written while an earlier write is not settled");
+      end
+      control_change = new(hit_disable, value, access_edge);
+      last_control = control_change;
+    endfunction
+
+    // apb_pready of the write has risen after the given edge, so the write has been carried out.
+    function void control_write_ready(int ready_edge);
+      if (control_change == null) begin
+        return;
+      end
+      control_change.ready_from = ready_edge;
+      if (control_change.last_old_read >= ready_edge) begin
+        fail($sformatf("a lookup read in %0d took CONTROL's value from before a write that was done by edge %0d",
+                       control_change.last_old_read, ready_edge));
+      end else if (ready_edge < control_change.new_from) begin
+        control_change.new_from = ready_edge;
+      end
+    endfunction
+
+    // The core cycle of the write, where the bench can see it.
+    function void control_write_cycle(int write_cycle);
+      control_write change;
+      change = control_change;
+      if (change == null || change.carried_out >= 0) begin
+        fail($sformatf("CONTROL written in cycle %0d with no APB write of it outstanding", write_cycle));
+        return;
+      end
+      change.carried_out = write_cycle;
+      if (write_cycle <= change.access_through) begin
+        fail($sformatf("CONTROL written in cycle %0d, before the access phase that starts after edge %0d",
+                       write_cycle, change.access_through));
+      end
+      if (change.last_old_read > write_cycle || change.first_new_read <= write_cycle) begin
+        fail($sformatf("CONTROL written in cycle %0d, but lookups read in %0d took the old value and in %0d the new one",
+                       write_cycle, change.last_old_read, change.first_new_read));
+      end
+      change.old_through = write_cycle;
+      change.new_from = write_cycle + 1;
+    endfunction
+
+    // Read back after a pclk reset abandoned the write, which may or may not have been carried out.
+    function void control_readback(logic value);
+      if (control_change == null) begin
+        return;
+      end
+      if (control_change.old_value != control_change.new_value) begin
+        if (value == control_change.old_value) begin
+          if (control_change.first_new_read < (1 << 30)) begin
+            fail($sformatf("CONTROL reads %0d after its abandoned write, but a lookup read in %0d took %0d",
+                           value, control_change.first_new_read, control_change.new_value));
+          end
+          control_change.old_through = 1 << 30;
+        end else if (control_change.new_from > cycle) begin
+          control_change.new_from = cycle;
+        end
+      end
+      hit_disable = value;
+      control_change = null;
+    endfunction
+
     // An open order that the design settled the other way; the slot numbers may then differ from the model's.
     function void note_flip(int now);
       numbering_uncertain = 1;
@@ -1976,6 +2189,10 @@
             dir_data = directory[dir_index];
           end
         end
+        REG_CONTROL: begin
+          hit_disable = data[0];
+          control_change = null;
+        end
         REG_IRQ_PENDING: irq_pending = irq_pending & ~data;
         REG_IRQ_ENABLE: irq_enable = data & 32'h000000FF;
         default: begin
@@ -2116,6 +2333,12 @@
             mask = 32'hFFFFFFF8;
           end
         end
+        REG_CONTROL: begin
+          value = {31'd0, hit_disable};
+          if (control_change != null) begin
+            mask = 32'hFFFFFFFE;
+          end
+        end
         REG_DIR_INDEX: value = {24'd0, dir_index};
         REG_DIR_DATA_LOW: value = dir_data[31:0];
         REG_DIR_DATA_HIGH: value = {16'd0, dir_data[47:32]};
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,9 @@
 
 The testbench ``sector_cache_tb`` drives ``sector_cache`` only at its ports, as one instance named ``dut``, and
 checks every output against the reference model in ``model/reference_model.sv``. It is written from the
-specification and the interface specification. Only the register checks of the synchronizers look inside the
-design, and only in the project's own builds (section Synchronizer checks).
+specification and the interface specification. Only the register checks of the synchronizers and of the CONTROL
+write cycle look inside the design, and only in the project's own builds (sections Synchronizer checks and Hit
+disable).
 
 Structure
 ---------
@@ -25,7 +26,8 @@
 * the lookup pipeline with its read in r and decision in r+1, the response order and the hit and formatter queues,
 * the two places of the format queue that a snapshot or flush pass reserves, and a rewrite or flush that waits for
   an unreserved place,
-* registers, counters and interrupt sources.
+* registers, counters and interrupt sources,
+* CONTROL.hit_disable as each lookup's directory read takes it, around a write bounded by its APB transfer.
 
 Hit data, formatter data and responses are compared word for word as they leave. Where the interface specification
 leaves an order free (a lookup held by APB's guaranteed slot, a window move during its own APB transfer, the end of a
@@ -48,7 +50,8 @@
 ----
 
 Each run starts with both resets and the sweep. A run prints ``CHECK <name> ok`` for each named check it passes and
-ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that stalls.
+ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that stalls, and a run stops after 40 errors
+(``+error_limit=N`` sets another limit).
 
 .. list-table::
    :header-rows: 1
@@ -112,6 +115,14 @@
      - Members at indices 0 to 254 back to back, a switch to the band of 200 to 255 with members at 255 and 212, and
        a flush, with all eight ACCUMULATED registers read after each step. At about 135,000 cycles it is the longest
        run.
+   * - control
+     - CONTROL read and written, hits before the bit is set, misses while it is set and hits after it is cleared,
+       with pending, failed, other-track and rewrite cases. The bit set behind three answered hits, with lookups
+       waiting at the port. Lookups in every cycle across a write that clears the bit and one that sets it. The bit
+       set across a window move, through a pclk reset alone (also one that abandons a write of CONTROL) and through
+       a core reset alone. A new sector that evicts the oldest of four copies while a lookup of that copy decides
+       in s, with the bit clear and set, once where the lookup would hit and once where the copy's entry names
+       another slot. About 21,000 cycles.
 
 Named checks
 ------------
@@ -218,6 +229,44 @@
      - accumulated
      - ACCUMULATED holds bits 0 to 254 after the first band, 212 and 255 after the switch and nothing after the
        flush, and both snapshots send P and Q that the model expects
+   * - ``control_register``
+     - control
+     - CONTROL reads 0 after reset, bit 0 alone takes a write, other bits read 0, and address bits 1:0 are ignored
+   * - ``control_hit_disable``
+     - control
+     - with the bit set, four cached sectors, an unknown index and another track answer miss with no hit data,
+       the retry and the failed notice answer pending and failed, COUNT_LOOKUPS counts and COUNT_HITS does not, a
+       rewrite is queued, and a new sector evicts the oldest copy because no pin was taken. After clearing, a
+       cached sector hits again
+   * - ``control_mid_traffic``
+     - control
+     - every hit answered before the write sends its 512 words, at least two of them after the write completes,
+       and a lookup of a cached sector behind them answers miss
+   * - ``control_write_cycle``
+     - control
+     - in both trains the last lookup with the old value reads in w and the first with the new value in w+1, or at
+       the ports in adjacent cycles
+   * - ``control_window_move``
+     - control
+     - no lookup hits while the bit is set across the move, the new sector answers pending while it is received,
+       and after clearing it hits while the old track misses
+   * - ``control_pclk_reset``
+     - control
+     - the lookups during the pclk reset and in the first cycle after it miss, CONTROL reads 1 in the first read
+       after it, and after the abandoned write a lookup follows the value read back
+   * - ``control_core_reset``
+     - control
+     - a lookup in the cycle that ready rises is accepted, CONTROL reads 0 and a new sector hits without a write of
+       CONTROL
+   * - ``control_victim_hit``
+     - control
+     - with the bit clear the lookup deciding in s hits, the new tag read in s+1 misses, the new sector takes the
+       slot of the next oldest copy and the oldest copy still hits. With the bit set the lookup misses, the read in
+       s+1 answers pending, the new sector takes the oldest copy's slot and the next oldest copy still hits
+   * - ``control_victim_entry``
+     - control
+     - the same outcomes with the oldest copy's entry naming another slot, except that the lookup deciding in s
+       misses with the bit clear too
 
 Figures
 -------
@@ -250,6 +299,93 @@
   left, the design answered the third with rewrite miss (COMMAND_RESULT 0x3) and never sent it. Once that was
   corrected, the third rewrite still overtook P and Q, which the design held back while a rewrite waited.
 
+Hit disable
+-----------
+
+The interface specification, section Lookups around a CONTROL write, fixes the cycle w in which the core carries
+out a CONTROL write, and a lookup takes the old value of hit_disable when its directory read r is in w or earlier
+and the new value from w+1. At the ports w lies between the rising pclk edge that ends the setup phase and the one
+at which ``apb_pready`` rises. The APB agent gives the model the last clk_core edge before the first and the first
+after the second. Reads outside that window are held to one value. Inside it the model allows both values and
+follows the design, but only a lookup that would hit shows the value it took, and once one has taken the new value
+every later read must take it too.
+
+In the project's own builds the bench also finds w itself, as the cycle in which ``u_apb_bridge.reg_request_q``
+and ``u_apb_bridge.reg_write_q`` are 1 with 0x01C in ``u_apb_bridge.reg_address_q``, and the model then holds
+every read to it exactly. Sign-off's build has only the window and the order, which cannot tell a change in w+1
+from one in w+2.
+
+Both trains of ``control_write_cycle`` look up one cached sector in every cycle. The first clears the bit, and its
+misses leave the lookup port free, so it reads in every cycle past w. The second sets the bit, and hits answered
+before w would fill the hit queue and hold the port. It therefore starts two reads ahead of the offset from the
+access phase to w that the first train found, which leaves three hits before w.
+
+A lookup that takes the bit as 1 matches no slot's owner, so it neither pins a slot nor holds a sector start
+(interface specification, section Pin against victim choice). This covers both waits of that section, the pin of a
+hit and the wait for an entry that no longer names the owner's VALID slot. The model leaves such a lookup out of
+the claim check, and a hit from it is a failure rather than an order to settle by replaying a nearby start.
+
+The two victim checks fill the four slots and send a new sector with a lookup of the oldest copy accepted in a, so
+that the lookup reads in s-1 and decides in s. Lookups of the new tag then read in s+1 and s+2. A start held for
+one cycle makes the new entry visible from s+2, so the read in s+1 misses, while a start in s makes it answer
+pending. Afterwards the bit is cleared, the new sector's slot is read from its entry, and the two oldest copies are
+looked up. For ``control_victim_entry`` the oldest copy's entry is first written through DIR_DATA, DIR_MASK and
+DIR_ACCESS to name the slot with bit 0 inverted, and is written back before those lookups. Every trial must also
+pass without the model settling an open order. In the held trials ``dec_ready`` falls for one cycle, which the run
+prints but does not check. The pin of a hit with the bit clear is also covered by ``R4 filling_slot_not_hit``.
+
+On the RTL without CONTROL every check of the control run fails, in both builds. The run below was given
+``+error_limit=1000`` so that it reaches the end, and the table gives the first line of each part that is not a
+consequence of an earlier part.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 74
+
+   * - Check
+     - First failing line
+   * - ``control_register``
+     - ``APB read 0x01c: 0x00000000, expected 0x00000001``
+   * - ``control_hit_disable``
+     - ``lookup id 1 tag 0401 (request 3113, read 3114): status 0, expected 1 (allowed 0010)``
+   * - ``control_mid_traffic``
+     - ``lookup id 13 tag 0404 (request 5260, read 5261): status 0, expected 1 (allowed 0010)``
+   * - ``control_write_cycle``
+     - ``lookup id 14 tag 0405 read in 5778 took hit_disable 0, but reads up to 5780 take 1 and from 5781 take 0``
+   * - ``control_window_move``
+     - ``lookup id 2 tag 0403 (request 7820, read 7821): status 0, expected 1 (allowed 0010)``
+   * - ``control_pclk_reset``
+     - ``lookup id 11 tag 0601 (request 9387, read 9388): status 0, expected 1 (allowed 0010)``
+   * - ``control_core_reset``
+     - ``lookup id 14 tag 0601 (request 10910, read 10911): status 0, expected 1 (allowed 0010)``
+   * - ``control_victim_hit``
+     - ``lookup id 6 tag 0601 (request 60419, read 60420): status 0, expected 1 (allowed 0010)``
+   * - ``control_victim_entry``
+     - ``lookup id 1 tag 066a (request 63468, read 63469): status 1, expected 2 (allowed 0100)``
+
+After ``control_core_reset`` the model still waits for a hit that the old RTL never sends, so the trials with the
+bit clear fail there only as a consequence. Run alone on the old RTL, the trials with the bit clear pass and those
+with the bit set fail in the same way. Each victim check was also run in copies of the patched tree with one rule
+broken, in both builds:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 66
+
+   * - Copy
+     - Result
+   * - model with the wait for an entry that no longer names the slot kept for a lookup with the bit set
+     - ``control_victim_hit`` passes, ``control_victim_entry`` fails with ``lookup id 13 tag 066a (request 19985,
+       read 19986): status 2, expected 1 (allowed 0010)``
+   * - slot control given the owner match of a lookup with the bit set
+     - both fail, first with ``lookup id 3 tag 0668 (request 16943, read 16944): status 1, expected 2 (allowed
+       0100)`` and, with the entry trials alone, ``lookup id 6 tag 0668 (request 4240, read 4241): status 1,
+       expected 2 (allowed 0100)``
+   * - claim check without the likely pin
+     - both fail, first with ``lookup id 14 tag 0667 (request 15604, read 15605): status 2, expected 1 (allowed
+       0010)`` and, with the entry trials alone, ``lookup id 1 tag 0667 (request 2672, read 2673): status 2,
+       expected 1 (allowed 0010)``
+
 Synchronizer checks
 -------------------
 
diff -ruN a/tb/sector_cache_runs.svh b/tb/sector_cache_runs.svh
--- a/tb/sector_cache_runs.svh
+++ b/tb/sector_cache_runs.svh
@@ -22,6 +22,18 @@
     return (best < 0) ? 16'hFFFF : model.slots[best].owner;
   endfunction
 
+  function automatic logic [15:0] next_oldest_cached(logic [15:0] after);
+    int best;
+    best = -1;
+    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
+      if (model.slots[slot].state == SLOT_VALID && model.slots[slot].owner != after
+          && (best < 0 || model.slots[slot].fill_cycle < model.slots[best].fill_cycle)) begin
+        best = slot;
+      end
+    end
+    return (best < 0) ? 16'hFFFF : model.slots[best].owner;
+  endfunction
+
   function automatic bit pins_clear();
     for (int slot = 0; slot < SLOT_COUNT; slot++) begin
       if (model.slots[slot].pins != 0 || model.slots[slot].state == SLOT_STALE) begin
@@ -1128,6 +1140,7 @@
     void'(lookup({8'd2, 8'd1}));
     rewrite({8'd2, 8'd2});
     item = send({8'd2, 8'd3});
+    apb_write(REG_CONTROL, 32'h00000001);
     run_cycles(200);
 `ifdef REGISTER_CHECKS
     errors_registers = total_errors();
@@ -1151,7 +1164,7 @@
     wait_drained();
     run_cycles(20);
     for (logic [11:0] offset = REG_ID; offset <= REG_DIR_MASK_HIGH; offset += 4) begin
-      if (offset != REG_COMMAND && offset != 12'h01C) begin
+      if (offset != REG_COMMAND) begin
         apb_check(offset);
       end
     end
@@ -1316,6 +1329,7 @@
     apb_check(REG_BAND_NEXT);
     apb_check(REG_BAND_CURRENT);
     apb_check(REG_COMMAND_RESULT);
+    apb_check(REG_CONTROL);
     apb_check(REG_DIR_INDEX);
     apb_check(REG_DIR_DATA_LOW);
     apb_check(REG_DIR_DATA_HIGH);
@@ -1329,7 +1343,7 @@
     for (int register_index = 0; register_index < 8; register_index++) begin
       apb_check(REG_ACCUMULATED + 12'(4 * register_index));
     end
-    unused = '{12'h01C, 12'h038, 12'h048, 12'h06C, 12'h0A0, 12'hFFC};
+    unused = '{12'h03C, 12'h038, 12'h048, 12'h06C, 12'h0A0, 12'hFFC};
     foreach (unused[position]) begin
       apb_write(unused[position], 32'hFFFFFFFF);
       apb_check(unused[position]);
@@ -1818,3 +1832,406 @@
     report_check("R7 lookups_answered_once", errors_before,
                  lookups_answered == lookups_accepted && lookups_accepted > 1000 && all_hit && pins_clear());
   endtask
+
+  // CONTROL
+  // Lookups of one cached tag in every cycle across a write of CONTROL, from a set number of cycles into the
+  // access phase. The train stops once a lookup has taken the new value, so that few hits are left to send.
+  task automatic control_train(input logic [15:0] tag, input logic value, input int lead,
+                               output control_write change, output int access_cycle);
+    fork
+      apb_write(REG_CONTROL, {31'd0, value});
+      begin
+        while (apb_penable !== 1'b1) begin
+          run_cycles(1);
+        end
+        access_cycle = cycle;
+        run_cycles(lead);
+        lookup_tags.delete();
+        lookup_tags.push_back(tag);
+        lookup_every_cycle = 1'b1;
+        while (model.last_control.first_new_read == (1 << 30) && cycle < access_cycle + 200) begin
+          run_cycles(1);
+        end
+        lookup_every_cycle = 1'b0;
+      end
+    join
+    wait_drained();
+    change = model.last_control;
+`ifdef REGISTER_CHECKS
+    $display("BENCH control: CONTROL = %0d, access phase after edge %0d, apb_pready by edge %0d, carried out in %0d, old value read up to %0d, new value from %0d",
+             value, change.access_through, change.ready_from, change.carried_out, change.last_old_read,
+             change.first_new_read);
+`else
+    $display("BENCH control: CONTROL = %0d, access phase after edge %0d, apb_pready by edge %0d, old value read up to %0d, new value from %0d",
+             value, change.access_through, change.ready_from, change.last_old_read, change.first_new_read);
+`endif
+  endtask
+
+  // The last read of the old value and the first of the new one are adjacent, and at the ports they are all
+  // that shows of the write's cycle.
+  function automatic bit control_change_exact(control_write change);
+`ifdef REGISTER_CHECKS
+    return change.carried_out >= 0 && change.last_old_read == change.carried_out
+           && change.first_new_read == change.carried_out + 1;
+`else
+    return change.last_old_read >= 0 && change.first_new_read == change.last_old_read + 1;
+`endif
+  endfunction
+
+  // A transfer of CONTROL cut by a pclk reset, and a read of CONTROL straight after. That read may wait while
+  // the core finishes an access that the reset abandoned, so its limit is longer.
+  task automatic control_across_pclk_reset(input bit write, input int delay, output logic [31:0] value);
+    logic [31:0] read_data;
+    bit error;
+    bit aborted;
+    fork
+      apb_transfer(write, REG_CONTROL, 32'd0, read_data, error, aborted, 400);
+      begin
+        repeat (delay) @(negedge pclk);
+        presetn = 1'b0;
+        apb_in_reset = 1'b1;
+        repeat (3) @(negedge pclk);
+        @(posedge pclk);
+        #1;
+        presetn = 1'b1;
+        apb_in_reset = 1'b0;
+      end
+    join
+    apb_transfer(1'b0, REG_CONTROL, 32'd0, value, error, aborted, 60);
+    if (aborted || error || value[31:1] != 31'd0) begin
+      bench_fail($sformatf("read of CONTROL after the pclk reset: 0x%08h, error %0d", value, error));
+    end
+  endtask
+
+  // A new sector evicts the oldest copy, and a lookup of that copy's tag decides in s. With stale_entry the
+  // copy's entry first names another slot, so the lookup matches the victim's owner and still misses. The
+  // start shows at the ports in a lookup of the new tag read in s+1 (miss if the start waited, pending if it
+  // went ahead), in the slot that the new sector takes and in which of the two oldest copies is left.
+  task automatic victim_trial(input bit disabled, input bit stale_entry, inout int next_index, output bit clean);
+    logic [15:0] victim;
+    logic [15:0] next_victim;
+    logic [15:0] tag;
+    logic [47:0] entry;
+    logic [47:0] stale;
+    logic [1:0] victim_slot;
+    logic [1:0] next_slot;
+    logic [1:0] new_slot;
+    decoder_item item;
+    lookup_item deciding;
+    lookup_item read_s1;
+    lookup_item read_s2;
+    lookup_item victim_after;
+    lookup_item next_after;
+    int start;
+    int flips_before;
+    int stalls_before;
+    bit held;
+
+    // only the bit clear holds the start
+    held = !disabled;
+
+    // four copies, the oldest two at slots the design reports
+    fill_free_slots(8'd6, next_index);
+    victim = oldest_cached();
+    next_victim = next_oldest_cached(victim);
+    dir_read(next_victim[7:0], entry);
+    next_slot = entry[5:4];
+    dir_read(victim[7:0], entry);
+    victim_slot = entry[5:4];
+    if (stale_entry) begin
+      stale = entry;
+      stale[5:4] = victim_slot ^ 2'd1;
+      dir_write(victim[7:0], stale, 48'h0000_0000_0030);
+    end
+    apb_write(REG_CONTROL, {31'd0, disabled});
+    run_cycles(20);
+
+    // first beat in a, lookup of the victim read in s-1, the new tag read in s+1 and s+2
+    tag = {8'd6, next_index[7:0]};
+    next_index++;
+    flips_before = model.flips;
+    stalls_before = decoder_stall_cycles;
+    start = cycle + 8;
+    item = send(tag);
+    item.start_at = start;
+    deciding = lookup(victim, start);
+    read_s1 = lookup(tag, start + 2);
+    read_s2 = lookup(tag, start + 3);
+    wait_drained();
+
+    // what the start left, with the entry named again and the bit clear
+    if (disabled) begin
+      apb_write(REG_CONTROL, 32'd0);
+    end
+    if (stale_entry) begin
+      dir_write(victim[7:0], entry, 48'h0000_0000_0030);
+    end
+    dir_read(tag[7:0], entry);
+    new_slot = entry[5:4];
+    run_cycles(20);
+    victim_after = lookup(victim);
+    next_after = lookup(next_victim);
+    wait_drained();
+
+    $display("BENCH control: hit_disable %0d, victim %h in slot %0d%s, a = %0d: lookup in s answered %0d, %h read in s+1 answered %0d and took slot %0d, %0d stall cycles, then %h answered %0d and %h in slot %0d %0d",
+             disabled, victim, victim_slot, stale_entry ? $sformatf(" (entry naming slot %0d)", victim_slot ^ 2'd1) : "",
+             item.first_cycle, deciding.status, tag, read_s1.status, new_slot, decoder_stall_cycles - stalls_before,
+             victim, victim_after.status, next_victim, next_slot, next_after.status);
+    clean = item.first_cycle == start && deciding.accept_cycle == start && read_s1.accept_cycle == start + 2
+            && read_s2.accept_cycle == start + 3 && model.flips == flips_before
+            && deciding.status == ((disabled || stale_entry) ? OUTCOME_MISS : OUTCOME_HIT)
+            && read_s1.status == (held ? OUTCOME_MISS : OUTCOME_PENDING) && read_s2.status == OUTCOME_PENDING
+            && new_slot == (held ? next_slot : victim_slot)
+            && victim_after.status == (held ? OUTCOME_HIT : OUTCOME_MISS)
+            && next_after.status == (held ? OUTCOME_MISS : OUTCOME_HIT);
+  endtask
+
+  task automatic run_control();
+    int errors_before;
+    decoder_item item;
+    lookup_item probes [$];
+    lookup_item probe;
+    lookup_item old_track_probe;
+    lookup_item during_reset;
+    lookup_item after_reset;
+    control_write clearing;
+    control_write setting;
+    control_write change;
+    logic [31:0] data;
+    bit expected;
+    int hits_before;
+    int log_before;
+    int hit_answers;
+    int waiting_hits;
+    int access_cycle;
+    int offset;
+    int release_cycle;
+    int pending_answers;
+    int next_index;
+    bit clear_clean;
+    bit set_clean;
+
+    // reset value, bit 0 alone, address bits 1:0 ignored
+    errors_before = total_errors();
+    apb_check(REG_CONTROL);
+    apb_write(REG_CONTROL, 32'hFFFFFFFE);
+    apb_check(REG_CONTROL);
+    apb_write(REG_CONTROL | 12'h003, 32'hFFFFFFFF);
+    apb_check(REG_CONTROL);
+    apb_check(REG_COMMAND_RESULT);
+    apb_check(REG_DIR_INDEX);
+    apb_check(REG_ID);
+    apb_write(REG_CONTROL, 32'h00000000);
+    apb_check(REG_CONTROL | 12'h002);
+    report_check("control_register", errors_before, 1'b1);
+
+    // hits before the bit is set
+    errors_before = total_errors();
+    set_window(8'd4);
+    for (int index = 1; index <= 4; index++) begin
+      item = send({8'd4, 8'(index)});
+    end
+    item = send({8'd4, 8'd20}, DECODE_RETRY_PENDING);
+    item = send({8'd4, 8'd21}, DECODE_FAILED);
+    wait_drained();
+    probe = lookup({8'd4, 8'd1});
+    wait_drained();
+    apb_check(REG_COUNT_LOOKUPS);
+    apb_check(REG_COUNT_HITS);
+    expected = probe.status == OUTCOME_HIT;
+    hits_before = hits_received;
+
+    // misses while it is set, pending and failed as before
+    apb_write(REG_CONTROL, 32'h00000001);
+    probes.delete();
+    for (int index = 1; index <= 4; index++) begin
+      probes.push_back(lookup({8'd4, 8'(index)}));
+    end
+    probes.push_back(lookup({8'd4, 8'd30}));
+    probes.push_back(lookup({8'd9, 8'd2}));
+    probes.push_back(lookup({8'd4, 8'd20}));
+    probes.push_back(lookup({8'd4, 8'd21}));
+    wait_drained();
+    run_cycles(20);
+    apb_check(REG_COUNT_LOOKUPS);
+    apb_check(REG_COUNT_HITS);
+    for (int position = 0; position < 6; position++) begin
+      expected &= probes[position].status == OUTCOME_MISS;
+    end
+    expected &= probes[6].status == OUTCOME_PENDING && probes[7].status == OUTCOME_FAILED;
+    expected &= hits_received == hits_before;
+
+    // rewrite while it is set
+    rewrite({8'd4, 8'd3});
+    apb_check(REG_COMMAND_RESULT);
+    expected &= model.command_result == 32'h5;
+
+    // No pin was taken, so 4:5 evicts 4:1, the oldest copy.
+    item = send({8'd4, 8'd5});
+    wait_drained();
+    apb_check(REG_CONTROL);
+
+    // hits again once it is clear
+    apb_write(REG_CONTROL, 32'hFFFFFFFE);
+    apb_check(REG_CONTROL);
+    probe = lookup({8'd4, 8'd2});
+    probes.delete();
+    probes.push_back(lookup({8'd4, 8'd1}));
+    wait_drained();
+    run_cycles(20);
+    apb_check(REG_COUNT_LOOKUPS);
+    apb_check(REG_COUNT_HITS);
+    expected &= probe.status == OUTCOME_HIT && probes[0].status == OUTCOME_MISS && hits_received == hits_before + 1;
+    report_check("control_hit_disable", errors_before, expected);
+
+    // set in mid-traffic, with a hit streaming, two queued and a lookup in every cycle against the full queue
+    errors_before = total_errors();
+    hits_before = hits_received;
+    log_before = lookup_log.size();
+    rsp_ready_percent = 50;
+    void'(lookup({8'd4, 8'd2}));
+    void'(lookup({8'd4, 8'd3}));
+    void'(lookup({8'd4, 8'd4}));
+    run_cycles(60);
+    lookup_tags.delete();
+    lookup_tags.push_back({8'd4, 8'd5});
+    lookup_tags.push_back({8'd4, 8'd4});
+    lookup_every_cycle = 1'b1;
+    run_cycles(10);
+    apb_write(REG_CONTROL, 32'h00000001);
+    change = model.last_control;
+    waiting_hits = model.hits.size();
+    run_cycles(30);
+    lookup_every_cycle = 1'b0;
+    rsp_ready_percent = 100;
+    wait_drained();
+    hit_answers = 0;
+    for (int position = log_before; position < lookup_log.size(); position++) begin
+      if (lookup_log[position].status == OUTCOME_HIT) begin
+        hit_answers++;
+      end
+    end
+    $display("BENCH control: %0d hits answered around the write, %0d of them not yet sent when it completed",
+             hit_answers, waiting_hits);
+    report_check("control_mid_traffic", errors_before, hit_answers >= 3 && waiting_hits >= 2
+                 && hits_received == hits_before + hit_answers && change.first_new_read < (1 << 30));
+
+    // The first train clears the bit and finds the write's cycle. The second sets it and starts two reads
+    // ahead of that cycle, so that only a few hits are answered before it.
+    errors_before = total_errors();
+    control_train({8'd4, 8'd5}, 1'b0, 0, clearing, access_cycle);
+`ifdef REGISTER_CHECKS
+    offset = clearing.carried_out - access_cycle;
+`else
+    offset = clearing.first_new_read - 1 - access_cycle;
+`endif
+    control_train({8'd4, 8'd5}, 1'b1, offset - 4, setting, access_cycle);
+    report_check("control_write_cycle", errors_before,
+                 control_change_exact(clearing) && control_change_exact(setting));
+
+    // set across a window move, with a sector open when WINDOW is written
+    errors_before = total_errors();
+    log_before = lookup_log.size();
+    lookup_tags.delete();
+    lookup_tags.push_back({8'd4, 8'd3});
+    lookup_tags.push_back({8'd6, 8'd1});
+    lookup_every_cycle = 1'b1;
+    item = send({8'd4, 8'd50});
+    run_cycles(100);
+    set_window(8'd6);
+    while (model.move_pending) begin
+      run_cycles(1);
+    end
+    item = send({8'd6, 8'd1});
+    wait_decoder(item);
+    run_cycles(40);
+    lookup_every_cycle = 1'b0;
+    wait_drained();
+    apb_check(REG_WINDOW);
+    apb_check(REG_CONTROL);
+    expected = 1'b1;
+    pending_answers = 0;
+    for (int position = log_before; position < lookup_log.size(); position++) begin
+      expected &= lookup_log[position].status != OUTCOME_HIT;
+      if (lookup_log[position].status == OUTCOME_PENDING) begin
+        pending_answers++;
+      end
+    end
+    apb_write(REG_CONTROL, 32'h00000000);
+    probe = lookup({8'd6, 8'd1});
+    old_track_probe = lookup({8'd4, 8'd3});
+    wait_drained();
+    report_check("control_window_move", errors_before, expected && pending_answers > 200
+                 && probe.status == OUTCOME_HIT && old_track_probe.status == OUTCOME_MISS);
+
+    // pclk reset alone during a read, with lookups in it and in the first cycle after it
+    errors_before = total_errors();
+    apb_write(REG_CONTROL, 32'h00000001);
+    fork
+      control_across_pclk_reset(1'b0, 3, data);
+      begin
+        wait (presetn === 1'b0);
+        during_reset = lookup({8'd6, 8'd1});
+        wait (presetn === 1'b1);
+        release_cycle = cycle;
+        after_reset = lookup({8'd6, 8'd1}, release_cycle + 1);
+      end
+    join
+    if (data !== 32'h00000001) begin
+      bench_fail($sformatf("CONTROL 0x%08h after a pclk reset, expected 0x00000001", data));
+    end
+    wait_drained();
+    expected = during_reset.status == OUTCOME_MISS && after_reset.status == OUTCOME_MISS
+               && after_reset.accept_cycle == release_cycle + 1;
+
+    // a write of 0 that the pclk reset abandoned, with the lookups following the value read back
+    control_across_pclk_reset(1'b1, 5, data);
+    $display("BENCH control: CONTROL reads 0x%08h after a pclk reset abandoned its write of 0", data);
+`ifdef REGISTER_CHECKS
+    if ((model.last_control.carried_out >= 0) != (data[0] == 1'b0)) begin
+      bench_fail($sformatf("CONTROL reads %0d after its abandoned write, carried out in cycle %0d", data[0],
+                           model.last_control.carried_out));
+    end
+`endif
+    model.control_readback(data[0]);
+    probe = lookup({8'd6, 8'd1});
+    wait_drained();
+    expected &= probe.status == (data[0] ? OUTCOME_MISS : OUTCOME_HIT);
+    report_check("control_pclk_reset", errors_before, expected);
+
+    // core reset alone in mid-traffic, with a lookup in the cycle that ready rises
+    errors_before = total_errors();
+    apb_write(REG_CONTROL, 32'h00000001);
+    probe = lookup({8'd6, 8'd1});
+    item = send({8'd6, 8'd2});
+    run_cycles(150);
+    expected = probe.status == OUTCOME_MISS;
+    core_reset(6);
+    after_reset = lookup({8'd6, 8'd1});
+    wait_core_ready();
+    run_cycles(2);
+    wait_drained();
+    apb_check(REG_CONTROL);
+    set_window(8'd6);
+    item = send({8'd6, 8'd1});
+    wait_drained();
+    probe = lookup({8'd6, 8'd1});
+    wait_drained();
+    run_cycles(20);
+    apb_check(REG_COUNT_HITS);
+    report_check("control_core_reset", errors_before, expected && after_reset.accept_cycle == core_ready_cycle
+                 && after_reset.status == OUTCOME_MISS && probe.status == OUTCOME_HIT);
+
+    // pin against victim choice, a lookup that would hit
+    errors_before = total_errors();
+    next_index = 100;
+    victim_trial(1'b0, 1'b0, next_index, clear_clean);
+    victim_trial(1'b1, 1'b0, next_index, set_clean);
+    report_check("control_victim_hit", errors_before, clear_clean && set_clean);
+
+    // pin against victim choice, an entry that no longer names the victim's slot
+    errors_before = total_errors();
+    victim_trial(1'b0, 1'b1, next_index, clear_clean);
+    victim_trial(1'b1, 1'b1, next_index, set_clean);
+    report_check("control_victim_entry", errors_before, clear_clean && set_clean);
+  endtask
diff -ruN a/tb/sector_cache_tb.sv b/tb/sector_cache_tb.sv
--- a/tb/sector_cache_tb.sv
+++ b/tb/sector_cache_tb.sv
@@ -139,8 +139,10 @@
   int core_ready_cycle = -1;
   int version_counter = 1;
   int watchdog_cycles = 400000;
+  int error_limit = 40;
   int trace_from = 1 << 30;
   int trace_to = 0;
+  realtime cycle_start_ns = 0.0;   // falling clk_core edge at which the current cycle began
 
   // decoder agent
   decoder_item decoder_queue [$];
@@ -246,8 +248,9 @@
     bit rsp_transfer;
     bit fmt_transfer;
     cycle++;
+    cycle_start_ns = $realtime;
 
-    if (total_errors() > 40) begin
+    if (total_errors() > error_limit) begin
       $display("BENCH FAIL: stopped after %0d errors", total_errors());
       $finish;
     end
@@ -296,6 +299,9 @@
 
     check_defined();
     check_stream_rules();
+`ifdef REGISTER_CHECKS
+    check_control_write();
+`endif
 
     // inputs for this cycle
     drive_decoder();
@@ -635,6 +641,20 @@
   int apb_wait_limit = 16;
   bit apb_abort_on_reset = 1'b1;
 
+  // Number of the last rising clk_core edge before a past moment. At 8.47 ns and 20 ns no rising edge of
+  // clk_core meets one of pclk, so the order of the two is never in doubt.
+  function automatic int core_edge_before(realtime moment);
+    int edge_number;
+    realtime edge_time;
+    edge_number = cycle;
+    edge_time = cycle_start_ns + core_period_ns / 2.0;
+    while (edge_time >= moment) begin
+      edge_number--;
+      edge_time -= core_period_ns;
+    end
+    return edge_number;
+  endfunction
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               output logic [31:0] read_data, output bit error, output bit aborted,
                               input int limit = 16);
@@ -661,6 +681,9 @@
     end
     @(negedge pclk);
     apb_penable = 1'b1;
+    if (address[11:2] == REG_CONTROL[11:2] && write) begin
+      model.control_write_begin(write_data[0], core_edge_before($realtime - apb_period_ns / 2.0));
+    end
     waits = 0;
     while (apb_pready !== 1'b1) begin
       if (!presetn && apb_abort_on_reset) begin
@@ -676,6 +699,9 @@
       end
     end
     if (!aborted) begin
+      if (address[11:2] == REG_CONTROL[11:2] && write) begin
+        model.control_write_ready(core_edge_before($realtime - apb_period_ns / 2.0) + 1);
+      end
       read_data = apb_prdata;
       error = apb_pslverr;
       if ($isunknown({apb_prdata, apb_pslverr})) begin
@@ -716,6 +742,11 @@
       bench_fail($sformatf("APB write 0x%03h = 0x%08h: pslverr %0d, expected %0d", address, data, error, answer == ANSWER_ERROR));
     end
     if (!error && answer != ANSWER_ERROR) begin
+`ifdef REGISTER_CHECKS
+      if (address[11:2] == REG_CONTROL[11:2] && model.control_change != null && model.control_change.carried_out < 0) begin
+        bench_fail($sformatf("APB write of CONTROL = 0x%08h done, but the core never carried it out", data));
+      end
+`endif
       model.apb_write(address, data, cycle);
     end
   endtask
@@ -1018,6 +1049,15 @@
                            domain, release_edge[apb]));
     end
   endtask
+
+  // CONTROL WRITE CYCLE
+  // The core carries out a register write in the one cycle in which the bridge's request register is set.
+  function automatic void check_control_write();
+    if (dut.u_apb_bridge.reg_request_q === 1'b1 && dut.u_apb_bridge.reg_write_q === 1'b1
+        && dut.u_apb_bridge.reg_address_q[11:2] == REG_CONTROL[11:2]) begin
+      model.control_write_cycle(cycle);
+    end
+  endfunction
 `endif
 
   task automatic start_run();
@@ -1101,6 +1141,7 @@
       core_period_ns = period;
     end
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    void'($value$plusargs("error_limit=%d", error_limit));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
     void'($urandom(seed));
@@ -1119,6 +1160,7 @@
       "parity": run_parity();
       "lookups": run_lookups();
       "accumulated": run_accumulated();
+      "control": run_control();
       default: bench_fail($sformatf("unknown run %s", test_name));
     endcase
 
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -6,7 +6,7 @@
 TB_INCLUDES := tb
 TB_DEPENDS := $(TB_FILES) tb/sector_cache_runs.svh
 TB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
-TB_RUNS := workload random collisions errors window inflight resets registers parity lookups accumulated
+TB_RUNS := workload random collisions errors window inflight resets registers parity lookups accumulated control
 TB_PERIOD_NS := 8.47
 TB_TIMEOUT := 300
 
