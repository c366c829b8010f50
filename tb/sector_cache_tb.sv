`timescale 1ns / 1ps

module sector_cache_tb;
  import reference_model_pkg::*;
  import sector_cache_tb_pkg::*;

  // CLOCKS
  real core_period_ns = 8.47;
  real apb_period_ns = 20.0;
  real scan_period_ns = 40.0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  bit core_clock_enable = 1'b1;
  bit apb_clock_enable = 1'b1;
  bit scan_clock_enable = 1'b0;

  // PORTS
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  logic dec_valid = 1'b0;
  wire dec_ready;
  logic [63:0] dec_data = 64'd0;
  logic dec_last = 1'b0;
  logic [15:0] dec_tag = 16'd0;
  logic [1:0] dec_status = 2'd0;
  wire bm_tvalid;
  logic bm_tready = 1'b0;
  wire [63:0] bm_tdata;
  wire bm_tlast;
  wire [15:0] bm_tuser;
  wire [3:0] bm_tid;
  logic lkp_req_valid = 1'b0;
  wire lkp_req_ready;
  logic [15:0] lkp_req_tag = 16'd0;
  logic [3:0] lkp_req_id = 4'd0;
  wire lkp_rsp_valid;
  logic lkp_rsp_ready = 1'b0;
  wire [3:0] lkp_rsp_id;
  wire [1:0] lkp_rsp_status;
  wire fmt_valid;
  logic fmt_ready = 1'b0;
  wire [63:0] fmt_data;
  wire fmt_last;
  wire [1:0] fmt_kind;
  wire [15:0] fmt_tag;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  sector_cache dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_tag(dec_tag),
    .dec_status(dec_status),
    .bm_tvalid(bm_tvalid),
    .bm_tready(bm_tready),
    .bm_tdata(bm_tdata),
    .bm_tlast(bm_tlast),
    .bm_tuser(bm_tuser),
    .bm_tid(bm_tid),
    .lkp_req_valid(lkp_req_valid),
    .lkp_req_ready(lkp_req_ready),
    .lkp_req_tag(lkp_req_tag),
    .lkp_req_id(lkp_req_id),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_ready(lkp_rsp_ready),
    .lkp_rsp_id(lkp_rsp_id),
    .lkp_rsp_status(lkp_rsp_status),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .fmt_data(fmt_data),
    .fmt_last(fmt_last),
    .fmt_kind(fmt_kind),
    .fmt_tag(fmt_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  always begin
    #(core_period_ns / 2.0);
    if (core_clock_enable || clk_core) begin
      clk_core = ~clk_core;
    end
  end

  always begin
    #(apb_period_ns / 2.0);
    if (apb_clock_enable || pclk) begin
      pclk = ~pclk;
    end
  end

  always begin
    #(scan_period_ns / 2.0);
    if (scan_clock_enable || scan_clk) begin
      scan_clk = ~scan_clk;
    end
  end

  // BENCH STATE
  sector_cache_model model;
  string test_name;
  int seed;
  int cycle = 0;
  int bench_errors = 0;
  bit engine_enable = 1'b0;
  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;
  int core_release_cycle = 0;
  int core_ready_cycle = -1;
  int version_counter = 1;
  int watchdog_cycles = 400000;
  int trace_from = 1 << 30;
  int trace_to = 0;

  // decoder agent
  decoder_item decoder_queue [$];
  decoder_item decoder_current;
  int decoder_beat_index = 0;
  bit decoder_holding = 1'b0;
  int decoder_gap = 0;
  int decoder_gap_percent = 0;
  int decoder_stall_cycles = 0;
  int ingress_first_cycle = -1;
  int ingress_last_cycle = -1;
  int ingress_sectors = 0;

  // lookup agent
  lookup_item lookup_queue [$];
  lookup_item lookup_log [$];
  lookup_item awaiting_response [$];
  lookup_item awaiting_word [$];
  lookup_item lookup_current;
  bit lookup_holding = 1'b0;
  bit lookup_every_cycle = 1'b0;
  bit lookup_hit_limit = 1'b0;
  logic [15:0] lookup_tags [$];
  int lookup_rotation = 0;
  logic [3:0] lookup_next_id = 4'd0;
  int lookups_accepted = 0;
  int lookups_answered = 0;
  int worst_first_word = -1;

  // sinks
  int bm_ready_percent = 100;
  int fmt_ready_percent = 100;
  int rsp_ready_percent = 100;
  bit bm_in_transfer = 1'b0;
  int bm_words = 0;
  logic [15:0] bm_transfer_tag;
  logic [3:0] bm_transfer_id;
  bit fmt_in_transfer = 1'b0;
  int fmt_words = 0;
  logic [1:0] fmt_transfer_kind;
  logic [15:0] fmt_transfer_tag;
  stream_span hit_spans [$];
  stream_span format_spans [$];
  int hits_received = 0;
  int formats_received = 0;
  logic [1:0] format_kinds [$];
  sector_image last_format_image [3];

  // timing checks
  int response_valid_since = -1;
  int last_response_cycle = -1;
  bit irq_expected_previous = 1'b0;
  int irq_stable_cycles = 0;
  int apb_write_quiet_from = 0;
  bit apb_write_active = 1'b0;
  int stall_violations = 0;
  int stall_cycles [$];

  // previous cycle, for the stream rules
  logic previous_bm_tvalid = 1'b0;
  logic previous_bm_tready = 1'b0;
  logic [63:0] previous_bm_tdata;
  logic previous_bm_tlast;
  logic [15:0] previous_bm_tuser;
  logic [3:0] previous_bm_tid;
  logic previous_fmt_valid = 1'b0;
  logic previous_fmt_ready = 1'b0;
  logic [63:0] previous_fmt_data;
  logic previous_fmt_last;
  logic [1:0] previous_fmt_kind;
  logic [15:0] previous_fmt_tag;
  logic previous_rsp_valid = 1'b0;
  logic previous_rsp_ready = 1'b0;
  logic [3:0] previous_rsp_id;
  logic [1:0] previous_rsp_status;

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // CYCLE ENGINE
  // Inputs change at the falling edge of clk_core. Outputs seen there are those that the next rising edge
  // samples, so the transfers of that edge are known here and are given its cycle number.
  always @(negedge clk_core) begin
    if (engine_enable) begin
      engine_step();
    end
  end

  function automatic void engine_step();
    bit dec_transfer;
    bit lookup_transfer;
    bit bm_transfer;
    bit rsp_transfer;
    bit fmt_transfer;
    cycle++;

    if (total_errors() > 40) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: run did not finish (%s, decoder queue %0d, lookups queued %0d)",
                           model.drain_report(), decoder_queue.size(), lookup_queue.size()));
      $display("BENCH state:%s", model.slot_report());
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // outputs during reset
    if (core_in_reset) begin
      if (!rst_core_n) begin
        if (dec_ready !== 1'b0 || lkp_req_ready !== 1'b0 || bm_tvalid !== 1'b0 || lkp_rsp_valid !== 1'b0
            || fmt_valid !== 1'b0 || apb_irq !== 1'b0) begin
          bench_fail($sformatf("core output not 0 during reset (dec_ready %b lkp_req_ready %b bm_tvalid %b lkp_rsp_valid %b fmt_valid %b apb_irq %b)",
                               dec_ready, lkp_req_ready, bm_tvalid, lkp_rsp_valid, fmt_valid, apb_irq));
        end
        if (bm_tdata !== 64'd0 || fmt_data !== 64'd0 || bm_tuser !== 16'd0 || fmt_tag !== 16'd0) begin
          bench_fail("core data output not 0 during reset");
        end
      end else begin
        if (bm_tvalid !== 1'b0 || lkp_rsp_valid !== 1'b0 || fmt_valid !== 1'b0) begin
          bench_fail("valid output high during the sweep");
        end
        if (dec_ready === 1'b1 || lkp_req_ready === 1'b1) begin
          if (dec_ready !== lkp_req_ready) begin
            bench_fail($sformatf("dec_ready %b and lkp_req_ready %b rise apart after reset", dec_ready, lkp_req_ready));
          end
          core_in_reset = 1'b0;
          core_ready_cycle = cycle;
          model.core_ready(cycle);
          if (cycle - core_release_cycle > 264) begin
            bench_fail($sformatf("ready %0d cycles after rst_core_n rose, limit 264", cycle - core_release_cycle));
          end
        end else if (dec_ready !== 1'b0 || lkp_req_ready !== 1'b0) begin
          bench_fail("dec_ready or lkp_req_ready unknown during the sweep");
        end
      end
      if (core_in_reset) begin
        drive_inputs_in_reset();
        return;
      end
    end

    check_defined();
    check_stream_rules();

    // inputs for this cycle
    drive_decoder();
    drive_lookup();
    bm_tready = chance(bm_ready_percent);
    fmt_ready = chance(fmt_ready_percent);
    lkp_rsp_ready = chance(rsp_ready_percent);

    check_timing();

    dec_transfer = dec_valid && dec_ready;
    lookup_transfer = lkp_req_valid && lkp_req_ready;
    bm_transfer = bm_tvalid && bm_tready;
    rsp_transfer = lkp_rsp_valid && lkp_rsp_ready;
    fmt_transfer = fmt_valid && fmt_ready;

    if (dec_valid && !dec_ready) begin
      decoder_stall_cycles++;
    end
    if (dec_transfer) begin
      model.decoder_beat(cycle, dec_tag, dec_status, dec_data, dec_last);
      decoder_accepted();
    end
    if (lookup_transfer) begin
      lookup_accepted();
    end
    if (bm_transfer) begin
      hit_accepted();
    end
    if (rsp_transfer) begin
      response_accepted();
    end
    if (fmt_transfer) begin
      format_accepted();
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE %0d dec %b%b %h/%0d %0d last %b | lkp %b%b %h id %0d | rsp %b%b id %0d st %0d | bm %b%b %h id %0d | fmt %b%b k%0d %h",
               cycle, dec_valid, dec_ready, dec_tag, dec_status, decoder_beat_index, dec_last,
               lkp_req_valid, lkp_req_ready, lkp_req_tag, lkp_req_id, lkp_rsp_valid, lkp_rsp_ready, lkp_rsp_id,
               lkp_rsp_status, bm_tvalid, bm_tready, bm_tuser, bm_tid, fmt_valid, fmt_ready, fmt_kind, fmt_tag);
    end
    model.end_of_cycle(cycle);

    previous_bm_tvalid = bm_tvalid;
    previous_bm_tready = bm_tready;
    previous_bm_tdata = bm_tdata;
    previous_bm_tlast = bm_tlast;
    previous_bm_tuser = bm_tuser;
    previous_bm_tid = bm_tid;
    previous_fmt_valid = fmt_valid;
    previous_fmt_ready = fmt_ready;
    previous_fmt_data = fmt_data;
    previous_fmt_last = fmt_last;
    previous_fmt_kind = fmt_kind;
    previous_fmt_tag = fmt_tag;
    previous_rsp_valid = lkp_rsp_valid;
    previous_rsp_ready = lkp_rsp_ready;
    previous_rsp_id = lkp_rsp_id;
    previous_rsp_status = lkp_rsp_status;
  endfunction

  // Ready may fall only where the specification names a stall, the response leaves two cycles after the
  // directory read when the response buffer is empty, and apb_irq follows its sources once they settle.
  function automatic void check_timing();
    bit expected_irq;
    // a stall is judged a while later, once the model has settled any order that was open
    if (dec_valid && dec_ready === 1'b0) begin
      stall_cycles.push_back(cycle);
    end
    while (stall_cycles.size() != 0 && stall_cycles[0] < cycle - 100) begin
      if (!model.stall_allowed(stall_cycles[0]) && stall_violations < 3) begin
        stall_violations++;
        bench_fail($sformatf("dec_ready low in cycle %0d with no stall of the specification pending", stall_cycles[0]));
      end
      void'(stall_cycles.pop_front());
    end

    if (lkp_rsp_valid === 1'b1 && !(previous_rsp_valid && !previous_rsp_ready)) begin
      response_valid_since = cycle;
      check_response_cycle();
    end

    expected_irq = model.irq_expected();
    if (expected_irq != irq_expected_previous || apb_write_active || cycle < apb_write_quiet_from) begin
      irq_stable_cycles = 0;
    end else begin
      irq_stable_cycles++;
    end
    irq_expected_previous = expected_irq;
    if (irq_stable_cycles > 8 && apb_irq !== expected_irq) begin
      bench_fail($sformatf("apb_irq %b, expected %b (pending %02h enable %02h)", apb_irq, expected_irq,
                           model.irq_pending[7:0], model.irq_enable[7:0]));
      irq_stable_cycles = -1000;
    end
  endfunction

  function automatic void check_response_cycle();
    lookup_record head;
    int expected;
    if (model.responses.size() == 0) begin
      return;
    end
    head = model.responses[0];
    if (!head.decided || head.dual || last_response_cycle >= head.read_cycle + 2) begin
      return;
    end
    expected = head.read_cycle + 2;
    if (cycle != expected) begin
      bench_fail($sformatf("lookup id %0d (request %0d, read %0d): response valid in cycle %0d, expected %0d",
                           head.id, head.accept_cycle, head.read_cycle, cycle, expected));
    end
  endfunction

  function automatic void drive_inputs_in_reset();
    bm_tready = chance(bm_ready_percent);
    fmt_ready = chance(fmt_ready_percent);
    lkp_rsp_ready = chance(rsp_ready_percent);
    previous_bm_tvalid = 1'b0;
    previous_fmt_valid = 1'b0;
    previous_rsp_valid = 1'b0;
    bm_in_transfer = 1'b0;
    fmt_in_transfer = 1'b0;
  endfunction

  function automatic void check_defined();
    if ($isunknown({dec_ready, lkp_req_ready, bm_tvalid, lkp_rsp_valid, fmt_valid, apb_irq})) begin
      bench_fail($sformatf("control output unknown: dec_ready %b lkp_req_ready %b bm_tvalid %b lkp_rsp_valid %b fmt_valid %b apb_irq %b",
                           dec_ready, lkp_req_ready, bm_tvalid, lkp_rsp_valid, fmt_valid, apb_irq));
    end
    if (bm_tvalid === 1'b1 && $isunknown({bm_tdata, bm_tlast, bm_tuser, bm_tid})) begin
      bench_fail("bm_tdata, bm_tlast, bm_tuser or bm_tid unknown while bm_tvalid");
    end
    if (fmt_valid === 1'b1 && $isunknown({fmt_data, fmt_last, fmt_kind, fmt_tag})) begin
      bench_fail("formatter outputs unknown while fmt_valid");
    end
    if (lkp_rsp_valid === 1'b1 && $isunknown({lkp_rsp_id, lkp_rsp_status})) begin
      bench_fail("lookup response unknown while lkp_rsp_valid");
    end
  endfunction

  // Valid stays high with its data until the transfer.
  function automatic void check_stream_rules();
    if (previous_bm_tvalid && !previous_bm_tready) begin
      if (bm_tvalid !== 1'b1 || bm_tdata !== previous_bm_tdata || bm_tlast !== previous_bm_tlast
          || bm_tuser !== previous_bm_tuser || bm_tid !== previous_bm_tid) begin
        bench_fail("bm stream changed while bm_tvalid waited for bm_tready");
      end
    end
    if (previous_fmt_valid && !previous_fmt_ready) begin
      if (fmt_valid !== 1'b1 || fmt_data !== previous_fmt_data || fmt_last !== previous_fmt_last
          || fmt_kind !== previous_fmt_kind || fmt_tag !== previous_fmt_tag) begin
        bench_fail("formatter stream changed while fmt_valid waited for fmt_ready");
      end
    end
    if (previous_rsp_valid && !previous_rsp_ready) begin
      if (lkp_rsp_valid !== 1'b1 || lkp_rsp_id !== previous_rsp_id || lkp_rsp_status !== previous_rsp_status) begin
        bench_fail("lookup response changed while lkp_rsp_valid waited for lkp_rsp_ready");
      end
    end
  endfunction

  // DECODER AGENT
  function automatic void drive_decoder();
    if (decoder_holding) begin
      return;
    end
    if (decoder_current == null && decoder_queue.size() != 0 && cycle >= decoder_queue[0].start_at) begin
      decoder_current = decoder_queue.pop_front();
      decoder_beat_index = 0;
      decoder_gap = decoder_current.gap_before;
    end
    if (decoder_current == null) begin
      dec_valid = 1'b0;
      return;
    end
    if (decoder_gap > 0) begin
      decoder_gap--;
      dec_valid = 1'b0;
      return;
    end
    if (decoder_gap_percent != 0 && chance(decoder_gap_percent)) begin
      dec_valid = 1'b0;
      return;
    end
    dec_valid = 1'b1;
    dec_tag = decoder_current.tag;
    dec_status = decoder_current.status;
    dec_data = decoder_current.beat(decoder_beat_index);
    dec_last = decoder_beat_index == decoder_current.beats - 1;
    decoder_holding = 1'b1;
  endfunction

  function automatic void decoder_accepted();
    decoder_holding = 1'b0;
    if (decoder_beat_index == 0) begin
      decoder_current.first_cycle = cycle;
      if (ingress_first_cycle < 0) begin
        ingress_first_cycle = cycle;
      end
    end
    decoder_beat_index++;
    if (decoder_beat_index == decoder_current.beats) begin
      decoder_current.last_cycle = cycle;
      decoder_current.done = 1'b1;
      ingress_last_cycle = cycle;
      ingress_sectors++;
      decoder_current = null;
    end
  endfunction

  // LOOKUP AGENT
  function automatic void drive_lookup();
    if (lookup_holding) begin
      return;
    end
    if (lookup_queue.size() != 0 && cycle >= lookup_queue[0].not_before) begin
      lookup_current = lookup_queue.pop_front();
    end else if (lookup_every_cycle && lookup_tags.size() != 0) begin
      // with a hit limit, a tag that would hit is passed over while two hits are queued
      if (lookup_hit_limit && model.hits.size() >= 2
          && model.tag_hittable(lookup_tags[lookup_rotation % lookup_tags.size()])) begin
        lookup_rotation++;
      end
      lookup_current = new(lookup_tags[lookup_rotation % lookup_tags.size()], lookup_next_id, 0);
      lookup_rotation++;
      lookup_next_id++;
    end else begin
      lkp_req_valid = 1'b0;
      return;
    end
    lkp_req_valid = 1'b1;
    lkp_req_tag = lookup_current.tag;
    lkp_req_id = lookup_current.id;
    lookup_holding = 1'b1;
  endfunction

  function automatic void lookup_accepted();
    lookup_holding = 1'b0;
    lookup_current.accept_cycle = cycle;
    lookup_current.uncontended = model.responses.size() == 0 && model.hits.size() == 0 && !bm_in_transfer
                                 && !bm_tvalid && bm_ready_percent == 100 && rsp_ready_percent == 100
                                 && cycle > model.apb_dir_window_end + 8 && model.formats.size() == 0
                                 && !model.update_presented(cycle + 1);
    lookup_log.push_back(lookup_current);
    awaiting_response.push_back(lookup_current);
    awaiting_word.push_back(lookup_current);
    lookups_accepted++;
    model.lookup_request(cycle, lookup_current.id, lookup_current.tag);
  endfunction

  function automatic void response_accepted();
    lookup_item item;
    lookups_answered++;
    last_response_cycle = cycle;
    if (awaiting_response.size() != 0) begin
      item = awaiting_response.pop_front();
      item.answered = 1'b1;
      item.status = lkp_rsp_status;
    end
    while (awaiting_word.size() != 0 && awaiting_word[0].answered && awaiting_word[0].status != OUTCOME_HIT) begin
      void'(awaiting_word.pop_front());
    end
    model.lookup_response(cycle, lkp_rsp_id, lkp_rsp_status);
  endfunction

  // HIT AND FORMATTER SINKS
  function automatic void hit_accepted();
    stream_span span;
    if (!bm_in_transfer) begin
      bm_in_transfer = 1'b1;
      bm_words = 0;
      bm_transfer_tag = bm_tuser;
      bm_transfer_id = bm_tid;
      span = new();
      span.first_cycle = cycle;
      hit_spans.push_back(span);
      foreach (awaiting_word[position]) begin
        if (awaiting_word[position].id == bm_tid && awaiting_word[position].tag == bm_tuser
            && !(awaiting_word[position].answered && awaiting_word[position].status != OUTCOME_HIT)) begin
          awaiting_word[position].first_word_cycle = cycle;
          if (awaiting_word[position].uncontended && cycle - awaiting_word[position].accept_cycle > worst_first_word) begin
            worst_first_word = cycle - awaiting_word[position].accept_cycle;
          end
          if (awaiting_word[position].uncontended && cycle - awaiting_word[position].accept_cycle != 7) begin
            bench_fail($sformatf("uncontended hit id %0d (request %0d): first word in cycle %0d, expected 7",
                                 bm_tid, awaiting_word[position].accept_cycle, cycle - awaiting_word[position].accept_cycle));
          end
          awaiting_word.delete(position);
          break;
        end
      end
    end else if (bm_tuser !== bm_transfer_tag || bm_tid !== bm_transfer_id) begin
      bench_fail("bm_tuser or bm_tid changed inside a hit");
    end
    model.hit_word(cycle, bm_tid, bm_tuser, bm_tdata, bm_tlast);
    bm_words++;
    if (bm_tlast) begin
      bm_in_transfer = 1'b0;
      hit_spans[hit_spans.size()-1].last_cycle = cycle;
      hits_received++;
    end
  endfunction

  function automatic void format_accepted();
    stream_span span;
    if (!fmt_in_transfer) begin
      fmt_in_transfer = 1'b1;
      fmt_words = 0;
      fmt_transfer_kind = fmt_kind;
      fmt_transfer_tag = fmt_tag;
      span = new();
      span.first_cycle = cycle;
      format_spans.push_back(span);
      format_kinds.push_back(fmt_kind);
      if (fmt_kind <= KIND_Q) begin
        last_format_image[fmt_kind] = new(fmt_tag, -1);
      end
    end else if (fmt_kind !== fmt_transfer_kind || fmt_tag !== fmt_transfer_tag) begin
      bench_fail("fmt_kind or fmt_tag changed inside a transfer");
    end
    if (fmt_transfer_kind <= KIND_Q && fmt_words < SECTOR_WORDS) begin
      last_format_image[fmt_transfer_kind].words[fmt_words] = fmt_data;
    end
    model.format_word(cycle, fmt_kind, fmt_tag, fmt_data, fmt_last);
    fmt_words++;
    if (fmt_last) begin
      fmt_in_transfer = 1'b0;
      format_spans[format_spans.size()-1].last_cycle = cycle;
      formats_received++;
    end
  endfunction

  // APB AGENT
  // Signals change at the falling edge of pclk. The rising edge after a falling edge that sees apb_pready
  // high completes the transfer, so its read data and error are taken there.
  int apb_wait_limit = 16;
  bit apb_abort_on_reset = 1'b1;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input int limit = 16);
    int waits;
    int start_cycle;
    aborted = 1'b0;
    error = 1'b0;
    read_data = 32'd0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    start_cycle = cycle;
    apb_write_active = write;
    if (address[11:2] == REG_DIR_ACCESS[11:2] && write) begin
      model.apb_dir_window_start = cycle;
      model.apb_dir_window_end = 1 << 30;
    end
    if (address[11:2] == REG_WINDOW[11:2] && write) begin
      model.move_window_start = cycle;
      model.move_window_end = 1 << 30;
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      if (!presetn && apb_abort_on_reset) begin
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > limit) begin
        bench_fail($sformatf("APB %s of 0x%03h waited more than %0d pclk cycles", write ? "write" : "read", address, limit));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if ($isunknown({apb_prdata, apb_pslverr})) begin
        bench_fail($sformatf("APB 0x%03h: prdata or pslverr unknown", address));
      end
    end
    if (address[11:2] == REG_DIR_ACCESS[11:2] && write) begin
      model.apb_dir_window_end = cycle;
    end
    if (address[11:2] == REG_WINDOW[11:2] && write) begin
      model.move_window_end = cycle;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write) begin
      apb_write_active = 1'b0;
      apb_write_quiet_from = cycle + 4;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int answer;
    answer = model.apb_write_answer(address, data, cycle);
    if (address[11:2] == REG_COMMAND[11:2] && data[3:0] == COMMAND_REWRITE && answer == ANSWER_OK) begin
      model.rewrite_in_flight = 1'b1;
      model.rewrite_applied = 1'b0;
      model.rewrite_tag = data[31:16];
    end
    apb_transfer(1'b1, address, data, read_data, error, aborted, (address == REG_DIR_ACCESS) ? 24 : apb_wait_limit);
    if (aborted) begin
      return;
    end
    if (answer != ANSWER_EITHER && error != (answer == ANSWER_ERROR)) begin
      bench_fail($sformatf("APB write 0x%03h = 0x%08h: pslverr %0d, expected %0d", address, data, error, answer == ANSWER_ERROR));
    end
    if (!error && answer != ANSWER_ERROR) begin
      model.apb_write(address, data, cycle);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'd0, data, error, aborted, apb_wait_limit);
    if (error && !aborted) begin
      bench_fail($sformatf("APB read 0x%03h: pslverr", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    apb_read(address, data);
    model.apb_read(address, cycle, expected, mask);
    if ((data & mask) !== (expected & mask)) begin
      bench_fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end else begin
      model.pass_check();
    end
  endtask

  task automatic dir_read(input logic [7:0] index, output logic [47:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_DIR_INDEX, {24'd0, index});
    apb_write(REG_DIR_ACCESS, 32'd1);
    apb_read(REG_DIR_DATA_LOW, low);
    apb_read(REG_DIR_DATA_HIGH, high);
    entry = {high[15:0], low};
  endtask

  task automatic dir_check(input logic [7:0] index);
    logic [47:0] entry;
    logic [47:0] mask;
    dir_read(index, entry);
    mask = model.entry_mask(index);
    if ((entry & mask) !== (model.directory[index] & mask)) begin
      bench_fail($sformatf("directory %0d: %012h, expected %012h (mask %012h)", index, entry, model.directory[index], mask));
    end else begin
      model.pass_check();
    end
  endtask

  task automatic dir_write(input logic [7:0] index, input logic [47:0] entry, input logic [47:0] mask);
    apb_write(REG_DIR_INDEX, {24'd0, index});
    apb_write(REG_DIR_DATA_LOW, entry[31:0]);
    apb_write(REG_DIR_DATA_HIGH, {16'd0, entry[47:32]});
    apb_write(REG_DIR_MASK_LOW, mask[31:0]);
    apb_write(REG_DIR_MASK_HIGH, {16'd0, mask[47:32]});
    apb_write(REG_DIR_ACCESS, 32'd2);
  endtask

  task automatic check_irq();
    if (apb_irq !== model.irq_expected()) begin
      bench_fail($sformatf("apb_irq %b, expected %b (pending %02h enable %02h)", apb_irq, model.irq_expected(),
                           model.irq_pending[7:0], model.irq_enable[7:0]));
    end else begin
      model.pass_check();
    end
  endtask

  // SCENARIO HELPERS
  task automatic run_cycles(int count);
    int target;
    target = cycle + count;
    while (cycle < target) begin
      @(negedge clk_core);
      #0.1;
    end
  endtask

  function automatic sector_image make_image(logic [15:0] tag);
    sector_image image;
    image = new(tag, version_counter);
    image.fill(version_counter * 7919 + int'(tag));
    version_counter++;
    return image;
  endfunction

  function automatic decoder_item send(logic [15:0] tag, logic [1:0] status = DECODE_GOOD, int beats = 512,
                                       bit corrupt = 1'b0, int gap = 0, sector_image image = null);
    decoder_item item;
    if (status == DECODE_RETRY_PENDING || status == DECODE_FAILED) begin
      item = new(tag, status, null, 1);
    end else begin
      if (image == null) begin
        image = make_image(tag);
      end
      if (corrupt) begin
        image = image.copy();
        image.words[17][5] = ~image.words[17][5];
      end
      item = new(tag, status, image, beats);
    end
    item.gap_before = gap;
    decoder_queue.push_back(item);
    return item;
  endfunction

  function automatic lookup_item lookup(logic [15:0] tag, int not_before = 0);
    lookup_item item;
    item = new(tag, lookup_next_id, not_before);
    lookup_next_id++;
    lookup_queue.push_back(item);
    return item;
  endfunction

  function automatic bit agents_idle();
    return decoder_queue.size() == 0 && decoder_current == null && !decoder_holding && lookup_queue.size() == 0
           && !lookup_holding && !lookup_every_cycle;
  endfunction

  task automatic wait_drained(int limit = 6000);
    int start;
    start = cycle;
    while (!(agents_idle() && model.drained())) begin
      run_cycles(1);
      if (cycle - start > limit) begin
        bench_fail($sformatf("not drained after %0d cycles: %s, decoder %0d/%0d, lookups %0d", limit,
                             model.drain_report(), decoder_queue.size(), decoder_current != null, lookup_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_decoder(decoder_item item, int limit = 4000);
    int start;
    start = cycle;
    while (!item.done) begin
      run_cycles(1);
      if (cycle - start > limit) begin
        bench_fail($sformatf("sector %h not accepted after %0d cycles", item.tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_cached(logic [15:0] tag, int limit = 2000);
    int start;
    start = cycle;
    while (!model.tag_cached(tag)) begin
      run_cycles(1);
      if (cycle - start > limit) begin
        bench_fail($sformatf("sector %h never cached", tag));
        return;
      end
    end
  endtask

  task automatic core_reset(int cycles_low);
    // assert away from the falling edge at which the bench samples
    #1;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    model.core_reset_asserted();
    decoder_queue.delete();
    decoder_current = null;
    decoder_holding = 1'b0;
    dec_valid = 1'b0;
    lookup_queue.delete();
    lookup_holding = 1'b0;
    lookup_every_cycle = 1'b0;
    lkp_req_valid = 1'b0;
    lookup_log.delete();
    awaiting_response.delete();
    awaiting_word.delete();
    stall_cycles.delete();
    run_cycles(cycles_low);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    core_release_cycle = cycle + 1;
  endtask

  task automatic wait_core_ready(int limit = 400);
    int start;
    start = cycle;
    while (core_in_reset) begin
      run_cycles(1);
      if (cycle - start > limit) begin
        bench_fail("core never left the sweep");
        return;
      end
    end
  endtask

`ifdef REGISTER_CHECKS
  // SYNCHRONIZER REGISTERS
  // These name registers of the RTL, which the flattened netlists of sign-off do not have.
  function automatic string stage_fault(string name, logic stage1, logic stage2, logic [1:0] expected);
    if ({stage1, stage2} === expected) begin
      return "";
    end
    return $sformatf(" %s stage1_q %b stage2_q %b, expected %b %b;", name, stage1, stage2, expected[1], expected[0]);
  endfunction

  // Stages of one domain's synchronizers, given the rising edges of its clock since its reset input rose (0 while
  // the input is low). The reset synchronizer shifts a one in, and the handshake synchronizers hold one.
  function automatic string stage_faults(bit apb, int edges);
    logic [1:0] shifted;
    string faults;
    shifted = (edges == 0) ? 2'b00 : (edges == 1) ? 2'b10 : 2'b11;
    if (apb) begin
      faults = {stage_fault("u_clock_reset.u_apb_reset_sync.u_sync",
                            dut.u_clock_reset.u_apb_reset_sync.u_sync.stage1_q,
                            dut.u_clock_reset.u_apb_reset_sync.u_sync.stage2_q, shifted),
                stage_fault("u_apb_bridge.u_ack_sync", dut.u_apb_bridge.u_ack_sync.stage1_q,
                            dut.u_apb_bridge.u_ack_sync.stage2_q, 2'b11),
                stage_fault("u_apb_bridge.u_core_ready_sync", dut.u_apb_bridge.u_core_ready_sync.stage1_q,
                            dut.u_apb_bridge.u_core_ready_sync.stage2_q, 2'b11)};
    end else begin
      faults = {stage_fault("u_clock_reset.u_core_reset_sync.u_sync",
                            dut.u_clock_reset.u_core_reset_sync.u_sync.stage1_q,
                            dut.u_clock_reset.u_core_reset_sync.u_sync.stage2_q, shifted),
                stage_fault("u_apb_bridge.u_request_sync", dut.u_apb_bridge.u_request_sync.stage1_q,
                            dut.u_apb_bridge.u_request_sync.stage2_q, 2'b11)};
    end
    return faults;
  endfunction

  function automatic logic internal_reset_n(bit apb);
    return apb ? dut.u_clock_reset.apb_rst_n : dut.u_clock_reset.core_rst_n;
  endfunction

  function automatic logic reset_input(bit apb);
    return apb ? presetn : rst_core_n;
  endfunction

  task automatic wait_reset_fall(bit apb);
    if (apb) begin
      wait (presetn === 1'b0);
    end else begin
      wait (rst_core_n === 1'b0);
    end
  endtask

  // the next falling clock edge, or the rise of the reset input
  task automatic wait_in_reset(bit apb);
    if (apb) begin
      @(negedge pclk or posedge presetn);
    end else begin
      @(negedge clk_core or posedge rst_core_n);
    end
  endtask

  task automatic wait_rising_edge(bit apb);
    if (apb) begin
      @(posedge pclk);
    end else begin
      @(posedge clk_core);
    end
  endtask

  // Follows one reset pulse of a domain in functional mode, from the fall of its reset input to the release of its
  // internal reset. The stages are read 0.1 ns after the input falls, before a clock edge can move them, at every
  // falling edge while the input is low, and after each rising edge of the release. release_edge[apb] keeps the
  // rising edge after which the internal reset reads high, or -1.
  int release_edge [2] = '{-1, -1};

  task automatic watch_reset(bit apb);
    string domain;
    string faults;
    domain = apb ? "pclk" : "clk_core";
    release_edge[apb] = -1;
    wait_reset_fall(apb);
    #0.1;
    faults = stage_faults(apb, 0);
    while (reset_input(apb) === 1'b0) begin
      wait_in_reset(apb);
      if (reset_input(apb) === 1'b0 && faults == "") begin
        faults = stage_faults(apb, 0);
      end
    end
    if (faults != "") begin
      bench_fail($sformatf("%s domain in reset:%s", domain, faults));
    end

    #0.1;
    for (int edge_count = 0; edge_count <= 4; edge_count++) begin
      if (edge_count > 0) begin
        wait_rising_edge(apb);
        #0.1;
      end
      faults = (edge_count <= 2) ? stage_faults(apb, edge_count) : "";
      if (faults != "") begin
        bench_fail($sformatf("%s edge %0d after the reset input rose:%s", domain, edge_count, faults));
      end
      if (internal_reset_n(apb) === 1'b1) begin
        release_edge[apb] = edge_count;
        break;
      end
    end
    if (release_edge[apb] != 2) begin
      bench_fail($sformatf("%s domain released at rising edge %0d after its reset input rose, expected 2",
                           domain, release_edge[apb]));
    end
  endtask
`endif

  task automatic start_run();
    // both resets together
    rst_core_n = 1'b0;
    presetn = 1'b0;
    engine_enable = 1'b1;
    model.core_reset_asserted();
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_in_reset = 1'b0;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    core_release_cycle = cycle + 1;
    wait_core_ready();
  endtask

  task automatic set_window(logic [7:0] track);
    apb_write(REG_WINDOW, {24'd0, track});
  endtask

  task automatic set_band(logic [7:0] first, logic [7:0] last);
    apb_write(REG_BAND_NEXT, {16'd0, last, first});
  endtask

  task automatic flush_parity();
    apb_write(REG_COMMAND, {16'd0, 12'd0, COMMAND_FLUSH});
  endtask

  task automatic report_check(string name, int errors_before, bit condition);
    if (condition && total_errors() == errors_before) begin
      $display("CHECK %s ok", name);
    end else begin
      bench_fail($sformatf("CHECK %s failed", name));
    end
  endtask

  function automatic real span_rate(stream_span spans [$], int first, int count);
    if (count <= 0 || first + count > spans.size()) begin
      return 0.0;
    end
    return real'(spans[first+count-1].last_cycle - spans[first].first_cycle + 1) / real'(count);
  endfunction

  // Longest run of transfers that follow each other within a few cycles.
  function automatic real best_burst_rate(stream_span spans [$], output int burst_count);
    int start;
    real rate;
    real best;
    int best_count;
    best = 0.0;
    best_count = 0;
    start = 0;
    for (int position = 1; position <= spans.size(); position++) begin
      if (position == spans.size() || spans[position].first_cycle > spans[position-1].last_cycle + 4) begin
        if (position - start > best_count) begin
          best_count = position - start;
          best = span_rate(spans, start, position - start);
        end
        start = position;
      end
    end
    burst_count = best_count;
    return best;
  endfunction

`include "sector_cache_runs.svh"

  // TOP
  initial begin
    real period;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    $display("BENCH run %s seed %0d clk_core %0.3f ns", test_name, seed, core_period_ns);

    start_run();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "collisions": run_collisions();
      "errors": run_errors();
      "window": run_window();
      "inflight": run_inflight();
      "resets": run_resets();
      "registers": run_registers();
      "parity": run_parity();
      "lookups": run_lookups();
      "accumulated": run_accumulated();
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase

    wait_drained();
    run_cycles(110);
    if (!model.drained()) begin
      bench_fail($sformatf("expected transfers left over: %s", model.drain_report()));
    end
    $display("BENCH %s: %0d cycles, %0d model checks, %0d lookups, %0d hits, %0d formatter transfers, %0d sectors",
             test_name, cycle, model.checks, lookups_answered, hits_received, formats_received, ingress_sectors);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

endmodule
