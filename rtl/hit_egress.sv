// Slot reads for lookup hits and the AXI4-Stream to the buffer manager.
module hit_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hit_push,
  input  logic [1:0]  hit_slot,
  input  logic [15:0] hit_tag,
  input  logic [3:0]  hit_id,
  output logic        hit_space,
  output logic        lock_request,
  output logic [1:0]  lock_slot,
  input  logic        lock_held,
  output logic        lock_release,
  output logic        read_valid,
  output logic [8:0]  read_word,
  input  logic [63:0] read_data,
  input  logic        read_data_valid,
  output logic        unpin_valid,
  output logic [1:0]  unpin_slot,
  output logic        bm_tvalid,
  input  logic        bm_tready,
  output logic [63:0] bm_tdata,
  output logic        bm_tlast,
  output logic [15:0] bm_tuser,
  output logic [3:0]  bm_tid
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH = 5;          // covers the five-cycle loop from read to credit return

  // HIT QUEUE
  // Entry 0 is the transfer on the stream, so its tag and id drive the port directly
  logic [1:0]  slot_q [QUEUE_DEPTH];
  logic [15:0] tag_q [QUEUE_DEPTH];
  logic [3:0]  id_q [QUEUE_DEPTH];
  logic [2:0]  count_q;
  logic [2:0]  read_index_q;              // first entry not yet fully read
  logic [8:0]  read_word_q;
  logic [2:0]  last_pipe_q;
  logic        unpin_valid_q;
  logic [1:0]  unpin_slot_q;

  logic        queued_unread;
  logic        read_pending;
  logic        read_last;
  logic        advance;
  logic        retire;
  logic [2:0]  push_index;
  logic        reserve_ready;
  logic        out_valid;
  logic [64:0] out_data;

  assign queued_unread = read_index_q != count_q;
  assign read_pending = queued_unread | hit_push;
  assign read_last = read_word_q == 9'd511;
  assign retire = out_valid & bm_tready & out_data[64];
  assign push_index = count_q - {2'b00, retire};

  // The queue clock opens for a push or for a last word on the port, whatever its ready.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (!rst_n || hit_push || (out_valid && out_data[64])),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        slot_q[i] <= '0;
        tag_q[i] <= '0;
        id_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (hit_push && push_index == 3'(i)) begin
          slot_q[i] <= hit_slot;
          tag_q[i] <= hit_tag;
          id_q[i] <= hit_id;
        end else if (retire && i < QUEUE_DEPTH - 1) begin
          slot_q[i] <= slot_q[i+1];
          tag_q[i] <= tag_q[i+1];
          id_q[i] <= id_q[i+1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      read_index_q <= '0;
    end else begin
      count_q <= push_index + {2'b00, hit_push};
      read_index_q <= read_index_q - {2'b00, retire} + {2'b00, advance};
    end
  end

  assign hit_space = count_q != 3'(QUEUE_DEPTH);

  // SLOT READS
  // With nothing queued the new hit is read in its push cycle, which gives the first word in cycle 7
  assign lock_request = read_pending;
  assign lock_slot = queued_unread ? slot_q[read_index_q[1:0]] : hit_slot;
  assign read_valid = read_pending & lock_held & reserve_ready;
  assign read_word = read_word_q;
  assign advance = read_valid & read_last;
  assign lock_release = advance;

  logic word_clk;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (!rst_n || read_pending),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_q <= '0;
    end else if (read_valid) begin
      read_word_q <= read_word_q + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pipe_q <= '0;
    end else begin
      last_pipe_q <= {last_pipe_q[1:0], advance};
    end
  end

  // OUTPUT FIFO
  stream_fifo #(
    .WIDTH (65),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (read_valid),
    .reserve_ready (reserve_ready),
    .push_valid    (read_data_valid),
    .push_data     ({last_pipe_q[2], read_data}),
    .out_valid     (out_valid),
    .out_ready     (bm_tready),
    .out_data      (out_data)
  );

  assign bm_tvalid = out_valid;
  assign bm_tdata = out_data[63:0];
  assign bm_tlast = out_data[64];
  assign bm_tuser = tag_q[0];
  assign bm_tid = id_q[0];

  // UNPIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpin_valid_q <= 1'b0;
      unpin_slot_q <= '0;
    end else begin
      unpin_valid_q <= retire;
      if (retire) begin
        unpin_slot_q <= slot_q[0];
      end
    end
  end

  assign unpin_valid = unpin_valid_q;
  assign unpin_slot = unpin_slot_q;

endmodule
