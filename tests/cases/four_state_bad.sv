// Stand-in for the block with an unreset fmt_valid and an undriven apb_irq.
module sector_cache (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_data,
  input  logic        dec_last,
  input  logic [15:0] dec_tag,
  input  logic [1:0]  dec_status,
  output logic        bm_tvalid,
  input  logic        bm_tready,
  output logic [63:0] bm_tdata,
  output logic        bm_tlast,
  output logic [15:0] bm_tuser,
  output logic [3:0]  bm_tid,
  input  logic        lkp_req_valid,
  output logic        lkp_req_ready,
  input  logic [15:0] lkp_req_tag,
  input  logic [3:0]  lkp_req_id,
  output logic        lkp_rsp_valid,
  input  logic        lkp_rsp_ready,
  output logic [3:0]  lkp_rsp_id,
  output logic [1:0]  lkp_rsp_status,
  output logic        fmt_valid,
  input  logic        fmt_ready,
  output logic [63:0] fmt_data,
  output logic        fmt_last,
  output logic [1:0]  fmt_kind,
  output logic [15:0] fmt_tag,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output tri          apb_irq
);

  // SWEEP
  logic [8:0] sweep_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      sweep_count <= '0;
    else if (!sweep_count[8])
      sweep_count <= sweep_count + 9'd1;
  end

  assign dec_ready = sweep_count[8];
  assign lkp_req_ready = sweep_count[8];

  // FAULTS
  always_ff @(posedge clk_core)
    fmt_valid <= fmt_valid & fmt_ready;

  // APB
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_pready <= 1'b0;
    else
      apb_pready <= apb_psel & apb_penable & !apb_pready;
  end

  assign apb_pslverr = 1'b0;
  assign apb_prdata = '0;

  // IDLE OUTPUTS
  assign scan_out = '0;
  assign bm_tvalid = 1'b0;
  assign bm_tdata = '0;
  assign bm_tlast = 1'b0;
  assign bm_tuser = '0;
  assign bm_tid = '0;
  assign lkp_rsp_valid = 1'b0;
  assign lkp_rsp_id = '0;
  assign lkp_rsp_status = '0;
  assign fmt_data = '0;
  assign fmt_last = 1'b0;
  assign fmt_kind = '0;
  assign fmt_tag = '0;

endmodule
