// Checks that no control output is unknown once both domains leave reset.
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CORE_PERIOD = 8.47;
  localparam realtime APB_PERIOD = 20.0;
  localparam int SWEEP_LIMIT = 320;     // core cycles, the 256-cycle sweep with room
  localparam int SETTLE_CYCLES = 64;
  localparam int CONTROLS = 10;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        dec_valid = 1'b0;
  wire         dec_ready;
  logic [63:0] dec_data = '0;
  logic        dec_last = 1'b0;
  logic [15:0] dec_tag = '0;
  logic [1:0]  dec_status = '0;
  wire         bm_tvalid;
  logic        bm_tready = 1'b1;
  wire  [63:0] bm_tdata;
  wire         bm_tlast;
  wire  [15:0] bm_tuser;
  wire  [3:0]  bm_tid;
  logic        lkp_req_valid = 1'b0;
  wire         lkp_req_ready;
  logic [15:0] lkp_req_tag = '0;
  logic [3:0]  lkp_req_id = '0;
  wire         lkp_rsp_valid;
  logic        lkp_rsp_ready = 1'b1;
  wire  [3:0]  lkp_rsp_id;
  wire  [1:0]  lkp_rsp_status;
  wire         fmt_valid;
  logic        fmt_ready = 1'b1;
  wire  [63:0] fmt_data;
  wire         fmt_last;
  wire  [1:0]  fmt_kind;
  wire  [15:0] fmt_tag;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  sector_cache dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] controls = {
    dec_ready, bm_tvalid, bm_tlast, lkp_req_ready, lkp_rsp_valid,
    fmt_valid, fmt_last, apb_pready, apb_pslverr, apb_irq
  };
  string names [CONTROLS] = '{
    "dec_ready", "bm_tvalid", "bm_tlast", "lkp_req_ready", "lkp_rsp_valid",
    "fmt_valid", "fmt_last", "apb_pready", "apb_pslverr", "apb_irq"
  };

  // Samples are taken at the falling edge of either clock, away from the
  // rising edges that change the outputs.
  bit checking = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  task automatic sample();
    if (!checking)
      return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[CONTROLS-1-index])) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge pclk) sample();

  // APB READ
  task automatic apb_read(input logic [11:0] address, output bit answered);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    answered = 1'b0;
    for (int cycle = 0; cycle < 64 && !answered; cycle++) begin
      @(posedge pclk);
      answered = apb_pready === 1'b1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  // The two resets are released apart, so that each domain leaves reset
  // while the other already runs.
  initial begin
    int passed;
    int failed;
    int sweep_cycles;
    bit answered;

    #(3 * APB_PERIOD + 1.3) presetn = 1'b1;
    #(5 * CORE_PERIOD + 0.7) rst_core_n = 1'b1;
    checking = 1'b1;

    sweep_cycles = 0;
    while (!(dec_ready === 1'b1 && lkp_req_ready === 1'b1) && sweep_cycles < SWEEP_LIMIT) begin
      @(posedge clk_core);
      sweep_cycles++;
    end

    apb_read(12'h004, answered);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    // VERDICT
    passed = 0;
    failed = 0;
    if (sweep_cycles < SWEEP_LIMIT) begin
      passed++;
      $display("PASS sweep: dec_ready and lkp_req_ready high %0d cycles after the core reset", sweep_cycles);
    end else begin
      failed++;
      $display("FAIL sweep: dec_ready and lkp_req_ready not both high within %0d cycles", SWEEP_LIMIT);
    end
    if (answered) begin
      passed++;
      $display("PASS apb_read: STATUS answered");
    end else begin
      failed++;
      $display("FAIL apb_read: no apb_pready within 64 pclk cycles");
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        passed++;
        $display("PASS %s: known in all %0d samples", names[index], samples);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %.2f ns", names[index], unknown[index], samples,
                 first_unknown[index]);
      end
    end
    $display("four-state: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("four-state check failed on %0d items", failed);
    $finish;
  end

endmodule
