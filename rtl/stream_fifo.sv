// Valid/ready FIFO with a registered output and places reserved ahead of the data.
module stream_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 5                 // places, output register included, at least 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  output logic             reserve_ready,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [STORE];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   stored_q;
  logic [COUNT_BITS-1:0]   reserved_q;
  logic                    out_valid_q;
  logic [WIDTH-1:0]        out_data_q;

  logic [WIDTH-1:0] head;
  logic pop;
  logic load;
  logic from_storage;
  logic bypass;
  logic store;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // HANDSHAKE
  assign pop = out_valid_q & out_ready;
  assign load = ~out_valid_q | out_ready;
  assign from_storage = load & (stored_q != '0);
  assign bypass = load & (stored_q == '0) & push_valid;
  assign store = push_valid & ~bypass;

  // Only existing entries are decoded, because STORE need not be a power of two
  always_comb begin
    head = storage[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer_q == POINTER_BITS'(i)) begin
        head = storage[i];
      end
    end
  end

  // A place is claimed when the read is issued, three or more cycles before its data
  assign reserve_ready = reserved_q != COUNT_BITS'(DEPTH);

  // STORAGE
  // The gate enable leaves out the bypass because it follows the output ready port. The store
  // condition therefore stays in front of each word.
  for (genvar i = 0; i < STORE; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || (push_valid && (write_pointer_q == POINTER_BITS'(i)))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (store && (write_pointer_q == POINTER_BITS'(i))) begin
        word_q <= push_data;
      end
    end

    assign storage[i] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
    end else begin
      if (store) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (from_storage) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end
      stored_q <= stored_q + COUNT_BITS'(store) - COUNT_BITS'(from_storage);
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (!rst_n || push_valid || (stored_q != '0)),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (from_storage) begin
      out_data_q <= head;
    end else if (bypass) begin
      out_data_q <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      if (load) begin
        out_valid_q <= from_storage | push_valid;
      end
      reserved_q <= reserved_q + COUNT_BITS'(reserve) - COUNT_BITS'(pop);
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
