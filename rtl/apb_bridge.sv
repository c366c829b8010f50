// APB slave in the pclk domain with a four-phase handshake into the core register bus.
module apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_request,
  output logic [11:0] reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  // PCLK SIDE
  logic        request_q;
  logic        held_write_q;
  logic [11:0] held_address_q;
  logic [31:0] held_write_data_q;
  logic        apb_pready_q;
  logic        apb_pslverr_q;
  logic [31:0] apb_prdata_q;
  logic        ack_synced;
  logic        core_ready_synced;

  // CORE SIDE
  logic        ack_q;
  logic        core_ready_q;
  logic        busy_q;
  logic        abandoned_q;               // request line fell during the access
  logic [31:0] held_read_data_q;
  logic        held_error_q;
  logic        reg_request_q;
  logic        reg_write_q;
  logic [11:0] reg_address_q;
  logic [31:0] reg_write_data_q;
  logic        request_synced;

  logic access;
  logic start;
  logic finish;
  logic take;

  // SYNCHRONIZERS
  // Each resets to 1 so that a low level is only believed once it has crossed after a reset
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_q),
    .q     (ack_synced)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_ready_q),
    .q     (core_ready_synced)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_synced)
  );

  // APB TRANSFER
  assign access = apb_psel & apb_penable & ~request_q & ~apb_pready_q;
  assign start = access & core_ready_synced & ~ack_synced;
  assign finish = request_q & (ack_synced | ~core_ready_synced);

  // The held registers open on the APB inputs themselves, which arrive early in the 20 ns cycle.
  logic held_clk;
  logic response_clk;

  clock_gate u_held_gate (
    .clk        (pclk),
    .enable     (!prst_n || start),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  clock_gate u_response_gate (
    .clk        (pclk),
    .enable     (!prst_n || finish),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request_q <= 1'b0;
      apb_pready_q <= 1'b0;
    end else begin
      apb_pready_q <= finish;
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge held_clk or negedge prst_n) begin
    if (!prst_n) begin
      held_write_q <= 1'b0;
      held_address_q <= '0;
      held_write_data_q <= '0;
    end else begin
      held_write_q <= apb_pwrite;
      held_address_q <= apb_paddr;
      held_write_data_q <= apb_pwdata;
    end
  end

  // A transfer still waiting when the core is reset ends with an error. A new transfer
  // waits until the core side is out of reset and has seen the request line low.
  always_ff @(posedge response_clk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pslverr_q <= 1'b0;
      apb_prdata_q <= '0;
    end else begin
      apb_pslverr_q <= ~core_ready_synced | held_error_q;
      apb_prdata_q <= core_ready_synced ? held_read_data_q : '0;
    end
  end

  assign apb_pready = apb_pready_q;
  assign apb_pslverr = apb_pslverr_q;
  assign apb_prdata = apb_prdata_q;

  // CORE ACCESS
  // After its reset the core side waits for the request line low, so a request that was
  // answered with an error on the pclk side is never carried out late
  assign take = core_ready_q & ~busy_q & ~ack_q & request_synced;

  logic take_clk;
  logic answer_clk;
  logic answer;

  assign answer = busy_q & reg_done;

  clock_gate u_take_gate (
    .clk        (clk),
    .enable     (!rst_n || take),
    .test_enable(scan_en),
    .gated_clk  (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write_q <= 1'b0;
      reg_address_q <= '0;
      reg_write_data_q <= '0;
    end else begin
      reg_write_q <= held_write_q;
      reg_address_q <= held_address_q;
      reg_write_data_q <= held_write_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
      busy_q <= 1'b0;
      abandoned_q <= 1'b0;
      ack_q <= 1'b0;
      reg_request_q <= 1'b0;
    end else begin
      if (!request_synced) begin
        core_ready_q <= 1'b1;
      end

      reg_request_q <= take;
      if (take) begin
        busy_q <= 1'b1;
      end

      // A pclk reset drops the request line while an access runs. The access is finished
      // but not acknowledged, so a new request is never answered with the old data.
      if (busy_q && !request_synced) begin
        abandoned_q <= 1'b1;
      end

      if (answer) begin
        busy_q <= 1'b0;
        abandoned_q <= 1'b0;
        ack_q <= request_synced & ~abandoned_q;
      end else if (ack_q && !request_synced) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The response is held without a reset. A core reset can come after the pclk side has
  // seen ack but before it takes the response, and the response must still be the real one.
  // Its gate therefore stays closed during a core reset.
  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (answer),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_read_data_q <= reg_read_data;
    held_error_q <= reg_error;
  end

  assign reg_request = reg_request_q;
  assign reg_write = reg_write_q;
  assign reg_address = reg_address_q;
  assign reg_write_data = reg_write_data_q;

endmodule
