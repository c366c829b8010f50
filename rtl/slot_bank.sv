// Four sector slots with their port and read registers and the reader locks.
module slot_bank
  import sector_cache_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // INGRESS WRITES
  input  logic                               ingress_write,
  input  logic [1:0]                         ingress_slot,
  input  logic [8:0]                         ingress_word,
  input  logic [63:0]                        ingress_data,

  // SNAPSHOT WRITES
  input  logic                               snapshot_write_valid,
  input  logic [8:0]                         snapshot_write_word,
  input  logic [63:0]                        snapshot_write_p,
  input  logic [63:0]                        snapshot_write_q,
  input  logic [1:0]                         snapshot_slot_p,
  input  logic [1:0]                         snapshot_slot_q,

  // READERS (cancel, format, hit)
  input  logic [READER_COUNT-1:0]            lock_request,
  input  logic [READER_COUNT-1:0][1:0]       lock_slot,
  output logic [READER_COUNT-1:0]            lock_held,
  input  logic [READER_COUNT-1:0]            lock_release,
  input  logic [READER_COUNT-1:0]            read_valid,
  input  logic [READER_COUNT-1:0][8:0]       read_word,
  output logic [READER_COUNT-1:0][63:0]      read_data,
  output logic [READER_COUNT-1:0]            read_data_valid
);

  // LOCKS
  // A lock is granted in the cycle it is asked for and stays held through the cycle of its release,
  // whose read still goes to the old slot. The slot is free again from the next cycle.
  logic [READER_COUNT-1:0]      held_q;
  logic [READER_COUNT-1:0][1:0] held_slot_q;
  logic [READER_COUNT-1:0]      grant;
  logic [READER_COUNT-1:0][1:0] active_slot;
  logic [SLOT_COUNT-1:0]        slot_locked;

  always_comb begin
    slot_locked = '0;
    for (int r = 0; r < READER_COUNT; r++) begin
      if (held_q[r]) begin
        slot_locked[held_slot_q[r]] = 1'b1;
      end
    end
    for (int r = 0; r < READER_COUNT; r++) begin
      grant[r] = lock_request[r] && !held_q[r] && !slot_locked[lock_slot[r]];
      for (int higher = 0; higher < r; higher++) begin
        if (grant[higher] && (lock_slot[higher] == lock_slot[r])) begin
          grant[r] = 1'b0;
        end
      end
      lock_held[r] = held_q[r] || grant[r];
      active_slot[r] = held_q[r] ? held_slot_q[r] : lock_slot[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
      held_slot_q <= '0;
    end else begin
      for (int r = 0; r < READER_COUNT; r++) begin
        if (lock_release[r]) begin
          held_q[r] <= 1'b0;
        end else if (grant[r]) begin
          held_q[r] <= 1'b1;
          held_slot_q[r] <= lock_slot[r];
        end
      end
    end
  end

  // PORT REGISTERS
  // A port clock opens for a write to its slot and while a reader asks for or holds the slot. The
  // reader's read_valid follows the same-cycle grant and is left out of the enable.
  logic [SLOT_COUNT-1:0] port_enable_q;
  logic [SLOT_COUNT-1:0] port_write_q;
  logic [8:0]            port_address [SLOT_COUNT];
  logic [63:0]           port_data [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] macro_read_q;
  logic [63:0]           macro_data [SLOT_COUNT];
  logic [63:0]           read_register [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] ingress_here;
  logic [SLOT_COUNT-1:0] snapshot_p_here;
  logic [SLOT_COUNT-1:0] snapshot_q_here;
  logic [SLOT_COUNT-1:0] reader_here;
  logic [SLOT_COUNT-1:0] reader_read;
  logic [SLOT_COUNT-1:0][8:0] reader_word;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      ingress_here[s] = ingress_write && (ingress_slot == 2'(s));
      snapshot_p_here[s] = snapshot_write_valid && (snapshot_slot_p == 2'(s));
      snapshot_q_here[s] = snapshot_write_valid && (snapshot_slot_q == 2'(s));
      reader_here[s] = 1'b0;
      reader_read[s] = 1'b0;
      reader_word[s] = '0;
      for (int r = 0; r < READER_COUNT; r++) begin
        if ((held_q[r] || lock_request[r]) && (active_slot[r] == 2'(s))) begin
          reader_here[s] = 1'b1;
        end
        if (read_valid[r] && lock_held[r] && (active_slot[r] == 2'(s))) begin
          reader_read[s] = 1'b1;
          reader_word[s] = read_word[r];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= '0;
      port_write_q <= '0;
    end else begin
      port_enable_q <= ingress_here | snapshot_p_here | snapshot_q_here | reader_read;
      port_write_q <= ingress_here | snapshot_p_here | snapshot_q_here;
    end
  end

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_port
    logic        port_clk;
    logic [8:0]  address_q;
    logic [63:0] data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || ingress_here[s] || snapshot_p_here[s] || snapshot_q_here[s] || reader_here[s]),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q <= '0;
        data_q <= '0;
      end else if (ingress_here[s]) begin
        address_q <= ingress_word;
        data_q <= ingress_data;
      end else if (snapshot_p_here[s]) begin
        address_q <= snapshot_write_word;
        data_q <= snapshot_write_p;
      end else if (snapshot_q_here[s]) begin
        address_q <= snapshot_write_word;
        data_q <= snapshot_write_q;
      end else if (reader_read[s]) begin
        address_q <= reader_word[s];
      end
    end

    assign port_address[s] = address_q;
    assign port_data[s] = data_q;
  end

  // MACROS
  sram_slot u_slot0 (
    .clk       (clk),
    .enable    (port_enable_q[0]),
    .write     (port_write_q[0]),
    .address   (port_address[0]),
    .write_data(port_data[0]),
    .read_data (macro_data[0])
  );

  sram_slot u_slot1 (
    .clk       (clk),
    .enable    (port_enable_q[1]),
    .write     (port_write_q[1]),
    .address   (port_address[1]),
    .write_data(port_data[1]),
    .read_data (macro_data[1])
  );

  sram_slot u_slot2 (
    .clk       (clk),
    .enable    (port_enable_q[2]),
    .write     (port_write_q[2]),
    .address   (port_address[2]),
    .write_data(port_data[2]),
    .read_data (macro_data[2])
  );

  sram_slot u_slot3 (
    .clk       (clk),
    .enable    (port_enable_q[3]),
    .write     (port_write_q[3]),
    .address   (port_address[3]),
    .write_data(port_data[3]),
    .read_data (macro_data[3])
  );

  // READ REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_q <= '0;
    end else begin
      macro_read_q <= port_enable_q & ~port_write_q;
    end
  end

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_read
    logic        read_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || macro_read_q[s]),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= macro_data[s];
      end
    end

    assign read_register[s] = word_q;
  end

  // READ RETURN
  logic [READER_COUNT-1:0][2:0]      read_pipe_q;
  logic [READER_COUNT-1:0][2:0][1:0] read_slot_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
      read_slot_pipe_q <= '0;
    end else begin
      for (int r = 0; r < READER_COUNT; r++) begin
        read_pipe_q[r] <= {read_pipe_q[r][1:0], read_valid[r] && lock_held[r]};
        read_slot_pipe_q[r] <= {read_slot_pipe_q[r][1:0], active_slot[r]};
      end
    end
  end

  always_comb begin
    for (int r = 0; r < READER_COUNT; r++) begin
      read_data_valid[r] = read_pipe_q[r][2];
      read_data[r] = read_register[read_slot_pipe_q[r][2]];
    end
  end

endmodule
