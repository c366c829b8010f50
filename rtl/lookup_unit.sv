// Lookup and rewrite pipeline with the in-order response buffer.
module lookup_unit
  import sector_cache_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,
  input  logic [7:0]             track,

  // LOOKUP PORT
  input  logic                   lkp_req_valid,
  output logic                   lkp_req_ready,
  input  logic [15:0]            lkp_req_tag,
  input  logic [3:0]             lkp_req_id,
  output logic                   lkp_rsp_valid,
  input  logic                   lkp_rsp_ready,
  output logic [3:0]             lkp_rsp_id,
  output logic [1:0]             lkp_rsp_status,

  // REWRITE COMMAND
  input  logic                   rewrite_request,
  input  logic [15:0]            rewrite_tag,
  output logic                   rewrite_busy,
  output logic                   rewrite_done,
  output logic                   rewrite_hit,
  input  logic                   format_space,
  output logic                   rewrite_push,
  output logic [1:0]             rewrite_push_slot,
  output logic [15:0]            rewrite_push_tag,

  // DIRECTORY
  output logic                   directory_valid,
  output logic [7:0]             directory_index,
  input  logic                   directory_grant,
  input  logic                   directory_flag,
  input  logic [ENTRY_WIDTH-1:0] directory_data,

  // IN-FLIGHT TABLE AND SLOT CONTROL
  output logic [15:0]            stage_tag,
  input  logic                   inflight_match,
  input  logic [3:0]             owner_match,
  output logic                   decide_may_pin,
  output logic [3:0]             decide_owner_match,
  input  logic [3:0]             slot_valid,
  output logic                   pin,
  output logic [1:0]             pin_slot,

  // HIT EGRESS
  output logic                   hit_push,
  output logic [1:0]             hit_slot,
  output logic [15:0]            hit_tag,
  output logic [3:0]             hit_id,
  input  logic                   hit_unpin,

  // EVENTS
  output logic                   lookup_counted,
  output logic                   hit_counted
);

  localparam int RESPONSE_DEPTH = 4;
  localparam int HIT_DEPTH = 4;

  typedef struct packed {
    logic       hit;
    logic [1:0] status;
    logic [1:0] slot;
  } decision_t;

  typedef struct packed {
    logic       hit;
    logic [1:0] slot;
  } decided_t;

  // REQUEST CAPTURE
  logic        ready_q;
  logic        accept;
  logic        skid_valid_q;
  logic [15:0] skid_tag_q;
  logic [3:0]  skid_id_q;

  logic        stage1_valid_q;
  logic        stage1_rewrite_q;
  logic [15:0] stage1_tag_q;
  logic [3:0]  stage1_id_q;
  logic        stage1_advance;
  logic        stage1_free;

  logic        rewrite_pending_q;
  logic [15:0] rewrite_tag_q;
  logic        rewrite_enter;

  assign lkp_req_ready = ready_q;
  assign accept = lkp_req_valid && ready_q;
  assign stage1_advance = stage1_valid_q && directory_grant;
  assign stage1_free = !stage1_valid_q || stage1_advance;
  assign rewrite_enter = rewrite_pending_q && stage1_free && !skid_valid_q && !accept && format_space;

  // The request clocks open on the ready register rather than on the request valid port.
  logic skid_clk;
  logic stage1_clk;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!rst_n || ready_q),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (!rst_n || ready_q || skid_valid_q || rewrite_pending_q),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage1_rewrite_q <= 1'b0;
    end else begin
      if (stage1_free) begin
        stage1_valid_q <= skid_valid_q || accept || rewrite_enter;
        stage1_rewrite_q <= rewrite_enter;
      end
      if (accept && (!stage1_free || skid_valid_q)) begin
        skid_valid_q <= 1'b1;
      end else if (stage1_free) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_tag_q <= '0;
      stage1_id_q <= '0;
    end else if (stage1_free) begin
      if (skid_valid_q) begin
        stage1_tag_q <= skid_tag_q;
        stage1_id_q <= skid_id_q;
      end else if (accept) begin
        stage1_tag_q <= lkp_req_tag;
        stage1_id_q <= lkp_req_id;
      end else if (rewrite_enter) begin
        stage1_tag_q <= rewrite_tag_q;
        stage1_id_q <= '0;
      end
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_tag_q <= '0;
      skid_id_q <= '0;
    end else if (accept && (!stage1_free || skid_valid_q)) begin
      skid_tag_q <= lkp_req_tag;
      skid_id_q <= lkp_req_id;
    end
  end

  // The tag is taken with the command, because the register bus carries other writes while a rewrite waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_pending_q <= 1'b0;
      rewrite_tag_q <= '0;
    end else if (rewrite_request) begin
      rewrite_pending_q <= 1'b1;
      rewrite_tag_q <= rewrite_tag;
    end else if (rewrite_enter) begin
      rewrite_pending_q <= 1'b0;
    end
  end

  // REWRITE STARVATION
  // After 16 cycles of waiting behind lookups, the port refuses requests until the rewrite has entered.
  logic [4:0] rewrite_wait_q;
  logic [4:0] rewrite_wait_next;
  logic       rewrite_starved;

  always_comb begin
    rewrite_wait_next = rewrite_wait_q;
    if (!rewrite_pending_q || rewrite_enter) begin
      rewrite_wait_next = '0;
    end else if (format_space && (rewrite_wait_q != 5'd16)) begin
      rewrite_wait_next = rewrite_wait_q + 5'd1;
    end
  end

  assign rewrite_starved = (rewrite_wait_next == 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_wait_q <= '0;
    end else begin
      rewrite_wait_q <= rewrite_wait_next;
    end
  end

  // STAGE 1
  assign directory_valid = stage1_valid_q;
  assign directory_index = stage1_tag_q[7:0];
  assign stage_tag = stage1_tag_q;

  logic        stage2_valid_q;
  logic        stage2_rewrite_q;
  logic [15:0] stage2_tag_q;
  logic [3:0]  stage2_id_q;
  logic        stage2_inflight_q;
  logic        stage2_flag_q;
  logic        stage2_window_q;
  logic [3:0]  stage2_owner_match_q;

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (!rst_n || stage1_valid_q),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_advance;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_rewrite_q <= 1'b0;
      stage2_tag_q <= '0;
      stage2_id_q <= '0;
      stage2_inflight_q <= 1'b0;
      stage2_flag_q <= 1'b0;
      stage2_window_q <= 1'b0;
      stage2_owner_match_q <= '0;
    end else if (stage1_advance) begin
      stage2_rewrite_q <= stage1_rewrite_q;
      stage2_tag_q <= stage1_tag_q;
      stage2_id_q <= stage1_id_q;
      stage2_inflight_q <= inflight_match;
      stage2_flag_q <= directory_flag;
      stage2_window_q <= (stage1_tag_q[15:8] == track);
      stage2_owner_match_q <= owner_match;
    end
  end

  // STAGE 2 DECISION
  // Only the slot select and the track compare follow the macro output. A rewrite does not consult the
  // in-flight table and sends the copy that is VALID at its decision.
  // An owner match on a FILLING slot is a miss, because the slot may have passed to another tag at the
  // edge that ended cycle 1. Pending comes from the in-flight table alone.
  // The hit rule reads only some of the entry fields.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t    entry;
  /* verilator lint_on UNUSEDSIGNAL */
  decision_t decision;

  assign entry = entry_t'(directory_data);

  always_comb begin
    decision.slot = entry.slot;
    decision.hit = 1'b0;
    if (stage2_inflight_q && !stage2_rewrite_q) begin
      decision.status = LOOKUP_PENDING;
    end else if (!stage2_flag_q || !entry.valid || (entry.track != stage2_tag_q[15:8])) begin
      decision.status = LOOKUP_MISS;
    end else if ((entry.status == ENTRY_FAILED) || (entry.status == ENTRY_CRC_ERROR)) begin
      decision.status = LOOKUP_FAILED;
    end else if (entry.slot_valid && stage2_owner_match_q[entry.slot] && slot_valid[entry.slot]) begin
      decision.status = LOOKUP_HIT;
      decision.hit = 1'b1;
    end else begin
      decision.status = LOOKUP_MISS;
    end
  end

  // Registered part of the hit rule, which slot control uses to predict a pin before the macro output.
  assign decide_may_pin = stage2_valid_q && stage2_flag_q && (!stage2_inflight_q || stage2_rewrite_q) && stage2_window_q;
  assign decide_owner_match = stage2_owner_match_q;
  assign pin = stage2_valid_q && decision.hit;
  assign pin_slot = decision.slot;

  // DECISION REGISTER
  decided_t    decision_q;
  logic        decided_valid_q;
  logic        decided_rewrite_q;
  logic [15:0] decided_tag_q;
  logic [3:0]  decided_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_q <= '0;
    end else if (stage2_valid_q) begin
      decision_q <= '{hit: decision.hit, slot: decision.slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid_q <= 1'b0;
      decided_rewrite_q <= 1'b0;
      decided_tag_q <= '0;
      decided_id_q <= '0;
    end else begin
      decided_valid_q <= stage2_valid_q;
      decided_rewrite_q <= stage2_rewrite_q;
      decided_tag_q <= stage2_tag_q;
      decided_id_q <= stage2_id_q;
    end
  end

  // CYCLE 3 OUTCOMES
  logic decided_lookup;

  assign decided_lookup = decided_valid_q && !decided_rewrite_q;
  assign hit_push = decided_lookup && decision_q.hit;
  assign hit_slot = decision_q.slot;
  assign hit_tag = decided_tag_q;
  assign hit_id = decided_id_q;

  assign rewrite_done = decided_valid_q && decided_rewrite_q;
  assign rewrite_hit = decision_q.hit;
  assign rewrite_push = rewrite_done && decision_q.hit;
  assign rewrite_push_slot = decision_q.slot;
  assign rewrite_push_tag = decided_tag_q;
  assign rewrite_busy = rewrite_pending_q || (stage1_valid_q && stage1_rewrite_q) || (stage2_valid_q && stage2_rewrite_q)
                        || rewrite_done;

  assign lookup_counted = decided_lookup;
  assign hit_counted = hit_push;

  // RESPONSE BUFFER
  // Entry 0 drives the port. A decision is written in cycle 2, so it can leave in cycle 3.
  logic [RESPONSE_DEPTH-1:0] response_valid_q;
  logic [3:0]                response_id_q [RESPONSE_DEPTH];
  logic [1:0]                response_status_q [RESPONSE_DEPTH];
  logic                      response_pop;
  logic                      response_push;
  logic [2:0]                response_count;
  logic [2:0]                write_place;

  assign response_pop = lkp_rsp_valid && lkp_rsp_ready;
  assign response_push = stage2_valid_q && !stage2_rewrite_q;

  always_comb begin
    response_count = '0;
    for (int i = 0; i < RESPONSE_DEPTH; i++) begin
      response_count = response_count + 3'(response_valid_q[i]);
    end
    write_place = response_count - 3'(response_pop);
  end

  // The response clock opens for a decision or a response on the port, whatever its ready.
  logic response_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (!rst_n || stage2_valid_q || response_valid_q[0]),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= '0;
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        response_id_q[i] <= '0;
        response_status_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        if (response_push && (write_place == 3'(i))) begin
          response_valid_q[i] <= 1'b1;
          response_id_q[i] <= stage2_id_q;
          response_status_q[i] <= decision.status;
        end else if (response_pop) begin
          if (i == RESPONSE_DEPTH - 1) begin
            response_valid_q[i] <= 1'b0;
          end else begin
            response_valid_q[i] <= response_valid_q[i + 1];
            response_id_q[i] <= response_id_q[i + 1];
            response_status_q[i] <= response_status_q[i + 1];
          end
        end
      end
    end
  end

  assign lkp_rsp_valid = response_valid_q[0];
  assign lkp_rsp_id = response_id_q[0];
  assign lkp_rsp_status = response_status_q[0];

  // REQUEST READY
  // Every accepted request holds a response place until it leaves, and a hit queue place until its
  // decision is a miss or its hit is unpinned, so none is dropped.
  logic [2:0] response_reserved_q;
  logic [2:0] hit_reserved_q;
  logic [2:0] response_reserved_next;
  logic [2:0] hit_reserved_next;
  logic       skid_empty_next;

  assign response_reserved_next = response_reserved_q + 3'(accept) - 3'(response_pop);
  assign hit_reserved_next = hit_reserved_q + 3'(accept) - 3'(decided_lookup && !decision_q.hit) - 3'(hit_unpin);
  assign skid_empty_next = !(accept && (!stage1_free || skid_valid_q)) && (stage1_free || !skid_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_reserved_q <= '0;
      hit_reserved_q <= '0;
      ready_q <= 1'b0;
    end else begin
      response_reserved_q <= response_reserved_next;
      hit_reserved_q <= hit_reserved_next;
      ready_q <= init_done && skid_empty_next && (response_reserved_next < 3'(RESPONSE_DEPTH))
                 && (hit_reserved_next < 3'(HIT_DEPTH)) && !rewrite_starved;
    end
  end

endmodule
