// In-flight table of retry-pending and receiving sectors of the current track.
module inflight_table #(
  parameter int INFLIGHT_DEPTH = 82,
  localparam int ENTRY_BITS = $clog2(INFLIGHT_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [7:0]            track,

  // LOOKUP SEARCH
  input  logic [15:0]           lookup_tag,
  output logic                  lookup_match,

  // INGRESS SEARCH
  input  logic [7:0]            ingress_index,
  output logic                  retry_hit,
  output logic [ENTRY_BITS-1:0] retry_entry,

  input  logic                  band_valid,
  input  logic [7:0]            band_first,
  input  logic [7:0]            band_last,
  input  logic [ENTRY_BITS-1:0] exclude_entry,
  output logic                  old_member_outstanding,
  output logic                  old_member_outstanding_without,   // also without exclude_entry

  output logic                  free_one,
  output logic                  free_two,
  output logic [ENTRY_BITS-1:0] free_entry,

  // UPDATES
  input  logic                  allocate,
  input  logic                  allocate_retry,
  input  logic [7:0]            allocate_index,
  input  logic                  close,           // retry entry stops answering retry searches
  input  logic [ENTRY_BITS-1:0] close_entry,
  input  logic                  release_valid,
  input  logic [ENTRY_BITS-1:0] release_entry,
  input  logic                  clear_all
);

  // ENTRY STORAGE
  logic [INFLIGHT_DEPTH-1:0] valid_q;
  logic [INFLIGHT_DEPTH-1:0] retry_q;
  logic [7:0]                index_q [INFLIGHT_DEPTH];

  logic [INFLIGHT_DEPTH-1:0] release_select;
  logic [INFLIGHT_DEPTH-1:0] free_vector;
  logic [INFLIGHT_DEPTH-1:0] lowest_free;
  logic [INFLIGHT_DEPTH-1:0] allocate_select;
  logic [INFLIGHT_DEPTH-1:0] close_select;
  logic [INFLIGHT_DEPTH-1:0] retry_match;
  logic [INFLIGHT_DEPTH-1:0] lookup_hits;
  logic [INFLIGHT_DEPTH-1:0] old_members;

  // FREE ENTRIES
  // An entry released in this cycle counts as free, so an allocation can take it at once. The counts take
  // the release as one extra entry, because a released entry is always valid, which keeps the decode of
  // the release off the path to the ingress stall.
  logic [INFLIGHT_DEPTH-1:0] lowest_invalid;
  logic [INFLIGHT_DEPTH-1:0] free_below;      // some lower entry is free
  logic [INFLIGHT_DEPTH-1:0] invalid_below;

  always_comb begin
    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
      release_select[e] = release_valid && (release_entry == ENTRY_BITS'(e));
    end
    free_vector = ~valid_q | release_select;
    free_below = free_vector << 1;
    invalid_below = ~valid_q << 1;
    for (int step = 1; step < INFLIGHT_DEPTH; step = step * 2) begin
      free_below = free_below | (free_below << step);
      invalid_below = invalid_below | (invalid_below << step);
    end
    lowest_free = free_vector & ~free_below;
    lowest_invalid = ~valid_q & ~invalid_below;
  end

  assign free_one = !(&valid_q) || release_valid;
  assign free_two = |(~valid_q & ~lowest_invalid) || (release_valid && !(&valid_q));

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
      if (lowest_free[e]) begin
        free_entry = free_entry | ENTRY_BITS'(e);
      end
    end
  end

  // SEARCHES
  always_comb begin
    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
      lookup_hits[e] = valid_q[e] && (index_q[e] == lookup_tag[7:0]);
      retry_match[e] = valid_q[e] && retry_q[e] && (index_q[e] == ingress_index);
      old_members[e] = valid_q[e] && retry_q[e] && (index_q[e] >= band_first) && (index_q[e] <= band_last);
    end
  end

  assign lookup_match = (lookup_tag[15:8] == track) && |lookup_hits;
  assign retry_hit = |retry_match;
  assign old_member_outstanding = band_valid && |old_members;

  always_comb begin
    logic others;
    others = 1'b0;
    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
      others = others || (old_members[e] && (exclude_entry != ENTRY_BITS'(e)));
    end
    old_member_outstanding_without = band_valid && others;
  end

  always_comb begin
    retry_entry = '0;
    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
      if (retry_match[e]) begin
        retry_entry = retry_entry | ENTRY_BITS'(e);
      end
    end
  end

  // ENTRY UPDATES
  always_comb begin
    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
      allocate_select[e] = allocate && lowest_free[e];
      close_select[e] = close && (close_entry == ENTRY_BITS'(e));
    end
  end

  // An allocation wins over a release of the same entry in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      retry_q <= '0;
    end else begin
      if (clear_all) begin
        valid_q <= '0;
      end else begin
        valid_q <= (valid_q & ~release_select) | allocate_select;
      end
      for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
        if (allocate_select[e]) begin
          retry_q[e] <= allocate_retry;
        end else if (close_select[e]) begin
          retry_q[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < INFLIGHT_DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry_index_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate_select[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_index_q <= '0;
      end else begin
        entry_index_q <= allocate_index;
      end
    end

    assign index_q[e] = entry_index_q;
  end

endmodule
