`timescale 1ns / 1ps

package reference_model_pkg;

  // SIZES
  localparam int SECTOR_WORDS = 512;
  localparam int SLOT_COUNT = 4;
  localparam int INDEX_COUNT = 256;
  localparam int INFLIGHT_DEPTH = 82;
  localparam int FORMAT_QUEUE = 4;

  // FIXED CYCLES
  // A cycle number is that of the clk_core edge that closes the cycle, so a transfer "in cycle n" happens at
  // edge n, and a change "at the end of cycle n" is seen from cycle n+1.
  localparam int START_DELAY = 2;       // sector start s = a+2 without a wait
  localparam int UPDATE_DELAY = 3;      // directory write presented in L+3
  localparam int UNPIN_DELAY = 1;       // pin count falls at the end of the cycle after word 511
  localparam int RACE_WINDOW = 1;       // tolerance on the pin release, which the ports do not show exactly

  // Pass ends are not visible at the ports, so they are given as windows.
  localparam int PASS_LATENCY = 8;      // word 511 given in L+3, snapshot write in L+7, pass end in L+8
  localparam int PASS_SLACK = 40;

  // LOOKUP OUTCOMES
  localparam logic [1:0] OUTCOME_HIT = 2'd0;
  localparam logic [1:0] OUTCOME_MISS = 2'd1;
  localparam logic [1:0] OUTCOME_PENDING = 2'd2;
  localparam logic [1:0] OUTCOME_FAILED = 2'd3;

  // DECODER STATUS
  localparam logic [1:0] DECODE_GOOD = 2'd0;
  localparam logic [1:0] DECODE_RETRIED = 2'd1;
  localparam logic [1:0] DECODE_RETRY_PENDING = 2'd2;
  localparam logic [1:0] DECODE_FAILED = 2'd3;

  // DIRECTORY STATUS
  localparam logic [1:0] ENTRY_DECODED = 2'd0;
  localparam logic [1:0] ENTRY_RETRIED = 2'd1;
  localparam logic [1:0] ENTRY_FAILED = 2'd2;
  localparam logic [1:0] ENTRY_CRC_ERROR = 2'd3;

  // FORMATTER KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_Q = 2'd2;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_BAND_NEXT = 12'h00C;
  localparam logic [11:0] REG_BAND_CURRENT = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h014;
  localparam logic [11:0] REG_COMMAND_RESULT = 12'h018;
  localparam logic [11:0] REG_DIR_INDEX = 12'h020;
  localparam logic [11:0] REG_DIR_DATA_LOW = 12'h024;
  localparam logic [11:0] REG_DIR_DATA_HIGH = 12'h028;
  localparam logic [11:0] REG_DIR_MASK_LOW = 12'h02C;
  localparam logic [11:0] REG_DIR_MASK_HIGH = 12'h030;
  localparam logic [11:0] REG_DIR_ACCESS = 12'h034;
  localparam logic [11:0] REG_IRQ_PENDING = 12'h040;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h044;
  localparam logic [11:0] REG_COUNT_SECTORS_GOOD = 12'h050;
  localparam logic [11:0] REG_COUNT_CRC_ERRORS = 12'h054;
  localparam logic [11:0] REG_COUNT_LENGTH_ERRORS = 12'h058;
  localparam logic [11:0] REG_COUNT_OTHER_TRACK = 12'h05C;
  localparam logic [11:0] REG_COUNT_LOOKUPS = 12'h060;
  localparam logic [11:0] REG_COUNT_HITS = 12'h064;
  localparam logic [11:0] REG_COUNT_DEFERRED = 12'h068;
  localparam logic [11:0] REG_ACCUMULATED = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h52534301;

  // IRQ SOURCES
  localparam int IRQ_CRC_ERROR = 0;
  localparam int IRQ_LENGTH_ERROR = 1;
  localparam int IRQ_FAILED_NOTICE = 2;
  localparam int IRQ_BAND_SWITCHED = 3;
  localparam int IRQ_FORMAT_DONE = 4;
  localparam int IRQ_OTHER_TRACK = 5;
  localparam int IRQ_MEMBER_DEFERRED = 6;
  localparam int IRQ_INIT_DONE = 7;

  // COMMANDS
  localparam logic [3:0] COMMAND_REWRITE = 4'd1;
  localparam logic [3:0] COMMAND_FLUSH = 4'd2;

  // APB ANSWERS
  localparam int ANSWER_OK = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_EITHER = 2;

  typedef enum int {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_VALID,
    SLOT_STALE,
    SLOT_CANCEL,
    SLOT_SNAPSHOT,
    SLOT_QUEUED
  } slot_state_t;

  typedef enum int {
    EVENT_SECTOR_END,
    EVENT_UNPIN,
    EVENT_SLOT_RELEASE,
    EVENT_PASS_DONE
  } event_kind_t;

  // CRC-32 AND GF(2^8)
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word, int byte_count);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < byte_count; byte_index++) begin
      value = crc32_byte(value, word[8*byte_index +: 8]);
    end
    return value;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(int exponent);
    logic [7:0] value;
    value = 8'd1;
    for (int step = 0; step < exponent; step++) begin
      value = gf_multiply(value, 8'd2);
    end
    return value;
  endfunction

  function automatic logic [63:0] gf_scale(logic [7:0] coefficient, logic [63:0] word);
    logic [63:0] value;
    value = 64'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      value[8*byte_index +: 8] = gf_multiply(coefficient, word[8*byte_index +: 8]);
    end
    return value;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] seed);
    logic [31:0] value;
    value = seed;
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // SECTOR IMAGE
  class sector_image;
    logic [15:0] tag;
    int version;
    logic [63:0] words [SECTOR_WORDS];

    function new(logic [15:0] tag_value = 16'd0, int version_value = 0);
      tag = tag_value;
      version = version_value;
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        words[word] = 64'd0;
      end
    endfunction

    function logic [31:0] payload_crc();
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int word = 0; word < SECTOR_WORDS - 1; word++) begin
        crc = crc32_word(crc, words[word], 8);
      end
      crc = crc32_word(crc, words[SECTOR_WORDS-1], 4);
      return ~crc;
    endfunction

    function void seal();
      words[SECTOR_WORDS-1][63:32] = payload_crc();
    endfunction

    function void fill(int seed);
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        words[word][31:0] = mix32(seed * 32'h9E3779B9 + word * 2);
        words[word][63:32] = mix32(seed * 32'h9E3779B9 + word * 2 + 1);
      end
      seal();
    endfunction

    function sector_image copy();
      sector_image duplicate;
      duplicate = new(tag, version);
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        duplicate.words[word] = words[word];
      end
      return duplicate;
    endfunction
  endclass

  // WORK RECORDS
  class inflight_entry;
    logic [15:0] tag;
    bit retry;
    int visible_from;   // certainly found by a directory read in this cycle or later
    int maybe_from;     // possibly found from here

    function new();
      tag = 16'd0;
      retry = 0;
      visible_from = 0;
      maybe_from = 0;
    endfunction
  endclass

  class slot_record;
    slot_state_t state;
    logic [15:0] owner;
    int pins;
    int fill_cycle;
    sector_image image;
    bit number_certain;

    function new();
      state = SLOT_FREE;
      owner = 16'd0;
      pins = 0;
      fill_cycle = 0;
      image = null;
      number_certain = 1;
    endfunction

    function void take(slot_record other);
      state = other.state;
      owner = other.owner;
      pins = other.pins;
      fill_cycle = other.fill_cycle;
      image = other.image;
      number_certain = other.number_certain;
    endfunction
  endclass

  class ingress_sector;
    logic [15:0] tag;
    logic [1:0] status;
    bit notice;
    int first_cycle;
    int last_cycle;
    int beats;
    logic [31:0] residue;
    sector_image image;
    bit ended;
    bit end_scheduled;
    bit started;
    int start_cycle;
    bit dropped;
    bit member;
    bit already_accumulated;
    bit deferred;
    bit switch_band;
    bit snapshot;
    int coefficient;
    int slot;
    int slot_p;
    int slot_q;
    int candidate [3];
    int candidate_next [3];
    bit fresh_candidate;
    bit waited_on_release;
    bit waited_on_pass;
    bit reused_entry;
    slot_record victim_prior;
    inflight_entry entry;

    function new();
      tag = 16'd0;
      status = 2'd0;
      notice = 0;
      first_cycle = 0;
      beats = 0;
      image = null;
      ended = 0;
      end_scheduled = 0;
      started = 0;
      dropped = 0;
      member = 0;
      already_accumulated = 0;
      deferred = 0;
      switch_band = 0;
      snapshot = 0;
      coefficient = 0;
      fresh_candidate = 0;
      waited_on_release = 0;
      waited_on_pass = 0;
      reused_entry = 0;
      entry = null;
      slot = -1;
      slot_p = -1;
      slot_q = -1;
      residue = 32'hFFFFFFFF;
      start_cycle = -1;
      last_cycle = -1;
      for (int position = 0; position < 3; position++) begin
        candidate[position] = -1;
        candidate_next[position] = -1;
      end
      victim_prior = new();
    endfunction

    function bit good();
      return beats == SECTOR_WORDS && residue == CRC_RESIDUE;
    endfunction
  endclass

  class transfer_record;
    int sequence_number;
    int id;
    logic [1:0] kind;
    logic [15:0] tag;
    sector_image image;
    int slot;
    int push_cycle;
    int received;
    bit tentative;
    bit rewrite;
    bit reported;

    function new();
      sequence_number = 0;
      id = 0;
      kind = KIND_DATA;
      tag = 16'd0;
      image = null;
      slot = 0;
      push_cycle = 0;
      received = 0;
      tentative = 0;
      rewrite = 0;
      reported = 0;
    endfunction
  endclass

  class lookup_record;
    int sequence_number;
    int id;
    logic [15:0] tag;
    int accept_cycle;
    int read_cycle;
    bit inflight_match;
    bit inflight_maybe;
    logic [47:0] entry;
    bit flag;
    bit owner_match [SLOT_COUNT];
    bit dual;
    bit move_window;
    int outcome_mask;
    logic [1:0] primary;
    int hit_slot;
    transfer_record hit;
    bit decided;

    function new();
      sequence_number = 0;
      id = 0;
      tag = 16'd0;
      accept_cycle = 0;
      read_cycle = 0;
      inflight_match = 0;
      inflight_maybe = 0;
      entry = 48'd0;
      flag = 0;
      foreach (owner_match[slot]) begin
        owner_match[slot] = 0;
      end
      dual = 0;
      move_window = 0;
      outcome_mask = 0;
      primary = OUTCOME_MISS;
      hit_slot = -1;
      hit = null;
      decided = 0;
    endfunction
  endclass

  class model_event;
    int cycle;
    event_kind_t kind;
    ingress_sector sector;
    int slot;
    bit flush;

    function new();
      cycle = 0;
      kind = EVENT_SECTOR_END;
      sector = null;
      slot = 0;
      flush = 0;
    endfunction
  endclass

  // MODEL
  class sector_cache_model;
    int cycle;
    int errors;
    int checks;

    // reset
    bit in_reset;

    // window and band
    logic [7:0] track;
    bit move_pending;
    logic [7:0] move_track;
    int move_window_start;
    int move_window_end;
    bit flags [INDEX_COUNT];
    bit accumulated [INDEX_COUNT];
    bit band_valid;
    bit band_open;
    bit pass_full_member;
    int last_finish_cycle;
    logic [7:0] band_first;
    logic [7:0] band_last;
    logic [7:0] band_track;
    bit next_valid;
    logic [7:0] next_first;
    logic [7:0] next_last;
    logic [63:0] parity_p [SECTOR_WORDS];
    logic [63:0] parity_q [SECTOR_WORDS];
    int parity_idle_cycle;
    int parity_idle_latest;
    bit cancel_active;
    bit snapshot_active;
    bit flush_active;
    transfer_record pending_p;
    transfer_record pending_q;

    // directory, slots, in-flight table
    logic [47:0] directory [INDEX_COUNT];
    slot_record slots [SLOT_COUNT];
    inflight_entry inflight [$];

    // ingress
    ingress_sector receiving;
    ingress_sector waiting [$];
    ingress_sector unfinished [$];
    ingress_sector recent_starts [$];
    model_event events [$];
    int last_update_cycle;
    bit uncertain_tags [int];
    bit numbering_uncertain;

    // lookups and egress
    lookup_record stage0 [$];
    lookup_record stage1;
    lookup_record responses [$];
    transfer_record hits [$];
    transfer_record formats [$];
    int lookup_sequence;
    int transfer_sequence;
    int likely_pins;
    int likely_pin_cycle;
    int apb_dir_window_start;
    int apb_dir_window_end;

    // registers
    logic [31:0] irq_pending;
    logic [31:0] irq_enable;
    logic [15:0] count_good;
    logic [15:0] count_crc;
    logic [15:0] count_length;
    logic [15:0] count_other;
    logic [15:0] count_lookups;
    logic [15:0] count_hits;
    logic [15:0] count_deferred;
    logic [31:0] command_result;
    int command_busy_until;
    bit rewrite_in_flight;
    bit rewrite_waiting;
    logic [15:0] waiting_rewrite_tag;
    bit flush_waiting;
    bit rewrite_applied;
    logic [15:0] rewrite_tag;
    logic [7:0] dir_index;
    logic [47:0] dir_data;
    logic [47:0] dir_mask;

    // statistics for the named checks
    int deferred_total;
    int switch_total;
    int cancel_total;
    int stale_total;
    int pin_waits;
    int flips;
    int start_waits;

    function new();
      errors = 0;
      checks = 0;
      cycle = 0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        slots[slot] = new();
      end
      lookup_sequence = 0;
      transfer_sequence = 0;
      likely_pins = 0;
      likely_pin_cycle = -1000;
      deferred_total = 0;
      switch_total = 0;
      cancel_total = 0;
      stale_total = 0;
      pin_waits = 0;
      flips = 0;
      start_waits = 0;
      skip_hit = 0;
      skip_format = 0;
      clear_core();
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        parity_p[word] = 64'd0;
        parity_q[word] = 64'd0;
      end
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function void pass_check();
      checks++;
    endfunction

    // CORE RESET
    // The parity memories keep their contents across a core reset, and the model keeps its copy too,
    // though no check reads it before the first band writes P and Q directly.
    function void clear_core();
      in_reset = 1;
      track = 8'd0;
      move_pending = 0;
      move_track = 8'd0;
      move_window_start = -1000;
      move_window_end = -1000;
      band_valid = 0;
      band_open = 0;
      pass_full_member = 0;
      last_finish_cycle = -1000;
      band_first = 8'd0;
      band_last = 8'd0;
      band_track = 8'd0;
      next_valid = 0;
      next_first = 8'd0;
      next_last = 8'd0;
      parity_idle_cycle = -1000;
      parity_idle_latest = -1000;
      cancel_active = 0;
      snapshot_active = 0;
      flush_active = 0;
      pending_p = null;
      pending_q = null;
      for (int index = 0; index < INDEX_COUNT; index++) begin
        flags[index] = 0;
        accumulated[index] = 0;
        directory[index] = 48'd0;
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        slots[slot].state = SLOT_FREE;
        slots[slot].owner = 16'd0;
        slots[slot].pins = 0;
        slots[slot].fill_cycle = 0;
        slots[slot].image = null;
        slots[slot].number_certain = 1;
      end
      inflight.delete();
      receiving = null;
      waiting.delete();
      unfinished.delete();
      recent_starts.delete();
      events.delete();
      uncertain_tags.delete();
      stage0.delete();
      stage1 = null;
      responses.delete();
      hits.delete();
      formats.delete();
      last_update_cycle = -1000;
      numbering_uncertain = 0;
      stall_from.delete();
      stall_to.delete();
      apb_dir_window_start = -1000;
      apb_dir_window_end = -1000;
      irq_pending = 32'd0;
      irq_enable = 32'd0;
      count_good = 16'd0;
      count_crc = 16'd0;
      count_length = 16'd0;
      count_other = 16'd0;
      count_lookups = 16'd0;
      count_hits = 16'd0;
      count_deferred = 16'd0;
      command_result = 32'd0;
      command_busy_until = -1000;
      rewrite_in_flight = 0;
      rewrite_applied = 0;
      rewrite_tag = 16'd0;
      rewrite_waiting = 0;
      waiting_rewrite_tag = 16'd0;
      flush_waiting = 0;
      dir_index = 8'd0;
      dir_data = 48'd0;
      dir_mask = {48{1'b1}};
    endfunction

    function void core_reset_asserted();
      clear_core();
    endfunction

    function void core_ready(int now);
      in_reset = 0;
      cycle = now;
      irq_pending[IRQ_INIT_DONE] = 1'b1;
    endfunction

    // HELPERS
    function bit in_band(logic [7:0] index, logic [7:0] first, logic [7:0] last);
      return index >= first && index <= last;
    endfunction

    function logic [47:0] make_entry(bit valid, logic [1:0] status, bit slot_valid, int slot, bit member,
                                     logic [7:0] entry_track, bit length_error, int beat_count);
      logic [47:0] entry;
      entry = 48'd0;
      entry[0] = valid;
      entry[2:1] = status;
      entry[3] = slot_valid;
      entry[5:4] = slot[1:0];
      entry[6] = member;
      entry[14:7] = entry_track;
      entry[15] = length_error;
      entry[25:16] = (beat_count > 1023) ? 10'd1023 : beat_count[9:0];
      return entry;
    endfunction

    function void schedule(int at_cycle, event_kind_t kind, ingress_sector sector, int slot, bit flush = 0);
      model_event item;
      item = new();
      item.cycle = at_cycle;
      item.kind = kind;
      item.sector = sector;
      item.slot = slot;
      item.flush = flush;
      events.push_back(item);
    endfunction

    function int free_entries();
      return INFLIGHT_DEPTH - inflight.size();
    endfunction

    function inflight_entry find_entry(logic [15:0] tag);
      foreach (inflight[position]) begin
        if (inflight[position].tag == tag) begin
          return inflight[position];
        end
      end
      return null;
    endfunction

    function inflight_entry find_retry_entry(logic [15:0] tag);
      foreach (inflight[position]) begin
        if (inflight[position].tag == tag && inflight[position].retry) begin
          return inflight[position];
        end
      end
      return null;
    endfunction

    function void remove_entry(inflight_entry entry);
      foreach (inflight[position]) begin
        if (inflight[position] == entry) begin
          inflight.delete(position);
          return;
        end
      end
    endfunction

    function bit old_band_retry_outstanding();
      foreach (inflight[position]) begin
        if (inflight[position].retry && band_valid && band_open && inflight[position].tag[15:8] == band_track
            && in_band(inflight[position].tag[7:0], band_first, band_last)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit slot_eligible(int slot);
      return slots[slot].state == SLOT_FREE || (slots[slot].state == SLOT_VALID && slots[slot].pins == 0);
    endfunction

    function int choose_victim(int exclude_mask);
      int best;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (!exclude_mask[slot] && slots[slot].state == SLOT_FREE) begin
          return slot;
        end
      end
      best = -1;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (!exclude_mask[slot] && slots[slot].state == SLOT_VALID && slots[slot].pins == 0) begin
          if (best < 0 || slots[slot].fill_cycle < slots[best].fill_cycle) begin
            best = slot;
          end
        end
      end
      return best;
    endfunction

    function void choose_candidates(output int chosen [3], input int leave_out = 0);
      int exclude;
      exclude = leave_out;
      for (int position = 0; position < 3; position++) begin
        chosen[position] = choose_victim(exclude);
        if (chosen[position] >= 0) begin
          exclude[chosen[position]] = 1'b1;
        end
      end
    endfunction

    function void mark_uncertain(logic [15:0] tag);
      uncertain_tags[int'(tag)] = 1;
    endfunction

    function bit tag_uncertain(logic [15:0] tag);
      return uncertain_tags.exists(int'(tag));
    endfunction

    function bit release_near(int now);
      foreach (events[position]) begin
        if ((events[position].kind == EVENT_UNPIN || events[position].kind == EVENT_SLOT_RELEASE)
            && events[position].cycle >= now - RACE_WINDOW - 1 && events[position].cycle <= now + RACE_WINDOW) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit parity_busy(int now);
      return now < parity_idle_cycle;
    endfunction

    function bit parity_maybe_busy(int now);
      return now < parity_idle_latest;
    endfunction

    function int cached_slot(logic [15:0] tag);
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (slots[slot].state == SLOT_VALID && slots[slot].owner == tag) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // A lookup of the tag would hit now.
    function bit tag_hittable(logic [15:0] tag);
      logic [47:0] entry;
      int slot;
      entry = directory[tag[7:0]];
      slot = int'(entry[5:4]);
      return flags[tag[7:0]] && entry[0] && entry[14:7] == tag[15:8] && !entry[2] && entry[3]
             && slots[slot].owner == tag && slots[slot].state == SLOT_VALID && find_entry(tag) == null;
    endfunction

    function bit tag_cached(logic [15:0] tag);
      return cached_slot(tag) >= 0;
    endfunction

    function bit tag_pending(logic [15:0] tag);
      return find_entry(tag) != null;
    endfunction

    // Nothing in flight that could change what a register shows.
    function bit quiet(int now, int margin);
      if (receiving != null || waiting.size() != 0 || unfinished.size() != 0) begin
        return 0;
      end
      if (stage0.size() != 0 || stage1 != null || responses.size() != 0) begin
        return 0;
      end
      foreach (events[position]) begin
        return 0;
      end
      if (hits.size() != 0 || formats.size() != 0 || pending_p != null) begin
        return 0;
      end
      if (now < parity_idle_latest + margin || now < last_update_cycle + margin || now < command_busy_until + margin) begin
        return 0;
      end
      return 1;
    endfunction

    // DECODER BEATS
    function void decoder_beat(int now, logic [15:0] tag, logic [1:0] status, logic [63:0] data, bit last);
      ingress_sector sector;
      cycle = now;
      if (in_reset) begin
        fail("decoder beat accepted while the core is in reset or sweeping");
        return;
      end
      if (receiving == null) begin
        sector = new();
        sector.tag = tag;
        sector.status = status;
        sector.notice = status == DECODE_RETRY_PENDING || status == DECODE_FAILED;
        sector.first_cycle = now;
        sector.beats = 0;
        sector.image = new(tag, 0);
        receiving = sector;
        waiting.push_back(sector);
      end
      sector = receiving;
      if (sector.tag !== tag || sector.status !== status) begin
        fail($sformatf("dec_tag or dec_status changed inside a transfer (%h/%0d to %h/%0d)",
                       sector.tag, sector.status, tag, status));
      end
      if (!sector.notice && sector.beats < SECTOR_WORDS) begin
        sector.image.words[sector.beats] = data;
        sector.residue = crc32_word(sector.residue, data, 8);
      end
      sector.beats++;
      if (last || sector.notice) begin
        sector.ended = 1;
        sector.last_cycle = now;
        receiving = null;
      end
    endfunction

    // SECTOR START
    // The victim candidate is registered in a+1 from that cycle's state and claimed in s. A pin taken on it
    // in s wins, and the start waits one cycle with a candidate that sees the pin.
    // The skid buffer lets ready fall a few cycles after a start begins to wait and rise a few after it ends.
    int stall_from [$];
    int stall_to [$];

    function void allow_stall(int first_cycle, int last_cycle);
      if (stall_to.size() != 0 && stall_to[stall_to.size()-1] >= first_cycle - 1
          && stall_from[stall_from.size()-1] <= first_cycle) begin
        if (last_cycle > stall_to[stall_to.size()-1]) begin
          stall_to[stall_to.size()-1] = last_cycle;
        end
      end else begin
        stall_from.push_back(first_cycle);
        stall_to.push_back(last_cycle);
      end
      while (stall_to.size() > 64) begin
        void'(stall_from.pop_front());
        void'(stall_to.pop_front());
      end
    endfunction

    function bit stall_allowed(int at_cycle);
      foreach (stall_from[position]) begin
        if (at_cycle >= stall_from[position] && at_cycle <= stall_to[position]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit try_start(ingress_sector sector, int now);
      bit started;
      started = start_sector(sector, now);
      if (!started) begin
        allow_stall(now, now + 4);
      end else if (sector.waited_on_pass) begin
        allow_stall(now, parity_idle_latest + 4);
      end else if (sector.waited_on_release) begin
        allow_stall(now, now + 4 + RACE_WINDOW);
      end
      return started;
    endfunction

    function bit start_sector(ingress_sector sector, int now);
      int needed;
      bit candidate;
      logic [7:0] index;
      inflight_entry entry;
      index = sector.tag[7:0];

      // other track
      if (sector.tag[15:8] != track) begin
        sector.dropped = 1;
        sector.started = 1;
        sector.start_cycle = now;
        count_other++;
        irq_pending[IRQ_OTHER_TRACK] = 1'b1;
        return 1;
      end

      // notices
      if (sector.notice) begin
        if (sector.status == DECODE_RETRY_PENDING) begin
          entry = find_entry(sector.tag);
          if (entry == null) begin
            if (free_entries() < 2) begin
              return 0;
            end
            entry = new();
            entry.tag = sector.tag;
            entry.visible_from = now + 1;
            entry.maybe_from = now + 1;
            inflight.push_back(entry);
          end
          entry.retry = 1;
          sector.entry = entry;
        end
        sector.started = 1;
        sector.start_cycle = now;
        return 1;
      end

      // band decisions: the candidate test comes first
      candidate = next_valid && in_band(index, next_first, next_last);
      sector.switch_band = 0;
      sector.deferred = 0;
      sector.member = 0;
      sector.snapshot = 0;
      sector.already_accumulated = 0;
      if (candidate) begin
        if (old_band_retry_outstanding()) begin
          sector.deferred = 1;
        end else begin
          sector.switch_band = 1;
          sector.snapshot = band_valid;
        end
      end else if (band_valid && band_track == track && in_band(index, band_first, band_last)) begin
        // a closed band takes no members, but an index it already holds is still recorded as a member
        sector.member = band_open && !accumulated[index];
        sector.already_accumulated = accumulated[index];
      end

      // member stalls: a cancel or flush pending or running, zero words after a short switching member,
      // and for a switching member any pass still running
      if ((sector.member || sector.switch_band) && parity_busy(now) && (!pass_full_member || sector.switch_band)) begin
        sector.waited_on_pass = 1;
        return 0;
      end
      if ((sector.member || sector.switch_band) && parity_maybe_busy(now) && (!pass_full_member || sector.switch_band)) begin
        sector.waited_on_pass = 1;
      end
      if (sector.switch_band && formats.size() > FORMAT_QUEUE - 2) begin
        sector.waited_on_release = 1;
        return 0;
      end

      // slots; a pin taken now, or one that the deciding lookup may take, wins for one cycle
      needed = sector.snapshot ? 3 : 1;
      for (int position = 0; position < needed; position++) begin
        if (sector.candidate[position] < 0) begin
          sector.waited_on_release = 1;
          return 0;
        end
      end
      for (int position = 0; position < needed; position++) begin
        if (!slot_eligible(sector.candidate[position])
            || likely_pin_cycle == now && likely_pins[sector.candidate[position]]) begin
          if (slots[sector.candidate[position]].pins != 0 || likely_pin_cycle == now && likely_pins[sector.candidate[position]]) begin
            pin_waits++;
          end
          choose_candidates(sector.candidate_next, (likely_pin_cycle == now) ? likely_pins : 0);
          sector.fresh_candidate = 1;
          sector.waited_on_release = 1;
          return 0;
        end
      end

      // in-flight entry: only a retry entry of the tag is taken over; one released in this cycle counts as free
      entry = find_retry_entry(sector.tag);
      if (entry == null && free_entries() < 1) begin
        return 0;
      end

      // commit
      if (entry == null) begin
        entry = new();
        entry.tag = sector.tag;
        inflight.push_back(entry);
      end else begin
        sector.reused_entry = 1;
      end
      if (entry.retry) begin
        // a retry entry reused by its sector stays visible
        entry.retry = 0;
      end else begin
        entry.visible_from = now + 1;
        entry.maybe_from = now + 1;
      end
      if (sector.waited_on_pass && !sector.reused_entry) begin
        entry.visible_from = parity_idle_latest + 2;
      end
      if (sector.waited_on_release && release_near(now) && !sector.reused_entry) begin
        entry.maybe_from = now + 1 - RACE_WINDOW;
        entry.visible_from = now + 1 + RACE_WINDOW;
      end
      sector.entry = entry;
      sector.slot = sector.candidate[0];
      sector.victim_prior.take(slots[sector.slot]);
      claim(sector.slot, sector.tag, now);
      slots[sector.slot].number_certain = !(sector.waited_on_release && release_near(now));
      if (sector.waited_on_release && release_near(now) && sector.victim_prior.state == SLOT_VALID) begin
        mark_uncertain(sector.victim_prior.owner);
      end
      if (sector.snapshot) begin
        sector.slot_p = sector.candidate[1];
        sector.slot_q = sector.candidate[2];
        claim(sector.slot_p, {band_track, band_first}, now);
        claim(sector.slot_q, {band_track, band_first}, now);
        slots[sector.slot_p].state = SLOT_SNAPSHOT;
        slots[sector.slot_q].state = SLOT_SNAPSHOT;
        // which of the three takes the member is the design's choice
        slots[sector.slot].number_certain = 0;
      end
      if (sector.switch_band) begin
        start_band(sector, now);
      end
      if (sector.deferred) begin
        count_deferred++;
        deferred_total++;
        irq_pending[IRQ_MEMBER_DEFERRED] = 1'b1;
      end
      sector.coefficient = (sector.member || sector.switch_band) ? int'(index) - int'(band_first) : 0;
      sector.started = 1;
      sector.start_cycle = now;
      if (now > sector.first_cycle + START_DELAY) begin
        start_waits++;
      end
      recent_starts.push_back(sector);
      if (recent_starts.size() > 4) begin
        void'(recent_starts.pop_front());
      end
      return 1;
    endfunction

    function void claim(int slot, logic [15:0] owner, int now);
      slots[slot].state = SLOT_FILLING;
      slots[slot].owner = owner;
      slots[slot].image = null;
      slots[slot].pins = 0;
    endfunction

    function transfer_record snapshot_record(logic [1:0] kind, int slot);
      transfer_record record;
      record = new();
      record.sequence_number = transfer_sequence++;
      record.kind = kind;
      record.tag = {band_track, band_first};
      record.image = new(record.tag, -1);
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        record.image.words[word] = (kind == KIND_P) ? parity_p[word] : parity_q[word];
      end
      record.image.seal();
      record.slot = slot;
      record.id = 0;
      record.received = 0;
      return record;
    endfunction

    function void start_band(ingress_sector sector, int now);
      if (sector.snapshot) begin
        pending_p = snapshot_record(KIND_P, sector.slot_p);
        pending_q = snapshot_record(KIND_Q, sector.slot_q);
        schedule(sector.first_cycle + SECTOR_WORDS + PASS_LATENCY - 3, EVENT_PASS_DONE, sector, sector.slot_p);
        snapshot_active = 1;
      end
      band_valid = 1;
      band_open = 1;
      band_first = next_first;
      band_last = next_last;
      band_track = track;
      next_valid = 0;
      pass_full_member = 0;
      for (int index = 0; index < INDEX_COUNT; index++) begin
        accumulated[index] = 0;
      end
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        parity_p[word] = 64'd0;
        parity_q[word] = 64'd0;
      end
      irq_pending[IRQ_BAND_SWITCHED] = 1'b1;
      switch_total++;
      // the pass runs in lockstep with the member and ends a few cycles after word 511
      parity_idle_cycle = sector.first_cycle + SECTOR_WORDS + PASS_LATENCY - 3;
      parity_idle_latest = sector.first_cycle + SECTOR_WORDS + PASS_LATENCY + 3;
    endfunction

    // SECTOR END
    function void finish_sector(ingress_sector sector, int now);
      logic [7:0] index;
      logic [7:0] coefficient;
      int words;
      index = sector.tag[7:0];
      last_finish_cycle = now;
      if (sector.dropped) begin
        remove_unfinished(sector);
        return;
      end
      if (sector.notice) begin
        if (sector.status == DECODE_FAILED) begin
          write_directory_update(index, make_entry(1, ENTRY_FAILED, 0, 0, 0, sector.tag[15:8], 0, 0), now);
          if (find_entry(sector.tag) != null) begin
            remove_entry(find_entry(sector.tag));
          end
          irq_pending[IRQ_FAILED_NOTICE] = 1'b1;
        end
        remove_unfinished(sector);
        return;
      end
      if (sector.good()) begin
        sector.image.tag = sector.tag;
        slots[sector.slot].state = SLOT_VALID;
        slots[sector.slot].owner = sector.tag;
        slots[sector.slot].image = sector.image;
        slots[sector.slot].fill_cycle = now;
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (slot != sector.slot && slots[slot].state == SLOT_VALID && slots[slot].owner == sector.tag) begin
            if (slots[slot].pins == 0) begin
              slots[slot].state = SLOT_FREE;
              slots[slot].image = null;
            end else begin
              slots[slot].state = SLOT_STALE;
              stale_total++;
            end
          end
        end
        if (sector.member || sector.switch_band) begin
          coefficient = gf_power(sector.coefficient);
          for (int word = 0; word < SECTOR_WORDS; word++) begin
            parity_p[word] ^= sector.image.words[word];
            parity_q[word] ^= gf_scale(coefficient, sector.image.words[word]);
          end
          accumulated[index] = 1;
        end
        if (sector.switch_band) begin
          pass_full_member = 1;
          if (now + PASS_LATENCY > parity_idle_latest) begin
            parity_idle_cycle = now + PASS_LATENCY - 6;
            parity_idle_latest = now + PASS_LATENCY;
          end
        end
        if (uncertain_tags.exists(int'(sector.tag))) begin
          uncertain_tags.delete(int'(sector.tag));
        end
        write_directory_update(index, make_entry(1, sector.status == DECODE_GOOD ? ENTRY_DECODED : ENTRY_RETRIED,
                                                 1, sector.slot,
                                                 sector.member || sector.switch_band || sector.already_accumulated,
                                                 sector.tag[15:8], 0, sector.beats), now);
        count_good++;
      end else begin
        if (sector.member || sector.switch_band) begin
          slots[sector.slot].state = SLOT_CANCEL;
          cancel_total++;
          words = (sector.beats > SECTOR_WORDS) ? SECTOR_WORDS : sector.beats;
          pass_full_member = 0;
          // the cancel pass starts once the accumulate pipeline and any snapshot pass are empty
          parity_idle_cycle = ((now > parity_idle_cycle) ? now : parity_idle_cycle) + words;
          parity_idle_latest = ((now > parity_idle_latest) ? now : parity_idle_latest) + words + PASS_SLACK;
          schedule(parity_idle_latest, EVENT_SLOT_RELEASE, sector, sector.slot);
          cancel_active = 1;
        end else begin
          slots[sector.slot].state = SLOT_FREE;
        end
        slots[sector.slot].image = null;
        if (uncertain_tags.exists(int'(sector.tag))) begin
          uncertain_tags.delete(int'(sector.tag));
        end
        write_directory_update(index, make_entry(1, ENTRY_CRC_ERROR, 0, 0, 0, sector.tag[15:8],
                                                 sector.beats != SECTOR_WORDS, sector.beats), now);
        if (sector.beats != SECTOR_WORDS) begin
          count_length++;
          irq_pending[IRQ_LENGTH_ERROR] = 1'b1;
        end else begin
          count_crc++;
          irq_pending[IRQ_CRC_ERROR] = 1'b1;
        end
      end
      if (sector.entry != null) begin
        remove_entry(sector.entry);
      end
      remove_unfinished(sector);
    endfunction

    function void remove_unfinished(ingress_sector sector);
      foreach (unfinished[position]) begin
        if (unfinished[position] == sector) begin
          unfinished.delete(position);
          return;
        end
      end
    endfunction

    function void write_directory_update(logic [7:0] index, logic [47:0] entry, int now);
      directory[index] = {directory[index][47:26], entry[25:0]};
      flags[index] = 1;
      last_update_cycle = now;
    endfunction

    function bit update_presented(int now);
      foreach (events[position]) begin
        if (events[position].kind == EVENT_SECTOR_END && events[position].cycle == now) begin
          if (!events[position].sector.dropped &&
              !(events[position].sector.notice && events[position].sector.status == DECODE_RETRY_PENDING)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // LOOKUPS
    function void lookup_request(int now, int id, logic [15:0] tag);
      lookup_record request;
      cycle = now;
      if (in_reset) begin
        fail("lookup request accepted while the core is in reset or sweeping");
        return;
      end
      request = new();
      request.sequence_number = lookup_sequence++;
      request.id = id;
      request.tag = tag;
      request.accept_cycle = now;
      request.outcome_mask = 0;
      request.hit_slot = -1;
      stage0.push_back(request);
      responses.push_back(request);
      count_lookups++;
    endfunction

    function void capture_read(lookup_record request, int now);
      inflight_entry entry;
      logic [7:0] index;
      index = request.tag[7:0];
      entry = find_entry(request.tag);
      request.inflight_match = entry != null && now >= entry.visible_from;
      request.inflight_maybe = entry != null && now >= entry.maybe_from && now < entry.visible_from;
      request.entry = directory[index];
      request.flag = flags[index];
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        request.owner_match[slot] = slots[slot].owner == request.tag;
      end
      request.read_cycle = now;
    endfunction

    function logic [1:0] decide(lookup_record request, output int hit_slot);
      logic [47:0] entry;
      int slot;
      entry = request.entry;
      hit_slot = -1;
      if (request.inflight_match) begin
        return OUTCOME_PENDING;
      end
      if (!request.flag || !entry[0] || entry[14:7] != request.tag[15:8]) begin
        return OUTCOME_MISS;
      end
      if (entry[2:1] == ENTRY_FAILED || entry[2:1] == ENTRY_CRC_ERROR) begin
        return OUTCOME_FAILED;
      end
      slot = int'(entry[5:4]);
      if (entry[3] && request.owner_match[slot] && slots[slot].state == SLOT_VALID) begin
        hit_slot = slot;
        return OUTCOME_HIT;
      end
      return OUTCOME_MISS;
    endfunction

    function transfer_record make_hit(lookup_record request, int slot, int now);
      transfer_record record;
      record = new();
      record.sequence_number = request.sequence_number;
      record.id = request.id;
      record.kind = KIND_DATA;
      record.tag = request.tag;
      record.image = slots[slot].image;
      record.slot = slot;
      record.push_cycle = now;
      record.received = 0;
      return record;
    endfunction

    function void insert_hit(transfer_record record);
      int position;
      position = hits.size();
      while (position > 0 && hits[position-1].sequence_number > record.sequence_number
             && hits[position-1].received == 0) begin
        position--;
      end
      hits.insert(position, record);
    endfunction

    // The claim check sees the deciding lookup's registered fields, not the directory output: flag set, no
    // in-flight match, the window's track and an owner match on a VALID slot.
    function void note_likely_pins(lookup_record request, int now);
      likely_pins = 0;
      likely_pin_cycle = now;
      if (!request.flag || request.inflight_match || request.tag[15:8] != track) begin
        return;
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (request.owner_match[slot] && slots[slot].state == SLOT_VALID) begin
          likely_pins[slot] = 1'b1;
        end
      end
    endfunction

    function void decide_lookup(lookup_record request, int now);
      logic [1:0] outcome;
      int slot;
      lookup_record other;
      int other_slot;
      note_likely_pins(request, now);
      outcome = decide(request, slot);
      request.primary = outcome;
      request.outcome_mask = 1 << outcome;
      request.hit_slot = slot;
      if (request.inflight_maybe) begin
        other = new();
        other.tag = request.tag;
        other.entry = request.entry;
        other.flag = request.flag;
        other.owner_match = request.owner_match;
        other.inflight_match = 0;
        request.outcome_mask |= 1 << decide(other, other_slot);
        request.outcome_mask |= 1 << OUTCOME_PENDING;
      end
      if (request.dual) begin
        other = new();
        other.tag = request.tag;
        capture_read(other, now);
        request.outcome_mask |= 1 << decide(other, other_slot);
      end
      if (request.move_window) begin
        request.outcome_mask |= 1 << OUTCOME_MISS;
      end
      if (tag_uncertain(request.tag)) begin
        request.outcome_mask |= (1 << OUTCOME_MISS) | (1 << OUTCOME_HIT);
      end
      if (outcome == OUTCOME_HIT) begin
        if (slots[slot].image == null) begin
          fail($sformatf("model: hit on slot %0d without data", slot));
        end
        slots[slot].pins++;
        request.hit = make_hit(request, slot, now);
        request.hit.tentative = request.outcome_mask != (1 << OUTCOME_HIT);
        insert_hit(request.hit);
        count_hits++;
      end
      request.decided = 1;
    endfunction

    function void step_lookups(int now);
      lookup_record request;
      if (stage1 != null && stage1.read_cycle < now) begin
        decide_lookup(stage1, now);
        stage1 = null;
      end
      if (stage1 == null && stage0.size() != 0 && stage0[0].accept_cycle < now && !update_presented(now)) begin
        request = stage0.pop_front();
        capture_read(request, now);
        request.dual = now >= apb_dir_window_start && now <= apb_dir_window_end + 4;
        request.move_window = now >= move_window_start && now <= move_window_end + 4;
        stage1 = request;
      end
    endfunction

    // A pin that the design took against the model's order, or one it did not take, is put right by
    // replaying the start that claimed a slot near that cycle.
    function ingress_sector start_near(int read_cycle, logic [15:0] owner, bit prior_owner);
      for (int position = recent_starts.size() - 1; position >= 0; position--) begin
        if (recent_starts[position].start_cycle >= read_cycle - 2 && recent_starts[position].start_cycle <= read_cycle + 3) begin
          if (!prior_owner || (recent_starts[position].victim_prior.state == SLOT_VALID
                               && recent_starts[position].victim_prior.owner == owner)) begin
            return recent_starts[position];
          end
        end
      end
      return null;
    endfunction

    function bit move_start(ingress_sector sector, int to_slot, int now);
      slot_record kept;
      if (slots[sector.slot].state != SLOT_FILLING || slots[sector.slot].owner != sector.tag || sector.snapshot) begin
        return 0;
      end
      kept = new();
      kept.take(slots[to_slot]);
      slots[sector.slot].take(sector.victim_prior);
      sector.victim_prior.take(kept);
      // the design's start may have waited a cycle for the pin
      allow_stall(sector.start_cycle - 2, sector.start_cycle + 6);
      sector.slot = to_slot;
      claim(to_slot, sector.tag, now);
      slots[to_slot].number_certain = 0;
      return 1;
    endfunction

    function void lookup_response(int now, int id, logic [1:0] status);
      lookup_record request;
      int slot;
      ingress_sector sector;
      int other;
      if (responses.size() == 0) begin
        fail($sformatf("lookup response id %0d status %0d with no request outstanding", id, status));
        return;
      end
      request = responses[0];
      if (!request.decided) begin
        // the model held the read longer than the design did
        if (stage1 != request) begin
          foreach (stage0[position]) begin
            if (stage0[position] == request) begin
              stage0.delete(position);
              break;
            end
          end
          capture_read(request, now);
        end else begin
          stage1 = null;
        end
        request.dual = 1;
        decide_lookup(request, now);
        if (now - request.accept_cycle < 3) begin
          fail($sformatf("lookup response id %0d in cycle %0d after its request, before cycle 3", id, now - request.accept_cycle));
        end
      end
      void'(responses.pop_front());
      if (request.id != id) begin
        fail($sformatf("lookup response id %0d, expected id %0d (tag %h): order or loss", id, request.id, request.tag));
        return;
      end
      if (status == request.primary) begin
        pass_check();
        if (request.hit != null) begin
          request.hit.tentative = 0;
        end
        return;
      end

      // the design hit a slot that the model gave to a sector start in the same few cycles
      if (status == OUTCOME_HIT && request.hit == null) begin
        sector = start_near(request.read_cycle, request.tag, 1);
        if (sector != null) begin
          other = choose_victim(1 << sector.slot);
          if (other >= 0 && move_start(sector, other, now)) begin
            slot = cached_slot(request.tag);
            slots[slot].pins++;
            request.hit = make_hit(request, slot, now);
            insert_hit(request.hit);
            count_hits++;
            flips++;
            note_flip(now);
            pass_check();
            return;
          end
        end
      end

      // the design gave the slot to a sector start that the model held back by the pin
      if (request.primary == OUTCOME_HIT && (status == OUTCOME_PENDING || status == OUTCOME_MISS)) begin
        sector = start_near(request.read_cycle, request.tag, 0);
        if (sector != null && request.hit.received == 0 && slots[request.hit_slot].pins == 1) begin
          remove_hit(request);
          if (move_start(sector, request.hit_slot, now)) begin
            flips++;
            note_flip(now);
            pass_check();
            return;
          end
          fail($sformatf("lookup id %0d tag %h: status %0d, model cannot follow", id, request.tag, status));
          return;
        end
      end

      if (!request.outcome_mask[status]) begin
        fail($sformatf("lookup id %0d tag %h (request %0d, read %0d): status %0d, expected %0d (allowed %b)",
                       id, request.tag, request.accept_cycle, request.read_cycle, status, request.primary,
                       request.outcome_mask[3:0]));
        return;
      end
      pass_check();
      flips++;
      note_flip(now);
      $display("BENCH note: lookup id %0d tag %h read in %0d answered %0d, model %0d (allowed %b, maybe pending %0d, APB %0d, move %0d)",
               id, request.tag, request.read_cycle, status, request.primary, request.outcome_mask[3:0],
               request.inflight_maybe, request.dual, request.move_window);
      if (request.primary == OUTCOME_HIT) begin
        remove_hit(request);
      end else if (status == OUTCOME_HIT && request.hit == null) begin
        slot = cached_slot(request.tag);
        if (slot < 0) begin
          fail($sformatf("lookup id %0d tag %h hit, but the model holds no copy", id, request.tag));
          return;
        end
        slots[slot].pins++;
        request.hit = make_hit(request, slot, now);
        insert_hit(request.hit);
        count_hits++;
      end
      if (request.hit != null) begin
        request.hit.tentative = 0;
      end
    endfunction

    // An open order that the design settled the other way; the slot numbers may then differ from the model's.
    function void note_flip(int now);
      numbering_uncertain = 1;
      $display("BENCH note cycle %0d: outcome taken as the design chose it (%0d so far)", now, flips);
    endfunction

    function void remove_hit(lookup_record request);
      if (request.hit == null) begin
        return;
      end
      if (request.hit.received != 0) begin
        fail($sformatf("lookup id %0d was not a hit, but its data were sent", request.id));
      end
      foreach (hits[position]) begin
        if (hits[position] == request.hit) begin
          hits.delete(position);
          break;
        end
      end
      if (slots[request.hit.slot].pins > 0) begin
        slots[request.hit.slot].pins--;
      end
      request.hit = null;
      count_hits--;
    endfunction

    // HIT AND FORMATTER DATA
    bit skip_hit;
    bit skip_format;

    function void hit_word(int now, int id, logic [15:0] tag, logic [63:0] data, bit last);
      transfer_record record;
      int position;
      cycle = now;
      if (skip_hit) begin
        skip_hit = !last;
        return;
      end
      if (hits.size() == 0) begin
        record = find_response_hit(id, tag, now);
        if (record == null) begin
          fail($sformatf("hit data id %0d tag %h with no hit expected", id, tag));
          skip_hit = !last;
          return;
        end
        hits.push_front(record);
      end
      record = hits[0];
      if (record.received == 0 && (record.id != id || record.tag != tag)) begin
        // a tentative hit that the design did not take is passed over
        position = -1;
        foreach (hits[index]) begin
          if (position < 0 && hits[index].id == id && hits[index].tag == tag && hits[index].received == 0) begin
            position = index;
          end
        end
        if (position > 0 && hits[0].tentative) begin
          record = hits[position];
          hits.delete(position);
          hits.push_front(record);
        end else begin
          record = find_response_hit(id, tag, now);
          if (record == null) begin
            fail($sformatf("hit data id %0d tag %h, expected id %0d tag %h", id, tag, hits[0].id, hits[0].tag));
            void'(hits.pop_front());
            skip_hit = !last;
            return;
          end
          hits.push_front(record);
        end
      end
      if (record.image == null) begin
        fail("model: hit without data");
      end else if (data !== record.image.words[record.received] && !record.reported) begin
        fail($sformatf("hit id %0d tag %h word %0d: %h, expected %h", id, tag, record.received, data,
                       record.image.words[record.received]));
        record.reported = 1;
      end
      if (last !== (record.received == SECTOR_WORDS - 1)) begin
        fail($sformatf("hit id %0d tag %h: bm_tlast %0d on word %0d", id, tag, last, record.received));
      end
      record.received++;
      if (record.received == SECTOR_WORDS || last) begin
        void'(hits.pop_front());
        schedule(now + UNPIN_DELAY, EVENT_UNPIN, null, record.slot);
        pass_check();
      end
    endfunction

    function transfer_record find_response_hit(int id, logic [15:0] tag, int now);
      int slot;
      foreach (responses[position]) begin
        if (responses[position].id == id && responses[position].tag == tag && responses[position].decided
            && responses[position].hit == null && responses[position].outcome_mask[OUTCOME_HIT]) begin
          slot = cached_slot(tag);
          if (slot < 0) begin
            return null;
          end
          slots[slot].pins++;
          responses[position].hit = make_hit(responses[position], slot, now);
          responses[position].primary = OUTCOME_HIT;
          count_hits++;
          flips++;
          note_flip(now);
          return responses[position].hit;
        end
      end
      return null;
    endfunction

    function void format_word(int now, logic [1:0] kind, logic [15:0] tag, logic [63:0] data, bit last);
      transfer_record record;
      int position;
      cycle = now;
      if (skip_format) begin
        skip_format = !last;
        return;
      end
      if (formats.size() == 0 && pending_p != null && kind == KIND_P && tag == pending_p.tag) begin
        push_pending(now);
      end
      if (kind == KIND_DATA && rewrite_in_flight && !rewrite_applied && tag == rewrite_tag) begin
        rewrite_applied = 1;
        rewrite(tag, now);
        if (command_result[1]) begin
          rewrite_outcome(tag, 1, now);
        end
      end
      if (kind == KIND_DATA && !rewrite_in_flight && tag == rewrite_tag && command_result[1]
          && now - rewrite_cycle < 64 && (formats.size() == 0 || formats[0].received != 0 || formats[0].tag != tag)) begin
        // the design decided the rewrite before the eviction that the model applied first
        rewrite_outcome(tag, 1, now);
      end
      if (formats.size() == 0) begin
        fail($sformatf("formatter data kind %0d tag %h with no transfer expected (last rewrite %h in %0d, result %0h, %0d/%0d)",
                       kind, tag, rewrite_tag, rewrite_cycle, command_result, rewrite_in_flight, rewrite_applied));
        skip_format = !last;
        return;
      end
      if (formats.size() == 0 || (formats[0].received == 0 && (formats[0].kind != kind || formats[0].tag != tag))) begin
        if (pending_p != null && kind == KIND_P && tag == pending_p.tag) begin
          push_pending(now);
        end
      end
      record = formats[0];
      if (record.received == 0 && (record.kind != kind || record.tag != tag)) begin
        // transfers queued within a few cycles of each other may leave in either order
        position = -1;
        foreach (formats[index]) begin
          if (position < 0 && formats[index].kind == kind && formats[index].tag == tag
              && formats[index].push_cycle <= formats[0].push_cycle + PASS_SLACK) begin
            position = index;
          end
        end
        if (position < 0) begin
          fail($sformatf("formatter transfer kind %0d tag %h, expected kind %0d tag %h", kind, tag,
                         record.kind, record.tag));
          void'(formats.pop_front());
          skip_format = !last;
          return;
        end
        record = formats[position];
        formats.delete(position);
        formats.push_front(record);
      end
      if (data !== record.image.words[record.received] && !record.reported) begin
        fail($sformatf("formatter kind %0d tag %h word %0d: %h, expected %h", kind, tag, record.received, data,
                       record.image.words[record.received]));
        record.reported = 1;
      end
      if (last !== (record.received == SECTOR_WORDS - 1)) begin
        fail($sformatf("formatter kind %0d tag %h: fmt_last %0d on word %0d", kind, tag, last, record.received));
      end
      record.received++;
      if (record.received == SECTOR_WORDS || last) begin
        void'(formats.pop_front());
        if (record.rewrite) begin
          schedule(now + UNPIN_DELAY, EVENT_UNPIN, null, record.slot);
        end else begin
          schedule(now + UNPIN_DELAY, EVENT_SLOT_RELEASE, null, record.slot);
        end
        irq_pending[IRQ_FORMAT_DONE] = 1'b1;
        pass_check();
      end
    endfunction

    // END OF CYCLE
    function void end_of_cycle(int now);
      model_event item;
      ingress_sector sector;
      cycle = now;
      if (in_reset) begin
        return;
      end

      // victim candidates registered from this cycle's state
      foreach (waiting[position]) begin
        sector = waiting[position];
        if (!sector.notice && now >= sector.first_cycle + 1) begin
          if (sector.fresh_candidate) begin
            sector.candidate = sector.candidate_next;
            sector.fresh_candidate = 0;
          end
          choose_candidates(sector.candidate_next);
        end
      end

      // lookup pipeline: decision with its pin, then the directory read of this cycle
      step_lookups(now);

      // directory updates presented in this cycle
      for (int position = 0; position < events.size(); position++) begin
        if (events[position].cycle == now && events[position].kind == EVENT_SECTOR_END) begin
          item = events[position];
          events.delete(position);
          position--;
          finish_sector(item.sector, now);
        end
      end

      // window move once ingress is idle, one cycle after the last update
      if (move_pending && receiving == null && waiting.size() == 0 && unfinished.size() == 0
          && now > last_finish_cycle) begin
        apply_window_move(now);
      end

      // sector starts, in order, with the candidate registered in the previous cycle
      while (waiting.size() != 0 && now >= waiting[0].first_cycle + START_DELAY) begin
        sector = waiting[0];
        if (!try_start(sector, now)) begin
          break;
        end
        void'(waiting.pop_front());
        unfinished.push_back(sector);
      end
      foreach (waiting[position]) begin
        if (!waiting[position].fresh_candidate && now >= waiting[position].first_cycle + 1) begin
          waiting[position].candidate = waiting[position].candidate_next;
        end
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (!slots[slot].number_certain) begin
          numbering_uncertain = 1;
        end
      end

      // directory updates scheduled once both ends of a transfer are known
      foreach (unfinished[position]) begin
        sector = unfinished[position];
        if (sector.ended && !sector.end_scheduled) begin
          sector.end_scheduled = 1;
          schedule((sector.last_cycle + UPDATE_DELAY > now) ? sector.last_cycle + UPDATE_DELAY : now + 1,
                   EVENT_SECTOR_END, sector, -1);
        end
      end

      // releases and pass ends at the end of this cycle
      for (int position = 0; position < events.size(); position++) begin
        if (events[position].cycle <= now && events[position].kind != EVENT_SECTOR_END) begin
          item = events[position];
          events.delete(position);
          position--;
          apply_event(item, now);
        end
      end
      // commands that wait for places of the format queue that no pass has reserved
      if (flush_waiting && formats.size() + reserved_places() <= FORMAT_QUEUE - 2) begin
        flush_waiting = 0;
        flush(now);
      end
      if (rewrite_waiting && formats.size() + reserved_places() < FORMAT_QUEUE) begin
        rewrite_waiting = 0;
        rewrite(waiting_rewrite_tag, now);
        command_busy_until = now + 16;
      end

      foreach (events[position]) begin
        if (events[position].cycle < now) begin
          fail($sformatf("model: %s for cycle %0d left behind", events[position].kind.name(), events[position].cycle));
          events.delete(position);
          break;
        end
      end
    endfunction

    function void apply_event(model_event item, int now);
      case (item.kind)
        EVENT_UNPIN: begin
          if (slots[item.slot].pins <= 0) begin
            fail($sformatf("model: unpin of slot %0d with no pin", item.slot));
          end else begin
            slots[item.slot].pins--;
          end
          if (slots[item.slot].pins == 0 && slots[item.slot].state == SLOT_STALE) begin
            slots[item.slot].state = SLOT_FREE;
            slots[item.slot].image = null;
          end
        end
        EVENT_SLOT_RELEASE: begin
          if (slots[item.slot].state == SLOT_CANCEL) begin
            cancel_active = 0;
          end
          slots[item.slot].state = SLOT_FREE;
          slots[item.slot].image = null;
          slots[item.slot].pins = 0;
        end
        EVENT_PASS_DONE: begin
          push_pending(now);
          if (item.flush) begin
            command_result = 32'd1;
            flush_active = 0;
          end
          snapshot_active = 0;
        end
        default: begin
        end
      endcase
    endfunction

    // Transfers that the design did not send, once the bench has reported them, so that later cases stand alone.
    function void discard_formats();
      foreach (formats[position]) begin
        if (formats[position].rewrite && slots[formats[position].slot].pins > 0) begin
          slots[formats[position].slot].pins--;
        end
      end
      formats.delete();
    endfunction

    // A pass with a snapshot holds two places of the format queue from its start until P and Q are queued.
    function int reserved_places();
      return (pending_p != null) ? 2 : 0;
    endfunction

    function void push_pending(int now);
      if (pending_p == null) begin
        return;
      end
      slots[pending_p.slot].state = SLOT_QUEUED;
      slots[pending_q.slot].state = SLOT_QUEUED;
      pending_p.push_cycle = now;
      pending_q.push_cycle = now;
      formats.push_back(pending_p);
      formats.push_back(pending_q);
      pending_p = null;
      pending_q = null;
    endfunction

    // WINDOW MOVE
    function void apply_window_move(int now);
      if (move_track != track) begin
        inflight.delete();
      end
      track = move_track;
      move_pending = 0;
      band_open = 0;
      for (int index = 0; index < INDEX_COUNT; index++) begin
        flags[index] = 0;
      end
      if (!next_valid && band_valid) begin
        next_valid = 1;
        next_first = band_first;
        next_last = band_last;
      end
    endfunction

    // REGISTERS
    function int apb_write_answer(logic [11:0] address, logic [31:0] data, int now);
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      if (in_reset) begin
        return ANSWER_EITHER;
      end
      if (offset == REG_BAND_NEXT) begin
        return (data[15:8] < data[7:0] || (int'(data[15:8]) - int'(data[7:0])) > 254) ? ANSWER_ERROR : ANSWER_OK;
      end
      if (offset == REG_COMMAND) begin
        if (data[3:0] != COMMAND_REWRITE && data[3:0] != COMMAND_FLUSH) begin
          return ANSWER_ERROR;
        end
        if (data[3:0] == COMMAND_FLUSH && !band_valid) begin
          return ANSWER_ERROR;
        end
        if (rewrite_waiting || flush_waiting) begin
          return ANSWER_ERROR;
        end
        if (flush_active && now < command_busy_until - 2 * PASS_SLACK) begin
          return ANSWER_ERROR;
        end
        if (flush_active) begin
          return ANSWER_EITHER;
        end
      end
      return ANSWER_OK;
    endfunction

    // Applied when the APB write completes, by which time the core has carried it out.
    function void apb_write(logic [11:0] address, logic [31:0] data, int now);
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      cycle = now;
      case (offset)
        REG_WINDOW: begin
          move_pending = 1;
          move_track = data[7:0];
          if (receiving == null && waiting.size() == 0 && unfinished.size() == 0 && now > last_finish_cycle) begin
            apply_window_move(now);
          end
        end
        REG_BAND_NEXT: begin
          next_valid = 1;
          next_first = data[7:0];
          next_last = data[15:8];
        end
        REG_COMMAND: begin
          if (data[3:0] == COMMAND_REWRITE) begin
            if (!rewrite_applied && formats.size() + reserved_places() >= FORMAT_QUEUE) begin
              rewrite_waiting = 1;
              waiting_rewrite_tag = data[31:16];
              command_result = 32'd0;
              command_busy_until = 1 << 30;
            end else if (!rewrite_applied) begin
              rewrite(data[31:16], now);
            end
            rewrite_in_flight = 0;
            rewrite_applied = 0;
          end else if (formats.size() + reserved_places() > FORMAT_QUEUE - 2) begin
            flush_waiting = 1;
            command_result = 32'd0;
            command_busy_until = 1 << 30;
          end else begin
            flush(now);
          end
        end
        REG_DIR_INDEX: dir_index = data[7:0];
        REG_DIR_DATA_LOW: dir_data[31:0] = data;
        REG_DIR_DATA_HIGH: dir_data[47:32] = data[15:0];
        REG_DIR_MASK_LOW: dir_mask[31:0] = data;
        REG_DIR_MASK_HIGH: dir_mask[47:32] = data[15:0];
        REG_DIR_ACCESS: begin
          if (data[1]) begin
            directory[dir_index] = (directory[dir_index] & ~dir_mask) | (dir_data & dir_mask);
            flags[dir_index] = 1;
          end else if (data[0]) begin
            dir_data = directory[dir_index];
          end
        end
        REG_IRQ_PENDING: irq_pending = irq_pending & ~data;
        REG_IRQ_ENABLE: irq_enable = data & 32'h000000FF;
        default: begin
        end
      endcase
    endfunction

    int rewrite_cycle;

    function void rewrite(logic [15:0] tag, int now);
      logic [47:0] entry;
      int slot;
      transfer_record record;
      rewrite_tag = tag;
      rewrite_cycle = now;
      entry = directory[tag[7:0]];
      slot = int'(entry[5:4]);
      command_result = 32'd1;
      if (flags[tag[7:0]] && entry[0] && entry[14:7] == tag[15:8]
          && (entry[2:1] == ENTRY_DECODED || entry[2:1] == ENTRY_RETRIED)
          && entry[3] && slots[slot].owner == tag && slots[slot].state == SLOT_VALID) begin
        slots[slot].pins++;
        record = new();
        record.sequence_number = transfer_sequence++;
        record.kind = KIND_DATA;
        record.tag = tag;
        record.image = slots[slot].image;
        record.slot = slot;
        record.push_cycle = now;
        record.rewrite = 1;
        formats.push_back(record);
        command_result[2] = 1'b1;
      end else begin
        command_result[1] = 1'b1;
      end
    endfunction

    // The design may have decided the rewrite a few cycles before the model did.
    function void rewrite_outcome(logic [15:0] tag, bit queued, int now);
      ingress_sector sector;
      int slot;
      transfer_record record;
      if (queued == command_result[2]) begin
        pass_check();
        return;
      end
      if (queued) begin
        foreach (recent_starts[position]) begin
          sector = recent_starts[position];
          if (sector.victim_prior.state == SLOT_VALID && sector.victim_prior.owner == tag && now - sector.start_cycle < 64) begin
            slot = choose_victim(1 << sector.slot);
            if (slot >= 0 && move_start(sector, slot, now)) begin
              slot = cached_slot(tag);
              slots[slot].pins++;
              record = new();
              record.sequence_number = transfer_sequence++;
              record.kind = KIND_DATA;
              record.tag = tag;
              record.image = slots[slot].image;
              record.slot = slot;
              record.push_cycle = now;
              record.rewrite = 1;
              formats.push_back(record);
              command_result = 32'b101;
              flips++;
              note_flip(now);
              pass_check();
              return;
            end
          end
        end
      end
      fail($sformatf("rewrite of %h: queued %0d, expected %0d", tag, queued, command_result[2]));
    endfunction

    function void flush(int now);
      int slot_p;
      int slot_q;
      slot_p = choose_victim(0);
      slot_q = (slot_p < 0) ? -1 : choose_victim(1 << slot_p);
      if (slot_p < 0 || slot_q < 0) begin
        fail("model: flush without two slots to take");
        return;
      end
      if (slots[slot_p].state == SLOT_VALID) begin
        mark_uncertain(slots[slot_p].owner);
      end
      if (slots[slot_q].state == SLOT_VALID) begin
        mark_uncertain(slots[slot_q].owner);
      end
      pending_p = snapshot_record(KIND_P, slot_p);
      pending_q = snapshot_record(KIND_Q, slot_q);
      claim(slot_p, {band_track, band_first}, now);
      claim(slot_q, {band_track, band_first}, now);
      slots[slot_p].state = SLOT_SNAPSHOT;
      slots[slot_q].state = SLOT_SNAPSHOT;
      schedule(now + SECTOR_WORDS + PASS_LATENCY, EVENT_PASS_DONE, null, slot_p, 1);
      flush_active = 1;
      pass_full_member = 0;
      for (int word = 0; word < SECTOR_WORDS; word++) begin
        parity_p[word] = 64'd0;
        parity_q[word] = 64'd0;
      end
      for (int index = 0; index < INDEX_COUNT; index++) begin
        accumulated[index] = 0;
      end
      parity_idle_cycle = now + SECTOR_WORDS - PASS_SLACK;
      parity_idle_latest = now + SECTOR_WORDS + PASS_SLACK;
      command_result = 32'd0;
      command_busy_until = now + SECTOR_WORDS + PASS_SLACK;
    endfunction

    // Expected read value and the bits that can be compared now.
    function void apb_read(logic [11:0] address, int now, output logic [31:0] value, output logic [31:0] mask);
      logic [11:0] offset;
      bit settled;
      offset = {address[11:2], 2'b00};
      settled = quiet(now, 16);
      value = 32'd0;
      mask = 32'hFFFFFFFF;
      case (offset)
        REG_ID: value = ID_VALUE;
        REG_STATUS: begin
          value[0] = !in_reset;
          value[1] = move_pending;
          value[2] = next_valid;
          value[3] = band_valid;
          if (!settled) begin
            mask = 32'hFFFFFF00;
          end
        end
        REG_WINDOW: value = {24'd0, track};
        REG_BAND_NEXT: value = {16'd0, next_last, next_first};
        REG_BAND_CURRENT: value = {band_valid, 15'd0, band_last, band_first};
        REG_COMMAND_RESULT: begin
          value = command_result;
          if (now < command_busy_until) begin
            mask = 32'hFFFFFFF8;
          end
        end
        REG_DIR_INDEX: value = {24'd0, dir_index};
        REG_DIR_DATA_LOW: value = dir_data[31:0];
        REG_DIR_DATA_HIGH: value = {16'd0, dir_data[47:32]};
        REG_DIR_MASK_LOW: value = dir_mask[31:0];
        REG_DIR_MASK_HIGH: value = {16'd0, dir_mask[47:32]};
        REG_IRQ_PENDING: begin
          value = irq_pending;
          if (!settled) begin
            mask = 32'hFFFFFF00;
          end
        end
        REG_IRQ_ENABLE: value = irq_enable;
        REG_COUNT_SECTORS_GOOD: value = {16'd0, count_good};
        REG_COUNT_CRC_ERRORS: value = {16'd0, count_crc};
        REG_COUNT_LENGTH_ERRORS: value = {16'd0, count_length};
        REG_COUNT_OTHER_TRACK: value = {16'd0, count_other};
        REG_COUNT_LOOKUPS: value = {16'd0, count_lookups};
        REG_COUNT_HITS: value = {16'd0, count_hits};
        REG_COUNT_DEFERRED: value = {16'd0, count_deferred};
        default: begin
          if (offset >= REG_ACCUMULATED && offset < REG_ACCUMULATED + 12'h020) begin
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
              value[bit_index] = accumulated[(int'(offset - REG_ACCUMULATED) / 4) * 32 + bit_index];
            end
          end
        end
      endcase
      if (!settled && offset >= REG_COUNT_SECTORS_GOOD && offset <= REG_COUNT_DEFERRED) begin
        mask = 32'hFFFF0000;
      end
    endfunction

    // The slot field is compared only where the model is sure which slot the design chose.
    function logic [47:0] entry_mask(logic [7:0] index);
      logic [47:0] mask;
      mask = {48{1'b1}};
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (!slots[slot].number_certain) begin
          numbering_uncertain = 1;
        end
      end
      if (!directory[index][3] || numbering_uncertain) begin
        mask[5:4] = 2'b00;
      end
      return mask;
    endfunction

    function logic irq_expected();
      return |(irq_pending & irq_enable);
    endfunction

    // STATE FOR THE BENCH
    function bit drained();
      return receiving == null && waiting.size() == 0 && unfinished.size() == 0 && stage0.size() == 0
             && stage1 == null && responses.size() == 0 && hits.size() == 0 && formats.size() == 0
             && pending_p == null && events.size() == 0 && !rewrite_waiting && !flush_waiting;
    endfunction

    function string slot_report();
      string text;
      text = "";
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        text = {text, $sformatf(" slot%0d %s %h pins %0d fill %0d;", slot, slots[slot].state.name(), slots[slot].owner,
                                slots[slot].pins, slots[slot].fill_cycle)};
      end
      if (waiting.size() != 0) begin
        text = {text, $sformatf(" head %h first %0d candidates %0d %0d %0d member %0d switch %0d parity idle %0d formats %0d",
                                waiting[0].tag, waiting[0].first_cycle, waiting[0].candidate[0], waiting[0].candidate[1],
                                waiting[0].candidate[2], waiting[0].member, waiting[0].switch_band, parity_idle_cycle,
                                formats.size())};
      end
      return text;
    endfunction

    function string drain_report();
      return $sformatf("open sectors %0d/%0d/%0d, lookups %0d/%0d, responses %0d, hits %0d, formatter %0d, pass %0d, events %0d, commands waiting %0d",
                       receiving != null, waiting.size(), unfinished.size(), stage0.size(), stage1 != null,
                       responses.size(), hits.size(), formats.size(), pending_p != null, events.size(),
                       rewrite_waiting + flush_waiting);
    endfunction
  endclass

endpackage
