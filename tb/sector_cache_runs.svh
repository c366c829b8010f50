  // SLOT QUERIES
  function automatic int free_slots();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (model.slots[slot].state == SLOT_FREE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [15:0] oldest_cached();
    int best;
    best = -1;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (model.slots[slot].state == SLOT_VALID
          && (best < 0 || model.slots[slot].fill_cycle < model.slots[best].fill_cycle)) begin
        best = slot;
      end
    end
    return (best < 0) ? 16'hFFFF : model.slots[best].owner;
  endfunction

  function automatic bit pins_clear();
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (model.slots[slot].pins != 0 || model.slots[slot].state == SLOT_STALE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Fill the slots until the next sector start has to evict a copy that a lookup would still hit.
  task automatic fill_free_slots(logic [7:0] track, inout int next_index);
    decoder_item item;
    wait_drained();
    while (free_slots() != 0 || !model.tag_hittable(oldest_cached())) begin
      item = send({track, next_index[7:0]});
      next_index++;
      wait_drained();
    end
  endtask

  task automatic rewrite(logic [15:0] tag);
    apb_write(REG_COMMAND, {tag, 12'd0, COMMAND_REWRITE});
  endtask

  // WORKLOAD
  // Fourteen sectors back to back across two band switches, with a sustained hit stream and a sustained
  // rewrite stream in the first band. The hit and rewrite of one sector never overlap on its slot, so
  // neither stream waits for the other's lock.
  task automatic run_workload();
    decoder_item items [14];
    logic [15:0] tags [14];
    int errors_before;
    real ingress_rate;
    real hit_rate;
    real format_rate;
    int burst;
    int switches_before;
    int hit_first;
    int hit_count;
    errors_before = total_errors();
    apb_write(REG_IRQ_ENABLE, 32'h000000FF);
    set_window(8'd5);
    set_band(8'd0, 8'd63);
    run_cycles(4);
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    switches_before = model.switch_total;

    for (int sector = 0; sector < 14; sector++) begin
      if (sector < 6) begin
        tags[sector] = {8'd5, 8'(sector)};
      end else if (sector < 10) begin
        tags[sector] = {8'd5, 8'(64 + sector - 6)};
      end else begin
        tags[sector] = {8'd5, 8'(128 + sector - 10)};
      end
      items[sector] = send(tags[sector]);
    end

    fork
      begin : bands
        while (items[0].first_cycle < 0 || model.band_first != 8'd0 || !model.band_valid) begin
          run_cycles(1);
        end
        set_band(8'd64, 8'd127);
        while (model.band_first != 8'd64) begin
          run_cycles(1);
        end
        set_band(8'd128, 8'd191);
      end
      begin : hits
        for (int sector = 0; sector < 4; sector++) begin
          wait_cached(tags[sector], 4000);
          void'(lookup(tags[sector]));
        end
      end
      begin : rewrites
        for (int sector = 0; sector < 3; sector++) begin
          while (hits_received <= sector) begin
            run_cycles(1);
          end
          if (sector == 0) begin
            run_cycles(256);
          end
          rewrite(tags[sector]);
          apb_check(REG_COMMAND_RESULT);
        end
      end
    join

    wait_decoder(items[13], 9000);
    wait_drained();

    // hits queued back to back, so that the hit stream is never short of work
    hit_first = hit_spans.size();
    hit_count = 0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (model.tag_hittable(model.slots[slot].owner)) begin
        void'(lookup(model.slots[slot].owner, cycle + 2));
        hit_count++;
      end
    end
    wait_drained();
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));

    ingress_rate = real'(items[13].last_cycle - items[0].first_cycle + 1) / 14.0;
    hit_rate = span_rate(hit_spans, hit_first, hit_count);
    format_rate = best_burst_rate(format_spans, burst);
    $display("FIGURE ingress_cycles_per_sector %0.2f", ingress_rate);
    $display("FIGURE hit_cycles_per_sector %0.2f", hit_rate);
    $display("FIGURE format_cycles_per_sector %0.2f", format_rate);
    $display("FIGURE lookup_first_word_cycles %0d", worst_first_word);
    $display("BENCH workload: %0d band switches, %0d hits, %0d formatter transfers (longest burst %0d), %0d decoder stall cycles",
             model.switch_total - switches_before, hits_received, formats_received, burst, decoder_stall_cycles);
    if (ingress_rate > 512.5 || ingress_rate < 512.0) begin
      bench_fail($sformatf("ingress_cycles_per_sector %0.2f, limit 512.5", ingress_rate));
    end
    if (hit_count < 3 || hit_rate > 512.5 || hit_rate < 512.0) begin
      bench_fail($sformatf("hit_cycles_per_sector %0.2f, limit 512.5", hit_rate));
    end
    if (format_rate > 512.5 || format_rate < 512.0 || burst < 2) begin
      bench_fail($sformatf("format_cycles_per_sector %0.2f over %0d transfers, limit 512.5", format_rate, burst));
    end
    if (worst_first_word < 0 || worst_first_word > 8) begin
      bench_fail($sformatf("lookup_first_word_cycles %0d, limit 8", worst_first_word));
    end
    report_check("R5 snapshot_no_stall", errors_before,
                 model.switch_total - switches_before == 3 && formats_received == 7 && ingress_rate <= 512.5);
  endtask

  // RANDOM TRAFFIC
  logic [15:0] random_sent [$];
  bit random_generating;

  function automatic logic [15:0] random_known_tag();
    if (random_sent.size() == 0) begin
      return {8'd3, 8'($urandom % 48)};
    end
    return random_sent[$urandom % random_sent.size()];
  endfunction

  function automatic bit index_open(logic [7:0] index);
    if (model.receiving != null && model.receiving.tag[7:0] == index) begin
      return 1;
    end
    foreach (model.waiting[position]) begin
      if (model.waiting[position].tag[7:0] == index) begin
        return 1;
      end
    end
    foreach (model.unfinished[position]) begin
      if (model.unfinished[position].tag[7:0] == index) begin
        return 1;
      end
    end
    foreach (decoder_queue[position]) begin
      if (decoder_queue[position].tag[7:0] == index) begin
        return 1;
      end
    end
    if (decoder_current != null && decoder_current.tag[7:0] == index) begin
      return 1;
    end
    return 0;
  endfunction

  // A rewrite is safe to decide at any cycle of the APB transfer when its copy is not among the next
  // victims and no transfer of its index is open or queued.
  function automatic bit rewrite_safe(logic [15:0] tag);
    int slot;
    int candidates [3];
    slot = model.cached_slot(tag);
    if (slot < 0 || index_open(tag[7:0]) || model.tag_uncertain(tag)) begin
      return 0;
    end
    model.choose_candidates(candidates);
    foreach (candidates[position]) begin
      if (candidates[position] == slot) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic run_random();
    int errors_before;
    int transfers;
    errors_before = total_errors();
    apb_write(REG_IRQ_ENABLE, 32'h000000FF);
    set_window(8'd3);
    set_band(8'd4, 8'd40);
    bm_ready_percent = 70;
    fmt_ready_percent = 70;
    rsp_ready_percent = 70;
    decoder_gap_percent = 8;
    transfers = 0;
    random_generating = 1'b1;

    fork
      begin : decoder_traffic
        int pick;
        logic [15:0] tag;
        decoder_item item;
        while (transfers < 30) begin
          while (decoder_queue.size() > 1) begin
            run_cycles(1);
          end
          pick = $urandom % 100;
          if (random_sent.size() != 0 && pick < 25) begin
            tag = random_known_tag();
          end else begin
            tag = {8'd3, 8'($urandom % 48)};
          end
          if (pick < 62) begin
            item = send(tag, chance(20) ? DECODE_RETRIED : DECODE_GOOD, 512, 1'b0, $urandom % 6);
          end else if (pick < 68) begin
            item = send(tag, DECODE_GOOD, 512, 1'b1, $urandom % 6);
          end else if (pick < 71) begin
            item = send(tag, DECODE_GOOD, 100 + $urandom % 400, 1'b0, $urandom % 6);
          end else if (pick < 73) begin
            item = send(tag, DECODE_GOOD, 513 + $urandom % 4, 1'b0, $urandom % 6);
          end else if (pick < 85) begin
            item = send(tag, DECODE_RETRY_PENDING, 1, 1'b0, $urandom % 6);
          end else if (pick < 93) begin
            item = send(tag, DECODE_FAILED, 1, 1'b0, $urandom % 6);
          end else begin
            item = send({8'd9, tag[7:0]}, DECODE_GOOD, 20 + $urandom % 40, 1'b0, $urandom % 6);
          end
          if (tag[15:8] == 8'd3) begin
            random_sent.push_back(tag);
          end
          transfers++;
        end
        while (decoder_queue.size() != 0 || decoder_current != null) begin
          run_cycles(1);
        end
        random_generating = 1'b0;
      end
      begin : lookup_traffic
        logic [15:0] tag;
        while (random_generating) begin
          if (lookup_queue.size() == 0 && model.hits.size() < 3 && chance(12)) begin
            tag = chance(90) ? random_known_tag() : {8'd3, 8'(48 + $urandom % 8)};
            if (!model.tag_uncertain(tag)) begin
              void'(lookup(tag));
            end
          end
          run_cycles(1);
        end
      end
      begin : firmware
        logic [15:0] tag;
        int action;
        while (random_generating) begin
          run_cycles(150 + $urandom % 300);
          if (!random_generating) begin
            break;
          end
          action = $urandom % 6;
          tag = random_known_tag();
          case (action)
            0: begin
              if (rewrite_safe(tag) && model.formats.size() < 2) begin
                rewrite(tag);
                apb_check(REG_COMMAND_RESULT);
              end
            end
            1: begin
              if (!index_open(tag[7:0]) && !model.tag_pending(tag)) begin
                dir_check(tag[7:0]);
              end
            end
            2: apb_check(REG_BAND_CURRENT);
            3: apb_write(REG_IRQ_PENDING, $urandom & 32'h7F);
            4: apb_check(REG_WINDOW);
            default: apb_check(REG_ID);
          endcase
        end
      end
    join

    bm_ready_percent = 100;
    fmt_ready_percent = 100;
    rsp_ready_percent = 100;
    decoder_gap_percent = 0;
    wait_drained(12000);
    run_cycles(40);
    apb_check(REG_COUNT_SECTORS_GOOD);
    apb_check(REG_COUNT_CRC_ERRORS);
    apb_check(REG_COUNT_LENGTH_ERRORS);
    apb_check(REG_COUNT_OTHER_TRACK);
    apb_check(REG_COUNT_LOOKUPS);
    apb_check(REG_COUNT_HITS);
    apb_check(REG_IRQ_PENDING);
    for (int register_index = 0; register_index < 8; register_index++) begin
      apb_check(REG_ACCUMULATED + 12'(4 * register_index));
    end
    check_irq();
    if (model.band_valid) begin
      flush_parity();
      wait_drained();
    end
    $display("BENCH random: %0d transfers, %0d lookups, %0d flips, %0d start waits", transfers, lookups_answered,
             model.flips, model.start_waits);
    report_check("random_traffic", errors_before, transfers == 30);
  endtask

  // COLLISIONS
  // The sector start takes effect in s = a+2. A lookup accepted in cycle c reads the directory in r = c+1.
  // A lookup before s pins the older copy and holds the start one cycle, so later lookups in the same trial
  // show where the start went.
  task automatic reread_trial(int offset, inout int misses_seen, inout int hits_seen);
    logic [15:0] tag;
    decoder_item item;
    lookup_item probe;
    int start;
    tag = oldest_cached();
    start = cycle + 6;
    item = send(tag);
    item.start_at = start;
    probe = lookup(tag, start + 1 + offset);
    if (offset < 0) begin
      void'(lookup(tag, start + 2));
      void'(lookup(tag, start + 4));
    end
    wait_drained(4000);
    if (offset == 0 && probe.status == OUTCOME_MISS) begin
      misses_seen++;
    end
    if (offset < 0 && probe.status == OUTCOME_HIT) begin
      hits_seen++;
    end
    $display("BENCH collisions: re-read of %h (a = %0d), lookup at r = s %s %0d (request %0d) answered %0d", tag,
             item.first_cycle, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, probe.accept_cycle, probe.status);
  endtask

  task automatic update_sweep(logic [15:0] tag, logic [1:0] status, int beats, bit corrupt, int ahead, int behind);
    decoder_item item;
    int start;
    int last;
    start = cycle + 10;
    item = send(tag, status, beats, corrupt);
    item.start_at = start;
    for (int offset = -ahead; offset <= behind; offset++) begin
      void'(lookup(tag, start + offset));
    end
    if (beats > 1) begin
      last = start + beats - 1;
      for (int offset = -ahead; offset <= behind; offset++) begin
        void'(lookup(tag, last + offset));
      end
    end
    wait_drained();
  endtask

  task automatic run_collisions();
    int errors_before;
    int next_index;
    int misses_seen;
    int hits_seen;
    int waits_before;
    logic [15:0] victim;
    decoder_item item;
    int start;
    logic [31:0] result;
    int queued_seen;
    int missed_seen;
    set_window(8'd9);
    next_index = 32;

    // lookups every cycle around updates of the same sector
    errors_before = total_errors();
    update_sweep({8'd9, 8'd10}, DECODE_GOOD, 512, 1'b0, 4, 8);
    update_sweep({8'd9, 8'd11}, DECODE_FAILED, 1, 1'b0, 2, 8);
    update_sweep({8'd9, 8'd12}, DECODE_GOOD, 512, 1'b1, 3, 7);
    update_sweep({8'd9, 8'd13}, DECODE_RETRY_PENDING, 1, 1'b0, 2, 6);
    update_sweep({8'd9, 8'd13}, DECODE_RETRIED, 512, 1'b0, 3, 7);
    update_sweep({8'd9, 8'd10}, DECODE_GOOD, 300, 1'b0, 3, 7);
    report_check("collisions update_visibility", errors_before, lookups_answered > 100);

    // R4: re-read of the oldest copy with one lookup at a set offset from its start
    errors_before = total_errors();
    misses_seen = 0;
    hits_seen = 0;
    waits_before = model.pin_waits;
    for (int offset = -2; offset <= 2; offset++) begin
      fill_free_slots(8'd9, next_index);
      reread_trial(offset, misses_seen, hits_seen);
    end
    fill_free_slots(8'd9, next_index);
    victim = oldest_cached();
    start = cycle + 8;
    item = send(victim);
    item.start_at = start;
    for (int offset = -1; offset <= 4; offset++) begin
      void'(lookup(victim, start + offset));
    end
    wait_drained(9000);
    $display("BENCH collisions: %0d misses at r = s, %0d hits before it, %0d starts held by a pin",
             misses_seen, hits_seen, model.pin_waits - waits_before);
    report_check("R4 filling_slot_not_hit", errors_before,
                 misses_seen == 1 && hits_seen == 2 && model.pin_waits - waits_before >= 2);

    // rewrite against the eviction of its copy
    errors_before = total_errors();
    queued_seen = 0;
    missed_seen = 0;
    for (int lead = 40; lead >= 0; lead -= 10) begin
      fill_free_slots(8'd9, next_index);
      victim = oldest_cached();
      start = cycle + 60;
      item = send({8'd9, next_index[7:0]});
      next_index++;
      item.start_at = start;
      while (cycle < start - lead) begin
        run_cycles(1);
      end
      rewrite(victim);
      apb_read(REG_COMMAND_RESULT, result);
      model.rewrite_outcome(victim, result[2], cycle);
      if (result[2]) begin
        queued_seen++;
      end else begin
        missed_seen++;
      end
      wait_drained();
      $display("BENCH collisions: rewrite of %h issued %0d cycles before the start: %s", victim, lead,
               result[2] ? "queued" : "miss");
    end
    report_check("collisions rewrite_against_eviction", errors_before, queued_seen + missed_seen == 5);
  endtask

  // ERRORS
  task automatic flush_and_wait();
    flush_parity();
    wait_drained();
  endtask

  task automatic run_errors();
    int errors_before;
    int cancels_before;
    int stalls_before;
    decoder_item item;
    lookup_item probe;
    lookup_item second;
    set_window(8'd4);
    set_band(8'd10, 8'd40);
    apb_write(REG_IRQ_ENABLE, 32'h00000003);

    // CRC error of a member, then a member straight behind it
    errors_before = total_errors();
    cancels_before = model.cancel_total;
    item = send({8'd4, 8'd10});
    item = send({8'd4, 8'd11});
    item = send({8'd4, 8'd12}, DECODE_GOOD, 512, 1'b1);
    item = send({8'd4, 8'd13});
    wait_drained();
    flush_and_wait();
    dir_check(8'd12);
    dir_check(8'd13);
    report_check("crc_error_cancel", errors_before, model.cancel_total - cancels_before == 1 && formats_received == 2);

    // R6: member ending at beat 300 in a slot that held another sector
    errors_before = total_errors();
    item = send({8'd4, 8'd14});
    item = send({8'd4, 8'd15}, DECODE_GOOD, 300);
    wait_drained();
    flush_and_wait();
    dir_check(8'd15);
    report_check("R6 short_member_cancel", errors_before, formats_received == 4 && model.directory[15][25:16] == 300);

    // R6: member running to beat 514
    errors_before = total_errors();
    item = send({8'd4, 8'd16});
    item = send({8'd4, 8'd17}, DECODE_GOOD, 514);
    wait_drained();
    flush_and_wait();
    dir_check(8'd17);
    report_check("R6 long_member_cancel", errors_before, formats_received == 6 && model.directory[17][25:16] == 514);

    // errors outside the band, and a switching member that ends bad
    errors_before = total_errors();
    item = send({8'd4, 8'd200}, DECODE_GOOD, 512, 1'b1);
    item = send({8'd4, 8'd201}, DECODE_GOOD, 77);
    wait_drained();
    check_irq();
    set_band(8'd50, 8'd60);
    item = send({8'd4, 8'd50}, DECODE_GOOD, 512, 1'b1);
    item = send({8'd4, 8'd51});
    wait_drained();
    flush_and_wait();
    dir_check(8'd200);
    dir_check(8'd201);
    dir_check(8'd50);
    apb_check(REG_COUNT_CRC_ERRORS);
    apb_check(REG_COUNT_LENGTH_ERRORS);
    apb_check(REG_COUNT_SECTORS_GOOD);
    apb_check(REG_IRQ_PENDING);
    check_irq();
    report_check("bad_switching_member", errors_before, formats_received == 10);

    // Transfers of every status behind a member that waited for a cancel pass, and then a move. The stall
    // fills the skid buffer, and the first run of transfers passes it full. The gap of one cycle leaves one
    // beat in it, which the second run passes.
    errors_before = total_errors();
    stalls_before = decoder_stall_cycles;
    item = send({8'd4, 8'd52}, DECODE_GOOD, 512, 1'b1);
    item = send({8'd4, 8'd53});
    item = send({8'd4, 8'd54}, DECODE_RETRIED);
    item = send({8'd4, 8'd55}, DECODE_FAILED);
    item = send({8'd4, 8'd56}, DECODE_RETRY_PENDING);
    item = send({8'd4, 8'd57});
    item = send({8'd4, 8'd58}, DECODE_RETRIED, 512, 1'b0, 1);
    item = send({8'd4, 8'd59}, DECODE_FAILED);
    item = send({8'd4, 8'd60}, DECODE_RETRY_PENDING);
    item = send({8'd4, 8'd61}, DECODE_RETRIED);
    item = send({8'd4, 8'd62});
    wait_drained();
    for (int index = 53; index <= 62; index++) begin
      void'(lookup({8'd4, 8'(index)}));
    end
    wait_drained();
    for (int index = 53; index <= 62; index++) begin
      if (index != 56 && index != 60) begin
        dir_check(8'(index));
      end
    end

    // short transfers of mixed status held in the skid buffer behind a member that waits
    flush_and_wait();
    item = send({8'd4, 8'd50}, DECODE_GOOD, 512, 1'b1);
    item = send({8'd4, 8'd51}, DECODE_GOOD, 2);
    item = send({8'd4, 8'd63}, DECODE_FAILED);
    item = send({8'd4, 8'd64}, DECODE_RETRY_PENDING);
    item = send({8'd4, 8'd65}, DECODE_RETRIED, 2);
    item = send({8'd4, 8'd66}, DECODE_RETRIED);
    wait_drained();
    for (int index = 63; index <= 66; index++) begin
      void'(lookup({8'd4, 8'(index)}));
    end
    wait_drained();
    dir_check(8'd51);
    dir_check(8'd63);
    dir_check(8'd65);
    dir_check(8'd66);
    flush_and_wait();
    set_window(8'd14);
    run_cycles(40);
    apb_check(REG_WINDOW);
    apb_check(REG_STATUS);
    probe = lookup({8'd4, 8'd53});
    item = send({8'd14, 8'd53});
    wait_drained();
    second = lookup({8'd14, 8'd53});
    wait_drained();
    report_check("statuses_after_stall", errors_before, decoder_stall_cycles - stalls_before > 100
                 && probe.status == OUTCOME_MISS && second.status == OUTCOME_HIT);
  endtask

  // WINDOW
  task automatic run_window();
    int errors_before;
    int formats_before;
    decoder_item item;
    lookup_item probe;
    int failed_answers;
    set_window(8'd6);
    item = send({8'd6, 8'd101});
    wait_drained();

    // R3: the eviction of 6:101 must leave 7:101 recorded
    errors_before = total_errors();
    set_window(8'd7);
    for (int index = 101; index <= 104; index++) begin
      item = send({8'd7, 8'(index)});
    end
    wait_drained();
    probe = lookup({8'd7, 8'd101});
    void'(lookup({8'd6, 8'd101}));
    wait_drained();
    dir_check(8'd101);
    report_check("R3 eviction_keeps_new_entry", errors_before,
                 probe.status == OUTCOME_HIT && model.directory[101][3] && model.directory[101][14:7] == 8'd7);

    // track skew: late sectors and a retry of the old track after the move
    errors_before = total_errors();
    item = send({8'd7, 8'd120}, DECODE_RETRY_PENDING);
    wait_drained();
    set_window(8'd8);
    item = send({8'd7, 8'd105}, DECODE_GOOD, 64);
    item = send({8'd7, 8'd120}, DECODE_RETRIED, 40);
    wait_drained();
    void'(lookup({8'd7, 8'd120}));
    void'(lookup({8'd7, 8'd105}));
    wait_drained();
    apb_check(REG_COUNT_OTHER_TRACK);
    report_check("window_move_with_retry", errors_before, model.count_other == 2);

    // R2: failed notice and data sectors straight after a move, a lookup in every cycle
    errors_before = total_errors();
    set_window(8'd8);
    item = send({8'd8, 8'd40}, DECODE_FAILED);
    item = send({8'd8, 8'd41});
    item = send({8'd8, 8'd42});
    lookup_tags.delete();
    lookup_tags.push_back({8'd8, 8'd40});
    lookup_every_cycle = 1'b1;
    wait_decoder(item);
    run_cycles(300);
    lookup_every_cycle = 1'b0;
    wait_drained();
    failed_answers = 0;
    foreach (lookup_log[position]) begin
      if (lookup_log[position].tag == {8'd8, 8'd40} && lookup_log[position].status == OUTCOME_FAILED) begin
        failed_answers++;
      end
    end
    void'(lookup({8'd8, 8'd41}));
    void'(lookup({8'd8, 8'd42}));
    wait_drained();
    dir_check(8'd40);
    report_check("R2 no_sweep_at_move", errors_before, failed_answers > 1000 && hits_received >= 3);

    // return to an earlier track
    errors_before = total_errors();
    set_window(8'd7);
    for (int index = 101; index <= 104; index++) begin
      void'(lookup({8'd7, 8'(index)}));
    end
    wait_drained();
    item = send({8'd7, 8'd103});
    wait_drained();
    probe = lookup({8'd7, 8'd103});
    void'(lookup({8'd7, 8'd104}));
    wait_drained();
    report_check("case2 earlier_track", errors_before, probe.status == OUTCOME_HIT);

    // C1: a move closes the band, to the same track and to another
    errors_before = total_errors();
    formats_before = formats_received;
    set_window(8'd30);
    set_band(8'd10, 8'd20);
    item = send({8'd30, 8'd10});
    item = send({8'd30, 8'd12});
    wait_drained();
    apb_check(REG_ACCUMULATED);

    set_window(8'd30);
    set_band(8'd40, 8'd40);
    apb_check(REG_BAND_CURRENT);
    item = send({8'd30, 8'd10});
    item = send({8'd30, 8'd11});
    item = send({8'd30, 8'd13});
    wait_drained();
    apb_check(REG_ACCUMULATED);
    dir_check(8'd11);
    dir_check(8'd13);

    set_window(8'd31);
    item = send({8'd31, 8'd11});
    item = send({8'd31, 8'd12});
    item = send({8'd31, 8'd14});
    wait_drained();
    apb_check(REG_ACCUMULATED);
    dir_check(8'd14);

    // the switch sends the closed band's P and Q, which must hold 30:10 and 30:12 alone
    item = send({8'd31, 8'd40});
    wait_drained();
    apb_check(REG_ACCUMULATED);
    apb_check(REG_ACCUMULATED + 12'd4);
    apb_check(REG_BAND_CURRENT);
    flush_and_wait();
    report_check("C1 band_closed_at_move", errors_before,
                 formats_received == formats_before + 4 && !model.accumulated[11] && !model.accumulated[14]);

    // 31:12 was never accumulated, although bit 12 was still set for 30:12 when it ended
    errors_before = total_errors();
    dir_check(8'd12);
    report_check("band_member_after_move", errors_before, !model.directory[12][6]);
  endtask

  // IN-FLIGHT TABLE
  // Notice indices are spread over the whole range so that every entry holds a different pattern of bits.
  function automatic logic [15:0] notice_tag(int position);
    return {8'd2, 8'((position * 37 + 3) % 255)};
  endfunction

  // Indices of even parity, so that no two lie one bit apart. The complement keeps the parity.
  function automatic logic [7:0] spread_index(int position, bit inverted);
    logic [6:0] low;
    low = 7'((position * 37 + 5) % 128);
    return inverted ? ~{^low, low} : {^low, low};
  endfunction

  // Entries 0 to 2 hold retries of indices 1 to 3. The notice for index 3 and then a transfer of index 2 end
  // back to back a set number of cycles into an APB directory read, which takes the port after 15 cycles of
  // lookups, so that over the trials the first update is displaced and the second ends behind it.
  task automatic displaced_trial(int delay, inout int clean);
    logic [7:0] track;
    decoder_item item;
    lookup_item probes [3];
    track = 8'(20 + delay % 2);
    set_window(track);
    for (int index = 1; index <= 3; index++) begin
      item = send({track, 8'(index)}, DECODE_RETRY_PENDING);
    end
    wait_drained();
    lookup_tags.delete();
    lookup_tags.push_back({track, 8'd200});
    lookup_every_cycle = 1'b1;
    run_cycles(4);
    fork
      apb_write(REG_DIR_ACCESS, 32'd1);
      begin
        while (apb_penable !== 1'b1) begin
          run_cycles(1);
        end
        item = send({track, 8'd3}, DECODE_FAILED);
        item.start_at = cycle + delay;
        if (delay % 4 < 2) begin
          item = send({track, 8'd2}, DECODE_FAILED);
        end else begin
          item = send({track, 8'd2}, DECODE_RETRIED, 1);
        end
      end
    join
    wait_decoder(item);
    run_cycles(20);
    lookup_every_cycle = 1'b0;
    wait_drained();
    for (int index = 1; index <= 3; index++) begin
      probes[index-1] = lookup({track, 8'(index)});
    end
    wait_drained();
    if (probes[0].status == OUTCOME_PENDING && probes[1].status == OUTCOME_FAILED
        && probes[2].status == OUTCOME_FAILED) begin
      clean++;
    end
  endtask

  task automatic run_inflight();
    int errors_before;
    int deferred_before;
    decoder_item item;
    decoder_item blocked;
    lookup_item probe;
    int stalls_before;
    int accepted_before;
    int kept [3];
    logic [7:0] track;
    logic [7:0] index;
    int first_lookup;
    int pending_answers;
    int failed_answers;
    int end_answers;
    int clean;
    set_window(8'd2);
    set_band(8'd0, 8'd254);
    item = send({8'd2, 8'd0});
    wait_drained();

    // INFLIGHT_DEPTH - 1 retries outstanding, each answering pending
    errors_before = total_errors();
    for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
      item = send(notice_tag(position), DECODE_RETRY_PENDING);
    end
    wait_drained();
    for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
      void'(lookup(notice_tag(position)));
    end
    wait_drained();

    // new sectors still take the kept entry, back to back
    stalls_before = decoder_stall_cycles;
    // indices 1, 4 and 5 hold no notice
    item = send({8'd2, 8'd1});
    item = send({8'd2, 8'd4});
    item = send({8'd2, 8'd5});
    wait_drained();
    if (decoder_stall_cycles != stalls_before) begin
      bench_fail($sformatf("%0d stall cycles for sectors beside %0d retries", decoder_stall_cycles - stalls_before,
                           INFLIGHT_DEPTH - 1));
    end

    // retries completing, and the notices refilled
    item = send(notice_tag(5), DECODE_RETRIED);
    item = send(notice_tag(6), DECODE_FAILED);
    item = send(notice_tag(7), DECODE_RETRIED, 512, 1'b1);
    wait_drained();
    for (int position = 4; position < 9; position++) begin
      void'(lookup(notice_tag(position)));
    end
    wait_drained();
    for (int position = 5; position < 8; position++) begin
      item = send(notice_tag(position), DECODE_RETRY_PENDING);
    end
    wait_drained();
    report_check("inflight retries_complete", errors_before, model.inflight.size() == INFLIGHT_DEPTH - 1);

    // the switch waits for the last retry of the band, wherever its entry is
    errors_before = total_errors();
    deferred_before = model.deferred_total;
    set_band(8'd255, 8'd255);
    item = send({8'd2, 8'd255});
    kept = '{80, 40, 13};
    for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
      if (position != kept[0] && position != kept[1] && position != kept[2]) begin
        item = send(notice_tag(position), DECODE_FAILED);
      end
    end
    item = send({8'd2, 8'd255});
    foreach (kept[position]) begin
      item = send(notice_tag(kept[position]), DECODE_FAILED);
      item = send({8'd2, 8'd255});
    end
    wait_drained();
    apb_check(REG_COUNT_DEFERRED);
    apb_check(REG_BAND_CURRENT);
    report_check("inflight deferral_by_entry", errors_before,
                 model.deferred_total - deferred_before == 4 && model.band_first == 8'd255);

    // one notice more than the table allows stalls the port for good
    errors_before = total_errors();
    for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
      item = send(notice_tag(position), DECODE_RETRY_PENDING);
    end
    wait_drained();
    accepted_before = ingress_sectors;
    item = send({8'd2, 8'd254}, DECODE_RETRY_PENDING);
    blocked = send({8'd2, 8'd253});
    run_cycles(300);
    probe = lookup(notice_tag(1));
    run_cycles(20);
    if (blocked.first_cycle >= 0 && blocked.done) begin
      bench_fail("a sector passed behind a notice with no entry to take");
    end
    if (!probe.answered || probe.status != OUTCOME_PENDING) begin
      bench_fail("lookup port not served while ingress is stalled");
    end
    report_check("inflight full_table_stall", errors_before, ingress_sectors - accepted_before <= 1 && probe.answered);

    // only a core reset ends it
    core_reset(4);
    wait_core_ready();
    probe = lookup(notice_tag(1));
    wait_drained();
    if (probe.status != OUTCOME_MISS) begin
      bench_fail("in-flight entries survived a core reset");
    end

    // every entry holds each index bit once as 1 and once as 0, beside neighbours one bit away
    errors_before = total_errors();
    pending_answers = 0;
    for (int round = 0; round < 2; round++) begin
      track = 8'(3 + round);
      set_window(track);
      for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
        item = send({track, spread_index(position, round)}, DECODE_RETRY_PENDING);
      end
      wait_drained();
      first_lookup = lookup_log.size();
      for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
        index = spread_index(position, round);
        void'(lookup({track, index}));
        void'(lookup({track + 8'd2, index}));
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          void'(lookup({track, index ^ (8'd1 << bit_index)}));
        end
      end
      wait_drained();
      for (int position = first_lookup; position < lookup_log.size(); position++) begin
        if (lookup_log[position].status == OUTCOME_PENDING) begin
          pending_answers++;
        end
      end
    end
    report_check("inflight_index_bits", errors_before, pending_answers == 2 * (INFLIGHT_DEPTH - 1));

    // every retry entry taken over by a short sector of its tag, in rising and then falling order
    errors_before = total_errors();
    failed_answers = 0;
    for (int round = 0; round < 2; round++) begin
      track = 8'(8 + round);
      set_window(track);
      for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
        item = send({track, spread_index(position, 0)}, DECODE_RETRY_PENDING);
      end
      wait_drained();
      for (int step = 0; step < INFLIGHT_DEPTH - 1; step++) begin
        item = send({track, spread_index((round == 0) ? step : INFLIGHT_DEPTH - 2 - step, 0)}, DECODE_RETRIED, 8);
      end
      wait_drained();
      first_lookup = lookup_log.size();
      for (int position = 0; position < INFLIGHT_DEPTH - 1; position++) begin
        void'(lookup({track, spread_index(position, 0)}));
      end
      wait_drained();
      for (int position = first_lookup; position < lookup_log.size(); position++) begin
        if (lookup_log[position].status == OUTCOME_FAILED) begin
          failed_answers++;
        end
      end
    end
    report_check("inflight_takeover_each_entry", errors_before, failed_answers == 2 * (INFLIGHT_DEPTH - 1));

    // transfers that end right behind another, while entries 0 to 7 hold retries
    errors_before = total_errors();
    set_window(8'd6);
    for (int entry = 0; entry < 8; entry++) begin
      item = send({8'd6, 8'(16 * entry + 1)}, DECODE_RETRY_PENDING);
    end
    wait_drained();
    item = send({8'd6, 8'd33}, DECODE_FAILED);
    item = send({8'd6, 8'd17}, DECODE_FAILED);
    wait_drained();
    item = send({8'd6, 8'd65}, DECODE_FAILED);
    item = send({8'd6, 8'd97}, DECODE_RETRIED, 1);
    wait_drained();
    first_lookup = lookup_log.size();
    for (int entry = 0; entry < 8; entry++) begin
      void'(lookup({8'd6, 8'(16 * entry + 1)}));
    end
    wait_drained();
    item = send({8'd6, 8'd81}, DECODE_RETRIED);
    wait_drained();
    probe = lookup({8'd6, 8'd81});
    void'(lookup({8'd6, 8'd113}));
    wait_drained();
    // pending, failed, failed, pending, failed, pending, failed, pending
    end_answers = 0;
    for (int position = first_lookup; position < first_lookup + 8; position++) begin
      end_answers = end_answers * 4 + lookup_log[position].status;
    end

    // the same with the first update displaced by an APB access that has waited behind lookups
    clean = 0;
    for (int delay = 0; delay < 32; delay++) begin
      displaced_trial(delay, clean);
    end
    report_check("end_stage_second_place", errors_before,
                 end_answers == 16'b10_11_11_10_11_10_11_10 && probe.status == OUTCOME_HIT && clean == 32);

    // entry 31 holds the retry of a band member until its data sector takes the entry over
    errors_before = total_errors();
    deferred_before = model.deferred_total;
    set_window(8'd7);
    set_band(8'd10, 8'd20);
    item = send({8'd7, 8'd10});
    wait_drained();
    for (int entry = 0; entry < 31; entry++) begin
      item = send({8'd7, 8'(100 + entry)}, DECODE_RETRY_PENDING);
    end
    item = send({8'd7, 8'd15}, DECODE_RETRY_PENDING);
    wait_drained();
    set_band(8'd40, 8'd50);
    item = send({8'd7, 8'd40});
    wait_drained();
    apb_check(REG_BAND_CURRENT);
    // other entries released, by a failed notice and by a data sector, leave entry 31 a retry
    item = send({8'd7, 8'd100}, DECODE_FAILED);
    item = send({8'd7, 8'd101}, DECODE_RETRIED);
    item = send({8'd7, 8'd42});
    wait_drained();
    apb_check(REG_BAND_CURRENT);
    item = send({8'd7, 8'd15}, DECODE_RETRIED);
    item = send({8'd7, 8'd41});
    wait_drained();
    apb_check(REG_COUNT_DEFERRED);
    apb_check(REG_BAND_CURRENT);
    probe = lookup({8'd7, 8'd15});
    void'(lookup({8'd7, 8'd41}));
    void'(lookup({8'd7, 8'd100}));
    void'(lookup({8'd7, 8'd102}));
    void'(lookup({8'd7, 8'd130}));
    wait_drained();
    flush_and_wait();
    report_check("retry_closed_by_sector", errors_before,
                 model.deferred_total - deferred_before == 2 && model.band_first == 8'd40 && probe.status == OUTCOME_HIT);
  endtask

  // RESETS
  logic [63:0] frozen_bm_tdata;
  logic [63:0] frozen_fmt_data;
  logic [8:0] frozen_controls;
  logic [31:0] frozen_prdata;

  task automatic stop_clocks();
    core_clock_enable = 1'b0;
    apb_clock_enable = 1'b0;
    scan_clock_enable = 1'b0;
    #(apb_period_ns * 2);
  endtask

  task automatic start_clocks();
    core_clock_enable = 1'b1;
    apb_clock_enable = 1'b1;
  endtask

  task automatic check_frozen(int count);
    repeat (count) begin
      @(negedge clk_core);
      if (bm_tdata !== frozen_bm_tdata || fmt_data !== frozen_fmt_data || apb_prdata !== frozen_prdata
          || {dec_ready, lkp_req_ready, bm_tvalid, lkp_rsp_valid, fmt_valid, apb_pready, apb_pslverr, apb_irq, bm_tlast}
             !== frozen_controls) begin
        bench_fail($sformatf("outputs moved on clk_core or pclk in test mode (scan_en %b)", scan_en));
        break;
      end
    end
  endtask

  localparam int TEST_MODE_PCLK_RESET_EDGE = 12;
  localparam int TEST_MODE_BOTH_RESETS_EDGE = 15;

  // An APB read in test mode, clocked by scan_clk alone from its first edge after the resets. done_edge is the
  // scan_clk edge that completes the transfer, counted from that first edge. The clock stops eight edges later,
  // once both sides of the bridge are idle again.
  task automatic scan_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                           output int done_edge);
    int edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    scan_clock_enable = 1'b1;
    @(negedge scan_clk);
    apb_penable = 1'b1;
    edges = 1;
    while (apb_pready !== 1'b1 && edges < 40) begin
      @(negedge scan_clk);
      edges++;
    end
    done_edge = edges + 1;
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge scan_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (8) @(negedge scan_clk);
    scan_clock_enable = 1'b0;
  endtask

  // The core reset starts a set number of clk_core cycles into the access phase, so that over the trials it meets
  // the request before, between and after the two stages of its synchronizer.
  task automatic r9_trial(int core_delay, inout int clean);
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h000000FF, data, error, aborted, 400);
      begin
        while (apb_penable !== 1'b1) begin
          @(negedge clk_core);
        end
        run_cycles(core_delay);
        core_reset(3);
      end
`ifdef REGISTER_CHECKS
      watch_reset(1'b0);
`endif
    join
    wait_core_ready();
    apb_read(REG_IRQ_ENABLE, data);
    run_cycles(60);
    apb_read(REG_IRQ_ENABLE, data);
    if (data == 32'd0) begin
      clean++;
    end else begin
      bench_fail($sformatf("IRQ_ENABLE 0x%08h after a core reset %0d cycles into its write (pslverr %0d)",
                           data, core_delay, error));
    end
  endtask

  task automatic run_resets();
    int errors_before;
    decoder_item item;
    decoder_item follower;
    lookup_item probe;
    lookup_item first_probe;
    logic [31:0] data;
    bit error;
    bit aborted;
    int clean;
    int errors_registers;
    int pclk_reset_edge;
    int both_reset_edge;

    // core reset alone in mid-traffic, with state in every register
    errors_before = total_errors();
    set_window(8'd2);
    set_band(8'd1, 8'd1);
    apb_write(REG_IRQ_ENABLE, 32'h000000FF);
    item = send({8'd2, 8'd1});
    item = send({8'd2, 8'd2});
    item = send({8'd2, 8'd7}, DECODE_GOOD, 512, 1'b1);
    item = send({8'd2, 8'd8}, DECODE_GOOD, 40);
    item = send({8'd3, 8'd9}, DECODE_GOOD, 20);
    wait_drained();
    set_band(8'd30, 8'd40);
    dir_write(8'd33, 48'h1234_5678_9ABC, 48'h0000_0000_0F0F);
    void'(lookup({8'd2, 8'd2}));
    wait_drained();
    bm_ready_percent = 30;
    fmt_ready_percent = 30;
    void'(lookup({8'd2, 8'd1}));
    rewrite({8'd2, 8'd2});
    item = send({8'd2, 8'd3});
    run_cycles(200);
`ifdef REGISTER_CHECKS
    errors_registers = total_errors();
    fork
      watch_reset(1'b0);
    join_none
`endif
    core_reset(6);
    bm_ready_percent = 100;
    fmt_ready_percent = 100;
    follower = send({8'd2, 8'd4});
    first_probe = lookup({8'd2, 8'd1});
    apb_check(REG_STATUS);
    wait_core_ready();
    run_cycles(2);
    if (follower.first_cycle != core_ready_cycle || first_probe.accept_cycle != core_ready_cycle) begin
      bench_fail($sformatf("first access after the sweep not taken in cycle %0d (beat %0d, lookup %0d)",
                           core_ready_cycle, follower.first_cycle, first_probe.accept_cycle));
    end
    $display("FIGURE core_reset_ready_cycles %0d", core_ready_cycle - core_release_cycle);
    wait_drained();
    run_cycles(20);
    for (logic [11:0] offset = REG_ID; offset <= REG_DIR_MASK_HIGH; offset += 4) begin
      if (offset != REG_COMMAND && offset != 12'h01C) begin
        apb_check(offset);
      end
    end
    for (logic [11:0] offset = REG_IRQ_PENDING; offset <= REG_COUNT_DEFERRED; offset += 4) begin
      apb_check(offset);
    end
    for (int register_index = 0; register_index < 8; register_index++) begin
      apb_check(REG_ACCUMULATED + 12'(4 * register_index));
    end
    report_check("core_reset_alone", errors_before, first_probe.status == OUTCOME_MISS);
`ifdef REGISTER_CHECKS
    report_check("core_reset_registers", errors_registers, release_edge[0] == 2);
`endif

    // pclk reset alone in mid-traffic
    errors_before = total_errors();
    set_window(8'd2);
    apb_write(REG_IRQ_ENABLE, 32'h00000010);
    item = send({8'd2, 8'd5});
    item = send({8'd2, 8'd6});
    run_cycles(100);
`ifdef REGISTER_CHECKS
    errors_registers = total_errors();
`endif
    fork
      apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h00000055, data, error, aborted, 400);
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b0;
        apb_in_reset = 1'b1;
        repeat (3) begin
          @(negedge pclk);
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
            bench_fail("APB outputs not 0 during the pclk reset");
          end
        end
        @(posedge pclk);
        #1;
        presetn = 1'b1;
        apb_in_reset = 1'b0;
      end
`ifdef REGISTER_CHECKS
      watch_reset(1'b1);
`endif
    join
    apb_transfer(1'b0, REG_IRQ_ENABLE, 32'd0, data, error, aborted, 60);
    if (aborted || error || (data != 32'h55 && data != 32'h10)) begin
      bench_fail($sformatf("first APB read after the pclk reset: 0x%08h, error %0d", data, error));
    end
    model.irq_enable = data;
    apb_check(REG_ID);
    wait_drained();
    void'(lookup({8'd2, 8'd6}));
    wait_drained();
    report_check("pclk_reset_alone", errors_before, hits_received >= 1);
`ifdef REGISTER_CHECKS
    report_check("pclk_reset_registers", errors_registers, release_edge[1] == 2);
`endif

    // R9: a core reset of three cycles during an APB write
    errors_before = total_errors();
    clean = 0;
    for (int delay = 0; delay < 8; delay++) begin
      r9_trial(delay, clean);
    end
    report_check("R9 short_core_reset", errors_before, clean == 8);

    // R8: in test mode the trees run on scan_clk alone, whatever scan_en does
    errors_before = total_errors();
    set_window(8'd2);
    item = send({8'd2, 8'd9});
    wait_drained();
    probe = lookup({8'd2, 8'd9});
    run_cycles(1);
    stop_clocks();
    engine_enable = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    frozen_bm_tdata = bm_tdata;
    frozen_fmt_data = fmt_data;
    frozen_prdata = apb_prdata;
    frozen_controls = {dec_ready, lkp_req_ready, bm_tvalid, lkp_rsp_valid, fmt_valid, apb_pready, apb_pslverr, apb_irq, bm_tlast};
    start_clocks();
    check_frozen(20);
    scan_en = 1'b1;
    check_frozen(20);
    stop_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    engine_enable = 1'b1;
    start_clocks();
    wait_drained();
    report_check("R8 capture_on_scan_clk", errors_before, probe.status == OUTCOME_HIT && probe.first_word_cycle >= 0);

    // resets in test mode, each released with scan_clk stopped
    errors_before = total_errors();
    run_cycles(1);
    stop_clocks();
    engine_enable = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    presetn = 1'b0;
    #(scan_period_ns);
    presetn = 1'b1;
    scan_read(REG_ID, data, error, pclk_reset_edge);
    if (data !== ID_VALUE || error !== 1'b0 || pclk_reset_edge != TEST_MODE_PCLK_RESET_EDGE) begin
      bench_fail($sformatf("test mode, first read after presetn: 0x%08h, error %0d, done at scan_clk edge %0d, expected %0d",
                           data, error, pclk_reset_edge, TEST_MODE_PCLK_RESET_EDGE));
    end
    rst_core_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    #(scan_period_ns);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    scan_read(REG_ID, data, error, both_reset_edge);
    if (data !== ID_VALUE || error !== 1'b0 || both_reset_edge != TEST_MODE_BOTH_RESETS_EDGE) begin
      bench_fail($sformatf("test mode, first read after both resets: 0x%08h, error %0d, done at scan_clk edge %0d, expected %0d",
                           data, error, both_reset_edge, TEST_MODE_BOTH_RESETS_EDGE));
    end

    // back to functional mode through both resets
    stop_clocks();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    apb_in_reset = 1'b1;
    test_mode = 1'b0;
    start_clocks();
    engine_enable = 1'b1;
    fork
      core_reset(6);
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        apb_in_reset = 1'b0;
      end
    join
    wait_core_ready();
    apb_check(REG_STATUS);
    report_check("test_mode_resets", errors_before, pclk_reset_edge == TEST_MODE_PCLK_RESET_EDGE
                 && both_reset_edge == TEST_MODE_BOTH_RESETS_EDGE);
  endtask

  // REGISTERS
  task automatic run_registers();
    int errors_before;
    decoder_item item;
    lookup_item probe;
    logic [11:0] unused [6];
    logic [31:0] data;
    int low_while_full;
    int first_span;
    int freed;
    int low_cycles [$];

    // reset values and identification
    errors_before = total_errors();
    apb_check(REG_ID);
    apb_check(REG_ID | 12'h003);
    apb_check(REG_STATUS);
    apb_check(REG_WINDOW);
    apb_check(REG_BAND_NEXT);
    apb_check(REG_BAND_CURRENT);
    apb_check(REG_COMMAND_RESULT);
    apb_check(REG_DIR_INDEX);
    apb_check(REG_DIR_DATA_LOW);
    apb_check(REG_DIR_DATA_HIGH);
    apb_check(REG_DIR_MASK_LOW);
    apb_check(REG_DIR_MASK_HIGH);
    apb_check(REG_IRQ_PENDING);
    apb_check(REG_IRQ_ENABLE);
    for (logic [11:0] offset = REG_COUNT_SECTORS_GOOD; offset <= REG_COUNT_DEFERRED; offset += 4) begin
      apb_check(offset);
    end
    for (int register_index = 0; register_index < 8; register_index++) begin
      apb_check(REG_ACCUMULATED + 12'(4 * register_index));
    end
    unused = '{12'h01C, 12'h038, 12'h048, 12'h06C, 12'h0A0, 12'hFFC};
    foreach (unused[position]) begin
      apb_write(unused[position], 32'hFFFFFFFF);
      apb_check(unused[position]);
    end
    report_check("registers reset_values", errors_before, 1'b1);

    // read-write registers, unused bits and read-only registers
    errors_before = total_errors();
    apb_write(REG_DIR_INDEX, 32'hFFFFFF5A);
    apb_check(REG_DIR_INDEX);
    apb_write(REG_DIR_DATA_LOW, 32'hA5A55A5A);
    apb_write(REG_DIR_DATA_HIGH, 32'hFFFF1234);
    apb_check(REG_DIR_DATA_LOW);
    apb_check(REG_DIR_DATA_HIGH);
    apb_write(REG_DIR_MASK_LOW, 32'h0F0F0F0F);
    apb_write(REG_DIR_MASK_HIGH, 32'hFFFF00FF);
    apb_check(REG_DIR_MASK_LOW);
    apb_check(REG_DIR_MASK_HIGH);
    apb_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    apb_check(REG_IRQ_ENABLE);
    check_irq();
    apb_write(REG_IRQ_PENDING, 32'h00000080);
    apb_check(REG_IRQ_PENDING);
    run_cycles(4);
    check_irq();
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFFFFFF);
    apb_write(REG_BAND_CURRENT, 32'hFFFFFFFF);
    apb_write(REG_COUNT_SECTORS_GOOD, 32'hFFFF);
    apb_write(REG_ACCUMULATED, 32'hFFFFFFFF);
    apb_check(REG_ID);
    apb_check(REG_BAND_CURRENT);
    apb_check(REG_COUNT_SECTORS_GOOD);
    apb_check(REG_ACCUMULATED);
    apb_check(REG_STATUS);
    report_check("registers read_write", errors_before, 1'b1);

    // errors on BAND_NEXT and COMMAND
    errors_before = total_errors();
    apb_write(REG_COMMAND, {16'd0, 12'd0, COMMAND_FLUSH}, 1'b1);
    apb_write(REG_COMMAND, 32'h00000000, 1'b1);
    apb_write(REG_COMMAND, 32'h00000003, 1'b1);
    apb_write(REG_COMMAND, 32'h0000000F, 1'b1);
    apb_write(REG_BAND_NEXT, {16'd0, 8'd9, 8'd10}, 1'b1);
    apb_write(REG_BAND_NEXT, {16'd0, 8'd255, 8'd0}, 1'b1);
    apb_check(REG_BAND_NEXT);
    apb_check(REG_STATUS);
    apb_write(REG_BAND_NEXT, {16'd0, 8'd254, 8'd0});
    apb_check(REG_BAND_NEXT);
    apb_check(REG_STATUS);
    apb_write(REG_BAND_NEXT, {16'd0, 8'd30, 8'd20});
    apb_check(REG_BAND_NEXT);
    rewrite({8'd0, 8'd77});
    apb_check(REG_COMMAND_RESULT);
    report_check("registers errors", errors_before, 1'b1);

    // window, band and counters with traffic
    errors_before = total_errors();
    apb_write(REG_IRQ_PENDING, 32'hFF);
    set_window(8'd12);
    apb_check(REG_WINDOW);
    set_band(8'd20, 8'd30);
    item = send({8'd12, 8'd20});
    item = send({8'd12, 8'd21}, DECODE_GOOD, 512, 1'b1);
    run_cycles(700);
    // nothing queued behind the open sector, so the move has one boundary to take
    set_window(8'd13);
    apb_read(REG_STATUS, data);
    if (data[1] !== 1'b1 || data[7] !== 1'b1) begin
      bench_fail($sformatf("STATUS 0x%08h while a move waits behind an open sector", data));
    end
    wait_drained();
    apb_check(REG_WINDOW);
    apb_check(REG_BAND_NEXT);
    set_window(8'd12);
    set_band(8'd20, 8'd30);
    item = send({8'd12, 8'd90}, DECODE_FAILED);
    item = send({8'd12, 8'd22});
    item = send({8'd12, 8'd23});
    item = send({8'd12, 8'd24});
    wait_drained();
    void'(lookup({8'd12, 8'd24}));
    void'(lookup({8'd12, 8'd23}));
    void'(lookup({8'd12, 8'd90}));
    wait_drained();
    rewrite({8'd12, 8'd24});
    apb_check(REG_COMMAND_RESULT);
    wait_drained();
    run_cycles(20);
    for (logic [11:0] offset = REG_COUNT_SECTORS_GOOD; offset <= REG_COUNT_DEFERRED; offset += 4) begin
      apb_check(offset);
    end
    apb_check(REG_STATUS);
    apb_check(REG_WINDOW);
    apb_check(REG_BAND_CURRENT);
    apb_check(REG_BAND_NEXT);
    apb_check(REG_IRQ_PENDING);
    apb_check(REG_ACCUMULATED);
    check_irq();
    apb_write(REG_IRQ_PENDING, 32'h00000010);
    apb_check(REG_IRQ_PENDING);
    apb_write(REG_IRQ_ENABLE, 32'h00000000);
    run_cycles(4);
    check_irq();
    set_band(8'd40, 8'd50);
    set_window(8'd12);
    apb_check(REG_BAND_NEXT);
    apb_check(REG_STATUS);
    apb_check(REG_BAND_CURRENT);
    item = send({8'd12, 8'd24});
    wait_drained();
    report_check("registers traffic", errors_before, 1'b1);

    // directory indirect access
    errors_before = total_errors();
    dir_check(8'd23);
    dir_check(8'd21);
    dir_check(8'd90);
    dir_write(8'd60, model.make_entry(1, ENTRY_FAILED, 0, 0, 0, 8'd12, 0, 0), {48{1'b1}});
    dir_check(8'd60);
    dir_write(8'd61, model.make_entry(1, ENTRY_DECODED, 1, 0, 0, 8'd12, 0, 512), {48{1'b1}});
    dir_write(8'd24, 48'h0000_0000_0004, 48'h0000_0000_0006);
    dir_write(8'd62, 48'hFFFF_FFFF_FFFF, 48'hAAAA_AAAA_AAAA);
    dir_check(8'd24);
    dir_check(8'd62);
    apb_check(REG_DIR_DATA_HIGH);
    probe = lookup({8'd12, 8'd60});
    void'(lookup({8'd12, 8'd61}));
    void'(lookup({8'd12, 8'd24}));
    void'(lookup({8'd12, 8'd62}));
    wait_drained();
    apb_write(REG_DIR_INDEX, 32'd63);
    apb_write(REG_DIR_ACCESS, 32'd3);
    dir_check(8'd63);
    report_check("registers directory", errors_before, probe.status == OUTCOME_FAILED);

    // APB against lookups on the directory port
    errors_before = total_errors();
    lookup_tags.delete();
    lookup_tags.push_back({8'd12, 8'd23});
    lookup_tags.push_back({8'd12, 8'd60});
    lookup_tags.push_back({8'd12, 8'd99});
    lookup_tags.push_back({8'd12, 8'd61});
    bm_ready_percent = 100;
    lookup_every_cycle = 1'b1;
    for (int access = 0; access < 6; access++) begin
      dir_check(8'(200 + access));
      dir_write(8'(210 + access), 48'h0000_0000_0001, {48{1'b1}});
    end
    // a rewrite waits for a cycle without a lookup request, and after 16 cycles takes one
    for (int command = 0; command < 2; command++) begin
      rewrite({8'd12, 8'd23});
      run_cycles(60);
      apb_check(REG_COMMAND_RESULT);
    end
    lookup_every_cycle = 1'b0;
    wait_drained();
    run_cycles(20);
    apb_check(REG_COUNT_LOOKUPS);
    apb_check(REG_COUNT_HITS);
    report_check("registers apb_against_lookups", errors_before, 1'b1);

    // a rewrite behind lookups in every cycle counts only cycles with a free formatter place
    errors_before = total_errors();
    item = send({8'd12, 8'd120});
    item = send({8'd12, 8'd121});
    wait_drained();
    lookup_tags.delete();
    lookup_tags.push_back({8'd12, 8'd99});
    lookup_every_cycle = 1'b1;
    fmt_ready_percent = 0;
    for (int command = 0; command < 4; command++) begin
      rewrite({8'd12, (command < 2) ? 8'd120 : 8'd121});
      run_cycles(40);
      apb_check(REG_COMMAND_RESULT);
    end
    rewrite({8'd12, 8'd120});
    low_while_full = 0;
    repeat (200) begin
      run_cycles(1);
      if (lkp_req_ready !== 1'b1) begin
        low_while_full++;
      end
    end
    first_span = format_spans.size();
    fmt_ready_percent = 100;
    low_cycles.delete();
    repeat (700) begin
      run_cycles(1);
      if (lkp_req_ready !== 1'b1) begin
        low_cycles.push_back(cycle);
      end
    end
    lookup_every_cycle = 1'b0;
    wait_drained();
    apb_check(REG_COMMAND_RESULT);

    // The first rewrite's place is free from the cycle after its word 511, so the sixteenth cycle counted is
    // the sixteenth from there, and lkp_req_ready, a register, is low in the cycle after it alone.
    freed = format_spans[first_span].last_cycle + 1;
    $display("BENCH registers: lkp_req_ready low in %p, formatter place free from %0d", low_cycles, freed);
    if (low_while_full != 0) begin
      bench_fail($sformatf("lkp_req_ready low in %0d cycles while the format queue was full", low_while_full));
    end
    if (low_cycles.size() != 1 || low_cycles[0] != freed + 16) begin
      bench_fail($sformatf("lkp_req_ready low in %p, expected cycle %0d alone", low_cycles, freed + 16));
    end
    report_check("rewrite_wait_limit", errors_before,
                 low_while_full == 0 && low_cycles.size() == 1 && low_cycles[0] == freed + 16);
  endtask

  // PARITY
  // Formatter transfers from a given one on, as D (rewrite data), P and Q.
  function automatic string kind_letters(int first);
    string letters;
    letters = "";
    for (int position = first; position < format_kinds.size(); position++) begin
      case (format_kinds[position])
        KIND_DATA: letters = {letters, "D"};
        KIND_P: letters = {letters, "P"};
        KIND_Q: letters = {letters, "Q"};
        default: letters = {letters, "?"};
      endcase
    end
    return letters;
  endfunction

  task automatic run_parity();
    int errors_before;
    int deferred_before;
    int formats_before;
    decoder_item item;
    lookup_item probe;
    lookup_item second;
    sector_image parity_image;
    logic [31:0] data;
    int kinds_before;
    string switch_order;
    string flush_order;
    set_window(8'd5);
    set_band(8'd10, 8'd20);

    // R1: a member read twice, back to back and later, and a retry of an accumulated member
    errors_before = total_errors();
    item = send({8'd5, 8'd10});
    item = send({8'd5, 8'd11});
    item = send({8'd5, 8'd11});
    item = send({8'd5, 8'd12});
    wait_drained();
    item = send({8'd5, 8'd12});
    item = send({8'd5, 8'd13});
    wait_drained();
    item = send({8'd5, 8'd13}, DECODE_RETRY_PENDING);
    item = send({8'd5, 8'd13}, DECODE_RETRIED);
    wait_drained();
    apb_check(REG_ACCUMULATED);
    dir_check(8'd11);
    dir_check(8'd13);

    // case 1: a retry of the band is outstanding when the next band's first sector arrives
    deferred_before = model.deferred_total;
    item = send({8'd5, 8'd14}, DECODE_RETRY_PENDING);
    wait_drained();
    set_band(8'd30, 8'd40);
    item = send({8'd5, 8'd30});
    wait_drained();
    dir_check(8'd30);
    apb_check(REG_COUNT_DEFERRED);
    formats_before = formats_received;
    // the retry completes and the next band's sector follows straight behind it
    item = send({8'd5, 8'd14}, DECODE_RETRIED);
    item = send({8'd5, 8'd31});
    wait_drained();
    report_check("R1 member_twice", errors_before, formats_received == formats_before + 2);
    report_check("case1 deferred_member", errors_before, model.deferred_total - deferred_before == 1 && model.band_first == 30);
    item = send({8'd5, 8'd30});
    wait_drained();
    apb_check(REG_ACCUMULATED + 12'd0);
    apb_check(REG_BAND_CURRENT);

    // case 4: a member arrives while a flush runs
    errors_before = total_errors();
    formats_before = formats_received;
    flush_parity();
    item = send({8'd5, 8'd200});
    item = send({8'd5, 8'd32});
    wait_drained();
    flush_and_wait();
    report_check("case4 member_during_flush", errors_before, formats_received == formats_before + 4);

    // case 5: P and Q as they left read back through ingress
    errors_before = total_errors();
    parity_image = last_format_image[KIND_P].copy();
    item = send({8'd5, 8'd210}, DECODE_GOOD, 512, 1'b0, 0, parity_image);
    parity_image = last_format_image[KIND_Q].copy();
    item = send({8'd5, 8'd211}, DECODE_GOOD, 512, 1'b0, 0, parity_image);
    wait_drained();
    probe = lookup({8'd5, 8'd210});
    void'(lookup({8'd5, 8'd211}));
    wait_drained();
    dir_check(8'd210);
    apb_check(REG_COUNT_CRC_ERRORS);
    report_check("case5 parity_crc_readback", errors_before,
                 probe.status == OUTCOME_HIT && model.directory[210][2:1] == ENTRY_DECODED);

    // case 3: a re-read ends while the older copy is being sent
    errors_before = total_errors();
    item = send({8'd5, 8'd220});
    wait_drained();
    bm_ready_percent = 0;
    probe = lookup({8'd5, 8'd220});
    run_cycles(20);
    item = send({8'd5, 8'd220});
    wait_decoder(item);
    run_cycles(8);
    second = lookup({8'd5, 8'd220});
    run_cycles(20);
    item = send({8'd5, 8'd221});
    item = send({8'd5, 8'd222});
    run_cycles(40);
    bm_ready_percent = 100;
    wait_drained();
    item = send({8'd5, 8'd223});
    wait_drained();
    dir_check(8'd223);
    report_check("case3 stale_pinned_slot", errors_before,
                 probe.status == OUTCOME_HIT && second.status == OUTCOME_HIT && model.stale_total >= 1);

    // C2: a switch reserves two places at its start, so of three rewrites behind a held formatter the third
    // waits until the first has left
    errors_before = total_errors();
    set_band(8'd50, 8'd60);
    item = send({8'd5, 8'd50});
    item = send({8'd5, 8'd51});
    item = send({8'd5, 8'd52});
    wait_drained();
    fmt_ready_percent = 0;
    set_band(8'd70, 8'd80);
    item = send({8'd5, 8'd70});
    while (item.first_cycle < 0 || cycle < item.first_cycle + 8) begin
      run_cycles(1);
    end
    kinds_before = format_kinds.size();
    for (int command = 0; command < 3; command++) begin
      rewrite({8'd5, 8'd52});
    end
    apb_read(REG_STATUS, data);
    if (data[6] !== 1'b1) begin
      bench_fail($sformatf("STATUS 0x%08h while a rewrite waits for an unreserved place", data));
    end
    apb_write(REG_COMMAND, {8'd5, 8'd51, 12'd0, COMMAND_REWRITE}, 1'b1);
    wait_decoder(item);
    run_cycles(200);
    fmt_ready_percent = 100;
    wait_drained();
    apb_check(REG_COMMAND_RESULT);
    switch_order = kind_letters(kinds_before);
    // a transfer that never left is reported above, and dropped so that the flush case stands alone
    model.discard_formats();

    // three rewrites take three places, so the flush waits until one has left
    fmt_ready_percent = 0;
    kinds_before = format_kinds.size();
    for (int command = 0; command < 3; command++) begin
      rewrite({8'd5, 8'd52});
    end
    flush_parity();
    run_cycles(100);
    apb_read(REG_STATUS, data);
    if (data[4] !== 1'b1) begin
      bench_fail($sformatf("STATUS 0x%08h while a flush waits for two places", data));
    end
    fmt_ready_percent = 100;
    wait_drained();
    apb_check(REG_COMMAND_RESULT);
    apb_check(REG_ACCUMULATED + 12'd8);
    flush_order = kind_letters(kinds_before);
    $display("BENCH parity: formatter order %s after the switch, %s after the flush", switch_order, flush_order);
    report_check("C2 format_reservation", errors_before, switch_order == "DDPQD" && flush_order == "DDDPQ");
  endtask

  // ACCUMULATED VECTOR
  // Every index is set once and cleared once: a band of 0 to 254 is filled and left by a switch, then the band
  // of 200 to 255 takes 255 and 212 and is flushed.
  task automatic check_accumulated();
    for (int register_index = 0; register_index < 8; register_index++) begin
      apb_check(REG_ACCUMULATED + 12'(4 * register_index));
    end
  endtask

  task automatic run_accumulated();
    int errors_before;
    int formats_before;
    int ones;
    int left;
    decoder_item item;
    errors_before = total_errors();
    formats_before = formats_received;
    set_window(8'd11);
    set_band(8'd0, 8'd254);
    for (int index = 0; index < 255; index++) begin
      item = send({8'd11, 8'(index)});
    end
    wait_drained(140000);
    ones = 0;
    foreach (model.accumulated[index]) begin
      ones += model.accumulated[index];
    end
    check_accumulated();

    set_band(8'd200, 8'd255);
    item = send({8'd11, 8'd255});
    item = send({8'd11, 8'd212});
    wait_drained();
    check_accumulated();
    dir_check(8'd212);
    flush_and_wait();
    check_accumulated();
    left = 0;
    foreach (model.accumulated[index]) begin
      left += model.accumulated[index];
    end
    report_check("accumulated_every_index", errors_before,
                 ones == 255 && left == 0 && formats_received == formats_before + 4);
  endtask

  // LOOKUPS
  task automatic run_lookups();
    int errors_before;
    decoder_item item;
    lookup_item probes [4];
    bit all_hit;
    set_window(8'd1);
    errors_before = total_errors();
    rsp_ready_percent = 50;
    bm_ready_percent = 80;
    // hits are limited, so that the port is not held by a full hit queue for the whole run
    lookup_tags.delete();
    for (int index = 0; index < 6; index++) begin
      lookup_tags.push_back({8'd1, 8'(index)});
      lookup_tags.push_back({8'd2, 8'(index)});
      lookup_tags.push_back({8'd1, 8'd50});
    end
    lookup_hit_limit = 1'b1;
    lookup_every_cycle = 1'b1;
    for (int index = 0; index < 6; index++) begin
      item = send({8'd1, 8'(index)});
    end
    item = send({8'd1, 8'd50}, DECODE_FAILED);
    fork
      begin
        for (int access = 0; access < 12; access++) begin
          dir_check(8'(200 + access));
          apb_check(REG_STATUS);
        end
      end
    join
    wait_decoder(item, 8000);
    run_cycles(300);
    lookup_every_cycle = 1'b0;
    lookup_hit_limit = 1'b0;
    rsp_ready_percent = 100;
    bm_ready_percent = 100;
    wait_drained(8000);
    run_cycles(20);
    if (lookups_answered != lookups_accepted) begin
      bench_fail($sformatf("%0d lookups accepted, %0d answered", lookups_accepted, lookups_answered));
    end
    apb_check(REG_COUNT_LOOKUPS);
    apb_check(REG_COUNT_HITS);

    // every pin released: four new sectors must all stay hittable
    for (int index = 10; index < 15; index++) begin
      item = send({8'd1, 8'(index)});
    end
    wait_drained();
    for (int index = 11; index < 15; index++) begin
      probes[index-11] = lookup({8'd1, 8'(index)});
    end
    wait_drained();
    all_hit = 1'b1;
    foreach (probes[position]) begin
      all_hit &= probes[position].status == OUTCOME_HIT;
    end
    $display("BENCH lookups: %0d lookups accepted and answered once, %0d hits", lookups_answered, hits_received);
    report_check("R7 lookups_answered_once", errors_before,
                 lookups_answered == lookups_accepted && lookups_accepted > 1000 && all_hit && pins_clear());
  endtask
