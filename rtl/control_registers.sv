// Core-domain register file, commands, counters and interrupt sources.
module control_registers
  import sector_cache_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // REGISTER BUS
  input  logic                         reg_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  reg_address,     // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         reg_write,
  input  logic [31:0]                  reg_write_data,
  output logic                         reg_done,
  output logic [31:0]                  reg_read_data,
  output logic                         reg_error,

  // INGRESS STATE AND COMMANDS
  input  logic                         init_done,
  input  logic [7:0]                   track,
  input  logic                         window_move_pending,
  input  logic                         band_current_valid,
  input  logic [7:0]                   band_current_first,
  input  logic [7:0]                   band_current_last,
  input  logic                         band_next_valid,
  input  logic [7:0]                   band_next_first,
  input  logic [7:0]                   band_next_last,
  input  logic [DIRECTORY_ENTRIES-1:0] accumulated,
  input  logic                         sector_open,
  input  logic                         snapshot_busy,
  input  logic                         flush_busy,
  input  logic                         cancel_busy,
  output logic                         window_write,
  output logic [7:0]                   window_track,
  output logic                         band_next_write,
  output logic [7:0]                   band_next_first_write,
  output logic [7:0]                   band_next_last_write,
  output logic                         flush_request,

  // REWRITE COMMAND
  output logic                         rewrite_request,
  output logic [15:0]                  rewrite_tag,
  input  logic                         rewrite_busy,
  input  logic                         rewrite_done,
  input  logic                         rewrite_hit,

  // DIRECTORY ACCESS
  output logic                         directory_valid,
  output logic                         directory_write,
  output logic [7:0]                   directory_index,
  output logic [ENTRY_WIDTH-1:0]       directory_data,
  output logic [ENTRY_WIDTH-1:0]       directory_mask,
  input  logic                         directory_grant,
  input  logic [ENTRY_WIDTH-1:0]       directory_read_data,

  // EVENTS
  input  logic                         event_good,
  input  logic                         event_crc_error,
  input  logic                         event_length_error,
  input  logic                         event_failed_notice,
  input  logic                         event_band_switched,
  input  logic                         event_other_track,
  input  logic                         event_deferred,
  input  logic                         event_format_done,
  input  logic                         event_lookup,
  input  logic                         event_hit,

  output logic                         apb_irq
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DIRECTORY,
    ACCESS_CAPTURE
  } access_state_t;

  // ADDRESS DECODE
  logic [11:0] word_address;
  logic        write_request;
  logic        command_busy;
  logic        band_legal;
  logic        command_legal;
  logic [3:0]  command_op;

  assign word_address = {reg_address[11:2], 2'b00};
  assign write_request = reg_request && reg_write;
  assign command_op = reg_write_data[3:0];
  assign command_busy = rewrite_busy || flush_busy;
  assign band_legal = (reg_write_data[15:8] >= reg_write_data[7:0]) && ((reg_write_data[15:8] - reg_write_data[7:0]) <= 8'd254);
  assign command_legal = !command_busy && ((command_op == OP_REWRITE) || ((command_op == OP_FLUSH) && band_current_valid));

  // COMMANDS TO INGRESS AND LOOKUP
  assign window_write = write_request && (word_address == REG_WINDOW);
  assign window_track = reg_write_data[7:0];
  assign band_next_write = write_request && (word_address == REG_BAND_NEXT) && band_legal;
  assign band_next_first_write = reg_write_data[7:0];
  assign band_next_last_write = reg_write_data[15:8];
  assign flush_request = write_request && (word_address == REG_COMMAND) && command_legal && (command_op == OP_FLUSH);
  assign rewrite_request = write_request && (word_address == REG_COMMAND) && command_legal && (command_op == OP_REWRITE);
  assign rewrite_tag = reg_write_data[31:16];

  // DIRECTORY ACCESS REGISTERS
  logic                   directory_group_enable;
  logic                   directory_clk;
  logic [7:0]             dir_index_q;
  logic [ENTRY_WIDTH-1:0] dir_data_q;
  logic [ENTRY_WIDTH-1:0] dir_mask_q;
  access_state_t          access_q;
  logic                   access_write_q;

  // The gate is open during reset. The mask resets to ones, and a simulator whose reset starts low
  // gives no reset edge, so these registers take their reset values only from clock edges.
  assign directory_group_enable = !rst_n || (write_request && ((word_address == REG_DIR_INDEX) || (word_address == REG_DIR_DATA_LOW)
                                                     || (word_address == REG_DIR_DATA_HIGH)
                                                     || (word_address == REG_DIR_MASK_LOW)
                                                     || (word_address == REG_DIR_MASK_HIGH)))
                                  || (access_q == ACCESS_CAPTURE);

  clock_gate u_directory_gate (
    .clk        (clk),
    .enable     (directory_group_enable),
    .test_enable(scan_en),
    .gated_clk  (directory_clk)
  );

  always_ff @(posedge directory_clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_index_q <= '0;
      dir_data_q <= '0;
      dir_mask_q <= '1;
    end else if (access_q == ACCESS_CAPTURE) begin
      dir_data_q <= directory_read_data;
    end else begin
      case (word_address)
        REG_DIR_INDEX: dir_index_q <= reg_write_data[7:0];
        REG_DIR_DATA_LOW: dir_data_q[31:0] <= reg_write_data;
        REG_DIR_DATA_HIGH: dir_data_q[47:32] <= reg_write_data[15:0];
        REG_DIR_MASK_LOW: dir_mask_q[31:0] <= reg_write_data;
        default: dir_mask_q[47:32] <= reg_write_data[15:0];
      endcase
    end
  end

  assign directory_valid = (access_q == ACCESS_DIRECTORY);
  assign directory_write = access_write_q;
  assign directory_index = dir_index_q;
  assign directory_data = dir_data_q;
  assign directory_mask = dir_mask_q;

  // ACCESS SEQUENCE
  // A directory access answers the bus only after the port has taken it. Every other access answers
  // in the next cycle.
  logic directory_start;
  logic done_q;
  logic error_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;
  logic        access_error;

  assign directory_start = write_request && (word_address == REG_DIR_ACCESS) && (reg_write_data[1:0] != 2'b00);

  logic read_clk;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (!rst_n || reg_request || (access_q != ACCESS_IDLE)),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (access_q == ACCESS_IDLE) begin
      if (!directory_start && reg_request) begin
        read_data_q <= reg_write ? 32'd0 : read_value;
      end
    end else if ((access_q == ACCESS_CAPTURE) || (directory_grant && access_write_q)) begin
      read_data_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= ACCESS_IDLE;
      access_write_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (access_q)
        ACCESS_IDLE: begin
          if (directory_start) begin
            access_q <= ACCESS_DIRECTORY;
            access_write_q <= reg_write_data[1];
          end else if (reg_request) begin
            done_q <= 1'b1;
            error_q <= access_error;
          end
        end
        ACCESS_DIRECTORY: begin
          if (directory_grant) begin
            if (access_write_q) begin
              access_q <= ACCESS_IDLE;
              done_q <= 1'b1;
              error_q <= 1'b0;
            end else begin
              access_q <= ACCESS_CAPTURE;
            end
          end
        end
        default: begin
          access_q <= ACCESS_IDLE;
          done_q <= 1'b1;
          error_q <= 1'b0;
        end
      endcase
    end
  end

  assign reg_done = done_q;
  assign reg_read_data = read_data_q;
  assign reg_error = error_q;

  always_comb begin
    access_error = 1'b0;
    if (reg_write && (word_address == REG_BAND_NEXT)) begin
      access_error = !band_legal;
    end else if (reg_write && (word_address == REG_COMMAND)) begin
      access_error = !command_legal;
    end
  end

  // COMMAND RESULT
  logic [2:0] command_result_q;
  logic       flush_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_result_q <= '0;
      flush_busy_q <= 1'b0;
    end else begin
      flush_busy_q <= flush_busy;
      if (flush_request || rewrite_request) begin
        command_result_q <= '0;
      end else if (rewrite_done) begin
        command_result_q <= {rewrite_hit, !rewrite_hit, 1'b1};
      end else if (flush_busy_q && !flush_busy) begin
        command_result_q <= 3'b001;
      end
    end
  end

  // INTERRUPTS
  logic [7:0] irq_pending_q;
  logic [7:0] irq_enable_q;
  logic [7:0] irq_events;
  logic       init_done_q;
  logic       irq_q;

  assign irq_events[IRQ_CRC_ERROR] = event_crc_error;
  assign irq_events[IRQ_LENGTH_ERROR] = event_length_error;
  assign irq_events[IRQ_FAILED_NOTICE] = event_failed_notice;
  assign irq_events[IRQ_BAND_SWITCHED] = event_band_switched;
  assign irq_events[IRQ_FORMAT_DONE] = event_format_done;
  assign irq_events[IRQ_OTHER_TRACK] = event_other_track;
  assign irq_events[IRQ_MEMBER_DEFERRED] = event_deferred;
  assign irq_events[IRQ_INIT_DONE] = init_done && !init_done_q;

  logic irq_write;
  logic irq_clk;

  assign irq_write = write_request && ((word_address == REG_IRQ_PENDING) || (word_address == REG_IRQ_ENABLE));

  clock_gate u_irq_gate (
    .clk        (clk),
    .enable     (!rst_n || irq_write || (irq_events != 8'd0)),
    .test_enable(scan_en),
    .gated_clk  (irq_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      irq_q <= |(irq_pending_q & irq_enable_q);
    end
  end

  always_ff @(posedge irq_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending_q <= '0;
      irq_enable_q <= '0;
    end else begin
      if (write_request && (word_address == REG_IRQ_PENDING)) begin
        irq_pending_q <= (irq_pending_q & ~reg_write_data[7:0]) | irq_events;
      end else begin
        irq_pending_q <= irq_pending_q | irq_events;
      end
      if (write_request && (word_address == REG_IRQ_ENABLE)) begin
        irq_enable_q <= reg_write_data[7:0];
      end
    end
  end

  assign apb_irq = irq_q;

  // COUNTERS
  logic [15:0] count_good_q;
  logic [15:0] count_crc_q;
  logic [15:0] count_length_q;
  logic [15:0] count_other_q;
  logic [15:0] count_lookups_q;
  logic [15:0] count_hits_q;
  logic [15:0] count_deferred_q;

  logic count_clk;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (!rst_n || event_good || event_crc_error || event_length_error || event_other_track || event_lookup
                 || event_hit || event_deferred),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_good_q <= '0;
      count_crc_q <= '0;
      count_length_q <= '0;
      count_other_q <= '0;
      count_lookups_q <= '0;
      count_hits_q <= '0;
      count_deferred_q <= '0;
    end else begin
      count_good_q <= count_good_q + 16'(event_good);
      count_crc_q <= count_crc_q + 16'(event_crc_error);
      count_length_q <= count_length_q + 16'(event_length_error);
      count_other_q <= count_other_q + 16'(event_other_track);
      count_lookups_q <= count_lookups_q + 16'(event_lookup);
      count_hits_q <= count_hits_q + 16'(event_hit);
      count_deferred_q <= count_deferred_q + 16'(event_deferred);
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    case (word_address)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {24'd0, sector_open, command_busy, cancel_busy, snapshot_busy, band_current_valid,
                                band_next_valid, window_move_pending, init_done};
      REG_WINDOW: read_value = {24'd0, track};
      REG_BAND_NEXT: read_value = {16'd0, band_next_last, band_next_first};
      REG_BAND_CURRENT: read_value = {band_current_valid, 15'd0, band_current_last, band_current_first};
      REG_COMMAND_RESULT: read_value = {29'd0, command_result_q};
      REG_DIR_INDEX: read_value = {24'd0, dir_index_q};
      REG_DIR_DATA_LOW: read_value = dir_data_q[31:0];
      REG_DIR_DATA_HIGH: read_value = {16'd0, dir_data_q[47:32]};
      REG_DIR_MASK_LOW: read_value = dir_mask_q[31:0];
      REG_DIR_MASK_HIGH: read_value = {16'd0, dir_mask_q[47:32]};
      REG_IRQ_PENDING: read_value = {24'd0, irq_pending_q};
      REG_IRQ_ENABLE: read_value = {24'd0, irq_enable_q};
      REG_COUNT_SECTORS_GOOD: read_value = {16'd0, count_good_q};
      REG_COUNT_CRC_ERRORS: read_value = {16'd0, count_crc_q};
      REG_COUNT_LENGTH_ERRORS: read_value = {16'd0, count_length_q};
      REG_COUNT_OTHER_TRACK: read_value = {16'd0, count_other_q};
      REG_COUNT_LOOKUPS: read_value = {16'd0, count_lookups_q};
      REG_COUNT_HITS: read_value = {16'd0, count_hits_q};
      REG_COUNT_DEFERRED: read_value = {16'd0, count_deferred_q};
      default: begin
        if (word_address[11:5] == REG_ACCUMULATED[11:5]) begin
          read_value = accumulated[32 * word_address[4:2] +: 32];
        end
      end
    endcase
  end

endmodule
