// Four sector slots with their port and read registers and the reader locks.
module slot_bank
  import sector_cache_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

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
  logic [SLOT_COUNT-1:0] port_enable_q;
  logic [SLOT_COUNT-1:0] port_write_q;
  logic [8:0]            port_address_q [SLOT_COUNT];
  logic [63:0]           port_data_q [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] macro_read_q;
  logic [63:0]           macro_data [SLOT_COUNT];
  logic [63:0]           read_q [SLOT_COUNT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= '0;
      port_write_q <= '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        port_address_q[s] <= '0;
        port_data_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        port_enable_q[s] <= 1'b0;
        port_write_q[s] <= 1'b0;
        if (ingress_write && (ingress_slot == 2'(s))) begin
          port_enable_q[s] <= 1'b1;
          port_write_q[s] <= 1'b1;
          port_address_q[s] <= ingress_word;
          port_data_q[s] <= ingress_data;
        end else if (snapshot_write_valid && (snapshot_slot_p == 2'(s))) begin
          port_enable_q[s] <= 1'b1;
          port_write_q[s] <= 1'b1;
          port_address_q[s] <= snapshot_write_word;
          port_data_q[s] <= snapshot_write_p;
        end else if (snapshot_write_valid && (snapshot_slot_q == 2'(s))) begin
          port_enable_q[s] <= 1'b1;
          port_write_q[s] <= 1'b1;
          port_address_q[s] <= snapshot_write_word;
          port_data_q[s] <= snapshot_write_q;
        end else begin
          for (int r = 0; r < READER_COUNT; r++) begin
            if (read_valid[r] && lock_held[r] && (active_slot[r] == 2'(s))) begin
              port_enable_q[s] <= 1'b1;
              port_address_q[s] <= read_word[r];
            end
          end
        end
      end
    end
  end

  // MACROS
  sram_slot u_slot0 (
    .clk       (clk),
    .enable    (port_enable_q[0]),
    .write     (port_write_q[0]),
    .address   (port_address_q[0]),
    .write_data(port_data_q[0]),
    .read_data (macro_data[0])
  );

  sram_slot u_slot1 (
    .clk       (clk),
    .enable    (port_enable_q[1]),
    .write     (port_write_q[1]),
    .address   (port_address_q[1]),
    .write_data(port_data_q[1]),
    .read_data (macro_data[1])
  );

  sram_slot u_slot2 (
    .clk       (clk),
    .enable    (port_enable_q[2]),
    .write     (port_write_q[2]),
    .address   (port_address_q[2]),
    .write_data(port_data_q[2]),
    .read_data (macro_data[2])
  );

  sram_slot u_slot3 (
    .clk       (clk),
    .enable    (port_enable_q[3]),
    .write     (port_write_q[3]),
    .address   (port_address_q[3]),
    .write_data(port_data_q[3]),
    .read_data (macro_data[3])
  );

  // READ REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_q <= '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        read_q[s] <= '0;
      end
    end else begin
      macro_read_q <= port_enable_q & ~port_write_q;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (macro_read_q[s]) begin
          read_q[s] <= macro_data[s];
        end
      end
    end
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
      read_data[r] = read_q[read_slot_pipe_q[r][2]];
    end
  end

endmodule
