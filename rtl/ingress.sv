// Decoder ingress: input registers, sector framing, CRC check, band membership and window state.
module ingress
  import sector_cache_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 82,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          init_done,

  // DECODER PORT
  input  logic                          dec_valid,
  output logic                          dec_ready,
  input  logic [63:0]                   dec_data,
  input  logic                          dec_last,
  input  logic [15:0]                   dec_tag,
  input  logic [1:0]                    dec_status,

  // FIRMWARE COMMANDS
  input  logic                          window_write,
  input  logic [7:0]                    window_track,
  input  logic                          band_next_write,
  input  logic [7:0]                    band_next_first_write,
  input  logic [7:0]                    band_next_last_write,
  input  logic                          flush_request,

  // WINDOW AND BAND STATE
  output logic [7:0]                    track,
  output logic                          window_move_pending,
  output logic                          window_move,
  output logic                          band_current_valid,
  output logic                          band_current_open,    // no window move since the switch
  output logic [7:0]                    band_current_first,
  output logic [7:0]                    band_current_last,
  output logic                          band_next_valid,
  output logic [7:0]                    band_next_first,
  output logic [7:0]                    band_next_last,
  output logic [DIRECTORY_ENTRIES-1:0]  accumulated,
  output logic                          sector_open,
  output logic                          snapshot_busy,
  output logic                          flush_busy,
  output logic                          cancel_busy,

  // IN-FLIGHT TABLE
  output logic [7:0]                    inflight_index,
  output logic [7:0]                    search_index,
  output logic [ENTRY_BITS-1:0]         search_exclude_entry,
  input  logic                          retry_hit,
  input  logic [ENTRY_BITS-1:0]         retry_entry,
  input  logic                          old_member_outstanding,
  input  logic                          old_member_outstanding_without,
  input  logic                          free_one,
  input  logic                          free_two,
  input  logic [ENTRY_BITS-1:0]         free_entry,
  output logic                          inflight_allocate,
  output logic                          inflight_allocate_retry,
  output logic                          inflight_close,
  output logic [ENTRY_BITS-1:0]         inflight_close_entry,
  output logic                          inflight_release,
  output logic [ENTRY_BITS-1:0]         inflight_release_entry,
  output logic                          inflight_clear,

  // SLOT CONTROL
  output logic                          start_attempt,
  output logic                          take,
  output logic [15:0]                   take_tag,
  output logic                          take_snapshot,
  output logic                          flush_take,
  output logic [15:0]                   snapshot_tag,
  input  logic                          claim_one,
  input  logic                          claim_two,
  input  logic                          claim_three,
  input  logic                          format_two_places,
  input  logic [1:0]                    fill_slot,
  input  logic [1:0]                    snapshot_slot_p,
  input  logic [1:0]                    snapshot_slot_q,
  output logic                          complete,
  output logic                          complete_good,
  output logic                          complete_cancel,
  output logic [1:0]                    complete_slot,
  output logic [15:0]                   complete_tag,

  // SLOT WRITES
  output logic                          slot_write,
  output logic [1:0]                    slot_write_slot,
  output logic [8:0]                    slot_write_word,
  output logic [63:0]                   slot_write_data,

  // PARITY ENGINE
  output logic                          beat_valid,
  output logic [8:0]                    beat_word,
  output logic [63:0]                   beat_data,
  output logic [7:0]                    beat_coefficient,
  output logic                          beat_switch,
  output logic                          pass_start,
  output logic                          pass_snapshot,
  output logic                          pass_flush,
  output logic [1:0]                    pass_slot_p,
  output logic [1:0]                    pass_slot_q,
  output logic                          member_end,
  output logic                          cancel_start,
  output logic [1:0]                    cancel_slot,
  output logic [9:0]                    cancel_beats,
  output logic [7:0]                    cancel_coefficient,
  input  logic                          pass_done,
  input  logic                          cancel_done,
  input  logic                          parity_empty,
  input  logic                          parity_snapshot_busy,

  // DIRECTORY UPDATE
  output logic                          update_valid,
  output logic [7:0]                    update_index,
  output logic [ENTRY_UPDATE_WIDTH-1:0] update_data,
  input  logic                          update_grant,

  // EVENTS
  output logic                          event_good,
  output logic                          event_crc_error,
  output logic                          event_length_error,
  output logic                          event_failed_notice,
  output logic                          event_band_switched,
  output logic                          event_other_track,
  output logic                          event_deferred
);

  // INPUT REGISTER
  logic        ready_q;
  logic        accept;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_last_q;
  logic [15:0] in_tag_q;
  logic [1:0]  in_status_q;

  assign dec_ready = ready_q;
  assign accept = dec_valid && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_last_q <= 1'b0;
      in_tag_q <= '0;
      in_status_q <= '0;
    end else begin
      in_valid_q <= accept;
      in_data_q <= dec_data;
      in_last_q <= dec_last;
      in_tag_q <= dec_tag;
      in_status_q <= dec_status;
    end
  end

  // SKID BUFFER
  // Ready is a register, so a stall is seen one cycle late and up to two beats must be held.
  logic [1:0]  skid_count_q;
  logic [63:0] skid_data_q [2];
  logic        skid_last_q [2];
  logic [15:0] skid_tag_q [2];
  logic [1:0]  skid_status_q [2];
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_count_next;

  logic        d_valid_q;
  logic [63:0] d_data_q;
  logic        d_last_q;
  logic [15:0] d_tag_q;
  logic [1:0]  d_status_q;
  logic        d_fire;
  logic        d_load;

  assign d_load = (!d_valid_q || d_fire) && ((skid_count_q != 2'd0) || in_valid_q);
  assign skid_pop = d_load && (skid_count_q != 2'd0);
  assign skid_push = in_valid_q && ((skid_count_q != 2'd0) || !d_load);
  assign skid_count_next = skid_count_q - 2'(skid_pop) + 2'(skid_push);

  // The skid and decision data share a clock that opens whenever a beat is waiting, before the fire
  // decision is known.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (!rst_n || in_valid_q || (skid_count_q != 2'd0)),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        skid_data_q[i] <= '0;
        skid_last_q[i] <= 1'b0;
        skid_tag_q[i] <= '0;
        skid_status_q[i] <= '0;
      end
    end else begin
      if (skid_pop) begin
        skid_data_q[0] <= skid_data_q[1];
        skid_last_q[0] <= skid_last_q[1];
        skid_tag_q[0] <= skid_tag_q[1];
        skid_status_q[0] <= skid_status_q[1];
      end
      if (skid_push) begin
        if (skid_count_q - 2'(skid_pop) == 2'd0) begin
          skid_data_q[0] <= in_data_q;
          skid_last_q[0] <= in_last_q;
          skid_tag_q[0] <= in_tag_q;
          skid_status_q[0] <= in_status_q;
        end else begin
          skid_data_q[1] <= in_data_q;
          skid_last_q[1] <= in_last_q;
          skid_tag_q[1] <= in_tag_q;
          skid_status_q[1] <= in_status_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done && ((skid_count_next + 2'(accept)) <= 2'd1);
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
    end else if (d_load) begin
      d_valid_q <= 1'b1;
    end else if (d_fire) begin
      d_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_data_q <= '0;
      d_last_q <= 1'b0;
      d_tag_q <= '0;
      d_status_q <= '0;
    end else begin
      if (d_load) begin
        if (skid_count_q != 2'd0) begin
          d_data_q <= skid_data_q[0];
          d_last_q <= skid_last_q[0];
          d_tag_q <= skid_tag_q[0];
          d_status_q <= skid_status_q[0];
        end else begin
          d_data_q <= in_data_q;
          d_last_q <= in_last_q;
          d_tag_q <= in_tag_q;
          d_status_q <= in_status_q;
        end
      end
    end
  end

  // WINDOW AND BAND REGISTERS
  logic [7:0]                   track_q;
  logic                         move_pending_q;
  logic [7:0]                   move_track_q;
  logic                         band_current_valid_q;
  logic [7:0]                   band_current_first_q;
  logic [7:0]                   band_current_last_q;
  logic [7:0]                   band_track_q;
  logic                         band_open_q;
  logic                         band_next_valid_q;
  logic [7:0]                   band_next_first_q;
  logic [7:0]                   band_next_last_q;
  logic [DIRECTORY_ENTRIES-1:0] accumulated_q;
  logic                         accumulate_set_q;
  logic [7:0]                   accumulate_index_q;

  // SECTOR CONTEXT
  logic                  open_q;
  logic                  drop_q;
  logic                  member_q;
  logic                  switch_q;
  logic                  deferred_q;
  logic [7:0]            coefficient_q;
  logic [9:0]            beat_count_q;
  logic [31:0]           crc_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [15:0]           sector_tag_q;
  logic [1:0]            sector_status_q;
  logic [1:0]            sector_slot_q;

  // END STAGE
  typedef struct packed {
    logic [7:0]                    index;
    logic [ENTRY_UPDATE_WIDTH-1:0] data;
    logic                          frees;      // releases its in-flight entry
    logic [ENTRY_BITS-1:0]         entry;
    logic                          complete;   // ends a data sector in its slot
    logic                          good;
    logic                          cancel;
    logic [1:0]                    slot;
    logic [15:0]                   tag;
  } end_item_t;

  end_item_t end_head_q;
  end_item_t end_next_q;
  logic      end_head_valid_q;
  logic      end_next_valid_q;
  logic      e_free;

  // PASS STATE
  logic       snapshot_active_q;
  logic       pass_feeding_q;   // the pass still generates words of its own
  logic       flush_pending_q;
  logic       flush_running_q;
  logic       cancel_pending_q;
  logic       cancel_ready_q;
  logic       cancel_active_q;
  logic [9:0] cancel_beats_q;
  logic [7:0] cancel_coefficient_q;
  logic [1:0] cancel_slot_q;

  // IN-FLIGHT SEARCH
  // The table is searched for the beat at the head of the skid buffer, one cycle before it reaches the
  // decision register. The result is corrected for what the decision stage does to the table in the
  // same cycle. After a one-beat band switch the result is taken again for the waiting beat, because
  // old band members are counted against the current band.
  logic                  found_hit_q;
  logic [ENTRY_BITS-1:0] found_entry_q;
  logic                  found_outstanding_q;
  logic                  research_q;
  logic                  found_hit;
  logic [ENTRY_BITS-1:0] found_entry;
  logic                  found_outstanding;
  logic [7:0]            head_index;
  logic [7:0]            search_key;

  assign head_index = (skid_count_q != 2'd0) ? skid_tag_q[0][7:0] : in_tag_q[7:0];
  assign search_key = research_q ? d_tag_q[7:0] : head_index;
  assign search_index = search_key;
  assign search_exclude_entry = found_entry_q;

  // FIRST BEAT CLASSIFICATION
  logic [7:0] index;
  logic       first;
  logic       other_track;
  logic       notice;
  logic       in_current;
  logic       in_next;
  logic       already;
  logic       deferred;
  logic       switching;
  logic       member;
  logic       needs_snapshot;
  logic       member_stall;
  logic       data_start;
  logic [7:0] start_coefficient;

  assign index = d_tag_q[7:0];
  assign first = !open_q;
  assign other_track = (d_tag_q[15:8] != track_q);
  assign notice = d_status_q[1];
  assign band_current_open = band_current_valid_q && band_open_q;
  assign in_current = band_current_open && (index >= band_current_first_q) && (index <= band_current_last_q);
  assign in_next = band_next_valid_q && (index >= band_next_first_q) && (index <= band_next_last_q);
  assign already = accumulated_q[index] || (accumulate_set_q && (accumulate_index_q == index));
  assign deferred = in_next && found_outstanding_q;
  assign switching = in_next && !found_outstanding_q;
  assign member = switching || (!in_next && in_current && !already);
  assign needs_snapshot = switching && band_current_valid_q;
  assign member_stall = member && (flush_pending_q || cancel_pending_q || (switching ? snapshot_active_q : pass_feeding_q));
  assign start_coefficient = switching ? index - band_next_first_q : index - band_current_first_q;

  assign inflight_index = index;
  assign e_free = !end_next_valid_q;

  // FIRE CONDITION
  // The slot claim is checked last, as slot control only then knows whether to pick a fresh victim.
  logic go;
  logic start_ready;

  assign start_ready = (found_hit_q || free_one) && !member_stall && (!d_last_q || e_free)
                       && (!needs_snapshot || format_two_places);
  assign start_attempt = d_valid_q && first && !other_track && !notice && !research_q && start_ready;

  always_comb begin
    go = 1'b1;
    if (first && !other_track) begin
      if (research_q) begin
        go = 1'b0;
      end else if (d_status_q == DEC_RETRY_PENDING) begin
        go = found_hit_q || free_two;
      end else if (d_status_q == DEC_FAILED) begin
        go = e_free;
      end else begin
        go = start_ready && (needs_snapshot ? claim_three : claim_one);
      end
    end else if (!first && !drop_q) begin
      go = !d_last_q || e_free;
    end
  end

  assign d_fire = d_valid_q && go;
  assign data_start = d_fire && first && !other_track && !notice;

  // BEAT ARITHMETIC
  logic [9:0]  beat_index;
  logic        beat_kept;
  logic [31:0] crc_next;
  logic [31:0] crc_after;
  logic [9:0]  count_after;
  logic        cur_member;
  logic        cur_switch;
  logic [7:0]  cur_coefficient;
  logic [1:0]  cur_slot;

  assign beat_index = first ? 10'd0 : beat_count_q;
  assign beat_kept = (beat_index < 10'(SECTOR_WORDS));
  assign crc_after = beat_kept ? crc_next : crc_q;
  assign count_after = first ? 10'd1 : ((beat_count_q == 10'h3FF) ? beat_count_q : beat_count_q + 10'd1);
  assign cur_member = first ? member : member_q;
  assign cur_switch = first ? switching : switch_q;
  assign cur_coefficient = first ? start_coefficient : coefficient_q;
  assign cur_slot = first ? fill_slot : sector_slot_q;

  crc32_update u_crc (
    .crc_in    (crc_q),
    .data      (d_data_q),
    .byte_count(4'd8),
    .crc_out   (crc_next)
  );

  // SECTOR END
  logic       data_beat;
  logic       data_end;
  logic       length_ok;
  logic       crc_ok;
  logic       good;
  logic       failed_notice;
  logic       retry_notice;
  // The reserved upper bits are never written by ingress.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t     end_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] end_tag;

  assign data_beat = d_fire && !notice && (first ? !other_track : !drop_q);
  assign data_end = data_beat && d_last_q;
  assign length_ok = (count_after == 10'(SECTOR_WORDS));
  assign crc_ok = beat_kept ? (crc_next == CRC_RESIDUE) : (crc_q == CRC_RESIDUE);
  assign good = length_ok && crc_ok;
  assign failed_notice = d_fire && first && !other_track && (d_status_q == DEC_FAILED);
  assign retry_notice = d_fire && first && !other_track && (d_status_q == DEC_RETRY_PENDING);
  assign end_tag = first ? d_tag_q : sector_tag_q;

  always_comb begin
    end_entry = '0;
    end_entry.valid = 1'b1;
    end_entry.track = end_tag[15:8];
    if (failed_notice) begin
      end_entry.status = ENTRY_FAILED;
    end else begin
      end_entry.status = good ? (first ? d_status_q : sector_status_q) : ENTRY_CRC_ERROR;
      end_entry.slot_valid = good;
      end_entry.slot = good ? cur_slot : 2'd0;
      end_entry.band_member = (cur_member && good) || (already && (track_q == band_track_q) && !(first ? deferred : deferred_q));
      end_entry.length_error = !length_ok;
      end_entry.beat_count = count_after;
    end
  end

  // WINDOW MOVE
  // A move waits until ingress holds no beat, no sector is open and no update is waiting for the
  // directory, so every transfer is judged wholly against one track.
  logic open_next;
  logic move_apply;
  logic move_clears;

  always_comb begin
    open_next = open_q;
    if (d_fire && first && !notice && !d_last_q) begin
      open_next = 1'b1;
    end else if (d_fire && d_last_q) begin
      open_next = 1'b0;
    end
  end

  assign move_apply = move_pending_q && !in_valid_q && (skid_count_q == 2'd0) && !d_valid_q && !open_q
                      && !end_head_valid_q && !end_next_valid_q;
  assign move_clears = move_apply && (move_track_q != track_q);
  assign window_move = move_apply;
  assign inflight_clear = move_clears;

  // FLUSH START
  logic flush_start;

  assign flush_start = flush_pending_q && !open_q && !data_start && !beat_valid && parity_empty
                       && !parity_snapshot_busy && !snapshot_active_q && !cancel_pending_q && claim_two
                       && format_two_places;

  // IN-FLIGHT UPDATES
  assign inflight_allocate = (data_start || retry_notice) && !found_hit_q;
  assign inflight_allocate_retry = retry_notice;
  assign inflight_close = (data_start || failed_notice) && found_hit_q;
  assign inflight_close_entry = found_entry_q;

  // SEARCH CORRECTION
  always_comb begin
    found_hit = retry_hit;
    found_entry = retry_entry;
    found_outstanding = old_member_outstanding;
    if (inflight_allocate && inflight_allocate_retry) begin
      if (index == search_key) begin
        found_hit = 1'b1;
        found_entry = free_entry;
      end
      if (in_current) begin
        found_outstanding = 1'b1;
      end
    end else if (inflight_close) begin
      if (index == search_key) begin
        found_hit = 1'b0;
      end
      found_outstanding = old_member_outstanding_without;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_hit_q <= 1'b0;
      found_entry_q <= '0;
      found_outstanding_q <= 1'b0;
      research_q <= 1'b0;
    end else begin
      if (d_load || research_q) begin
        found_hit_q <= found_hit;
        found_entry_q <= found_entry;
        found_outstanding_q <= found_outstanding;
      end
      research_q <= d_load && data_start && switching && d_last_q;
    end
  end
  assign inflight_release = end_head_valid_q && update_grant && end_head_q.frees;
  assign inflight_release_entry = end_head_q.entry;

  // SLOT TAKES
  assign take = data_start;
  assign take_tag = d_tag_q;
  assign take_snapshot = needs_snapshot;
  assign flush_take = flush_start;
  assign snapshot_tag = {band_track_q, band_current_first_q};

  // SECTOR CONTEXT UPDATE
  logic context_clk;

  clock_gate u_context_gate (
    .clk        (clk),
    .enable     (!rst_n || d_valid_q),
    .test_enable(scan_en),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      drop_q <= 1'b0;
      member_q <= 1'b0;
      switch_q <= 1'b0;
      deferred_q <= 1'b0;
      coefficient_q <= '0;
      beat_count_q <= '0;
      crc_q <= CRC_INIT;
      entry_q <= '0;
      sector_tag_q <= '0;
      sector_status_q <= '0;
      sector_slot_q <= '0;
    end else begin
      open_q <= open_next;
      if (d_fire && first && !notice) begin
        drop_q <= other_track;
        member_q <= member;
        switch_q <= switching;
        deferred_q <= deferred;
        coefficient_q <= start_coefficient;
        entry_q <= found_hit_q ? found_entry_q : free_entry;
        sector_tag_q <= d_tag_q;
        sector_status_q <= d_status_q;
        sector_slot_q <= fill_slot;
      end
      if (data_beat) begin
        beat_count_q <= count_after;
      end

      // The CRC register restarts at every sector end, so a first beat needs no select.
      if (d_fire && d_last_q) begin
        crc_q <= CRC_INIT;
      end else if (data_beat) begin
        crc_q <= crc_after;
      end
    end
  end

  // WINDOW AND BAND UPDATE
  // A band switch can only come with a first beat in the decision register.
  logic band_clk;

  clock_gate u_band_gate (
    .clk        (clk),
    .enable     (!rst_n || window_write || band_next_write || move_pending_q || (d_valid_q && !open_q)),
    .test_enable(scan_en),
    .gated_clk  (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_q <= '0;
      move_pending_q <= 1'b0;
      move_track_q <= '0;
      band_current_valid_q <= 1'b0;
      band_current_first_q <= '0;
      band_current_last_q <= '0;
      band_track_q <= '0;
      band_open_q <= 1'b0;
      band_next_valid_q <= 1'b0;
      band_next_first_q <= '0;
      band_next_last_q <= '0;
    end else begin
      if (data_start && switching) begin
        band_current_valid_q <= 1'b1;
        band_current_first_q <= band_next_first_q;
        band_current_last_q <= band_next_last_q;
        band_track_q <= track_q;
        band_open_q <= 1'b1;
        band_next_valid_q <= 1'b0;
      end
      if (move_apply) begin
        track_q <= move_track_q;
        move_pending_q <= 1'b0;
        band_open_q <= 1'b0;
        if (!band_next_valid_q && band_current_valid_q) begin
          band_next_valid_q <= 1'b1;
          band_next_first_q <= band_current_first_q;
          band_next_last_q <= band_current_last_q;
        end
      end
      if (window_write) begin
        move_pending_q <= 1'b1;
        move_track_q <= window_track;
      end
      if (band_next_write) begin
        band_next_valid_q <= 1'b1;
        band_next_first_q <= band_next_first_write;
        band_next_last_q <= band_next_last_write;
      end
    end
  end

  // ACCUMULATED VECTOR
  // The bit of a good member is set one cycle after its last beat, off the CRC path. Until then
  // the pending set is forwarded to the next sector's membership check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_set_q <= 1'b0;
      accumulate_index_q <= '0;
    end else begin
      accumulate_set_q <= data_end && cur_member && good;
      accumulate_index_q <= sector_tag_q[7:0];
    end
  end

  logic accumulated_clear;
  logic accumulated_clk;

  assign accumulated_clear = flush_start || (data_start && switching);

  clock_gate u_accumulated_gate (
    .clk        (clk),
    .enable     (!rst_n || accumulated_clear || accumulate_set_q),
    .test_enable(scan_en),
    .gated_clk  (accumulated_clk)
  );

  always_ff @(posedge accumulated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated_q <= '0;
    end else if (accumulated_clear) begin
      accumulated_q <= '0;
    end else begin
      accumulated_q[accumulate_index_q] <= 1'b1;
    end
  end

  // END STAGE UPDATE
  // Two places, so a transfer ending right behind another never waits on the directory port.
  logic      end_load;
  logic      end_head_free;
  end_item_t end_new;

  assign end_load = data_end || failed_notice;
  assign end_head_free = !end_head_valid_q || update_grant;

  always_comb begin
    end_new.index = end_tag[7:0];
    end_new.data = end_entry[ENTRY_UPDATE_WIDTH-1:0];
    end_new.frees = failed_notice ? found_hit_q : 1'b1;
    end_new.entry = first ? (found_hit_q ? found_entry_q : free_entry) : entry_q;
    end_new.complete = data_end;
    end_new.good = good;
    end_new.cancel = cur_member && !good;
    end_new.slot = cur_slot;
    end_new.tag = end_tag;
  end

  // With both places empty and no beat waiting, the head is not reloaded.
  logic end_clk;

  clock_gate u_end_gate (
    .clk        (clk),
    .enable     (!rst_n || end_head_valid_q || end_next_valid_q || d_valid_q),
    .test_enable(scan_en),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_head_q <= '0;
      end_next_q <= '0;
      end_head_valid_q <= 1'b0;
      end_next_valid_q <= 1'b0;
    end else if (end_head_free && end_next_valid_q) begin
      end_head_q <= end_next_q;
      end_head_valid_q <= 1'b1;
      end_next_q <= end_new;
      end_next_valid_q <= end_load;
    end else if (end_head_free) begin
      end_head_q <= end_new;
      end_head_valid_q <= end_load;
    end else if (end_load) begin
      end_next_q <= end_new;
      end_next_valid_q <= 1'b1;
    end
  end

  assign update_valid = end_head_valid_q;
  assign update_index = end_head_q.index;
  assign update_data = end_head_q.data;

  assign complete = end_head_valid_q && update_grant && end_head_q.complete;
  assign complete_good = end_head_q.good;
  assign complete_cancel = end_head_q.cancel;
  assign complete_slot = end_head_q.slot;
  assign complete_tag = end_head_q.tag;

  // SLOT WRITE REGISTER
  // Data and address follow the decision register in every cycle, which holds its value while it
  // waits, so only the valid bit depends on the fire decision.
  logic        write_valid_q;
  logic [1:0]  write_slot_q;
  logic [8:0]  write_word_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_slot_q <= '0;
      write_word_q <= '0;
      write_data_q <= '0;
    end else begin
      write_valid_q <= data_beat && beat_kept;
      write_slot_q <= cur_slot;
      write_word_q <= beat_index[8:0];
      write_data_q <= d_data_q;
    end
  end

  assign slot_write = write_valid_q;
  assign slot_write_slot = write_slot_q;
  assign slot_write_word = write_word_q;
  assign slot_write_data = write_data_q;

  // PARITY BEAT REGISTER
  logic       parity_beat;
  logic       beat_valid_q;
  logic [8:0] beat_word_q;
  logic [63:0] beat_data_q;
  logic [7:0] beat_coefficient_q;
  logic       beat_switch_q;
  logic       member_end_q;
  logic       pass_start_q;
  logic       pass_snapshot_q;
  logic       pass_flush_q;

  assign parity_beat = data_beat && beat_kept && cur_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_word_q <= '0;
      beat_data_q <= '0;
      beat_coefficient_q <= '0;
      beat_switch_q <= 1'b0;
      member_end_q <= 1'b0;
      pass_start_q <= 1'b0;
      pass_snapshot_q <= 1'b0;
      pass_flush_q <= 1'b0;
    end else begin
      beat_valid_q <= parity_beat;
      member_end_q <= parity_beat && cur_switch && (d_last_q || (beat_index == 10'(SECTOR_WORDS - 1)));
      pass_start_q <= (data_start && switching) || flush_start;
      beat_word_q <= beat_index[8:0];
      beat_data_q <= d_data_q;
      beat_coefficient_q <= cur_coefficient;
      beat_switch_q <= cur_switch;
      if (data_start && switching) begin
        pass_snapshot_q <= band_current_valid_q;
        pass_flush_q <= 1'b0;
      end else if (flush_start) begin
        pass_snapshot_q <= 1'b1;
        pass_flush_q <= 1'b1;
      end
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_word = beat_word_q;
  assign beat_data = beat_data_q;
  assign beat_coefficient = beat_coefficient_q;
  assign beat_switch = beat_switch_q;
  assign member_end = member_end_q;
  assign pass_start = pass_start_q;
  assign pass_snapshot = pass_snapshot_q;
  assign pass_flush = pass_flush_q;
  assign pass_slot_p = snapshot_slot_p;
  assign pass_slot_q = snapshot_slot_q;

  // SNAPSHOT AND FLUSH STATE
  // Once a switch member has supplied word 511 the pass takes no more input, so a plain member may
  // follow at once while the pass drains. A new switch or flush waits for the pass to end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_active_q <= 1'b0;
      pass_feeding_q <= 1'b0;
      flush_pending_q <= 1'b0;
      flush_running_q <= 1'b0;
    end else begin
      if ((data_start && switching) || flush_start) begin
        snapshot_active_q <= 1'b1;
      end else if (pass_done) begin
        snapshot_active_q <= 1'b0;
      end
      if ((data_start && switching) || flush_start) begin
        pass_feeding_q <= 1'b1;
      end else if ((parity_beat && cur_switch && (beat_index == 10'(SECTOR_WORDS - 1))) || pass_done) begin
        pass_feeding_q <= 1'b0;
      end
      if (flush_start) begin
        flush_pending_q <= 1'b0;
        flush_running_q <= 1'b1;
      end else if (flush_request) begin
        flush_pending_q <= 1'b1;
      end
      if (pass_done) begin
        flush_running_q <= 1'b0;
      end
    end
  end

  // CANCEL PASS
  // The pass starts once the member's slot has left FILLING and the accumulate pipeline and any
  // snapshot pass are empty, so no read meets a pending write of the same word.
  logic cancel_go;

  assign cancel_go = cancel_ready_q && !cancel_active_q && parity_empty && !beat_valid && !parity_snapshot_busy
                     && !snapshot_active_q;

  logic cancel_clk;

  clock_gate u_cancel_gate (
    .clk        (clk),
    .enable     (!rst_n || d_valid_q || end_head_valid_q),
    .test_enable(scan_en),
    .gated_clk  (cancel_clk)
  );

  always_ff @(posedge cancel_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_beats_q <= '0;
      cancel_coefficient_q <= '0;
      cancel_slot_q <= '0;
    end else begin
      if (data_end && cur_member) begin
        cancel_beats_q <= beat_kept ? count_after : 10'(SECTOR_WORDS);
        cancel_coefficient_q <= cur_coefficient;
      end
      if (complete && complete_cancel) begin
        cancel_slot_q <= complete_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_pending_q <= 1'b0;
      cancel_ready_q <= 1'b0;
      cancel_active_q <= 1'b0;
    end else begin
      if (data_end && cur_member && !good) begin
        cancel_pending_q <= 1'b1;
      end else if (cancel_done) begin
        cancel_pending_q <= 1'b0;
      end
      if (complete && complete_cancel) begin
        cancel_ready_q <= 1'b1;
      end else if (cancel_go) begin
        cancel_ready_q <= 1'b0;
      end
      if (cancel_go) begin
        cancel_active_q <= 1'b1;
      end else if (cancel_done) begin
        cancel_active_q <= 1'b0;
      end
    end
  end

  assign cancel_start = cancel_go;
  assign cancel_slot = cancel_slot_q;
  assign cancel_beats = cancel_beats_q;
  assign cancel_coefficient = cancel_coefficient_q;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_good <= 1'b0;
      event_crc_error <= 1'b0;
      event_length_error <= 1'b0;
      event_failed_notice <= 1'b0;
      event_band_switched <= 1'b0;
      event_other_track <= 1'b0;
      event_deferred <= 1'b0;
    end else begin
      event_good <= data_end && good;
      event_crc_error <= data_end && length_ok && !crc_ok;
      event_length_error <= data_end && !length_ok;
      event_failed_notice <= failed_notice;
      event_band_switched <= data_start && switching;
      event_other_track <= d_fire && first && other_track;
      event_deferred <= data_start && deferred;
    end
  end

  // STATE OUTPUTS
  assign track = track_q;
  assign window_move_pending = move_pending_q;
  assign band_current_valid = band_current_valid_q;
  assign band_current_first = band_current_first_q;
  assign band_current_last = band_current_last_q;
  assign band_next_valid = band_next_valid_q;
  assign band_next_first = band_next_first_q;
  assign band_next_last = band_next_last_q;
  assign accumulated = accumulated_q;
  assign sector_open = open_q;
  assign snapshot_busy = flush_pending_q || snapshot_active_q;
  assign flush_busy = flush_pending_q || flush_running_q;
  assign cancel_busy = cancel_pending_q;

endmodule
