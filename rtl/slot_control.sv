// Slot states, owners, pins and victim choice.
module slot_control
  import sector_cache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TAKES FROM INGRESS
  input  logic        start_attempt,     // a data sector start would go but for its slots
  input  logic        take,              // data sector start: first choice fills
  input  logic [15:0] take_tag,
  input  logic        take_snapshot,     // with take: second and third choice hold P and Q
  input  logic        flush_take,        // first and second choice hold P and Q
  input  logic [15:0] snapshot_tag,
  output logic        claim_one,
  output logic        claim_two,
  output logic        claim_three,
  output logic        format_two_places, // a pass may start and reserve its P and Q places
  output logic [1:0]  fill_slot,         // valid in the cycle of the take
  output logic [1:0]  snapshot_slot_p,   // valid from the cycle after the take
  output logic [1:0]  snapshot_slot_q,

  // COMPLETION FROM INGRESS
  input  logic        complete,
  input  logic        complete_good,
  input  logic        complete_cancel,
  input  logic [1:0]  complete_slot,
  input  logic [15:0] complete_tag,

  // LOOKUP PIPELINE
  input  logic [15:0] lookup_tag,
  output logic [3:0]  owner_match,
  input  logic        decide_may_pin,    // stage 2 may pin: flag set, window track, no pending entry
  input  logic [3:0]  decide_owner_match,
  output logic [3:0]  slot_valid,
  input  logic        pin,
  input  logic [1:0]  pin_slot,

  // UNPINS
  input  logic        hit_unpin,
  input  logic [1:0]  hit_unpin_slot,

  // FORMATTER QUEUE
  input  logic        rewrite_busy,
  output logic        rewrite_place,     // a rewrite may enter
  input  logic        rewrite_push,
  input  logic [1:0]  rewrite_slot,
  input  logic [15:0] rewrite_tag,
  output logic        push_valid,
  output logic [1:0]  push_kind,
  output logic [1:0]  push_slot,
  output logic [15:0] push_tag,
  input  logic        push_space,
  input  logic        format_retire,     // last word of a transfer leaves the formatter port
  input  logic        done_valid,
  input  logic [1:0]  done_kind,
  input  logic [1:0]  done_slot,

  // PARITY PASSES
  input  logic        pass_done,
  input  logic        cancel_done
);

  typedef struct packed {
    logic       valid_third;
    logic       valid_second;
    logic       valid_first;
    logic [1:0] third;
    logic [1:0] second;
    logic [1:0] first;
  } choice_t;

  // SLOT REGISTERS
  slot_state_t           state_q [SLOT_COUNT];
  logic [15:0]           owner_q [SLOT_COUNT];
  logic [3:0]            pin_count_q [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] older_q [SLOT_COUNT];  // older_q[a][b]: slot a was filled before slot b
  choice_t               victim_q;

  // LOOKUP VIEW
  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      owner_match[s] = (owner_q[s] == lookup_tag);
      slot_valid[s] = (state_q[s] == SLOT_VALID);
    end
  end

  // CANDIDATES
  // Free slots come first in slot order, then unpinned valid slots from the oldest fill. The choice is
  // registered from the state at the start of the cycle and does not see that cycle's pin.
  logic [SLOT_COUNT-1:0] free_now;
  logic [SLOT_COUNT-1:0] spare_now;
  logic [SLOT_COUNT-1:0] eligible;
  logic [SLOT_COUNT-1:0] pin_likely;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      free_now[s] = (state_q[s] == SLOT_FREE);
      spare_now[s] = (state_q[s] == SLOT_VALID) && (pin_count_q[s] == 4'd0);
      eligible[s] = free_now[s] || spare_now[s];
      pin_likely[s] = decide_may_pin && decide_owner_match[s] && (state_q[s] == SLOT_VALID);
    end
  end

  function automatic choice_t choose(input logic [SLOT_COUNT-1:0] usable, input logic [SLOT_COUNT-1:0] free,
                                     input logic [SLOT_COUNT-1:0] older [SLOT_COUNT]);
    logic [1:0] rank;
    choice_t    result;
    result = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      rank = '0;
      for (int a = 0; a < SLOT_COUNT; a++) begin
        if ((a != s) && usable[a] && ((free[a] && !free[s]) || (free[a] && free[s] && (a < s))
                                      || (!free[a] && !free[s] && older[a][s]))) begin
          rank = rank + 2'd1;
        end
      end
      if (usable[s]) begin
        if (rank == 2'd0) begin
          result.first = 2'(s);
          result.valid_first = 1'b1;
        end
        if (rank == 2'd1) begin
          result.second = 2'(s);
          result.valid_second = 1'b1;
        end
        if (rank == 2'd2) begin
          result.third = 2'(s);
          result.valid_third = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // CLAIM CHECK
  // A claim fails on a candidate that was pinned at the end of the previous cycle or that the deciding
  // lookup may pin now. Whether it pins follows the directory macro output, so the check uses the
  // lookup's registered flag, pending and track results and its owner match instead.
  logic [SLOT_COUNT-1:0] claimable;
  logic                  claim_fails;

  assign claimable = eligible & ~pin_likely;
  assign claim_one = victim_q.valid_first && claimable[victim_q.first];
  assign claim_two = claim_one && victim_q.valid_second && claimable[victim_q.second];
  assign claim_three = claim_two && victim_q.valid_third && claimable[victim_q.third];
  assign claim_fails = start_attempt && !(take_snapshot ? claim_three : claim_one);

  // After a failed claim the next candidate leaves out the slots that the lookup may have pinned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_q <= '0;
    end else if (claim_fails) begin
      victim_q <= choose(claimable, free_now, older_q);
    end else begin
      victim_q <= choose(eligible, free_now, older_q);
    end
  end

  assign fill_slot = victim_q.first;

  // TAKES
  logic [SLOT_COUNT-1:0] take_fill;
  logic [SLOT_COUNT-1:0] take_parity;
  logic [1:0]            pass_p_q;
  logic [1:0]            pass_q_q;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      take_fill[s] = take && (victim_q.first == 2'(s));
      take_parity[s] = (take && take_snapshot && ((victim_q.second == 2'(s)) || (victim_q.third == 2'(s))))
                       || (flush_take && ((victim_q.first == 2'(s)) || (victim_q.second == 2'(s))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_p_q <= '0;
      pass_q_q <= '0;
    end else if (flush_take) begin
      pass_p_q <= victim_q.first;
      pass_q_q <= victim_q.second;
    end else if (take && take_snapshot) begin
      pass_p_q <= victim_q.second;
      pass_q_q <= victim_q.third;
    end
  end

  assign snapshot_slot_p = pass_p_q;
  assign snapshot_slot_q = pass_q_q;

  // UNPIN EVENTS
  logic [SLOT_COUNT-1:0] unpin_hit;
  logic [SLOT_COUNT-1:0] unpin_format;
  logic [SLOT_COUNT-1:0] format_free;
  logic [3:0]            pins_after_unpin [SLOT_COUNT];
  logic [3:0]            pins_after_pin [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] pin_now;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      pin_now[s] = pin && (pin_slot == 2'(s));
      unpin_hit[s] = hit_unpin && (hit_unpin_slot == 2'(s));
      unpin_format[s] = done_valid && (done_kind == KIND_DATA) && (done_slot == 2'(s));
      format_free[s] = done_valid && (done_kind != KIND_DATA) && (done_slot == 2'(s));
      pins_after_unpin[s] = pin_count_q[s] - 4'(unpin_hit[s]) - 4'(unpin_format[s]);
      pins_after_pin[s] = pins_after_unpin[s] + 4'd1;
    end
  end

  // PIN COUNTS
  // Both counts are ready before the pin arrives, so only a select follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        pin_count_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        pin_count_q[s] <= pin_now[s] ? pins_after_pin[s] : pins_after_unpin[s];
      end
    end
  end

  // STATE TRANSITIONS
  logic [SLOT_COUNT-1:0] complete_here;
  logic [SLOT_COUNT-1:0] superseded;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      complete_here[s] = complete && (complete_slot == 2'(s));
      superseded[s] = complete && complete_good && !complete_here[s] && (state_q[s] == SLOT_VALID)
                      && (owner_q[s] == complete_tag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        state_q[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        case (state_q[s])
          SLOT_FREE: begin
            if (take_fill[s]) begin
              state_q[s] <= SLOT_FILLING;
            end else if (take_parity[s]) begin
              state_q[s] <= SLOT_SNAPSHOT;
            end
          end
          SLOT_FILLING: begin
            if (complete_here[s]) begin
              if (complete_good) begin
                state_q[s] <= SLOT_VALID;
              end else if (complete_cancel) begin
                state_q[s] <= SLOT_CANCEL;
              end else begin
                state_q[s] <= SLOT_FREE;
              end
            end
          end
          SLOT_VALID: begin
            if (take_fill[s]) begin
              state_q[s] <= SLOT_FILLING;
            end else if (take_parity[s]) begin
              state_q[s] <= SLOT_SNAPSHOT;
            end else if (superseded[s]) begin
              state_q[s] <= (pin_count_q[s] == 4'd0) ? SLOT_FREE : SLOT_STALE;
            end
          end
          SLOT_STALE: begin
            if (pins_after_unpin[s] == 4'd0) begin
              state_q[s] <= SLOT_FREE;
            end
          end
          SLOT_CANCEL: begin
            if (cancel_done) begin
              state_q[s] <= SLOT_FREE;
            end
          end
          SLOT_SNAPSHOT: begin
            if (pass_done) begin
              state_q[s] <= SLOT_QUEUED;
            end
          end
          default: begin
            if (format_free[s]) begin
              state_q[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  // FILL AGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < SLOT_COUNT; a++) begin
        older_q[a] <= '0;
      end
    end else if (complete && complete_good) begin
      for (int a = 0; a < SLOT_COUNT; a++) begin
        for (int b = 0; b < SLOT_COUNT; b++) begin
          if (a == b) begin
            older_q[a][b] <= 1'b0;
          end else if (complete_here[a]) begin
            older_q[a][b] <= 1'b0;
          end else if (complete_here[b]) begin
            older_q[a][b] <= 1'b1;
          end
        end
      end
    end
  end

  // OWNERS
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_owner
    logic        owner_clk;
    logic [15:0] slot_owner_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (take_fill[s] || take_parity[s]),
      .test_enable(scan_en),
      .gated_clk  (owner_clk)
    );

    always_ff @(posedge owner_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_owner_q <= '0;
      end else begin
        slot_owner_q <= take_fill[s] ? take_tag : snapshot_tag;
      end
    end

    assign owner_q[s] = slot_owner_q;
  end

  // SNAPSHOT SETS WAITING FOR THE FORMATTER
  // Two sets can wait when the formatter is stalled, so they queue in pass order.
  logic       snapshot_set_q;   // the running pass owns two slots
  logic [1:0] set_p_q [2];
  logic [1:0] set_q_q [2];
  logic [1:0] set_count_q;
  logic       set_p_sent_q;
  logic       set_push;
  logic       set_pop;
  logic       set_enqueue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_set_q <= 1'b0;
    end else if ((take && take_snapshot) || flush_take) begin
      snapshot_set_q <= 1'b1;
    end else if (pass_done) begin
      snapshot_set_q <= 1'b0;
    end
  end

  assign set_enqueue = pass_done && snapshot_set_q;
  assign set_push = (set_count_q != 2'd0) && !rewrite_push && push_space;
  assign set_pop = set_push && set_p_sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count_q <= '0;
      set_p_sent_q <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        set_p_q[i] <= '0;
        set_q_q[i] <= '0;
      end
    end else begin
      if (set_push) begin
        set_p_sent_q <= !set_p_sent_q;
      end
      if (set_pop) begin
        set_p_q[0] <= set_p_q[1];
        set_q_q[0] <= set_q_q[1];
      end
      if (set_enqueue) begin
        if (set_count_q == 2'd0 || (set_count_q == 2'd1 && set_pop)) begin
          set_p_q[0] <= pass_p_q;
          set_q_q[0] <= pass_q_q;
        end else begin
          set_p_q[1] <= pass_p_q;
          set_q_q[1] <= pass_q_q;
        end
      end
      set_count_q <= set_count_q + 2'(set_enqueue) - 2'(set_pop);
    end
  end

  // FORMATTER QUEUE PLACES
  // Counted like the formatter's own queue, which holds a transfer until its last word has left.
  // A pass with a snapshot reserves the places of its P and Q when it starts. A rewrite command holds
  // one place from its acceptance until its push or miss, so it wins a tie with a starting pass and
  // both decisions come from registers.
  logic [2:0] format_count_q;
  logic [2:0] format_reserved_q;
  logic [2:0] format_taken;
  logic       pass_reserve;

  assign pass_reserve = (take && take_snapshot) || flush_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_count_q <= '0;
      format_reserved_q <= '0;
    end else begin
      format_count_q <= format_count_q + 3'(push_valid) - 3'(format_retire);
      format_reserved_q <= format_reserved_q + (pass_reserve ? 3'd2 : 3'd0) - 3'(set_push);
    end
  end

  assign format_taken = format_count_q + format_reserved_q;
  assign format_two_places = ((format_taken + 3'(rewrite_busy)) <= 3'd2);
  assign rewrite_place = (format_taken <= 3'd3);

  // FORMATTER PUSH
  always_comb begin
    push_valid = rewrite_push || set_push;
    push_kind = KIND_DATA;
    push_slot = rewrite_slot;
    push_tag = rewrite_tag;
    if (!rewrite_push) begin
      push_kind = set_p_sent_q ? KIND_Q : KIND_P;
      push_slot = set_p_sent_q ? set_q_q[0] : set_p_q[0];
      push_tag = owner_q[push_slot];
    end
  end

endmodule
