// Tag directory port arbiter, initialisation sweep and window flags.
module tag_directory
  import sector_cache_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  output logic                          init_done,

  // INGRESS UPDATE
  input  logic                          update_valid,
  input  logic [7:0]                    update_index,
  input  logic [ENTRY_UPDATE_WIDTH-1:0] update_data,
  output logic                          update_grant,

  // LOOKUP AND REWRITE READS
  input  logic                          lookup_valid,
  input  logic [7:0]                    lookup_index,
  output logic                          lookup_grant,
  output logic                          lookup_flag,

  // REGISTER ACCESS
  input  logic                          register_valid,
  input  logic                          register_write,
  input  logic [7:0]                    register_index,
  input  logic [ENTRY_WIDTH-1:0]        register_data,
  input  logic [ENTRY_WIDTH-1:0]        register_mask,
  output logic                          register_grant,

  output logic [ENTRY_WIDTH-1:0]        read_data,   // macro output, the cycle after a read

  input  logic                          window_move
);

  // INITIALISATION SWEEP
  logic       sweep_q;
  logic [7:0] sweep_index_q;

  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk        (clk),
    .enable     (!rst_n || sweep_q),
    .test_enable(scan_en),
    .gated_clk  (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      sweep_index_q <= '0;
    end else begin
      sweep_index_q <= sweep_index_q + 8'd1;
      if (sweep_index_q == 8'hFF) begin
        sweep_q <= 1'b0;
      end
    end
  end

  assign init_done = !sweep_q;

  // ARBITER
  // Register access waits at most 15 cycles, then takes the port ahead of everyone.
  logic [3:0] register_wait_q;
  logic       register_first;

  assign register_first = register_valid && (register_wait_q == 4'd15);
  assign update_grant = !sweep_q && update_valid && !register_first;
  assign lookup_grant = !sweep_q && lookup_valid && !update_valid && !register_first;
  assign register_grant = !sweep_q && register_valid && (register_first || (!update_valid && !lookup_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_wait_q <= '0;
    end else if (!register_valid || register_grant) begin
      register_wait_q <= '0;
    end else if (!sweep_q) begin
      register_wait_q <= register_wait_q + 4'd1;
    end
  end

  // MACRO PORT
  logic                   macro_enable;
  logic                   macro_write;
  logic [7:0]             macro_address;
  logic [ENTRY_WIDTH-1:0] macro_data;
  logic [ENTRY_WIDTH-1:0] macro_mask;

  always_comb begin
    macro_enable = 1'b1;
    macro_write = 1'b0;
    macro_address = lookup_index;
    macro_data = '0;
    macro_mask = '1;
    if (sweep_q) begin
      macro_write = 1'b1;
      macro_address = sweep_index_q;
    end else if (update_grant) begin
      macro_write = 1'b1;
      macro_address = update_index;
      macro_data = ENTRY_WIDTH'(update_data);
      macro_mask = ENTRY_WIDTH'({ENTRY_UPDATE_WIDTH{1'b1}});
    end else if (register_grant) begin
      macro_write = register_write;
      macro_address = register_index;
      macro_data = register_data;
      macro_mask = register_mask;
    end else if (!lookup_grant) begin
      macro_enable = 1'b0;
    end
  end

  sram_directory u_sram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_data),
    .write_mask(macro_mask),
    .read_data (read_data)
  );

  // WINDOW FLAGS
  // A flag is set one cycle after its directory write, off the arbiter path, and forwarded to the
  // lookup that reads it in that cycle. A window move clears a set still waiting.
  logic [DIRECTORY_ENTRIES-1:0] flag_q;
  logic                         flag_set_q;
  logic [7:0]                   flag_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_set_q <= 1'b0;
      flag_index_q <= '0;
    end else begin
      flag_set_q <= (update_grant || (register_grant && register_write)) && !window_move;
      flag_index_q <= update_grant ? update_index : register_index;
    end
  end

  logic flag_clk;

  clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (!rst_n || window_move || flag_set_q),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= '0;
    end else if (window_move) begin
      flag_q <= '0;
    end else begin
      flag_q[flag_index_q] <= 1'b1;
    end
  end

  assign lookup_flag = flag_q[lookup_index] || (flag_set_q && (flag_index_q == lookup_index));

endmodule
