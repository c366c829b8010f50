// Read-ahead sector cache between the LDPC decoder, the buffer manager and the write formatter.
module sector_cache
  import sector_cache_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 82
) (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,         // chains are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // DECODER
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_data,
  input  logic        dec_last,
  input  logic [15:0] dec_tag,
  input  logic [1:0]  dec_status,

  // BUFFER MANAGER STREAM
  output logic        bm_tvalid,
  input  logic        bm_tready,
  output logic [63:0] bm_tdata,
  output logic        bm_tlast,
  output logic [15:0] bm_tuser,
  output logic [3:0]  bm_tid,

  // LOOKUPS
  input  logic        lkp_req_valid,
  output logic        lkp_req_ready,
  input  logic [15:0] lkp_req_tag,
  input  logic [3:0]  lkp_req_id,
  output logic        lkp_rsp_valid,
  input  logic        lkp_rsp_ready,
  output logic [3:0]  lkp_rsp_id,
  output logic [1:0]  lkp_rsp_status,

  // FORMATTER
  output logic        fmt_valid,
  input  logic        fmt_ready,
  output logic [63:0] fmt_data,
  output logic        fmt_last,
  output logic [1:0]  fmt_kind,
  output logic [15:0] fmt_tag,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq
);

  localparam int ENTRY_BITS = $clog2(INFLIGHT_DEPTH);

  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;

  clock_reset u_clock_reset (
    .clk_core  (clk_core),
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_core_n(rst_core_n),
    .presetn   (presetn),
    .core_clk  (clk),
    .apb_clk   (apb_clk),
    .core_rst_n(rst_n),
    .apb_rst_n (apb_rst_n)
  );

  // WINDOW AND BAND STATE
  logic                         init_done;
  logic [7:0]                   track;
  logic                         window_move_pending;
  logic                         window_move;
  logic                         band_current_valid;
  logic                         band_current_open;
  logic [7:0]                   band_current_first;
  logic [7:0]                   band_current_last;
  logic                         band_next_valid;
  logic [7:0]                   band_next_first;
  logic [7:0]                   band_next_last;
  logic [DIRECTORY_ENTRIES-1:0] accumulated;
  logic                         sector_open;
  logic                         snapshot_busy;
  logic                         flush_busy;
  logic                         ingress_cancel_busy;
  logic                         cancel_busy;

  // FIRMWARE COMMANDS
  logic        window_write;
  logic [7:0]  window_track;
  logic        band_next_write;
  logic [7:0]  band_next_first_write;
  logic [7:0]  band_next_last_write;
  logic        flush_request;
  logic        rewrite_request;
  logic [15:0] rewrite_tag;
  logic        rewrite_busy;
  logic        rewrite_done;
  logic        rewrite_hit;

  // IN-FLIGHT TABLE
  logic [7:0]            inflight_index;
  logic [7:0]            search_index;
  logic [ENTRY_BITS-1:0] search_exclude_entry;
  logic                  retry_hit;
  logic [ENTRY_BITS-1:0] retry_entry;
  logic                  old_member_outstanding;
  logic                  old_member_outstanding_without;
  logic                  free_one;
  logic                  free_two;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  inflight_allocate;
  logic                  inflight_allocate_retry;
  logic                  inflight_close;
  logic [ENTRY_BITS-1:0] inflight_close_entry;
  logic                  inflight_release;
  logic [ENTRY_BITS-1:0] inflight_release_entry;
  logic                  inflight_clear;
  logic                  inflight_match;

  // SLOT CONTROL
  logic        start_attempt;
  logic        take;
  logic [15:0] take_tag;
  logic        take_snapshot;
  logic        flush_take;
  logic [15:0] snapshot_tag;
  logic        claim_one;
  logic        claim_two;
  logic        claim_three;
  logic        format_two_places;
  logic        format_rewrite_place;
  logic        format_retire;
  logic [1:0]  fill_slot;
  logic [1:0]  snapshot_slot_p;
  logic [1:0]  snapshot_slot_q;
  logic        complete;
  logic        complete_good;
  logic        complete_cancel;
  logic [1:0]  complete_slot;
  logic [15:0] complete_tag;
  logic [3:0]  owner_match;
  logic [3:0]  slot_valid;

  // SLOT BANK
  logic                          slot_write;
  logic [1:0]                    slot_write_slot;
  logic [8:0]                    slot_write_word;
  logic [63:0]                   slot_write_data;
  logic [READER_COUNT-1:0]       lock_request;
  logic [READER_COUNT-1:0][1:0]  lock_slot;
  logic [READER_COUNT-1:0]       lock_held;
  logic [READER_COUNT-1:0]       lock_release;
  logic [READER_COUNT-1:0]       read_valid;
  logic [READER_COUNT-1:0][8:0]  read_word;
  logic [READER_COUNT-1:0][63:0] read_data;
  logic [READER_COUNT-1:0]       read_data_valid;

  // PARITY ENGINE
  logic        beat_valid;
  logic [8:0]  beat_word;
  logic [63:0] beat_data;
  logic [7:0]  beat_coefficient;
  logic        beat_switch;
  logic        pass_start;
  logic        pass_snapshot;
  logic        pass_flush;
  logic [1:0]  pass_slot_p;
  logic [1:0]  pass_slot_q;
  logic        member_end;
  logic        snapshot_write_valid;
  logic [8:0]  snapshot_write_word;
  logic [63:0] snapshot_write_p;
  logic [63:0] snapshot_write_q;
  logic [1:0]  snapshot_write_slot_p;
  logic [1:0]  snapshot_write_slot_q;
  logic        pass_done;
  logic        cancel_start;
  logic [1:0]  cancel_slot;
  logic [9:0]  cancel_beats;
  logic [7:0]  cancel_coefficient;
  logic        cancel_done;
  logic        parity_empty;
  logic        parity_snapshot_busy;
  logic        parity_cancel_busy;

  // DIRECTORY
  logic                          update_valid;
  logic [7:0]                    update_index;
  logic [ENTRY_UPDATE_WIDTH-1:0] update_data;
  logic                          update_grant;
  logic                          directory_lookup_valid;
  logic [7:0]                    directory_lookup_index;
  logic                          directory_lookup_grant;
  logic                          directory_flag;
  logic                          register_valid;
  logic                          register_write;
  logic [7:0]                    register_index;
  logic [ENTRY_WIDTH-1:0]        register_data;
  logic [ENTRY_WIDTH-1:0]        register_mask;
  logic                          register_grant;
  logic [ENTRY_WIDTH-1:0]        directory_read_data;

  // LOOKUP
  logic [15:0] lookup_stage_tag;
  logic        decide_may_pin;
  logic [3:0]  decide_owner_match;
  logic        pin;
  logic [1:0]  pin_slot;
  logic        hit_push;
  logic [1:0]  hit_slot;
  logic [15:0] hit_tag;
  logic [3:0]  hit_id;
  // Lookup admission keeps the hit queue from overflowing, so its space flag is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        hit_space;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        hit_unpin;
  logic [1:0]  hit_unpin_slot;
  logic        rewrite_push;
  logic [1:0]  rewrite_push_slot;
  logic [15:0] rewrite_push_tag;
  logic        event_lookup;
  logic        event_hit;

  // FORMATTER QUEUE
  logic        format_push_valid;
  logic [1:0]  format_push_kind;
  logic [1:0]  format_push_slot;
  logic [15:0] format_push_tag;
  logic        format_push_space;
  logic        format_done_valid;
  logic [1:0]  format_done_kind;
  logic [1:0]  format_done_slot;

  // REGISTER BUS
  logic        reg_request;
  logic [11:0] reg_address;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;

  // INGRESS EVENTS
  logic event_good;
  logic event_crc_error;
  logic event_length_error;
  logic event_failed_notice;
  logic event_band_switched;
  logic event_other_track;
  logic event_deferred;

  assign cancel_busy = ingress_cancel_busy || parity_cancel_busy;
  assign format_retire = fmt_valid && fmt_ready && fmt_last;

  // UNITS
  ingress #(
    .INFLIGHT_DEPTH(INFLIGHT_DEPTH)
  ) u_ingress (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .init_done              (init_done),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_data               (dec_data),
    .dec_last               (dec_last),
    .dec_tag                (dec_tag),
    .dec_status             (dec_status),
    .window_write           (window_write),
    .window_track           (window_track),
    .band_next_write        (band_next_write),
    .band_next_first_write  (band_next_first_write),
    .band_next_last_write   (band_next_last_write),
    .flush_request          (flush_request),
    .track                  (track),
    .window_move_pending    (window_move_pending),
    .window_move            (window_move),
    .band_current_valid     (band_current_valid),
    .band_current_open      (band_current_open),
    .band_current_first     (band_current_first),
    .band_current_last      (band_current_last),
    .band_next_valid        (band_next_valid),
    .band_next_first        (band_next_first),
    .band_next_last         (band_next_last),
    .accumulated            (accumulated),
    .sector_open            (sector_open),
    .snapshot_busy          (snapshot_busy),
    .flush_busy             (flush_busy),
    .cancel_busy            (ingress_cancel_busy),
    .inflight_index         (inflight_index),
    .search_index           (search_index),
    .search_exclude_entry   (search_exclude_entry),
    .retry_hit              (retry_hit),
    .retry_entry            (retry_entry),
    .old_member_outstanding (old_member_outstanding),
    .old_member_outstanding_without(old_member_outstanding_without),
    .free_one               (free_one),
    .free_two               (free_two),
    .free_entry             (free_entry),
    .inflight_allocate      (inflight_allocate),
    .inflight_allocate_retry(inflight_allocate_retry),
    .inflight_close         (inflight_close),
    .inflight_close_entry   (inflight_close_entry),
    .inflight_release       (inflight_release),
    .inflight_release_entry (inflight_release_entry),
    .inflight_clear         (inflight_clear),
    .start_attempt          (start_attempt),
    .take                   (take),
    .take_tag               (take_tag),
    .take_snapshot          (take_snapshot),
    .flush_take             (flush_take),
    .snapshot_tag           (snapshot_tag),
    .claim_one              (claim_one),
    .claim_two              (claim_two),
    .claim_three            (claim_three),
    .format_two_places      (format_two_places),
    .fill_slot              (fill_slot),
    .snapshot_slot_p        (snapshot_slot_p),
    .snapshot_slot_q        (snapshot_slot_q),
    .complete               (complete),
    .complete_good          (complete_good),
    .complete_cancel        (complete_cancel),
    .complete_slot          (complete_slot),
    .complete_tag           (complete_tag),
    .slot_write             (slot_write),
    .slot_write_slot        (slot_write_slot),
    .slot_write_word        (slot_write_word),
    .slot_write_data        (slot_write_data),
    .beat_valid             (beat_valid),
    .beat_word              (beat_word),
    .beat_data              (beat_data),
    .beat_coefficient       (beat_coefficient),
    .beat_switch            (beat_switch),
    .pass_start             (pass_start),
    .pass_snapshot          (pass_snapshot),
    .pass_flush             (pass_flush),
    .pass_slot_p            (pass_slot_p),
    .pass_slot_q            (pass_slot_q),
    .member_end             (member_end),
    .cancel_start           (cancel_start),
    .cancel_slot            (cancel_slot),
    .cancel_beats           (cancel_beats),
    .cancel_coefficient     (cancel_coefficient),
    .pass_done              (pass_done),
    .cancel_done            (cancel_done),
    .parity_empty           (parity_empty),
    .parity_snapshot_busy   (parity_snapshot_busy),
    .update_valid           (update_valid),
    .update_index           (update_index),
    .update_data            (update_data),
    .update_grant           (update_grant),
    .event_good             (event_good),
    .event_crc_error        (event_crc_error),
    .event_length_error     (event_length_error),
    .event_failed_notice    (event_failed_notice),
    .event_band_switched    (event_band_switched),
    .event_other_track      (event_other_track),
    .event_deferred         (event_deferred)
  );

  inflight_table #(
    .INFLIGHT_DEPTH(INFLIGHT_DEPTH)
  ) u_inflight (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .track                 (track),
    .lookup_tag            (lookup_stage_tag),
    .lookup_match          (inflight_match),
    .ingress_index         (search_index),
    .retry_hit             (retry_hit),
    .retry_entry           (retry_entry),
    .band_valid            (band_current_open),
    .band_first            (band_current_first),
    .band_last             (band_current_last),
    .exclude_entry         (search_exclude_entry),
    .old_member_outstanding(old_member_outstanding),
    .old_member_outstanding_without(old_member_outstanding_without),
    .free_one              (free_one),
    .free_two              (free_two),
    .free_entry            (free_entry),
    .allocate              (inflight_allocate),
    .allocate_retry        (inflight_allocate_retry),
    .allocate_index        (inflight_index),
    .close                 (inflight_close),
    .close_entry           (inflight_close_entry),
    .release_valid         (inflight_release),
    .release_entry         (inflight_release_entry),
    .clear_all             (inflight_clear)
  );

  slot_control u_slot_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start_attempt     (start_attempt),
    .take              (take),
    .take_tag          (take_tag),
    .take_snapshot     (take_snapshot),
    .flush_take        (flush_take),
    .snapshot_tag      (snapshot_tag),
    .claim_one         (claim_one),
    .claim_two         (claim_two),
    .claim_three       (claim_three),
    .format_two_places (format_two_places),
    .fill_slot         (fill_slot),
    .snapshot_slot_p   (snapshot_slot_p),
    .snapshot_slot_q   (snapshot_slot_q),
    .complete          (complete),
    .complete_good     (complete_good),
    .complete_cancel   (complete_cancel),
    .complete_slot     (complete_slot),
    .complete_tag      (complete_tag),
    .lookup_tag        (lookup_stage_tag),
    .owner_match       (owner_match),
    .decide_may_pin    (decide_may_pin),
    .decide_owner_match(decide_owner_match),
    .slot_valid        (slot_valid),
    .pin               (pin),
    .pin_slot          (pin_slot),
    .hit_unpin         (hit_unpin),
    .hit_unpin_slot    (hit_unpin_slot),
    .rewrite_busy      (rewrite_busy),
    .rewrite_place     (format_rewrite_place),
    .rewrite_push      (rewrite_push),
    .rewrite_slot      (rewrite_push_slot),
    .rewrite_tag       (rewrite_push_tag),
    .push_valid        (format_push_valid),
    .push_kind         (format_push_kind),
    .push_slot         (format_push_slot),
    .push_tag          (format_push_tag),
    .push_space        (format_push_space),
    .format_retire     (format_retire),
    .done_valid        (format_done_valid),
    .done_kind         (format_done_kind),
    .done_slot         (format_done_slot),
    .pass_done         (pass_done),
    .cancel_done       (cancel_done)
  );

  slot_bank u_slot_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ingress_write       (slot_write),
    .ingress_slot        (slot_write_slot),
    .ingress_word        (slot_write_word),
    .ingress_data        (slot_write_data),
    .snapshot_write_valid(snapshot_write_valid),
    .snapshot_write_word (snapshot_write_word),
    .snapshot_write_p    (snapshot_write_p),
    .snapshot_write_q    (snapshot_write_q),
    .snapshot_slot_p     (snapshot_write_slot_p),
    .snapshot_slot_q     (snapshot_write_slot_q),
    .lock_request        (lock_request),
    .lock_slot           (lock_slot),
    .lock_held           (lock_held),
    .lock_release        (lock_release),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_data           (read_data),
    .read_data_valid     (read_data_valid)
  );

  tag_directory u_directory (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_data     (update_data),
    .update_grant    (update_grant),
    .lookup_valid    (directory_lookup_valid),
    .lookup_index    (directory_lookup_index),
    .lookup_grant    (directory_lookup_grant),
    .lookup_flag     (directory_flag),
    .register_valid  (register_valid),
    .register_write  (register_write),
    .register_index  (register_index),
    .register_data   (register_data),
    .register_mask   (register_mask),
    .register_grant  (register_grant),
    .read_data       (directory_read_data),
    .window_move     (window_move)
  );

  parity_engine u_parity (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_word           (beat_word),
    .beat_data           (beat_data),
    .beat_coefficient    (beat_coefficient),
    .beat_switch         (beat_switch),
    .pass_start          (pass_start),
    .pass_snapshot       (pass_snapshot),
    .pass_flush          (pass_flush),
    .pass_slot_p         (pass_slot_p),
    .pass_slot_q         (pass_slot_q),
    .member_end          (member_end),
    .snapshot_write_valid(snapshot_write_valid),
    .snapshot_write_word (snapshot_write_word),
    .snapshot_write_p    (snapshot_write_p),
    .snapshot_write_q    (snapshot_write_q),
    .snapshot_slot_p     (snapshot_write_slot_p),
    .snapshot_slot_q     (snapshot_write_slot_q),
    .pass_done           (pass_done),
    .cancel_start        (cancel_start),
    .cancel_slot         (cancel_slot),
    .cancel_beats        (cancel_beats),
    .cancel_coefficient  (cancel_coefficient),
    .cancel_done         (cancel_done),
    .lock_request        (lock_request[READER_CANCEL]),
    .lock_slot           (lock_slot[READER_CANCEL]),
    .lock_held           (lock_held[READER_CANCEL]),
    .lock_release        (lock_release[READER_CANCEL]),
    .read_valid          (read_valid[READER_CANCEL]),
    .read_word           (read_word[READER_CANCEL]),
    .read_data           (read_data[READER_CANCEL]),
    .read_data_valid     (read_data_valid[READER_CANCEL]),
    .pipeline_empty      (parity_empty),
    .snapshot_busy       (parity_snapshot_busy),
    .cancel_busy         (parity_cancel_busy)
  );

  lookup_unit u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .track             (track),
    .lkp_req_valid     (lkp_req_valid),
    .lkp_req_ready     (lkp_req_ready),
    .lkp_req_tag       (lkp_req_tag),
    .lkp_req_id        (lkp_req_id),
    .lkp_rsp_valid     (lkp_rsp_valid),
    .lkp_rsp_ready     (lkp_rsp_ready),
    .lkp_rsp_id        (lkp_rsp_id),
    .lkp_rsp_status    (lkp_rsp_status),
    .rewrite_request   (rewrite_request),
    .rewrite_tag       (rewrite_tag),
    .rewrite_busy      (rewrite_busy),
    .rewrite_done      (rewrite_done),
    .rewrite_hit       (rewrite_hit),
    .format_space      (format_rewrite_place),
    .rewrite_push      (rewrite_push),
    .rewrite_push_slot (rewrite_push_slot),
    .rewrite_push_tag  (rewrite_push_tag),
    .directory_valid   (directory_lookup_valid),
    .directory_index   (directory_lookup_index),
    .directory_grant   (directory_lookup_grant),
    .directory_flag    (directory_flag),
    .directory_data    (directory_read_data),
    .stage_tag         (lookup_stage_tag),
    .inflight_match    (inflight_match),
    .owner_match       (owner_match),
    .decide_may_pin    (decide_may_pin),
    .decide_owner_match(decide_owner_match),
    .slot_valid        (slot_valid),
    .pin               (pin),
    .pin_slot          (pin_slot),
    .hit_push          (hit_push),
    .hit_slot          (hit_slot),
    .hit_tag           (hit_tag),
    .hit_id            (hit_id),
    .hit_unpin         (hit_unpin),
    .lookup_counted    (event_lookup),
    .hit_counted       (event_hit)
  );

  hit_egress u_hit_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hit_push       (hit_push),
    .hit_slot       (hit_slot),
    .hit_tag        (hit_tag),
    .hit_id         (hit_id),
    .hit_space      (hit_space),
    .lock_request   (lock_request[READER_HIT]),
    .lock_slot      (lock_slot[READER_HIT]),
    .lock_held      (lock_held[READER_HIT]),
    .lock_release   (lock_release[READER_HIT]),
    .read_valid     (read_valid[READER_HIT]),
    .read_word      (read_word[READER_HIT]),
    .read_data      (read_data[READER_HIT]),
    .read_data_valid(read_data_valid[READER_HIT]),
    .unpin_valid    (hit_unpin),
    .unpin_slot     (hit_unpin_slot),
    .bm_tvalid      (bm_tvalid),
    .bm_tready      (bm_tready),
    .bm_tdata       (bm_tdata),
    .bm_tlast       (bm_tlast),
    .bm_tuser       (bm_tuser),
    .bm_tid         (bm_tid)
  );

  format_egress u_format_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_valid     (format_push_valid),
    .push_kind      (format_push_kind),
    .push_slot      (format_push_slot),
    .push_tag       (format_push_tag),
    .push_space     (format_push_space),
    .lock_request   (lock_request[READER_FORMAT]),
    .lock_slot      (lock_slot[READER_FORMAT]),
    .lock_held      (lock_held[READER_FORMAT]),
    .lock_release   (lock_release[READER_FORMAT]),
    .read_valid     (read_valid[READER_FORMAT]),
    .read_word      (read_word[READER_FORMAT]),
    .read_data      (read_data[READER_FORMAT]),
    .read_data_valid(read_data_valid[READER_FORMAT]),
    .done_valid     (format_done_valid),
    .done_kind      (format_done_kind),
    .done_slot      (format_done_slot),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_data       (fmt_data),
    .fmt_last       (fmt_last),
    .fmt_kind       (fmt_kind),
    .fmt_tag        (fmt_tag)
  );

  control_registers u_registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .reg_request          (reg_request),
    .reg_address          (reg_address),
    .reg_write            (reg_write),
    .reg_write_data       (reg_write_data),
    .reg_done             (reg_done),
    .reg_read_data        (reg_read_data),
    .reg_error            (reg_error),
    .init_done            (init_done),
    .track                (track),
    .window_move_pending  (window_move_pending),
    .band_current_valid   (band_current_valid),
    .band_current_first   (band_current_first),
    .band_current_last    (band_current_last),
    .band_next_valid      (band_next_valid),
    .band_next_first      (band_next_first),
    .band_next_last       (band_next_last),
    .accumulated          (accumulated),
    .sector_open          (sector_open),
    .snapshot_busy        (snapshot_busy),
    .flush_busy           (flush_busy),
    .cancel_busy          (cancel_busy),
    .window_write         (window_write),
    .window_track         (window_track),
    .band_next_write      (band_next_write),
    .band_next_first_write(band_next_first_write),
    .band_next_last_write (band_next_last_write),
    .flush_request        (flush_request),
    .rewrite_request      (rewrite_request),
    .rewrite_tag          (rewrite_tag),
    .rewrite_busy         (rewrite_busy),
    .rewrite_done         (rewrite_done),
    .rewrite_hit          (rewrite_hit),
    .directory_valid      (register_valid),
    .directory_write      (register_write),
    .directory_index      (register_index),
    .directory_data       (register_data),
    .directory_mask       (register_mask),
    .directory_grant      (register_grant),
    .directory_read_data  (directory_read_data),
    .event_good           (event_good),
    .event_crc_error      (event_crc_error),
    .event_length_error   (event_length_error),
    .event_failed_notice  (event_failed_notice),
    .event_band_switched  (event_band_switched),
    .event_other_track    (event_other_track),
    .event_deferred       (event_deferred),
    .event_format_done    (format_done_valid),
    .event_lookup         (event_lookup),
    .event_hit            (event_hit),
    .apb_irq              (apb_irq)
  );

  apb_bridge u_apb_bridge (
    .pclk          (apb_clk),
    .prst_n        (apb_rst_n),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .reg_request   (reg_request),
    .reg_address   (reg_address),
    .reg_write     (reg_write),
    .reg_write_data(reg_write_data),
    .reg_done      (reg_done),
    .reg_read_data (reg_read_data),
    .reg_error     (reg_error)
  );

endmodule
