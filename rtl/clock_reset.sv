// Clock root selection for scan and reset synchronizers of both domains.
module clock_reset (
  input  logic clk_core,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic presetn,
  output logic core_clk,
  output logic apb_clk,
  output logic core_rst_n,
  output logic apb_rst_n
);

  // CLOCK ROOTS
  clock_mux u_core_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // RESETS
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

endmodule
