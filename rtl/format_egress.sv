// Slot reads for rewrite data and parity sectors, and the stream to the write formatter.
module format_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [1:0]  push_kind,
  input  logic [1:0]  push_slot,
  input  logic [15:0] push_tag,
  output logic        push_space,
  output logic        lock_request,
  output logic [1:0]  lock_slot,
  input  logic        lock_held,
  output logic        lock_release,
  output logic        read_valid,
  output logic [8:0]  read_word,
  input  logic [63:0] read_data,
  input  logic        read_data_valid,
  output logic        done_valid,
  output logic [1:0]  done_kind,
  output logic [1:0]  done_slot,
  output logic        fmt_valid,
  input  logic        fmt_ready,
  output logic [63:0] fmt_data,
  output logic        fmt_last,
  output logic [1:0]  fmt_kind,
  output logic [15:0] fmt_tag
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH = 6;          // one more than hit egress for the CRC stage

  // TRANSFER QUEUE
  logic [1:0]  kind_q [QUEUE_DEPTH];
  logic [1:0]  slot_q [QUEUE_DEPTH];
  logic [15:0] tag_q [QUEUE_DEPTH];
  logic [2:0]  count_q;
  logic [2:0]  read_index_q;
  logic [8:0]  read_word_q;
  logic [2:0]  last_pipe_q;
  logic [2:0]  parity_pipe_q;

  // CRC STAGE
  logic        word_valid_q;
  logic        word_last_q;
  logic        word_parity_q;
  logic [63:0] word_data_q;
  logic [31:0] crc_q;
  logic [31:0] crc_word;
  logic [31:0] crc_tail;
  logic [63:0] send_data;

  logic        done_valid_q;
  logic [1:0]  done_kind_q;
  logic [1:0]  done_slot_q;

  logic        read_pending;
  logic        read_last;
  logic        advance;
  logic        retire;
  logic [2:0]  push_index;
  logic        reserve_ready;
  logic        out_valid;
  logic [64:0] out_data;

  assign read_pending = read_index_q != count_q;
  assign read_last = read_word_q == 9'd511;
  assign retire = out_valid & fmt_ready & out_data[64];
  assign push_index = count_q - {2'b00, retire};

  // The queue clock opens for a push or for a last word on the port, whatever its ready.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (!rst_n || push_valid || (out_valid && out_data[64])),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        kind_q[i] <= '0;
        slot_q[i] <= '0;
        tag_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push_valid && push_index == 3'(i)) begin
          kind_q[i] <= push_kind;
          slot_q[i] <= push_slot;
          tag_q[i] <= push_tag;
        end else if (retire && i < QUEUE_DEPTH - 1) begin
          kind_q[i] <= kind_q[i+1];
          slot_q[i] <= slot_q[i+1];
          tag_q[i] <= tag_q[i+1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      read_index_q <= '0;
    end else begin
      count_q <= push_index + {2'b00, push_valid};
      read_index_q <= read_index_q - {2'b00, retire} + {2'b00, advance};
    end
  end

  assign push_space = count_q != 3'(QUEUE_DEPTH);

  // SLOT READS
  assign lock_request = read_pending;
  assign lock_slot = slot_q[read_index_q[1:0]];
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
      parity_pipe_q <= '0;
    end else begin
      last_pipe_q <= {last_pipe_q[1:0], advance};
      parity_pipe_q <= {parity_pipe_q[1:0], kind_q[read_index_q[1:0]] != 2'd0};
    end
  end

  // CRC OF PARITY SECTORS
  // The register runs over every transfer and restarts after word 511, but only P and Q
  // sectors have their stored upper half of word 511 replaced by the CRC of bytes 0..4091
  logic data_clk;
  logic crc_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (!rst_n || read_data_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  clock_gate u_crc_gate (
    .clk        (clk),
    .enable     (!rst_n || word_valid_q),
    .test_enable(scan_en),
    .gated_clk  (crc_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= read_data_valid;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last_q <= 1'b0;
      word_parity_q <= 1'b0;
      word_data_q <= '0;
    end else begin
      word_last_q <= last_pipe_q[2];
      word_parity_q <= parity_pipe_q[2];
      word_data_q <= read_data;
    end
  end

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 32'hFFFFFFFF;
    end else begin
      crc_q <= word_last_q ? 32'hFFFFFFFF : crc_word;
    end
  end

  crc32_update u_crc_word (
    .crc_in     (crc_q),
    .data       (word_data_q),
    .byte_count (4'd8),
    .crc_out    (crc_word)
  );

  crc32_update u_crc_tail (
    .crc_in     (crc_q),
    .data       ({32'd0, word_data_q[31:0]}),
    .byte_count (4'd4),
    .crc_out    (crc_tail)
  );

  assign send_data = (word_last_q && word_parity_q) ? {~crc_tail, word_data_q[31:0]} : word_data_q;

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
    .push_valid    (word_valid_q),
    .push_data     ({word_last_q, send_data}),
    .out_valid     (out_valid),
    .out_ready     (fmt_ready),
    .out_data      (out_data)
  );

  assign fmt_valid = out_valid;
  assign fmt_data = out_data[63:0];
  assign fmt_last = out_data[64];
  assign fmt_kind = kind_q[0];
  assign fmt_tag = tag_q[0];

  // COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_kind_q <= '0;
      done_slot_q <= '0;
    end else begin
      done_valid_q <= retire;
      if (retire) begin
        done_kind_q <= kind_q[0];
        done_slot_q <= slot_q[0];
      end
    end
  end

  assign done_valid = done_valid_q;
  assign done_kind = done_kind_q;
  assign done_slot = done_slot_q;

endmodule
